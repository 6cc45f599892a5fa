// ============================================================================
// power_sequencer.sv : tile clocks, resets and core clamps
// ============================================================================
module power_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pwr_good,
  input  logic       isolation,
  input  logic       flush,
  output logic [7:0] tile_clock_enable,
  output logic [7:0] tile_reset_n,
  output logic [7:0] clamp,
  output logic       tile_mask,
  output logic       tile_mask_next,
  output logic       tile_ready,
  output logic       power_fault
);

  typedef enum logic [2:0] {
    OFF,
    START,
    READY,
    STOP_CLAMP,
    STOP_CLOCK,
    STOP_RESET
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [3:0] start_count;
  logic       run;
  logic       running;
  logic       start_done;
  logic       fault_event;
  logic       clock_on;
  logic       reset_off;

  // Run condition. A power fault holds the tiles off until the ring has set
  // the isolation request, so a short pwr_good dip cannot restart them.
  assign run         = pwr_good & ~isolation & ~power_fault;
  assign running     = (state == START) | (state == READY);
  assign start_done  = (state == START) & run & (start_count == 4'd15);
  assign fault_event = running & ~pwr_good & ~isolation;

  // Outputs for the next cycle
  assign clock_on  = (((state == OFF) | (state == START)) & run) | (state == READY) | (state == STOP_CLAMP);
  assign reset_off = start_done | (state == READY) | (state == STOP_CLAMP) | (state == STOP_CLOCK);

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      OFF: begin
        if (run) begin
          state_next = START;
        end
      end
      START: begin
        if (!run) begin
          state_next = STOP_RESET;
        end else if (start_done) begin
          state_next = READY;
        end
      end
      READY: begin
        if (!run) begin
          state_next = STOP_CLAMP;
        end
      end
      STOP_CLAMP: begin
        state_next = STOP_CLOCK;
      end
      STOP_CLOCK: begin
        state_next = STOP_RESET;
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  // Mask, then clamp, then clock, then reset, on consecutive edges
  assign tile_mask_next = (state != READY) | ~run | flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= OFF;
      start_count       <= 4'd0;
      tile_clock_enable <= 8'd0;
      tile_reset_n      <= 8'd0;
      clamp             <= 8'hFF;
      tile_mask         <= 1'b1;
      tile_ready        <= 1'b0;
      power_fault       <= 1'b0;
    end else begin
      state             <= state_next;
      start_count       <= (state == START) ? start_count + 4'd1 : 4'd0;
      tile_clock_enable <= {8{clock_on}};
      tile_reset_n      <= {8{reset_off & ~flush}};
      clamp             <= {8{state != READY}};
      tile_mask         <= tile_mask_next;
      tile_ready        <= reset_off;
      power_fault       <= (power_fault & ~isolation) | fault_event;
    end
  end

endmodule
