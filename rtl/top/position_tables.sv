// ============================================================================
// position_tables.sv : four position table macros and their arbiter
// ============================================================================
module position_tables (
  input  logic         clk,
  input  logic         rst_n,

  // Dispatch read
  input  logic         read_request,
  input  logic [9:0]   read_node,
  input  logic         read_half,
  output logic         read_grant,
  output logic         read_valid,
  output logic [63:0]  read_entry,

  // Result write
  input  logic         write_request,
  input  logic [9:0]   write_node,
  input  logic [127:0] write_word,
  output logic         write_grant,

  // Seed write, four entries of one beat at once
  input  logic         seed_write,
  input  logic [7:0]   seed_word,
  input  logic [3:0]   seed_macros,
  input  logic [255:0] seed_data
);

  // Node n sits in macro n mod 4, word n div 4, so one seed beat of four
  // entries is written in a single cycle.

  logic [3:0]          macro_select;
  logic                write_enable;
  logic [7:0]          address;
  logic [127:0]        result_word;
  logic                seed_select;
  logic [3:0][127:0]   macro_wdata;
  logic [3:0][127:0]   macro_rdata;

  logic                read_issued;
  logic [1:0]          read_issued_macro;
  logic                read_issued_half;
  logic                read_sampled;
  logic [1:0]          read_sampled_macro;
  logic                read_sampled_half;
  logic [127:0]        read_word;

  // --------------------------------------------------------------------------
  // Arbiter: seed write, then result write, then dispatch read
  // --------------------------------------------------------------------------

  assign write_grant = write_request & ~seed_write;
  assign read_grant  = read_request & ~seed_write & ~write_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_select <= 4'd0;
      write_enable <= 1'b0;
      seed_select  <= 1'b0;
    end else if (seed_write) begin
      macro_select <= seed_macros;
      write_enable <= 1'b1;
      seed_select  <= 1'b1;
    end else if (write_grant) begin
      macro_select <= 4'b0001 << write_node[1:0];
      write_enable <= 1'b1;
      seed_select  <= 1'b0;
    end else if (read_grant) begin
      macro_select <= 4'b0001 << read_node[1:0];
      write_enable <= 1'b0;
      seed_select  <= 1'b0;
    end else begin
      macro_select <= 4'd0;
    end
  end

  // Address and data
  always_ff @(posedge clk) begin
    if (seed_write) begin
      address <= seed_word;
    end else if (write_grant) begin
      address <= write_node[9:2];
    end else if (read_grant) begin
      address <= read_node[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      result_word <= write_word;
    end
  end

  // Seed data comes straight from the read data register, held for this cycle
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_wdata[macro] = seed_select ? {2{seed_data[64*macro +: 64]}} : result_word;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  sram_256x128 u_table0 (
    .clk   (clk),
    .ce    (macro_select[0]),
    .we    (write_enable),
    .addr  (address),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_256x128 u_table1 (
    .clk   (clk),
    .ce    (macro_select[1]),
    .we    (write_enable),
    .addr  (address),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  sram_256x128 u_table2 (
    .clk   (clk),
    .ce    (macro_select[2]),
    .we    (write_enable),
    .addr  (address),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  sram_256x128 u_table3 (
    .clk   (clk),
    .ce    (macro_select[3]),
    .we    (write_enable),
    .addr  (address),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Read data, registered one cycle after the macro
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_sampled <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_issued  <= read_grant;
      read_sampled <= read_issued;
      read_valid   <= read_sampled;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_issued_macro <= read_node[1:0];
      read_issued_half  <= read_half;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_sampled_macro <= read_issued_macro;
      read_sampled_half  <= read_issued_half;
    end
  end

  assign read_word = macro_rdata[read_sampled_macro];

  always_ff @(posedge clk) begin
    if (read_sampled) begin
      read_entry <= read_sampled_half ? read_word[127:64] : read_word[63:0];
    end
  end

endmodule
