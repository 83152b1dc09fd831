diff --git a/rtl/hae.sv b/rtl/hae.sv
index c3f0b85..b1f1e53 100644
--- a/rtl/hae.sv
+++ b/rtl/hae.sv
@@ -60,6 +60,12 @@ module hae #(
   );
 
   // SCAN
+  // In scan shift no SRAM macro is selected, so the shifting flops neither read nor write them
+  // (interface, Scan test). Capture cycles leave the macros as in functional mode.
+  logic scan_shift;
+
+  assign scan_shift = test_mode & scan_en;
+
   // Scan chains are stitched after placement, so scan_in is left open here.
   /* verilator lint_off UNUSEDSIGNAL */
   logic [SCAN_CHAINS-1:0] scan_open;
@@ -377,6 +383,7 @@ module hae #(
   hae_capture u_capture (
     .clk              (core_clk),
     .rst              (core_rst),
+    .scan_shift       (scan_shift),
     .ddc_valid        (ddc_valid),
     .ddc_data         (ddc_data),
     .hop_trigger      (hop_trigger),
@@ -515,6 +522,7 @@ module hae #(
     .clk          (accum_clk),
     .macro_clk    (core_clk),
     .rst          (core_rst),
+    .scan_shift   (scan_shift),
     .start        (accum_start),
     .first_hop    (accum_first),
     .flush        (flush),
@@ -539,6 +547,7 @@ module hae #(
     .clk           (template_clk),
     .macro_clk     (core_clk),
     .rst           (core_rst),
+    .scan_shift    (scan_shift),
     .run_start     (template_run_start),
     .update_begin  (accum_start),
     .update_seed   (accum_first),
diff --git a/rtl/hae_accum.sv b/rtl/hae_accum.sv
index 9feb4c2..ac1856c 100644
--- a/rtl/hae_accum.sv
+++ b/rtl/hae_accum.sv
@@ -3,6 +3,8 @@ module hae_accum (
   input  logic        clk,
   input  logic        macro_clk,
   input  logic        rst,
+  // Scan shift: holds every macro of the unit unselected
+  input  logic        scan_shift,
 
   // HOP CONTROL
   input  logic        start,
@@ -190,6 +192,7 @@ module hae_accum (
   // BANKS
   hae_sram_256x64 u_bank_0 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[0]),
     .we    (bank_we[0]),
     .addr  (bank_addr[0]),
@@ -199,6 +202,7 @@ module hae_accum (
 
   hae_sram_256x64 u_bank_1 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[1]),
     .we    (bank_we[1]),
     .addr  (bank_addr[1]),
@@ -208,6 +212,7 @@ module hae_accum (
 
   hae_sram_256x64 u_bank_2 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[2]),
     .we    (bank_we[2]),
     .addr  (bank_addr[2]),
@@ -217,6 +222,7 @@ module hae_accum (
 
   hae_sram_256x64 u_bank_3 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[3]),
     .we    (bank_we[3]),
     .addr  (bank_addr[3]),
@@ -226,6 +232,7 @@ module hae_accum (
 
   hae_sram_256x64 u_bank_4 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[4]),
     .we    (bank_we[4]),
     .addr  (bank_addr[4]),
@@ -235,6 +242,7 @@ module hae_accum (
 
   hae_sram_256x64 u_bank_5 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[5]),
     .we    (bank_we[5]),
     .addr  (bank_addr[5]),
@@ -244,6 +252,7 @@ module hae_accum (
 
   hae_sram_256x64 u_bank_6 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[6]),
     .we    (bank_we[6]),
     .addr  (bank_addr[6]),
@@ -253,6 +262,7 @@ module hae_accum (
 
   hae_sram_256x64 u_bank_7 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (bank_ce[7]),
     .we    (bank_we[7]),
     .addr  (bank_addr[7]),
diff --git a/rtl/hae_capture.sv b/rtl/hae_capture.sv
index 1628720..fcdfc60 100644
--- a/rtl/hae_capture.sv
+++ b/rtl/hae_capture.sv
@@ -2,6 +2,8 @@
 module hae_capture (
   input  logic        clk,
   input  logic        rst,
+  // Scan shift: holds every macro of the unit unselected
+  input  logic        scan_shift,
 
   // PORTS
   input  logic        ddc_valid,
@@ -272,6 +274,7 @@ module hae_capture (
   // SEGMENT A MACROS
   hae_sram_256x64 u_seg_a_0 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[0]),
     .we    (macro_we[0]),
     .addr  (macro_addr[0]),
@@ -281,6 +284,7 @@ module hae_capture (
 
   hae_sram_256x64 u_seg_a_1 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[1]),
     .we    (macro_we[1]),
     .addr  (macro_addr[1]),
@@ -290,6 +294,7 @@ module hae_capture (
 
   hae_sram_256x64 u_seg_a_2 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[2]),
     .we    (macro_we[2]),
     .addr  (macro_addr[2]),
@@ -299,6 +304,7 @@ module hae_capture (
 
   hae_sram_256x64 u_seg_a_3 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[3]),
     .we    (macro_we[3]),
     .addr  (macro_addr[3]),
@@ -309,6 +315,7 @@ module hae_capture (
   // SEGMENT B MACROS
   hae_sram_256x64 u_seg_b_0 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[4]),
     .we    (macro_we[4]),
     .addr  (macro_addr[4]),
@@ -318,6 +325,7 @@ module hae_capture (
 
   hae_sram_256x64 u_seg_b_1 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[5]),
     .we    (macro_we[5]),
     .addr  (macro_addr[5]),
@@ -327,6 +335,7 @@ module hae_capture (
 
   hae_sram_256x64 u_seg_b_2 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[6]),
     .we    (macro_we[6]),
     .addr  (macro_addr[6]),
@@ -336,6 +345,7 @@ module hae_capture (
 
   hae_sram_256x64 u_seg_b_3 (
     .clk   (clk),
+    .scan_shift (scan_shift),
     .ce    (macro_ce[7]),
     .we    (macro_we[7]),
     .addr  (macro_addr[7]),
diff --git a/rtl/hae_sram_256x32.sv b/rtl/hae_sram_256x32.sv
index a39c6b7..37f5c87 100644
--- a/rtl/hae_sram_256x32.sv
+++ b/rtl/hae_sram_256x32.sv
@@ -1,6 +1,8 @@
 // Single-port 256x32 memory behind the kit macro.
 module hae_sram_256x32 (
   input  logic        clk,
+  // Scan shift (test_mode and scan_en both 1): the macro is not selected.
+  input  logic        scan_shift,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,7 +12,7 @@ module hae_sram_256x32 (
 
   fakeram7_256x32 u_macro (
     .clk     (clk),
-    .ce_in   (ce),
+    .ce_in   (ce & ~scan_shift),
     .we_in   (we),
     .addr_in (addr),
     .wd_in   (wdata),
diff --git a/rtl/hae_sram_256x64.sv b/rtl/hae_sram_256x64.sv
index 06aaf8a..bbe391b 100644
--- a/rtl/hae_sram_256x64.sv
+++ b/rtl/hae_sram_256x64.sv
@@ -1,6 +1,8 @@
 // Single-port 256x64 memory behind the kit macro.
 module hae_sram_256x64 (
   input  logic        clk,
+  // Scan shift (test_mode and scan_en both 1): the macro is not selected.
+  input  logic        scan_shift,
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
@@ -10,7 +12,7 @@ module hae_sram_256x64 (
 
   fakeram_256x64 u_macro (
     .clk     (clk),
-    .ce_in   (ce),
+    .ce_in   (ce & ~scan_shift),
     .we_in   (we),
     .addr_in (addr),
     .wd_in   (wdata),
diff --git a/rtl/hae_template.sv b/rtl/hae_template.sv
index c5ba361..650cebe 100644
--- a/rtl/hae_template.sv
+++ b/rtl/hae_template.sv
@@ -3,6 +3,8 @@ module hae_template (
   input  logic        clk,
   input  logic        macro_clk,
   input  logic        rst,
+  // Scan shift: holds every macro of the unit unselected
+  input  logic        scan_shift,
 
   // RUN EVENTS
   input  logic        run_start,
@@ -172,6 +174,7 @@ module hae_template (
   // BUFFERS
   hae_sram_256x32 u_buffer_0 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (buffer_ce[0]),
     .we    (buffer_we[0]),
     .addr  (buffer_addr[0]),
@@ -181,6 +184,7 @@ module hae_template (
 
   hae_sram_256x32 u_buffer_1 (
     .clk   (macro_clk),
+    .scan_shift (scan_shift),
     .ce    (buffer_ce[1]),
     .we    (buffer_we[1]),
     .addr  (buffer_addr[1]),
