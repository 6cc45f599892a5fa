// ============================================================================
// tile_clamp.sv : clamps on every output of one tile
// ============================================================================
module tile_clamp (
  input  logic         isolate_core,
  input  logic         isolate_ring,
  input  logic         core_reset_n,
  input  logic         scan_mode,

  input  logic         node_ready_in,
  input  logic         rdreq_valid_in,
  input  logic [26:0]  rdreq_addr_in,
  input  logic [1:0]   rdreq_len_in,
  input  logic         rdreq_kernel_in,
  input  logic         rdreq_last_in,
  input  logic         res_valid_in,
  input  logic [63:0]  res_entry_in,
  input  logic [11:0]  scan_out_in,
  input  logic         ring_out_in,

  output logic         node_ready_out,
  output logic         rdreq_valid_out,
  output logic [26:0]  rdreq_addr_out,
  output logic [1:0]   rdreq_len_out,
  output logic         rdreq_kernel_out,
  output logic         rdreq_last_out,
  output logic         res_valid_out,
  output logic [63:0]  res_entry_out,
  output logic [11:0]  scan_out_out,
  output logic         ring_out_out
);

  // Clamp enables, low to clamp
  logic open_core;
  logic open_scan;
  logic open_ring;

  // The core reset clamps the outputs that top logic reads from its asynchronous assertion
  assign open_core = (~isolate_core & core_reset_n) | scan_mode;
  // Scan outputs only reach block pins, so no reset path joins their port timing
  assign open_scan = ~isolate_core | scan_mode;
  assign open_ring = ~isolate_ring | scan_mode;

  // Core clock outputs
  assign node_ready_out   = node_ready_in & open_core;
  assign rdreq_valid_out  = rdreq_valid_in & open_core;
  assign rdreq_addr_out   = rdreq_addr_in & {27{open_core}};
  assign rdreq_len_out    = rdreq_len_in & {2{open_core}};
  assign rdreq_kernel_out = rdreq_kernel_in & open_core;
  assign rdreq_last_out   = rdreq_last_in & open_core;
  assign res_valid_out    = res_valid_in & open_core;
  assign res_entry_out    = res_entry_in & {64{open_core}};
  assign scan_out_out[10:0] = scan_out_in[10:0] & {11{open_scan}};

  // Ring clock outputs, including chain 11 that holds the tile's ring registers
  assign scan_out_out[11] = scan_out_in[11] & open_ring;
  assign ring_out_out     = ring_out_in & open_ring;

endmodule
