--- a/rtl/common/sram_256x64.sv
+++ b/rtl/common/sram_256x64.sv
@@ -3,6 +3,7 @@
 // ============================================================================
 module sram_256x64 (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,8 +11,20 @@
   output logic [63:0] rdata
 );
 
+  // The macro draws its clock pin's energy on every edge, enabled or not,
+  // so its clock runs only in a cycle with ce set. A cycle without ce
+  // neither writes nor changes the read data, so nothing is lost.
+  logic macro_clock;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clock)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/common/sram_64x256.sv
+++ b/rtl/common/sram_64x256.sv
@@ -3,6 +3,7 @@
 // ============================================================================
 module sram_64x256 (
   input  logic         clk,
+  input  logic         test_enable,
   input  logic         ce,
   input  logic         we,
   input  logic [5:0]   addr,
@@ -10,8 +11,18 @@
   output logic [255:0] rdata
 );
 
+  // Clock only in a cycle with ce set, as for the region banks
+  logic macro_clock;
+
+  clock_gate u_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clock)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/tile/ste_tile_gather.sv
+++ b/rtl/tile/ste_tile_gather.sv
@@ -91,12 +91,13 @@
     assign address     = load_write[bank] ? load_address[bank] : read_address_q[bank];
 
     sram_256x64 u_bank (
-      .clk   (clk),
-      .ce    (bank_enable),
-      .we    (load_write[bank]),
-      .addr  (address),
-      .wdata (load_data[bank]),
-      .rdata (read_data[bank])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .ce          (bank_enable),
+      .we          (load_write[bank]),
+      .addr        (address),
+      .wdata       (load_data[bank]),
+      .rdata       (read_data[bank])
     );
   end
 
--- a/rtl/tile/ste_tile_kernel_store.sv
+++ b/rtl/tile/ste_tile_kernel_store.sv
@@ -104,12 +104,13 @@
     assign address      = load_write[macro] ? load_address : {1'b0, read_address_q};
 
     sram_64x256 u_kernel (
-      .clk   (clk),
-      .ce    (macro_enable),
-      .we    (load_write[macro]),
-      .addr  (address),
-      .wdata (load_data),
-      .rdata (read_data[macro])
+      .clk         (clk),
+      .test_enable (scan_en),
+      .ce          (macro_enable),
+      .we          (load_write[macro]),
+      .addr        (address),
+      .wdata       (load_data),
+      .rdata       (read_data[macro])
     );
   end
 
