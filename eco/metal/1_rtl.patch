--- a/rtl/top/dispatcher.sv
+++ b/rtl/top/dispatcher.sv
@@ -237,8 +237,9 @@
       seeds_valid <= seeds_valid & ~seed_accept;
       aborted     <= 1'b0;
       refused     <= 1'b0;
-      read_error  <= 1'b0;
-      write_error <= 1'b0;
+      // A start keeps the error flags and a seed load clears them
+      read_error  <= (read_error | beat_error) & ~seed_accept;
+      write_error <= (write_error | write_response_error) & ~seed_accept;
       nodes_done  <= 11'd0;
     end else begin
       if (seed_finish && state_next == IDLE) begin
