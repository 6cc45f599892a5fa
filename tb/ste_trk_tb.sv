// ============================================================================
// ste_trk_tb.sv : self-checking testbench of the tracking domain
// ============================================================================

module ste_trk_tb;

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
  // clk_ring runs at its true 20 ns in scan_power and, by +ring_period_ns, in
  // the power analysis's workload run. The other runs use 4.3 ns, still
  // asynchronous and at a non-integer ratio to clk_core, because
  // each ring access shifts up to 437 bits and would otherwise take most of
  // the simulated time while the core waits.
  real   core_period;
  real   ring_period;
  string test_name;

  logic clk_core;
  logic clk_ring;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.0;
    end
    if (!$value$plusargs("ring_period_ns=%f", ring_period)) begin
      ring_period = (test_name == "scan_power") ? 20.0 : 4.3;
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
  // Activity record for the power window
  // ==========================================================================

  // Per clk_core edge of the workload run: time, an AXI read beat, and the
  // beam bus bits that changed
  realtime         edge_time [$];
  bit              edge_read_beat [$];
  shortint         edge_beam_toggles [$];
  logic [527:0]    beam_before;

  always @(negedge clk_core) begin
    if (test_name == "workload") begin
      edge_time.push_back($realtime - core_period / 2.0);
      edge_read_beat.push_back(axi_rvalid === 1'b1 && axi_rready === 1'b1);
      edge_beam_toggles.push_back(16'($countones({beam_out_side, beam_out_valid, beam_out_data} ^ beam_before)));
      beam_before = {beam_out_side, beam_out_valid, beam_out_data};
    end
  end

  // ==========================================================================
  // Model vectors
  // ==========================================================================
  logic [255:0] seed_beats [4];
  logic [63:0]  results1   [TRK_NODES];
  logic [63:0]  results2   [TRK_NODES];
  logic [127:0] table1     [TRK_NODES];
  logic [127:0] table2     [TRK_NODES];

  // Expected position tables and parity
  logic [127:0] table_word [TRK_NODES];
  int           parity;

  // Ring state seen by the bench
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

  // ==========================================================================
  // Software sequences
  // ==========================================================================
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
    parity = 0;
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

  task automatic power_down_isolate();
    control[ISO_REQ] = 1'b1;
    ring_write('0);
    wait_status(TILE_READY, 1'b0, "tile_ready", 10);
    expect_bit(CLAMPED, 1'b1, "clamped with the tiles stopped");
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

  task automatic seed_load(input int count);
    seed_load_from(count, TRK_SEED_BASE);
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

  task automatic expect_seed_load_done();
    expect_bit(REFUSED, 1'b0, "refused after the seed load");
    expect_bit(ABORTED, 1'b0, "aborted after the seed load");
    expect_bit(READ_ERROR, 1'b0, "read_error after the seed load");
    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after the seed load");
    expect_bit(PARITY, 1'b0, "parity after the seed load");
    for (int node = 0; node < TRK_NODES; node++) begin
      table_word[node] = {seed_beats[node / 4][64 * (node % 4) +: 64], seed_beats[node / 4][64 * (node % 4) +: 64]};
    end
    parity = 0;
  endtask

  // A volume of more nodes than the vectors hold repeats their seeds, node n
  // taking the seed of node n mod TRK_NODES, and four more nodes past the count
  // are checked to stay unwritten
  function automatic int node_span(input int count);
    return (count > TRK_NODES) ? count + 4 : TRK_NODES;
  endfunction

  // Volume 1 tracks volume 0 to 1, volume 2 tracks 1 to 2
  task automatic start_volume(input int volume, input int count);
    logic [26:0] result_base;

    result_base = (volume == 1) ? TRK_RESULT1_BASE : TRK_RESULT2_BASE;
    if (volume == 1) begin
      configure(count, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, result_base);
    end else begin
      configure(count, TRK_VOLUME1_BASE, TRK_VOLUME2_BASE, result_base);
    end
    for (int node = 0; node < node_span(count); node++) begin
      u_loads.seed_entry[node] = table_word[node % TRK_NODES][64 * parity +: 64];
      u_memory.write_entry(32 * result_base + 8 * node, {48'hDEAD_BEEF_0BAD, 16'(node)});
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

  // Waits for the end, then checks every result, the status and the tables
  task automatic finish_volume(input int volume, input int count, output int worst_cycles, output int volume_cycles);
    logic [63:0] expected;
    logic [63:0] stored;
    logic [26:0] result_base;
    logic [127:0] model_word;
    int          split_requests;

    result_base = (volume == 1) ? TRK_RESULT1_BASE : TRK_RESULT2_BASE;
    wait_volume_end(count);
    volume_cycles = int'((u_loads.last_response - start_time) / core_period);
    u_loads.finish_volume(worst_cycles, split_requests);
    u_loads.stop();
    expect_bit(ABORTED, 1'b0, "aborted after a full volume");
    expect_bit(PARITY, 1'(1 - parity), "parity after a full volume");
    if (field(NODES_DONE, 11) != count) begin
      fail($sformatf("nodes_done reads %0d, expected %0d", field(NODES_DONE, 11), count));
    end
    if (u_memory.outstanding != 0) begin
      fail($sformatf("%0d read bursts still outstanding at the end of the volume", u_memory.outstanding));
    end
    for (int tile = 0; tile < 8; tile++) begin
      if (u_loads.tile_loads[tile] > 0 && int'((u_loads.tile_first[tile] - start_time) / core_period) < STAGGER * tile) begin
        fail($sformatf("tile %0d first read %0d cycles after the start, stagger is %0d", tile,
                       int'((u_loads.tile_first[tile] - start_time) / core_period), STAGGER * tile));
      end
    end

    for (int node = 0; node < count; node++) begin
      expected = (volume == 1) ? results1[node % TRK_NODES] : results2[node % TRK_NODES];
      if (u_loads.read_error[node]) begin
        expected[49] = 1'b1;
      end
      stored = u_memory.read_entry(32 * result_base + 8 * node);
      if (u_loads.result_entry[node] !== expected) begin
        fail($sformatf("volume %0d node %0d result %h, expected %h", volume, node, u_loads.result_entry[node], expected));
      end
      if (stored !== expected) begin
        fail($sformatf("volume %0d node %0d in memory %h, expected %h", volume, node, stored, expected));
      end
      if (node < TRK_NODES) begin
        table_word[node][64 * (1 - parity) +: 64] = u_loads.result_entry[node];
      end
    end
    for (int node = count; node < node_span(count); node++) begin
      stored = u_memory.read_entry(32 * result_base + 8 * node);
      if (stored !== {48'hDEAD_BEEF_0BAD, 16'(node)}) begin
        fail($sformatf("node %0d beyond the node count was written", node));
      end
    end
    parity = 1 - parity;

    if (count == TRK_NODES) begin
      for (int node = 0; node < TRK_NODES; node++) begin
        model_word = (volume == 1) ? table1[node] : table2[node];
        if (u_loads.read_error[node]) begin
          model_word[64 * parity + 49] = 1'b1;
        end
        if (table_word[node] !== model_word) begin
          fail($sformatf("table word of node %0d is %h, model %h", node, table_word[node], model_word));
        end
      end
      if (split_requests != ((volume == 1) ? TRK_SPLIT_BURSTS1 : TRK_SPLIT_BURSTS2)) begin
        fail($sformatf("%0d bursts split at 4 KB, model %0d", split_requests,
                       (volume == 1) ? TRK_SPLIT_BURSTS1 : TRK_SPLIT_BURSTS2));
      end
    end
    note($sformatf("volume %0d with %0d nodes: %0d cycles, worst node %0d cycles, %0d split bursts, %0d reads outstanding at most",
                   volume, count, volume_cycles, worst_cycles, split_requests, u_memory.max_outstanding));
  endtask

  task automatic run_volume(input int volume, input int count);
    int worst_cycles;
    int volume_cycles;

    start_volume(volume, count);
    finish_volume(volume, count, worst_cycles, volume_cycles);
  endtask

  // Tile segments count the nodes of their own load since the tile reset
  task automatic check_tile_segments();
    ring_read();
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_segment[tile][15:0] != 16'(u_loads.tile_loads[tile])) begin
        fail($sformatf("tile %0d nodes_done reads %0d, %0d loads seen", tile, tile_segment[tile][15:0],
                       u_loads.tile_loads[tile]));
      end
      if (tile_segment[tile][31:29] != 3'd0) begin
        fail($sformatf("tile %0d state %0d after the volume, expected idle", tile, tile_segment[tile][31:29]));
      end
      if (u_loads.tile_loads[tile] > 0 && tile_segment[tile][28:16] == 13'd0) begin
        fail($sformatf("tile %0d node_cycles reads 0 after a node", tile));
      end
    end
  endtask

  // Waits until the volume is in full traffic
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
  // Runs
  // ==========================================================================
  task automatic bring_up(input int count);
    reset_both();
    ports_checked = 1'b1;
    power_up();
    seed_load(count);
    expect_seed_load_done();
  endtask

  // Power window: from the first read request of the last tile to start its
  // first load, while the seven others search, to the first result write of
  // a tracked node (a node without a seed has its result written at once)
  task automatic report_peak_window();
    realtime first_load [8];
    realtime peak_from;
    realtime peak_to;

    for (int tile = 0; tile < 8; tile++) begin
      first_load[tile] = -1.0;
    end
    peak_to = -1.0;
    for (int node = 0; node < TRK_NODES; node++) begin
      if (u_loads.load_tile[node] >= 0 && first_load[u_loads.load_tile[node]] < 0.0) begin
        first_load[u_loads.load_tile[node]] = u_loads.first_read[node];
      end
      if (u_loads.load_tile[node] >= 0 && u_loads.result_time[node] > 0.0
          && (peak_to < 0.0 || u_loads.result_time[node] < peak_to)) begin
        peak_to = u_loads.result_time[node];
      end
    end
    peak_from = 0.0;
    for (int tile = 0; tile < 8; tile++) begin
      if (first_load[tile] > peak_from) begin
        peak_from = first_load[tile];
      end
      if (first_load[tile] < 0.0) begin
        fail($sformatf("tile %0d started no load, so the power window has no start", tile));
      end
    end
    $display("FIGURE peak_from_ns %0d", $rtoi(peak_from));
    $display("FIGURE peak_to_ns %0d", $rtoi(peak_to));
    if (peak_to - peak_from < 1000.0 * core_period) begin
      fail($sformatf("power window of %0.0f ns, under 1,000 cycles", peak_to - peak_from));
    end
    report_window_activity(peak_from, peak_to);
  endtask

  // AXI read beat rate and beam bus toggle rate over the clk_core edges of
  // the power window
  task automatic report_window_activity(input realtime from_time, input realtime to_time);
    int     edges;
    int     beats;
    longint toggles;

    edges      = 0;
    beats      = 0;
    toggles    = 0;
    foreach (edge_time[index]) begin
      if (edge_time[index] > from_time && edge_time[index] <= to_time) begin
        edges = edges + 1;
        if (edge_read_beat[index]) begin
          beats = beats + 1;
        end
        toggles = toggles + edge_beam_toggles[index];
      end
    end
    if (edges == 0) begin
      fail("no clk_core edge recorded in the power window");
      return;
    end
    note($sformatf("power window of %0d edges: %0d read beats, %0d beam bit changes", edges, beats, toggles));
    $display("FIGURE peak_read_beats_per_cycle %0.4f", 1.0 * beats / edges);
    $display("FIGURE peak_beam_toggle_pct %0.2f", 100.0 * toggles / (528.0 * edges));
  endtask

  task automatic test_workload();
    int worst_cycles;
    int volume_cycles;
    int bound;
    int tile_cycles;

    bring_up(TRK_NODES);
    start_volume(1, TRK_NODES);
    finish_volume(1, TRK_NODES, worst_cycles, volume_cycles);
    check_tile_segments();

    for (int tile = 0; tile < 8; tile++) begin
      if (u_loads.tile_loads[tile] == 0) begin
        fail($sformatf("tile %0d took no node", tile));
      end
    end

    tile_cycles = 0;
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_segment[tile][28:16] > tile_cycles) begin
        tile_cycles = tile_segment[tile][28:16];
      end
    end
    $display("FIGURE node_cycles %0d", worst_cycles);
    $display("FIGURE tile_node_cycles %0d", tile_cycles);
    $display("FIGURE volume_cycles %0d", volume_cycles);
    $display("FIGURE max_outstanding_reads %0d", u_memory.max_outstanding);
    report_peak_window();
    if (worst_cycles > NODE_BUDGET) begin
      fail($sformatf("node_cycles %0d above the budget of %0d", worst_cycles, NODE_BUDGET));
    end
    // The volume ends with the last result write's response: 150 cycles of
    // write latency and up to 50 of the result path
    bound = ((TRK_NODES + 7) / 8) * NODE_BUDGET + 7 * STAGGER + 200;
    if (volume_cycles > bound) begin
      fail($sformatf("volume took %0d cycles, bound %0d", volume_cycles, bound));
    end
  endtask

  localparam logic [26:0] QUEUE_SEED_BASE = 27'h0043300;
  localparam int          QUEUE_NODES     = 17;

  task automatic test_jitter();
    u_memory.read_latency_min  = 100;
    u_memory.read_latency_max  = 250;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 40;
    u_memory.ready_percent     = 70;
    u_memory.interleave        = 1'b1;
    bring_up(TRK_NODES);
    run_volume(1, TRK_NODES);

    // A slow memory makes each load outlast a start interval, so a tile waits
    // for the read channel behind the one before it
    u_memory.read_latency_min = 600;
    u_memory.read_latency_max = 600;
    u_memory.ready_percent    = 100;
    u_memory.interleave       = 1'b0;
    run_volume(2, 4);

    // A read address channel that takes about one request in 25 holds each
    // load for about 4,000 cycles, so the tiles queue for it. Seventeen nodes,
    // the last one repeating seed 0, give tiles 0 to 4 a second node, each
    // asked for while higher tiles of the first round still wait, so a lower
    // tile number must not be served first.
    u_memory.read_latency_min = 150;
    u_memory.read_latency_max = 150;
    u_memory.ready_percent    = 4;
    for (int node = 0; node < 20; node++) begin
      u_memory.write_entry(32 * QUEUE_SEED_BASE + 8 * node, seed_beats[(node % TRK_NODES) / 4][64 * (node % 4) +: 64]);
    end
    seed_load_from(QUEUE_NODES, QUEUE_SEED_BASE);
    expect_seed_load_done();
    run_volume(1, QUEUE_NODES);
    expect_queue_reached();
  endtask

  // Tile 4 must have finished its first node before the first load of tile 7
  // started, or the run tests no queue out of tile order
  task automatic expect_queue_reached();
    int first_node [8];
    int second_loads;

    second_loads = 0;
    for (int tile = 0; tile < 8; tile++) begin
      first_node[tile] = -1;
    end
    for (int node = 0; node < QUEUE_NODES; node++) begin
      if (u_loads.load_tile[node] >= 0) begin
        if (first_node[u_loads.load_tile[node]] < 0) begin
          first_node[u_loads.load_tile[node]] = node;
        end else begin
          second_loads = second_loads + 1;
        end
      end
    end
    if (first_node[4] < 0 || first_node[7] < 0 || second_loads < 5) begin
      fail($sformatf("queue volume gave tile 4 node %0d, tile 7 node %0d and %0d second loads", first_node[4],
                     first_node[7], second_loads));
    end else if (u_loads.result_time[first_node[4]] >= u_loads.first_read[first_node[7]]) begin
      fail("tile 7 started its first load before tile 4 finished its first node");
    end
  endtask

  // Seeds, two volumes, then table 0 read back through a volume in which
  // almost every node lies outside and is written back as lost
  task automatic test_seeds();
    logic [63:0] expected;
    logic [63:0] stored;
    int          count;
    int          wait_cycles;

    reset_both();
    ports_checked = 1'b1;
    power_up();
    configure(TRK_NODES, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, TRK_RESULT1_BASE);
    ring_write(command(CMD_START));
    ring_read();
    expect_bit(REFUSED, 1'b1, "refused for a start before the seed load");
    expect_bit(BUSY, 1'b0, "busy after a refused start");

    seed_load(TRK_NODES);
    expect_seed_load_done();
    run_volume(1, TRK_NODES);
    run_volume(2, TRK_NODES);

    configure(TRK_NODES, TRK_VOLUME1_BASE, TRK_VOLUME2_BASE, TRK_RESULT1_BASE);
    set_field(SIZE_R, 11, 32);
    set_field(SIZE_A, 11, 32);
    set_field(SIZE_E, 11, 16);
    u_loads.size_r = 32;
    u_loads.size_a = 32;
    u_loads.size_e = 16;
    for (int node = 0; node < TRK_NODES; node++) begin
      u_loads.seed_entry[node] = table_word[node][63:0];
      u_memory.write_entry(32 * TRK_RESULT1_BASE + 8 * node, 64'd0);
    end
    u_loads.start_volume();
    ring_write(command(CMD_START));

    count = 0;
    for (int node = 0; node < TRK_NODES; node++) begin
      count = count + (u_loads.dispatched[node] ? 0 : 1);
    end
    wait_cycles = 0;
    while ((u_loads.address_writes < count || u_loads.loads < TRK_NODES - count) && wait_cycles < 5000) begin
      @(posedge clk_core);
      wait_cycles = wait_cycles + 1;
    end
    ring_write(command(CMD_ABORT));
    expect_abort_drained();
    u_loads.stop();
    expect_bit(PARITY, 1'(parity), "parity after an aborted volume");

    for (int node = 0; node < TRK_NODES; node++) begin
      if (!u_loads.dispatched[node]) begin
        expected = table2[node][63:0];
        expected[48] = 1'b1;
        stored = u_memory.read_entry(32 * TRK_RESULT1_BASE + 8 * node);
        if (stored !== expected) begin
          fail($sformatf("table 0 of node %0d reads back %h, model %h", node, stored, expected));
        end
      end else if (!u_loads.started[node]) begin
        fail($sformatf("node %0d of the read-back volume was not loaded", node));
      end
    end
    note($sformatf("table 0 read back: %0d nodes as lost entries, %0d through their load addresses", count, TRK_NODES - count));
  endtask

  // An abort that drains while the last node becomes done, and an abort in
  // the middle of a load; both volumes must then run again from the same seeds
  task automatic test_abort();
    logic [511:0] value;
    int           wait_cycles;
    realtime      last_write;

    u_memory.write_latency_min = 200;
    u_memory.write_latency_max = 200;
    bring_up(TRK_NODES);
    start_volume(1, 4);
    value = '0;
    value[TOP_BITS-1:0] = control | command(CMD_ABORT);
    u_ring.prepare(ring_length, value);
    wait_cycles = 0;
    while (u_loads.address_writes < 4 && wait_cycles < 20000) begin
      @(posedge clk_core);
      wait_cycles = wait_cycles + 1;
    end
    last_write = $realtime;
    u_ring.commit();
    if (u_memory.writes_outstanding == 0) begin
      fail("the last result write was answered before the abort");
    end
    note($sformatf("abort update %0d cycles after the last result address, its response due after 200",
                   int'((u_ring.update_time - last_write) / core_period)));
    ring_cycles(8);
    u_loads.stop();
    expect_abort_drained();
    expect_bit(PARITY, 1'b0, "parity after an abort that drained over the last node");
    run_volume(1, 4);

    // Table 1 holds results for nodes 0 to 3 and seeds beyond, which keeps every tile loading
    start_volume(2, TRK_NODES);
    wait_traffic(24);
    ring_write(command(CMD_ABORT));
    u_loads.stop();
    expect_abort_drained();
    expect_bit(PARITY, 1'b1, "parity after an abort in a load");
    u_memory.write_latency_min = 2;
    u_memory.write_latency_max = 2;
    run_volume(2, 4);
  endtask

  task automatic test_reset_core();
    realtime release_time;
    logic [TOP_BITS-1:0] kept;
    int      ready_edge;

    bring_up(TRK_NODES);
    start_volume(1, TRK_NODES);
    wait_traffic(24);
    note($sformatf("core reset with %0d reads and %0d writes outstanding", u_memory.outstanding, u_memory.writes_outstanding));

    // Asynchronous assertion between clock edges
    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    u_loads.stop();
    #0.01;
    if ({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready} !== 5'b0) begin
      fail("AXI handshake outputs not low right after the reset assertion");
    end
    core_cycles(30);
    expect_reset_values();

    // In core reset the top bits still pass the clamped tile segments
    ring_read();
    expect_bit(TILE_READY, 1'b0, "tile_ready in core reset");
    expect_bit(CLAMPED, 1'b1, "clamped in core reset");
    expect_bit(BUSY, 1'b0, "busy in core reset");
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_segment[tile] !== 32'd0) begin
        fail($sformatf("tile %0d segment reads %h in core reset", tile, tile_segment[tile]));
      end
    end
    @(posedge clk_core);

    // Release; reset ends at the second edge and the third accepts a transfer
    #(core_period * 0.4);
    rst_core_n = 1'b1;
    release_time = $realtime;
    ready_edge = 0;
    for (int edge_index = 1; edge_index <= 6; edge_index++) begin
      @(posedge clk_core);
      if (edge_index < 3 && {axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready} !== 5'b0) begin
        fail($sformatf("AXI handshake output high at edge %0d after the release", edge_index));
      end
      if (ready_edge == 0 && {axi_rready, axi_bready} === 2'b11) begin
        ready_edge = edge_index;
      end
    end
    if (ready_edge != 3) begin
      fail($sformatf("RREADY and BREADY first high at edge %0d after the release, the first edge after the reset ends is 3",
                     ready_edge));
    end

    // Ring registers kept, core status cleared
    ring_read();
    kept = status;
    for (int bit_index = 0; bit_index < PWR_GOOD; bit_index++) begin
      if (bit_index > 4 && kept[bit_index] !== control[bit_index]) begin
        fail($sformatf("ring bit %0d changed by the core reset", bit_index));
      end
    end
    expect_bit(ISO_REQ, 1'b0, "iso_req after the core reset");
    expect_bit(PWR_REQ, 1'b1, "pwr_req after the core reset");
    expect_bit(BUSY, 1'b0, "busy after the core reset");
    expect_bit(SEEDS_VALID, 1'b0, "seeds_valid after the core reset");
    expect_bit(PARITY, 1'b0, "parity after the core reset");
    expect_bit(ABORTED, 1'b0, "aborted after the core reset");
    if (field(NODES_DONE, 11) != 0) begin
      fail("nodes_done not cleared by the core reset");
    end
    wait_status(TILE_READY, 1'b1, "tile_ready after the core reset", 10);

    // Start refused until a new seed load
    ring_write(command(CMD_START));
    ring_read();
    expect_bit(REFUSED, 1'b1, "refused for a start after the core reset");
    expect_bit(BUSY, 1'b0, "busy after a refused start");

    seed_load(TRK_NODES);
    expect_seed_load_done();
    run_volume(1, 4);
    note($sformatf("first transfer checked %0d cycles after the release", cycles_since(release_time)));

    reset_core_idle();
  endtask

  // Core reset alone with no traffic, and a seed load command at the first
  // clk_ring edge after the reset ends; the command must be taken
  task automatic reset_core_idle();
    logic [511:0] value;
    realtime      reset_end;
    int           wait_cycles;

    set_field(NODE_COUNT, 11, TRK_NODES);
    set_field(SEED_BASE, 27, TRK_SEED_BASE);
    u_loads.node_count = TRK_NODES;
    u_loads.seed_base  = TRK_SEED_BASE;
    value = '0;
    value[TOP_BITS-1:0] = control | command(CMD_SEED);
    value[TOP_BITS-1:PWR_GOOD] = status[TOP_BITS-1:PWR_GOOD];
    u_ring.prepare(ring_length, value);

    @(posedge clk_core);
    #(core_period * 0.3);
    rst_core_n = 1'b0;
    core_cycles(20);
    expect_reset_values();
    @(posedge clk_core);
    #(core_period * 0.4);
    rst_core_n = 1'b1;

    // Reset ends at the second edge; the update goes at the next ring edge
    @(posedge clk_core);
    @(posedge clk_core);
    reset_end = $realtime;
    u_loads.start_seed_load();
    #0.01;
    u_ring.update_now();
    ring_length = TOP_BITS;
    note($sformatf("seed load command at the ring edge %0.2f ns after the core reset ended", u_ring.update_time - reset_end));
    if (u_ring.update_time - reset_end > ring_period) begin
      fail("the seed load update was not at the first ring edge after the core reset ended");
    end

    // The command reaches the core within 4 ring cycles and the seeds are read
    wait_cycles = 0;
    while (u_loads.read_requests == 0 && wait_cycles < 200) begin
      @(posedge clk_core);
      wait_cycles = wait_cycles + 1;
    end
    if (u_loads.read_requests == 0) begin
      fail("seed load given at the first ring edge after the core reset was not taken");
    end
    ring_cycles(8);
    wait_status(BUSY, 1'b0, "busy during the seed load after the core reset", 20);
    u_loads.stop();
    if (u_loads.seed_beats != (TRK_NODES + 3) / 4) begin
      fail($sformatf("seed load after the core reset read %0d beats, expected %0d", u_loads.seed_beats,
                     (TRK_NODES + 3) / 4));
    end
    expect_seed_load_done();
    wait_status(TILE_READY, 1'b1, "tile_ready after the idle core reset", 10);
    run_volume(1, 4);
  endtask

  task automatic test_reset_ring();
    realtime reset_time;

    u_regulator.fall_delay = 1500;
    bring_up(TRK_NODES);
    start_volume(1, TRK_NODES);
    wait_traffic(24);

    // Asynchronous assertion between ring edges
    @(posedge clk_ring);
    #(ring_period * 0.3);
    rst_ring_n = 1'b0;
    reset_time = $realtime;
    control = '0;
    control[ISO_REQ] = 1'b1;
    status = '0;
    ring_length = TOP_BITS;
    @(posedge clk_ring);
    #0.01;
    if (pwr_req !== 1'b0) begin
      fail("pwr_req not cleared at the first ring edge of the reset");
    end

    // The abort reaches the core within a ring edge and the crossing
    core_cycles(int'(ring_period / core_period) + 12);
    u_loads.stop();

    // Shift and update at the two edges before the reset ends have no effect
    ring_cycles(2);
    u_ring.drive(1'b1, 1'b0, 1'b1, 1'b1);
    #0.4;
    rst_ring_n = 1'b1;
    u_ring.drive(1'b1, 1'b0, 1'b1, 1'b1);

    // A power request at the first edge after the reset ends, while pwr_good is still high
    control[PWR_REQ] = 1'b1;
    ring_write('0);
    expect_bit(ISO_REQ, 1'b1, "iso_req after the ring reset");
    expect_bit(PWR_REQ, 1'b0, "pwr_req after the ring reset");
    expect_bit(BYPASS, 1'b1, "bypass after the ring reset");
    if (status[156:5] !== '0) begin
      fail("configuration not cleared by the ring reset");
    end
    // The request may be accepted at once, or refused until pwr_good was
    // seen low. Either way the power-up of the integration notes completes.
    ring_read();
    if (status[PWR_REQ] === 1'b0) begin
      control[PWR_REQ] = 1'b0;
      if (pwr_req !== 1'b0) begin
        fail("pwr_req port set by a refused power request");
      end
      expect_abort_drained();
      wait_status(PWR_ARMED, 1'b1, "pwr_armed after pwr_good falls", 20);
      expect_bit(PWR_GOOD, 1'b0, "pwr_good");
    end else begin
      if (pwr_req !== 1'b1) begin
        fail("pwr_req port clear after an accepted power request");
      end
      expect_abort_drained();
    end
    power_up();
    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after a ring reset");
    expect_bit(PARITY, 1'b0, "parity after the aborted volume");
    run_volume(1, 4);
  endtask

  task automatic test_power();
    realtime off_time;

    bring_up(TRK_NODES);
    start_volume(1, TRK_NODES);
    wait_traffic(24);

    // Power-down in mid-traffic
    control[ISO_REQ] = 1'b1;
    ring_write('0);
    core_cycles(20);
    u_loads.stop();
    wait_status(TILE_READY, 1'b0, "tile_ready after isolation", 10);
    expect_bit(CLAMPED, 1'b1, "clamped after isolation");
    expect_abort_drained();
    control[PWR_REQ] = 1'b0;
    ring_write('0);
    wait_status(PWR_GOOD, 1'b0, "pwr_good after the power request is cleared", 20);

    // VDD_TRK off: the ring runs through the bypass and the AXI port stays quiet
    off_time = $realtime;
    ring_read();
    expect_bit(BYPASS, 1'b1, "bypass with VDD_TRK off");
    expect_bit(TILE_READY, 1'b0, "tile_ready with VDD_TRK off");
    expect_bit(CLAMPED, 1'b1, "clamped with VDD_TRK off");
    ring_write('0);
    ring_read();
    note($sformatf("VDD_TRK off for %0d cycles with a ring of %0d bits", cycles_since(off_time), ring_length));

    // Power-up and a new volume on the same seeds, started at the first
    // command after the clamps release
    expect_bit(PARITY, 1'b0, "parity after the aborted volume");
    power_up_and_start(4);
    if (ring_length != RING_BITS) begin
      fail("tile segments not back in the ring after power-up");
    end
    check_tile_segments();
  endtask

  // Power-up with the start command given again about every 4 ring cycles
  // from the update that clears iso_req, so that the volume starts at the
  // first command that reaches the core after the clamps release
  localparam int START_BOUND = 120;

  task automatic power_up_and_start(input int count);
    logic [511:0] value;
    realtime      iso_clear;
    realtime      first_load;
    int           updates;
    int           worst_cycles;
    int           volume_cycles;

    control[ISO_REQ] = 1'b1;
    control[PWR_REQ] = 1'b1;
    ring_write('0);
    ring_read();
    expect_bit(PWR_REQ, 1'b1, "pwr_req after an armed power request");
    wait_status(PWR_GOOD, 1'b1, "pwr_good", 40);
    expect_bit(CLAMPED, 1'b1, "clamped before isolation is cleared");

    configure(count, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, TRK_RESULT1_BASE);
    for (int node = 0; node < node_span(count); node++) begin
      u_loads.seed_entry[node] = table_word[node % TRK_NODES][64 * parity +: 64];
      u_memory.write_entry(32 * TRK_RESULT1_BASE + 8 * node, {48'hDEAD_BEEF_0BAD, 16'(node)});
    end
    u_loads.start_volume();
    control[ISO_REQ] = 1'b0;
    value = '0;
    value[TOP_BITS-1:0] = control | command(CMD_START);
    value[TOP_BITS-1:PWR_GOOD] = status[TOP_BITS-1:PWR_GOOD];
    u_ring.prepare(ring_length, value);
    u_ring.commit();
    iso_clear  = u_ring.update_time;
    start_time = iso_clear;
    updates    = 1;
    while (u_loads.loads == 0 && updates < 40) begin
      ring_cycles(3);
      u_ring.commit();
      updates = updates + 1;
    end
    if (u_loads.loads == 0) begin
      fail($sformatf("no load after %0d start commands from the update that cleared iso_req", updates));
    end
    first_load = -1.0;
    for (int tile = 0; tile < 8; tile++) begin
      if (u_loads.tile_loads[tile] > 0 && (first_load < 0.0 || u_loads.tile_first[tile] < first_load)) begin
        first_load = u_loads.tile_first[tile];
      end
    end
    note($sformatf("first read request %0d cycles after the update that cleared iso_req, %0d start commands",
                   int'((first_load - iso_clear) / core_period), updates));
    if (first_load - iso_clear > START_BOUND * core_period + 5.0 * ring_period) begin
      fail($sformatf("first read request %0d cycles after iso_req was cleared, bound %0d cycles and 5 ring cycles",
                     int'((first_load - iso_clear) / core_period), START_BOUND));
    end

    // The later updates readmitted the tile segments. One more start while
    // the volume runs is refused and leaves it running.
    ring_length = RING_BITS;
    ring_cycles(4);
    u_ring.commit();
    ring_cycles(8);
    ring_read();
    expect_bit(BUSY, 1'b1, "busy after a start during the volume");
    expect_bit(REFUSED, 1'b1, "refused after a start during the volume");
    finish_volume(1, count, worst_cycles, volume_cycles);
  endtask

  task automatic test_glitch();
    logic [TOP_BITS-1:0] before_fault;
    logic [511:0]        value;

    bring_up(TRK_NODES);
    start_volume(1, TRK_NODES);
    wait_traffic(24);
    before_fault = control;
    before_fault[TOP_BITS-1:PWR_GOOD] = status[TOP_BITS-1:PWR_GOOD];

    // A dip shorter than a ring period, with isolation clear
    @(posedge clk_core);
    #0.3;
    u_regulator.dip = 1'b1;
    #3.0;
    u_regulator.dip = 1'b0;
    core_cycles(20);
    u_loads.stop();

    // Before the next update the top bits pass the clamped segments intact
    ring_cycles(20);
    ring_read();
    expect_bit(ISO_REQ, 1'b1, "iso_req after a pwr_good fall");
    expect_bit(POWER_FAULT, 1'b1, "power_fault after a pwr_good fall");
    expect_bit(TILE_READY, 1'b0, "tile_ready after a pwr_good fall");
    expect_bit(CLAMPED, 1'b1, "clamped after a pwr_good fall");
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_segment[tile] !== 32'd0) begin
        fail($sformatf("tile %0d segment reads %h behind its clamp", tile, tile_segment[tile]));
      end
    end

    // A write prepared from a capture before the fault must not clear it
    value = '0;
    value[TOP_BITS-1:0] = before_fault;
    u_ring.prepare(ring_length, value);
    u_ring.commit();
    ring_length = TOP_BITS;
    ring_cycles(8);
    ring_read();
    expect_bit(ISO_REQ, 1'b1, "iso_req after a write-back of 0 prepared before the fault");
    expect_bit(POWER_FAULT, 1'b1, "power_fault after a write-back of 0 prepared before the fault");
    expect_bit(PWR_REQ, 1'b1, "pwr_req after the power fault");
    expect_abort_drained();
    expect_bit(PWR_GOOD, 1'b1, "pwr_good back");

    // Restart: isolation kept, then cleared from a capture that shows the fault
    control[ISO_REQ] = 1'b1;
    ring_write('0);
    ring_read();
    expect_bit(ISO_REQ, 1'b1, "iso_req stays set");
    control[ISO_REQ] = 1'b0;
    ring_write('0);
    wait_status(TILE_READY, 1'b1, "tile_ready after the restart", 10);
    expect_bit(POWER_FAULT, 1'b0, "power_fault after iso_req is cleared");
    expect_bit(CLAMPED, 1'b0, "clamped after the restart");
    run_volume(1, 4);

    // Isolation set and cleared with pwr_good high throughout
    power_down_isolate();
    control[ISO_REQ] = 1'b0;
    ring_write('0);
    wait_status(TILE_READY, 1'b1, "tile_ready after isolation is cleared", 10);
    expect_bit(CLAMPED, 1'b0, "clamped after isolation is cleared");
    run_volume(2, 4);
  endtask

  task automatic test_errors();
    logic [26:0] kernel_beat;
    logic [26:0] region_beat;
    logic [26:0] error_beat;
    int          first_round;

    // A seed beat with an error leaves seeds_valid clear
    reset_both();
    ports_checked = 1'b1;
    power_up();
    u_memory.set_read_error(TRK_SEED_BASE + 1);
    seed_load(TRK_NODES);
    expect_bit(READ_ERROR, 1'b1, "read_error after a seed beat error");
    expect_bit(SEEDS_VALID, 1'b0, "seeds_valid after a seed beat error");
    configure(TRK_NODES, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, TRK_RESULT1_BASE);
    ring_write(command(CMD_START));
    ring_read();
    expect_bit(REFUSED, 1'b1, "refused for a start after a failed seed load");
    u_memory.clear_errors();
    seed_load(TRK_NODES);
    expect_seed_load_done();

    // Kernel and region beat errors and a result write error
    configure(TRK_NODES, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, TRK_RESULT1_BASE);
    for (int node = 0; node < TRK_NODES; node++) begin
      u_loads.seed_entry[node] = table_word[node][63:0];
    end
    u_loads.start_volume();
    kernel_beat = u_loads.kernel_start[0];
    region_beat = u_loads.region_address(4, 127, 3);
    u_memory.set_read_error(kernel_beat);
    u_memory.set_read_error(region_beat);
    u_loads.error_beat[0] = kernel_beat;
    u_loads.error_beat[1] = region_beat;
    u_loads.error_count = 2;

    // One more error beat in each of the other first-round loads, kernel and
    // region in turn, so that every tile takes an error beat
    first_round = 0;
    for (int node = 0; node < TRK_NODES && first_round < 8; node++) begin
      if (u_loads.dispatched[node]) begin
        if (node != 0 && node != 4) begin
          error_beat = (first_round % 2 == 0) ? u_loads.kernel_address(node, (5 * first_round) % 32, 1)
                                              : u_loads.region_address(node, (37 * first_round) % 128, first_round % 4);
          u_memory.set_read_error(error_beat);
          u_loads.error_beat[u_loads.error_count] = error_beat;
          u_loads.error_count = u_loads.error_count + 1;
        end
        first_round = first_round + 1;
      end
    end
    u_memory.set_write_error(32 * TRK_RESULT1_BASE + 8 * 2);
    start_volume(1, TRK_NODES);
    run_errors_end();
  endtask

  task automatic run_errors_end();
    int worst_cycles;
    int volume_cycles;
    int flagged;

    finish_volume(1, TRK_NODES, worst_cycles, volume_cycles);
    expect_bit(READ_ERROR, 1'b1, "read_error after beat errors");
    expect_bit(WRITE_ERROR, 1'b1, "write_error after a write error response");
    flagged = 0;
    for (int node = 0; node < TRK_NODES; node++) begin
      flagged = flagged + (u_loads.read_error[node] ? 1 : 0);
    end
    if (!u_loads.read_error[0] || !u_loads.read_error[4]) begin
      fail("nodes 0 and 4 did not read their error beats");
    end
    for (int tile = 0; tile < 8; tile++) begin
      if (u_loads.tile_errors[tile] == 0) begin
        fail($sformatf("tile %0d read no error beat", tile));
      end
    end
    note($sformatf("%0d nodes read an error beat, %0d write errors answered", flagged, u_memory.write_error_responses));
  endtask

  // 1,024 lost seeds pass through every word of both tables and count
  // nodes_done through all its bits. The seed base leaves 13 beats to the
  // 4 KB boundary, so 16-beat seed bursts split there. A third volume stops
  // at 682 nodes (1010101010b), whose Gray code sets bits 0 to 9 of the
  // nodes_done crossing, where 1,024 sets only bits 9 and 10.
  localparam logic [26:0] WORDS_SEED_BASE    = 27'h00433F3;
  localparam logic [26:0] WORDS_RESULT1_BASE = 27'h0043600;
  localparam logic [26:0] WORDS_RESULT2_BASE = 27'h0043800;

  function automatic logic [63:0] lost_entry(input int node);
    logic [63:0] entry;
    entry = {8'(node * 37), 7'(node), 1'b1, 16'(node * 5 + 3), 16'(16'hFFFF - node), 16'(node * 13)};
    return entry;
  endfunction

  task automatic test_table_words();
    logic [63:0] stored;
    logic [26:0] result_base;
    int          count;
    int          wrong;

    reset_both();
    ports_checked = 1'b1;
    power_up();
    for (int node = 0; node < 1024; node++) begin
      u_memory.write_entry(32 * WORDS_SEED_BASE + 8 * node, lost_entry(node));
    end
    seed_load_from(1024, WORDS_SEED_BASE);
    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after 1,024 seeds");
    parity = 0;

    for (int volume = 1; volume <= 3; volume++) begin
      count = (volume == 3) ? 682 : 1024;
      result_base = (volume == 2) ? WORDS_RESULT2_BASE : WORDS_RESULT1_BASE;
      configure(count, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, result_base);
      for (int node = 0; node < 1024; node++) begin
        u_loads.seed_entry[node] = lost_entry(node);
        u_memory.write_entry(32 * result_base + 8 * node, 64'd0);
      end
      u_loads.start_volume();
      ring_write(command(CMD_START));
      start_time = u_ring.update_time;
      wait_volume_end(count);
      u_loads.stop();
      if (field(NODES_DONE, 11) != count) begin
        fail($sformatf("nodes_done reads %0d after %0d nodes", field(NODES_DONE, 11), count));
      end
      expect_bit(PARITY, 1'(volume % 2), "parity after a volume of lost seeds");
      if (u_loads.loads != 0) begin
        fail($sformatf("%0d loads for lost seeds", u_loads.loads));
      end
      wrong = 0;
      for (int node = 0; node < 1024; node++) begin
        stored = u_memory.read_entry(32 * result_base + 8 * node);
        if (node >= count) begin
          if (stored !== 64'd0) begin
            wrong = wrong + 1;
            if (wrong <= 4) begin
              fail($sformatf("volume %0d node %0d beyond the node count was written", volume, node));
            end
          end
        end else if (u_loads.writes[node] != 1 || stored !== lost_entry(node)) begin
          wrong = wrong + 1;
          if (wrong <= 4) begin
            fail($sformatf("volume %0d node %0d result %h, expected %h", volume, node, stored, lost_entry(node)));
          end
        end
      end
      note($sformatf("volume %0d of %0d lost seeds: %0d cycles, %0d wrong entries", volume, count,
                     int'((u_loads.last_response - start_time) / core_period), wrong));
    end

    run_every_tile();
  endtask

  // Every tile tracks every dispatched seed of the vectors, 33 nodes a tile,
  // so that each tile's result path sees every case and its nodes_done
  // counts past 32. Nodes are dispatched to the tiles in turn, so node n,
  // the (n div 8)th node of tile n mod 8, takes the seed of dispatched
  // vector node (n mod 8 + n div 8) mod 12.
  localparam logic [26:0] TILES_SEED_BASE   = 27'h0043400;
  localparam logic [26:0] TILES_RESULT_BASE = 27'h0043500;
  localparam int          TILES_NODES       = 264;

  function automatic logic seed_dispatched(input logic [63:0] entry);
    return !entry[48] && entry[15:0] < 32 * TRK_SIZE_R && entry[31:16] < 32 * TRK_SIZE_A
           && entry[47:32] < 32 * TRK_SIZE_E;
  endfunction

  task automatic run_every_tile();
    int          vector_nodes [TRK_NODES];
    int          vector_count;
    int          vector_of [TILES_NODES];
    logic [63:0] entry;
    logic [63:0] expected;
    logic [63:0] stored;
    logic [TRK_NODES-1:0] tracked [8];
    int          tile;
    int          wait_cycles;
    int          worst_cycles;
    int          split_requests;
    int          wrong;

    vector_count = 0;
    for (int node = 0; node < TRK_NODES; node++) begin
      if (seed_dispatched(seed_beats[node / 4][64 * (node % 4) +: 64])) begin
        vector_nodes[vector_count] = node;
        vector_count = vector_count + 1;
      end
    end
    for (int node = 0; node < TILES_NODES; node++) begin
      vector_of[node] = vector_nodes[(node % 8 + node / 8) % vector_count];
      entry = seed_beats[vector_of[node] / 4][64 * (vector_of[node] % 4) +: 64];
      u_memory.write_entry(32 * TILES_SEED_BASE + 8 * node, entry);
    end
    seed_load_from(TILES_NODES, TILES_SEED_BASE);
    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after the seeds of every tile");
    parity = 0;

    configure(TILES_NODES, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, TILES_RESULT_BASE);
    for (int node = 0; node < TILES_NODES + 4; node++) begin
      u_loads.seed_entry[node] = (node < TILES_NODES)
                               ? seed_beats[vector_of[node] / 4][64 * (vector_of[node] % 4) +: 64] : 64'd0;
      u_memory.write_entry(32 * TILES_RESULT_BASE + 8 * node, {48'hDEAD_BEEF_0BAD, 16'(node)});
    end
    u_loads.start_volume();
    ring_write(command(CMD_START));
    start_time = u_ring.update_time;
    ring_read();
    expect_bit(REFUSED, 1'b0, "refused after the start of every tile");
    expect_bit(BUSY, 1'b1, "busy after the start of every tile");

    wait_cycles = 0;
    while (u_loads.responses < TILES_NODES && wait_cycles < 300000) begin
      @(posedge clk_core);
      wait_cycles = wait_cycles + 1;
    end
    wait_volume_end(TILES_NODES);
    u_loads.finish_volume(worst_cycles, split_requests);
    u_loads.stop();
    expect_bit(ABORTED, 1'b0, "aborted after the volume of every tile");
    expect_bit(PARITY, 1'b1, "parity after the volume of every tile");
    if (field(NODES_DONE, 11) != TILES_NODES) begin
      fail($sformatf("nodes_done reads %0d, expected %0d", field(NODES_DONE, 11), TILES_NODES));
    end

    wrong = 0;
    for (int index = 0; index < 8; index++) begin
      tracked[index] = '0;
    end
    for (int node = 0; node < TILES_NODES + 4; node++) begin
      stored = u_memory.read_entry(32 * TILES_RESULT_BASE + 8 * node);
      if (node >= TILES_NODES) begin
        expected = {48'hDEAD_BEEF_0BAD, 16'(node)};
      end else begin
        expected = results1[vector_of[node]];
        tile = u_loads.load_tile[node];
        if (tile >= 0) begin
          tracked[tile][vector_of[node]] = 1'b1;
        end
        if (u_loads.result_entry[node] !== expected) begin
          wrong = wrong + 1;
        end
      end
      if (stored !== expected) begin
        wrong = wrong + 1;
        if (wrong <= 4) begin
          fail($sformatf("node %0d of tile %0d, vector node %0d: result %h, expected %h", node,
                         u_loads.load_tile[node], vector_of[node], stored, expected));
        end
      end
    end
    if (wrong != 0) begin
      fail($sformatf("%0d wrong results in the volume of every tile", wrong));
    end

    // Every tile saw every dispatched vector node and more than 32 nodes
    for (int index = 0; index < 8; index++) begin
      for (int vector = 0; vector < vector_count; vector++) begin
        if (!tracked[index][vector_nodes[vector]]) begin
          fail($sformatf("tile %0d tracked no node with the seed of vector node %0d", index, vector_nodes[vector]));
        end
      end
      if (u_loads.tile_loads[index] <= 32) begin
        fail($sformatf("tile %0d took %0d nodes, so nodes_done never passed 32", index, u_loads.tile_loads[index]));
      end
    end
    check_tile_segments();
    note($sformatf("volume of every tile: %0d nodes in %0d cycles, worst node %0d cycles, tile 4 took %0d nodes",
                   TILES_NODES, int'((u_loads.last_response - start_time) / core_period), worst_cycles,
                   u_loads.tile_loads[4]));
  endtask

  // pwr_req follows the register in functional mode and is 1 in scan mode
  task automatic expect_pwr_req(input logic value, input string when);
    #1;
    if (pwr_req !== value) begin
      fail($sformatf("pwr_req port %b %s", pwr_req, when));
    end
  endtask

  task automatic test_scan_power();
    scan_mode = 1'b1;
    reset_both();
    ports_checked = 1'b1;
    expect_pwr_req(1'b1, "in scan mode after reset");
    ring_read();
    expect_bit(PWR_REQ, 1'b0, "pwr_req register after reset");
    expect_bit(PWR_ARMED, 1'b1, "pwr_armed after reset with pwr_good low");

    control[PWR_REQ] = 1'b1;
    ring_write('0);
    ring_read();
    expect_bit(PWR_REQ, 1'b1, "pwr_req register after a request in scan mode");
    expect_pwr_req(1'b1, "in scan mode with the register set");
    control[PWR_REQ] = 1'b0;
    ring_write('0);
    ring_read();
    expect_bit(PWR_REQ, 1'b0, "pwr_req register after a clear in scan mode");
    expect_pwr_req(1'b1, "in scan mode with the register clear");
    expect_bit(PWR_GOOD, 1'b1, "pwr_good in scan mode");

    @(negedge clk_ring);
    scan_mode = 1'b0;
    expect_pwr_req(1'b0, "after scan mode ends with the register clear");
    wait_status(PWR_GOOD, 1'b0, "pwr_good after scan mode ends", 5);

    @(negedge clk_ring);
    scan_mode = 1'b1;
    expect_pwr_req(1'b1, "when scan mode returns");
    wait_status(PWR_GOOD, 1'b1, "pwr_good after scan mode returns", 5);
  endtask

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================
  realtime time_limit;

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

    $readmemh("tests/cases/trk_seeds.hex", seed_beats);
    $readmemh("tests/cases/trk_results1.hex", results1);
    $readmemh("tests/cases/trk_results2.hex", results2);
    $readmemh("tests/cases/trk_table1.hex", table1);
    $readmemh("tests/cases/trk_table2.hex", table2);

    // Settings after the models' own start values
    #0.05;
    u_memory.base = TRK_MEMORY_BASE;
    u_memory.load("tests/cases/trk_volume0.hex", TRK_VOLUME0_OFFSET);
    u_memory.load("tests/cases/trk_volume1.hex", TRK_VOLUME1_OFFSET);
    u_memory.load("tests/cases/trk_volume2.hex", TRK_VOLUME2_OFFSET);
    u_memory.load("tests/cases/trk_seeds.hex", TRK_SEED_OFFSET);
    u_loads.period = core_period;
    note($sformatf("clk_core %0.2f ns, clk_ring %0.2f ns", core_period, ring_period));

    case (test_name)
      "workload":   test_workload();
      "jitter":     test_jitter();
      "seeds":      test_seeds();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "power":      test_power();
      "glitch":     test_glitch();
      "errors":     test_errors();
      "abort":      test_abort();
      "table_words": test_table_words();
      "scan_power": test_scan_power();
      default:      fail($sformatf("unknown test %s", test_name));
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
    #1;
    case (test_name)
      "scan_power": time_limit = 60000.0;
      "seeds":      time_limit = 120000.0;
      "jitter":     time_limit = 160000.0;
      "table_words": time_limit = 340000.0;
      default:      time_limit = 80000.0;
    endcase
    // Ring accesses take most of a run at the true ring period (power runs)
    if (test_name != "scan_power" && ring_period > 4.3) begin
      time_limit = time_limit * ring_period / 4.3;
    end
    #(time_limit);
    fail($sformatf("watchdog after %0.0f ns", time_limit));
    finish_run();
  end

endmodule
