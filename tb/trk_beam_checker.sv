// ============================================================================
// trk_beam_checker.sv : beam bus stimulus and two-stage delay check
// ============================================================================
module trk_beam_checker (
  input  logic         clk,
  output logic [511:0] beam_in_data,
  output logic         beam_in_valid,
  output logic [14:0]  beam_in_side,
  input  logic [511:0] beam_out_data,
  input  logic         beam_out_valid,
  input  logic [14:0]  beam_out_side
);

  localparam int MESSAGE_LIMIT = 10;

  // Bus words driven at the last three clock edges
  logic [527:0] driven [3];

  int     errors;
  int     messages;
  longint edges;
  longint checked;

  initial begin
    errors   = 0;
    messages = 0;
    edges    = 0;
    checked  = 0;
    beam_in_data  = '0;
    beam_in_valid = 1'b0;
    beam_in_side  = '0;
  end

  function automatic logic [527:0] random_word();
    logic [527:0] word;
    for (int part = 0; part < 16; part++) begin
      word[32*part +: 32] = $urandom;
    end
    word[527:512] = $urandom;
    return word;
  endfunction

  // The pipeline has no reset, so the check starts at the fourth edge
  always @(posedge clk) begin
    logic [527:0] word;
    logic [527:0] seen;

    seen = {beam_out_side, beam_out_valid, beam_out_data};
    if (edges >= 3) begin
      checked = checked + 1;
      if (seen !== driven[2]) begin
        errors = errors + 1;
        if (messages < MESSAGE_LIMIT) begin
          $display("%t CHECK FAIL beam: output %h, expected %h", $realtime, seen[527:500], driven[2][527:500]);
        end
        messages = messages + 1;
      end
    end

    word = random_word();
    driven[2] = driven[1];
    driven[1] = driven[0];
    driven[0] = word;
    beam_in_data  <= word[511:0];
    beam_in_valid <= word[512];
    beam_in_side  <= word[527:513];
    edges = edges + 1;
  end

endmodule
