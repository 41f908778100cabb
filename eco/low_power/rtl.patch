--- a/rtl/common/isc_sram_256x128.sv
+++ b/rtl/common/isc_sram_256x128.sv
@@ -12,9 +12,18 @@
   logic [127:0] ram_rdata;
   logic         read_q;
   logic         rdata_clk;
+  logic         ram_clk;
+
+  // the macro draws its clock pin's energy on every edge, enabled or not, so its clock stops between accesses
+  isc_clock_gate u_ram_gate (
+    .clk         (clk),
+    .enable      (ce),
+    .test_enable (scan_en),
+    .gated_clk   (ram_clk)
+  );
 
   fakeram_256x128 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
--- a/rtl/common/isc_sram_64x28.sv
+++ b/rtl/common/isc_sram_64x28.sv
@@ -1,5 +1,6 @@
 module isc_sram_64x28 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ce,
   input  logic        we,
   input  logic [5:0]  addr,
@@ -7,8 +8,18 @@
   output logic [27:0] rd
 );
 
-  fakeram7_64x28 u_ram (
+  logic ram_clk;
+
+  // the macro draws its clock pin's energy on every edge, enabled or not, so its clock stops between accesses
+  isc_clock_gate u_ram_gate (
     .clk(clk),
+    .enable(ce),
+    .test_enable(scan_en),
+    .gated_clk(ram_clk)
+  );
+
+  fakeram7_64x28 u_ram (
+    .clk(ram_clk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/lane/isc_stress_lookup.sv
+++ b/rtl/lane/isc_stress_lookup.sv
@@ -63,6 +63,7 @@
   for (genvar color = 0; color < 3; color++) begin : g_table
     isc_sram_64x28 u_table (
       .clk(clk),
+      .scan_en(scan_en),
       .ce(enable_q[color]),
       .we(write_q[color]),
       .addr(address_q[color]),
