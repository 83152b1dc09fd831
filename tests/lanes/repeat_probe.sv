// Hop pipeline events of hae_control, printed for the repeat sweep.
module repeat_probe (
  input logic       clk,
  input logic       rst,
  input logic       hop_start,
  input logic       hop_segment,
  input logic       trigger_overrun,
  input logic       corr_start,
  input logic       result_take,
  input logic       result_accept,
  input logic [4:0] result_i0,
  input logic       accum_start,
  input logic       accum_segment,
  input logic       last_read_done,
  input logic       sample_valid,
  input logic       accum_done,
  input logic       free_a,
  input logic       free_b
);

  longint cycle = 0;
  bit     sample_awaited = 1'b0;

  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
    if (accum_start)
      sample_awaited <= 1'b1;
    else if (sample_valid)
      sample_awaited <= 1'b0;
  end

  // EVENTS
  // Each line gives the cycle of the edge that sees the event's register set.
  always @(posedge clk) begin
    if (!rst) begin
      if (hop_start)
        $display("EVENT %0d hop %0d", cycle, hop_segment);
      if (trigger_overrun)
        $display("EVENT %0d overrun", cycle);
      if (corr_start)
        $display("EVENT %0d correlation", cycle);
      if (result_take)
        $display("EVENT %0d take %0d %0d", cycle, result_accept, $signed(result_i0));
      if (accum_start)
        $display("EVENT %0d accumulation %0d", cycle, accum_segment);
      if (sample_valid && sample_awaited)
        $display("EVENT %0d first_sample", cycle);
      if (last_read_done)
        $display("EVENT %0d last_read %0d", cycle, accum_segment);
      if (accum_done)
        $display("EVENT %0d accumulation_done", cycle);
      if (free_a)
        $display("EVENT %0d free 0", cycle);
      if (free_b)
        $display("EVENT %0d free 1", cycle);
    end
  end

endmodule

bind hae_control repeat_probe u_repeat_probe (.*);
