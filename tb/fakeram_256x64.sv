module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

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
      $error("fakeram_256x64 %m selected in scan shift with ce_in %b, we_in %b", ce_in, we_in);
    end
  end

  // KNOWN CONTROLS
  always @(posedge clk)
    if (ce_in === 1'b1)
      assert (!$isunknown({we_in, addr_in}))
      else $error("fakeram_256x64 accessed with we_in %b, addr_in %h", we_in, addr_in);

  // READ-MODIFY-WRITE HAZARD
  // A write that follows a read of its address within four cycles is taken as a write-back, and no other read
  // of that address may come between the two. In a scan test the capture cycles after a shift stretch follow no
  // schedule, so the rule is not checked from the test's start to the resets after it.
  logic [7:0] past_address [1:4];
  logic       past_read    [1:4];
  int         reads_of_address;
  int         write_back_read;

  initial
    for (int i = 1; i <= 4; i++)
      past_read[i] = 1'b0;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      reads_of_address = 0;
      write_back_read = 0;
      for (int i = 1; i <= 4; i++)
        if (past_read[i] && past_address[i] == addr_in) begin
          reads_of_address++;
          write_back_read = i;
        end
      assert (scrambled || reads_of_address <= 1)
      else $error("fakeram_256x64 address %h read while its write-back from %0d cycles before was pending",
                  addr_in, write_back_read);
    end

    for (int i = 4; i > 1; i--) begin
      past_read[i] <= past_read[i - 1];
      past_address[i] <= past_address[i - 1];
    end
    past_read[1] <= ce_in === 1'b1 && we_in === 1'b0;
    past_address[1] <= addr_in;
  end

endmodule
