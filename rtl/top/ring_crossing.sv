// ============================================================================
// ring_crossing.sv : synchronizers between the ring and core clocks
// ============================================================================
module ring_crossing (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        core_reset_n,

  // Ring to core
  input  logic        ring_isolation,
  input  logic [2:0]  ring_command,
  output logic        core_isolation,
  output logic        start_command,
  output logic        seed_command,
  output logic        abort_command,

  // Core to ring
  input  logic        core_tile_ready,
  input  logic        core_clamped,
  input  logic        core_busy,
  input  logic        core_seeds_valid,
  input  logic        core_parity,
  input  logic        core_aborted,
  input  logic        core_refused,
  input  logic        core_read_error,
  input  logic        core_write_error,
  input  logic        core_power_fault,
  input  logic [10:0] core_nodes_done,
  output logic        ring_tile_ready,
  output logic        ring_clamped,
  output logic        ring_busy,
  output logic        ring_seeds_valid,
  output logic        ring_parity,
  output logic        ring_aborted,
  output logic        ring_refused,
  output logic        ring_read_error,
  output logic        ring_write_error,
  output logic        ring_power_fault,
  output logic [10:0] ring_nodes_done
);

  // --------------------------------------------------------------------------
  // Ring to core
  // --------------------------------------------------------------------------

  logic [2:0] command_sync;
  logic [2:0] command_previous;
  logic [2:0] command_pulse;

  // Isolation request, a level, not cleared by a core reset
  sync_2ff #(
    .WIDTH (1)
  ) u_isolation_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (ring_isolation),
    .q     (core_isolation)
  );

  // Commands arrive as one clk_ring cycle high, about 20 clk_core cycles
  sync_2ff #(
    .WIDTH (3)
  ) u_command_sync (
    .clk   (clk_core),
    .rst_n (core_reset_n),
    .d     (ring_command),
    .q     (command_sync)
  );

  // Rising edge, one core cycle per command
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      command_previous <= 3'd0;
      command_pulse    <= 3'd0;
    end else begin
      command_previous <= command_sync;
      command_pulse    <= command_sync & ~command_previous;
    end
  end

  assign start_command = command_pulse[0];
  assign seed_command  = command_pulse[1];
  assign abort_command = command_pulse[2];

  // --------------------------------------------------------------------------
  // Core to ring
  // --------------------------------------------------------------------------

  logic [10:0] core_nodes_gray;
  logic [10:0] ring_nodes_gray;
  logic [9:0]  ring_flags;

  // Gray code, so a capture during a step reads the old or the new count
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      core_nodes_gray <= 11'd0;
    end else begin
      core_nodes_gray <= core_nodes_done ^ (core_nodes_done >> 1);
    end
  end

  // Status levels, not cleared by a ring reset
  sync_2ff #(
    .WIDTH (21)
  ) u_status_sync (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     ({core_nodes_gray,
             core_power_fault,
             core_write_error,
             core_read_error,
             core_refused,
             core_aborted,
             core_parity,
             core_seeds_valid,
             core_busy,
             core_clamped,
             core_tile_ready}),
    .q     ({ring_nodes_gray, ring_flags})
  );

  assign ring_tile_ready  = ring_flags[0];
  assign ring_clamped     = ring_flags[1];
  assign ring_busy        = ring_flags[2];
  assign ring_seeds_valid = ring_flags[3];
  assign ring_parity      = ring_flags[4];
  assign ring_aborted     = ring_flags[5];
  assign ring_refused     = ring_flags[6];
  assign ring_read_error  = ring_flags[7];
  assign ring_write_error = ring_flags[8];
  assign ring_power_fault = ring_flags[9];

  // Gray to binary
  for (genvar bit_index = 0; bit_index < 11; bit_index++) begin : g_binary
    assign ring_nodes_done[bit_index] = ^ring_nodes_gray[10:bit_index];
  end

endmodule
