--- a/rtl/top/ring_power_control.sv
+++ b/rtl/top/ring_power_control.sv
@@ -37,8 +37,10 @@
   // A fault from the core sequencer wins over an update that clears isolation
   assign isolation_next = fault_request | (update ? isolation_write : isolation_request);
 
-  // Power request needs pwr_good seen low since the last accepted request
-  assign power_accept = update & write_power & ~power_request & pwr_armed;
+  // A request is accepted whatever pwr_good reads, since a regulator may keep
+  // VDD_TRK on while pwr_req is 0; pwr_armed only reports that pwr_good was
+  // seen low since the last accepted request
+  assign power_accept = update & write_power & ~power_request;
 
   // Bypass select, loaded only at an update
   assign bypass_next = update ? (isolation_next | ~tile_ready) : bypass;
@@ -55,7 +57,7 @@
     end else begin
       isolation_request <= isolation_next;
       if (update) begin
-        power_request <= write_power & (power_request | pwr_armed);
+        power_request <= write_power;
       end
       pwr_armed         <= ~pwr_good | (pwr_armed & ~power_accept);
       power_fault       <= fault_request | (power_fault & ~(update & ~isolation_write));
