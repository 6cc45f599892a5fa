// ============================================================================
// ste_trk_full_volume_tb.sv : every seed of a volume dispatched
// ============================================================================

module ste_trk_full_volume_tb;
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
  localparam int STAGGER         = 576;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_ring at 4.3 ns, asynchronous to clk_core, as in the block bench's
  // volume runs, so that ring accesses take little simulated time
  real   core_period;
  real   ring_period;
  string test_name;

  logic clk_core;
  logic clk_ring;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "full_volume";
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

  trk_regulator u_regulator (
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
  // Volumes 0 and 1 and the memory map come from the patched tree, the seeds,
  // results and table words of this volume from tests/cases
  string cases;

  logic [255:0] seed_beats [4];
  logic [63:0]  results    [TRK_NODES];

  logic [TOP_BITS-1:0] control;
  logic [TOP_BITS-1:0] status;
  logic [31:0]         tile_segment [8];
  int                  ring_length;
  realtime             start_time;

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

  function automatic int cycles_since(input realtime start);
    return int'(($realtime - start) / core_period);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge clk_ring);
  endtask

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
    if (status[BYPASS] !== (ring_length == TOP_BITS)) begin
      fail($sformatf("bypass reads %b with a ring of %0d bits", status[BYPASS], ring_length));
    end
    if (status[CMD_ABORT:CMD_START] !== 3'b000) begin
      fail("a command bit reads back as 1");
    end
    // The clk_core clamps open only while the tiles run with their clocks
    if (scan_mode === 1'b0 && status[CLAMPED] === 1'b0 && status[TILE_READY] !== 1'b1) begin
      fail("clamps read open while tile_ready is 0");
    end
    if (status[SEED_BASE+26:NODE_COUNT] !== control[SEED_BASE+26:NODE_COUNT]) begin
      fail($sformatf("configuration reads back %h, written %h", status[SEED_BASE+26:NODE_COUNT],
                     control[SEED_BASE+26:NODE_COUNT]));
    end
  endtask

  // Capture, shift control with the commands and the status of the last
  // capture written back, update. The bypass select then
  // follows iso_req OR NOT tile_ready, with tile_ready from this capture.
  // Eight idle ring cycles let a command reach the status before the next capture.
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
  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_cycles(10);
    ring_cycles(3);
    expect_reset_values();
    if (ring_out !== 1'b0 || pwr_req !== scan_mode) begin
      fail($sformatf("ring_out %b and pwr_req %b in reset", ring_out, pwr_req));
    end
    @(negedge clk_ring);
    #0.4;
    rst_ring_n = 1'b1;
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b1;
    ring_cycles(4);
    control = '0;
    control[ISO_REQ] = 1'b1;
    status = '0;
    ring_length = TOP_BITS;
  endtask

  task automatic power_up();
    control[ISO_REQ] = 1'b1;
    control[PWR_REQ] = 1'b1;
    ring_write('0);
    ring_read();
    expect_bit(PWR_REQ, 1'b1, "pwr_req after an armed power request");
    wait_status(PWR_GOOD, 1'b1, "pwr_good", 40);
    control[ISO_REQ] = 1'b0;
    ring_write('0);
    wait_status(TILE_READY, 1'b1, "tile_ready", 10);
    expect_bit(CLAMPED, 1'b0, "clamped with the tiles running");
  endtask

  task automatic configure(input int count, input logic [26:0] prev_base, input logic [26:0] cur_base,
                           input logic [26:0] result_base);
    set_field(NODE_COUNT, 11, count);
    set_field(SIZE_R, 11, TRK_SIZE_R);
    set_field(SIZE_A, 11, TRK_SIZE_A);
    set_field(SIZE_E, 11, TRK_SIZE_E);
    set_field(CUR_BASE, 27, cur_base);
    set_field(PREV_BASE, 27, prev_base);
    set_field(RESULT_BASE, 27, result_base);
    set_field(SEED_BASE, 27, TRK_SEED_BASE);
    u_loads.node_count  = count;
    u_loads.size_r      = TRK_SIZE_R;
    u_loads.size_a      = TRK_SIZE_A;
    u_loads.size_e      = TRK_SIZE_E;
    u_loads.prev_base   = prev_base;
    u_loads.cur_base    = cur_base;
    u_loads.result_base = result_base;
    u_loads.seed_base   = TRK_SEED_BASE;
  endtask

  task automatic seed_load_from(input int count, input logic [26:0] seed_base);
    set_field(NODE_COUNT, 11, count);
    set_field(SEED_BASE, 27, seed_base);
    u_loads.node_count = count;
    u_loads.seed_base  = seed_base;
    u_loads.start_seed_load();
    ring_write(command(CMD_SEED));
    wait_status(BUSY, 1'b0, "busy during the seed load", 20);
    u_loads.stop();
    if (u_loads.seed_beats != (count + 3) / 4) begin
      fail($sformatf("seed load read %0d beats, expected %0d", u_loads.seed_beats, (count + 3) / 4));
    end
  endtask

  // nodes_done only counts up, and never past the write responses seen
  task automatic wait_volume_end(input int count);
    int reads;
    int done;
    int last_done;

    reads = 0;
    last_done = 0;
    ring_read();
    while (status[BUSY] === 1'b1 && reads < 30) begin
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

  // Output values in core reset, from the port tables
  task automatic expect_reset_values();
    if ({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid} !== {4'd0, 32'd0, 8'd0, 3'd3, 2'd1, 1'b0}) begin
      fail("AW outputs differ from their reset values in core reset");
    end
    if ({axi_wdata, axi_wstrb, axi_wlast, axi_wvalid, axi_bready} !== {256'd0, 32'd0, 1'b0, 1'b0, 1'b0}) begin
      fail($sformatf("W and B outputs differ from their reset values in core reset (wdata %0s, wstrb %h, wlast %b, wvalid %b, bready %b)",
                     $isunknown(axi_wdata) ? "unknown" : (axi_wdata == '0 ? "0" : "nonzero"), axi_wstrb, axi_wlast, axi_wvalid,
                     axi_bready));
    end
    if ({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready}
        !== {4'd0, 32'd0, 8'd0, 3'd5, 2'd1, 1'b0, 1'b0}) begin
      fail("AR and R outputs differ from their reset values in core reset");
    end
  endtask

  // ==========================================================================
  // Port checks that hold in every run
  // ==========================================================================
  logic ports_checked;

  // Each port check reports its first failure and counts the rest
  logic [6:0] port_failed;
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
      if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid})) begin
        port_fail(0, "unknown value on the AW outputs");
      end
      if ($isunknown({axi_wdata, axi_wstrb, axi_wlast, axi_wvalid, axi_bready})) begin
        port_fail(1, "unknown value on the W or B outputs");
      end
      if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready})) begin
        port_fail(2, "unknown value on the AR or R outputs");
      end
      if ($isunknown({ring_out, pwr_req})) begin
        port_fail(3, "unknown value on ring_out or pwr_req");
      end
      // The chains stitched in layout drive scan_out from their last flops in
      // every mode, so only a known value is checked
      if ($isunknown(scan_out)) begin
        port_fail(4, "unknown value on scan_out");
      end
      if (rst_core_n === 1'b0 && {axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready} !== 5'b0) begin
        port_fail(6, "AXI handshake output high in core reset");
      end
    end
  end


  // ==========================================================================
  // Fully dispatched volume
  // ==========================================================================
  // Write responses take 150 cycles, the latency that the volume bound of
  // the specification assumes
  localparam int WRITE_LATENCY = 150;

  // Node n is the (n div 8)-th node of the tile that starts (n mod 8) x 576
  // cycles after the volume start, so its response is due within its own
  // share of the bound, which for the last node is the bound itself
  function automatic int node_bound(input int node);
    return (node / 8 + 1) * NODE_BUDGET + (node % 8) * STAGGER + 200;
  endfunction

  task automatic test_full_volume();
    int          worst_cycles;
    int          split_requests;
    int          volume_cycles;
    int          volume_bound;
    int          response_cycles;
    int          least_margin;
    logic [63:0] stored;

    reset_both();
    ports_checked = 1'b1;
    power_up();
    seed_load_from(TRK_NODES, TRK_SEED_BASE);
    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after the seed load");
    expect_bit(PARITY, 1'b0, "parity after the seed load");

    configure(TRK_NODES, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, TRK_RESULT1_BASE);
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

    wait_volume_end(TRK_NODES);
    volume_cycles = int'((u_loads.last_response - start_time) / core_period);
    u_loads.finish_volume(worst_cycles, split_requests);
    u_loads.stop();
    expect_bit(ABORTED, 1'b0, "aborted after a full volume");
    expect_bit(PARITY, 1'b1, "parity after a full volume");
    if (field(NODES_DONE, 11) != TRK_NODES) begin
      fail($sformatf("nodes_done reads %0d, expected %0d", field(NODES_DONE, 11), TRK_NODES));
    end

    // Every node loaded, its result by value and by time
    least_margin = NODE_BUDGET;
    for (int node = 0; node < TRK_NODES; node++) begin
      if (!u_loads.dispatched[node] || !u_loads.started[node]) begin
        fail($sformatf("node %0d was not dispatched", node));
      end
      stored = u_memory.read_entry(32 * TRK_RESULT1_BASE + 8 * node);
      if (u_loads.result_entry[node] !== results[node] || stored !== results[node]) begin
        fail($sformatf("node %0d result %h, %h in memory, model %h", node, u_loads.result_entry[node], stored,
                       results[node]));
      end
      response_cycles = int'((u_loads.result_time[node] - start_time) / core_period) + WRITE_LATENCY;
      if (response_cycles > node_bound(node)) begin
        fail($sformatf("node %0d result due %0d cycles after the start, its bound is %0d", node, response_cycles,
                       node_bound(node)));
      end
      if (node_bound(node) - response_cycles < least_margin) begin
        least_margin = node_bound(node) - response_cycles;
      end
    end

    volume_bound = ((TRK_NODES + 7) / 8) * NODE_BUDGET + 7 * STAGGER + 200;
    if (volume_cycles > volume_bound) begin
      fail($sformatf("volume took %0d cycles, bound %0d", volume_cycles, volume_bound));
    end
    if (worst_cycles > NODE_BUDGET) begin
      fail($sformatf("node_cycles %0d above the budget of %0d", worst_cycles, NODE_BUDGET));
    end
    note($sformatf("16 nodes dispatched: volume %0d cycles against %0d, least result margin %0d cycles, worst node %0d cycles",
                   volume_cycles, volume_bound, least_margin, worst_cycles));
    $display("FIGURE full_volume_cycles %0d", volume_cycles);
    $display("FIGURE full_volume_margin %0d", volume_bound - volume_cycles);
    $display("FIGURE full_volume_result_margin %0d", least_margin);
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

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "build/w256/tree/tests/cases";
    end
    $readmemh("tests/cases/w256/w256_full_seeds.hex", seed_beats);
    $readmemh("tests/cases/w256/w256_full_results.hex", results);

    // Settings after the models' own start values
    #0.05;
    u_memory.base = TRK_MEMORY_BASE;
    u_memory.load({cases, "/trk_volume0.hex"}, TRK_VOLUME0_OFFSET);
    u_memory.load({cases, "/trk_volume1.hex"}, TRK_VOLUME1_OFFSET);
    u_memory.load("tests/cases/w256/w256_full_seeds.hex", TRK_SEED_OFFSET);
    u_memory.write_latency_min = WRITE_LATENCY;
    u_memory.write_latency_max = WRITE_LATENCY;
    u_loads.period = core_period;
    note($sformatf("clk_core %0.2f ns, clk_ring %0.2f ns, volumes from %s", core_period, ring_period, cases));

    case (test_name)
      "full_volume": test_full_volume();
      default:       fail($sformatf("unknown test %s", test_name));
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
    #80000;
    fail("watchdog after 80000 ns");
    finish_run();
  end

endmodule
