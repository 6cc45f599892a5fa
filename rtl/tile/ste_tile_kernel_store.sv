// ============================================================================
// ste_tile_kernel_store.sv : kernel macros and kernel hold register
// ============================================================================
module ste_tile_kernel_store #(
  parameter int LANES = 64,
  localparam int PLANE_BITS = (LANES == 64) ? 1 : 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [1:0]             load_write,
  input  logic [5:0]             load_address,
  input  logic [255:0]           load_data,

  input  logic                   fill_valid,
  input  logic                   fill_half,
  input  logic [2:0]             fill_row,
  input  logic [PLANE_BITS-1:0]  fill_plane,

  input  logic                   compute_half,

  output logic [LANES*8-1:0]     kernel_operand
);

  localparam int PLANES = LANES / 16;
  localparam int WIDTH  = LANES * 8;

  logic              request_valid_q;
  logic              request_half_q;
  logic [4:0]        request_address_q;

  logic              read_valid_q;
  logic [1:0]        read_enable_q;
  logic [4:0]        read_address_q;
  logic              read_half_q;

  logic              capture_valid_q;
  logic              capture_half_q;

  logic              compute_half_d1;
  logic              compute_half_d2;
  logic              compute_half_d3;

  logic [255:0]      read_data [2];
  logic [WIDTH-1:0]  captured;

  logic [1:0]        read_enable;
  logic [4:0]        request_address;

  // word 16 x (brick plane div 2) + 2 x brick row + range brick, buffer 0 only
  if (PLANES == 4) begin : g_four
    assign request_address = {fill_plane[0], fill_row, fill_half};
    assign read_enable     = {2{request_valid_q}};
    assign captured        = {read_data[1], read_data[0]};
  end else begin : g_two
    logic request_macro_q;
    logic read_macro_q;
    logic capture_macro_q;

    always_ff @(posedge clk) begin
      request_macro_q <= fill_plane[0];
      read_macro_q    <= request_macro_q;
      capture_macro_q <= read_macro_q;
    end

    assign request_address = {fill_plane[1], fill_row, fill_half};
    assign read_enable     = request_valid_q ? {request_macro_q, !request_macro_q} : 2'b00;
    assign captured        = capture_macro_q ? read_data[1] : read_data[0];
  end

  // request stage, then address register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      read_valid_q    <= 1'b0;
      read_enable_q   <= '0;
      capture_valid_q <= 1'b0;
    end else begin
      request_valid_q <= fill_valid;
      read_valid_q    <= request_valid_q;
      read_enable_q   <= read_enable;
      capture_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    request_half_q    <= fill_half;
    request_address_q <= request_address;
    read_address_q    <= request_address_q;
    read_half_q       <= request_half_q;
    capture_half_q    <= read_half_q;
    compute_half_d1   <= compute_half;
    compute_half_d2   <= compute_half_d1;
    compute_half_d3   <= compute_half_d2;
  end

  // kernel macros, brick plane parity
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic       macro_enable;
    logic [5:0] address;

    assign macro_enable = load_write[macro] | read_enable_q[macro];
    assign address      = load_write[macro] ? load_address : {1'b0, read_address_q};

    sram_64x256 u_kernel (
      .clk   (clk),
      .ce    (macro_enable),
      .we    (load_write[macro]),
      .addr  (address),
      .wdata (load_data),
      .rdata (read_data[macro])
    );
  end

  // hold register, one gated half per range brick
  for (genvar half = 0; half < 2; half++) begin : g_hold
    logic hold_clock;
    logic hold_enable;

    assign hold_enable = capture_valid_q & (capture_half_q == half[0]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_enable),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge hold_clock) begin
      word <= captured;
    end
  end

  assign kernel_operand = compute_half_d3 ? g_hold[1].word : g_hold[0].word;

endmodule
