// ============================================================================
// ste_tile_scan_stub.sv : tile stand-in with the traced tile's chains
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

  localparam int CHAINS = 12;
  localparam int LONGEST = 800;

  // Each chain k is a shift register of the traced tile chain's length and
  // polarity on the clock pin of its flops (0 clk_core, 1 clk_ring), from the
  // tile's chain table: length [23:8], polarity [7:4], clock [3:0]
  logic [23:0]        table_words [CHAINS];
  int                 length [CHAINS];
  logic               polarity [CHAINS];
  logic               on_ring [CHAINS];
  logic [LONGEST-1:0] stages [CHAINS];
  string              table_path;

  initial begin
    if (!$value$plusargs("tile_chains=%s", table_path)) begin
      $fatal(1, "no +tile_chains=FILE given");
    end
    $readmemh(table_path, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = int'(table_words[chain][23:8]);
      polarity[chain] = table_words[chain][4];
      on_ring[chain] = table_words[chain][0];
      if ($isunknown(table_words[chain]) || length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "tile chain table %s has no usable entry for chain %0d", table_path, chain);
      end
    end
  end

  // Shift
  always @(posedge clk_core) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!on_ring[chain]) begin
        stages[chain] <= {stages[chain][LONGEST-2:0], scan_in[chain]};
      end
    end
  end

  always @(posedge clk_ring) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain]) begin
        stages[chain] <= {stages[chain][LONGEST-2:0], scan_in[chain]};
      end
    end
  end

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_out[chain] = stages[chain][length[chain] - 1] ^ polarity[chain];
    end
  end

  // Functional outputs are not used in shift
  assign node_ready   = 1'b0;
  assign rdreq_valid  = 1'b0;
  assign rdreq_addr   = '0;
  assign rdreq_len    = '0;
  assign rdreq_kernel = 1'b0;
  assign rdreq_last   = 1'b0;
  assign res_valid    = 1'b0;
  assign res_entry    = '0;
  assign ring_out     = 1'b0;

endmodule
