// Two-flop synchronizer for a level that crosses into the clk domain.
module hae_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;

  // The stages have no reset, so they pass the source level through either domain's reset.
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
