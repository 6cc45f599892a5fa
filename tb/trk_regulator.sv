// ============================================================================
// trk_regulator.sv : VDD_TRK regulator model with power-good
// ============================================================================
module trk_regulator (
  input  logic pwr_req,
  output logic pwr_good
);

  // Delays in ns, written by the testbench
  int rise_delay;
  int fall_delay;

  // Forced low while set, for a supply dip with the request still on
  logic dip;

  int on_time;
  int off_time;

  initial begin
    rise_delay = 200;
    fall_delay = 100;
    dip        = 1'b0;
    on_time    = 0;
    off_time   = 0;
    pwr_good   = 1'b0;
  end

  // Power-good follows the request once it has held for the delay
  always #1 begin
    if (pwr_req === 1'b1) begin
      on_time  = on_time + 1;
      off_time = 0;
    end else begin
      off_time = off_time + 1;
      on_time  = 0;
    end

    if (dip) begin
      pwr_good = 1'b0;
    end else if (on_time >= rise_delay) begin
      pwr_good = 1'b1;
    end else if (off_time >= fall_delay) begin
      pwr_good = 1'b0;
    end
  end

endmodule
