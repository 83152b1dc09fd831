module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [0:255];

  // ACCESS
  // A cycle without a read leaves rd_out unknown, as the kit's model does.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else
      rd_out <= 'x;
  end

  // SCAN SHIFT
  import hae_macro_check::*;

  initial
    models = 1'b1;

  always @(posedge clk) begin
    if (ce_in === 1'b1)
      selects += 1;
    if (shift && ce_in !== 1'b0) begin
      shift_selects += 1;
      $error("fakeram7_256x32 %m selected in scan shift with ce_in %b, we_in %b", ce_in, we_in);
    end
  end

  // KNOWN CONTROLS
  always @(posedge clk)
    if (ce_in === 1'b1)
      assert (!$isunknown({we_in, addr_in}))
      else $error("fakeram7_256x32 accessed with we_in %b, addr_in %h", we_in, addr_in);

endmodule
