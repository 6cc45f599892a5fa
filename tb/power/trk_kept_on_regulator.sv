// ============================================================================
// trk_kept_on_regulator.sv : regulator that keeps VDD_TRK on
// ============================================================================
module trk_kept_on_regulator (
  input  logic pwr_req,
  output logic pwr_good
);

  // Delay in ns, written by the testbench
  int rise_delay;

  // VDD_TRK and the time of the pwr_good rise
  logic    vdd_on;
  realtime rise_time;

  int on_time;

  initial begin
    rise_delay = 200;
    vdd_on     = 1'b0;
    rise_time  = 0.0;
    on_time    = 0;
    pwr_good   = 1'b0;
  end

  // Switch on once the request has held for the delay. A cleared request is
  // allowed to leave VDD_TRK on, and this model never switches it off.
  always #1 begin
    if (pwr_req === 1'b1) begin
      on_time = on_time + 1;
    end else begin
      on_time = 0;
    end

    if (!vdd_on && on_time >= rise_delay) begin
      vdd_on    = 1'b1;
      rise_time = $realtime;
    end
    pwr_good = vdd_on;
  end

endmodule
