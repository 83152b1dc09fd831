// Scan shift flush through every chain of a gate-level netlist.
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 400;

  logic               core_clk;
  logic               apb_clk;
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
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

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
  logic [CHAINS-1:0] sent [MAX_LENGTH * 3];
  integer            cycle;
  integer            errors;
  integer            checked;
  logic [31:0]       lfsr;
  integer            chain;

  string lengths_file;

  initial begin
    if (!$value$plusargs("chains=%s", lengths_file))
      lengths_file = "build/scan/chains.hex";
    $readmemh(lengths_file, lengths);
    errors = 0;
    checked = 0;
    lfsr = 32'h1ACE_B00C;
    scan_in = '0;
    for (cycle = 0; cycle < MAX_LENGTH * 3; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[cycle][chain] = lfsr[0];
      end
      scan_in <= sent[cycle];
      @(posedge core_clk);
      #1;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (lengths[chain] != 0 && cycle >= lengths[chain]) begin
          checked = checked + 1;
          if (scan_out[chain] !== (sent[cycle - lengths[chain] + 1][chain] ^ lengths[chain][0])) begin
            errors = errors + 1;
            if (errors < 20)
              $display("SCAN chain %0d cycle %0d: got %b", chain, cycle, scan_out[chain]);
          end
        end
      end
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] == 0) begin
        errors = errors + 1;
        $display("SCAN chain %0d has no length in the chain list", chain);
      end
    end
    if (errors == 0 && checked > 0)
      $display("SCAN PASS: %0d chains, %0d bits compared", CHAINS, checked);
    else
      $display("SCAN FAIL: %0d mismatches of %0d", errors, checked);
    $finish;
  end

endmodule
