// ============================================================================
// ste_tile_ring.sv : capture-only register ring segment
// ============================================================================
module ste_tile_ring (
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  output logic         ring_out,

  input  logic [15:0]  nodes_done_gray,
  input  logic [12:0]  node_cycles,
  input  logic [2:0]   tile_state
);

  logic [2:0]  state_synchronized;
  logic [2:0]  state_number;
  logic [15:0] count_synchronized;
  logic [15:0] count_previous;
  logic [15:0] nodes_done;
  logic [12:0] node_cycles_held;
  logic [31:0] shift_stage;

  // state and count are Gray coded, so one bit moves per step across the crossing
  sync_2ff #(
    .WIDTH (19)
  ) u_status_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     ({tile_state, nodes_done_gray}),
    .q     ({state_synchronized, count_synchronized})
  );

  always_comb begin
    case (state_synchronized)
      3'b001:  state_number = 3'd1;
      3'b011:  state_number = 3'd2;
      3'b111:  state_number = 3'd3;
      3'b110:  state_number = 3'd4;
      3'b100:  state_number = 3'd5;
      default: state_number = 3'd0;
    endcase
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_binary
    assign nodes_done[bit_index] = ^count_synchronized[15:bit_index];
  end

  // node_cycles changes on the clk_core edge that steps the count and then holds for the
  // whole next node, so it is copied, settled, once the synchronized count has moved. A ring
  // reset clears only the shift stage, and the copy tracks node_cycles meanwhile; the top
  // holds the tile ring reset until its core reset has ended.
  always_ff @(posedge clk_ring) begin
    count_previous <= count_synchronized;
    if (!rst_ring_n || (count_synchronized != count_previous)) begin
      node_cycles_held <= node_cycles;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      shift_stage <= '0;
    end else if (ring_capture) begin
      shift_stage <= {state_number, node_cycles_held, nodes_done};
    end else if (ring_shift) begin
      shift_stage <= {shift_stage[30:0], ring_in};
    end
  end

  assign ring_out = shift_stage[31];

endmodule
