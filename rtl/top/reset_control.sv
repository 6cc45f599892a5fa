// ============================================================================
// reset_control.sv : reset and power-good synchronizers
// ============================================================================
module reset_control (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic pwr_good,
  input  logic scan_mode,
  output logic core_reset_n,
  output logic ring_reset_n,
  output logic core_pwr_good,
  output logic ring_pwr_good
);

  // Resets
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_n_in  (rst_ring_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Power-good, one synchronizer per domain. Neither is cleared by a reset,
  // because a cleared stage would look like a fall of pwr_good.
  sync_2ff #(
    .WIDTH (1)
  ) u_core_pwr_good_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (pwr_good),
    .q     (core_pwr_good)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_ring_pwr_good_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (pwr_good),
    .q     (ring_pwr_good)
  );

endmodule
