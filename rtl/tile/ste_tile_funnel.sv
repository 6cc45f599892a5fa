// ============================================================================
// ste_tile_funnel.sv : eight-byte window from one line
// ============================================================================
module ste_tile_funnel (
  input  logic [255:0] line_data,
  input  logic [4:0]   offset,
  output logic [63:0]  window
);

  logic [183:0] stage16;
  logic [119:0] stage8;
  logic [87:0]  stage4;
  logic [71:0]  stage2;

  // Offsets never exceed 23, so each stage keeps only the bytes a later stage can reach
  assign stage16[183:128] = line_data[183:128];
  assign stage16[127:0]   = offset[4] ? line_data[255:128] : line_data[127:0];

  assign stage8 = offset[3] ? stage16[183:64] : stage16[119:0];

  assign stage4 = offset[2] ? stage8[119:32] : stage8[87:0];

  assign stage2 = offset[1] ? stage4[87:16] : stage4[71:0];

  assign window = offset[0] ? stage2[71:8] : stage2[63:0];

endmodule
