// ============================================================================
// dispatcher.sv : volume control, node dispatch, results and seed load
// ============================================================================
module dispatcher (
  input  logic              clk,
  input  logic              rst_n,

  // Commands and ring configuration
  input  logic              start_command,
  input  logic              seed_command,
  input  logic              abort_command,
  input  logic [10:0]       ring_node_count,
  input  logic [10:0]       ring_size_r,
  input  logic [10:0]       ring_size_a,
  input  logic [10:0]       ring_size_e,
  input  logic [26:0]       ring_cur_base,
  input  logic [26:0]       ring_prev_base,
  input  logic [26:0]       ring_result_base,
  input  logic [26:0]       ring_seed_base,
  input  logic              isolation,
  input  logic              tile_ready,

  // Status
  output logic              busy,
  output logic              seeds_valid,
  output logic              parity,
  output logic              aborted,
  output logic              refused,
  output logic              read_error,
  output logic              write_error,
  output logic [10:0]       nodes_done,

  // Configuration copy
  output logic [26:0]       cfg_cur_base,
  output logic [26:0]       cfg_prev_base,
  output logic [10:0]       cfg_size_r,
  output logic [10:0]       cfg_size_a,
  output logic [10:0]       cfg_size_e,
  output logic [26:0]       cfg_result_base,

  // Power sequencer
  input  logic              tile_mask,
  input  logic              tile_mask_next,
  output logic              flush,

  // Tile node ports
  input  logic [7:0]        node_ready,
  output logic [7:0]        node_valid,
  output logic [47:0]       node_seed,

  // Tile result ports, clamped
  input  logic [7:0]        res_valid,
  input  logic [7:0][63:0]  res_entry,
  output logic [7:0]        res_ready,

  // Position tables
  output logic              table_read_request,
  output logic [9:0]        table_read_node,
  input  logic              table_read_grant,
  input  logic              table_read_valid,
  input  logic [63:0]       table_read_entry,
  output logic              table_write_request,
  output logic [9:0]        table_write_node,
  output logic [127:0]      table_write_word,
  input  logic              table_write_grant,
  output logic              seed_write,
  output logic [7:0]        seed_word,
  output logic [3:0]        seed_macros,

  // AXI manager
  output logic              run_mode,
  output logic              seed_mode,
  output logic              seed_read_valid,
  output logic [26:0]       seed_read_addr,
  output logic [3:0]        seed_read_len,
  input  logic              seed_read_taken,
  input  logic              seed_beat,
  input  logic              beat_error,
  output logic              result_write_valid,
  output logic [9:0]        result_write_node,
  output logic [63:0]       result_write_entry,
  input  logic              result_write_taken,
  input  logic              write_response,
  input  logic              write_response_error,
  input  logic              axi_idle
);

  localparam int STAGGER_CYCLES = 576;
  localparam int ABORT_CYCLES   = 20;
  localparam int LOST_BIT       = 48;

  typedef enum logic [1:0] {
    IDLE,
    SEED,
    RUN,
    ABORT
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [10:0] node_count;
  logic [26:0] seed_base;

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic count_ok;
  logic size_r_ok;
  logic size_a_ok;
  logic size_e_ok;
  logic tiles_run;
  logic start_accept;
  logic seed_accept;
  logic command_accept;
  logic command_refused;
  logic abort_take;
  logic leave_run;
  logic volume_finish;
  logic seed_finish;
  logic abort_finish;
  logic [4:0] abort_count;

  assign count_ok  = (ring_node_count != 11'd0) & (ring_node_count <= 11'd1024);
  assign size_r_ok = (ring_size_r[2:0] == 3'd0) & (ring_size_r >= 11'd32) & (ring_size_r <= 11'd2040);
  assign size_a_ok = ~ring_size_a[0] & (ring_size_a >= 11'd32) & (ring_size_a <= 11'd2046);
  assign size_e_ok = ~ring_size_e[0] & (ring_size_e >= 11'd16) & (ring_size_e <= 11'd2046);
  assign tiles_run = tile_ready & ~isolation & ~tile_mask;

  assign start_accept    = start_command & ~busy & seeds_valid & tiles_run & count_ok & size_r_ok & size_a_ok & size_e_ok;
  assign seed_accept     = seed_command & ~busy & count_ok;
  assign command_accept  = start_accept | seed_accept;
  assign command_refused = (start_command & ~start_accept) | (seed_command & ~seed_accept);
  assign abort_take      = (abort_command & (run_mode | seed_mode)) | leave_run;
  assign leave_run       = run_mode & tile_mask;

  // ==========================================================================
  // Volume state
  // ==========================================================================

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_accept) begin
          state_next = RUN;
        end else if (seed_accept) begin
          state_next = SEED;
        end
      end
      SEED: begin
        if (abort_take) begin
          state_next = ABORT;
        end else if (seed_finish) begin
          state_next = IDLE;
        end
      end
      RUN: begin
        if (abort_take) begin
          state_next = ABORT;
        end else if (volume_finish) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (abort_finish) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      busy      <= 1'b0;
      run_mode  <= 1'b0;
      seed_mode <= 1'b0;
      flush     <= 1'b0;
    end else begin
      state     <= state_next;
      busy      <= state_next != IDLE;
      run_mode  <= state_next == RUN;
      seed_mode <= state_next == SEED;
      flush     <= state_next == ABORT;
    end
  end

  // Abort drains for at least 16 cycles of tile reset and until the AXI
  // manager has nothing outstanding
  always_ff @(posedge clk) begin
    if (!rst_n || state != ABORT) begin
      abort_count <= 5'd0;
    end else if (abort_count != 5'(ABORT_CYCLES)) begin
      abort_count <= abort_count + 5'd1;
    end
  end

  assign abort_finish = (abort_count == 5'(ABORT_CYCLES)) & axi_idle;

  // Configuration copy, taken at an accepted command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_count      <= 11'd0;
      cfg_size_r      <= 11'd0;
      cfg_size_a      <= 11'd0;
      cfg_size_e      <= 11'd0;
      cfg_cur_base    <= 27'd0;
      cfg_prev_base   <= 27'd0;
      cfg_result_base <= 27'd0;
      seed_base       <= 27'd0;
    end else if (command_accept) begin
      node_count      <= ring_node_count;
      cfg_size_r      <= ring_size_r;
      cfg_size_a      <= ring_size_a;
      cfg_size_e      <= ring_size_e;
      cfg_cur_base    <= ring_cur_base;
      cfg_prev_base   <= ring_prev_base;
      cfg_result_base <= ring_result_base;
      seed_base       <= ring_seed_base;
    end
  end

  // Status flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seeds_valid <= 1'b0;
      parity      <= 1'b0;
      aborted     <= 1'b0;
      refused     <= 1'b0;
      read_error  <= 1'b0;
      write_error <= 1'b0;
      nodes_done  <= 11'd0;
    end else if (command_accept) begin
      seeds_valid <= seeds_valid & ~seed_accept;
      aborted     <= 1'b0;
      refused     <= 1'b0;
      read_error  <= 1'b0;
      write_error <= 1'b0;
      nodes_done  <= 11'd0;
    end else begin
      if (seed_finish && state_next == IDLE) begin
        seeds_valid <= ~read_error & ~beat_error;
        parity      <= 1'b0;
      end
      if (volume_finish && state_next == IDLE) begin
        parity <= ~parity;
      end
      aborted     <= aborted | abort_take;
      refused     <= refused | command_refused;
      read_error  <= read_error | beat_error;
      write_error <= write_error | write_response_error;
      if (write_response && run_mode) begin
        nodes_done <= nodes_done + 11'd1;
      end
    end
  end

  assign volume_finish = run_mode & (nodes_done == node_count);

  // ==========================================================================
  // Seed load
  // ==========================================================================

  logic [8:0] seed_total;
  logic [8:0] seed_issued;
  logic [8:0] seed_arrived;
  logic [8:0] seed_remaining;

  // Bursts of 16 beats, the last one shorter
  assign seed_read_valid = seed_mode & (seed_remaining != 9'd0);
  assign seed_read_addr  = seed_base + {18'd0, seed_issued};
  assign seed_read_len   = (seed_remaining > 9'd16) ? 4'd15 : 4'(seed_remaining - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_total     <= 9'd0;
      seed_remaining <= 9'd0;
      seed_issued    <= 9'd0;
      seed_arrived   <= 9'd0;
    end else if (seed_accept) begin
      seed_total     <= 9'((ring_node_count + 11'd3) >> 2);
      seed_remaining <= 9'((ring_node_count + 11'd3) >> 2);
      seed_issued    <= 9'd0;
      seed_arrived   <= 9'd0;
    end else if (seed_mode) begin
      if (seed_read_taken) begin
        seed_issued    <= seed_issued + {5'd0, seed_read_len} + 9'd1;
        seed_remaining <= seed_remaining - {5'd0, seed_read_len} - 9'd1;
      end
      if (seed_beat) begin
        seed_arrived <= seed_arrived + 9'd1;
      end
    end
  end

  // Each beat writes its four entries at once, the last beat only below N
  assign seed_write = seed_beat;
  assign seed_word  = seed_arrived[7:0];

  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      seed_macros[entry] = {seed_arrived, 2'(entry)} < node_count;
    end
  end

  assign seed_finish = seed_beat & (seed_arrived + 9'd1 == seed_total);

  // ==========================================================================
  // Seed fetch
  // ==========================================================================

  logic [10:0] fetch_node;
  logic        fetch_wait;
  logic        candidate_valid;
  logic [9:0]  candidate_node;
  logic [63:0] candidate_entry;
  logic        candidate_lost;
  logic        candidate_outside;

  assign table_read_request = run_mode & ~candidate_valid & ~fetch_wait & (fetch_node != node_count);
  assign table_read_node    = fetch_node[9:0];

  // Lost, or at or beyond the volume on any axis
  assign candidate_outside = table_read_entry[LOST_BIT]
                           | (table_read_entry[15:0] >= {cfg_size_r, 5'd0})
                           | (table_read_entry[31:16] >= {cfg_size_a, 5'd0})
                           | (table_read_entry[47:32] >= {cfg_size_e, 5'd0});

  // ==========================================================================
  // Dispatch records, one per tile
  // ==========================================================================

  logic [7:0]       record_valid;
  logic [7:0][9:0]  record_node;
  logic [7:0][63:0] record_seed;
  logic [7:0]       node_ready_seen;
  logic [7:0]       node_valid_seen;
  logic [7:0]       eligible;
  logic [7:0]       free;
  logic [2:0]       free_index;
  logic             offer;
  logic             offer_pulse;
  logic             offer_check;
  logic [2:0]       offer_tile;
  logic             offer_taken;
  logic [9:0]       stagger_count;
  logic [2:0]       stagger_tile;

  // Node port captures right behind the clamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_ready_seen <= 8'd0;
      node_valid_seen <= 8'd0;
    end else begin
      node_ready_seen <= node_ready;
      node_valid_seen <= node_valid;
    end
  end

  // Tile k starts 576 k cycles after the volume start
  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      stagger_count <= 10'd0;
      stagger_tile  <= 3'd0;
    end else if (run_mode && stagger_tile != 3'd7) begin
      if (stagger_count == 10'(STAGGER_CYCLES - 1)) begin
        stagger_count <= 10'd0;
        stagger_tile  <= stagger_tile + 3'd1;
      end else begin
        stagger_count <= stagger_count + 10'd1;
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      eligible[tile] = 3'(tile) <= stagger_tile;
    end
  end

  assign free = ~record_valid & node_ready_seen & eligible & {8{~tile_mask & ~offer_pulse & ~offer_check}};

  always_comb begin
    free_index = 3'd0;
    for (int tile = 7; tile >= 0; tile--) begin
      if (free[tile]) begin
        free_index = 3'(tile);
      end
    end
  end

  // A node is offered for one cycle to an idle tile, whose ready stays high
  // until it takes a node. The transfer is seen one cycle later.
  assign offer       = run_mode & candidate_valid & ~candidate_lost & (|free);
  assign offer_taken = offer_check & node_valid_seen[offer_tile] & node_ready_seen[offer_tile] & ~tile_mask;

  always_ff @(posedge clk) begin
    if (!rst_n || !run_mode) begin
      node_valid  <= 8'd0;
      offer_pulse <= 1'b0;
      offer_check <= 1'b0;
      offer_tile  <= 3'd0;
    end else begin
      node_valid  <= (offer & ~tile_mask_next) ? (8'd1 << free_index) : 8'd0;
      offer_pulse <= offer;
      offer_check <= offer_pulse;
      if (offer) begin
        offer_tile <= free_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (offer) begin
      node_seed <= candidate_entry[47:0];
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic [7:0]       result_valid_seen;
  logic [7:0][63:0] result_entry_seen;
  logic [7:0]       result_ready_seen;
  logic [7:0]       result_pending;
  logic [7:0]       result_taken;
  logic [2:0]       pending_index;
  logic             writer_valid;
  logic             writer_table_done;
  logic [9:0]       writer_node;
  logic [63:0]      writer_entry;
  logic [63:0]      writer_seed;
  logic             writer_from_tile;
  logic             writer_from_candidate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_seen <= 8'd0;
      result_ready_seen <= 8'd0;
    end else begin
      result_valid_seen <= res_valid;
      result_ready_seen <= res_ready;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_result
    always_ff @(posedge clk) begin
      if (res_ready[tile]) begin
        result_entry_seen[tile] <= res_entry[tile];
      end
    end
  end

  // Ready is a one-cycle pulse while the result waits, so a held valid
  // transfers exactly once
  always_ff @(posedge clk) begin
    if (!rst_n || !run_mode) begin
      res_ready <= 8'd0;
    end else begin
      res_ready <= result_valid_seen & record_valid & ~result_pending & ~res_ready & ~result_ready_seen & {8{~tile_mask & ~tile_mask_next}};
    end
  end

  assign result_taken = result_valid_seen & result_ready_seen & {8{~tile_mask}};

  always_comb begin
    pending_index = 3'd0;
    for (int tile = 7; tile >= 0; tile--) begin
      if (result_pending[tile]) begin
        pending_index = 3'(tile);
      end
    end
  end

  // Writer takes a tile result first, else a seed that is not dispatched
  assign writer_from_tile      = run_mode & ~writer_valid & (|result_pending);
  assign writer_from_candidate = run_mode & ~writer_valid & ~(|result_pending) & candidate_valid & candidate_lost;

  // Loaded while the writer is free, so the enable is a single register
  always_ff @(posedge clk) begin
    if (!writer_valid) begin
      if (|result_pending) begin
        writer_node  <= record_node[pending_index];
        writer_entry <= result_entry_seen[pending_index];
        writer_seed  <= record_seed[pending_index];
      end else begin
        writer_node  <= candidate_node;
        writer_entry <= candidate_entry | (64'd1 << LOST_BIT);
        writer_seed  <= candidate_entry;
      end
    end
  end

  // Table word first, then the AXI write, whose response completes the node
  always_ff @(posedge clk) begin
    if (!rst_n || !run_mode) begin
      writer_valid      <= 1'b0;
      writer_table_done <= 1'b0;
    end else if (writer_from_tile || writer_from_candidate) begin
      writer_valid      <= 1'b1;
      writer_table_done <= 1'b0;
    end else if (table_write_grant) begin
      writer_table_done <= 1'b1;
    end else if (result_write_taken) begin
      writer_valid      <= 1'b0;
      writer_table_done <= 1'b0;
    end
  end

  assign table_write_request = writer_valid & ~writer_table_done;
  assign table_write_node    = writer_node;
  assign table_write_word    = parity ? {writer_seed, writer_entry} : {writer_entry, writer_seed};

  assign result_write_valid = writer_valid & writer_table_done;
  assign result_write_node  = writer_node;
  assign result_write_entry = writer_entry;

  // ==========================================================================
  // Candidate and record state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || !run_mode) begin
      fetch_wait      <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_lost  <= 1'b0;
      record_valid    <= 8'd0;
      result_pending  <= 8'd0;
    end else begin
      if (table_read_grant) begin
        fetch_wait <= 1'b1;
      end else if (table_read_valid && fetch_wait) begin
        fetch_wait <= 1'b0;
      end
      if (table_read_valid && fetch_wait) begin
        candidate_valid <= 1'b1;
        candidate_lost  <= candidate_outside;
      end else if (offer_taken || writer_from_candidate) begin
        candidate_valid <= 1'b0;
      end
      for (int tile = 0; tile < 8; tile++) begin
        if (offer_taken && offer_tile == 3'(tile)) begin
          record_valid[tile] <= 1'b1;
        end else if (writer_from_tile && pending_index == 3'(tile)) begin
          record_valid[tile] <= 1'b0;
        end
        if (result_taken[tile] && record_valid[tile]) begin
          result_pending[tile] <= 1'b1;
        end else if (writer_from_tile && pending_index == 3'(tile)) begin
          result_pending[tile] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_accept) begin
      fetch_node <= 11'd0;
    end else if (run_mode && table_read_valid && fetch_wait) begin
      fetch_node <= fetch_node + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read_valid && fetch_wait) begin
      candidate_node  <= fetch_node[9:0];
      candidate_entry <= table_read_entry;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_record
    always_ff @(posedge clk) begin
      if (offer_taken && offer_tile == 3'(tile)) begin
        record_node[tile] <= candidate_node;
        record_seed[tile] <= candidate_entry;
      end
    end
  end

endmodule
