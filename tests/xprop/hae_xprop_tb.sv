// Four-state check that no control output is unknown after reset.
`timescale 1ns/1ps
module hae_xprop_tb;

  logic        core_clk;
  logic        core_rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        ddc_valid;
  logic [31:0] ddc_data;
  logic        hop_trigger;
  logic [15:0] hop_tag;
  logic        dma_valid;
  logic        dma_ready;
  logic [63:0] dma_data;
  logic        dma_last;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  // A netlist of hae has no parameters, so the lane count is passed only when HAE_LANES is defined
`ifdef HAE_LANES
  hae #(.LANES(`HAE_LANES)) dut (
`else
  hae dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ddc_valid   (ddc_valid),
    .ddc_data    (ddc_data),
    .hop_trigger (hop_trigger),
    .hop_tag     (hop_tag),
    .dma_valid   (dma_valid),
    .dma_ready   (dma_ready),
    .dma_data    (dma_data),
    .dma_last    (dma_last),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #3.3;
    forever #5 apb_clk = ~apb_clk;
  end

  // CONTROL OUTPUTS
  // Icarus 13 gives $isunknown of a concatenation as 1 for known bits, so each output is tested alone.
  function automatic logic unknown(input logic value);
    return (value !== 1'b0) && (value !== 1'b1);
  endfunction

  integer unknown_cycles;
  logic   checking;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && checking) begin
      if (unknown(dma_valid) || unknown(dma_last)) begin
        unknown_cycles = unknown_cycles + 1;
        $display("XPROP unknown core output at %0t: dma_valid=%b dma_last=%b", $time, dma_valid, dma_last);
      end
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b1 && checking) begin
      if (unknown(apb_pready) || unknown(apb_pslverr) || unknown(apb_irq)) begin
        unknown_cycles = unknown_cycles + 1;
        $display("XPROP unknown APB output at %0t: pready=%b pslverr=%b irq=%b", $time, apb_pready, apb_pslverr,
                 apb_irq);
      end
    end
  end

  // STIMULUS
  // Every register starts unknown. Inputs other than the resets are known from the start, as a neighbour
  // drives them, and the resets are held for their stated minimum lengths.

  initial begin
    checking = 1'b0;
    unknown_cycles = 0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    ddc_valid = 1'b1;
    ddc_data = 32'h0123_4567;
    hop_trigger = 1'b0;
    hop_tag = 16'h0;
    dma_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_in = 32'h0;
    #50;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #30;
    checking = 1'b1;
    repeat (5) begin
      @(posedge core_clk);
      hop_trigger <= 1'b1;
      @(posedge core_clk);
      hop_trigger <= 1'b0;
      #97;
    end
    apb_read(12'h018);
    apb_read(12'h004);
    apb_read(12'h020);
    #400;
    if (unknown_cycles == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

  task automatic apb_read(input logic [11:0] address);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    @(posedge apb_clk);
    while (apb_pready !== 1'b1) begin
      if (unknown(apb_pready)) begin
        break;
      end
      @(posedge apb_clk);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

endmodule
