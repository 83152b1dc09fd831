// Reset synchronizer with an active-high output and a scan test bypass.
module hae_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // STAGES
  always_ff @(posedge clk) begin
    first_stage <= ~rst_n;
    second_stage <= first_stage;
  end

  // Scan test drives the reset straight from the pin.
  assign rst = test_mode ? ~rst_n : second_stage;

endmodule
