// ============================================================================
// axi_manager.sv : AXI4 manager for tile loads, seeds and results
// ============================================================================
module axi_manager (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_pin_n,

  // Write address, data and response
  output logic [3:0]        axi_awid,
  output logic [31:0]       axi_awaddr,
  output logic [7:0]        axi_awlen,
  output logic [2:0]        axi_awsize,
  output logic [1:0]        axi_awburst,
  output logic              axi_awvalid,
  input  logic              axi_awready,
  output logic [255:0]      axi_wdata,
  output logic [31:0]       axi_wstrb,
  output logic              axi_wlast,
  output logic              axi_wvalid,
  input  logic              axi_wready,
  input  logic [1:0]        axi_bresp,
  input  logic              axi_bvalid,
  output logic              axi_bready,

  // Read address and data
  output logic [3:0]        axi_arid,
  output logic [31:0]       axi_araddr,
  output logic [7:0]        axi_arlen,
  output logic [2:0]        axi_arsize,
  output logic [1:0]        axi_arburst,
  output logic              axi_arvalid,
  input  logic              axi_arready,
  input  logic [3:0]        axi_rid,
  input  logic [255:0]      axi_rdata,
  input  logic [1:0]        axi_rresp,
  input  logic              axi_rlast,
  input  logic              axi_rvalid,
  output logic              axi_rready,

  // Tile read requests, clamped
  input  logic [7:0]        rdreq_valid,
  input  logic [7:0][26:0]  rdreq_addr,
  input  logic [7:0][1:0]   rdreq_len,
  input  logic [7:0]        rdreq_kernel,
  input  logic [7:0]        rdreq_last,
  output logic [7:0]        rdreq_ready,

  // Tile read data
  output logic [7:0]        rd_valid,
  output logic [255:0]      rd_data,
  output logic              rd_kernel,
  output logic              rd_err,

  // Control
  input  logic              tile_mask,
  input  logic              tile_mask_next,
  input  logic              run_mode,
  input  logic              seed_mode,
  input  logic [26:0]       result_base,

  // Seed reads
  input  logic              seed_read_valid,
  input  logic [26:0]       seed_read_addr,
  input  logic [3:0]        seed_read_len,
  output logic              seed_read_taken,
  output logic              seed_beat,
  output logic              beat_error,

  // Result writes
  input  logic              result_write_valid,
  input  logic [9:0]        result_write_node,
  input  logic [63:0]       result_write_entry,
  output logic              result_write_taken,
  output logic              write_response,
  output logic              write_response_error,

  output logic              idle
);

  localparam int READ_LIMIT  = 64;
  localparam int WRITE_LIMIT = 8;
  localparam int QUEUE_DEPTH = 4;

  logic active;

  assign active = run_mode | seed_mode;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic         beat_valid;
  logic [3:0]   beat_id;
  logic [255:0] beat_data;
  logic [1:0]   beat_resp;
  logic         beat_last;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_id   <= axi_rid;
    beat_data <= axi_rdata;
    beat_resp <= axi_rresp;
    beat_last <= axi_rlast;
  end

  assign beat_error = beat_valid & (beat_resp != 2'b00);
  assign seed_beat  = beat_valid & seed_mode;

  // Tile-facing registers. Beats that arrive while no volume runs are
  // dropped here, which discards the data of an aborted load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 8'd0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        rd_valid[tile] <= beat_valid & run_mode & (beat_id[2:0] == 3'(tile)) & ~tile_mask_next;
      end
    end
  end

  // Loaded every cycle, so the valid has no fanout to the data bits
  always_ff @(posedge clk) begin
    rd_data   <= beat_data;
    rd_kernel <= beat_id[3];
    rd_err    <= beat_resp != 2'b00;
  end


  // ==========================================================================
  // Tile read requests
  // ==========================================================================

  logic [7:0]       request_valid;
  logic [7:0]       request_ready_seen;
  logic [7:0][30:0] request_payload;
  logic [7:0]       request_taken;

  // Capture registers right behind the clamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid      <= 8'd0;
      request_ready_seen <= 8'd0;
    end else begin
      request_valid      <= rdreq_valid;
      request_ready_seen <= rdreq_ready;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_request
    always_ff @(posedge clk) begin
      if (rdreq_ready[tile]) begin
        request_payload[tile] <= {rdreq_last[tile], rdreq_kernel[tile], rdreq_len[tile], rdreq_addr[tile]};
      end
    end
  end

  // A transfer took place at the capture edge
  assign request_taken = request_valid & request_ready_seen & {8{run_mode & ~tile_mask}};

  // --------------------------------------------------------------------------
  // Load order: one tile owns the channel from its first request to its last
  // --------------------------------------------------------------------------

  logic [7:0]      waiting;
  logic [7:0]      arrival;
  logic [7:0]      oldest;
  logic [7:0][7:0] older;
  logic            owner_valid;
  logic [2:0]      owner;
  logic [2:0]      oldest_index;
  logic            owner_done;
  logic            owner_switch;

  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      arrival[tile] = request_valid[tile] & ~waiting[tile] & ~(owner_valid & (owner == 3'(tile))) & run_mode & ~tile_mask;
    end
  end

  // The oldest waiting tile has no older waiting tile
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      oldest[tile] = waiting[tile];
      for (int other = 0; other < 8; other++) begin
        if (other != tile && waiting[other] && older[other][tile]) begin
          oldest[tile] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    oldest_index = 3'd0;
    for (int tile = 7; tile >= 0; tile--) begin
      if (oldest[tile]) begin
        oldest_index = 3'(tile);
      end
    end
  end

  assign owner_done   = owner_valid & request_taken[owner] & request_payload[owner][30];
  assign owner_switch = (~owner_valid | owner_done) & (|waiting);

  always_ff @(posedge clk) begin
    if (!rst_n || !run_mode) begin
      waiting     <= 8'd0;
      owner_valid <= 1'b0;
      owner       <= 3'd0;
    end else begin
      waiting <= (waiting | arrival) & ~(owner_switch ? oldest : 8'd0);
      if (owner_switch) begin
        owner_valid <= 1'b1;
        owner       <= oldest_index;
      end else if (owner_done) begin
        owner_valid <= 1'b0;
      end
    end
  end

  // Arrival order, the lower tile first on a tie
  always_ff @(posedge clk) begin
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        if (first != second) begin
          if (arrival[second]) begin
            older[first][second] <= waiting[first] | (arrival[first] & (first < second));
          end else if (arrival[first]) begin
            older[first][second] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------

  logic [QUEUE_DEPTH-1:0][32:0] queue_entry;
  logic [1:0]                   queue_write;
  logic [1:0]                   queue_read;
  logic [2:0]                   queue_count;
  logic [2:0]                   queue_count_next;
  logic                         queue_push;
  logic                         queue_pop;
  logic [32:0]                  queue_push_entry;
  logic                         queue_room;
  logic                         head_valid;
  logic                         head_free;

  // Entry {tile, kernel, len, addr}
  always_comb begin
    queue_push_entry = 33'd0;
    for (int tile = 0; tile < 8; tile++) begin
      if (request_taken[tile]) begin
        queue_push_entry = {3'(tile), request_payload[tile][29:0]};
      end
    end
  end

  assign queue_push       = |request_taken;
  assign queue_pop        = head_free & (queue_count != 3'd0) & run_mode;
  assign queue_count_next = queue_count + 3'(queue_push) - 3'(queue_pop);

  // Room for a transfer at the next edge and one more at the edge after
  assign queue_room = ({1'b0, queue_count_next} + 4'(|rdreq_ready) + 4'd1) <= 4'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || !run_mode) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      queue_write <= queue_write + 2'(queue_push);
      queue_read  <= queue_read + 2'(queue_pop);
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= queue_push_entry;
    end
  end

  // Ready only for the owner, from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdreq_ready <= 8'd0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        rdreq_ready[tile] <= run_mode & ~tile_mask_next & owner_valid & (owner == 3'(tile)) & ~owner_done & queue_room;
      end
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================

  logic [3:0]       head_id;
  logic [26:0]      head_addr;
  logic [3:0]       head_len;
  logic [6:0]       head_space;
  logic [3:0]       head_burst_len;
  logic             head_crosses;
  logic             ar_load;
  logic             ar_drop;
  logic             address_free;
  logic [34:0]      head_entry;
  logic             arvalid;
  logic [34:0]      address_entry;
  logic             skid_valid;
  logic [34:0]      skid_entry;
  logic [6:0]       reads_outstanding;
  logic [32:0]      queue_head;

  assign queue_head = queue_entry[queue_read];

  // Beats left before the 4 KB boundary, less one
  assign head_space     = 7'd127 - head_addr[6:0];
  assign head_crosses   = {3'd0, head_len} > head_space;
  assign head_burst_len = head_crosses ? head_space[3:0] : head_len;

  assign ar_load         = ~skid_valid & head_valid & (reads_outstanding < 7'(READ_LIMIT)) & active;
  assign head_free       = ~head_valid | (ar_load & ~head_crosses);
  assign seed_read_taken = head_free & seed_mode & seed_read_valid;

  // Head of the read requests, split at a 4 KB boundary
  always_ff @(posedge clk) begin
    if (!rst_n || !active) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= queue_pop | seed_read_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_id   <= {queue_head[29], queue_head[32:30]};
      head_addr <= queue_head[26:0];
      head_len  <= {2'd0, queue_head[28:27]};
    end else if (seed_read_taken) begin
      head_id   <= 4'd0;
      head_addr <= seed_read_addr;
      head_len  <= seed_read_len;
    end else if (ar_load && head_crosses) begin
      head_addr <= {head_addr[26:7] + 20'd1, 7'd0};
      head_len  <= head_len - 4'(head_space) - 4'd1;
    end
  end

  // Address channel register at the pins, with a skid register behind it, so
  // that a burst can follow every transfer while the head sees only the skid
  // register's state. At an abort the skid entry, not yet on the pins, is
  // dropped, because no new transaction may start.
  assign head_entry   = {head_id, head_burst_len, head_addr};
  assign address_free = ~arvalid | axi_arready;
  assign ar_drop      = ~active & skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid       <= 1'b0;
      address_entry <= 35'd0;
      skid_valid    <= 1'b0;
      skid_entry    <= 35'd0;
    end else if (address_free) begin
      arvalid    <= (skid_valid & active) | ar_load;
      skid_valid <= 1'b0;
      if (skid_valid) begin
        address_entry <= skid_entry;
      end else if (ar_load) begin
        address_entry <= head_entry;
      end
    end else if (ar_load) begin
      skid_valid    <= 1'b1;
      skid_entry    <= head_entry;
    end else if (ar_drop) begin
      skid_valid    <= 1'b0;
    end
  end

  // Outstanding bursts, counted from the load of the address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= 7'd0;
    end else begin
      reads_outstanding <= reads_outstanding + 7'(ar_load) - 7'(beat_valid & beat_last) - 7'(ar_drop);
    end
  end

  assign axi_arid    = address_entry[34:31];
  assign axi_araddr  = {address_entry[26:0], 5'd0};
  assign axi_arlen   = {4'd0, address_entry[30:27]};
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  // ==========================================================================
  // Result writes
  // ==========================================================================

  logic        aw_load;
  logic        awvalid;
  logic        wvalid;
  logic [26:0] awaddr_beat;
  logic [1:0]  awaddr_lane;
  logic [255:0] write_data;
  logic [31:0]  write_strobe;
  logic [3:0]  writes_outstanding;
  logic        response_valid;
  logic [1:0]  response_code;

  assign aw_load            = ~awvalid & ~wvalid & result_write_valid & run_mode & (writes_outstanding < 4'(WRITE_LIMIT));
  assign result_write_taken = aw_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid     <= 1'b0;
      wvalid      <= 1'b0;
      awaddr_beat <= 27'd0;
      awaddr_lane <= 2'd0;
      write_strobe <= 32'd0;
    end else begin
      if (awvalid) begin
        awvalid <= ~axi_awready;
      end else begin
        awvalid <= aw_load;
      end
      // Data follows the address transfer
      if (wvalid) begin
        wvalid <= ~axi_wready;
      end else begin
        wvalid <= awvalid & axi_awready;
      end
      if (aw_load) begin
        awaddr_beat <= result_base + {19'd0, result_write_node[9:2]};
        awaddr_lane <= result_write_node[1:0];
        write_strobe <= 32'hFF << {result_write_node[1:0], 3'd0};
      end
    end
  end

  // Entry in its lane, zero elsewhere
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_data <= 256'd0;
    end else if (aw_load) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_data[64*lane +: 64] <= (result_write_node[1:0] == 2'(lane)) ? result_write_entry : 64'd0;
      end
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_code  <= 2'd0;
    end else begin
      response_valid <= axi_bvalid;
      response_code  <= axi_bresp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writes_outstanding <= 4'd0;
    end else begin
      writes_outstanding <= writes_outstanding + 4'(aw_load) - 4'(response_valid);
    end
  end

  assign write_response       = response_valid;
  assign write_response_error = response_valid & (response_code != 2'b00);

  assign axi_awid    = 4'd0;
  assign axi_awaddr  = {awaddr_beat, awaddr_lane, 3'd0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd3;
  assign axi_awburst = 2'b01;

  assign axi_wdata   = write_data;
  assign axi_wstrb   = write_strobe;

  // ==========================================================================
  // Handshake outputs, low from the asynchronous assertion of the reset pin
  // ==========================================================================

  // The ready outputs follow the synchronized reset itself, so they are high
  // from the edge at which reset ends
  assign axi_arvalid = arvalid & rst_pin_n;
  assign axi_rready  = rst_n & rst_pin_n;
  assign axi_awvalid = awvalid & rst_pin_n;
  assign axi_wvalid  = wvalid & rst_pin_n;
  assign axi_wlast   = wvalid & rst_pin_n;
  assign axi_bready  = rst_n & rst_pin_n;

  assign idle = (reads_outstanding == 7'd0) & ~arvalid & ~skid_valid & ~awvalid & ~wvalid & (writes_outstanding == 4'd0);

endmodule
