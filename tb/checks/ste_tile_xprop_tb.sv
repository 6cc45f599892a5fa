// ============================================================================
// ste_tile_xprop_tb.sv : tile control outputs known after reset
// ============================================================================
`timescale 1ns/1ps
module ste_tile_xprop_tb;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #10 clk_ring = ~clk_ring;

  logic          rst_core_n;
  logic          rst_ring_n;
  logic          node_valid;
  logic          node_ready;
  logic [47:0]   node_seed;
  logic          rdreq_valid;
  logic          rdreq_ready;
  logic [26:0]   rdreq_addr;
  logic [1:0]    rdreq_len;
  logic          rdreq_kernel;
  logic          rdreq_last;
  logic          rd_valid;
  logic [255:0]  rd_data;
  logic          rd_kernel;
  logic          res_valid;
  logic          res_ready;
  logic [63:0]   res_entry;
  logic          ring_in;
  logic          ring_shift;
  logic          ring_capture;
  logic          ring_out;
  logic [11:0]   scan_out;

  ste_tile dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_seed     (node_seed),
    .rdreq_valid   (rdreq_valid),
    .rdreq_ready   (rdreq_ready),
    .rdreq_addr    (rdreq_addr),
    .rdreq_len     (rdreq_len),
    .rdreq_kernel  (rdreq_kernel),
    .rdreq_last    (rdreq_last),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (1'b0),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_entry     (res_entry),
    .cfg_cur_base  (27'h0001000),
    .cfg_prev_base (27'h0008000),
    .cfg_size_r    (11'd64),
    .cfg_size_a    (11'd64),
    .cfg_size_e    (11'd32),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks from the end of reset on, at every falling clk_core edge
  // ==========================================================================

  logic checking = 1'b0;
  int   unknown_controls = 0;
  int   unknown_payloads = 0;

  task automatic report(string name, logic known);
    if (!known) begin
      if (unknown_controls + unknown_payloads < 10) begin
        $display("%0.1f ns: %s unknown", $realtime, name);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({node_ready, rdreq_valid, res_valid, ring_out, scan_out})) begin
        report($sformatf("node_ready %b rdreq_valid %b res_valid %b ring_out %b scan_out %b:",
                         node_ready, rdreq_valid, res_valid, ring_out, scan_out), 1'b0);
        unknown_controls++;
      end
      if (rdreq_valid === 1'b1 && $isunknown({rdreq_addr, rdreq_len, rdreq_kernel, rdreq_last})) begin
        report("read request payload with rdreq_valid", 1'b0);
        unknown_payloads++;
      end
      if (res_valid === 1'b1 && $isunknown(res_entry)) begin
        report("res_entry with res_valid", 1'b0);
        unknown_payloads++;
      end
    end
  end

  // ==========================================================================
  // Read data: each request answered in order after a short latency, one
  // beat a cycle, with data made from the beat address
  // ==========================================================================

  logic [27:0] requests [$];
  int          beats_sent = 0;

  always @(posedge clk_core) begin
    if (rdreq_valid === 1'b1 && rdreq_ready === 1'b1) begin
      requests.push_back({rdreq_kernel, rdreq_len, rdreq_addr[24:0]});
    end
  end

  initial begin
    rd_valid = 1'b0;
    rd_data = '0;
    rd_kernel = 1'b0;
    forever begin
      @(negedge clk_core);
      rd_valid = 1'b0;
      if (requests.size() > 0) begin
        logic [27:0] request;
        request = requests.pop_front();
        repeat (8) @(negedge clk_core);
        for (int beat = 0; beat <= int'(request[26:25]); beat++) begin
          rd_valid = 1'b1;
          rd_kernel = request[27];
          rd_data = {8{request[24:0] + 25'(beat) + 7'd0}};
          beats_sent++;
          @(negedge clk_core);
        end
        rd_valid = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic ring_cycle(logic shift, logic capture, logic data);
    @(negedge clk_ring);
    ring_shift = shift;
    ring_capture = capture;
    ring_in = data;
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_capture = 1'b0;
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    node_valid = 1'b0;
    node_seed = '0;
    rdreq_ready = 1'b0;
    res_ready = 1'b0;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;

    // Reset of both domains, then checks from the first cycle after
    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;

    // Idle, then the ring read while idle
    repeat (100) @(negedge clk_core);
    ring_cycle(1'b0, 1'b1, 1'b0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      ring_cycle(1'b1, 1'b0, bit_index[0]);
    end

    // One node through load, search, fit and result
    rdreq_ready = 1'b1;
    @(negedge clk_core);
    node_seed = {16'(16 * 32), 16'(32 * 32), 16'(32 * 32)};
    node_valid = 1'b1;
    @(posedge clk_core iff node_ready === 1'b1);
    @(negedge clk_core);
    node_valid = 1'b0;
    fork
      begin
        @(posedge clk_core iff res_valid === 1'b1);
      end
      begin
        repeat (20000) @(negedge clk_core);
      end
    join_any
    disable fork;
    if (res_valid !== 1'b1) begin
      $error("XPROP FAIL ste_tile: no result within 20000 cycles, %0d beats sent", beats_sent);
      $finish;
    end
    @(negedge clk_core);
    res_ready = 1'b1;
    @(negedge clk_core);
    res_ready = 1'b0;

    // Ring capture of the finished node, a core reset in the middle of idle
    ring_cycle(1'b0, 1'b1, 1'b0);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      ring_cycle(1'b1, 1'b0, 1'b1);
    end
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (100) @(negedge clk_core);

    if (unknown_controls == 0 && unknown_payloads == 0) begin
      $display("XPROP PASS ste_tile: controls known from reset on, one node and %0d beats", beats_sent);
    end else begin
      $error("XPROP FAIL ste_tile: %0d cycles with an unknown control, %0d with an unknown payload",
             unknown_controls, unknown_payloads);
    end
    $finish;
  end

endmodule
