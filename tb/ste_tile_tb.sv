// ============================================================================
// ste_tile_tb.sv : self-checking testbench of the tracking tile
// ============================================================================

module ste_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "tile_cases.svh"

  localparam int unsigned KERNEL_BEATS     = 64;
  localparam int unsigned LOAD_BEATS       = 576;
  localparam int unsigned KERNEL_REQUESTS  = 32;
  localparam int unsigned LOAD_REQUESTS    = 160;
  localparam int unsigned MAX_OUTSTANDING  = 48;
  localparam int unsigned NODE_CYCLES_GOAL = 6500;
  localparam int unsigned NODE_TIMEOUT     = 20000;
  localparam int unsigned CONFIG_SETTLE    = 16;
  localparam int unsigned CORE_RESET       = 16;
  localparam int unsigned SEGMENT_BITS     = 32;
  localparam int unsigned CYCLES_SATURATE  = 8191;
  localparam int unsigned FAIL_LIMIT       = 20;
  localparam int unsigned CROSSING_WINDOW  = 100;

  // Tile states seen in the ring segment
  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_LOAD    = 3'd1;
  localparam logic [2:0] STATE_COARSE  = 3'd2;
  localparam logic [2:0] STATE_OFFERED = 3'd5;

  // ==========================================================================
  // Ports of the tile
  // ==========================================================================

  logic         clk_core;
  logic         clk_ring;
  logic         rst_core_n    = 1'b0;
  logic         rst_ring_n    = 1'b0;
  logic         node_valid    = 1'b0;
  logic         node_ready;
  logic [47:0]  node_seed     = '0;
  logic         rdreq_valid;
  logic         rdreq_ready   = 1'b0;
  logic [26:0]  rdreq_addr;
  logic [1:0]   rdreq_len;
  logic         rdreq_kernel;
  logic         rdreq_last;
  logic         rd_valid      = 1'b0;
  logic [255:0] rd_data       = '0;
  logic         rd_kernel     = 1'b0;
  logic         rd_err        = 1'b0;
  logic         res_valid;
  logic         res_ready     = 1'b0;
  logic [63:0]  res_entry;
  logic [26:0]  cfg_cur_base  = '0;
  logic [26:0]  cfg_prev_base = '0;
  logic [10:0]  cfg_size_r    = 11'd32;
  logic [10:0]  cfg_size_a    = 11'd32;
  logic [10:0]  cfg_size_e    = 11'd16;
  logic         ring_in       = 1'b0;
  logic         ring_shift    = 1'b0;
  logic         ring_capture  = 1'b0;
  logic         ring_update   = 1'b0;
  logic         ring_out;
  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [11:0]  scan_in       = '0;
  logic [11:0]  scan_out;

  ste_tile dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_seed     (node_seed),
    .rdreq_valid   (rdreq_valid),
    .rdreq_ready   (rdreq_ready),
    .rdreq_addr    (rdreq_addr),
    .rdreq_len     (rdreq_len),
    .rdreq_kernel  (rdreq_kernel),
    .rdreq_last    (rdreq_last),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_kernel     (rd_kernel),
    .rd_err        (rd_err),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_entry     (res_entry),
    .cfg_cur_base  (cfg_cur_base),
    .cfg_prev_base (cfg_prev_base),
    .cfg_size_r    (cfg_size_r),
    .cfg_size_a    (cfg_size_a),
    .cfg_size_e    (cfg_size_e),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_capture  (ring_capture),
    .ring_update   (ring_update),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reference vectors
  // ==========================================================================

  logic [255:0] nodes    [TILE_CASES];
  logic [255:0] beats    [TILE_CASES * LOAD_BEATS];
  logic [575:0] errors   [TILE_CASES];
  logic [31:0]  requests [TILE_CASES * LOAD_REQUESTS];

  initial begin
    $readmemh("tests/cases/tile_nodes.hex", nodes);
    $readmemh("tests/cases/tile_beats.hex", beats);
    $readmemh("tests/cases/tile_errors.hex", errors);
    $readmemh("tests/cases/tile_requests.hex", requests);
  end

  function automatic logic [63:0] case_result(int index);
    return nodes[index][63:0];
  endfunction

  function automatic logic [47:0] case_seed(int index);
    return nodes[index][111:64];
  endfunction

  function automatic logic [10:0] case_size(int index, int axis);
    return nodes[index][128 + 16 * axis +: 11];
  endfunction

  function automatic logic [26:0] case_current_base(int index);
    return nodes[index][218:192];
  endfunction

  function automatic logic [26:0] case_previous_base(int index);
    return nodes[index][250:224];
  endfunction

  // ==========================================================================
  // Failures and randomness
  // ==========================================================================

  int unsigned failures = '0;
  string       test_name;
  int unsigned random_state = '0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at %0t ns: %s", $realtime, message);
    if (failures >= FAIL_LIMIT) begin
      $display("BENCH FAIL: %0d failed checks, run stopped", failures);
      $error("%0d failed checks", failures);
      $finish;
    end
  endtask

  // xorshift32, so that every simulator draws the same sequence
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_next() % (high - low + 1);
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return (random_next() % 100) < percent;
  endfunction

  // ==========================================================================
  // Load order of the specification
  // ==========================================================================

  function automatic int block_centre(int position, int step, int half, int size);
    int centre;
    centre = step * ((position + 16 * step) / (32 * step));
    if (centre < half) begin
      centre = half;
    end
    if (centre > size - half) begin
      centre = size - half;
    end
    return centre;
  endfunction

  // Request word {last, kernel, len, addr} as the request vectors hold it
  function automatic logic [31:0] specified_request(int index, int number);
    int          centre_r;
    int          centre_a;
    int          centre_e;
    int          size_r;
    int          size_a;
    int          size_e;
    int          brick_r;
    int          brick_a;
    int          brick_e;
    logic [26:0] base;
    logic [26:0] address;
    logic [31:0] word;
    size_r   = int'(case_size(index, 0));
    size_a   = int'(case_size(index, 1));
    size_e   = int'(case_size(index, 2));
    centre_r = block_centre(int'(case_seed(index)[15:0]), 8, 16, size_r);
    centre_a = block_centre(int'(case_seed(index)[31:16]), 2, 16, size_a);
    centre_e = block_centre(int'(case_seed(index)[47:32]), 2, 8, size_e);

    word = '0;
    if (number < KERNEL_REQUESTS) begin
      brick_r = (centre_r - 8) / 8;
      brick_a = (centre_a - 8) / 2 + number / 4;
      brick_e = (centre_e - 4) / 2 + number % 4;
      base    = case_previous_base(index);
      word[28:27] = 2'd1;
      word[29]    = 1'b1;
    end else begin
      brick_r = (centre_r - 16) / 8;
      brick_a = (centre_a - 16) / 2 + (number - KERNEL_REQUESTS) % 16;
      brick_e = (centre_e - 8) / 2 + (number - KERNEL_REQUESTS) / 16;
      base    = case_current_base(index);
      word[28:27] = 2'd3;
      word[30]    = (number == LOAD_REQUESTS - 1);
    end
    address    = base + 27'((brick_e * (size_a / 2) + brick_a) * (size_r / 8) + brick_r);
    word[26:0] = address;
    return word;
  endfunction

  // The vectors must follow the specification, or every verdict below is void
  task automatic check_vectors();
    logic [31:0] specified;
    for (int index = 0; index < TILE_CASES; index++) begin
      for (int number = 0; number < LOAD_REQUESTS; number++) begin
        specified = specified_request(index, number);
        if (requests[index * LOAD_REQUESTS + number] !== specified) begin
          fail($sformatf("case %0d request %0d: vector %h, load order of the specification %h",
                         index, number, requests[index * LOAD_REQUESTS + number], specified));
        end
      end
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period_ns;
  real ring_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end
    clk_core = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) begin
      ring_period_ns = 20.0;
    end
    clk_ring = 1'b0;
    #(ring_period_ns / 3.0);
    forever begin
      #(ring_period_ns / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // ==========================================================================
  // Activity record for the power window
  // ==========================================================================

  // Per clk_core edge: time and a read beat at the port
  realtime         edge_time [$];
  bit              edge_read_beat [$];

  always @(negedge clk_core) begin
    if (test_name == "workload") begin
      edge_time.push_back($realtime - core_period_ns / 2.0);
      edge_read_beat.push_back(rd_valid === 1'b1);
    end
  end

  // Port beat rate over the edges of a window
  task automatic report_window_activity(input realtime from_time, input realtime to_time);
    int unsigned edges;
    int unsigned beats;
    edges      = 0;
    beats      = 0;
    foreach (edge_time[index]) begin
      if (edge_time[index] > from_time && edge_time[index] <= to_time) begin
        edges++;
        if (edge_read_beat[index]) begin
          beats++;
        end
      end
    end
    if (edges == 0) begin
      fail("no clk_core edge recorded in the search window");
      return;
    end
    $display("window of %0d edges: %0d read beats", edges, beats);
    $display("FIGURE search_read_beats_per_cycle %0.4f", 1.0 * beats / edges);
  endtask

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int unsigned     latency_min;
  int unsigned     latency_max;
  int unsigned     beat_gap_percent;
  bit              interleave_random;
  int unsigned     rdreq_stall_percent;
  int unsigned     rdreq_stall_period;
  int unsigned     rdreq_stall_length;
  int unsigned     res_stall_percent;
  int unsigned     res_hold_cycles;
  bit              hold_beats;
  bit              kernel_beats_last;
  int unsigned     watchdog_cycles;

  // ==========================================================================
  // Core domain: the top's side of every clk_core port
  // ==========================================================================

  typedef struct packed {
    int unsigned     due;
    int unsigned     case_index;
    int unsigned     first_beat;
    int unsigned     beats;
  } burst_t;

  int unsigned     cycle = '0;
  int              case_queue [$];

  // Long enough to cover the ring reset at start-up
  int unsigned     core_reset_cycles = 100;
  int unsigned     reset_release_cycle = '0;

  // First edge at which an idle tile shows node_ready
  int unsigned     ready_due_cycle = 32'hFFFF_FFFF;

  // Node in flight
  int              offered_case = -1;
  int              node_case    = -1;
  bit              node_busy = '0;
  int unsigned     settle_until = '0;
  int unsigned     node_transfer_cycle = '0;
  int unsigned     first_request_cycle = '0;
  int unsigned     res_valid_cycle = '0;
  bit              res_valid_seen = '0;
  int unsigned     request_count = '0;
  int unsigned     kernel_beats_sent = '0;
  int unsigned     region_beats_sent = '0;
  int unsigned     load_done_cycle = '0;
  realtime         load_done_time = 0.0;

  // Read bursts accepted and not yet ended
  burst_t          kernel_bursts [$];
  burst_t          region_bursts [$];
  int unsigned     kernel_burst_beat = '0;
  int unsigned     region_burst_beat = '0;
  int unsigned     rdreq_stall_until = '0;

  // Results and figures
  int unsigned     results_checked = '0;
  int unsigned     nodes_done = '0;
  int unsigned     nodes_aborted = '0;
  int unsigned     last_node_cycles = '0;
  int unsigned     node_cycles_max = '0;
  int unsigned     node_cycles_last = '0;
  int unsigned     res_hold_until = '0;

  // Search of the second node, the power workload's window
  int unsigned     searches_seen = '0;
  realtime         search_from_time = 0.0;
  realtime         search_to_time = 0.0;

  // Every result since the core reset: transfer edge and node_cycles
  int unsigned     result_cycles [$];
  int unsigned     result_node_cycles [$];

  // Configuration of the previous edge and the edge at which it last changed
  logic [86:0]     config_before = '0;
  int unsigned     config_change_cycle = '0;

  // Protocol state of the previous edge
  bit              core_reset_before = '0;
  bit              rdreq_waiting = '0;
  logic [30:0]     rdreq_waiting_payload = '0;
  bit              res_waiting = '0;
  logic [63:0]     res_waiting_entry = '0;

  function automatic logic [30:0] rdreq_payload();
    return {rdreq_last, rdreq_kernel, rdreq_len, rdreq_addr};
  endfunction

  function automatic bit config_matches(int index);
    return cfg_size_r == case_size(index, 0) && cfg_size_a == case_size(index, 1) &&
           cfg_size_e == case_size(index, 2) && cfg_cur_base == case_current_base(index) &&
           cfg_prev_base == case_previous_base(index);
  endfunction

  // The interconnect is reset too, so bursts in flight are lost
  task automatic drop_node();
    if (node_busy || offered_case >= 0) begin
      nodes_aborted++;
    end
    node_busy         = 1'b0;
    offered_case      = -1;
    node_case         = -1;
    kernel_bursts.delete();
    region_bursts.delete();
    kernel_burst_beat = 0;
    region_burst_beat = 0;
    nodes_done        = 0;
    result_cycles.delete();
    result_node_cycles.delete();
    rdreq_waiting     = 1'b0;
    res_waiting       = 1'b0;
  endtask

  // Every clk_core output at its reset value
  task automatic check_reset_outputs();
    if (node_ready !== 1'b0 || rdreq_valid !== 1'b0 || res_valid !== 1'b0) begin
      fail($sformatf("in core reset: node_ready %b rdreq_valid %b res_valid %b, all must be 0",
                     node_ready, rdreq_valid, res_valid));
    end
    if (rdreq_payload() !== '0 || res_entry !== '0) begin
      fail($sformatf("in core reset: rdreq payload %h res_entry %h, both must be 0", rdreq_payload(),
                     res_entry));
    end
  endtask

  task automatic take_node();
    if (offered_case < 0) begin
      fail("node transfer without an offered node");
      return;
    end
    if (cycle < config_change_cycle + 5) begin
      fail($sformatf("case %0d: node transferred %0d edges after a configuration change, at least 5 needed",
                     offered_case, cycle - config_change_cycle));
    end
    node_case           = offered_case;
    offered_case        = -1;
    node_busy           = 1'b1;
    node_transfer_cycle = cycle;
    request_count       = 0;
    kernel_beats_sent   = 0;
    region_beats_sent   = 0;
    res_valid_seen      = 1'b0;
    load_done_cycle     = 0;
  endtask

  task automatic take_request();
    logic [31:0] expected;
    logic [31:0] seen;
    burst_t      burst;
    seen = {1'b0, rdreq_payload()};
    if (!node_busy) begin
      fail($sformatf("read request %h with no node in the tile", seen));
      return;
    end
    if (request_count >= LOAD_REQUESTS) begin
      fail($sformatf("case %0d: read request %h after the %0d requests of the load",
                     node_case, seen, LOAD_REQUESTS));
      return;
    end
    expected = requests[node_case * LOAD_REQUESTS + request_count];
    if (seen !== expected) begin
      fail($sformatf("case %0d request %0d: addr %h len %0d kernel %b last %b, expected addr %h len %0d kernel %b last %b",
                     node_case, request_count, seen[26:0], seen[28:27], seen[29], seen[30],
                     expected[26:0], expected[28:27], expected[29], expected[30]));
    end
    if (request_count == 0) begin
      first_request_cycle = cycle;
    end

    // Beats follow the specified order, so a wrong request still gets data
    burst.due        = cycle + random_range(latency_min, latency_max);
    burst.case_index = node_case;
    burst.beats      = int'(expected[28:27]) + 1;
    if (request_count < KERNEL_REQUESTS) begin
      burst.first_beat = 2 * request_count;
      kernel_bursts.push_back(burst);
    end else begin
      burst.first_beat = KERNEL_BEATS + 4 * (request_count - KERNEL_REQUESTS);
      region_bursts.push_back(burst);
    end
    request_count++;
  endtask

  task automatic take_result();
    logic [63:0] expected;
    if (!node_busy) begin
      fail($sformatf("result %h with no node in the tile", res_entry));
      return;
    end
    expected = case_result(node_case);
    if (res_entry !== expected) begin
      fail($sformatf("case %0d: res_entry %h, expected %h (r %h a %h e %h flags %h sum %h)",
                     node_case, res_entry, expected, expected[15:0], expected[31:16],
                     expected[47:32], expected[55:48], expected[63:56]));
    end else begin
      $display("case %0d: result %h correct, %0d cycles from the first request to res_valid",
               node_case, res_entry, res_valid_cycle - first_request_cycle);
    end
    results_checked++;
    nodes_done++;
    last_node_cycles = int'(cycle - node_transfer_cycle);
    result_cycles.push_back(cycle);
    result_node_cycles.push_back(last_node_cycles);
    ready_due_cycle  = cycle + 1;
    node_busy        = 1'b0;
    node_case        = -1;
  endtask

  // Beat for the coming edge, one port for both streams
  task automatic drive_beat();
    bit          kernel_due;
    bit          region_due;
    bit          use_kernel;
    int unsigned index;
    burst_t      burst;
    kernel_due = kernel_bursts.size() != 0 && kernel_bursts[0].due <= cycle + 1 &&
                 !(kernel_beats_last && (request_count < LOAD_REQUESTS || region_bursts.size() != 0));
    region_due = region_bursts.size() != 0 && region_bursts[0].due <= cycle + 1;
    if (hold_beats || (!kernel_due && !region_due) || random_percent(beat_gap_percent)) begin
      rd_valid  <= 1'b0;
      rd_data   <= {8{random_next()}};
      rd_kernel <= 1'(random_next());
      rd_err    <= 1'(random_next());
      return;
    end

    if (kernel_due && region_due) begin
      if (interleave_random) begin
        use_kernel = 1'(random_next());
      end else begin
        use_kernel = kernel_bursts[0].due <= region_bursts[0].due;
      end
    end else begin
      use_kernel = kernel_due;
    end

    if (use_kernel) begin
      burst = kernel_bursts[0];
      index = burst.first_beat + kernel_burst_beat;
      kernel_beats_sent++;
      kernel_burst_beat++;
      if (kernel_burst_beat == burst.beats) begin
        kernel_burst_beat = 0;
        void'(kernel_bursts.pop_front());
      end
    end else begin
      burst = region_bursts[0];
      index = burst.first_beat + region_burst_beat;
      region_beats_sent++;
      region_burst_beat++;
      if (region_burst_beat == burst.beats) begin
        region_burst_beat = 0;
        void'(region_bursts.pop_front());
      end
    end
    if (kernel_beats_sent + region_beats_sent == LOAD_BEATS) begin
      load_done_cycle = cycle + 1;
      load_done_time  = $realtime + core_period_ns;
    end
    rd_valid  <= 1'b1;
    rd_data   <= beats[burst.case_index * LOAD_BEATS + index];
    rd_kernel <= use_kernel;
    rd_err    <= errors[burst.case_index][index];
  endtask

  // At most 48 bursts outstanding, as the read manager keeps
  task automatic drive_rdreq_ready();
    int unsigned outstanding;
    if (rdreq_stall_period != 0 && cycle % rdreq_stall_period == 0) begin
      rdreq_stall_until = cycle + rdreq_stall_length;
    end
    outstanding = kernel_bursts.size() + region_bursts.size();
    rdreq_ready <= outstanding < MAX_OUTSTANDING && cycle >= rdreq_stall_until &&
                   !random_percent(rdreq_stall_percent);
  endtask

  task automatic offer_node();
    int index;
    if (node_busy || offered_case >= 0 || case_queue.size() == 0) begin
      return;
    end
    index = case_queue[0];

    // The configuration changes only while the tile is idle
    if (!config_matches(index)) begin
      cfg_size_r    <= case_size(index, 0);
      cfg_size_a    <= case_size(index, 1);
      cfg_size_e    <= case_size(index, 2);
      cfg_cur_base  <= case_current_base(index);
      cfg_prev_base <= case_previous_base(index);
      settle_until  = cycle + CONFIG_SETTLE;
      return;
    end
    if (cycle < settle_until) begin
      return;
    end
    void'(case_queue.pop_front());
    offered_case = index;
    node_valid <= 1'b1;
    node_seed  <= case_seed(index);
  endtask

  // Valid and ready rule at the tile's outputs
  task automatic check_holds();
    if (rdreq_waiting && (rdreq_valid !== 1'b1 || rdreq_payload() !== rdreq_waiting_payload)) begin
      fail($sformatf("rdreq_valid or its payload changed before the transfer (was %h, now valid %b %h)",
                     rdreq_waiting_payload, rdreq_valid, rdreq_payload()));
    end
    if (res_waiting && (res_valid !== 1'b1 || res_entry !== res_waiting_entry)) begin
      fail($sformatf("res_valid or res_entry changed before the transfer (was %h, now valid %b %h)",
                     res_waiting_entry, res_valid, res_entry));
    end
    if (node_busy && node_ready !== 1'b0) begin
      fail($sformatf("case %0d: node_ready high before the result was transferred", node_case));
    end
    if (!node_busy && cycle >= ready_due_cycle && node_ready !== 1'b1) begin
      fail($sformatf("node_ready %b while the tile is idle", node_ready));
    end
    if (node_busy && request_count != 0 && request_count < LOAD_REQUESTS && rdreq_valid !== 1'b1) begin
      fail($sformatf("case %0d: rdreq_valid low after request %0d was taken, %0d requests left",
                     node_case, request_count - 1, LOAD_REQUESTS - request_count));
    end
    if (rdreq_valid === 1'b1 && (!node_busy || request_count >= LOAD_REQUESTS)) begin
      fail("rdreq_valid high with no request left in the load");
    end
    if (res_valid === 1'b1 && node_busy && kernel_beats_sent + region_beats_sent != LOAD_BEATS) begin
      fail($sformatf("case %0d: res_valid after %0d of %0d beats", node_case,
                     kernel_beats_sent + region_beats_sent, LOAD_BEATS));
    end
    if (res_valid === 1'b1 && !node_busy) begin
      fail($sformatf("res_valid with no node in the tile, res_entry %h", res_entry));
    end
  endtask

  task automatic note_res_valid();
    if (res_valid === 1'b1 && node_busy && !res_valid_seen) begin
      res_valid_seen  = 1'b1;
      res_valid_cycle = cycle;
      res_hold_until  = cycle + res_hold_cycles;
      node_cycles_last = res_valid_cycle - first_request_cycle;
      if (node_cycles_last > node_cycles_max) begin
        node_cycles_max = node_cycles_last;
      end
      searches_seen++;
      if (searches_seen == 2) begin
        search_from_time = load_done_time;
        search_to_time   = $realtime;
      end
    end
  endtask

  // The bench's own inputs keep the conditions that the interface sets: the
  // configuration holds through every node, scan stays off, and read data
  // comes only for requested beats
  task automatic check_inputs();
    logic [86:0] config_now;
    config_now = {cfg_cur_base, cfg_prev_base, cfg_size_r, cfg_size_a, cfg_size_e};
    if (config_now !== config_before) begin
      if (node_busy && rst_core_n === 1'b1) begin
        fail($sformatf("case %0d: configuration changed while the node runs", node_case));
      end
      config_change_cycle = cycle;
    end
    config_before = config_now;
    if (scan_en !== 1'b0 || scan_mode !== 1'b0) begin
      fail($sformatf("scan_en %b and scan_mode %b in a functional run", scan_en, scan_mode));
    end
    if (rd_valid === 1'b1 && rst_core_n === 1'b1 &&
        (!node_busy || kernel_beats_sent > KERNEL_BEATS || region_beats_sent > LOAD_BEATS - KERNEL_BEATS)) begin
      fail($sformatf("read beat outside a load (kernel %0d, region %0d beats sent)", kernel_beats_sent,
                     region_beats_sent));
    end
  endtask

  always @(posedge clk_core) begin
    cycle++;
    check_inputs();

    // Outputs are 0 from the first edge that samples the reset
    if (core_reset_before) begin
      check_reset_outputs();
    end
    core_reset_before = rst_core_n !== 1'b1;

    if (core_reset_cycles != 0) begin
      core_reset_cycles--;
      drop_node();
      rst_core_n  <= 1'b0;
      node_valid  <= 1'b0;
      rdreq_ready <= 1'b0;
      rd_valid    <= 1'b0;
      res_ready   <= 1'b0;

      // A waiting node is offered from the first cycle out of reset
      if (core_reset_cycles == 0) begin
        rst_core_n          <= 1'b1;
        reset_release_cycle = cycle;
        ready_due_cycle     = cycle + 2;
        rdreq_ready         <= 1'b1;
        offer_node();
      end
    end else if (rst_core_n === 1'b1) begin
      check_holds();

      // Transfers at this edge
      if (node_valid === 1'b1 && node_ready === 1'b1) begin
        take_node();
        node_valid <= 1'b0;
      end
      if (rdreq_valid === 1'b1 && rdreq_ready === 1'b1) begin
        take_request();
      end
      note_res_valid();
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        take_result();
      end

      rdreq_waiting         = rdreq_valid === 1'b1 && rdreq_ready !== 1'b1;
      rdreq_waiting_payload = rdreq_payload();
      res_waiting           = res_valid === 1'b1 && res_ready !== 1'b1;
      res_waiting_entry     = res_entry;

      if (node_busy && cycle - node_transfer_cycle > NODE_TIMEOUT + res_hold_cycles) begin
        fail($sformatf("case %0d: no result %0d cycles after the node transfer (requests %0d, beats %0d)",
                       node_case, cycle - node_transfer_cycle, request_count,
                       kernel_beats_sent + region_beats_sent));
        $finish;
      end

      // Inputs for the coming edge
      drive_beat();
      drive_rdreq_ready();
      res_ready <= !(res_hold_cycles != 0 && node_busy && !res_valid_seen) &&
                   cycle + 1 >= res_hold_until && !random_percent(res_stall_percent);
      offer_node();
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      $finish;
    end
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  int unsigned     ring_capture_cycle = '0;

  // Ring controls change at the falling edge, away from the edge that acts on them

  // Capture if asked, then shift, sampling ring_out before each shift edge
  task automatic ring_shift_out(input bit capture, input int shifts, input logic [63:0] feed,
                                output logic [63:0] seen);
    seen = '0;
    @(negedge clk_ring);
    if (capture) begin
      ring_capture = 1'b1;
      @(negedge clk_ring);
      ring_capture_cycle = cycle;
      ring_capture = 1'b0;
    end
    for (int bit_index = 0; bit_index < shifts; bit_index++) begin
      seen[bit_index] = ring_out;
      ring_shift = 1'b1;
      ring_in    = feed[bit_index];
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
  endtask

  // Bit 31 comes out first
  function automatic logic [31:0] segment_of(logic [63:0] seen);
    logic [31:0] segment;
    for (int bit_index = 0; bit_index < SEGMENT_BITS; bit_index++) begin
      segment[SEGMENT_BITS - 1 - bit_index] = seen[bit_index];
    end
    return segment;
  endfunction

  task automatic ring_read(output logic [31:0] segment);
    logic [63:0] seen;
    ring_shift_out(1'b1, SEGMENT_BITS, '0, seen);
    segment = segment_of(seen);
  endtask

  task automatic check_segment(input string what, input logic [31:0] segment, input int unsigned done,
                               input bit check_cycles, input int unsigned node_cycles,
                               input logic [2:0] state);
    $display("ring %s: nodes_done %0d node_cycles %0d state %0d", what, segment[15:0],
             segment[28:16], segment[31:29]);
    if (segment[15:0] !== 16'(done)) begin
      fail($sformatf("ring %s: nodes_done %0d, expected %0d", what, segment[15:0], done));
    end
    if (check_cycles && segment[28:16] !== 13'(node_cycles)) begin
      fail($sformatf("ring %s: node_cycles %0d, expected %0d", what, segment[28:16], node_cycles));
    end
    if (segment[31:29] !== state) begin
      fail($sformatf("ring %s: state %0d, expected %0d", what, segment[31:29], state));
    end
  endtask

  task automatic ring_expect(input string what, input int unsigned done, input bit check_cycles,
                             input int unsigned node_cycles, input logic [2:0] state);
    logic [31:0] segment;
    ring_read(segment);
    check_segment(what, segment, done, check_cycles, node_cycles, state);
  endtask

  function automatic int unsigned saturated_cycles(int unsigned cycles);
    return cycles > CYCLES_SATURATE ? CYCLES_SATURATE : cycles;
  endfunction

  // Results transferred at or before a clk_core cycle
  function automatic int unsigned results_by(int unsigned when);
    int unsigned count;
    count = 0;
    foreach (result_cycles[index]) begin
      if (result_cycles[index] <= when) begin
        count++;
      end
    end
    return count;
  endfunction

  // A capture may see a counter up to CROSSING_WINDOW cycles old
  task automatic check_running_capture(input logic [31:0] segment);
    int unsigned oldest;
    int unsigned newest;
    bit          cycles_match;
    oldest = results_by(ring_capture_cycle > CROSSING_WINDOW ? ring_capture_cycle - CROSSING_WINDOW : 0);
    newest = results_by(ring_capture_cycle);
    if (segment[15:0] < 16'(oldest) || segment[15:0] > 16'(newest)) begin
      fail($sformatf("capture at cycle %0d: nodes_done %0d, expected %0d to %0d", ring_capture_cycle,
                     segment[15:0], oldest, newest));
    end
    cycles_match = oldest == 0;
    for (int unsigned count = oldest; count <= newest; count++) begin
      if (count != 0 && segment[28:16] == 13'(saturated_cycles(result_node_cycles[count - 1]))) begin
        cycles_match = 1'b1;
      end
    end
    if (!cycles_match) begin
      fail($sformatf("capture at cycle %0d: node_cycles %0d is not that of result %0d to %0d",
                     ring_capture_cycle, segment[28:16], oldest, newest));
    end

    // Load until the last beat, coarse search for 4,000 cycles after it
    if (node_busy && node_transfer_cycle + CROSSING_WINDOW < ring_capture_cycle) begin
      if ((load_done_cycle == 0 || load_done_cycle > ring_capture_cycle) && segment[31:29] !== STATE_LOAD) begin
        fail($sformatf("capture at cycle %0d: state %0d in the load", ring_capture_cycle, segment[31:29]));
      end
      if (load_done_cycle != 0 && load_done_cycle + CROSSING_WINDOW < ring_capture_cycle &&
          ring_capture_cycle < load_done_cycle + 4000 && segment[31:29] !== STATE_COARSE) begin
        fail($sformatf("capture at cycle %0d: state %0d in the coarse search", ring_capture_cycle,
                       segment[31:29]));
      end
    end
  endtask

  // Asserted over cycles + 1 edges, released at a falling edge
  task automatic ring_reset(input int unsigned cycles);
    @(negedge clk_ring);
    rst_ring_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk_ring);
      if (ring_out !== 1'b0) begin
        fail($sformatf("ring_out %b in ring reset, must be 0", ring_out));
      end
    end
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_core(input int unsigned cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic run_cases(input int first, input int last);
    for (int index = first; index <= last; index++) begin
      case_queue.push_back(index);
    end
  endtask

  task automatic wait_results(input int unsigned count);
    while (results_checked < count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_idle();
    while (node_busy || offered_case >= 0 || case_queue.size() != 0) begin
      @(posedge clk_core);
    end
  endtask

  task automatic default_settings();
    latency_min         = 150;
    latency_max         = 150;
    beat_gap_percent    = 0;
    interleave_random   = 1'b0;
    rdreq_stall_percent = 0;
    rdreq_stall_period  = 0;
    rdreq_stall_length  = 0;
    res_stall_percent   = 0;
    res_hold_cycles     = 0;
    hold_beats          = 1'b0;
    kernel_beats_last   = 1'b0;
    watchdog_cycles     = 200000;
  endtask

  // Both resets at once, the ring one released first
  task automatic start_up();
    repeat (3) @(negedge clk_ring);
    rst_ring_n = 1'b1;
    while (core_reset_cycles != 0) begin
      @(posedge clk_core);
    end
  endtask

  // --------------------------------------------------------------------------
  // workload: nodes back to back at 150 cycles of read latency
  // --------------------------------------------------------------------------

  task automatic test_workload();
    run_cases(0, 9);
    wait_results(10);
    wait_idle();
    wait_core(200);
    $display("FIGURE node_cycles %0d", node_cycles_max);

    // The second node's search, from its last read beat to its result, has
    // every lane of the array busy with no load beside it
    $display("FIGURE search_from_ns %0d", $rtoi(search_from_time));
    $display("FIGURE search_to_ns %0d", $rtoi(search_to_time));
    report_window_activity(search_from_time, search_to_time);
    if (search_to_time - search_from_time < 1000.0 * core_period_ns) begin
      fail($sformatf("search window of %0.0f ns, under 1,000 cycles", search_to_time - search_from_time));
    end
    if (node_cycles_max > NODE_CYCLES_GOAL) begin
      fail($sformatf("node_cycles %0d above the specification's %0d", node_cycles_max,
                     NODE_CYCLES_GOAL));
    end
    ring_expect("after the workload", nodes_done, 1'b1, saturated_cycles(last_node_cycles), STATE_IDLE);
  endtask

  // --------------------------------------------------------------------------
  // jitter: latency 100 to 250, streams interleaved at random
  // --------------------------------------------------------------------------

  task automatic test_jitter();
    latency_min         = 100;
    latency_max         = 250;
    beat_gap_percent    = 10;
    interleave_random   = 1'b1;
    rdreq_stall_percent = 10;
    res_stall_percent   = 20;
    run_cases(23, 25);
    wait_results(3);

    // Kernel stream held back until the region is in
    kernel_beats_last = 1'b1;
    run_cases(26, 27);
    wait_results(5);
    kernel_beats_last = 1'b0;

    // Beats from the edge after their request on
    latency_min = 1;
    latency_max = 12;
    run_cases(28, 29);
    wait_results(7);
  endtask

  // --------------------------------------------------------------------------
  // edges: every coarse range offset, every volume edge
  // --------------------------------------------------------------------------

  task automatic test_edges();
    latency_min       = 140;
    latency_max       = 180;
    interleave_random = 1'b1;
    run_cases(0, 6);
    wait_results(7);

    // Volume edges with the kernel stream after the region
    kernel_beats_last = 1'b1;
    run_cases(30, 36);
    wait_results(14);
  endtask

  // --------------------------------------------------------------------------
  // fit: best on cube faces and corners, linear and V profiles, ties
  // --------------------------------------------------------------------------

  task automatic test_fit();
    run_cases(10, 29);
    wait_results(20);

    // Refined best left at a coarse best in an outer elevation plane
    run_cases(40, 41);
    wait_results(22);
  endtask

  // --------------------------------------------------------------------------
  // errors: read errors on kernel and region beats, each followed by a clean node
  // --------------------------------------------------------------------------

  task automatic test_errors();
    latency_min       = 120;
    latency_max       = 200;
    interleave_random = 1'b1;
    for (int index = 0; index < 3; index++) begin
      case_queue.push_back(37 + index);
      case_queue.push_back(3 + index);
    end
    wait_results(6);
  endtask

  // --------------------------------------------------------------------------
  // backpressure: result held back, read requests stalled
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    // Held past 8191 cycles, so that node_cycles saturates
    res_hold_cycles     = 3000;
    rdreq_stall_percent = 40;
    rdreq_stall_period  = 1000;
    rdreq_stall_length  = 300;
    case_queue.push_back(7);
    wait_results(1);
    res_hold_cycles   = 0;
    res_stall_percent = 60;
    wait_core(200);
    ring_expect("after a held result", 1, 1'b1, saturated_cycles(last_node_cycles), STATE_IDLE);
    if (last_node_cycles <= CYCLES_SATURATE) begin
      fail($sformatf("held result took only %0d cycles, short of saturation", last_node_cycles));
    end
    case_queue.push_back(8);
    case_queue.push_back(9);
    wait_results(3);
  endtask

  // --------------------------------------------------------------------------
  // reset: each reset alone, in mid-traffic, and an access right after it
  // --------------------------------------------------------------------------

  // The case is offered again from the first cycle after the reset
  task automatic core_reset_and_repeat(input int index, input string where);
    $display("case %0d: core reset %s", index, where);
    case_queue.push_front(index);
    core_reset_cycles = CORE_RESET;
    while (core_reset_cycles != 0) begin
      @(posedge clk_core);
    end
    while (!node_busy && cycle < reset_release_cycle + 4) begin
      @(posedge clk_core);
    end
    if (!node_busy) begin
      fail("node offered from the first cycle after the core reset not taken at the next 2 edges");
      return;
    end
    $display("node taken at the edge %0d after the reset release", node_transfer_cycle - reset_release_cycle);
    if (node_transfer_cycle > reset_release_cycle + 2) begin
      fail($sformatf("node taken %0d edges after the reset release, at most 2 allowed",
                     node_transfer_cycle - reset_release_cycle));
    end
  endtask

  task automatic test_reset();
    logic [63:0] seen;
    logic [31:0] segment;

    // Core reset in the load
    case_queue.push_back(27);
    while (!(node_busy && region_beats_sent >= 100)) begin
      @(posedge clk_core);
    end
    core_reset_and_repeat(27, "in the load");

    // Counter cleared, state load while the beats are held back
    hold_beats = 1'b1;
    wait_core(300);
    ring_expect("in a held load after a core reset", 0, 1'b0, 0, STATE_LOAD);
    hold_beats = 1'b0;
    wait_results(1);

    // Core reset in the search
    case_queue.push_back(28);
    while (!(node_busy && load_done_cycle != 0 && cycle > load_done_cycle + 1500)) begin
      @(posedge clk_core);
    end
    core_reset_and_repeat(28, "in the search");

    // Ring reset in mid-shift while the core searches, with controls that must do nothing
    case_queue.push_back(29);
    while (!(node_case == 29 && load_done_cycle != 0 && cycle > load_done_cycle + 300)) begin
      @(posedge clk_core);
    end
    $display("ring reset in mid-shift while case 29 searches");
    ring_shift_out(1'b1, 12, '1, seen);
    ring_shift   = 1'b1;
    ring_capture = 1'b1;
    ring_in      = 1'b1;
    ring_reset(3);

    // Shift stage cleared, shifting from the first edge after the reset
    ring_capture = 1'b0;
    ring_in      = 1'b0;
    for (int bit_index = 0; bit_index < SEGMENT_BITS; bit_index++) begin
      if (ring_out !== 1'b0) begin
        fail($sformatf("ring_out %b at shift %0d after a ring reset, shift stage must be 0",
                       ring_out, bit_index));
      end
      @(negedge clk_ring);
    end
    ring_shift = 1'b0;

    // The first edge after a second ring reset captures
    ring_reset(2);
    ring_capture = 1'b1;
    @(negedge clk_ring);
    ring_capture_cycle = cycle;
    ring_capture = 1'b0;
    ring_shift_out(1'b0, SEGMENT_BITS, '0, seen);
    segment = segment_of(seen);
    check_segment("captured at the first edge after a ring reset", segment, 1, 1'b0, 0, STATE_COARSE);

    wait_results(3);
    wait_core(200);
    ring_expect("after the ring resets", 2, 1'b1, saturated_cycles(last_node_cycles), STATE_IDLE);
    if (node_cycles_last > NODE_CYCLES_GOAL) begin
      fail($sformatf("case 29 took %0d cycles across the ring resets", node_cycles_last));
    end

    // Core reset with the result offered, ring shift stage held through it
    res_hold_cycles = 1000;
    case_queue.push_back(23);
    while (!(node_case == 23 && res_valid_seen && cycle > res_valid_cycle + 100)) begin
      @(posedge clk_core);
    end
    ring_shift_out(1'b0, SEGMENT_BITS, 64'h0000_0000_A5C3_0F96, seen);
    core_reset_and_repeat(23, "with its result offered");
    res_hold_cycles = 0;
    ring_shift_out(1'b0, SEGMENT_BITS, '0, seen);
    if (seen[31:0] !== 32'hA5C3_0F96) begin
      fail($sformatf("segment %h after a core reset, expected a5c30f96 as shifted in", seen[31:0]));
    end
    wait_results(4);
    wait_core(200);
    ring_expect("after the reset run", 1, 1'b1, saturated_cycles(last_node_cycles), STATE_IDLE);
  endtask

  // --------------------------------------------------------------------------
  // ring: segment read-back, states through a node
  // --------------------------------------------------------------------------

  task automatic test_ring();
    logic [63:0] seen;
    logic [63:0] pattern;
    logic [31:0] segment;
    logic [2:0]  state_before;
    int unsigned captures;

    ring_expect("after reset", 0, 1'b0, 0, STATE_IDLE);

    // A pattern fed in comes out after exactly 32 shifts
    pattern = 64'h0000_0000_C3A5_0F96;
    ring_shift_out(1'b0, 64, pattern, seen);
    if (seen[63:32] !== pattern[31:0]) begin
      fail($sformatf("ring pattern %h came back as %h, segment is not 32 bits", pattern[31:0],
                     seen[63:32]));
    end

    // Update leaves the segment as it is
    ring_shift_out(1'b0, 32, 64'h0000_0000_5A5A_3C3C, seen);
    ring_update = 1'b1;
    @(negedge clk_ring);
    ring_update = 1'b0;
    ring_shift_out(1'b0, 32, '0, seen);
    if (seen[31:0] !== 32'h5A5A_3C3C) begin
      fail($sformatf("segment %h after an update, expected 5a5a3c3c", seen[31:0]));
    end

    // Load held back, then states in order through the node
    hold_beats      = 1'b1;
    res_hold_cycles = 2000;
    case_queue.push_back(3);
    while (!node_busy) begin
      @(posedge clk_core);
    end
    wait_core(300);
    ring_expect("in a held load", 0, 1'b0, 0, STATE_LOAD);
    hold_beats   = 1'b0;
    state_before = STATE_LOAD;
    while (results_checked == 0) begin
      ring_read(segment);
      if (results_checked != 0) begin
        break;
      end
      if (segment[31:29] < state_before || segment[31:29] > STATE_OFFERED) begin
        fail($sformatf("state %0d after state %0d", segment[31:29], state_before));
      end
      if (segment[15:0] !== 16'd0) begin
        fail($sformatf("nodes_done %0d before the first result", segment[15:0]));
      end
      if (res_valid_seen && ring_capture_cycle > res_valid_cycle + 200 &&
          segment[31:29] !== STATE_OFFERED) begin
        fail($sformatf("state %0d while the result is offered", segment[31:29]));
      end
      if (segment[31:29] != state_before) begin
        $display("state %0d captured at cycle %0d", segment[31:29], ring_capture_cycle);
      end
      state_before = segment[31:29];
    end
    if (state_before != STATE_OFFERED) begin
      fail($sformatf("state %0d at the last capture before the held result was taken", state_before));
    end
    res_hold_cycles = 0;
    wait_core(200);
    ring_expect("after the first node", 1, 1'b1, saturated_cycles(last_node_cycles), STATE_IDLE);

    // Capture wins over a shift at the same edge
    @(negedge clk_ring);
    ring_capture = 1'b1;
    ring_shift   = 1'b1;
    ring_in      = 1'b1;
    @(negedge clk_ring);
    ring_capture = 1'b0;
    ring_shift   = 1'b0;
    ring_in      = 1'b0;
    ring_shift_out(1'b0, SEGMENT_BITS, '0, seen);
    check_segment("captured with a shift at the same edge", segment_of(seen), 1, 1'b1,
                  saturated_cycles(last_node_cycles), STATE_IDLE);

    case_queue.push_back(4);
    wait_results(2);
    wait_core(200);
    ring_expect("after the second node", 2, 1'b1, saturated_cycles(last_node_cycles), STATE_IDLE);

    // Captures one after the other through nodes back to back
    run_cases(5, 8);
    captures = 0;
    while (results_checked < 6) begin
      ring_read(segment);
      if (results_checked < 6) begin
        check_running_capture(segment);
        captures++;
      end
    end
    $display("%0d captures checked while the nodes ran", captures);
    wait_core(200);
    ring_expect("after nodes back to back", 6, 1'b1, saturated_cycles(last_node_cycles), STATE_IDLE);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    default_settings();

    #1;
    check_vectors();
    start_up();
    $display("run %s, clk_core %0.3f ns, clk_ring %0.3f ns, seed %0d", test_name, core_period_ns,
             ring_period_ns, seed);

    case (test_name)
      "workload":     test_workload();
      "jitter":       test_jitter();
      "edges":        test_edges();
      "fit":          test_fit();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "reset":        test_reset();
      "ring":         test_ring();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    wait_core(100);
    if (results_checked == 0) begin
      fail("no result checked");
    end
    $display("%0d results checked, %0d nodes aborted by reset, %0d cycles", results_checked,
             nodes_aborted, cycle);
    if (failures != 0) begin
      $display("BENCH FAIL: %0d failed checks", failures);
      $error("%0d failed checks", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
