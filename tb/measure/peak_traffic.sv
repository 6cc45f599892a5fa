// ============================================================================
// peak_traffic.sv : AXI read and beam bus traffic traced per edge
// ============================================================================

// One line for each clk_core edge of the run: the edge time in ns, the read
// request taken (1 or 0) and its ID, the read beat taken and its ID, and the
// number of beam output bits that changed at the edge. Only the block's
// ports are read, at the falling edge after each rising edge.
module peak_traffic_trace (
  input logic         clk_core,
  input logic [3:0]   axi_arid,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [3:0]   axi_rid,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [511:0] beam_out_data,
  input logic         beam_out_valid,
  input logic [14:0]  beam_out_side
);
  int           trace_file;
  logic [527:0] beam_before;

  initial begin
    string name;
    if (!$value$plusargs("traffic_trace=%s", name)) begin
      $fatal(1, "no +traffic_trace file given");
    end
    trace_file  = $fopen(name, "w");
    beam_before = '0;
  end

  // The first falling edge, from unknown at time 0, is skipped, and an ID
  // counts only with its handshake
  always @(negedge clk_core) begin
    logic request;
    logic beat;
    request = axi_arvalid === 1'b1 && axi_arready === 1'b1;
    beat    = axi_rvalid === 1'b1 && axi_rready === 1'b1;
    if ($realtime > 0.0) begin
      $fwrite(trace_file, "%0.4f %0d %0d %0d %0d %0d\n", $realtime,
              request, request ? axi_arid : 4'd0, beat, beat ? axi_rid : 4'd0,
              $countones({beam_out_side, beam_out_valid, beam_out_data} ^ beam_before));
    end
    beam_before = {beam_out_side, beam_out_valid, beam_out_data};
  end

  final begin
    $fclose(trace_file);
  end
endmodule

// The bench top comes from BENCH_TOP, defined on the simulator's command line
bind `BENCH_TOP peak_traffic_trace u_peak_traffic_trace (
  .clk_core       (clk_core),
  .axi_arid       (axi_arid),
  .axi_arvalid    (axi_arvalid),
  .axi_arready    (axi_arready),
  .axi_rid        (axi_rid),
  .axi_rvalid     (axi_rvalid),
  .axi_rready     (axi_rready),
  .beam_out_data  (beam_out_data),
  .beam_out_valid (beam_out_valid),
  .beam_out_side  (beam_out_side)
);
