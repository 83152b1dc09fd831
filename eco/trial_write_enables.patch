Trial of the metal-only ECO flow, never a release: each macro's write enable is held low in scan shift as
well as its chip select. It runs on a copy of rtl/ only and never enters rtl/.

diff -ru a/rtl/hae_sram_256x32.sv b/rtl/hae_sram_256x32.sv
--- a/rtl/hae_sram_256x32.sv
+++ b/rtl/hae_sram_256x32.sv
@@ -1,7 +1,7 @@
 // Single-port 256x32 memory behind the kit macro.
 module hae_sram_256x32 (
   input  logic        clk,
-  // Scan shift (test_mode and scan_en both 1): the macro is not selected.
+  // Scan shift (test_mode and scan_en both 1): the macro is neither selected nor written.
   input  logic        scan_shift,
   input  logic        ce,
   input  logic        we,
@@ -13,7 +13,7 @@
   fakeram7_256x32 u_macro (
     .clk     (clk),
     .ce_in   (ce & ~scan_shift),
-    .we_in   (we),
+    .we_in   (we & ~scan_shift),
     .addr_in (addr),
     .wd_in   (wdata),
     .rd_out  (rdata)
diff -ru a/rtl/hae_sram_256x64.sv b/rtl/hae_sram_256x64.sv
--- a/rtl/hae_sram_256x64.sv
+++ b/rtl/hae_sram_256x64.sv
@@ -1,7 +1,7 @@
 // Single-port 256x64 memory behind the kit macro.
 module hae_sram_256x64 (
   input  logic        clk,
-  // Scan shift (test_mode and scan_en both 1): the macro is not selected.
+  // Scan shift (test_mode and scan_en both 1): the macro is neither selected nor written.
   input  logic        scan_shift,
   input  logic        ce,
   input  logic        we,
@@ -13,7 +13,7 @@
   fakeram_256x64 u_macro (
     .clk     (clk),
     .ce_in   (ce & ~scan_shift),
-    .we_in   (we),
+    .we_in   (we & ~scan_shift),
     .addr_in (addr),
     .wd_in   (wdata),
     .rd_out  (rdata)
