// ============================================================================
// beam_pipeline.sv : two-stage beam bus pipeline
// ============================================================================
module beam_pipeline (
  input  logic         clk,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  input  logic [14:0]  in_side,
  output logic [511:0] out_data,
  output logic         out_valid,
  output logic [14:0]  out_side
);

  logic [527:0] west_stage;
  logic [527:0] east_stage;

  // No reset and no enable, so a core reset never drops beam data
  always_ff @(posedge clk) begin
    west_stage <= {in_side, in_valid, in_data};
    east_stage <= west_stage;
  end

  assign out_data  = east_stage[511:0];
  assign out_valid = east_stage[512];
  assign out_side  = east_stage[527:513];

endmodule
