// ============================================================================
// trk_load_checker.sv : AXI traffic checks against the expected node loads
// ============================================================================
module trk_load_checker (
  input  logic         clk,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [31:0]  axi_awaddr,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic         axi_bvalid,
  input  logic         axi_bready
);

  localparam int MAX_NODES     = 1024;
  localparam int TILES         = 8;
  localparam int KERNEL_BURSTS = 32;
  localparam int REGION_BURSTS = 128;
  localparam int ERROR_SLOTS   = 16;
  localparam int MESSAGE_LIMIT = 20;

  // Phases
  localparam int IDLE   = 0;
  localparam int SEEDS  = 1;
  localparam int VOLUME = 2;

  // Settings, written by the testbench before a phase starts
  int          phase;
  int          node_count;
  int          size_r;
  int          size_a;
  int          size_e;
  logic [26:0] cur_base;
  logic [26:0] prev_base;
  logic [26:0] result_base;
  logic [26:0] seed_base;
  logic [63:0] seed_entry [MAX_NODES];
  logic [26:0] error_beat [ERROR_SLOTS];
  int          error_count;

  // Per node
  logic        dispatched   [MAX_NODES];
  logic [26:0] kernel_start [MAX_NODES];
  logic [26:0] region_start [MAX_NODES];
  logic        started      [MAX_NODES];
  logic        loaded       [MAX_NODES];
  logic        read_error   [MAX_NODES];
  realtime     first_read   [MAX_NODES];
  int          load_tile    [MAX_NODES];
  realtime     result_time  [MAX_NODES];
  int          writes       [MAX_NODES];
  logic [63:0] result_entry [MAX_NODES];

  // Per tile
  int          tile_node    [TILES];
  int          kernel_burst [TILES];
  int          kernel_beat  [TILES];
  int          region_burst [TILES];
  int          region_beat  [TILES];
  int          tile_loads   [TILES];
  realtime     tile_first   [TILES];
  int          tile_errors  [TILES];

  // Whole phase
  int          load_owner;
  int          read_requests;
  int          loads;
  int          seed_beats;
  int          write_fifo [64];
  int          write_fifo_head;
  int          write_fifo_count;
  int          address_writes;
  int          data_writes;
  int          responses;
  realtime     last_response;
  realtime     phase_start;
  real         period;

  int errors;
  int messages;

  initial begin
    phase    = IDLE;
    errors   = 0;
    messages = 0;
    error_count = 0;
    period   = 1.0;
  end

  task automatic fail(input string text);
    errors = errors + 1;
    if (messages < MESSAGE_LIMIT) begin
      $display("%t CHECK FAIL traffic: %s", $realtime, text);
    end
    messages = messages + 1;
  endtask

  // ==========================================================================
  // Block centre and burst addresses, from the specification's numerics
  // ==========================================================================
  function automatic int centre(input int position, input int step, input int half, input int size);
    int value;
    value = step * ((position + 16 * step) / (32 * step));
    if (value < half) begin
      value = half;
    end
    if (value > size - half) begin
      value = size - half;
    end
    return value;
  endfunction

  function automatic logic [26:0] brick_address(input logic [26:0] base, input int rb, input int ab, input int eb);
    return base + (eb * (size_a / 2) + ab) * (size_r / 8) + rb;
  endfunction

  function automatic logic [26:0] kernel_address(input int node, input int burst, input int beat);
    return kernel_start[node] + ((burst % 4) * (size_a / 2) + burst / 4) * (size_r / 8) + beat;
  endfunction

  function automatic logic [26:0] region_address(input int node, input int burst, input int beat);
    return region_start[node] + ((burst / 16) * (size_a / 2) + burst % 16) * (size_r / 8) + beat;
  endfunction

  function automatic logic error_in(input logic [26:0] first, input int count);
    logic hit;
    hit = 1'b0;
    for (int slot = 0; slot < error_count; slot++) begin
      if (error_beat[slot] >= first && error_beat[slot] < first + count) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // ==========================================================================
  // Phase control
  // ==========================================================================
  task automatic clear_phase();
    load_owner       = -1;
    read_requests    = 0;
    loads            = 0;
    seed_beats       = 0;
    write_fifo_head  = 0;
    write_fifo_count = 0;
    address_writes   = 0;
    data_writes      = 0;
    responses        = 0;
    last_response    = 0;
    phase_start      = $realtime;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_node[tile]  = -1;
      tile_loads[tile] = 0;
      tile_first[tile] = 0;
      tile_errors[tile] = 0;
    end
    for (int node = 0; node < MAX_NODES; node++) begin
      started[node]    = 1'b0;
      loaded[node]     = 1'b0;
      read_error[node] = 1'b0;
      writes[node]     = 0;
      first_read[node] = 0;
      load_tile[node]  = -1;
      result_time[node] = 0;
      result_entry[node] = '0;
    end
  endtask

  task automatic start_seed_load();
    clear_phase();
    phase = SEEDS;
  endtask

  // Seeds must be in seed_entry; sizes and bases set
  task automatic start_volume();
    int position_r;
    int position_a;
    int position_e;
    int centre_r;
    int centre_a;
    int centre_e;

    clear_phase();
    for (int node = 0; node < node_count; node++) begin
      position_r = seed_entry[node][15:0];
      position_a = seed_entry[node][31:16];
      position_e = seed_entry[node][47:32];
      dispatched[node] = !seed_entry[node][48] && position_r < 32 * size_r
                         && position_a < 32 * size_a && position_e < 32 * size_e;
      centre_r = centre(position_r, 8, 16, size_r);
      centre_a = centre(position_a, 2, 16, size_a);
      centre_e = centre(position_e, 2, 8, size_e);
      kernel_start[node] = brick_address(prev_base, (centre_r - 8) / 8, (centre_a - 8) / 2, (centre_e - 4) / 2);
      region_start[node] = brick_address(cur_base, (centre_r - 16) / 8, (centre_a - 16) / 2, (centre_e - 8) / 2);
    end
    phase = VOLUME;
  endtask

  task automatic stop();
    phase = IDLE;
  endtask

  // ==========================================================================
  // Read requests
  // ==========================================================================
  task automatic check_seed_request();
    int first;
    int total;
    int burst_left;

    total = (node_count + 3) / 4;
    first = seed_beats;
    burst_left = 16 - (first % 16);
    if (burst_left > total - first) begin
      burst_left = total - first;
    end
    if (axi_arid != 4'd0) begin
      fail($sformatf("seed read with ARID %0d", axi_arid));
    end
    if (axi_araddr[31:5] != seed_base + first) begin
      fail($sformatf("seed read at beat %h, expected %h", axi_araddr[31:5], seed_base + first));
    end
    if (axi_arlen + 1 > burst_left) begin
      fail($sformatf("seed read of %0d beats, at most %0d expected", axi_arlen + 1, burst_left));
    end else if (axi_arlen + 1 < burst_left && ((axi_araddr[31:5] + axi_arlen + 1) % 128) != 0) begin
      fail($sformatf("seed burst split at beat %h, not at 4 KB", axi_araddr[31:5] + axi_arlen + 1));
    end
    seed_beats = seed_beats + axi_arlen + 1;
  endtask

  // One stream step: the request must cover the next beats of the expected
  // burst and may end early only at a 4 KB boundary
  task automatic check_stream(input int tile, input logic kernel);
    int          node;
    int          burst;
    int          beat;
    int          burst_beats;
    logic [26:0] expected;

    node = tile_node[tile];
    burst_beats = kernel ? 2 : 4;
    burst = kernel ? kernel_burst[tile] : region_burst[tile];
    beat  = kernel ? kernel_beat[tile] : region_beat[tile];
    expected = kernel ? kernel_address(node, burst, beat) : region_address(node, burst, beat);

    if (axi_araddr[31:5] != expected) begin
      fail($sformatf("node %0d tile %0d %s burst %0d beat %0d at %h, expected %h", node, tile,
                     kernel ? "kernel" : "region", burst, beat, axi_araddr[31:5], expected));
    end
    if (axi_arlen + 1 > burst_beats - beat) begin
      fail($sformatf("node %0d %s burst %0d: ARLEN %0d too long", node, kernel ? "kernel" : "region", burst, axi_arlen));
    end else if (axi_arlen + 1 < burst_beats - beat && ((axi_araddr[31:5] + axi_arlen + 1) % 128) != 0) begin
      fail($sformatf("node %0d %s burst %0d split away from 4 KB", node, kernel ? "kernel" : "region", burst));
    end
    if (error_in(axi_araddr[31:5], axi_arlen + 1)) begin
      read_error[node] = 1'b1;
      tile_errors[tile] = tile_errors[tile] + 1;
    end

    beat = beat + axi_arlen + 1;
    if (beat >= burst_beats) begin
      beat  = 0;
      burst = burst + 1;
    end
    if (kernel) begin
      kernel_burst[tile] = burst;
      kernel_beat[tile]  = beat;
    end else begin
      region_burst[tile] = burst;
      region_beat[tile]  = beat;
    end
  endtask

  // The first request of a load is kernel burst 0, which names the node.
  // Nodes are dispatched in order and identical tiles make their first
  // requests in that order, so loads start in node order.
  task automatic start_load(input int tile);
    int node;
    int next_node;

    node = -1;
    next_node = -1;
    for (int candidate = 0; candidate < node_count; candidate++) begin
      if (next_node < 0 && dispatched[candidate] && !started[candidate]) begin
        next_node = candidate;
      end
      if (node < 0 && dispatched[candidate] && !started[candidate]
          && axi_araddr[31:5] == kernel_start[candidate]) begin
        node = candidate;
      end
    end
    if (node < 0) begin
      fail($sformatf("tile %0d starts a load at %h that matches no waiting node", tile, axi_araddr[31:5]));
      return;
    end
    if (kernel_start[node] != kernel_start[next_node]) begin
      fail($sformatf("tile %0d loads node %0d while node %0d, dispatched earlier, has not started", tile, node, next_node));
    end
    started[node]    = 1'b1;
    first_read[node] = $realtime;
    load_tile[node]  = tile;
    tile_node[tile]  = node;
    kernel_burst[tile] = 0;
    kernel_beat[tile]  = 0;
    region_burst[tile] = 0;
    region_beat[tile]  = 0;
    if (tile_loads[tile] == 0) begin
      tile_first[tile] = $realtime;
    end
    tile_loads[tile] = tile_loads[tile] + 1;
    loads = loads + 1;
  endtask

  task automatic check_volume_request();
    int   tile;
    logic kernel;

    tile   = axi_arid[2:0];
    kernel = axi_arid[3];

    if (load_owner >= 0 && load_owner != tile) begin
      fail($sformatf("tile %0d request while the load of tile %0d is not fully issued", tile, load_owner));
    end
    if (tile_node[tile] < 0) begin
      if (!kernel) begin
        fail($sformatf("tile %0d load starts with a region burst at %h", tile, axi_araddr[31:5]));
        return;
      end
      start_load(tile);
      if (tile_node[tile] < 0) begin
        return;
      end
    end
    load_owner = tile;

    if (kernel) begin
      if (kernel_burst[tile] >= KERNEL_BURSTS) begin
        fail($sformatf("tile %0d: kernel burst beyond the 32 of node %0d", tile, tile_node[tile]));
        return;
      end
      check_stream(tile, 1'b1);
    end else begin
      if (kernel_burst[tile] < KERNEL_BURSTS) begin
        fail($sformatf("tile %0d: region burst before the kernel of node %0d is issued", tile, tile_node[tile]));
      end
      check_stream(tile, 1'b0);
      if (region_burst[tile] == REGION_BURSTS) begin
        loaded[tile_node[tile]] = 1'b1;
        tile_node[tile] = -1;
        load_owner = -1;
      end
    end
  endtask

  // ==========================================================================
  // Channel monitor
  // ==========================================================================
  always @(posedge clk) begin
    int node;
    int lane;

    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      read_requests = read_requests + 1;
      case (phase)
        SEEDS:   check_seed_request();
        VOLUME:  check_volume_request();
        default: fail($sformatf("read request at %h while no volume or seed load runs", axi_araddr));
      endcase
    end

    if (axi_awvalid === 1'b1 && axi_awready === 1'b1) begin
      address_writes = address_writes + 1;
      node = (axi_awaddr - 32 * result_base) / 8;
      if (phase != VOLUME) begin
        fail($sformatf("result write at %h while no volume runs", axi_awaddr));
      end else if (axi_awaddr < 32 * result_base || node >= node_count || axi_awaddr[2:0] != 3'd0) begin
        fail($sformatf("result write at %h outside the result area", axi_awaddr));
      end else begin
        writes[node] = writes[node] + 1;
        result_time[node] = $realtime;
        if (writes[node] > 1) begin
          fail($sformatf("node %0d written %0d times", node, writes[node]));
        end
        if (dispatched[node] && !loaded[node]) begin
          fail($sformatf("node %0d result before its load was issued", node));
        end
        write_fifo[(write_fifo_head + write_fifo_count) % 64] = node;
        write_fifo_count = write_fifo_count + 1;
      end
    end

    if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
      data_writes = data_writes + 1;
      if (write_fifo_count > 0) begin
        node = write_fifo[write_fifo_head];
        write_fifo_head  = (write_fifo_head + 1) % 64;
        write_fifo_count = write_fifo_count - 1;
        lane = node % 4;
        result_entry[node] = axi_wdata[64*lane +: 64];
        for (int other = 0; other < 4; other++) begin
          if (other != lane && axi_wdata[64*other +: 64] != 64'd0) begin
            fail($sformatf("node %0d write data has lane %0d nonzero", node, other));
          end
        end
      end else if (phase == VOLUME) begin
        fail("write data without a result address");
      end
    end

    if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
      responses = responses + 1;
      last_response = $realtime;
    end
  end

  // ==========================================================================
  // Summary of a finished volume
  // ==========================================================================
  function automatic int node_cycles(input int node);
    return int'((result_time[node] - first_read[node]) / period);
  endfunction

  task automatic finish_volume(output int worst_cycles, output int split_requests);
    int cycles;
    int dispatched_count;

    worst_cycles = 0;
    dispatched_count = 0;
    for (int node = 0; node < node_count; node++) begin
      if (writes[node] != 1) begin
        fail($sformatf("node %0d written %0d times in the volume", node, writes[node]));
      end
      if (dispatched[node]) begin
        dispatched_count = dispatched_count + 1;
        if (!loaded[node]) begin
          fail($sformatf("node %0d was dispatchable but its load was not issued", node));
        end else begin
          cycles = node_cycles(node);
          if (cycles > worst_cycles) begin
            worst_cycles = cycles;
          end
        end
      end
    end
    if (loads != dispatched_count) begin
      fail($sformatf("%0d loads for %0d dispatchable nodes", loads, dispatched_count));
    end
    split_requests = read_requests - (KERNEL_BURSTS + REGION_BURSTS) * loads;
  endtask

endmodule
