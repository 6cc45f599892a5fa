--- a/tb/ste_trk_tb.sv
+++ b/tb/ste_trk_tb.sv
@@ -292,11 +292,17 @@
   // ==========================================================================
   // Model vectors
   // ==========================================================================
+  // The bench runs from the project's root, and the vectors of the change
+  // stand in the patched tree that make builds there
+  localparam string CASES = "build/eco/tree/tests/cases";
+
   logic [255:0] seed_beats [4];
   logic [63:0]  results1   [TRK_NODES];
   logic [63:0]  results2   [TRK_NODES];
   logic [127:0] table1     [TRK_NODES];
   logic [127:0] table2     [TRK_NODES];
+  logic [63:0]  tiles1     [TRK_NODES];
+  logic [63:0]  tiles2     [TRK_NODES];
 
   // Expected position tables and parity
   logic [127:0] table_word [TRK_NODES];
@@ -623,6 +629,7 @@
         fail($sformatf("node %0d beyond the node count was written", node));
       end
     end
+    check_edge_rule(volume, count, result_base);
     parity = 1 - parity;
 
     if (count == TRK_NODES) begin
@@ -644,6 +651,100 @@
                    volume, count, volume_cycles, worst_cycles, split_requests, u_memory.max_outstanding));
   endtask
 
+  // A dispatched node whose tile result has edge_r, edge_a or edge_e set is
+  // written with lost set and the tile's positions, flags and best sum. A
+  // node that is not dispatched is written as its seed with lost set, which
+  // for a node written lost by the volume before reads its table word back.
+  int edge_written;
+  int edge_returned;
+
+  task automatic check_edge_rule(input int volume, input int count, input logic [26:0] result_base);
+    logic [63:0] tile;
+    logic [63:0] expected;
+    logic [63:0] stored;
+    logic [63:0] seed;
+    int          edges;
+    int          returned;
+
+    edges    = 0;
+    returned = 0;
+    for (int node = 0; node < count; node++) begin
+      stored = u_memory.read_entry(32 * result_base + 8 * node);
+      seed   = u_loads.seed_entry[node];
+      if (u_loads.dispatched[node]) begin
+        tile = (volume == 1) ? tiles1[node % TRK_NODES] : tiles2[node % TRK_NODES];
+        tile[49] = tile[49] | u_loads.read_error[node];
+        if (tile[48] !== 1'b0) begin
+          fail($sformatf("tile result vector of node %0d has lost set", node));
+        end
+        expected = tile;
+        expected[48] = |tile[55:53];
+        edges = edges + (expected[48] ? 1 : 0);
+        if (u_loads.result_entry[node] !== expected) begin
+          fail($sformatf("volume %0d node %0d with edge flags %b written %h, the tile's %h gives %h", volume, node,
+                         tile[55:53], u_loads.result_entry[node], tile, expected));
+        end
+        if (stored !== expected) begin
+          fail($sformatf("volume %0d node %0d with edge flags %b holds %h in memory, the tile's %h gives %h", volume,
+                         node, tile[55:53], stored, tile, expected));
+        end
+      end else begin
+        expected = seed;
+        expected[48] = 1'b1;
+        if (seed[48] && seed[55:53] != 3'b000) begin
+          returned = returned + 1;
+        end
+        if (u_loads.started[node]) begin
+          fail($sformatf("volume %0d node %0d with seed %h was loaded", volume, node, seed));
+        end
+        if (u_loads.result_entry[node] !== expected || stored !== expected) begin
+          fail($sformatf("volume %0d node %0d, seed %h, written %h and %h in memory, expected %h", volume, node, seed,
+                         u_loads.result_entry[node], stored, expected));
+        end
+      end
+    end
+    edge_written  = edge_written + edges;
+    edge_returned = edge_returned + returned;
+    note($sformatf("volume %0d: %0d edge results written as lost, %0d nodes lost at an edge before written back",
+                   volume, edges, returned));
+  endtask
+
+  // Loads start in node order, and each at least STAGGER cycles after the
+  // one before, as the offers do. The first loads, which find every tile
+  // free, follow at that spacing: the volume time puts the last tile's start
+  // 7 x 576 cycles after the first, which leaves a few cycles for each offer.
+  localparam int OFFER_SLACK = 4;
+
+  task automatic check_load_spacing(input int count, input int free_loads, output int closest);
+    int previous;
+    int spacing;
+    int loads;
+
+    previous = -1;
+    closest  = -1;
+    loads    = 0;
+    for (int node = 0; node < count; node++) begin
+      if (u_loads.started[node]) begin
+        if (previous >= 0) begin
+          spacing = int'((u_loads.first_read[node] - u_loads.first_read[previous]) / core_period);
+          if (closest < 0 || spacing < closest) begin
+            closest = spacing;
+          end
+          if (spacing < STAGGER) begin
+            fail($sformatf("node %0d load starts %0d cycles after the load of node %0d, offers are %0d apart", node,
+                           spacing, previous, STAGGER));
+          end
+          if (loads < free_loads && spacing > STAGGER + OFFER_SLACK) begin
+            fail($sformatf("node %0d load starts %0d cycles after the load of node %0d with a tile free", node,
+                           spacing, previous));
+          end
+        end
+        previous = node;
+        loads = loads + 1;
+      end
+    end
+  endtask
+
   task automatic run_volume(input int volume, input int count);
     int worst_cycles;
     int volume_cycles;
@@ -835,10 +936,12 @@
     int volume_cycles;
     int bound;
     int tile_cycles;
+    int spacing;
 
     bring_up(TRK_NODES);
     start_volume(1, TRK_NODES);
     finish_volume(1, TRK_NODES, worst_cycles, volume_cycles);
+    check_load_spacing(TRK_NODES, 8, spacing);
     check_tile_segments();
 
     for (int tile = 0; tile < 8; tile++) begin
@@ -955,6 +1058,10 @@
     expect_seed_load_done();
     run_volume(1, TRK_NODES);
     run_volume(2, TRK_NODES);
+    if (edge_written < 4 || edge_returned < 4) begin
+      fail($sformatf("two volumes wrote %0d edge results as lost and wrote back %0d, the vectors hold 4", edge_written,
+                     edge_returned));
+    end
 
     configure(TRK_NODES, TRK_VOLUME1_BASE, TRK_VOLUME2_BASE, TRK_RESULT1_BASE);
     set_field(SIZE_R, 11, 32);
@@ -999,39 +1106,77 @@
     note($sformatf("table 0 read back: %0d nodes as lost entries, %0d through their load addresses", count, TRK_NODES - count));
   endtask
 
-  // An abort that drains while the last node becomes done, and an abort in
-  // the middle of a load; both volumes must then run again from the same seeds
+  // An abort while the last node's result waits to be written, and an abort
+  // in the middle of a load; both volumes must then run again from the same
+  // seeds. Node 4 finishes last of five and saturates in range, so its write
+  // address is held off until the abort has been taken; the write must then
+  // complete with lost set.
+  localparam int EDGE_NODE = 4;
+
+  task automatic hold_edge_write(input logic [26:0] result_base);
+    int wait_cycles;
+
+    wait_cycles = 0;
+    while (u_loads.address_writes < EDGE_NODE && wait_cycles < 20000) begin
+      @(posedge clk_core);
+      wait_cycles = wait_cycles + 1;
+    end
+    u_memory.write_hold = 1'b1;
+    while (!(axi_awvalid === 1'b1 && axi_awaddr == 32 * result_base + 8 * EDGE_NODE) && wait_cycles < 20000) begin
+      @(posedge clk_core);
+      wait_cycles = wait_cycles + 1;
+    end
+    if (wait_cycles == 20000) begin
+      fail($sformatf("no write address of node %0d after %0d writes", EDGE_NODE, u_loads.address_writes));
+    end
+  endtask
+
   task automatic test_abort();
     logic [511:0] value;
+    logic [63:0]  stored;
     int           wait_cycles;
-    realtime      last_write;
+    realtime      held;
 
     u_memory.write_latency_min = 200;
     u_memory.write_latency_max = 200;
     bring_up(TRK_NODES);
-    start_volume(1, 4);
+    start_volume(1, EDGE_NODE + 1);
     value = '0;
     value[TOP_BITS-1:0] = control | command(CMD_ABORT);
     u_ring.prepare(ring_length, value);
+    hold_edge_write(TRK_RESULT1_BASE);
+    held = $realtime;
+    u_ring.commit();
+    ring_cycles(8);
+    core_cycles(40);
+    ring_read();
+    expect_bit(ABORTED, 1'b1, "aborted with a result write address held");
+    expect_bit(BUSY, 1'b1, "busy with a result write address held");
+    if (axi_awvalid !== 1'b1) begin
+      fail("the held result write address was withdrawn after the abort");
+    end
+    note($sformatf("abort update %0d cycles after node %0d's write address was held, released %0d cycles after it",
+                   int'((u_ring.update_time - held) / core_period), EDGE_NODE, cycles_since(held)));
+    u_memory.write_hold = 1'b0;
     wait_cycles = 0;
-    while (u_loads.address_writes < 4 && wait_cycles < 20000) begin
+    while (u_loads.address_writes < EDGE_NODE + 1 && wait_cycles < 1000) begin
       @(posedge clk_core);
       wait_cycles = wait_cycles + 1;
     end
-    last_write = $realtime;
-    u_ring.commit();
     if (u_memory.writes_outstanding == 0) begin
-      fail("the last result write was answered before the abort");
+      fail("the held result write was answered before the drain was checked");
     end
-    note($sformatf("abort update %0d cycles after the last result address, its response due after 200",
-                   int'((u_ring.update_time - last_write) / core_period)));
-    ring_cycles(8);
     u_loads.stop();
     expect_abort_drained();
     expect_bit(PARITY, 1'b0, "parity after an abort that drained over the last node");
-    run_volume(1, 4);
+    stored = u_memory.read_entry(32 * TRK_RESULT1_BASE + 8 * EDGE_NODE);
+    if (stored !== results1[EDGE_NODE] || !stored[48]) begin
+      fail($sformatf("node %0d written %h over the abort, model %h", EDGE_NODE, stored, results1[EDGE_NODE]));
+    end
+    run_volume(1, EDGE_NODE + 1);
 
-    // Table 1 holds results for nodes 0 to 3 and seeds beyond, which keeps every tile loading
+    // Table 1 holds results for nodes 0 to 4, node 4 lost, and seeds beyond,
+    // which keeps every tile loading
     start_volume(2, TRK_NODES);
     wait_traffic(24);
     ring_write(command(CMD_ABORT));
@@ -1040,7 +1185,7 @@
     expect_bit(PARITY, 1'b1, "parity after an abort in a load");
     u_memory.write_latency_min = 2;
     u_memory.write_latency_max = 2;
-    run_volume(2, 4);
+    run_volume(2, EDGE_NODE + 1);
   endtask
 
   task automatic test_reset_core();
@@ -1127,6 +1272,41 @@
     note($sformatf("first transfer checked %0d cycles after the release", cycles_since(release_time)));
 
     reset_core_idle();
+    reset_core_edge_write();
+  endtask
+
+  // Core reset while the write address of node 4's edge result is held off;
+  // the write must not survive, and the volume then runs again from new seeds
+  task automatic reset_core_edge_write();
+    logic [63:0] stored;
+
+    seed_load(TRK_NODES);
+    expect_seed_load_done();
+    start_volume(1, EDGE_NODE + 1);
+    hold_edge_write(TRK_RESULT1_BASE);
+    @(posedge clk_core);
+    #(core_period * 0.3);
+    rst_core_n = 1'b0;
+    u_loads.stop();
+    #0.01;
+    if ({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready} !== 5'b0) begin
+      fail("AXI handshake outputs not low right after the reset with a result write held");
+    end
+    u_memory.write_hold = 1'b0;
+    core_cycles(20);
+    expect_reset_values();
+    stored = u_memory.read_entry(32 * TRK_RESULT1_BASE + 8 * EDGE_NODE);
+    if (stored !== {48'hDEAD_BEEF_0BAD, 16'(EDGE_NODE)}) begin
+      fail($sformatf("node %0d written %h although its write address was held over the core reset", EDGE_NODE, stored));
+    end
+    @(posedge clk_core);
+    #(core_period * 0.4);
+    rst_core_n = 1'b1;
+    core_cycles(4);
+    wait_status(TILE_READY, 1'b1, "tile_ready after the core reset over a held write", 10);
+    seed_load(TRK_NODES);
+    expect_seed_load_done();
+    run_volume(1, EDGE_NODE + 1);
   endtask
 
   // Core reset alone with no traffic, and a seed load command at the first
@@ -1493,6 +1673,9 @@
     if (!u_loads.read_error[0] || !u_loads.read_error[4]) begin
       fail("nodes 0 and 4 did not read their error beats");
     end
+    if (u_loads.result_entry[4][49:48] !== 2'b11 || u_loads.result_entry[4][55:53] === 3'b000) begin
+      fail($sformatf("node 4, at the range edge with a read error, written %h", u_loads.result_entry[4]));
+    end
     for (int tile = 0; tile < 8; tile++) begin
       if (u_loads.tile_errors[tile] == 0) begin
         fail($sformatf("tile %0d read no error beat", tile));
@@ -1694,6 +1877,128 @@
                    u_loads.tile_loads[4]));
   endtask
 
+  // ==========================================================================
+  // Runs of lost seeds
+  // ==========================================================================
+  // Forty lost seeds open the volume and forty more follow the ninth tracked
+  // node, which tile 0 takes when its first node is done. Write responses of
+  // 300 cycles hold each write-back to about 38 cycles at 8 writes
+  // outstanding, so each run lasts about 1,500 cycles, and tiles 1 and 2
+  // become free during the second one. Offers must still stand 576 cycles
+  // apart, so that no load waits behind another.
+  localparam logic [26:0] LOST_SEED_BASE   = 27'h0043A00;
+  localparam logic [26:0] LOST_RESULT_BASE = 27'h0043B00;
+  localparam int          LOST_RUN         = 40;
+  localparam int          LOST_FIRST       = 9;
+  localparam int          LOST_SECOND      = 7;
+  localparam int          LOST_NODES       = 2 * LOST_RUN + LOST_FIRST + LOST_SECOND;
+
+  task automatic test_lost_runs();
+    int          vector_nodes [TRK_NODES];
+    int          vector_count;
+    int          vector_of [LOST_NODES];
+    logic [63:0] seed [LOST_NODES];
+    logic [63:0] expected;
+    logic [63:0] stored;
+    int          tracked;
+    int          wait_cycles;
+    int          worst_cycles;
+    int          split_requests;
+    int          spacing;
+    int          wrong;
+    realtime     second_run [2];
+
+    u_memory.write_latency_min = 300;
+    u_memory.write_latency_max = 300;
+    reset_both();
+    ports_checked = 1'b1;
+    power_up();
+
+    vector_count = 0;
+    for (int node = 0; node < TRK_NODES; node++) begin
+      if (seed_dispatched(seed_beats[node / 4][64 * (node % 4) +: 64])) begin
+        vector_nodes[vector_count] = node;
+        vector_count = vector_count + 1;
+      end
+    end
+    tracked = 0;
+    for (int node = 0; node < LOST_NODES; node++) begin
+      if (node < LOST_RUN || (node >= LOST_RUN + LOST_FIRST && node < 2 * LOST_RUN + LOST_FIRST)) begin
+        vector_of[node] = -1;
+        seed[node] = lost_entry(node);
+      end else begin
+        vector_of[node] = vector_nodes[tracked % vector_count];
+        seed[node] = seed_beats[vector_of[node] / 4][64 * (vector_of[node] % 4) +: 64];
+        tracked = tracked + 1;
+      end
+      u_memory.write_entry(32 * LOST_SEED_BASE + 8 * node, seed[node]);
+    end
+    seed_load_from(LOST_NODES, LOST_SEED_BASE);
+    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after the seeds of the lost runs");
+    parity = 0;
+
+    configure(LOST_NODES, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, LOST_RESULT_BASE);
+    for (int node = 0; node < LOST_NODES + 4; node++) begin
+      u_loads.seed_entry[node] = (node < LOST_NODES) ? seed[node] : 64'd0;
+      u_memory.write_entry(32 * LOST_RESULT_BASE + 8 * node, {48'hDEAD_BEEF_0BAD, 16'(node)});
+    end
+    u_loads.start_volume();
+    ring_write(command(CMD_START));
+    start_time = u_ring.update_time;
+
+    wait_cycles = 0;
+    while (u_loads.responses < LOST_NODES && wait_cycles < 100000) begin
+      @(posedge clk_core);
+      wait_cycles = wait_cycles + 1;
+    end
+    wait_volume_end(LOST_NODES);
+    u_loads.finish_volume(worst_cycles, split_requests);
+    check_load_spacing(LOST_NODES, 8, spacing);
+    u_loads.stop();
+    expect_bit(ABORTED, 1'b0, "aborted after the lost runs");
+    expect_bit(PARITY, 1'b1, "parity after the lost runs");
+    if (field(NODES_DONE, 11) != LOST_NODES) begin
+      fail($sformatf("nodes_done reads %0d, expected %0d", field(NODES_DONE, 11), LOST_NODES));
+    end
+
+    wrong = 0;
+    for (int node = 0; node < LOST_NODES + 4; node++) begin
+      stored = u_memory.read_entry(32 * LOST_RESULT_BASE + 8 * node);
+      if (node >= LOST_NODES) begin
+        expected = {48'hDEAD_BEEF_0BAD, 16'(node)};
+      end else if (vector_of[node] < 0) begin
+        expected = seed[node];
+      end else begin
+        expected = results1[vector_of[node]];
+      end
+      if (stored !== expected || (node < LOST_NODES && u_loads.result_entry[node] !== expected)) begin
+        wrong = wrong + 1;
+        if (wrong <= 4) begin
+          fail($sformatf("lost runs node %0d: result %h, expected %h", node, stored, expected));
+        end
+      end
+    end
+
+    // The second run must end with at least two tiles free, or it tests no spacing
+    second_run[0] = u_loads.result_time[LOST_RUN + LOST_FIRST];
+    second_run[1] = u_loads.result_time[2 * LOST_RUN + LOST_FIRST - 1];
+    note($sformatf("second run written from %0d to %0d cycles after the start, node %0d loaded at %0d, node %0d at %0d",
+                   int'((second_run[0] - start_time) / core_period), int'((second_run[1] - start_time) / core_period),
+                   LOST_RUN + LOST_FIRST - 1,
+                   int'((u_loads.first_read[LOST_RUN + LOST_FIRST - 1] - start_time) / core_period),
+                   2 * LOST_RUN + LOST_FIRST, int'((u_loads.first_read[2 * LOST_RUN + LOST_FIRST] - start_time) / core_period)));
+    if (u_loads.result_time[LOST_RUN + 2] > second_run[1]) begin
+      fail("the second run of lost seeds ended before tile 2 was free");
+    end
+    note($sformatf("%0d nodes, %0d tracked, in %0d cycles, worst node %0d cycles, loads %0d cycles apart at least",
+                   LOST_NODES, tracked, int'((u_loads.last_response - start_time) / core_period), worst_cycles, spacing));
+    $display("FIGURE lost_runs_node_cycles %0d", worst_cycles);
+    $display("FIGURE lost_runs_load_spacing %0d", spacing);
+    if (worst_cycles > NODE_BUDGET) begin
+      fail($sformatf("node_cycles %0d above the budget of %0d", worst_cycles, NODE_BUDGET));
+    end
+  endtask
+
   // pwr_req follows the register in functional mode and is 1 in scan mode
   task automatic expect_pwr_req(input logic value, input string when);
     #1;
@@ -1742,6 +2047,8 @@
   initial begin
     errors        = 0;
     messages      = 0;
+    edge_written  = 0;
+    edge_returned = 0;
     ports_checked = 1'b0;
     port_failed   = '0;
     port_failures = 0;
@@ -1756,19 +2063,21 @@
     ring_length   = TOP_BITS;
     parity        = 0;
 
-    $readmemh("tests/cases/trk_seeds.hex", seed_beats);
-    $readmemh("tests/cases/trk_results1.hex", results1);
-    $readmemh("tests/cases/trk_results2.hex", results2);
-    $readmemh("tests/cases/trk_table1.hex", table1);
-    $readmemh("tests/cases/trk_table2.hex", table2);
+    $readmemh({CASES, "/trk_seeds.hex"}, seed_beats);
+    $readmemh({CASES, "/trk_results1.hex"}, results1);
+    $readmemh({CASES, "/trk_results2.hex"}, results2);
+    $readmemh({CASES, "/trk_table1.hex"}, table1);
+    $readmemh({CASES, "/trk_table2.hex"}, table2);
+    $readmemh({CASES, "/trk_tile1.hex"}, tiles1);
+    $readmemh({CASES, "/trk_tile2.hex"}, tiles2);
 
     // Settings after the models' own start values
     #0.05;
     u_memory.base = TRK_MEMORY_BASE;
-    u_memory.load("tests/cases/trk_volume0.hex", TRK_VOLUME0_OFFSET);
-    u_memory.load("tests/cases/trk_volume1.hex", TRK_VOLUME1_OFFSET);
-    u_memory.load("tests/cases/trk_volume2.hex", TRK_VOLUME2_OFFSET);
-    u_memory.load("tests/cases/trk_seeds.hex", TRK_SEED_OFFSET);
+    u_memory.load({CASES, "/trk_volume0.hex"}, TRK_VOLUME0_OFFSET);
+    u_memory.load({CASES, "/trk_volume1.hex"}, TRK_VOLUME1_OFFSET);
+    u_memory.load({CASES, "/trk_volume2.hex"}, TRK_VOLUME2_OFFSET);
+    u_memory.load({CASES, "/trk_seeds.hex"}, TRK_SEED_OFFSET);
     u_loads.period = core_period;
     note($sformatf("clk_core %0.2f ns, clk_ring %0.2f ns", core_period, ring_period));
 
@@ -1783,6 +2092,7 @@
       "errors":     test_errors();
       "abort":      test_abort();
       "table_words": test_table_words();
+      "lost_runs":  test_lost_runs();
       "scan_power": test_scan_power();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
@@ -1817,6 +2127,7 @@
     case (test_name)
       "scan_power": time_limit = 60000.0;
       "seeds":      time_limit = 120000.0;
+      "reset_core": time_limit = 120000.0;
       "jitter":     time_limit = 160000.0;
       "table_words": time_limit = 340000.0;
       default:      time_limit = 80000.0;
--- a/tb/trk_axi_memory.sv
+++ b/tb/trk_axi_memory.sv
@@ -56,6 +56,7 @@
   int unsigned write_latency_max;
   int unsigned ready_percent;
   logic        interleave;
+  logic        write_hold;
   logic [26:0] read_error_beat  [ERROR_SLOTS];
   int          read_error_count;
   logic [28:0] write_error_word [ERROR_SLOTS];
@@ -139,6 +140,7 @@
     write_latency_max = 2;
     ready_percent     = 100;
     interleave        = 1'b0;
+    write_hold        = 1'b0;
     read_error_count  = 0;
     write_error_count = 0;
     errors            = 0;
@@ -567,7 +569,7 @@
 
     // Ready masks for the next cycle
     ar_allow <= (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
-    aw_allow <= (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
+    aw_allow <= !write_hold && ((ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent));
     w_allow  <= (ready_percent >= 100) || ($urandom_range(99, 0) < ready_percent);
   endtask
 
