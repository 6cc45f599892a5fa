// ============================================================================
// position_tables_tb.sv : position table wrapper against a word model
// ============================================================================
module position_tables_tb;

  localparam int NODES         = 1024;
  localparam int SETTLE_CYCLES = 12;
  localparam int READ_TIMEOUT  = 64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         read_request = 1'b0;
  logic [9:0]   read_node = '0;
  logic         read_half = 1'b0;
  logic         read_grant;
  logic         read_valid;
  logic [63:0]  read_entry;
  logic         write_request = 1'b0;
  logic [9:0]   write_node = '0;
  logic [127:0] write_word = '0;
  logic         write_grant;
  logic         seed_write = 1'b0;
  logic [7:0]   seed_word = '0;
  logic [3:0]   seed_macros = '0;
  logic [255:0] seed_data = '0;

  position_tables dut (.*);

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  real     period_ns = 1.0;
  longint  cycle     = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle++;
  end

  // Inputs change and outputs are sampled a quarter period after the falling
  // edge, clear of both edges
  task automatic settle();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  // ==========================================================================
  // Word model
  // ==========================================================================

  // expected[n] is node n's 128-bit word. Until cycle settled[n] the word may
  // also read as either[n], its value before a result write still in flight.
  // A write that a reset cuts may leave either value, which resolve settles.
  logic [127:0] expected [int];
  logic [127:0] either   [int];
  longint       settled  [int];
  int           errors     = 0;
  int           reads_seen = 0;

  function automatic logic [127:0] entry_pattern(input int node, input int salt);
    logic [63:0] value;
    value = {16'(salt), 6'd0, 10'(node), 32'(node * 32'h9e37_79b9 + salt * 32'h85eb_ca6b)};
    return {value ^ 64'h5a5a_0000_0000_a5a5, value};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $error("TABLE %s (cycle %0d)", message, cycle);
    end
  endtask

  // ==========================================================================
  // Seed load: one beat of four entries a cycle, data in the cycle after
  // ==========================================================================

  logic [255:0] seed_beat_data = '0;

  always @(posedge clk) begin
    seed_data <= seed_beat_data;
  end

  task automatic seed_load(input int nodes, input int salt);
    int beats;
    beats = (nodes + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      settle();
      seed_write  = 1'b1;
      seed_word   = 8'(beat);
      for (int entry = 0; entry < 4; entry++) begin
        int node;
        node = 4 * beat + entry;
        seed_macros[entry] = node < nodes;
        seed_beat_data[64*entry +: 64] = entry_pattern(node, salt)[63:0];
        if (node < nodes) begin
          expected[node] = {2{entry_pattern(node, salt)[63:0]}};
          either.delete(node);
        end else begin
          // A whole row may be written, so the word is left unchecked
          expected.delete(node);
          either.delete(node);
        end
      end
    end
    settle();
    seed_write  = 1'b0;
    seed_macros = '0;
  endtask

  // ==========================================================================
  // Result write: granted in the cycle of its request
  // ==========================================================================

  task automatic write_now(input int node, input logic [127:0] word);
    write_request = 1'b1;
    write_node    = 10'(node);
    write_word    = word;
    #(period_ns / 16.0);
    if (!write_grant) begin
      fail($sformatf("write of node %0d not granted in its cycle", node));
    end
    if (expected.exists(node)) begin
      either[node] = expected[node];
    end
    expected[node] = word;
    settled[node]  = cycle + SETTLE_CYCLES;
  endtask

  task automatic write_idle();
    write_request = 1'b0;
  endtask

  // ==========================================================================
  // Dispatch read: request held until granted, one read in flight
  // ==========================================================================

  task automatic dispatch_read(input int node, input logic half, input string label);
    int           waited;
    logic [63:0]  want;
    logic [63:0]  other;
    waited = 0;
    read_request = 1'b1;
    read_node    = 10'(node);
    read_half    = half;
    #(period_ns / 16.0);
    while (!read_grant) begin
      waited++;
      if (waited > READ_TIMEOUT) begin
        fail($sformatf("%s: read of node %0d never granted", label, node));
        read_request = 1'b0;
        return;
      end
      settle();
    end
    settle();
    read_request = 1'b0;
    waited = 0;
    while (!read_valid) begin
      waited++;
      if (waited > READ_TIMEOUT) begin
        fail($sformatf("%s: no read data for node %0d", label, node));
        return;
      end
      settle();
    end
    reads_seen++;
    if (!expected.exists(node)) begin
      return;
    end
    if (either.exists(node) && cycle > settled[node]) begin
      either.delete(node);
    end
    want = half ? expected[node][127:64] : expected[node][63:0];
    if (read_entry === want) begin
      return;
    end
    if (either.exists(node)) begin
      other = half ? either[node][127:64] : either[node][63:0];
      if (read_entry === other) begin
        return;
      end
    end
    fail($sformatf("%s: node %0d table %0d reads %h, expected %h", label, node, half, read_entry, want));
  endtask

  // After a reset or a write, a word that read as either value keeps it
  task automatic resolve(input int node);
    logic [127:0] cut;
    logic [63:0]  low;
    logic [63:0]  high;
    if (!either.exists(node)) begin
      return;
    end
    cut = either[node];
    dispatch_read(node, 1'b0, "resolve");
    low = read_entry;
    dispatch_read(node, 1'b1, "resolve");
    high = read_entry;
    if ({high, low} === cut) begin
      expected[node] = cut;
    end else if ({high, low} !== expected[node]) begin
      fail($sformatf("node %0d word %h after a cut write, neither %h nor %h", node, {high, low}, cut,
                     expected[node]));
    end
    either.delete(node);
  endtask

  // Every word of both tables
  task automatic sweep(input string label);
    repeat (SETTLE_CYCLES) settle();
    for (int node = 0; node < NODES; node++) begin
      dispatch_read(node, 1'b0, label);
      dispatch_read(node, 1'b1, label);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // A dispatch read of node n + 16 (same macro, next row) requested 0 to 3
  // cycles after the write of node n is granted, so that one of them comes in
  // the cycle after the read of the read-modify-write
  task automatic run_next_row();
    int node;
    for (int offset = 0; offset < 4; offset++) begin
      for (int base = 0; base < 32; base++) begin
        node = 64 * offset + 2 * base + (base % 2);
        settle();
        fork
          begin
            write_now(node, entry_pattern(node, 100 + offset) ^ {128{1'b1}});
            settle();
            write_idle();
          end
          begin
            repeat (offset) settle();
            dispatch_read(node + 16, base % 2, $sformatf("next_row offset %0d", offset));
          end
        join
        repeat (SETTLE_CYCLES) settle();
        dispatch_read(node ^ 1, 1'b0, $sformatf("next_row partner offset %0d", offset));
        dispatch_read(node ^ 1, 1'b1, $sformatf("next_row partner offset %0d", offset));
        dispatch_read(node, 1'b1, $sformatf("next_row written offset %0d", offset));
      end
    end
  endtask

  // Results of the two nodes of one row, 2k and 2k + 1, with 1 to 4 cycles
  // between their grants, then write-backs of each pair in the other order
  task automatic run_row_pair(input int first_spacing);
    int first;
    for (int spacing = first_spacing; spacing <= 4; spacing++) begin
      for (int pair = 0; pair < 64; pair++) begin
        first = 2 * (8 * (spacing - 1) + pair) + (pair % 2) * 256;
        for (int order = 0; order < 2; order++) begin
          settle();
          write_now(first ^ order, entry_pattern(first ^ order, 200 + spacing + 8 * order));
          for (int gap = 1; gap < spacing; gap++) begin
            settle();
            write_idle();
          end
          settle();
          write_now(first ^ order ^ 1, entry_pattern(first ^ order ^ 1, 200 + spacing + 8 * order));
          settle();
          write_idle();
          repeat (SETTLE_CYCLES) settle();
          dispatch_read(first, 1'b0, $sformatf("row_pair spacing %0d", spacing));
          dispatch_read(first, 1'b1, $sformatf("row_pair spacing %0d", spacing));
          dispatch_read(first ^ 1, 1'b0, $sformatf("row_pair spacing %0d", spacing));
          dispatch_read(first ^ 1, 1'b1, $sformatf("row_pair spacing %0d", spacing));
        end
      end
    end
  endtask

  // A core reset 0 to 4 cycles after a write is granted, held for 3 cycles,
  // then a read in the first cycle after it and a sweep of the two rows
  task automatic run_reset_between();
    int node;
    for (int offset = 0; offset < 5; offset++) begin
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        node = 2 * (16 * offset + 4 * repeat_index) + repeat_index % 2;
        settle();
        write_now(node, entry_pattern(node, 300 + offset) ^ {64'd0, {64{1'b1}}});
        repeat (offset) begin
          settle();
          write_idle();
        end
        settle();
        write_idle();
        rst_n = 1'b0;
        foreach (either[other]) begin
          if (cycle <= settled[other]) begin
            settled[other] = cycle + 100_000;
          end
        end
        repeat (3) settle();
        rst_n = 1'b1;
        dispatch_read(node ^ 1, 1'b0, $sformatf("reset offset %0d, first read", offset));
        resolve(node);
        dispatch_read(node ^ 1, 1'b1, $sformatf("reset offset %0d", offset));
        dispatch_read(node + 16, 1'b0, $sformatf("reset offset %0d", offset));
        dispatch_read(node ^ 17, 1'b1, $sformatf("reset offset %0d", offset));
      end
    end
  endtask

  // A seed load followed at once by dispatch reads, then a short load whose
  // last beat is partial
  task automatic run_seed_dispatch();
    seed_load(NODES, 400);
    for (int node = 0; node < 64; node++) begin
      dispatch_read(node, node % 2, "seed_dispatch");
    end
    seed_load(22, 401);
    for (int node = 0; node < 24; node++) begin
      dispatch_read(node, 1'b1, "seed_dispatch short");
    end
  endtask

  // Random results and write-backs, at least 3 cycles apart as from the
  // dispatcher, beside random dispatch reads
  task automatic run_random(input int seed);
    int unsigned write_state;
    int unsigned read_state;
    bit          writes_done;
    write_state = 32'(seed) * 32'd2654435761 + 32'd1;
    read_state  = 32'(seed) * 32'd40503 + 32'd7;
    writes_done = 1'b0;
    fork
      begin
        for (int step = 0; step < 1500; step++) begin
          write_state = write_state * 32'd1664525 + 32'd1013904223;
          settle();
          write_now(int'(write_state[25:16]), entry_pattern(int'(write_state[25:16]), int'(write_state[31:26]) + 500));
          settle();
          write_idle();
          repeat (1 + int'(write_state[5:4])) settle();
        end
        writes_done = 1'b1;
      end
      begin
        while (!writes_done) begin
          read_state = read_state * 32'd1664525 + 32'd1013904223;
          dispatch_read(int'(read_state[25:16]), read_state[9], "random");
        end
      end
    join
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  string test_name;
  int    seed = 1;
  int    first_spacing = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_spacing=%d", first_spacing));

    repeat (4) settle();
    rst_n = 1'b1;
    repeat (2) settle();
    seed_load(NODES, seed);

    case (test_name)
      "next_row":      run_next_row();
      "row_pair":      run_row_pair(first_spacing);
      "reset":         run_reset_between();
      "seed_dispatch": run_seed_dispatch();
      "random":        run_random(seed);
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    sweep($sformatf("%s sweep", test_name));
    $display("%s: %0d reads checked, %0d errors, %0d cycles", test_name, reads_seen, errors, cycle);
    if (errors == 0 && reads_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 400_000);
    $error("TABLE watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
