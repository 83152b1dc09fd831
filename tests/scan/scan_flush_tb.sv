// Scan shift and capture flush through every chain of a gate-level netlist, no macro selected in shift.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 32;
  localparam int MACROS = 18;
  localparam int PATTERNS = 4;
  localparam int MARGIN = 64;        // shift cycles beyond the longest chain in each stretch
  localparam int MAX_SHIFTS = 4096;

  logic               core_clk;
  logic               apb_clk;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic [63:0]        dma_data;
  logic [31:0]        apb_prdata;
  logic               dma_valid;
  logic               dma_last;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               apb_irq;

  hae dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .ddc_valid   (1'b0),
    .ddc_data    (32'h0),
    .hop_trigger (1'b0),
    .hop_tag     (16'h0),
    .dma_valid   (dma_valid),
    .dma_ready   (1'b0),
    .dma_data    (dma_data),
    .dma_last    (dma_last),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // MACRO SELECTS
  // Each macro's ce_in is named in the flat netlist, so that an instance that is renamed or missing fails
  // the compilation instead of dropping out of the check.
  logic [MACROS-1:0] macro_select;
  string             macro_names [MACROS];

  assign macro_select[0]  = dut.\u_capture.u_seg_a_0.u_macro .ce_in;
  assign macro_select[1]  = dut.\u_capture.u_seg_a_1.u_macro .ce_in;
  assign macro_select[2]  = dut.\u_capture.u_seg_a_2.u_macro .ce_in;
  assign macro_select[3]  = dut.\u_capture.u_seg_a_3.u_macro .ce_in;
  assign macro_select[4]  = dut.\u_capture.u_seg_b_0.u_macro .ce_in;
  assign macro_select[5]  = dut.\u_capture.u_seg_b_1.u_macro .ce_in;
  assign macro_select[6]  = dut.\u_capture.u_seg_b_2.u_macro .ce_in;
  assign macro_select[7]  = dut.\u_capture.u_seg_b_3.u_macro .ce_in;
  assign macro_select[8]  = dut.\u_accum.u_bank_0.u_macro .ce_in;
  assign macro_select[9]  = dut.\u_accum.u_bank_1.u_macro .ce_in;
  assign macro_select[10] = dut.\u_accum.u_bank_2.u_macro .ce_in;
  assign macro_select[11] = dut.\u_accum.u_bank_3.u_macro .ce_in;
  assign macro_select[12] = dut.\u_accum.u_bank_4.u_macro .ce_in;
  assign macro_select[13] = dut.\u_accum.u_bank_5.u_macro .ce_in;
  assign macro_select[14] = dut.\u_accum.u_bank_6.u_macro .ce_in;
  assign macro_select[15] = dut.\u_accum.u_bank_7.u_macro .ce_in;
  assign macro_select[16] = dut.\u_template.u_buffer_0.u_macro .ce_in;
  assign macro_select[17] = dut.\u_template.u_buffer_1.u_macro .ce_in;

  initial begin
    macro_names[0]  = "u_capture.u_seg_a_0.u_macro";
    macro_names[1]  = "u_capture.u_seg_a_1.u_macro";
    macro_names[2]  = "u_capture.u_seg_a_2.u_macro";
    macro_names[3]  = "u_capture.u_seg_a_3.u_macro";
    macro_names[4]  = "u_capture.u_seg_b_0.u_macro";
    macro_names[5]  = "u_capture.u_seg_b_1.u_macro";
    macro_names[6]  = "u_capture.u_seg_b_2.u_macro";
    macro_names[7]  = "u_capture.u_seg_b_3.u_macro";
    macro_names[8]  = "u_accum.u_bank_0.u_macro";
    macro_names[9]  = "u_accum.u_bank_1.u_macro";
    macro_names[10] = "u_accum.u_bank_2.u_macro";
    macro_names[11] = "u_accum.u_bank_3.u_macro";
    macro_names[12] = "u_accum.u_bank_4.u_macro";
    macro_names[13] = "u_accum.u_bank_5.u_macro";
    macro_names[14] = "u_accum.u_bank_6.u_macro";
    macro_names[15] = "u_accum.u_bank_7.u_macro";
    macro_names[16] = "u_template.u_buffer_0.u_macro";
    macro_names[17] = "u_template.u_buffer_1.u_macro";
  end

  // CHAIN LENGTHS
  // One line a chain, from the flow's chain list: the number of flops between scan_in and scan_out.
  logic [31:0] lengths [CHAINS];

  // SHIFT CLOCKS
  // Both clocks shift at 10 ns. Each chain lies in one domain, so their phase does not matter.
  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    forever begin
      #5;
      core_clk = ~core_clk;
      apb_clk = ~apb_clk;
    end
  end

  // PATTERN
  // Every chain gets its own pseudo-random sequence. A flop's output is QN, so a chain of odd length
  // returns the pattern inverted.
  logic [CHAINS-1:0] sent [MAX_SHIFTS];
  integer            shifts;
  integer            fresh;
  integer            errors;
  integer            checked;
  integer            selects;
  integer            unknown_selects;
  integer            macro_cycles;
  integer            selects_of [MACROS];
  real               first_select [MACROS];
  integer            capture_cycles;
  logic [31:0]       lfsr;
  integer            chain;
  integer            macro;

  // The macros are checked 1 ns ahead of the rising edge at which they sample ce_in, and the chains 1 ns
  // after it. A capture overwrites every chain, so a chain's output is compared only once a bit shifted in
  // after the last capture reaches it.
  task automatic shift_cycle;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[shifts][chain] = lfsr[0];
    end
    scan_in = sent[shifts];
    scan_en = 1'b1;
    #4;
    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      macro_cycles = macro_cycles + 1;
      if (macro_select[macro] !== 1'b0) begin
        selects = selects + 1;
        selects_of[macro] = selects_of[macro] + 1;
        if (macro_select[macro] !== 1'b1)
          unknown_selects = unknown_selects + 1;
        else if (first_select[macro] < 0)
          first_select[macro] = $realtime;
      end
    end
    @(posedge core_clk);
    #1;
    fresh = fresh + 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] != 0 && fresh > lengths[chain]) begin
        checked = checked + 1;
        if (scan_out[chain] !== (sent[shifts - lengths[chain] + 1][chain] ^ lengths[chain][0])) begin
          errors = errors + 1;
          if (errors < 20)
            $display("SCAN chain %0d shift %0d: got %b", chain, shifts, scan_out[chain]);
        end
      end
    end
    shifts = shifts + 1;
    @(negedge core_clk);
  endtask

  task automatic capture_cycle;
    scan_en = 1'b0;
    @(posedge core_clk);
    fresh = 0;
    capture_cycles = capture_cycles + 1;
    @(negedge core_clk);
  endtask

  // SEQUENCE
  // Each stretch unloads the last capture while it loads the next pattern. The stretches run a margin
  // past the longest chain so that every chain compares bits on each of them.
  string  lengths_file;
  string  activity_file;
  integer longest;
  integer stretch;
  integer step;
  integer captures [PATTERNS];
  string  selected;
  real    window_start;

  initial begin
    if (!$value$plusargs("chains=%s", lengths_file))
      lengths_file = "build/scan/chains.hex";
    $readmemh(lengths_file, lengths);
    captures = '{1, 2, 1, 3};
    shifts = 0;
    fresh = 0;
    errors = 0;
    checked = 0;
    selects = 0;
    unknown_selects = 0;
    macro_cycles = 0;
    capture_cycles = 0;
    for (macro = 0; macro < MACROS; macro = macro + 1) begin
      selects_of[macro] = 0;
      first_select[macro] = -1.0;
    end
    lfsr = 32'h1ACE_B00C;
    scan_in = '0;
    scan_en = 1'b0;
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] == 0) begin
        errors = errors + 1;
        $display("SCAN chain %0d has no length in the chain list", chain);
      end
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    if ((PATTERNS + 1) * (longest + MARGIN) > MAX_SHIFTS)
      $fatal(1, "SCAN FAIL: a chain of %0d flops is beyond the testbench's %0d shifts", longest, MAX_SHIFTS);

    @(negedge core_clk);
    for (stretch = 0; stretch <= PATTERNS; stretch = stretch + 1) begin
      // The activity window starts once the first load is in, so no unknown state enters it. The power
      // tools take activity at cell pins, so the dump reaches one level into the cells for their ports.
      if (stretch == 1 && $value$plusargs("activity=%s", activity_file)) begin
        window_start = $realtime;
        $dumpfile(activity_file);
        $dumpvars(2, dut);
      end
      for (step = 0; step < longest + MARGIN; step = step + 1)
        shift_cycle();
      if (stretch < PATTERNS)
        for (step = 0; step < captures[stretch]; step = step + 1)
          capture_cycle();
    end
    if (activity_file.len() != 0) begin
      $dumpflush;
      $display("SCAN ACTIVITY %s from %0.1f ns to %0.1f ns: %0d shift and %0d capture cycles at 10 ns",
               activity_file, window_start, $realtime, PATTERNS * (longest + MARGIN),
               capture_cycles - captures[0]);
    end

    // SUMMARY
    selected = "";
    for (macro = 0; macro < MACROS; macro = macro + 1)
      if (selects_of[macro] != 0) begin
        if (first_select[macro] < 0)
          $display("SCAN macro %s: ce_in not 0 at %0d shift edges, never 1", macro_names[macro], selects_of[macro]);
        else
          $display("SCAN macro %s: ce_in not 0 at %0d shift edges, first 1 at %0.0f ns", macro_names[macro],
                   selects_of[macro], first_select[macro]);
        if (selected.len() != 0)
          selected = {selected, ", "};
        selected = {selected, macro_names[macro]};
      end
    if (selected.len() == 0)
      selected = "no macro";
    if (errors == 0 && checked > 0 && selects == 0 && macro_cycles > 0)
      $display("SCAN PASS: %0d chains, %0d bits compared over %0d shift and %0d capture cycles, %0d macro-cycles checked without a select",
               CHAINS, checked, shifts, capture_cycles, macro_cycles);
    else
      $display("SCAN FAIL: %0d mismatches of %0d bits, %0d selects (%0d of them unknown) in %0d macro-cycles of shift at %s",
               errors, checked, selects, unknown_selects, macro_cycles, selected);
    $finish;
  end

endmodule
