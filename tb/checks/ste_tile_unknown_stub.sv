// ============================================================================
// ste_tile_unknown_stub.sv : unpowered tile with every output unknown
// ============================================================================
module ste_tile (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic          node_valid,
  output logic          node_ready,
  input  logic [47:0]   node_seed,
  output logic          rdreq_valid,
  input  logic          rdreq_ready,
  output logic [26:0]   rdreq_addr,
  output logic [1:0]    rdreq_len,
  output logic          rdreq_kernel,
  output logic          rdreq_last,
  input  logic          rd_valid,
  input  logic [255:0]  rd_data,
  input  logic          rd_kernel,
  input  logic          rd_err,
  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_entry,
  input  logic [26:0]   cfg_cur_base,
  input  logic [26:0]   cfg_prev_base,
  input  logic [10:0]   cfg_size_r,
  input  logic [10:0]   cfg_size_a,
  input  logic [10:0]   cfg_size_e,
  input  logic          ring_in,
  input  logic          ring_shift,
  input  logic          ring_capture,
  input  logic          ring_update,
  output logic          ring_out,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  // VDD_TRK is off, so every output floats
  assign node_ready   = 1'bx;
  assign rdreq_valid  = 1'bx;
  assign rdreq_addr   = 'x;
  assign rdreq_len    = 'x;
  assign rdreq_kernel = 1'bx;
  assign rdreq_last   = 1'bx;
  assign res_valid    = 1'bx;
  assign res_entry    = 'x;
  assign ring_out     = 1'bx;
  assign scan_out     = 'x;

endmodule
