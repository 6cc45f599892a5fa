// ============================================================================
// trk_axi_memory.sv : AXI4 subordinate memory model with protocol checks
// ============================================================================
module trk_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  // Sizes
  localparam int DEPTH_BITS    = 14;
  localparam int DEPTH         = 1 << DEPTH_BITS;
  localparam int QUEUE_DEPTH   = 64;
  localparam int READ_CAPACITY = 64;
  localparam int WRITE_DEPTH   = 16;
  localparam int ERROR_SLOTS   = 16;
  localparam int MESSAGE_LIMIT = 20;

  // Storage, one 256-bit beat per word, kept through reset
  logic [255:0] storage [DEPTH];

  // Settings, written by the testbench
  logic [26:0] base;
  int unsigned read_latency_min;
  int unsigned read_latency_max;
  int unsigned write_latency_min;
  int unsigned write_latency_max;
  int unsigned ready_percent;
  logic        interleave;
  logic [26:0] read_error_beat  [ERROR_SLOTS];
  int          read_error_count;
  logic [28:0] write_error_word [ERROR_SLOTS];
  int          write_error_count;

  // Statistics and results
  int          errors;
  longint      cycle;
  int          outstanding;
  int          max_outstanding;
  int          read_bursts;
  int          read_beats;
  int          write_count;
  int          write_error_responses;
  int          read_error_responses;
  int          writes_outstanding;

  // Read queues, one per ID
  logic [26:0] read_queue_beat [16][QUEUE_DEPTH];
  logic [7:0]  read_queue_len  [16][QUEUE_DEPTH];
  longint      read_queue_due  [16][QUEUE_DEPTH];
  int          read_head       [16];
  int          read_count      [16];
  longint      read_last_due   [16];

  // Beats sent of each ID's oldest burst, and the ID sending now
  logic [7:0]  read_offset [16];
  logic        read_active;
  logic [3:0]  read_active_id;

  // Write address and data queues
  logic [31:0]  write_queue_addr [WRITE_DEPTH];
  logic [3:0]   write_queue_id   [WRITE_DEPTH];
  int           write_addr_head;
  int           write_addr_count;
  logic [255:0] write_queue_data [WRITE_DEPTH];
  logic [31:0]  write_queue_strb [WRITE_DEPTH];
  int           write_data_head;
  int           write_data_count;

  // Write responses
  logic [3:0]  response_id   [WRITE_DEPTH];
  logic [1:0]  response_resp [WRITE_DEPTH];
  longint      response_due  [WRITE_DEPTH];
  int          response_head;
  int          response_count;

  // Previous-cycle handshake state for stability checks
  logic         ar_waiting;
  logic [3:0]   ar_held_id;
  logic [31:0]  ar_held_addr;
  logic [7:0]   ar_held_len;
  logic [2:0]   ar_held_size;
  logic [1:0]   ar_held_burst;
  logic         aw_waiting;
  logic [3:0]   aw_held_id;
  logic [31:0]  aw_held_addr;
  logic [7:0]   aw_held_len;
  logic [2:0]   aw_held_size;
  logic [1:0]   aw_held_burst;
  logic         w_waiting;
  logic [255:0] w_held_data;
  logic [31:0]  w_held_strb;
  logic         w_held_last;

  // Registered copies that drive the ready outputs
  int   write_addr_used;
  int   write_data_used;

  // Random ready masks
  logic ar_allow;
  logic aw_allow;
  logic w_allow;

  int messages;

  initial begin
    read_latency_min  = 150;
    read_latency_max  = 150;
    write_latency_min = 2;
    write_latency_max = 2;
    ready_percent     = 100;
    interleave        = 1'b0;
    read_error_count  = 0;
    write_error_count = 0;
    errors            = 0;
    messages          = 0;
    max_outstanding   = 0;
    read_bursts       = 0;
    read_beats        = 0;
    write_count       = 0;
    write_error_responses = 0;
    read_error_responses  = 0;
    cycle             = 0;
    base              = '0;
  end

  // ==========================================================================
  // Testbench access
  // ==========================================================================
  task automatic fail(input string text);
    errors = errors + 1;
    if (messages < MESSAGE_LIMIT) begin
      $display("%t CHECK FAIL memory: %s", $realtime, text);
    end
    messages = messages + 1;
  endtask

  function automatic logic in_window(input logic [26:0] beat);
    return beat >= base && beat - base < DEPTH;
  endfunction

  function automatic int index(input logic [26:0] beat);
    return int'(beat - base) % DEPTH;
  endfunction

  function automatic logic [63:0] read_entry(input logic [31:0] byte_address);
    logic [255:0] word;
    word = storage[index(byte_address[31:5])];
    return word[64*byte_address[4:3] +: 64];
  endfunction

  task automatic write_entry(input logic [31:0] byte_address, input logic [63:0] entry);
    logic [255:0] word;
    word = storage[index(byte_address[31:5])];
    word[64*byte_address[4:3] +: 64] = entry;
    storage[index(byte_address[31:5])] = word;
  endtask

  // Loads a vector file at a word offset
  task automatic load(input string path, input int offset);
    $readmemh(path, storage, offset);
  endtask

  task automatic set_read_error(input logic [26:0] beat);
    read_error_beat[read_error_count] = beat;
    read_error_count = read_error_count + 1;
  endtask

  task automatic set_write_error(input logic [31:0] byte_address);
    write_error_word[write_error_count] = byte_address[31:3];
    write_error_count = write_error_count + 1;
  endtask

  task automatic clear_errors();
    read_error_count  = 0;
    write_error_count = 0;
  endtask

  function automatic logic read_error_at(input logic [26:0] beat);
    logic hit;
    hit = 1'b0;
    for (int slot = 0; slot < read_error_count; slot++) begin
      if (read_error_beat[slot] == beat) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic write_error_at(input logic [31:0] byte_address);
    logic hit;
    hit = 1'b0;
    for (int slot = 0; slot < write_error_count; slot++) begin
      if (write_error_word[slot] == byte_address[31:3]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    if (high <= low) begin
      return low;
    end
    return $urandom_range(high, low);
  endfunction

  // ==========================================================================
  // Ready outputs
  // ==========================================================================
  assign axi_arready = rst_n && ar_allow && (outstanding < READ_CAPACITY);
  assign axi_awready = rst_n && aw_allow && (write_addr_used < WRITE_DEPTH);
  assign axi_wready  = rst_n && w_allow && (write_data_used < WRITE_DEPTH);

  // ==========================================================================
  // Channel model
  // ==========================================================================
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding      <= 0;
      write_addr_used  <= 0;
      write_data_used  <= 0;
      read_active      = 1'b0;
      write_addr_count = 0;
      write_data_count = 0;
      response_count   = 0;
      axi_rvalid       <= 1'b0;
      axi_rlast        <= 1'b0;
      axi_rid          <= 4'd0;
      axi_rresp        <= 2'd0;
      axi_rdata        <= '0;
      axi_bvalid       <= 1'b0;
      axi_bid          <= 4'd0;
      axi_bresp        <= 2'd0;
      ar_waiting       <= 1'b0;
      aw_waiting       <= 1'b0;
      w_waiting        <= 1'b0;
      ar_allow         <= 1'b1;
      aw_allow         <= 1'b1;
      w_allow          <= 1'b1;
      for (int id = 0; id < 16; id++) begin
        read_head[id]     = 0;
        read_count[id]    = 0;
        read_last_due[id] = 0;
        read_offset[id]   = 0;
      end
      write_addr_head  = 0;
      write_data_head  = 0;
      response_head    = 0;
      writes_outstanding = 0;
    end else begin
      step();
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One clock edge of every channel, with blocking updates of the model state
  task automatic step();
    int          next_outstanding;
    int          id;
    int          slot;
    int          best_id;
    longint      best_due;
    int          ready_ids;
    int          chosen;
    int unsigned latency;
    logic [26:0] beat;
    logic [31:0] address;
    logic [255:0] data;
    logic [31:0] strobe;
    logic [31:0] expected_strobe;
    logic [255:0] merged;

    next_outstanding = outstanding;

    // Stability of waiting requests
    if (ar_waiting) begin
      if (!axi_arvalid) begin
        fail("ARVALID dropped before ARREADY");
      end else if (axi_arid != ar_held_id || axi_araddr != ar_held_addr || axi_arlen != ar_held_len
                   || axi_arsize != ar_held_size || axi_arburst != ar_held_burst) begin
        fail($sformatf("AR payload changed while waiting (address %h to %h)", ar_held_addr, axi_araddr));
      end
    end
    if (aw_waiting) begin
      if (!axi_awvalid) begin
        fail("AWVALID dropped before AWREADY");
      end else if (axi_awid != aw_held_id || axi_awaddr != aw_held_addr || axi_awlen != aw_held_len
                   || axi_awsize != aw_held_size || axi_awburst != aw_held_burst) begin
        fail($sformatf("AW payload changed while waiting (address %h to %h)", aw_held_addr, axi_awaddr));
      end
    end
    if (w_waiting) begin
      if (!axi_wvalid) begin
        fail("WVALID dropped before WREADY");
      end else if (axi_wdata != w_held_data || axi_wstrb != w_held_strb || axi_wlast != w_held_last) begin
        fail("W payload changed while waiting");
      end
    end
    if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready})) begin
      fail("unknown AXI handshake output");
    end

    ar_waiting    <= axi_arvalid && !axi_arready;
    ar_held_id    <= axi_arid;
    ar_held_addr  <= axi_araddr;
    ar_held_len   <= axi_arlen;
    ar_held_size  <= axi_arsize;
    ar_held_burst <= axi_arburst;
    aw_waiting    <= axi_awvalid && !axi_awready;
    aw_held_id    <= axi_awid;
    aw_held_addr  <= axi_awaddr;
    aw_held_len   <= axi_awlen;
    aw_held_size  <= axi_awsize;
    aw_held_burst <= axi_awburst;
    w_waiting     <= axi_wvalid && !axi_wready;
    w_held_data   <= axi_wdata;
    w_held_strb   <= axi_wstrb;
    w_held_last   <= axi_wlast;

    // Read request
    if (axi_arvalid && axi_arready) begin
      if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) begin
        fail("unknown AR payload");
      end
      if (axi_arsize != 3'd5) begin
        fail($sformatf("ARSIZE %0d, expected 5", axi_arsize));
      end
      if (axi_arburst != 2'd1) begin
        fail($sformatf("ARBURST %0d, expected INCR", axi_arburst));
      end
      if (axi_araddr[4:0] != 5'd0) begin
        fail($sformatf("ARADDR %h not beat aligned", axi_araddr));
      end
      if ({1'b0, axi_araddr[11:5]} + {1'b0, axi_arlen} > 9'd127) begin
        fail($sformatf("read burst at %h, length %0d, crosses 4 KB", axi_araddr, axi_arlen + 1));
      end
      if (!in_window(axi_araddr[31:5]) || !in_window(axi_araddr[31:5] + axi_arlen)) begin
        fail($sformatf("ARADDR %h outside the memory", axi_araddr));
      end
      id = axi_arid;
      if (read_count[id] >= QUEUE_DEPTH) begin
        fail("read queue overflow");
      end else begin
        slot = (read_head[id] + read_count[id]) % QUEUE_DEPTH;
        latency = pick(read_latency_min, read_latency_max);
        read_queue_beat[id][slot] = axi_araddr[31:5];
        read_queue_len[id][slot]  = axi_arlen;
        read_queue_due[id][slot]  = cycle + latency - 1;
        if (read_queue_due[id][slot] < read_last_due[id]) begin
          read_queue_due[id][slot] = read_last_due[id];
        end
        read_last_due[id] = read_queue_due[id][slot];
        read_count[id] = read_count[id] + 1;
      end
      next_outstanding = next_outstanding + 1;
      read_bursts = read_bursts + 1;
    end

    // Read data in order per ID. Between IDs the oldest due burst goes first
    // and runs to its end, or with interleave a random ready ID sends each beat.
    if (axi_rvalid && !axi_rready) begin
      fail("R beat offered while RREADY is low");
    end
    if (read_active && axi_rvalid && axi_rready) begin
      read_beats = read_beats + 1;
      id   = read_active_id;
      slot = read_head[id];
      if (read_offset[id] == read_queue_len[id][slot]) begin
        read_offset[id] = 0;
        read_head[id]   = (slot + 1) % QUEUE_DEPTH;
        read_count[id]  = read_count[id] - 1;
        next_outstanding = next_outstanding - 1;
        read_active = 1'b0;
      end else begin
        read_offset[id] = read_offset[id] + 1;
        read_active = !interleave;
      end
    end
    if (!read_active) begin
      best_id  = -1;
      best_due = 0;
      ready_ids = 0;
      for (int candidate = 0; candidate < 16; candidate++) begin
        if (read_count[candidate] > 0 && read_queue_due[candidate][read_head[candidate]] <= cycle) begin
          ready_ids = ready_ids + 1;
          if (best_id < 0 || read_queue_due[candidate][read_head[candidate]] < best_due) begin
            best_id  = candidate;
            best_due = read_queue_due[candidate][read_head[candidate]];
          end
        end
      end
      if (interleave && ready_ids > 1) begin
        chosen = $urandom_range(ready_ids - 1, 0);
        for (int candidate = 0; candidate < 16; candidate++) begin
          if (read_count[candidate] > 0 && read_queue_due[candidate][read_head[candidate]] <= cycle) begin
            if (chosen == 0) begin
              best_id = candidate;
            end
            chosen = chosen - 1;
          end
        end
      end
      if (best_id >= 0) begin
        read_active    = 1'b1;
        read_active_id = best_id;
      end
    end
    if (read_active) begin
      id   = read_active_id;
      slot = read_head[id];
      beat = read_queue_beat[id][slot] + read_offset[id];
      axi_rvalid <= 1'b1;
      axi_rid    <= read_active_id;
      axi_rdata  <= storage[index(beat)];
      axi_rlast  <= (read_offset[id] == read_queue_len[id][slot]);
      if (read_error_at(beat)) begin
        axi_rresp <= 2'b10;
        read_error_responses = read_error_responses + 1;
      end else begin
        axi_rresp <= 2'b00;
      end
    end else begin
      axi_rvalid <= 1'b0;
      axi_rlast  <= 1'b0;
      axi_rresp  <= 2'b00;
    end
    outstanding <= next_outstanding;
    if (next_outstanding > max_outstanding) begin
      max_outstanding = next_outstanding;
    end

    // Write address
    if (axi_awvalid && axi_awready) begin
      if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) begin
        fail("unknown AW payload");
      end
      if (axi_awsize != 3'd3) begin
        fail($sformatf("AWSIZE %0d, expected 3", axi_awsize));
      end
      if (axi_awburst != 2'd1) begin
        fail($sformatf("AWBURST %0d, expected INCR", axi_awburst));
      end
      if (axi_awlen != 8'd0) begin
        fail($sformatf("AWLEN %0d, expected a single beat", axi_awlen));
      end
      if (axi_awaddr[2:0] != 3'd0) begin
        fail($sformatf("AWADDR %h not entry aligned", axi_awaddr));
      end
      if (!in_window(axi_awaddr[31:5])) begin
        fail($sformatf("AWADDR %h outside the memory", axi_awaddr));
      end
      writes_outstanding = writes_outstanding + 1;
      if (writes_outstanding > 8) begin
        fail($sformatf("%0d writes outstanding, at most 8 allowed", writes_outstanding));
      end
      slot = (write_addr_head + write_addr_count) % WRITE_DEPTH;
      write_queue_addr[slot] = axi_awaddr;
      write_queue_id[slot]   = axi_awid;
      write_addr_count = write_addr_count + 1;
    end

    // Write data, never offered before its address
    if (axi_wvalid && write_data_count >= write_addr_count) begin
      fail("write data offered before its address");
    end
    if (axi_wvalid && axi_wready) begin
      if ($isunknown({axi_wdata, axi_wstrb, axi_wlast})) begin
        fail("unknown W payload");
      end
      if (!axi_wlast) begin
        fail("WLAST low on a single-beat write");
      end
      slot = (write_data_head + write_data_count) % WRITE_DEPTH;
      write_queue_data[slot] = axi_wdata;
      write_queue_strb[slot] = axi_wstrb;
      write_data_count = write_data_count + 1;
    end

    // Write into storage once address and data are both in
    if (write_addr_count > 0 && write_data_count > 0 && response_count < WRITE_DEPTH) begin
      address = write_queue_addr[write_addr_head];
      data    = write_queue_data[write_data_head];
      strobe  = write_queue_strb[write_data_head];
      expected_strobe = 32'hFF << (8 * address[4:3]);
      if (strobe != expected_strobe) begin
        fail($sformatf("WSTRB %h for address %h, expected %h", strobe, address, expected_strobe));
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (!strobe[lane] && data[8*lane +: 8] != 8'd0) begin
          fail($sformatf("write data nonzero outside the strobe for address %h", address));
        end
      end
      beat   = address[31:5];
      merged = storage[index(beat)];
      for (int lane = 0; lane < 32; lane++) begin
        if (strobe[lane]) begin
          merged[8*lane +: 8] = data[8*lane +: 8];
        end
      end
      storage[index(beat)] = merged;
      write_count = write_count + 1;
      slot = (response_head + response_count) % WRITE_DEPTH;
      response_id[slot]  = write_queue_id[write_addr_head];
      response_due[slot] = cycle + pick(write_latency_min, write_latency_max);
      if (write_error_at(address)) begin
        response_resp[slot] = 2'b10;
        write_error_responses = write_error_responses + 1;
      end else begin
        response_resp[slot] = 2'b00;
      end
      response_count   = response_count + 1;
      write_addr_head  = (write_addr_head + 1) % WRITE_DEPTH;
      write_addr_count = write_addr_count - 1;
      write_data_head  = (write_data_head + 1) % WRITE_DEPTH;
      write_data_count = write_data_count - 1;
    end

    // Write response, in order
    if (axi_bvalid && axi_bready) begin
      writes_outstanding = writes_outstanding - 1;
      response_head  = (response_head + 1) % WRITE_DEPTH;
      response_count = response_count - 1;
    end
    if (response_count > 0 && response_due[response_head] <= cycle) begin
      axi_bvalid <= 1'b1;
      axi_bid    <= response_id[response_head];
      axi_bresp  <= response_resp[response_head];
    end else begin
      axi_bvalid <= 1'b0;
    end

    write_addr_used <= write_addr_count;
    write_data_used <= write_data_count;

    // Ready masks for the next cycle
    ar_allow <= (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
    aw_allow <= (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
    w_allow  <= (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
  endtask

endmodule
