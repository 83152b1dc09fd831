// Single-port 256x32 memory behind the kit macro.
module hae_sram_256x32 (
  input  logic        clk,
  // Scan shift (test_mode and scan_en both 1): the macro is not selected.
  input  logic        scan_shift,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_shift),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
