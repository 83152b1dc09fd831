diff -ruN a/tb/fakeram7_256x32.sv b/tb/fakeram7_256x32.sv
--- a/tb/fakeram7_256x32.sv
+++ b/tb/fakeram7_256x32.sv
@@ -21,6 +21,21 @@
       rd_out <= 'x;
   end
 
+  // SCAN SHIFT
+  import hae_macro_check::*;
+
+  initial
+    models = 1'b1;
+
+  always @(posedge clk) begin
+    if (ce_in === 1'b1)
+      selects += 1;
+    if (shift && ce_in !== 1'b0) begin
+      shift_selects += 1;
+      $error("fakeram7_256x32 %m selected in scan shift with ce_in %b, we_in %b", ce_in, we_in);
+    end
+  end
+
   // KNOWN CONTROLS
   always @(posedge clk)
     if (ce_in === 1'b1)
diff -ruN a/tb/fakeram_256x64.sv b/tb/fakeram_256x64.sv
--- a/tb/fakeram_256x64.sv
+++ b/tb/fakeram_256x64.sv
@@ -21,6 +21,21 @@
       rd_out <= 'x;
   end
 
+  // SCAN SHIFT
+  import hae_macro_check::*;
+
+  initial
+    models = 1'b1;
+
+  always @(posedge clk) begin
+    if (ce_in === 1'b1)
+      selects += 1;
+    if (shift && ce_in !== 1'b0) begin
+      shift_selects += 1;
+      $error("fakeram_256x64 %m selected in scan shift with ce_in %b, we_in %b", ce_in, we_in);
+    end
+  end
+
   // KNOWN CONTROLS
   always @(posedge clk)
     if (ce_in === 1'b1)
diff -ruN a/tb/hae_macro_check.sv b/tb/hae_macro_check.sv
--- a/tb/hae_macro_check.sv
+++ b/tb/hae_macro_check.sv
@@ -0,0 +1,13 @@
+package hae_macro_check;
+
+  // Set by a bench while test_mode and scan_en are both 1, when no macro may be selected
+  bit shift = 1'b0;
+
+  // Set by the bench's macro models, so that a simulation with other models says so
+  bit models = 1'b0;
+
+  // SELECT COUNTS
+  int unsigned shift_selects = 0;     // ce_in not 0 at an edge with shift set
+  int unsigned selects       = 0;     // ce_in at 1 at any edge, for the bench to show the macros busy
+
+endpackage
diff -ruN a/tb/hae_tb.sv b/tb/hae_tb.sv
--- a/tb/hae_tb.sv
+++ b/tb/hae_tb.sv
@@ -209,13 +209,14 @@
 
   // A word offered and not taken must stay as it is, unless an ABORT or a core reset ends the readout.
   bit          stop_allowed   = 1'b1;        // until the power-up reset has acted
+  bit          scan_disturbed = 1'b0;        // from a scan test to the resets after it; the readout is not judged
   logic        previous_valid = 1'b0;
   logic        previous_ready = 1'b0;
   logic        previous_last  = 1'b0;
   logic [63:0] previous_data  = '0;
 
   always @(posedge core_clk) begin
-    if (core_reset_acted && previous_valid === 1'b1 && previous_ready === 1'b0) begin
+    if (core_reset_acted && !scan_disturbed && previous_valid === 1'b1 && previous_ready === 1'b0) begin
       if (dma_valid === 1'b1) begin
         if (dma_data !== previous_data || dma_last !== previous_last)
           fail($sformatf("dma_data or dma_last changed from %h/%b to %h/%b while dma_valid and not dma_ready",
@@ -352,12 +353,12 @@
   bit          next_ready;
 
   always @(posedge core_clk) begin
-    if (core_reset_acted && dma_valid === 1'b1 && !record_armed)
+    if (core_reset_acted && !scan_disturbed && dma_valid === 1'b1 && !record_armed)
       fail("dma_valid is 1 outside a readout");
-    if (dma_valid === 1'b1 && dma_last === 1'b1 && record_armed && record_words != RECORD_WORDS - 1)
+    if (dma_valid === 1'b1 && dma_last === 1'b1 && record_armed && !scan_disturbed && record_words != RECORD_WORDS - 1)
       fail($sformatf("dma_last with record word %0d", record_words));
 
-    if (dma_valid === 1'b1 && dma_ready === 1'b1 && record_armed) begin
+    if (dma_valid === 1'b1 && dma_ready === 1'b1 && record_armed && !scan_disturbed) begin
       if (record_words >= RECORD_WORDS)
         fail("readout word after the last");
       else if (record_compare && dma_data !== expect_memory[record_words]) begin
@@ -1353,6 +1354,158 @@
     run_case("seed_a", READY_RANDOM);
   endtask
 
+  // SCAN SHIFT
+  // The macro models count every select, and every select at an edge that the bench marks as shift. Shift
+  // replaces the state where the scan chains are stitched, so after the first stretch a netlist need not keep
+  // the macros busy, and the run judges only the cycles before it. The counts after it are printed.
+  localparam int SHIFT_STRETCHES = 12;
+  localparam int HOP_SAMPLES     = 2048;
+
+  always @(test_mode, scan_en)
+    hae_macro_check::shift = test_mode === 1'b1 && scan_en === 1'b1;
+
+  // Selects in the next cycles with the scan pins given; called a little after a core edge
+  task automatic scan_cycles(logic mode, logic enable, int cycles, output int unsigned selected);
+    int unsigned first_count;
+    test_mode = mode;
+    scan_en = enable;
+    first_count = hae_macro_check::selects;
+    repeat (cycles)
+      @(posedge core_clk);
+    #DRIVE_DELAY;
+    selected = hae_macro_check::selects - first_count;
+  endtask
+
+  // Stream lines from first to last in which a hop is being captured, for a stream with ddc_valid at 1 in every
+  // line and a hop started by every trigger
+  function automatic int hop_capture_lines(int first, int last);
+    int count;
+    int trigger_line;
+    count = 0;
+    trigger_line = -HOP_SAMPLES;
+    for (int i = first - HOP_SAMPLES + 1; i <= last; i++) begin
+      if (i >= 0 && stream_memory[i][51:48] != 4'h0)
+        trigger_line = i;
+      if (i >= first && i - trigger_line < HOP_SAMPLES)
+        count++;
+    end
+    return count;
+  endfunction
+
+  // Both resets at their minimum lengths, out of test mode
+  task automatic reset_after_scan(string label);
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    after_apb_edge();
+    pulse_both_resets();
+    wait_apb_reset_end();
+    wait_core_ready();
+    repeat (4)
+      @(posedge core_clk);
+    record_armed = 1'b0;
+    scan_disturbed = 1'b0;
+    stop_allowed = 1'b0;
+    take_snapshot();
+    check_cleared(label);
+  endtask
+
+  task automatic test_scan_shift();
+    int unsigned selected;
+    int unsigned functional_selects;
+    int unsigned capture_selects;
+    int unsigned later_selects;
+    int unsigned enable_selects;
+    int          first_line;
+    int          length;
+    int          shift_cycles;
+    int          shift_in_hops;
+    int          busy_captures;
+    shift_cycles = 0;
+    shift_in_hops = 0;
+    busy_captures = 0;
+    later_selects = 0;
+
+    // Shift stretches from the third hop's capture on, through correlations, accumulations and template
+    // updates, each followed by one to three capture cycles
+    start_case("workload", READY_ALWAYS);
+    fork
+      play_stream();
+      begin
+        wait (stream_cycle >= 5100 || stream_done);
+        if (stream_done)
+          fail("bench: workload ended before the scan test");
+        @(posedge core_clk);
+        #DRIVE_DELAY;
+        scan_cycles(1'b0, 1'b0, 200, functional_selects);
+        scan_disturbed = 1'b1;
+        stop_allowed = 1'b1;
+        scan_cycles(1'b1, 1'b0, 20, capture_selects);
+        first_line = stream_cycle;
+        if (hop_capture_lines(first_line, first_line) != 1)
+          fail($sformatf("bench: the first shift stretch begins at stream line %0d, outside a hop", first_line));
+
+        for (int stretch = 0; stretch < SHIFT_STRETCHES; stretch++) begin
+          length = 300 + 37 * stretch;
+          first_line = stream_cycle;
+          scan_cycles(1'b1, 1'b1, length, selected);
+          shift_cycles += length;
+          shift_in_hops += hop_capture_lines(first_line, first_line + length - 1);
+          scan_cycles(1'b1, 1'b0, 1 + stretch % 3, selected);
+          later_selects += selected;
+          if (selected != 0)
+            busy_captures++;
+        end
+        test_mode = 1'b0;
+        stream_stop = 1'b1;
+      end
+    join
+
+    $display("scan shift: %0d selects in 200 functional cycles and %0d in the 20 capture cycles before shift",
+             functional_selects, capture_selects);
+    $display("scan shift: %0d shift cycles in %0d stretches, %0d of them in a hop capture, with %0d selects",
+             shift_cycles, SHIFT_STRETCHES, shift_in_hops, hae_macro_check::shift_selects);
+    $display("scan shift: %0d selects in the capture cycles between stretches, after %0d of the stretches",
+             later_selects, busy_captures);
+    if (!hae_macro_check::models)
+      $display("scan shift: the bench's macro models are not in this simulation, so no select is counted");
+    if (hae_macro_check::shift_selects != 0)
+      fail($sformatf("scan shift: %0d macro selects in shift cycles", hae_macro_check::shift_selects));
+    if (hae_macro_check::models && (functional_selects == 0 || capture_selects == 0))
+      fail("scan shift: no macro selected in the cycles before the first shift stretch");
+    reset_after_scan("after the scan test");
+
+    // scan_en alone is no shift, so the capture writer goes on. The first edge sees the state of operation in
+    // every netlist.
+    start_case("workload", READY_ALWAYS);
+    fork
+      play_stream();
+      begin
+        wait (stream_cycle >= 300 || stream_done);
+        @(posedge core_clk);
+        #DRIVE_DELAY;
+        scan_disturbed = 1'b1;
+        stop_allowed = 1'b1;
+        scan_cycles(1'b0, 1'b1, 100, enable_selects);
+        scan_en = 1'b0;
+        stream_stop = 1'b1;
+      end
+    join
+    $display("scan shift: %0d selects in 100 cycles with scan_en alone", enable_selects);
+    if (hae_macro_check::models && enable_selects == 0)
+      fail("scan shift: no macro selected with scan_en at 1 and test_mode at 0");
+    reset_after_scan("after scan_en alone");
+
+    // A run in operation, then one in capture cycles alone, each against the model
+    run_case("seed_a", READY_RANDOM);
+    test_mode = 1'b1;
+    repeat (2)
+      @(posedge apb_clk);
+    run_case("seed_b", READY_RANDOM);
+    test_mode = 1'b0;
+    if (hae_macro_check::shift_selects != 0)
+      fail($sformatf("scan shift: %0d macro selects in shift cycles", hae_macro_check::shift_selects));
+  endtask
+
   // RESETS TOGETHER AND IN A COMMAND HANDSHAKE
   typedef enum int {RESET_CORE, RESET_APB, RESET_BOTH} reset_kind_t;
 
@@ -1962,14 +2115,18 @@
       end
       "core_reset":
         test_core_reset();
+      // The scan shift test follows the test-mode resets in this run, since the bench has twelve runs at most.
       "apb_reset": begin
         test_apb_reset();
         test_mode_resets();
+        test_scan_shift();
       end
       "resets":
         test_resets();
       "registers":
         test_registers();
+      "scan_shift":
+        test_scan_shift();
       default:
         fail($sformatf("unknown test %s", test_name));
     endcase
