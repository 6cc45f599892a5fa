--- a/tb/ste_trk_tb.sv
+++ b/tb/ste_trk_tb.sv
@@ -1684,6 +1684,287 @@
     note($sformatf("%0d nodes read an error beat, %0d write errors answered", flagged, u_memory.write_error_responses));
   endtask
 
+  // ==========================================================================
+  // Error flags held from one seed load to the next
+  // ==========================================================================
+  // read_error and write_error clear only at an accepted seed load and in core
+  // reset. Each volume here has 8 nodes or fewer, so that the table check of a
+  // full volume, whose model has no error bit from the volume before, is left out.
+  localparam int HOLD_NODES       = 8;
+  localparam int HOLD_SHORT_NODES = 4;
+  localparam int HOLD_WRITE_NODE  = 2;
+
+  // Edge of the last ring capture, for the captures timed to the end of a reset
+  realtime capture_edge;
+
+  always @(posedge clk_ring) begin
+    if (ring_capture === 1'b1) begin
+      capture_edge = $realtime;
+    end
+  end
+
+  // Flag values 0 or 1, or -1 for a flag that may still change
+  task automatic expect_errors(input int read_flag, input int write_flag, input string when);
+    if (read_flag >= 0) begin
+      expect_bit(READ_ERROR, 1'(read_flag), {"read_error ", when});
+    end
+    if (write_flag >= 0) begin
+      expect_bit(WRITE_ERROR, 1'(write_flag), {"write_error ", when});
+    end
+  endtask
+
+  // Configuration, seeds and expected loads, so that error beats can be
+  // taken from the load addresses before the start
+  task automatic plan_volume(input int volume, input int count);
+    if (volume == 1) begin
+      configure(count, TRK_VOLUME0_BASE, TRK_VOLUME1_BASE, TRK_RESULT1_BASE);
+    end else begin
+      configure(count, TRK_VOLUME1_BASE, TRK_VOLUME2_BASE, TRK_RESULT2_BASE);
+    end
+    for (int node = 0; node < node_span(count); node++) begin
+      u_loads.seed_entry[node] = table_word[node % TRK_NODES][64 * parity +: 64];
+    end
+    u_loads.start_volume();
+  endtask
+
+  // First node of the planned volume that is loaded and whose model result
+  // is not lost, so that it is dispatched again in the next volume
+  function automatic int tracked_node(input int count);
+    for (int node = 0; node < count; node++) begin
+      if (u_loads.dispatched[node] && !results1[node][48]) begin
+        return node;
+      end
+    end
+    return -1;
+  endfunction
+
+  // The accepted start clears aborted, refused and nodes_done and keeps both flags
+  task automatic start_holding(input int volume, input int count, input int read_flag, input int write_flag,
+                               input string when);
+    start_volume(volume, count);
+    expect_errors(read_flag, write_flag, when);
+    expect_bit(ABORTED, 1'b0, {"aborted ", when});
+    if (field(NODES_DONE, 11) > u_loads.responses) begin
+      fail($sformatf("nodes_done reads %0d %s, with %0d write responses in the new volume", field(NODES_DONE, 11),
+                     when, u_loads.responses));
+    end
+  endtask
+
+  // Every capture up to the end of the volume shows the flags
+  task automatic hold_to_end(input int read_flag, input int write_flag, input string when);
+    int reads;
+
+    reads = 0;
+    ring_read();
+    expect_errors(read_flag, write_flag, when);
+    while (status[BUSY] === 1'b1 && reads < 30) begin
+      ring_read();
+      expect_errors(read_flag, write_flag, when);
+      reads = reads + 1;
+    end
+    if (status[BUSY] !== 1'b0) begin
+      fail($sformatf("volume still busy after %0d reads", reads + 1));
+    end
+  endtask
+
+  // End of a volume whose seeds the vectors do not cover: traffic, count and
+  // status are checked, the written positions are not
+  task automatic finish_untracked(input int count);
+    int worst_cycles;
+    int split_requests;
+
+    u_loads.finish_volume(worst_cycles, split_requests);
+    u_loads.stop();
+    expect_bit(ABORTED, 1'b0, "aborted after a full volume");
+    expect_bit(PARITY, 1'(1 - parity), "parity after a full volume");
+    if (field(NODES_DONE, 11) != count) begin
+      fail($sformatf("nodes_done reads %0d, expected %0d", field(NODES_DONE, 11), count));
+    end
+    parity = 1 - parity;
+  endtask
+
+  // Capture at the first ring edge after reset_end: the caller returns in the
+  // high phase of clk_ring, so the capture drive at the next falling edge is
+  // sampled at the next rising one
+  task automatic read_after_reset(input realtime reset_end, input string which);
+    if (clk_ring !== 1'b1) begin
+      fail($sformatf("%s ended in the low phase of clk_ring", which));
+    end
+    ring_read();
+    note($sformatf("capture %0.2f ns after the %s ended", capture_edge - reset_end, which));
+    if (capture_edge <= reset_end || capture_edge - reset_end > ring_period + 0.001) begin
+      fail($sformatf("capture %0.2f ns after the %s ended, not at the first ring edge", capture_edge - reset_end, which));
+    end
+  endtask
+
+  task automatic test_error_hold();
+    int      worst_cycles;
+    int      volume_cycles;
+    int      error_node;
+    int      write_errors;
+
+    // Volume 1 with a read error on a tile beat
+    bring_up(TRK_NODES);
+    plan_volume(1, HOLD_NODES);
+    error_node = tracked_node(HOLD_NODES);
+    if (error_node < 0) begin
+      fail("no node of the first volume is tracked into the second");
+      error_node = 0;
+    end
+    u_memory.set_read_error(u_loads.kernel_start[error_node]);
+    u_loads.error_beat[0] = u_loads.kernel_start[error_node];
+    u_loads.error_count = 1;
+    start_holding(1, HOLD_NODES, 0, 0, "after the start that follows the seed load");
+    finish_volume(1, HOLD_NODES, worst_cycles, volume_cycles);
+    if (!u_loads.read_error[error_node]) begin
+      fail($sformatf("node %0d did not read its error beat", error_node));
+    end
+    expect_errors(1, 0, "after a volume with a tile beat error");
+
+    // Volume 2: a refused start and a refused seed load while it runs, and a
+    // write error on a result write
+    u_memory.clear_errors();
+    u_loads.error_count = 0;
+    u_memory.set_write_error(32 * TRK_RESULT2_BASE + 8 * HOLD_WRITE_NODE);
+    write_errors = u_memory.write_error_responses;
+    start_holding(2, HOLD_NODES, 1, 0, "after the start that follows a tile beat error");
+    ring_write(command(CMD_START));
+    ring_write(command(CMD_SEED));
+    expect_bit(REFUSED, 1'b1, "refused for a start while a volume runs");
+    expect_errors(1, -1, "after a refused start");
+    ring_read();
+    expect_bit(BUSY, 1'b1, "busy after a seed load command while a volume runs");
+    expect_bit(REFUSED, 1'b1, "refused for a seed load while a volume runs");
+    expect_errors(1, -1, "after a refused seed load");
+    hold_to_end(1, -1, "in the volume after a tile beat error");
+    finish_volume(2, HOLD_NODES, worst_cycles, volume_cycles);
+    if (u_memory.write_error_responses != write_errors + 1) begin
+      fail($sformatf("%0d write errors answered in the volume, expected 1", u_memory.write_error_responses - write_errors));
+    end
+    expect_errors(1, 1, "at the end of the volume after a tile beat error");
+
+    // The next volume aborted in a load, then run again to its end
+    u_memory.clear_errors();
+    start_holding(2, HOLD_SHORT_NODES, 1, 1, "after the start that follows a result write error");
+    wait_traffic(8);
+    ring_write(command(CMD_ABORT));
+    u_loads.stop();
+    expect_abort_drained();
+    expect_errors(1, 1, "after an abort");
+    start_holding(2, HOLD_SHORT_NODES, 1, 1, "after the start that follows an abort");
+    hold_to_end(1, 1, "in the volume after a result write error");
+    finish_untracked(HOLD_SHORT_NODES);
+    expect_errors(1, 1, "at the end of the volume after a result write error");
+
+    // A start refused while idle
+    set_field(NODE_COUNT, 11, 0);
+    ring_write(command(CMD_START));
+    ring_read();
+    expect_bit(REFUSED, 1'b1, "refused for a start of 0 nodes");
+    expect_bit(BUSY, 1'b0, "busy after a refused start of 0 nodes");
+    expect_errors(1, 1, "after a refused start while idle");
+
+    // A seed load with a seed beat error clears write_error and sets read_error
+    u_memory.set_read_error(TRK_SEED_BASE + 1);
+    seed_load(TRK_NODES);
+    u_memory.clear_errors();
+    expect_errors(1, 0, "after a seed load with a seed beat error");
+    expect_bit(SEEDS_VALID, 1'b0, "seeds_valid after a seed load with a seed beat error");
+    expect_bit(REFUSED, 1'b0, "refused after a seed load");
+    expect_bit(ABORTED, 1'b0, "aborted after a seed load");
+
+    // A clean seed load clears read_error before its end sets seeds_valid
+    seed_load(TRK_NODES);
+    expect_seed_load_done();
+    expect_errors(0, 0, "after a clean seed load");
+
+    // Both flags set again in one volume
+    plan_volume(1, HOLD_SHORT_NODES);
+    error_node = tracked_node(HOLD_SHORT_NODES);
+    if (error_node < 0) begin
+      fail("no node tracked in the short volume");
+      error_node = 0;
+    end
+    u_memory.set_read_error(u_loads.region_address(error_node, 77, 2));
+    u_loads.error_beat[0] = u_loads.region_address(error_node, 77, 2);
+    u_loads.error_count = 1;
+    u_memory.set_write_error(32 * TRK_RESULT1_BASE + 8 * 1);
+    start_holding(1, HOLD_SHORT_NODES, 0, 0, "after the start that follows a clean seed load");
+    finish_volume(1, HOLD_SHORT_NODES, worst_cycles, volume_cycles);
+    if (!u_loads.read_error[error_node]) begin
+      fail($sformatf("node %0d did not read its error beat", error_node));
+    end
+    expect_errors(1, 1, "after a volume with a region beat error and a result write error");
+    u_memory.clear_errors();
+    u_loads.error_count = 0;
+    reset_ring_holding();
+    reset_core_clearing();
+  endtask
+
+  // Ring reset alone in mid-traffic: it aborts the volume through iso_req and
+  // leaves both flags set
+  task automatic reset_ring_holding();
+    realtime reset_end;
+
+    start_holding(2, HOLD_SHORT_NODES, 1, 1, "after the start that follows both errors");
+    wait_traffic(8);
+    @(posedge clk_ring);
+    #(ring_period * 0.3);
+    rst_ring_n = 1'b0;
+    control = '0;
+    control[ISO_REQ] = 1'b1;
+    status = '0;
+    ring_length = TOP_BITS;
+    core_cycles(int'(ring_period / core_period) + 12);
+    u_loads.stop();
+    ring_cycles(2);
+    @(negedge clk_ring);
+    #0.4;
+    rst_ring_n = 1'b1;
+    @(posedge clk_ring);
+    @(posedge clk_ring);
+    reset_end = $realtime;
+    read_after_reset(reset_end, "ring reset");
+    expect_bit(ISO_REQ, 1'b1, "iso_req at the first ring edge after the ring reset");
+    expect_bit(BYPASS, 1'b1, "bypass at the first ring edge after the ring reset");
+    expect_errors(1, 1, "at the first ring edge after the ring reset");
+
+    expect_abort_drained();
+    expect_errors(1, 1, "after the abort by the ring reset");
+    wait_status(PWR_ARMED, 1'b1, "pwr_armed after the ring reset", 20);
+    power_up();
+    expect_bit(SEEDS_VALID, 1'b1, "seeds_valid after the ring reset");
+    expect_errors(1, 1, "after the ring reset and power-up");
+  endtask
+
+  // Core reset alone in mid-traffic clears both flags. The release follows
+  // a rising ring edge by 0.05 ns, so reset ends in the high phase of clk_ring.
+  task automatic reset_core_clearing();
+    realtime reset_end;
+
+    start_holding(2, HOLD_SHORT_NODES, 1, 1, "after the start that follows the ring reset");
+    wait_traffic(8);
+    @(posedge clk_core);
+    #(core_period * 0.3);
+    rst_core_n = 1'b0;
+    u_loads.stop();
+    core_cycles(30);
+    ring_read();
+    expect_errors(0, 0, "in core reset");
+    @(posedge clk_ring);
+    #0.05;
+    rst_core_n = 1'b1;
+    @(posedge clk_core);
+    @(posedge clk_core);
+    reset_end = $realtime;
+    read_after_reset(reset_end, "core reset");
+    expect_errors(0, 0, "at the first ring edge after the core reset");
+    expect_bit(BUSY, 1'b0, "busy at the first ring edge after the core reset");
+    expect_bit(SEEDS_VALID, 1'b0, "seeds_valid at the first ring edge after the core reset");
+    wait_status(TILE_READY, 1'b1, "tile_ready after the core reset", 10);
+    expect_errors(0, 0, "after the core reset");
+  endtask
+
   // 1,024 lost seeds pass through every word of both tables and count
   // nodes_done through all its bits. The seed base leaves 13 beats to the
   // 4 KB boundary, so 16-beat seed bursts split there. A third volume stops
@@ -2089,11 +2370,19 @@
       "reset_ring": test_reset_ring();
       "power":      test_power();
       "glitch":     test_glitch();
-      "errors":     test_errors();
+      // The sign-off bench takes at most twelve runs, so the errors run
+      // goes on to the hold of the error flags
+      "errors":     begin
+        test_errors();
+        u_memory.clear_errors();
+        u_loads.error_count = 0;
+        test_error_hold();
+      end
       "abort":      test_abort();
       "table_words": test_table_words();
       "lost_runs":  test_lost_runs();
       "scan_power": test_scan_power();
+      "error_hold": test_error_hold();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2130,6 +2419,8 @@
       "reset_core": time_limit = 120000.0;
       "jitter":     time_limit = 160000.0;
       "table_words": time_limit = 340000.0;
+      "errors":     time_limit = 240000.0;
+      "error_hold": time_limit = 160000.0;
       default:      time_limit = 80000.0;
     endcase
     // Ring accesses take most of a run at the true ring period (power runs)
