// ============================================================================
// ste_trk_clamp_tb.sv : top netlist with unpowered tiles and engaged clamps
// ============================================================================
`timescale 1ns/1ps
module ste_trk_clamp_tb;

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
    .pwr_good       (1'b0),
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

  // Beam bus, known values every cycle
  always @(negedge clk_core) begin
    beam_in_valid <= 1'($urandom_range(0, 1));
    beam_in_side <= 15'($urandom);
    beam_in_data <= {16{32'($urandom)}};
  end

  // ==========================================================================
  // Checks: every block output at every falling clk_core edge from the end of
  // reset on, every flip-flop at each step of the sequence
  // ==========================================================================

  `include "flop_probes.svh"

  logic checking = 1'b0;
  int   unknown_outputs = 0;
  int   output_checks = 0;
  int   flop_faults = 0;
  int   ring_faults = 0;
  int   flops;

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid})) names = {names, " axi_aw*"};
    if ($isunknown({axi_wdata, axi_wstrb, axi_wlast, axi_wvalid})) names = {names, " axi_w*"};
    if ($isunknown(axi_bready)) names = {names, " axi_bready"};
    if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid})) names = {names, " axi_ar*"};
    if ($isunknown(axi_rready)) names = {names, " axi_rready"};
    if ($isunknown({beam_out_data, beam_out_valid, beam_out_side})) names = {names, " beam_out*"};
    if ($isunknown(ring_out)) names = {names, " ring_out"};
    if ($isunknown(pwr_req)) names = {names, " pwr_req"};
    for (int bit_index = 0; bit_index < 104; bit_index++) begin
      if ($isunknown(scan_out[bit_index])) names = {names, $sformatf(" scan_out[%0d]", bit_index)};
    end
    return names;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      output_checks++;
      if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_wdata,
                      axi_wstrb, axi_wlast, axi_wvalid, axi_bready, axi_arid, axi_araddr, axi_arlen,
                      axi_arsize, axi_arburst, axi_arvalid, axi_rready, beam_out_data, beam_out_valid,
                      beam_out_side, ring_out, pwr_req, scan_out})) begin
        unknown_outputs++;
        if (unknown_outputs == 1) begin
          $display("unknown block output at %0.1f ns:%s", $realtime, unknown_names());
        end
      end
    end
  end

  task automatic check_flops(string step);
    int unknown;
    count_unknown_flops(unknown, flops);
    if (unknown > 0) begin
      $display("%s: %0d of %0d flip-flops unknown", step, unknown, flops);
      flop_faults++;
    end
  endtask

  task automatic expect_bit(string name, logic value, logic expected);
    if (value !== expected) begin
      $display("status %s is %b, expected %b", name, value, expected);
      ring_faults++;
    end
  endtask

  // ==========================================================================
  // Sequence: reset with pwr_good low, ring read and read-back, seed load over
  // AXI and a refused start, all with the tiles bypassed and clamped
  // ==========================================================================

  logic [FULL-1:0] written;
  logic [FULL-1:0] status;
  logic [FULL-1:0] returned;
  logic [180:0]    configuration;

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fill_memories();

    repeat (4) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_core);
    checking = 1'b1;
    repeat (100) @(negedge clk_core);
    check_flops("after reset");

    // Status after reset, shifting a pattern in behind it
    u_ring.capture();
    written = FULL'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    u_ring.shift(BYPASSED, written, status);
    expect_bit("iso_req", status[0], 1'b1);
    expect_bit("pwr_req", status[1], 1'b0);
    expect_bit("pwr_good", status[157], 1'b0);
    expect_bit("tile_ready", status[160], 1'b0);
    expect_bit("clamped", status[161], 1'b1);
    expect_bit("bypass", status[162], 1'b1);

    // The pattern returns after exactly the top segment's length
    configuration = u_ring.top_segment(1'b1, 1'b0, 3'b010, 11'd4, SIZES,
                                       27'h0010000, 27'h0020000, 27'h0030000, 27'h0040000);
    u_ring.shift(BYPASSED, FULL'(configuration), returned);
    if (returned[BYPASSED-1:0] !== written[BYPASSED-1:0]) begin
      $display("ring read back %h, written %h", returned[BYPASSED-1:0], written[BYPASSED-1:0]);
      ring_faults++;
    end
    check_flops("after the ring read-back");

    // Seed load from the configuration just shifted in
    u_ring.update();
    repeat (400) @(negedge clk_core);
    u_ring.read(BYPASSED, status);
    expect_bit("busy", status[163], 1'b0);
    expect_bit("seeds_valid", status[164], 1'b1);
    if (status[156:5] !== configuration[156:5]) begin
      $display("configuration read back %h, written %h", status[156:5], configuration[156:5]);
      ring_faults++;
    end
    check_flops("after the seed load");

    // A start is refused while the tiles are off
    u_ring.write(BYPASSED, FULL'(u_ring.top_segment(1'b1, 1'b0, 3'b001, 11'd4, SIZES,
                                                    27'h0010000, 27'h0020000, 27'h0030000, 27'h0040000)));
    repeat (10) @(negedge clk_ring);
    u_ring.read(BYPASSED, status);
    expect_bit("refused", status[167], 1'b1);
    expect_bit("busy", status[163], 1'b0);
    expect_bit("clamped", status[161], 1'b1);
    repeat (100) @(negedge clk_core);
    check_flops("at the end");

    if (unknown_outputs == 0 && flop_faults == 0 && ring_faults == 0 && reads > 0) begin
      $display("CLAMP PASS ste_trk: %0d flip-flops and every output known over %0d cycles, ring read back over %0d bits, %0d seed bursts",
               flops, output_checks, BYPASSED, reads);
    end else begin
      $error("CLAMP FAIL ste_trk: %0d cycles with an unknown output, %0d steps with unknown flip-flops, %0d ring faults, %0d read bursts",
             unknown_outputs, flop_faults, ring_faults, reads);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("CLAMP FAIL ste_trk: no verdict within 2 ms");
    $finish;
  end

endmodule
