// Complex multiply-accumulate of hop samples against template entries for one lag.
module hae_corr_lane (
  input  logic               clk,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic signed [7:0]  template_i,
  input  logic signed [7:0]  template_q,
  input  logic               accumulate,  // the product registers hold a step of the pass
  input  logic               restart,     // with accumulate: first step of a pass
  output logic signed [24:0] sum_re,
  output logic signed [24:0] sum_im
);

  // PRODUCTS
  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  always_ff @(posedge clk) begin
    product_ii <= sample_i * template_i;
    product_qq <= sample_q * template_q;
    product_qi <= sample_q * template_i;
    product_iq <= sample_i * template_q;
  end

  // ACCUMULATION
  logic signed [24:0] base_re;
  logic signed [24:0] base_im;

  always_comb begin
    base_re = restart ? 25'sd0 : sum_re;
    base_im = restart ? 25'sd0 : sum_im;
  end

  always_ff @(posedge clk) begin
    if (accumulate) begin
      sum_re <= base_re + 25'(product_ii) + 25'(product_qq);
      sum_im <= base_im + 25'(product_qi) - 25'(product_iq);
    end
  end

endmodule
