// ============================================================================
// ring_segment.sv : top ring segment and tile bypass multiplexers
// ============================================================================
module ring_segment (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,

  // Ring power state
  input  logic        isolation_request,
  input  logic        power_request,
  input  logic        pwr_good,
  input  logic        pwr_armed,
  input  logic        power_fault,
  input  logic        bypass,

  // Core status, synchronized
  input  logic        tile_ready,
  input  logic        clamped,
  input  logic        busy,
  input  logic        seeds_valid,
  input  logic        parity,
  input  logic        aborted,
  input  logic        refused,
  input  logic        read_error,
  input  logic        write_error,
  input  logic [10:0] nodes_done,

  // Tile segments
  input  logic [7:0]  ring_clamp,
  input  logic [7:0]  tile_ring_out,
  output logic [7:0]  tile_ring_in,
  output logic        ring_out,

  // Update stage
  output logic        write_isolation,
  output logic        write_power,
  output logic        write_power_fault,
  output logic [2:0]  command_request,
  output logic [10:0] node_count,
  output logic [10:0] size_r,
  output logic [10:0] size_a,
  output logic [10:0] size_e,
  output logic [26:0] cur_base,
  output logic [26:0] prev_base,
  output logic [26:0] result_base,
  output logic [26:0] seed_base
);

  localparam int WIDTH = 181;

  logic [WIDTH-1:0] shift_stage;
  logic [WIDTH-1:0] capture_value;
  logic [151:0]     configuration;

  // --------------------------------------------------------------------------
  // Capture values
  // --------------------------------------------------------------------------

  assign capture_value[0]       = isolation_request;
  assign capture_value[1]       = power_request;
  assign capture_value[4:2]     = 3'd0;
  assign capture_value[156:5]   = configuration;
  assign capture_value[157]     = pwr_good;
  assign capture_value[158]     = pwr_armed;
  assign capture_value[159]     = power_fault;
  assign capture_value[160]     = tile_ready;
  assign capture_value[161]     = clamped;
  assign capture_value[162]     = bypass;
  assign capture_value[163]     = busy;
  assign capture_value[164]     = seeds_valid;
  assign capture_value[165]     = parity;
  assign capture_value[166]     = aborted;
  assign capture_value[167]     = refused;
  assign capture_value[168]     = read_error;
  assign capture_value[169]     = write_error;
  assign capture_value[180:170] = nodes_done;

  // --------------------------------------------------------------------------
  // Shift stage, bit 0 nearest ring_in
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_stage <= '0;
    end else if (ring_capture) begin
      shift_stage <= capture_value;
    end else if (ring_shift) begin
      shift_stage <= {shift_stage[WIDTH-2:0], ring_in};
    end
  end

  // --------------------------------------------------------------------------
  // Update stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configuration <= '0;
    end else if (ring_update) begin
      configuration <= shift_stage[156:5];
    end
  end

  assign node_count  = configuration[10:0];
  assign size_r      = configuration[21:11];
  assign size_a      = configuration[32:22];
  assign size_e      = configuration[43:33];
  assign cur_base    = configuration[70:44];
  assign prev_base   = configuration[97:71];
  assign result_base = configuration[124:98];
  assign seed_base   = configuration[151:125];

  // Isolation and power requests are held by the power control, which also
  // reads the power_fault bit written back
  assign write_isolation   = shift_stage[0];
  assign write_power       = shift_stage[1];
  assign write_power_fault = shift_stage[159];

  // Commands, one clk_ring cycle each, abort first and start last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_request <= 3'd0;
    end else begin
      command_request[2] <= ring_update & shift_stage[4];
      command_request[1] <= ring_update & shift_stage[3] & ~shift_stage[4];
      command_request[0] <= ring_update & shift_stage[2] & ~shift_stage[3] & ~shift_stage[4];
    end
  end

  // --------------------------------------------------------------------------
  // Tile segments with their bypass multiplexers
  // --------------------------------------------------------------------------

  // While a tile's ring clamp is set and the bypass select has not yet
  // changed, the segment's output comes from a top register that shifts the
  // same data, so the top bits pass a dead tile intact. Only the tile's own
  // status reads 0.
  logic [8:0]       chain;
  logic [7:0][31:0] shadow;
  logic [7:0]       segment_out;

  assign chain[0] = shift_stage[WIDTH-1];

  for (genvar tile = 0; tile < 8; tile++) begin : g_bypass
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow[tile] <= '0;
      end else if (ring_capture) begin
        shadow[tile] <= '0;
      end else if (ring_shift) begin
        shadow[tile] <= {shadow[tile][30:0], chain[tile]};
      end
    end

    assign tile_ring_in[tile] = chain[tile];
    assign segment_out[tile]  = ring_clamp[tile] ? shadow[tile][31] : tile_ring_out[tile];
    assign chain[tile + 1]    = bypass ? chain[tile] : segment_out[tile];
  end

  assign ring_out = chain[8];

endmodule
