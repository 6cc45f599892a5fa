// ============================================================================
// ste_trk_kept_on_tb.sv : power requests with VDD_TRK kept on
// ============================================================================

module ste_trk_kept_on_tb;
  `include "trk_map.svh"

  // ==========================================================================
  // Ring map of the top segment
  // ==========================================================================
  localparam int TOP_BITS        = 181;
  localparam int TILE_BITS       = 32;
  localparam int RING_BITS       = TOP_BITS + 8 * TILE_BITS;
  localparam int ISO_REQ         = 0;
  localparam int PWR_REQ         = 1;
  localparam int CMD_START       = 2;
  localparam int CMD_SEED        = 3;
  localparam int CMD_ABORT       = 4;
  localparam int NODE_COUNT      = 5;
  localparam int SIZE_R          = 16;
  localparam int SIZE_A          = 27;
  localparam int SIZE_E          = 38;
  localparam int CUR_BASE        = 49;
  localparam int PREV_BASE       = 76;
  localparam int RESULT_BASE     = 103;
  localparam int SEED_BASE       = 130;
  localparam int PWR_GOOD        = 157;
  localparam int PWR_ARMED       = 158;
  localparam int POWER_FAULT     = 159;
  localparam int TILE_READY      = 160;
  localparam int CLAMPED         = 161;
  localparam int BYPASS          = 162;
  localparam int BUSY            = 163;
  localparam int SEEDS_VALID     = 164;
  localparam int PARITY          = 165;
  localparam int ABORTED         = 166;
  localparam int REFUSED         = 167;
  localparam int READ_ERROR      = 168;
  localparam int WRITE_ERROR     = 169;
  localparam int NODES_DONE      = 170;

  // Budgets of the specification
  localparam int NODE_BUDGET     = 6500;
  localparam int TILE_RESET      = 16;

  // Status crossing into clk_ring, in clk_ring cycles
  localparam int STATUS_CYCLES   = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_ring at 4.3 ns, asynchronous to clk_core, as in the block bench's
  // volume runs. A capture two ring edges after an update then falls within
  // the 16-cycle tile reset.
  real   core_period;
  real   ring_period;
  string test_name;

  logic clk_core;
  logic clk_ring;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "kept_on";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) begin
      ring_period = 4.3;
    end
  end

  initial begin
    clk_core = 1'b0;
    #0.1;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #0.37;
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Design and bench models
  // ==========================================================================
  logic         rst_core_n;
  logic         rst_ring_n;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [511:0] beam_in_data;
  logic         beam_in_valid;
  logic [14:0]  beam_in_side;
  logic [511:0] beam_out_data;
  logic         beam_out_valid;
  logic [14:0]  beam_out_side;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         ring_out;
  logic         pwr_good;
  logic         pwr_req;
  logic         scan_en;
  logic         scan_mode;
  logic [103:0] scan_in;
  logic [103:0] scan_out;

  ste_trk dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .beam_in_data   (beam_in_data),
    .beam_in_valid  (beam_in_valid),
    .beam_in_side   (beam_in_side),
    .beam_out_data  (beam_out_data),
    .beam_out_valid (beam_out_valid),
    .beam_out_side  (beam_out_side),
    .ring_in        (ring_in),
    .ring_shift     (ring_shift),
    .ring_capture   (ring_capture),
    .ring_update    (ring_update),
    .ring_out       (ring_out),
    .pwr_good       (pwr_good),
    .pwr_req        (pwr_req),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  trk_axi_memory u_memory (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  trk_load_checker u_loads (
    .clk         (clk_core),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  trk_ring_driver u_ring (
    .clk_ring     (clk_ring),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out)
  );

  trk_kept_on_regulator u_regulator (
    .pwr_req  (pwr_req),
    .pwr_good (pwr_good)
  );

  trk_beam_checker u_beam (
    .clk            (clk_core),
    .beam_in_data   (beam_in_data),
    .beam_in_valid  (beam_in_valid),
    .beam_in_side   (beam_in_side),
    .beam_out_data  (beam_out_data),
    .beam_out_valid (beam_out_valid),
    .beam_out_side  (beam_out_side)
  );

  // ==========================================================================
  // Model vectors
  // ==========================================================================
  // The tree under test holds the vectors, as make builds it
  string cases;

  logic [255:0] seed_beats [4];
  logic [63:0]  results    [TRK_NODES];

  // Ring state seen by the bench
  logic [TOP_BITS-1:0] control;
  logic [TOP_BITS-1:0] status;
  logic [31:0]         tile_segment [8];
  int                  ring_length;
  int                  parity;
  realtime             start_time;

  // Edge of the last capture, and the end of the last ring reset
  realtime capture_time;
  realtime ring_release;
  logic    good_low_seen;

  int errors;
  int messages;

  task automatic fail(input string text);
    errors = errors + 1;
    if (messages < 40) begin
      $display("%t CHECK FAIL %s: %s", $realtime, test_name, text);
    end
    messages = messages + 1;
  endtask

  task automatic note(input string text);
    $display("%t %s: %s", $realtime, test_name, text);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

  always @(posedge clk_ring) begin
    if (ring_capture === 1'b1) begin
      capture_time = $realtime;
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================
  function automatic int field(input int lsb, input int width);
    return int'((status >> lsb) & ((1 << width) - 1));
  endfunction

  task automatic set_field(input int lsb, input int width, input int value);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      control[lsb + bit_index] = (value >> bit_index) & 1;
    end
  endtask

  // Capture and shift; the marker confirms the ring length the bench expects
  task automatic ring_read();
    int other;

    other = (ring_length == TOP_BITS) ? RING_BITS : TOP_BITS;
    u_ring.read(ring_length, other);
    if (u_ring.found_length != ring_length) begin
      fail($sformatf("ring length %0d, expected %0d", u_ring.found_length, ring_length));
      if (u_ring.found_length != 0) begin
        ring_length = u_ring.found_length;
      end
    end
    status = u_ring.captured[TOP_BITS-1:0];
    for (int tile = 0; tile < 8; tile++) begin
      tile_segment[tile] = (ring_length == RING_BITS) ? u_ring.captured[TOP_BITS + 32 * tile +: 32] : 32'd0;
    end
    check_capture();
    if (status[SEED_BASE+26:NODE_COUNT] !== control[SEED_BASE+26:NODE_COUNT]) begin
      fail($sformatf("configuration reads back %h, written %h", status[SEED_BASE+26:NODE_COUNT],
                     control[SEED_BASE+26:NODE_COUNT]));
    end
  endtask

  // Rules that every capture keeps
  task automatic check_capture();
    realtime settled;

    if (status[BYPASS] !== (ring_length == TOP_BITS)) begin
      fail($sformatf("bypass reads %b with a ring of %0d bits", status[BYPASS], ring_length));
    end
    if (status[CMD_ABORT:CMD_START] !== 3'b000) begin
      fail("a command bit reads back as 1");
    end

    // pwr_req changes only at an update, so the port still shows the captured bit
    if (pwr_req !== status[PWR_REQ]) begin
      fail($sformatf("pwr_req port %b, captured %b", pwr_req, status[PWR_REQ]));
    end

    // Clamps open only with the tiles running, after pwr_good and the tile reset
    if (status[CLAMPED] === 1'b0 && status[TILE_READY] !== 1'b1) begin
      fail("clamps read open while tile_ready is 0");
    end
    if (status[CLAMPED] === 1'b0
        && (!u_regulator.vdd_on || capture_time < u_regulator.rise_time + TILE_RESET * core_period)) begin
      fail("clamps read open within the tile reset after the pwr_good rise");
    end

    // VDD_TRK stays on, so pwr_good reads 1 once it has crossed
    settled = (u_regulator.rise_time > ring_release) ? u_regulator.rise_time : ring_release;
    settled = settled + (STATUS_CYCLES + 2) * ring_period;
    if (u_regulator.vdd_on && capture_time > settled && status[PWR_GOOD] !== 1'b1) begin
      fail("pwr_good reads 0 with VDD_TRK on");
    end
    if (status[PWR_GOOD] === 1'b0) begin
      good_low_seen = 1'b1;
    end
  endtask

  // Capture, shift control with the commands and the status of the last
  // capture written back, update. The bypass select then follows iso_req OR
  // NOT tile_ready, with tile_ready from this capture. Eight idle ring cycles
  // let a command reach the status before the next capture.
  task automatic ring_write(input logic [TOP_BITS-1:0] commands);
    logic [511:0] value;

    value = '0;
    value[TOP_BITS-1:0] = control | commands;
    value[TOP_BITS-1:PWR_GOOD] = status[TOP_BITS-1:PWR_GOOD];
    u_ring.write(ring_length, value, 1'b1);
    status = u_ring.captured[TOP_BITS-1:0];
    ring_length = (control[ISO_REQ] || !status[TILE_READY]) ? TOP_BITS : RING_BITS;
    ring_cycles(8);
  endtask

  function automatic logic [TOP_BITS-1:0] command(input int index);
    logic [TOP_BITS-1:0] value;
    value = '0;
    value[index] = 1'b1;
    return value;
  endfunction

  task automatic wait_status(input int index, input logic value, input string what, input int reads);
    int count;

    count = 0;
    ring_read();
    while (status[index] !== value && count < reads) begin
      ring_read();
      count = count + 1;
    end
    if (status[index] !== value) begin
      fail($sformatf("%s still %b after %0d reads", what, status[index], count + 1));
    end
  endtask

  task automatic expect_bit(input int index, input logic value, input string what);
    if (status[index] !== value) begin
      fail($sformatf("%s reads %b, expected %b", what, status[index], value));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_cycles(10);
    ring_cycles(3);
    if (ring_out !== 1'b0 || pwr_req !== 1'b0) begin
      fail($sformatf("ring_out %b and pwr_req %b in reset", ring_out, pwr_req));
    end
    if (pwr_good !== 1'b0) begin
      fail("pwr_good high before the first power request");
    end
    @(negedge clk_ring);
    #0.4;
    rst_ring_n = 1'b1;
    ring_release = $realtime;
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    ring_cycles(4);
    control = '0;
    control[ISO_REQ] = 1'b1;
    status = '0;
    ring_length = TOP_BITS;
    parity = 0;
  endtask

  // ==========================================================================
  // Power sequences of the integration notes
  // ==========================================================================
  // Power-up steps 1 and 2: the request, given again once pwr_good has read 0
  // if it was refused. A regulator that keeps VDD_TRK on never drops
  // pwr_good, so a refusal there stops the power-up for good. first_capture
  // is what the write's own capture read.
  task automatic request_power(input string step, input logic armed_after, output logic [TOP_BITS-1:0] first_capture,
                               output logic accepted);
    control[ISO_REQ] = 1'b1;
    control[PWR_REQ] = 1'b1;
    ring_write('0);
    first_capture = status;
    ring_read();
    accepted = (status[PWR_REQ] === 1'b1);
    if (!accepted) begin
      fail($sformatf("%s: power request refused with VDD_TRK on (pwr_req %b, pwr_armed %b, pwr_good %b)", step,
                     status[PWR_REQ], status[PWR_ARMED], status[PWR_GOOD]));
      wait_status(PWR_GOOD, 1'b0, $sformatf("%s: pwr_good (awaited low before the request is given again)", step), 10);
      if (status[PWR_GOOD] !== 1'b0) begin
        fail($sformatf("%s: power-up cannot complete, pwr_good stays 1 and the request stays refused", step));
        return;
      end
      ring_write('0);
      ring_read();
      accepted = (status[PWR_REQ] === 1'b1);
      if (!accepted) begin
        fail($sformatf("%s: power request refused after pwr_good read 0", step));
        return;
      end
    end
    expect_bit(PWR_ARMED, armed_after, $sformatf("%s: pwr_armed after the accepted request", step));
  endtask

  // Power-up steps 3 to 6. A capture straight after the update that clears
  // iso_req falls inside the tile reset, so the clamps must still be engaged.
  task automatic release_isolation(input string step);
    logic [511:0] value;
    realtime      iso_clear;

    wait_status(PWR_GOOD, 1'b1, $sformatf("%s: pwr_good", step), 40);
    expect_bit(CLAMPED, 1'b1, $sformatf("%s: clamped before iso_req is cleared", step));
    expect_bit(TILE_READY, 1'b0, $sformatf("%s: tile_ready before iso_req is cleared", step));

    control[ISO_REQ] = 1'b0;
    value = '0;
    value[TOP_BITS-1:0] = control;
    value[TOP_BITS-1:PWR_GOOD] = status[TOP_BITS-1:PWR_GOOD];
    u_ring.prepare(ring_length, value);
    u_ring.commit();
    iso_clear = u_ring.update_time;
    ring_read();
    if (capture_time - iso_clear < TILE_RESET * core_period) begin
      expect_bit(CLAMPED, 1'b1, $sformatf("%s: clamped %0.1f ns after iso_req is cleared", step, capture_time - iso_clear));
      expect_bit(TILE_READY, 1'b0, $sformatf("%s: tile_ready %0.1f ns after iso_req is cleared", step,
                                             capture_time - iso_clear));
    end else begin
      note($sformatf("%s: first capture %0.1f ns after iso_req is cleared, past the tile reset", step,
                     capture_time - iso_clear));
    end

    wait_status(TILE_READY, 1'b1, $sformatf("%s: tile_ready", step), 10);
    expect_bit(CLAMPED, 1'b0, $sformatf("%s: clamped with the tiles running", step));
    expect_bit(PWR_GOOD, 1'b1, $sformatf("%s: pwr_good with the tiles running", step));

    // The next update readmits the tile segments
    ring_write('0);
    ring_read();
    expect_bit(BYPASS, 1'b0, $sformatf("%s: bypass after the update that follows tile_ready", step));
  endtask

  task automatic power_up(input string step, input logic armed_after, output logic done);
    logic [TOP_BITS-1:0] first_capture;

    request_power(step, armed_after, first_capture, done);
    if (done) begin
      release_isolation(step);
    end
  endtask

  // Power-down, with no volume running. The regulator may keep VDD_TRK on
  // after pwr_req falls, and does here.
  task automatic power_down(input string step, input logic armed);
    ring_read();
    expect_bit(BUSY, 1'b0, $sformatf("%s: busy before the power-down", step));
    control[ISO_REQ] = 1'b1;
    ring_write('0);
    wait_status(TILE_READY, 1'b0, $sformatf("%s: tile_ready after iso_req is set", step), 10);
    expect_bit(CLAMPED, 1'b1, $sformatf("%s: clamped after iso_req is set", step));
    control[PWR_REQ] = 1'b0;
    ring_write('0);
    ring_read();
    expect_bit(PWR_REQ, 1'b0, $sformatf("%s: pwr_req after it is written 0", step));

    // Longer than the notes' regulator keeps VDD_TRK in range after a fall
    #300;
    ring_read();
    expect_bit(PWR_GOOD, 1'b1, $sformatf("%s: pwr_good with VDD_TRK kept on", step));
    expect_bit(PWR_ARMED, armed, $sformatf("%s: pwr_armed after the power-down", step));
    expect_bit(TILE_READY, 1'b0, $sformatf("%s: tile_ready after the power-down", step));
    expect_bit(CLAMPED, 1'b1, $sformatf("%s: clamped after the power-down", step));
    if (pwr_good !== 1'b1 || pwr_req !== 1'b0) begin
      fail($sformatf("%s: pwr_good port %b and pwr_req port %b after the power-down", step, pwr_good, pwr_req));
    end
  endtask

  // ==========================================================================
  // Seed loads and volumes
  // ==========================================================================
  task automatic configure(input int count);
    set_field(NODE_COUNT, 11, count);
    set_field(SIZE_R, 11, TRK_SIZE_R);
    set_field(SIZE_A, 11, TRK_SIZE_A);
    set_field(SIZE_E, 11, TRK_SIZE_E);
    set_field(CUR_BASE, 27, TRK_VOLUME1_BASE);
    set_field(PREV_BASE, 27, TRK_VOLUME0_BASE);
    set_field(RESULT_BASE, 27, TRK_RESULT1_BASE);
    set_field(SEED_BASE, 27, TRK_SEED_BASE);
    u_loads.node_count  = count;
    u_loads.size_r      = TRK_SIZE_R;
    u_loads.size_a      = TRK_SIZE_A;
    u_loads.size_e      = TRK_SIZE_E;
    u_loads.prev_base   = TRK_VOLUME0_BASE;
    u_loads.cur_base    = TRK_VOLUME1_BASE;
    u_loads.result_base = TRK_RESULT1_BASE;
    u_loads.seed_base   = TRK_SEED_BASE;
  endtask

  task automatic seed_load();
    set_field(NODE_COUNT, 11, TRK_NODES);
    set_field(SEED_BASE, 27, TRK_SEED_BASE);
    u_loads.node_count = TRK_NODES;
    u_loads.seed_base  = TRK_SEED_BASE;
    u_loads.start_seed_load();
    ring_write(command(CMD_SEED));
    wait_status(BUSY, 1'b0, "busy during the seed load", 20);
    u_loads.stop();
    if (u_loads.seed_beats != (TRK_NODES + 3) / 4) begin
      fail($sformatf("seed load read %0d beats, expected %0d", u_loads.seed_beats, (TRK_NODES + 3) / 4));
    end
    expect_bit(REFUSED, 1'b0, "refused after the seed load");
    expect_bit(ABORTED, 1'b0, "aborted after the seed load");
    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after the seed load");
    expect_bit(PARITY, 1'b0, "parity after the seed load");
    parity = 0;
  endtask

  // Volume 1 from the seeds in table 0; four marked entries past the count
  // must stay unwritten
  task automatic start_volume(input int count);
    configure(count);
    for (int node = 0; node < TRK_NODES; node++) begin
      u_loads.seed_entry[node] = seed_beats[node / 4][64 * (node % 4) +: 64];
      u_memory.write_entry(32 * TRK_RESULT1_BASE + 8 * node, {48'hDEAD_BEEF_0BAD, 16'(node)});
    end
    u_loads.start_volume();
    ring_write(command(CMD_START));
    start_time = u_ring.update_time;
    ring_read();
    expect_bit(REFUSED, 1'b0, "refused after a valid start");
    expect_bit(BUSY, 1'b1, "busy after a valid start");
  endtask

  // nodes_done only counts up, and never past the write responses seen
  task automatic wait_volume_end(input int count);
    int reads;
    int done;
    int last_done;

    reads = 0;
    last_done = 0;
    ring_read();
    while (status[BUSY] === 1'b1 && reads < 40) begin
      done = field(NODES_DONE, 11);
      if (done < last_done || done > count || done > u_loads.responses) begin
        fail($sformatf("nodes_done reads %0d after %0d, with %0d write responses of %0d nodes", done, last_done,
                       u_loads.responses, count));
      end
      last_done = done;
      ring_read();
      reads = reads + 1;
    end
    if (status[BUSY] !== 1'b0) begin
      fail($sformatf("volume still busy after %0d reads", reads + 1));
    end
  endtask

  task automatic finish_volume(input int count);
    logic [63:0] stored;
    int          worst_cycles;
    int          split_requests;
    int          volume_cycles;

    wait_volume_end(count);
    volume_cycles = int'((u_loads.last_response - start_time) / core_period);
    u_loads.finish_volume(worst_cycles, split_requests);
    u_loads.stop();
    expect_bit(ABORTED, 1'b0, "aborted after a full volume");
    expect_bit(REFUSED, 1'b0, "refused after a full volume");
    expect_bit(READ_ERROR, 1'b0, "read_error after a full volume");
    expect_bit(WRITE_ERROR, 1'b0, "write_error after a full volume");
    expect_bit(PARITY, 1'(1 - parity), "parity after a full volume");
    parity = 1 - parity;
    if (field(NODES_DONE, 11) != count) begin
      fail($sformatf("nodes_done reads %0d, expected %0d", field(NODES_DONE, 11), count));
    end
    if (u_memory.outstanding != 0 || u_memory.writes_outstanding != 0) begin
      fail($sformatf("%0d reads and %0d writes outstanding at the end of the volume", u_memory.outstanding,
                     u_memory.writes_outstanding));
    end

    for (int node = 0; node < TRK_NODES; node++) begin
      stored = u_memory.read_entry(32 * TRK_RESULT1_BASE + 8 * node);
      if (node < count) begin
        if (u_loads.result_entry[node] !== results[node] || stored !== results[node]) begin
          fail($sformatf("node %0d result %h, %h in memory, model %h", node, u_loads.result_entry[node], stored,
                         results[node]));
        end
      end else if (node < count + 4 && stored !== {48'hDEAD_BEEF_0BAD, 16'(node)}) begin
        fail($sformatf("node %0d beyond the node count was written", node));
      end
    end
    if (count == TRK_NODES && split_requests != TRK_SPLIT_BURSTS1) begin
      fail($sformatf("%0d bursts split at 4 KB, model %0d", split_requests, TRK_SPLIT_BURSTS1));
    end
    if (worst_cycles > NODE_BUDGET) begin
      fail($sformatf("node_cycles %0d above the budget of %0d", worst_cycles, NODE_BUDGET));
    end
    note($sformatf("volume of %0d nodes: %0d cycles, worst node %0d cycles", count, volume_cycles, worst_cycles));
  endtask

  task automatic run_volume(input int count);
    start_volume(count);
    finish_volume(count);
  endtask

  // Tile segments count the results of their own loads since the tile reset
  task automatic check_tile_counts();
    int counted;

    counted = 0;
    ring_read();
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_segment[tile][15:0] != 16'(u_loads.tile_loads[tile])) begin
        fail($sformatf("tile %0d nodes_done reads %0d, %0d loads seen", tile, tile_segment[tile][15:0],
                       u_loads.tile_loads[tile]));
      end
      if (tile_segment[tile][31:29] != 3'd0) begin
        fail($sformatf("tile %0d state %0d after the volume, expected idle", tile, tile_segment[tile][31:29]));
      end
      counted = counted + tile_segment[tile][15:0];
    end
    if (counted == 0) begin
      fail("no tile counted a node, so the tile reset is not seen");
    end
  endtask

  // The sequencer holds the tile resets for 16 cycles with the clocks
  // running on every entry into run, so every count and state reads 0
  // afterwards, although VDD_TRK never went off
  task automatic expect_tiles_reset(input string step);
    ring_read();
    if (ring_length != RING_BITS) begin
      fail($sformatf("%s: tile segments not in the ring after the power-up", step));
      return;
    end
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_segment[tile][15:0] != 16'd0 || tile_segment[tile][31:29] != 3'd0) begin
        fail($sformatf("%s: tile %0d reads nodes_done %0d and state %0d, not reset on entry into run", step, tile,
                       tile_segment[tile][15:0], tile_segment[tile][31:29]));
      end
    end
  endtask

  // After an abort no new transaction may start, and the issued ones complete
  task automatic expect_abort_drained();
    wait_status(BUSY, 1'b0, "busy after the abort", 20);
    expect_bit(ABORTED, 1'b1, "aborted");
    if (u_memory.outstanding != 0) begin
      fail($sformatf("%0d read bursts outstanding after the abort", u_memory.outstanding));
    end
    if (u_memory.writes_outstanding != 0) begin
      fail($sformatf("%0d writes outstanding after the abort", u_memory.writes_outstanding));
    end
  endtask

  task automatic wait_traffic(input int outstanding);
    int count;

    count = 0;
    while (u_memory.outstanding < outstanding && count < 20000) begin
      @(posedge clk_core);
      count = count + 1;
    end
    if (count == 20000) begin
      fail($sformatf("read traffic never reached %0d bursts outstanding", outstanding));
    end
  endtask

  // ==========================================================================
  // Port checks that hold in every run
  // ==========================================================================
  logic ports_checked;

  // Each port check reports its first failure and counts the rest
  logic [4:0] port_failed;
  int         port_failures;

  task automatic port_fail(input int check, input string text);
    port_failures = port_failures + 1;
    if (!port_failed[check]) begin
      port_failed[check] = 1'b1;
      fail($sformatf("%s (reported once)", text));
    end
  endtask

  always @(posedge clk_core) begin
    if (ports_checked) begin
      if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid,
                      axi_wdata, axi_wstrb, axi_wlast, axi_wvalid, axi_bready})) begin
        port_fail(0, "unknown value on the AW, W or B outputs");
      end
      if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready})) begin
        port_fail(1, "unknown value on the AR or R outputs");
      end
      if ($isunknown({ring_out, pwr_req, scan_out})) begin
        port_fail(2, "unknown value on ring_out, pwr_req or scan_out");
      end
      if (rst_core_n === 1'b0 && {axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready} !== 5'b0) begin
        port_fail(3, "AXI handshake output high in core reset");
      end
      if (u_regulator.vdd_on && pwr_good !== 1'b1) begin
        port_fail(4, "pwr_good fell with VDD_TRK on");
      end
    end
  end

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Power-up, power-down and power-up again twice, with the regulator
  // keeping VDD_TRK on from the first power-up. The first request meets
  // pwr_good low, so pwr_armed stays set through it; the second clears it,
  // and the third comes with pwr_armed clear and pwr_good high.
  task automatic test_kept_on();
    logic done;

    reset_both();
    ports_checked = 1'b1;
    ring_read();
    expect_bit(ISO_REQ, 1'b1, "iso_req after reset");
    expect_bit(PWR_REQ, 1'b0, "pwr_req after reset");
    expect_bit(PWR_ARMED, 1'b1, "pwr_armed after reset with pwr_good low");
    expect_bit(CLAMPED, 1'b1, "clamped after reset");

    power_up("first power-up", 1'b1, done);
    if (!done) begin
      return;
    end
    expect_bit(PWR_ARMED, 1'b1, "first power-up: pwr_armed with the tiles running");
    seed_load();
    run_volume(4);
    check_tile_counts();
    power_down("first power-down", 1'b1);

    power_up("second power-up", 1'b0, done);
    if (!done) begin
      return;
    end
    expect_tiles_reset("second power-up");
    seed_load();
    run_volume(4);
    check_tile_counts();
    power_down("second power-down", 1'b0);

    power_up("third power-up", 1'b0, done);
    if (!done) begin
      return;
    end
    expect_tiles_reset("third power-up");
    seed_load();
    run_volume(TRK_NODES);
    check_tile_counts();
  endtask

  // rst_ring_n alone in mid-traffic with VDD_TRK on, then the power-up from
  // the first ring edge after the reset ends and a volume from the seeds kept
  // in the tables
  task automatic test_reset_ring_kept_on();
    logic                done;
    logic [TOP_BITS-1:0] first_capture;

    reset_both();
    ports_checked = 1'b1;
    power_up("power-up", 1'b1, done);
    if (!done) begin
      return;
    end
    seed_load();
    run_volume(4);
    check_tile_counts();
    seed_load();
    start_volume(TRK_NODES);
    wait_traffic(24);

    // Asynchronous assertion between ring edges
    @(posedge clk_ring);
    #(ring_period * 0.3);
    rst_ring_n = 1'b0;
    control = '0;
    control[ISO_REQ] = 1'b1;
    status = '0;
    ring_length = TOP_BITS;
    @(posedge clk_ring);
    #0.01;
    if (pwr_req !== 1'b0) begin
      fail("pwr_req not cleared at the first ring edge of the reset");
    end

    // The set iso_req aborts the volume through the core's synchronizer
    core_cycles(int'(ring_period / core_period) + 12);
    u_loads.stop();
    ring_cycles(4);
    if (pwr_good !== 1'b1) begin
      fail("pwr_good port low during the ring reset");
    end

    // Release between edges: the reset ends at the second ring edge, and the
    // power-up's capture comes at the edge after it
    @(negedge clk_ring);
    #0.4;
    rst_ring_n = 1'b1;
    ring_release = $realtime;
    good_low_seen = 1'b0;
    ring_cycles(2);
    request_power("power-up after the ring reset", 1'b0, first_capture, done);
    if (first_capture[ISO_REQ] !== 1'b1 || first_capture[PWR_REQ] !== 1'b0 || first_capture[POWER_FAULT] !== 1'b0
        || first_capture[BYPASS] !== 1'b1 || first_capture[156:5] !== '0) begin
      fail($sformatf("first capture after the ring reset reads iso_req %b, pwr_req %b, power_fault %b, bypass %b, configuration %s",
                     first_capture[ISO_REQ], first_capture[PWR_REQ], first_capture[POWER_FAULT], first_capture[BYPASS],
                     first_capture[156:5] === '0 ? "0" : "not 0"));
    end
    if (first_capture[PWR_GOOD] === 1'b1 && first_capture[PWR_ARMED] !== 1'b0) begin
      fail("pwr_armed reads 1 after the ring reset with pwr_good high");
    end
    note($sformatf("first capture after the ring reset: pwr_good %b, pwr_armed %b; request %s",
                   first_capture[PWR_GOOD], first_capture[PWR_ARMED], done ? "accepted" : "refused"));
    if (!done) begin
      return;
    end
    expect_abort_drained();
    release_isolation("power-up after the ring reset");
    expect_tiles_reset("power-up after the ring reset");
    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after the ring reset");
    expect_bit(PARITY, 1'b0, "parity after the aborted volume");

    run_volume(TRK_NODES);
    check_tile_counts();
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================
  initial begin
    errors        = 0;
    messages      = 0;
    ports_checked = 1'b0;
    port_failed   = '0;
    port_failures = 0;
    rst_core_n    = 1'b0;
    rst_ring_n    = 1'b0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    control       = '0;
    control[ISO_REQ] = 1'b1;
    status        = '0;
    ring_length   = TOP_BITS;
    parity        = 0;
    capture_time  = 0.0;
    ring_release  = 0.0;
    good_low_seen = 1'b0;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/metal/tree/tests/cases";
    end
    $readmemh({cases, "/trk_seeds.hex"}, seed_beats);
    $readmemh({cases, "/trk_results1.hex"}, results);

    // Settings after the models' own start values
    #0.05;
    u_memory.base = TRK_MEMORY_BASE;
    u_memory.load({cases, "/trk_volume0.hex"}, TRK_VOLUME0_OFFSET);
    u_memory.load({cases, "/trk_volume1.hex"}, TRK_VOLUME1_OFFSET);
    u_memory.load({cases, "/trk_seeds.hex"}, TRK_SEED_OFFSET);
    u_loads.period = core_period;
    note($sformatf("clk_core %0.2f ns, clk_ring %0.2f ns, vectors from %s", core_period, ring_period, cases));

    case (test_name)
      "kept_on":            test_kept_on();
      "reset_ring_kept_on": test_reset_ring_kept_on();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    core_cycles(10);
    finish_run();
  end

  task automatic finish_run();
    int total;

    total = errors + u_memory.errors + u_loads.errors + u_beam.errors;
    note($sformatf("%0d ring accesses, %0d read bursts, %0d writes, %0d beam cycles checked",
                   u_ring.accesses, u_memory.read_bursts, u_memory.write_count, u_beam.checked));
    if (u_beam.checked == 0) begin
      total = total + 1;
      $display("CHECK FAIL %s: beam bus never checked", test_name);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed (bench %0d, memory %0d, traffic %0d, beam %0d)", total, errors, u_memory.errors,
               u_loads.errors, u_beam.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #200000;
    fail("watchdog after 200000 ns");
    finish_run();
  end

endmodule
