// ============================================================================
// ste_tile_sad_array.sv : absolute differences, adder tree, accumulators
// ============================================================================
module ste_tile_sad_array #(
  parameter int LANES = 64
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [LANES*8-1:0]   region_operand,
  input  logic [LANES*8-1:0]   kernel_operand,

  input  logic                 compute_valid,
  input  logic [2:0]           compute_candidate,
  input  logic                 compute_first,
  input  logic                 compute_final,

  output logic                 final_valid,
  output logic [18:0]          final_sum
);

  localparam int LEVELS = $clog2(LANES);
  localparam int DELAY  = 7;

  logic [7:0]  difference_q [LANES];
  logic [18:0] accumulator [7];
  logic [18:0] selected;
  logic [18:0] total;

  logic [DELAY-1:0] valid_pipe;
  logic [2:0]       candidate_pipe [DELAY];
  logic [DELAY-1:0] first_pipe;
  logic [DELAY-1:0] final_pipe;

  // absolute differences
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] region;
    logic [7:0] kernel;

    assign region = region_operand[8 * lane +: 8];
    assign kernel = kernel_operand[8 * lane +: 8];

    always_ff @(posedge clk) begin
      difference_q[lane] <= (region > kernel) ? (region - kernel) : (kernel - region);
    end
  end

  // adder tree, a register after every second level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = LANES >> level;
    localparam int WIDTH = 8 + level;

    logic [WIDTH-1:0] node [COUNT];

    if (level == 0) begin : g_leaf
      assign node = difference_q;
    end else begin : g_add
      logic [WIDTH-1:0] pair_sum [COUNT];

      for (genvar index = 0; index < COUNT; index++) begin : g_pair
        assign pair_sum[index] = {1'b0, g_level[level-1].node[2 * index]} + {1'b0, g_level[level-1].node[2 * index + 1]};
      end

      if ((level % 2 == 0) || (level == LEVELS)) begin : g_register
        always_ff @(posedge clk) begin
          node <= pair_sum;
        end
      end else begin : g_pass
        assign node = pair_sum;
      end
    end
  end

  // candidate controls follow the data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DELAY-2:0], compute_valid};
    end
  end

  always_ff @(posedge clk) begin
    candidate_pipe[0] <= compute_candidate;
    for (int stage = 1; stage < DELAY; stage++) begin
      candidate_pipe[stage] <= candidate_pipe[stage-1];
    end
    first_pipe <= {first_pipe[DELAY-2:0], compute_first};
    final_pipe <= {final_pipe[DELAY-2:0], compute_final};
  end

  // accumulate per range candidate
  always_comb begin
    case (candidate_pipe[DELAY-1])
      3'd0:    selected = accumulator[0];
      3'd1:    selected = accumulator[1];
      3'd2:    selected = accumulator[2];
      3'd3:    selected = accumulator[3];
      3'd4:    selected = accumulator[4];
      3'd5:    selected = accumulator[5];
      default: selected = accumulator[6];
    endcase
  end

  assign total    = (first_pipe[DELAY-1] ? 19'd0 : selected) + 19'(g_level[LEVELS].node[0]);

  always_ff @(posedge clk) begin
    if (valid_pipe[DELAY-1]) begin
      accumulator[candidate_pipe[DELAY-1]] <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= valid_pipe[DELAY-1] & final_pipe[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (valid_pipe[DELAY-1] & final_pipe[DELAY-1]) begin
      final_sum <= total;
    end
  end

endmodule
