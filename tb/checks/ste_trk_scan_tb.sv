// ============================================================================
// ste_trk_scan_tb.sv : shift through every scan chain of the top netlist
// ============================================================================
`timescale 1ns/1ps
module ste_trk_scan_tb;

  localparam int CHAINS = 104;

  // Shift clock at 100 MHz on both clock ports
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              pwr_req;
  logic              ring_out;
  logic              done;
  int                errors;
  int                power_drops;

  // Outputs that the shift does not judge
  logic [3:0]        axi_awid;
  logic [31:0]       axi_awaddr;
  logic [7:0]        axi_awlen;
  logic [2:0]        axi_awsize;
  logic [1:0]        axi_awburst;
  logic              axi_awvalid;
  logic [255:0]      axi_wdata;
  logic [31:0]       axi_wstrb;
  logic              axi_wlast;
  logic              axi_wvalid;
  logic              axi_bready;
  logic [3:0]        axi_arid;
  logic [31:0]       axi_araddr;
  logic [7:0]        axi_arlen;
  logic [2:0]        axi_arsize;
  logic [1:0]        axi_arburst;
  logic              axi_arvalid;
  logic              axi_rready;
  logic [511:0]      beam_out_data;
  logic              beam_out_valid;
  logic [14:0]       beam_out_side;

  ste_trk dut (
    .clk_core       (clk),
    .clk_ring       (clk),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b0),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b0),
    .axi_bid        (4'd0),
    .axi_bresp      (2'd0),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b0),
    .axi_rid        (4'd0),
    .axi_rdata      (256'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .beam_in_data   (512'd0),
    .beam_in_valid  (1'b0),
    .beam_in_side   (15'd0),
    .beam_out_data  (beam_out_data),
    .beam_out_valid (beam_out_valid),
    .beam_out_side  (beam_out_side),
    .ring_in        (1'b0),
    .ring_shift     (1'b0),
    .ring_capture   (1'b0),
    .ring_update    (1'b0),
    .ring_out       (ring_out),
    .pwr_good       (1'b0),
    .pwr_req        (pwr_req),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .errors   (errors)
  );

  // VDD_TRK stays on through scan test
  initial begin
    power_drops = 0;
    #1;
    forever begin
      @(clk);
      if (pwr_req !== 1'b1) begin
        power_drops++;
      end
    end
  end

  // Verdict
  initial begin
    wait (done);
    if (errors == 0 && power_drops == 0) begin
      $display("SCAN SHIFT PASS ste_trk: every chain with its traced length and polarity, tile chains in stand-ins of the traced tile, pwr_req held at 1");
    end else begin
      $error("SCAN SHIFT FAIL ste_trk: %0d mismatches, pwr_req not 1 at %0d clock edges", errors,
             power_drops);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("SCAN SHIFT FAIL ste_trk: no verdict within 1 ms");
    $finish;
  end

endmodule
