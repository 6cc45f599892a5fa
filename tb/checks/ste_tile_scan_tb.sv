// ============================================================================
// ste_tile_scan_tb.sv : shift through every scan chain of the tile netlist
// ============================================================================
`timescale 1ns/1ps
module ste_tile_scan_tb;

  localparam int CHAINS = 12;

  // Shift clock at 100 MHz on both clock pins
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              node_ready;
  logic              rdreq_valid;
  logic [26:0]       rdreq_addr;
  logic [1:0]        rdreq_len;
  logic              rdreq_kernel;
  logic              rdreq_last;
  logic              res_valid;
  logic [63:0]       res_entry;
  logic              ring_out;
  logic              done;
  int                errors;

  ste_tile dut (
    .clk_core      (clk),
    .clk_ring      (clk),
    .rst_core_n    (1'b1),
    .rst_ring_n    (1'b1),
    .node_valid    (1'b0),
    .node_ready    (node_ready),
    .node_seed     (48'd0),
    .rdreq_valid   (rdreq_valid),
    .rdreq_ready   (1'b0),
    .rdreq_addr    (rdreq_addr),
    .rdreq_len     (rdreq_len),
    .rdreq_kernel  (rdreq_kernel),
    .rdreq_last    (rdreq_last),
    .rd_valid      (1'b0),
    .rd_data       (256'd0),
    .rd_kernel     (1'b0),
    .rd_err        (1'b0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_entry     (res_entry),
    .cfg_cur_base  (27'd0),
    .cfg_prev_base (27'd0),
    .cfg_size_r    (11'd0),
    .cfg_size_a    (11'd0),
    .cfg_size_e    (11'd0),
    .ring_in       (1'b0),
    .ring_shift    (1'b0),
    .ring_capture  (1'b0),
    .ring_update   (1'b0),
    .ring_out      (ring_out),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // Verdict
  initial begin
    wait (done);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS ste_tile: every chain with its traced length and polarity");
    end else begin
      $error("SCAN SHIFT FAIL ste_tile: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("SCAN SHIFT FAIL ste_tile: no verdict within 1 ms");
    $finish;
  end

endmodule
