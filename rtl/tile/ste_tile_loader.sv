// ============================================================================
// ste_tile_loader.sv : block centre, read requests and macro writes
// ============================================================================
module ste_tile_loader (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [47:0]       seed,
  input  logic [26:0]       current_base,
  input  logic [26:0]       previous_base,
  input  logic [7:0]        range_bricks,
  input  logic [9:0]        azimuth_bricks,
  input  logic [9:0]        elevation_bricks,

  output logic              rdreq_valid,
  input  logic              rdreq_ready,
  output logic [26:0]       rdreq_addr,
  output logic [1:0]        rdreq_len,
  output logic              rdreq_kernel,
  output logic              rdreq_last,

  input  logic              rd_valid,
  input  logic [255:0]      rd_data,
  input  logic              rd_kernel,
  input  logic              rd_err,

  output logic [7:0]        bank_write,
  output logic [7:0][7:0]   bank_address,
  output logic [7:0][63:0]  bank_data,
  output logic [1:0]        kernel_write,
  output logic [5:0]        kernel_address,
  output logic [255:0]      kernel_data,

  output logic              loaded,
  output logic              read_error
);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_CENTRE,
    LOAD_CLAMP,
    LOAD_ROW,
    LOAD_OFFSET,
    LOAD_START,
    LOAD_REQUEST
  } load_t;

  load_t        state;
  logic [3:0]   count;

  logic [7:0]   row_stride;
  logic [9:0]   plane_width;
  logic [9:0]   plane_count;

  logic [8:0]   centre_range;
  logic [10:0]  centre_azimuth;
  logic [10:0]  centre_elevation;
  logic [7:0]   kernel_range;
  logic [9:0]   kernel_azimuth;
  logic [9:0]   kernel_elevation;

  logic [26:0]  multiplicand;
  logic [8:0]   elevation_bits;
  logic [7:0]   stride_bits;
  logic [19:0]  row_total;
  logic [17:0]  plane_stride;
  logic [26:0]  offset_total;
  logic [18:0]  region_half_delta;

  logic [26:0]  line_address;
  logic [26:0]  region_start;
  logic         request_kernel;
  logic [3:0]   request_inner;
  logic [2:0]   request_outer;
  logic         request_accepted;
  logic         request_wrap;
  logic         request_final;
  logic         request_switch;
  logic [26:0]  request_base;
  logic [26:0]  request_next;

  logic         beat_valid;
  logic         beat_kernel;
  logic         beat_error;
  logic [255:0] beat_data;
  logic         loading;
  logic [6:0]   kernel_count;
  logic [9:0]   region_count;

  assign row_stride  = range_bricks;
  assign plane_width = azimuth_bricks;
  assign plane_count = elevation_bricks;

  // request stepping: kernel elevation fastest, region azimuth fastest
  assign request_accepted = rdreq_valid & rdreq_ready;
  assign request_wrap     = request_kernel ? (request_inner == 4'd3) : (request_inner == 4'd15);
  assign request_final    = !request_kernel && request_wrap && (request_outer == 3'd7);
  assign request_switch   = request_kernel && request_wrap && (request_outer == 3'd7);
  assign request_base     = request_wrap ? line_address : rdreq_addr;
  assign request_next     = request_base + ((request_kernel != request_wrap) ? 27'(plane_stride) : 27'(row_stride));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= LOAD_IDLE;
      count <= 4'd0;
    end else begin
      case (state)
        LOAD_IDLE: begin
          if (start) begin
            state <= LOAD_CENTRE;
          end
        end
        LOAD_CENTRE: begin
          state <= LOAD_CLAMP;
        end
        LOAD_CLAMP: begin
          state <= LOAD_ROW;
          count <= 4'd0;
        end
        LOAD_ROW: begin
          if (count == 4'd9) begin
            state <= LOAD_OFFSET;
            count <= 4'd0;
          end else begin
            count <= count + 4'd1;
          end
        end
        LOAD_OFFSET: begin
          if (count == 4'd8) begin
            state <= LOAD_START;
            count <= 4'd0;
          end else begin
            count <= count + 4'd1;
          end
        end
        LOAD_START: begin
          state <= LOAD_REQUEST;
        end
        default: begin
          if (request_accepted && request_final) begin
            state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // block centre in bricks, clamped so the region stays inside the volume
  always_ff @(posedge clk) begin
    if (state == LOAD_CENTRE) begin
      centre_range     <= 9'((17'(seed[15:0]) + 17'd128) >> 8);
      centre_azimuth   <= 11'((17'(seed[31:16]) + 17'd32) >> 6);
      centre_elevation <= 11'((17'(seed[47:32]) + 17'd32) >> 6);
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_CLAMP) begin
      if (centre_range < 9'd2) begin
        kernel_range <= 8'd1;
      end else if (centre_range > 9'(row_stride) - 9'd2) begin
        kernel_range <= row_stride - 8'd3;
      end else begin
        kernel_range <= 8'(centre_range) - 8'd1;
      end
      if (centre_azimuth < 11'd8) begin
        kernel_azimuth <= 10'd4;
      end else if (centre_azimuth > 11'(plane_width) - 11'd8) begin
        kernel_azimuth <= plane_width - 10'd12;
      end else begin
        kernel_azimuth <= 10'(centre_azimuth) - 10'd4;
      end
      if (centre_elevation < 11'd4) begin
        kernel_elevation <= 10'd2;
      end else if (centre_elevation > 11'(plane_count) - 11'd4) begin
        kernel_elevation <= plane_count - 10'd6;
      end else begin
        kernel_elevation <= 10'(centre_elevation) - 10'd2;
      end
    end
  end

  // shift-and-add products for the kernel start offset and plane stride
  always_ff @(posedge clk) begin
    case (state)
      LOAD_CLAMP: begin
        multiplicand <= 27'(plane_width);
        stride_bits  <= row_stride;
        row_total    <= 20'd0;
        plane_stride <= 18'd0;
        offset_total <= 27'd0;
      end
      LOAD_ROW: begin
        if (count == 4'd0) begin
          elevation_bits <= kernel_elevation[9:1];
          if (kernel_elevation[0]) begin
            row_total <= 20'(multiplicand);
          end
        end else begin
          elevation_bits <= elevation_bits >> 1;
          if (elevation_bits[0]) begin
            row_total <= row_total + 20'(multiplicand);
          end
        end
        if (stride_bits[0]) begin
          plane_stride <= plane_stride + 18'(multiplicand);
        end
        stride_bits  <= stride_bits >> 1;
        multiplicand <= multiplicand << 1;
      end
      LOAD_OFFSET: begin
        if (count == 4'd0) begin
          stride_bits  <= row_stride;
          multiplicand <= 27'(row_total + 20'(kernel_azimuth));
          region_half_delta <= {1'b0, plane_stride} + {10'd0, row_stride, 1'b0};
        end else begin
          if (stride_bits[0]) begin
            offset_total <= offset_total + multiplicand;
          end
          stride_bits  <= stride_bits >> 1;
          multiplicand <= multiplicand << 1;
        end
      end
      default: begin
      end
    endcase
  end

  // request port, held until taken
  always_ff @(posedge clk) begin
    if (!port_reset_n || !reset_n) begin
      rdreq_valid <= 1'b0;
    end else if (state == LOAD_START) begin
      rdreq_valid <= 1'b1;
    end else if (request_accepted && request_final) begin
      rdreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n || !reset_n) begin
      rdreq_addr   <= 27'd0;
      rdreq_len    <= 2'd0;
      rdreq_kernel <= 1'b0;
      rdreq_last   <= 1'b0;
    end else if (state == LOAD_START) begin
      rdreq_addr   <= previous_base + offset_total + 27'(kernel_range);
      rdreq_len    <= 2'd1;
      rdreq_kernel <= 1'b1;
      rdreq_last   <= 1'b0;
    end else if (request_accepted) begin
      rdreq_addr   <= request_switch ? region_start : request_next;
      rdreq_len    <= {!request_kernel || request_switch, 1'b1};
      rdreq_kernel <= request_kernel && !request_switch;
      rdreq_last   <= !request_kernel && (request_outer == 3'd7) && (request_inner == 4'd14);
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD_START) begin
      line_address   <= previous_base + offset_total + 27'(kernel_range);
      region_start   <= current_base + offset_total + 27'(kernel_range) - {7'd0, region_half_delta, 1'b0} - 27'd1;
      request_kernel <= 1'b1;
      request_inner  <= 4'd0;
      request_outer  <= 3'd0;
    end else if (request_accepted) begin
      if (request_switch) begin
        line_address   <= region_start;
        request_kernel <= 1'b0;
        request_inner  <= 4'd0;
        request_outer  <= 3'd0;
      end else if (request_wrap) begin
        line_address  <= request_next;
        request_inner <= 4'd0;
        request_outer <= request_outer + 3'd1;
      end else begin
        request_inner <= request_inner + 4'd1;
      end
    end
  end

  // read data capture
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rd_valid;
    end
  end

  logic beat_clock;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_kernel <= rd_kernel;
    beat_error  <= rd_err;
    beat_data   <= rd_data;
  end

  // beat counts and error flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loading      <= 1'b0;
      loaded       <= 1'b0;
      read_error   <= 1'b0;
      kernel_count <= 7'd0;
      region_count <= 10'd0;
    end else if (start) begin
      loading      <= 1'b1;
      loaded       <= 1'b0;
      read_error   <= 1'b0;
      kernel_count <= 7'd0;
      region_count <= 10'd0;
    end else begin
      loaded <= 1'b0;
      if (loading && beat_valid) begin
        read_error <= read_error | beat_error;
        if (beat_kernel) begin
          kernel_count <= kernel_count + 7'd1;
        end else begin
          region_count <= region_count + 10'd1;
        end
      end
      if (loading && kernel_count[6] && region_count[9]) begin
        loading <= 1'b0;
        loaded  <= 1'b1;
      end
    end
  end

  // region beat: range brick, then azimuth brick, then elevation brick
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [2:0] bank_offset;
    logic       azimuth;
    logic       elevation;

    assign bank_offset        = 3'(bank) - {region_count[7:6], 1'b0};
    assign azimuth            = bank_offset[2];
    assign elevation          = bank_offset[0];
    assign bank_write[bank]   = loading && beat_valid && !beat_kernel && !bank_offset[1];
    assign bank_address[bank] = {region_count[5:2], azimuth, region_count[8], region_count[1:0]};
    assign bank_data[bank]    = beat_data[64 * {elevation, azimuth} +: 64];
  end

  // kernel beat: range brick, then elevation brick, then azimuth brick
  assign kernel_write[0] = loading && beat_valid && beat_kernel && !kernel_count[1];
  assign kernel_write[1] = loading && beat_valid && beat_kernel && kernel_count[1];
  assign kernel_address  = {1'b0, kernel_count[2], kernel_count[5:3], kernel_count[0]};
  assign kernel_data     = beat_data;

endmodule
