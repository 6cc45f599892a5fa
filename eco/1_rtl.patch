--- a/rtl/top/dispatcher.sv
+++ b/rtl/top/dispatcher.sv
@@ -88,6 +88,8 @@
   localparam int STAGGER_CYCLES = 576;
   localparam int ABORT_CYCLES   = 20;
   localparam int LOST_BIT       = 48;
+  localparam int EDGE_R_BIT     = 53;
+  localparam int EDGE_E_BIT     = 55;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -336,7 +338,6 @@
   logic [7:0][63:0] record_seed;
   logic [7:0]       node_ready_seen;
   logic [7:0]       node_valid_seen;
-  logic [7:0]       eligible;
   logic [7:0]       free;
   logic [2:0]       free_index;
   logic             offer;
@@ -345,7 +346,7 @@
   logic [2:0]       offer_tile;
   logic             offer_taken;
   logic [9:0]       stagger_count;
-  logic [2:0]       stagger_tile;
+  logic             spacing_done;
 
   // Node port captures right behind the clamps
   always_ff @(posedge clk) begin
@@ -358,28 +359,23 @@
     end
   end
 
-  // Tile k starts 576 k cycles after the volume start
+  // Offers stand at least 576 cycles after the previous node was taken, in
+  // the whole volume, so that every load is alone on the read channel. The
+  // count starts when a node is taken and runs down to zero, where the next
+  // offer may go; lost seeds written back meanwhile leave it running.
   always_ff @(posedge clk) begin
     if (!rst_n || start_accept) begin
       stagger_count <= 10'd0;
-      stagger_tile  <= 3'd0;
-    end else if (run_mode && stagger_tile != 3'd7) begin
-      if (stagger_count == 10'(STAGGER_CYCLES - 1)) begin
-        stagger_count <= 10'd0;
-        stagger_tile  <= stagger_tile + 3'd1;
-      end else begin
-        stagger_count <= stagger_count + 10'd1;
-      end
+    end else if (offer_taken) begin
+      stagger_count <= 10'(STAGGER_CYCLES - 1);
+    end else if (run_mode && !spacing_done) begin
+      stagger_count <= stagger_count - 10'd1;
     end
   end
 
-  always_comb begin
-    for (int tile = 0; tile < 8; tile++) begin
-      eligible[tile] = 3'(tile) <= stagger_tile;
-    end
-  end
+  assign spacing_done = stagger_count == 10'd0;
 
-  assign free = ~record_valid & node_ready_seen & eligible & {8{~tile_mask & ~offer_pulse & ~offer_check}};
+  assign free = ~record_valid & node_ready_seen & {8{spacing_done & ~tile_mask & ~offer_pulse & ~offer_check}};
 
   always_comb begin
     free_index = 3'd0;
@@ -434,6 +430,7 @@
   logic [63:0]      writer_seed;
   logic             writer_from_tile;
   logic             writer_from_candidate;
+  logic             result_edge;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -478,12 +475,16 @@
   assign writer_from_tile      = run_mode & ~writer_valid & (|result_pending);
   assign writer_from_candidate = run_mode & ~writer_valid & ~(|result_pending) & candidate_valid & candidate_lost;
 
+  // A result whose position saturated on any axis is written as lost, so the
+  // next volume does not dispatch the node again
+  assign result_edge = |result_entry_seen[pending_index][EDGE_E_BIT:EDGE_R_BIT];
+
   // Loaded while the writer is free, so the enable is a single register
   always_ff @(posedge clk) begin
     if (!writer_valid) begin
       if (|result_pending) begin
         writer_node  <= record_node[pending_index];
-        writer_entry <= result_entry_seen[pending_index];
+        writer_entry <= result_entry_seen[pending_index] | (64'(result_edge) << LOST_BIT);
         writer_seed  <= record_seed[pending_index];
       end else begin
         writer_node  <= candidate_node;
