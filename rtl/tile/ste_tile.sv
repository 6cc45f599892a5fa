// ============================================================================
// ste_tile.sv : tracking tile, one node at a time
// ============================================================================
module ste_tile #(
  parameter int LANES = 64
) (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,

  input  logic          node_valid,
  output logic          node_ready,
  input  logic [47:0]   node_seed,

  output logic          rdreq_valid,
  input  logic          rdreq_ready,
  output logic [26:0]   rdreq_addr,
  output logic [1:0]    rdreq_len,
  output logic          rdreq_kernel,
  output logic          rdreq_last,

  input  logic          rd_valid,
  input  logic [255:0]  rd_data,
  input  logic          rd_kernel,
  input  logic          rd_err,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_entry,

  input  logic [26:0]   cfg_cur_base,
  input  logic [26:0]   cfg_prev_base,
  input  logic [10:0]   cfg_size_r,
  input  logic [10:0]   cfg_size_a,
  input  logic [10:0]   cfg_size_e,

  input  logic          ring_in,
  input  logic          ring_shift,
  input  logic          ring_capture,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          ring_update,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          ring_out,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_mode,
  input  logic [11:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]   scan_out
);

  localparam int PLANE_BITS = (LANES == 64) ? 1 : 2;

  // Gray coded, one bit changes per step, for the ring crossing
  typedef enum logic [2:0] {
    TILE_IDLE   = 3'b000,
    TILE_LOAD   = 3'b001,
    TILE_COARSE = 3'b011,
    TILE_REFINE = 3'b111,
    TILE_FIT    = 3'b110,
    TILE_RESULT = 3'b100
  } tile_state_t;

  tile_state_t  state;
  logic         reset_n;

  logic [26:0]  current_base;
  logic [26:0]  previous_base;
  logic [10:0]  size_range;
  logic [10:0]  size_azimuth;
  logic [10:0]  size_elevation;

  logic         node_accepted;
  logic [47:0]  seed;
  logic         res_accepted;

  logic         load_start;
  logic         search_start;
  logic         fit_start;

  logic [15:0]  nodes_done;
  logic [15:0]  nodes_done_next;
  logic [15:0]  nodes_done_gray;
  logic [12:0]  cycle_count;
  logic [12:0]  node_cycles;

  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [7:0][63:0]  bank_data;
  logic [1:0]        kernel_write;
  logic [5:0]        kernel_address;
  logic [255:0]      kernel_data;
  logic              loaded;
  logic              read_error;

  logic              refine;
  logic              search_done;
  logic              compute_valid;
  logic [4:0]        compute_offset;
  logic [2:0]        compute_candidate;
  logic              compute_half;
  logic              compute_first;
  logic              compute_final;
  logic              fill_valid;
  logic [1:0]        fill_column;
  logic [4:0]        fill_row;
  logic [3:0]        fill_plane;
  logic              kernel_fill_valid;
  logic              kernel_fill_half;
  logic [2:0]        kernel_fill_row;
  logic [PLANE_BITS-1:0] kernel_fill_plane;

  logic [LANES*8-1:0] region_operand;
  logic [LANES*8-1:0] kernel_operand;
  logic              final_valid;
  logic [18:0]       final_sum;

  logic              coarse_done;
  logic              refine_done;
  logic [2:0]        coarse_range;
  logic [2:0]        coarse_azimuth;
  logic [1:0]        coarse_elevation;
  logic [1:0]        best_range;
  logic [1:0]        best_azimuth;
  logic [1:0]        best_elevation;
  logic [7:0]        best_sum_high;
  logic [18:0]       cube_sum [27];

  logic              fit_done;
  logic [47:0]       fit_position;
  logic [14:0]       fit_status;
  logic [14:0]       entry_high;
  logic [47:0]       entry_low;

  // port registers
  always_ff @(posedge clk_core) begin
    reset_n        <= rst_core_n;
    current_base   <= cfg_cur_base;
    previous_base  <= cfg_prev_base;
    size_range     <= cfg_size_r;
    size_azimuth   <= cfg_size_a;
    size_elevation <= cfg_size_e;
  end

  assign scan_out = 12'h000;

  // node port, ready while idle
  assign node_accepted = node_valid & node_ready;

  // Only the port reset holds node_ready, so a node is taken at the second edge after release,
  // when the registered reset has already let the node sequence run.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      node_ready <= 1'b0;
    end else begin
      node_ready <= ((state == TILE_IDLE) && !node_accepted) || ((state == TILE_RESULT) && res_accepted);
    end
  end

  always_ff @(posedge clk_core) begin
    if (node_ready) begin
      seed <= node_seed;
    end
  end

  // node sequence
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      state        <= TILE_IDLE;
      load_start   <= 1'b0;
      search_start <= 1'b0;
      fit_start    <= 1'b0;
    end else begin
      load_start   <= 1'b0;
      search_start <= 1'b0;
      fit_start    <= 1'b0;
      case (state)
        TILE_IDLE: begin
          if (node_accepted) begin
            state      <= TILE_LOAD;
            load_start <= 1'b1;
          end
        end
        TILE_LOAD: begin
          if (loaded) begin
            state        <= TILE_COARSE;
            search_start <= 1'b1;
          end
        end
        TILE_COARSE: begin
          if (refine) begin
            state <= TILE_REFINE;
          end
        end
        TILE_REFINE: begin
          if (search_done) begin
            state     <= TILE_FIT;
            fit_start <= 1'b1;
          end
        end
        TILE_FIT: begin
          if (fit_done) begin
            state <= TILE_RESULT;
          end
        end
        default: begin
          if (res_accepted) begin
            state <= TILE_IDLE;
          end
        end
      endcase
    end
  end

  // result port, held until taken
  assign res_accepted = res_valid & res_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !reset_n) begin
      res_valid <= 1'b0;
    end else if ((state == TILE_FIT) && fit_done) begin
      res_valid <= 1'b1;
    end else if (res_accepted) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !reset_n) begin
      entry_high <= '0;
      entry_low  <= '0;
    end else if (fit_done) begin
      entry_high <= fit_status;
      entry_low  <= fit_position;
    end
  end

  // the tile never sets lost
  assign res_entry = {entry_high, 1'b0, entry_low};

  // status for the ring
  assign nodes_done_next = nodes_done + 16'd1;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      nodes_done      <= 16'd0;
      nodes_done_gray <= 16'd0;
      cycle_count     <= 13'd0;
      node_cycles     <= 13'd0;
    end else begin
      if (state == TILE_IDLE) begin
        cycle_count <= 13'd1;
      end else if (cycle_count != 13'h1fff) begin
        cycle_count <= cycle_count + 13'd1;
      end
      if ((state == TILE_RESULT) && res_accepted) begin
        nodes_done      <= nodes_done_next;
        nodes_done_gray <= nodes_done_next ^ (nodes_done_next >> 1);
        node_cycles     <= cycle_count;
      end
    end
  end

  ste_tile_loader u_loader (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .port_reset_n     (rst_core_n),
    .scan_en          (scan_en),
    .start            (load_start),
    .seed             (seed),
    .current_base     (current_base),
    .previous_base    (previous_base),
    .range_bricks     (size_range[10:3]),
    .azimuth_bricks   (size_azimuth[10:1]),
    .elevation_bricks (size_elevation[10:1]),
    .rdreq_valid      (rdreq_valid),
    .rdreq_ready      (rdreq_ready),
    .rdreq_addr       (rdreq_addr),
    .rdreq_len        (rdreq_len),
    .rdreq_kernel     (rdreq_kernel),
    .rdreq_last       (rdreq_last),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_kernel        (rd_kernel),
    .rd_err           (rd_err),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_data        (bank_data),
    .kernel_write     (kernel_write),
    .kernel_address   (kernel_address),
    .kernel_data      (kernel_data),
    .loaded           (loaded),
    .read_error       (read_error)
  );

  ste_tile_search #(
    .LANES (LANES)
  ) u_search (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .start             (search_start),
    .coarse_done       (coarse_done),
    .refine_done       (refine_done),
    .coarse_range      (coarse_range),
    .coarse_azimuth    (coarse_azimuth),
    .coarse_elevation  (coarse_elevation),
    .refine            (refine),
    .done              (search_done),
    .compute_valid     (compute_valid),
    .compute_offset    (compute_offset),
    .compute_candidate (compute_candidate),
    .compute_half      (compute_half),
    .compute_first     (compute_first),
    .compute_final     (compute_final),
    .fill_valid        (fill_valid),
    .fill_column       (fill_column),
    .fill_row          (fill_row),
    .fill_plane        (fill_plane),
    .kernel_fill_valid (kernel_fill_valid),
    .kernel_fill_half  (kernel_fill_half),
    .kernel_fill_row   (kernel_fill_row),
    .kernel_fill_plane (kernel_fill_plane)
  );

  ste_tile_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load_write     (bank_write),
    .load_address   (bank_address),
    .load_data      (bank_data),
    .fill_valid     (fill_valid),
    .fill_column    (fill_column),
    .fill_row       (fill_row),
    .fill_plane     (fill_plane),
    .compute_valid  (compute_valid),
    .compute_offset (compute_offset),
    .region_operand (region_operand)
  );

  ste_tile_kernel_store #(
    .LANES (LANES)
  ) u_kernel_store (
    .clk            (clk_core),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .load_write     (kernel_write),
    .load_address   (kernel_address),
    .load_data      (kernel_data),
    .fill_valid     (kernel_fill_valid),
    .fill_half      (kernel_fill_half),
    .fill_row       (kernel_fill_row),
    .fill_plane     (kernel_fill_plane),
    .compute_half   (compute_half),
    .kernel_operand (kernel_operand)
  );

  ste_tile_sad_array #(
    .LANES (LANES)
  ) u_sad_array (
    .clk               (clk_core),
    .reset_n           (reset_n),
    .region_operand    (region_operand),
    .kernel_operand    (kernel_operand),
    .compute_valid     (compute_valid),
    .compute_candidate (compute_candidate),
    .compute_first     (compute_first),
    .compute_final     (compute_final),
    .final_valid       (final_valid),
    .final_sum         (final_sum)
  );

  ste_tile_compare u_compare (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .start            (search_start),
    .final_valid      (final_valid),
    .final_sum        (final_sum),
    .coarse_done      (coarse_done),
    .refine_done      (refine_done),
    .coarse_range     (coarse_range),
    .coarse_azimuth   (coarse_azimuth),
    .coarse_elevation (coarse_elevation),
    .best_range       (best_range),
    .best_azimuth     (best_azimuth),
    .best_elevation   (best_elevation),
    .best_sum_high    (best_sum_high),
    .cube_sum         (cube_sum)
  );

  ste_tile_fit u_fit (
    .clk              (clk_core),
    .reset_n          (reset_n),
    .start            (fit_start),
    .seed             (seed),
    .size_range       (size_range),
    .size_azimuth     (size_azimuth),
    .size_elevation   (size_elevation),
    .coarse_range     (coarse_range),
    .coarse_azimuth   (coarse_azimuth),
    .coarse_elevation (coarse_elevation),
    .best_range       (best_range),
    .best_azimuth     (best_azimuth),
    .best_elevation   (best_elevation),
    .best_sum_high    (best_sum_high),
    .cube_sum         (cube_sum),
    .read_error       (read_error),
    .done             (fit_done),
    .result_position  (fit_position),
    .result_status    (fit_status)
  );

  ste_tile_ring u_ring (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in         (ring_in),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_out        (ring_out),
    .nodes_done_gray (nodes_done_gray),
    .node_cycles     (node_cycles),
    .tile_state      (state)
  );

endmodule
