// ============================================================================
// ste_tile_search.sv : candidate sequencer for coarse and refinement search
// ============================================================================
module ste_tile_search #(
  parameter int LANES = 64,
  localparam int PLANE_BITS = (LANES == 64) ? 1 : 2
) (
  input  logic                  clk,
  input  logic                  reset_n,

  input  logic                  start,
  input  logic                  coarse_done,
  input  logic                  refine_done,
  input  logic [2:0]            coarse_range,
  input  logic [2:0]            coarse_azimuth,
  input  logic [1:0]            coarse_elevation,

  output logic                  refine,
  output logic                  done,

  output logic                  compute_valid,
  output logic [4:0]            compute_offset,
  output logic [2:0]            compute_candidate,
  output logic                  compute_half,
  output logic                  compute_first,
  output logic                  compute_final,

  output logic                  fill_valid,
  output logic [1:0]            fill_column,
  output logic [4:0]            fill_row,
  output logic [3:0]            fill_plane,

  output logic                  kernel_fill_valid,
  output logic                  kernel_fill_half,
  output logic [2:0]            kernel_fill_row,
  output logic [PLANE_BITS-1:0] kernel_fill_plane
);

  localparam int PLANES     = LANES / 16;
  localparam int LAST_PLANE = 8 / PLANES - 1;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PROLOGUE,
    PHASE_RUN,
    PHASE_WAIT
  } phase_t;

  typedef struct packed {
    logic [2:0]            row;
    logic [PLANE_BITS-1:0] plane;
    logic [2:0]            set_azimuth;
    logic [1:0]            set_elevation;
  } group_t;

  phase_t                phase;
  logic [3:0]            step;
  group_t                current;
  group_t                upcoming;

  logic [2:0]            last_set_azimuth;
  logic                  current_last;
  logic                  current_first_of_set;
  logic                  current_last_of_set;
  logic [3:0]            last_step;
  logic                  centre_row;
  logic [1:0]            own_column;
  logic [1:0]            first_column;
  logic [1:0]            next_columns;
  logic [3:0]            next_slot;

  logic [2:0]            entry_candidate;
  logic                  entry_half;
  logic                  entry_fill;
  logic                  entry_fill_upcoming;
  logic [1:0]            entry_fill_column;
  logic                  entry_kernel;
  logic                  entry_kernel_half;

  logic                  fill_enable;
  logic                  fill_upcoming;
  logic [1:0]            fill_select;
  logic                  kernel_enable;
  logic                  kernel_upcoming;
  logic                  kernel_half;
  group_t                fill_group;
  logic [2:0]            kernel_row;
  logic [PLANE_BITS-1:0] kernel_plane;

  // group order: row pair, then plane set, then azimuth, then elevation offset
  function automatic group_t successor(input group_t group, input logic [2:0] last_azimuth);
    group_t result;
    result = group;
    if (group.row != 3'd7) begin
      result.row = group.row + 3'd1;
    end else begin
      result.row = 3'd0;
      if (group.plane != PLANE_BITS'(LAST_PLANE)) begin
        result.plane = group.plane + 1'b1;
      end else begin
        result.plane = '0;
        if (group.set_azimuth != last_azimuth) begin
          result.set_azimuth = group.set_azimuth + 3'd1;
        end else begin
          result.set_azimuth   = 3'd0;
          result.set_elevation = group.set_elevation + 2'd1;
        end
      end
    end
    return result;
  endfunction

  function automatic group_t second_group();
    group_t result;
    result     = '0;
    result.row = 3'd1;
    return result;
  endfunction

  assign last_set_azimuth     = refine ? 3'd2 : 3'd6;
  assign current_first_of_set = (current.row == 3'd0) && (current.plane == '0);
  assign current_last_of_set  = (current.row == 3'd7) && (current.plane == PLANE_BITS'(LAST_PLANE));
  assign current_last         = current_last_of_set && (current.set_azimuth == last_set_azimuth) && (current.set_elevation == 2'd2);

  // entry table, ascending range offset with half 0 before half 1
  assign centre_row = refine && (current.set_azimuth == 3'd1) && (current.set_elevation == 2'd1);
  assign last_step  = !refine ? 4'd13 : (centre_row ? 4'd3 : 4'd5);
  assign entry_half = step[0];

  always_comb begin
    if (!refine) begin
      entry_candidate = step[3:1];
    end else if (centre_row) begin
      entry_candidate = {1'b0, step[1], 1'b0};
    end else begin
      entry_candidate = {1'b0, step[2:1]};
    end
  end

  // refill slots: own last column in the first cycle, the others just before the next group
  always_comb begin
    if (!refine) begin
      own_column   = 2'd3;
      first_column = 2'd0;
      next_columns = 2'd3;
    end else if (coarse_range < 3'd3) begin
      own_column   = 2'd2;
      first_column = 2'd0;
      next_columns = 2'd2;
    end else if (coarse_range == 3'd3) begin
      own_column   = 2'd3;
      first_column = 2'd0;
      next_columns = 2'd3;
    end else begin
      own_column   = 2'd3;
      first_column = 2'd1;
      next_columns = 2'd2;
    end
  end

  assign next_slot = step - (last_step + 4'd1 - {2'b00, next_columns});

  always_comb begin
    entry_fill          = 1'b0;
    entry_fill_upcoming = 1'b0;
    entry_fill_column   = own_column;
    entry_kernel        = 1'b0;
    entry_kernel_half   = 1'b1;
    if (step == 4'd0) begin
      entry_fill   = 1'b1;
      entry_kernel = 1'b1;
    end else if (next_slot < {2'b00, next_columns}) begin
      entry_fill          = 1'b1;
      entry_fill_upcoming = 1'b1;
      entry_fill_column   = first_column + next_slot[1:0];
    end
    if (step == last_step) begin
      entry_kernel      = 1'b1;
      entry_kernel_half = 1'b0;
    end
  end

  // fills of this cycle
  always_comb begin
    fill_enable     = 1'b0;
    fill_upcoming   = 1'b0;
    fill_select     = step[1:0];
    kernel_enable   = 1'b0;
    kernel_upcoming = 1'b0;
    kernel_half     = step[0];
    if (phase == PHASE_PROLOGUE) begin
      fill_enable   = 1'b1;
      kernel_enable = (step < 4'd2);
    end else if (phase == PHASE_RUN) begin
      fill_upcoming   = entry_fill_upcoming;
      fill_enable     = entry_fill && !(entry_fill_upcoming && current_last);
      fill_select     = entry_fill_column;
      kernel_upcoming = !entry_kernel_half;
      kernel_enable   = entry_kernel && !(kernel_upcoming && current_last);
      kernel_half     = entry_kernel_half;
    end
  end

  assign fill_group   = fill_upcoming ? upcoming : current;
  assign kernel_row   = kernel_upcoming ? upcoming.row : current.row;
  assign kernel_plane = kernel_upcoming ? upcoming.plane : current.plane;

  // phase and group counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase    <= PHASE_IDLE;
      step     <= 4'd0;
      refine   <= 1'b0;
      done     <= 1'b0;
      current  <= '0;
      upcoming <= '0;
    end else begin
      done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase    <= PHASE_PROLOGUE;
            step     <= 4'd0;
            refine   <= 1'b0;
            current  <= '0;
            upcoming <= second_group();
          end
        end
        PHASE_PROLOGUE: begin
          if (step == 4'd3) begin
            phase <= PHASE_RUN;
            step  <= 4'd0;
          end else begin
            step <= step + 4'd1;
          end
        end
        PHASE_RUN: begin
          if (step == last_step) begin
            step <= 4'd0;
            if (current_last) begin
              phase <= PHASE_WAIT;
            end else begin
              current  <= upcoming;
              upcoming <= successor(upcoming, last_set_azimuth);
            end
          end else begin
            step <= step + 4'd1;
          end
        end
        default: begin
          if (!refine && coarse_done) begin
            phase    <= PHASE_PROLOGUE;
            refine   <= 1'b1;
            current  <= '0;
            upcoming <= second_group();
          end else if (refine && refine_done) begin
            phase  <= PHASE_IDLE;
            refine <= 1'b0;
            done   <= 1'b1;
          end
        end
      endcase
    end
  end

  // record register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compute_valid     <= 1'b0;
      fill_valid        <= 1'b0;
      kernel_fill_valid <= 1'b0;
    end else begin
      compute_valid     <= (phase == PHASE_RUN);
      fill_valid        <= fill_enable;
      kernel_fill_valid <= kernel_enable;
    end
  end

  always_ff @(posedge clk) begin
    compute_candidate <= entry_candidate;
    compute_half      <= entry_half;
    compute_first     <= current_first_of_set && !entry_half;
    compute_final     <= current_last_of_set && entry_half;
    if (!refine) begin
      compute_offset <= 5'd2 + {1'b0, entry_candidate, 1'b0} + {1'b0, entry_half, 3'b000};
      fill_row       <= {1'b0, fill_group.row, 1'b0} + {1'b0, fill_group.set_azimuth, 1'b0} + 5'd2;
      fill_plane     <= 4'(PLANES * fill_group.plane) + {1'b0, fill_group.set_elevation, 1'b0} + 4'd2;
    end else begin
      compute_offset <= 5'd1 + {1'b0, coarse_range, 1'b0} + {2'b00, entry_candidate} + {1'b0, entry_half, 3'b000};
      fill_row       <= {1'b0, fill_group.row, 1'b0} + {1'b0, coarse_azimuth, 1'b0} + {3'b000, fill_group.set_azimuth[1:0]} + 5'd1;
      fill_plane     <= 4'(PLANES * fill_group.plane) + {1'b0, coarse_elevation, 1'b0} + {2'b00, fill_group.set_elevation} + 4'd1;
    end
    fill_column       <= fill_select;
    kernel_fill_half  <= kernel_half;
    kernel_fill_row   <= kernel_row;
    kernel_fill_plane <= kernel_plane;
  end

endmodule
