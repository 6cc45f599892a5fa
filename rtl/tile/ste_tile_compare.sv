// ============================================================================
// ste_tile_compare.sv : best candidate and refinement cube sums
// ============================================================================
module ste_tile_compare (
  input  logic           clk,
  input  logic           reset_n,

  input  logic           start,
  input  logic           final_valid,
  input  logic [18:0]    final_sum,

  output logic           coarse_done,
  output logic           refine_done,
  output logic [2:0]     coarse_range,
  output logic [2:0]     coarse_azimuth,
  output logic [1:0]     coarse_elevation,
  output logic [1:0]     best_range,
  output logic [1:0]     best_azimuth,
  output logic [1:0]     best_elevation,
  output logic [7:0]     best_sum_high,
  output logic [18:0]    cube_sum [27]
);

  logic [18:0] best_sum;
  logic [2:0]  count_range;
  logic [2:0]  count_azimuth;
  logic [1:0]  count_elevation;
  logic [2:0]  last_offset;
  logic        lower;
  logic        wrap_range;
  logic        wrap_azimuth;
  logic        wrap_elevation;
  logic        skip_centre;
  logic        centre_pending;

  assign best_sum_high  = best_sum[18:11];
  assign last_offset    = coarse_done ? 3'd2 : 3'd6;
  assign lower          = final_sum < best_sum;
  assign wrap_range     = (count_range == last_offset);
  assign wrap_azimuth   = (count_azimuth == last_offset);
  assign wrap_elevation = (count_elevation == 2'd2);
  assign skip_centre    = coarse_done && (count_azimuth == 3'd1) && (count_elevation == 2'd1) && (count_range == 3'd0);

  // candidates arrive in visit order, first strictly lower sum wins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coarse_done      <= 1'b0;
      refine_done      <= 1'b0;
      count_range      <= 3'd0;
      count_azimuth    <= 3'd0;
      count_elevation  <= 2'd0;
      best_sum         <= '1;
      coarse_range     <= 3'd0;
      coarse_azimuth   <= 3'd0;
      coarse_elevation <= 2'd0;
      best_range       <= 2'd1;
      best_azimuth     <= 2'd1;
      best_elevation   <= 2'd1;
    end else if (start) begin
      coarse_done      <= 1'b0;
      refine_done      <= 1'b0;
      count_range      <= 3'd0;
      count_azimuth    <= 3'd0;
      count_elevation  <= 2'd0;
      best_sum         <= '1;
      best_range       <= 2'd1;
      best_azimuth     <= 2'd1;
      best_elevation   <= 2'd1;
    end else if (final_valid) begin
      if (lower) begin
        best_sum <= final_sum;
        if (!coarse_done) begin
          coarse_range     <= count_range;
          coarse_azimuth   <= count_azimuth;
          coarse_elevation <= count_elevation;
        end else begin
          best_range     <= count_range[1:0];
          best_azimuth   <= count_azimuth[1:0];
          best_elevation <= count_elevation;
        end
      end
      if (wrap_range) begin
        count_range <= 3'd0;
        if (wrap_azimuth) begin
          count_azimuth <= 3'd0;
          if (wrap_elevation) begin
            count_elevation <= 2'd0;
            coarse_done     <= 1'b1;
            refine_done     <= coarse_done;
          end else begin
            count_elevation <= count_elevation + 2'd1;
          end
        end else begin
          count_azimuth <= count_azimuth + 3'd1;
        end
      end else if (skip_centre) begin
        count_range <= 3'd2;
      end else begin
        count_range <= count_range + 3'd1;
      end
    end
  end

  // the cube centre is the coarse best, which is not computed again
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      centre_pending <= 1'b0;
    end else begin
      centre_pending <= final_valid && !coarse_done && wrap_range && wrap_azimuth && wrap_elevation;
    end
  end

  // refinement sums, index 9 x elevation + 3 x azimuth + range
  for (genvar index = 0; index < 27; index++) begin : g_cube
    if (index == 13) begin : g_centre
      always_ff @(posedge clk) begin
        if (centre_pending) begin
          cube_sum[index] <= best_sum;
        end
      end
    end else begin : g_point
      logic write;

      assign write = final_valid && coarse_done
                  && (count_elevation == 2'(index / 9))
                  && (count_azimuth[1:0] == 2'((index / 3) % 3))
                  && (count_range[1:0] == 2'(index % 3));

      always_ff @(posedge clk) begin
        if (write) begin
          cube_sum[index] <= final_sum;
        end
      end
    end
  end

endmodule
