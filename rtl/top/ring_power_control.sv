// ============================================================================
// ring_power_control.sv : isolation and power requests, ring clamps, bypass
// ============================================================================
module ring_power_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       update,
  input  logic       write_isolation,
  input  logic       write_power,
  input  logic       write_power_fault,
  input  logic       pwr_good,
  input  logic       tile_ready,
  input  logic       fault_request,
  input  logic       scan_mode,
  output logic       isolation_request,
  output logic       power_request,
  output logic       pwr_req,
  output logic       pwr_armed,
  output logic       power_fault,
  output logic       bypass,
  output logic [7:0] ring_clamp,
  output logic [7:0] tile_ring_reset_n
);

  logic isolation_next;
  logic isolation_write;
  logic fault_kept;
  logic power_accept;
  logic bypass_next;

  // While power_fault is set, only a write that returns power_fault as 1,
  // which needs a capture taken after the fault, may clear isolation. A write
  // prepared from an older capture therefore cannot lose the fault.
  assign fault_kept      = power_fault & ~write_power_fault;
  assign isolation_write = write_isolation | fault_kept;

  // A fault from the core sequencer wins over an update that clears isolation
  assign isolation_next = fault_request | (update ? isolation_write : isolation_request);

  // Power request needs pwr_good seen low since the last accepted request
  assign power_accept = update & write_power & ~power_request & pwr_armed;

  // Bypass select, loaded only at an update
  assign bypass_next = update ? (isolation_next | ~tile_ready) : bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isolation_request <= 1'b1;
      power_request     <= 1'b0;
      pwr_armed         <= 1'b0;
      power_fault       <= 1'b0;
      bypass            <= 1'b1;
      ring_clamp        <= 8'hFF;
      tile_ring_reset_n <= 8'd0;
    end else begin
      isolation_request <= isolation_next;
      if (update) begin
        power_request <= write_power & (power_request | pwr_armed);
      end
      pwr_armed         <= ~pwr_good | (pwr_armed & ~power_accept);
      power_fault       <= fault_request | (power_fault & ~(update & ~isolation_write));
      bypass            <= bypass_next;
      ring_clamp        <= {8{bypass_next | ~tile_ready}};
      tile_ring_reset_n <= {8{~bypass_next}};
    end
  end

  // VDD_TRK stays on through scan test
  assign pwr_req = power_request | scan_mode;

endmodule
