// ============================================================================
// ste_tile_gather.sv : region banks, line buffer and lane operands
// ============================================================================
module ste_tile_gather #(
  parameter int LANES = 64
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [7:0]             load_write,
  input  logic [7:0][7:0]        load_address,
  input  logic [7:0][63:0]       load_data,

  input  logic                   fill_valid,
  input  logic [1:0]             fill_column,
  input  logic [4:0]             fill_row,
  input  logic [3:0]             fill_plane,

  input  logic                   compute_valid,
  input  logic [4:0]             compute_offset,

  output logic [LANES*8-1:0]     region_operand
);

  localparam int PLANES = LANES / 16;
  localparam int LINES  = LANES / 8;

  logic [2:0]       fill_base;
  logic [7:0]       bank_used;
  logic [7:0][7:0]  bank_address;

  logic [7:0]       read_enable_q;
  logic [7:0][7:0]  read_address_q;
  logic [63:0]      read_data [8];

  logic             fill_valid_d1;
  logic [1:0]       fill_column_d1;
  logic [2:0]       fill_base_d1;
  logic [3:0]       fill_select_d2;
  logic [2:0]       fill_base_d2;

  logic             compute_valid_d1;
  logic             compute_valid_d2;
  logic [4:0]       compute_offset_d1;
  logic [4:0]       compute_offset_d2;

  logic [63:0]      rotated [LINES];
  logic [63:0]      window [LINES];

  // bank of each group line
  assign fill_base = {fill_plane[2] ^ fill_row[0], fill_plane[1:0]};

  for (genvar bank = 0; bank < 8; bank++) begin : g_address
    logic [2:0] bank_offset;
    logic [4:0] row;
    logic       upper_planes;

    assign bank_offset  = 3'(bank) - fill_base;
    assign row          = fill_row + 5'(bank_offset[2]);
    assign upper_planes = (fill_plane + {2'b00, bank_offset[1:0]}) >= 4'd8;

    if (PLANES == 4) begin : g_four
      assign bank_used[bank] = 1'b1;
    end else begin : g_two
      assign bank_used[bank] = ~bank_offset[1];
    end

    assign bank_address[bank] = {row, upper_planes, fill_column};
  end

  // address register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= fill_valid ? bank_used : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= bank_address;
  end

  // region banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic       bank_enable;
    logic [7:0] address;

    assign bank_enable = load_write[bank] | read_enable_q[bank];
    assign address     = load_write[bank] ? load_address[bank] : read_address_q[bank];

    sram_256x64 u_bank (
      .clk   (clk),
      .ce    (bank_enable),
      .we    (load_write[bank]),
      .addr  (address),
      .wdata (load_data[bank]),
      .rdata (read_data[bank])
    );
  end

  // fill and window controls follow the macro read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_valid_d1    <= 1'b0;
      fill_select_d2   <= '0;
      compute_valid_d1 <= 1'b0;
      compute_valid_d2 <= 1'b0;
    end else begin
      fill_valid_d1    <= fill_valid;
      fill_select_d2   <= fill_valid_d1 ? 4'(1 << fill_column_d1) : 4'h0;
      compute_valid_d1 <= compute_valid;
      compute_valid_d2 <= compute_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    fill_column_d1    <= fill_column;
    fill_base_d1      <= fill_base;
    fill_base_d2      <= fill_base_d1;
    compute_offset_d1 <= compute_offset;
    compute_offset_d2 <= compute_offset_d1;
  end

  // rotation into line order
  for (genvar line = 0; line < LINES; line++) begin : g_rotate
    localparam int AZIMUTH   = line / PLANES;
    localparam int ELEVATION = line % PLANES;

    logic [2:0] source;

    assign source        = fill_base_d2 + 3'(ELEVATION + 4 * AZIMUTH);
    assign rotated[line] = read_data[source];
  end

  // line buffer, one gated column per bank word
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic column_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_select_d2[column]),
      .test_enable (scan_en),
      .gated_clk   (column_clock)
    );

    logic [63:0] word [LINES];

    always_ff @(posedge column_clock) begin
      word <= rotated;
    end
  end

  // funnel per line
  for (genvar line = 0; line < LINES; line++) begin : g_funnel
    ste_tile_funnel u_funnel (
      .line_data ({g_column[3].word[line], g_column[2].word[line], g_column[1].word[line], g_column[0].word[line]}),
      .offset    (compute_offset_d2),
      .window    (window[line])
    );
  end

  // operand register, lane = range + 8 x azimuth + 16 x elevation
  logic operand_clock;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (compute_valid_d2),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    for (int line = 0; line < LINES; line++) begin
      region_operand[64 * ((line / PLANES) + 2 * (line % PLANES)) +: 64] <= window[line];
    end
  end

endmodule
