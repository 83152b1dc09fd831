// Derotation of resampled samples by the conjugate of the hop's phase, with rounding and saturation.
module hae_derotate (
  input  logic               clk,
  input  logic               rst,

  // CONTROL
  input  logic               start,
  input  logic               flush,
  input  logic signed [17:0] start_cos,
  input  logic signed [17:0] start_sin,

  // SAMPLES IN
  input  logic               sample_valid,
  input  logic [10:0]        sample_index,
  input  logic signed [17:0] sample_i,
  input  logic signed [17:0] sample_q,

  // SAMPLES OUT
  output logic               out_valid,
  output logic [10:0]        out_index,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_clipped
);

  // PHASE VECTOR
  // The complex product takes three multiplications: with g = y_i + y_q, out_i = c g - (c - s) y_q and
  // out_q = c g - (c + s) y_i. The rotating CORDIC keeps c and s within -16390..16390, so c, c - s and
  // c + s are held as signs and 15-bit magnitudes, and the signs are applied to the samples before the
  // products. Each product is split at bit 8 of the magnitude into two products by short unsigned factors,
  // which fit a cycle where a full 20 x 15 product does not.
  logic        cos_negative;
  logic        difference_negative;
  logic        sum_negative;
  logic [14:0] cos_magnitude;
  logic [14:0] difference_magnitude;
  logic [14:0] sum_magnitude;
  logic signed [17:0] start_difference;
  logic signed [17:0] start_sum;

  always_comb begin
    start_difference = start_cos - start_sin;
    start_sum = start_cos + start_sin;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cos_negative <= start_cos[17];
      difference_negative <= start_difference[17];
      sum_negative <= start_sum[17];
      cos_magnitude <= 15'(start_cos[17] ? -start_cos : start_cos);
      difference_magnitude <= 15'(start_difference[17] ? -start_difference : start_difference);
      sum_magnitude <= 15'(start_sum[17] ? -start_sum : start_sum);
    end
  end

  // SIGNED SAMPLE TERMS
  // sign(c) g, -sign(c - s) y_q and -sign(c + s) y_i, each negated as ~v + 1
  logic [19:0]        mask_common;
  logic [18:0]        mask_difference;
  logic [18:0]        mask_sum;
  logic signed [19:0] term_common;
  logic signed [18:0] term_difference;
  logic signed [18:0] term_sum;

  always_comb begin
    mask_common = {20{cos_negative}};
    mask_difference = {19{!difference_negative}};
    mask_sum = {19{!sum_negative}};
  end

  always_ff @(posedge clk) begin
    term_common <= (20'(sample_i) ^ mask_common) + (20'(sample_q) ^ mask_common) + (cos_negative ? 20'd2 : 20'd0);
    term_difference <= (19'(sample_q) ^ mask_difference) + 19'(!difference_negative);
    term_sum <= (19'(sample_i) ^ mask_sum) + 19'(!sum_negative);
  end

  // PRODUCTS
  logic signed [26:0] low_common;
  logic signed [25:0] high_common;
  logic signed [25:0] low_difference;
  logic signed [24:0] high_difference;
  logic signed [25:0] low_sum;
  logic signed [24:0] high_sum;

  always_ff @(posedge clk) begin
    low_common <= term_common * $signed({1'b0, cos_magnitude[7:0]});
    high_common <= term_common * $signed({1'b0, cos_magnitude[14:8]});
    low_difference <= term_difference * $signed({1'b0, difference_magnitude[7:0]});
    high_difference <= term_difference * $signed({1'b0, difference_magnitude[14:8]});
    low_sum <= term_sum * $signed({1'b0, sum_magnitude[7:0]});
    high_sum <= term_sum * $signed({1'b0, sum_magnitude[14:8]});
  end

  // SUMS AND ROUNDING
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;
  logic signed [20:0] rounded_i;
  logic signed [20:0] rounded_q;

  always_comb begin
    sum_i = 35'(low_common) + (35'(high_common) <<< 8) + 35'(low_difference) + (35'(high_difference) <<< 8)
            + 35'sd8192;
    sum_q = 35'(low_common) + (35'(high_common) <<< 8) + 35'(low_sum) + (35'(high_sum) <<< 8) + 35'sd8192;
  end

  always_ff @(posedge clk) begin
    rounded_i <= 21'(sum_i >>> 14);
    rounded_q <= 21'(sum_q >>> 14);
  end

  // SATURATION
  logic clip_i;
  logic clip_q;

  always_comb begin
    clip_i = rounded_i > 21'sd32767 || rounded_i < -21'sd32768;
    clip_q = rounded_q > 21'sd32767 || rounded_q < -21'sd32768;
  end

  always_ff @(posedge clk) begin
    if (clip_i) begin
      out_i <= rounded_i[20] ? -16'sd32768 : 16'sd32767;
    end else begin
      out_i <= rounded_i[15:0];
    end
    if (clip_q) begin
      out_q <= rounded_q[20] ? -16'sd32768 : 16'sd32767;
    end else begin
      out_q <= rounded_q[15:0];
    end
    out_clipped <= clip_i || clip_q;
  end

  // VALID AND INDEX
  logic [2:0]  stage_valid;
  logic [10:0] stage_index [3];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], sample_valid};
      out_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_index[0] <= sample_index;
    stage_index[1] <= stage_index[0];
    stage_index[2] <= stage_index[1];
    out_index <= stage_index[2];
  end

endmodule
