// ============================================================================
// ste_trk_xprop_tb.sv : top control outputs known after reset
// ============================================================================
`timescale 1ns/1ps
module ste_trk_xprop_tb;

  localparam logic [63:0] SEED = 64'h0000_0200_0400_0400;
  localparam logic [32:0] SIZES = {11'd32, 11'd64, 11'd64};
  localparam int          BYPASSED = 181;
  localparam int          FULL = 437;

  // Clocks
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #0.5 clk_core = ~clk_core;
  always #10 clk_ring = ~clk_ring;

  logic         rst_core_n;
  logic         rst_ring_n;
  logic         pwr_good;
  logic         pwr_req;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         ring_out;
  logic [103:0] scan_out;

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
  int           reads;
  int           writes;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (104'd0),
    .scan_out       (scan_out)
  );

  check_ring_driver u_ring (
    .clk_ring     (clk_ring),
    .ring_out     (ring_out),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update)
  );

  check_axi_responder #(.ENTRY(SEED)) u_memory (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .axi_awid    (axi_awid),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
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
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .reads       (reads),
    .writes      (writes)
  );

  // Regulator: VDD_TRK follows the request after 200 ns
  always @(pwr_req) begin
    #200;
    pwr_good = pwr_req;
  end

  // Beam bus, known values every cycle
  always @(negedge clk_core) begin
    beam_in_valid <= 1'($urandom_range(0, 1));
    beam_in_side <= 15'($urandom);
    beam_in_data <= {16{32'($urandom)}};
  end

  // ==========================================================================
  // Checks from the end of reset on, at every falling clk_core edge
  // ==========================================================================

  logic checking = 1'b0;
  int   unknown_controls = 0;
  int   unknown_payloads = 0;

  task automatic report(string name);
    if (unknown_controls + unknown_payloads < 10) begin
      $display("%0.1f ns: %s unknown", $realtime, name);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown({axi_awvalid, axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready})) begin
        report($sformatf("awvalid %b wvalid %b wlast %b bready %b arvalid %b rready %b:", axi_awvalid,
                         axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready));
        unknown_controls++;
      end
      if ($isunknown({pwr_req, ring_out, scan_out, beam_out_valid})) begin
        report($sformatf("pwr_req %b ring_out %b beam_out_valid %b scan_out %h:", pwr_req, ring_out,
                         beam_out_valid, scan_out));
        unknown_controls++;
      end
      if (axi_arvalid === 1'b1 && $isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) begin
        report("read address with axi_arvalid");
        unknown_payloads++;
      end
      if (axi_awvalid === 1'b1 && $isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) begin
        report("write address with axi_awvalid");
        unknown_payloads++;
      end
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb})) begin
        report("write data with axi_wvalid");
        unknown_payloads++;
      end
    end
  end

  // ==========================================================================
  // Sequence: reset, power-up, seed load, one volume of four nodes, power-down
  // ==========================================================================

  logic [FULL-1:0] status;
  int              ring_length;

  task automatic command(logic isolation, logic power, logic [2:0] kind, logic [10:0] nodes);
    u_ring.write(ring_length, FULL'(u_ring.top_segment(isolation, power, kind, nodes, SIZES,
                 27'h0010000, 27'h0020000, 27'h0030000, 27'h0040000)));
  endtask

  task automatic wait_idle(string what);
    for (int poll = 0; poll < 40; poll++) begin
      u_ring.read(ring_length, status);
      if (status[163] === 1'b0) begin
        return;
      end
      repeat (1000) @(negedge clk_core);
    end
    $error("XPROP FAIL ste_trk: %s still busy after 40 polls", what);
    $finish;
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    pwr_good = 1'b0;
    ring_length = BYPASSED;

    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    checking = 1'b1;

    // Power-up: request, release isolation, then take the tiles into the ring
    u_ring.read(ring_length, status);
    command(1'b1, 1'b1, 3'd0, 11'd4);
    repeat (20) @(negedge clk_ring);
    command(1'b0, 1'b1, 3'd0, 11'd4);
    repeat (10) @(negedge clk_ring);
    u_ring.read(ring_length, status);
    if (status[160] !== 1'b1) begin
      $error("XPROP FAIL ste_trk: tiles not ready after power-up, status %h", status[180:157]);
      $finish;
    end
    command(1'b0, 1'b1, 3'd0, 11'd4);
    ring_length = FULL;

    // Seed load, then a volume of four nodes
    command(1'b0, 1'b1, 3'b010, 11'd4);
    wait_idle("seed load");
    command(1'b0, 1'b1, 3'b001, 11'd4);
    repeat (10) @(negedge clk_ring);
    wait_idle("volume");
    if (status[164] !== 1'b1 || status[167] !== 1'b0 || status[180:170] !== 11'd4) begin
      $error("XPROP FAIL ste_trk: volume not run, status %h", status[180:157]);
      $finish;
    end

    // Power-down and a core reset alone
    command(1'b1, 1'b1, 3'd0, 11'd4);
    ring_length = BYPASSED;
    repeat (10) @(negedge clk_ring);
    command(1'b1, 1'b0, 3'd0, 11'd4);
    repeat (20) @(negedge clk_ring);
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    rst_core_n = 1'b1;
    repeat (200) @(negedge clk_core);

    if (unknown_controls == 0 && unknown_payloads == 0) begin
      $display("XPROP PASS ste_trk: controls known from reset on, %0d read bursts, %0d result writes",
               reads, writes);
    end else begin
      $error("XPROP FAIL ste_trk: %0d cycles with an unknown control, %0d with an unknown payload",
             unknown_controls, unknown_payloads);
    end
    $finish;
  end

endmodule
