// ============================================================================
// ste_tile_w256_lockstep.sv : release 1.3 tile beside the derivative
// ============================================================================
module ste_tile_w256_lockstep (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          node_valid,
  input  logic          node_ready,
  input  logic [47:0]   node_seed,
  input  logic          rdreq_valid,
  input  logic          rdreq_ready,
  input  logic [26:0]   rdreq_addr,
  input  logic [1:0]    rdreq_len,
  input  logic          rdreq_kernel,
  input  logic          rdreq_last,
  input  logic          rd_valid,
  input  logic [255:0]  rd_data,
  input  logic          rd_kernel,
  input  logic          rd_err,
  input  logic          res_valid,
  input  logic          res_ready,
  input  logic [63:0]   res_entry,
  input  logic [26:0]   cfg_cur_base,
  input  logic [26:0]   cfg_prev_base,
  input  logic [10:0]   cfg_size_r,
  input  logic [10:0]   cfg_size_a,
  input  logic [10:0]   cfg_size_e,
  input  logic          ring_in,
  input  logic          ring_shift,
  input  logic          ring_capture,
  input  logic          ring_update,
  input  logic          ring_out,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [11:0]   scan_in,
  input  logic [11:0]   scan_out
);

  // ==========================================================================
  // Release 1.3 tile on the same inputs
  // ==========================================================================

  logic          reference_node_ready;
  logic          reference_rdreq_valid;
  logic [26:0]   reference_rdreq_addr;
  logic [1:0]    reference_rdreq_len;
  logic          reference_rdreq_kernel;
  logic          reference_rdreq_last;
  logic          reference_res_valid;
  logic [63:0]   reference_res_entry;
  logic          reference_ring_out;
  logic [11:0]   reference_scan_out;

  // The default of 64 lanes, as the tile bench and the block build it. The
  // mutant check binds into a flattened tile that has no parameter to pass.
  rel13_ste_tile u_reference (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .node_valid    (node_valid),
    .node_ready    (reference_node_ready),
    .node_seed     (node_seed),
    .rdreq_valid   (reference_rdreq_valid),
    .rdreq_ready   (rdreq_ready),
    .rdreq_addr    (reference_rdreq_addr),
    .rdreq_len     (reference_rdreq_len),
    .rdreq_kernel  (reference_rdreq_kernel),
    .rdreq_last    (reference_rdreq_last),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (reference_res_valid),
    .res_ready     (res_ready),
    .res_entry     (reference_res_entry),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (reference_ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint unsigned core_cycle       = 0;
  longint unsigned core_compared    = 0;
  longint unsigned ring_compared    = 0;
  longint unsigned differences      = 0;
  bit              core_reset_seen  = 1'b0;
  bit              ring_reset_seen  = 1'b0;

  // Values are taken at the clock edge, before the edge's own updates. The
  // cycle is the clk_core edge count in either domain.
  task automatic compare(input string port, input logic [255:0] tile, input logic [255:0] reference,
                         input string clock);
    if (tile !== reference) begin
      differences++;
      if (differences == 1) begin
        $error("LOCKSTEP %s differs at a %s edge in cycle %0d (%0.1f ns): ste_tile %0h, release 1.3 %0h", port,
               clock, core_cycle, $realtime, tile, reference);
      end
    end
  endtask

  task automatic compare_core(input string clock);
    compare("node_ready", 256'(node_ready), 256'(reference_node_ready), clock);
    compare("rdreq_valid", 256'(rdreq_valid), 256'(reference_rdreq_valid), clock);
    compare("rdreq_addr", 256'(rdreq_addr), 256'(reference_rdreq_addr), clock);
    compare("rdreq_len", 256'(rdreq_len), 256'(reference_rdreq_len), clock);
    compare("rdreq_kernel", 256'(rdreq_kernel), 256'(reference_rdreq_kernel), clock);
    compare("rdreq_last", 256'(rdreq_last), 256'(reference_rdreq_last), clock);
    compare("res_valid", 256'(res_valid), 256'(reference_res_valid), clock);
    compare("res_entry", 256'(res_entry), 256'(reference_res_entry), clock);
    compare("scan_out", 256'(scan_out), 256'(reference_scan_out), clock);
  endtask

  // Every output at every clk_core edge from the first edge after reset
  always @(posedge clk_core) begin
    core_cycle++;
    if (core_reset_seen) begin
      core_compared++;
      compare_core("clk_core");
    end
    if (ring_reset_seen) begin
      compare("ring_out", 256'(ring_out), 256'(reference_ring_out), "clk_core");
    end
    if (rst_core_n !== 1'b1) begin
      core_reset_seen = 1'b1;
    end
  end

  // And at every clk_ring edge
  always @(posedge clk_ring) begin
    if (ring_reset_seen) begin
      ring_compared++;
      compare("ring_out", 256'(ring_out), 256'(reference_ring_out), "clk_ring");
    end
    if (core_reset_seen) begin
      compare_core("clk_ring");
    end
    if (rst_ring_n !== 1'b1) begin
      ring_reset_seen = 1'b1;
    end
  end

  final begin
    $display("LOCKSTEP %0d clk_core and %0d clk_ring edges compared with release 1.3, %0d differences",
             core_compared, ring_compared, differences);
    if (core_compared == 0 || ring_compared == 0) begin
      $error("LOCKSTEP no edge compared");
    end
  end

endmodule

bind ste_tile ste_tile_w256_lockstep u_lockstep (.*);
