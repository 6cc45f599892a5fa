// ============================================================================
// ste_tile_fit.sv : parabolic fit and result entry
// ============================================================================
module ste_tile_fit (
  input  logic           clk,
  input  logic           reset_n,

  input  logic           start,
  input  logic [47:0]    seed,
  input  logic [10:0]    size_range,
  input  logic [10:0]    size_azimuth,
  input  logic [10:0]    size_elevation,
  input  logic [2:0]     coarse_range,
  input  logic [2:0]     coarse_azimuth,
  input  logic [1:0]     coarse_elevation,
  input  logic [1:0]     best_range,
  input  logic [1:0]     best_azimuth,
  input  logic [1:0]     best_elevation,
  input  logic [7:0]     best_sum_high,
  input  logic [18:0]    cube_sum [27],
  input  logic           read_error,

  output logic           done,
  output logic [47:0]    result_position,
  output logic [14:0]    result_status
);

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_LOAD,
    STEP_DIFFERENCE,
    STEP_PREPARE,
    STEP_DIVIDE,
    STEP_DISPLACE,
    STEP_STORE
  } step_t;

  step_t              state;
  logic [1:0]         axis;
  logic [2:0]         count;

  logic [4:0]         sample_index;
  logic [18:0]        sample_selected;
  logic [18:0]        sample [3];

  logic signed [19:0] numerator;
  logic signed [20:0] denominator;
  logic [1:0]         lowest;

  logic               negative;
  logic               curved;
  logic               divide;
  logic [19:0]        divisor;
  logic [20:0]        remainder;
  logic [4:0]         quotient;

  logic signed [9:0]  displacement;
  logic               flat_axis;

  logic [15:0]        position [3];
  logic [2:0]         flat;
  logic [2:0]         edge_hit;

  logic [18:0]        lowest_pair;
  logic [1:0]         lowest_pair_index;
  logic [19:0]        magnitude;
  logic [20:0]        trial;
  logic [20:0]        trial_less;
  logic               trial_fits;
  logic signed [4:0]  centre;
  logic signed [6:0]  fraction;
  logic signed [4:0]  lowest_centre;
  logic [15:0]        seed_axis;
  logic [10:0]        size_axis;
  logic signed [17:0] moved;
  logic [15:0]        upper_limit;

  // sample index on the line through the refined best
  always_comb begin
    case (axis)
      2'd0:    sample_index = 5'(9 * best_elevation + 3 * best_azimuth) + 5'(count);
      2'd1:    sample_index = 5'(9 * best_elevation + best_range) + 5'(3 * count);
      default: sample_index = 5'(3 * best_azimuth + best_range) + 5'(9 * count);
    endcase
  end

  always_comb begin
    sample_selected = 19'd0;
    for (int index = 0; index < 27; index++) begin
      sample_selected = sample_selected | ((sample_index == 5'(index)) ? cube_sum[index] : 19'd0);
    end
  end

  // first lowest of the three samples
  assign lowest_pair       = (sample[1] < sample[0]) ? sample[1] : sample[0];
  assign lowest_pair_index = (sample[1] < sample[0]) ? 2'd1 : 2'd0;

  // restoring division step
  assign magnitude  = negative ? 20'(-numerator) : 20'(numerator);
  assign trial      = (count == 3'd0) ? remainder : {remainder[19:0], 1'b0};
  assign trial_fits = trial >= {1'b0, divisor};
  assign trial_less = trial - {1'b0, divisor};

  // coarse best coordinate and seed of this axis
  always_comb begin
    case (axis)
      2'd0: begin
        centre    = 5'(2 * coarse_range) - 5'sd6;
        seed_axis = seed[15:0];
        size_axis = size_range;
      end
      2'd1: begin
        centre    = 5'(2 * coarse_azimuth) - 5'sd6;
        seed_axis = seed[31:16];
        size_axis = size_azimuth;
      end
      default: begin
        centre    = 5'(2 * coarse_elevation) - 5'sd2;
        seed_axis = seed[47:32];
        size_axis = size_elevation;
      end
    endcase
  end

  assign fraction      = divide ? $signed({2'b00, quotient}) : 7'sd32;
  assign lowest_centre = centre + $signed({3'b000, lowest}) - 5'sd1;
  assign moved         = $signed({2'b00, seed_axis}) + $signed({{8{displacement[9]}}, displacement});
  assign upper_limit = {size_axis, 5'b00000} - 16'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= STEP_IDLE;
      axis  <= 2'd0;
      count <= 3'd0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STEP_IDLE: begin
          if (start) begin
            state <= STEP_LOAD;
            axis  <= 2'd0;
            count <= 3'd0;
          end
        end
        STEP_LOAD: begin
          if (count == 3'd2) begin
            state <= STEP_DIFFERENCE;
            count <= 3'd0;
          end else begin
            count <= count + 3'd1;
          end
        end
        STEP_DIFFERENCE: begin
          state <= STEP_PREPARE;
        end
        STEP_PREPARE: begin
          state <= STEP_DIVIDE;
          count <= 3'd0;
        end
        STEP_DIVIDE: begin
          if (count == 3'd4) begin
            state <= STEP_DISPLACE;
            count <= 3'd0;
          end else begin
            count <= count + 3'd1;
          end
        end
        STEP_DISPLACE: begin
          state <= STEP_STORE;
        end
        default: begin
          if (axis == 2'd2) begin
            state <= STEP_IDLE;
            done  <= 1'b1;
          end else begin
            state <= STEP_LOAD;
            axis  <= axis + 2'd1;
          end
        end
      endcase
    end
  end

  // fit datapath
  always_ff @(posedge clk) begin
    case (state)
      STEP_LOAD: begin
        sample[count[1:0]] <= sample_selected;
      end
      STEP_DIFFERENCE: begin
        numerator   <= 20'(sample[0]) - 20'(sample[2]);
        denominator <= 21'(sample[0]) + 21'(sample[2]) - {1'b0, sample[1], 1'b0};
        lowest      <= (sample[2] < lowest_pair) ? 2'd2 : lowest_pair_index;
      end
      STEP_PREPARE: begin
        negative  <= numerator < 0;
        curved    <= denominator > 0;
        divisor   <= 20'(denominator);
        remainder <= {1'b0, (numerator < 0) ? 20'(-numerator) : 20'(numerator)};
        quotient  <= 5'd0;
      end
      STEP_DIVIDE: begin
        if (count == 3'd0) begin
          divide <= {1'b0, magnitude} < {divisor, 1'b0};
        end
        remainder <= trial_fits ? trial_less : trial;
        quotient  <= {quotient[3:0], trial_fits};
      end
      STEP_DISPLACE: begin
        flat_axis <= !curved;
        if (!curved) begin
          displacement <= {lowest_centre, 5'b00000};
        end else if (negative) begin
          displacement <= {centre, 5'b00000} - $signed({{3{fraction[6]}}, fraction});
        end else begin
          displacement <= {centre, 5'b00000} + $signed({{3{fraction[6]}}, fraction});
        end
      end
      STEP_STORE: begin
        flat[axis] <= flat_axis;
        if (moved < 0) begin
          position[axis] <= 16'd0;
          edge_hit[axis] <= 1'b1;
        end else if (moved > $signed({2'b00, upper_limit})) begin
          position[axis] <= upper_limit;
          edge_hit[axis] <= 1'b1;
        end else begin
          position[axis] <= 16'(moved);
          edge_hit[axis] <= 1'b0;
        end
      end
      default: begin
      end
    endcase
  end

  assign result_position = {position[2], position[1], position[0]};
  assign result_status   = {best_sum_high, edge_hit, flat, read_error};

endmodule
