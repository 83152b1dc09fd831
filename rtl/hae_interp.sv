// Segment reader and 4-tap fractional-delay filter of an aligned hop.
module hae_interp (
  input  logic               clk,
  input  logic               rst,

  // CONTROL
  input  logic               start,
  input  logic               start_seg,
  input  logic signed [4:0]  start_i0,
  input  logic signed [15:0] start_coef0,
  input  logic signed [15:0] start_coef1,
  input  logic signed [15:0] start_coef2,
  input  logic signed [15:0] start_coef3,
  input  logic               flush,
  output logic               busy,

  // CAPTURE STATE AND READ PORT
  input  logic [10:0]        stored_words_a,
  input  logic [10:0]        stored_words_b,
  output logic               rd1_req,
  output logic               rd1_seg,
  output logic [9:0]         rd1_addr,
  input  logic [63:0]        rd1_data,
  input  logic               rd1_valid,

  // SAMPLES
  output logic               sample_valid,
  output logic [10:0]        sample_index,
  output logic signed [17:0] sample_i,
  output logic signed [17:0] sample_q,
  output logic               last_read_done,
  output logic               done
);

  // HOP SETUP
  // The filter is computed as S x(0) + h(-1) (x(-1) - x(0)) + h(1) (x(1) - x(0)) + h(2) (x(2) - x(0)) with
  // S = sum h(j), which saves the product by h(0). The H(j) add up to exactly 2^25, so S lies in
  // 16381..16384 and S x(0) = 2^14 x(0) - r x(0) with r = 16384 - S in 0..3. The coefficients lie in
  // -1214..0 for the outer taps and in 0..16384 for the centre taps, so the outer taps keep an 11-bit
  // magnitude and h(1) 15 bits.
  logic               starting;
  logic signed [12:0] start_position;
  logic signed [12:0] start_last;
  logic [1:0]         start_shortfall;
  logic [9:0]         last_word;
  logic signed [12:0] final_position;
  logic [10:0]        coef0_magnitude;
  logic [14:0]        coef2;
  logic [10:0]        coef3_magnitude;
  logic [1:0]         shortfall;

  always_comb begin
    starting = start && !busy;
    start_position = 13'(start_i0) - 13'sd1;
    start_last = 13'(start_i0) + 13'sd2049;
    start_shortfall = 2'(16'sd16384 - start_coef0 - start_coef1 - start_coef2 - start_coef3);
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      rd1_seg <= start_seg;
      last_word <= start_last > 13'sd2047 ? 10'd1023 : start_last[10:1];
      final_position <= start_last;
      coef0_magnitude <= 11'(-start_coef0);
      coef2 <= start_coef2[14:0];
      coef3_magnitude <= 11'(-start_coef3);
      shortfall <= start_shortfall;
    end
  end

  // WORD REQUESTS
  // A word is requested once it is stored, never in two consecutive cycles, and not before the lead zeros
  // end: data returns four cycles after the request decision, when the emitted position has reached
  // -4 + 4 = 0 at the earliest.
  logic               requesting;
  logic [9:0]         word;
  logic [10:0]        stored_words;
  logic               issue;
  logic               request_last;
  logic signed [12:0] position;

  always_comb begin
    stored_words = rd1_seg ? stored_words_b : stored_words_a;
    issue = requesting && !rd1_req && stored_words > {1'b0, word} && position >= -13'sd4;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      requesting <= 1'b0;
      rd1_req <= 1'b0;
    end else begin
      rd1_req <= issue;
      if (starting) begin
        requesting <= 1'b1;
      end else if (issue && word == last_word) begin
        requesting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      word <= start_position < 13'sd0 ? 10'd0 : start_position[10:1];
    end else if (issue) begin
      word <= word + 10'd1;
    end
    if (issue) begin
      rd1_addr <= word;
    end
    request_last <= word == last_word;
  end

  // READS IN FLIGHT
  // The unit keeps its own copy of the read latency, so a read issued before a flush never returns into
  // the next hop.
  logic [2:0] read_pending;
  logic [2:0] read_last;
  logic       arrival;
  logic       high_pending;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pending <= '0;
      high_pending <= 1'b0;
      last_read_done <= 1'b0;
    end else begin
      read_pending <= {read_pending[1:0], rd1_req};
      high_pending <= arrival;
      last_read_done <= arrival && read_last[2];
    end
  end

  always_ff @(posedge clk) begin
    read_last <= {read_last[1:0], request_last};
  end

  always_comb begin
    arrival = read_pending[2];
  end

  // POSITION STREAM
  // Positions k + i0 - 1 to k + i0 + 2 of record sample k are emitted in order, one a cycle at most.
  // Positions outside 0..2047 are zero and cost no read. Word data gives sample 2w in its arrival cycle and
  // sample 2w + 1 from a holding register in the next; a first word whose even sample lies before the
  // first position gives only its odd one.
  logic        running;
  logic        outside;
  logic        memory_low;
  logic        memory_high;
  logic        emit;
  logic [31:0] high_hold;
  logic [31:0] sample_in;

  always_comb begin
    outside = position[12] || position[11];
    memory_low = arrival && !outside && !position[0];
    memory_high = high_pending && !outside && position[0];
    emit = running && (outside || memory_low || memory_high);
    if (outside) begin
      sample_in = '0;
    end else if (memory_low) begin
      sample_in = rd1_data[31:0];
    end else begin
      sample_in = high_hold;
    end
  end

  always_ff @(posedge clk) begin
    high_hold <= rd1_data[63:32];
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      running <= 1'b0;
    end else if (starting) begin
      running <= 1'b1;
    end else if (emit && position == final_position) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      position <= start_position;
    end else if (emit) begin
      position <= position + 13'sd1;
    end
  end

  // TAPS
  logic [31:0] taps [4];
  logic [1:0]  fill;
  logic        taps_valid;

  always_ff @(posedge clk) begin
    if (emit) begin
      taps[0] <= taps[1];
      taps[1] <= taps[2];
      taps[2] <= taps[3];
      taps[3] <= sample_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      fill <= '0;
      taps_valid <= 1'b0;
    end else begin
      taps_valid <= emit && fill == 2'd3;
      if (starting) begin
        fill <= '0;
      end else if (emit && fill != 2'd3) begin
        fill <= fill + 2'd1;
      end
    end
  end

  // DIFFERENCES
  logic signed [15:0] centre_i;
  logic signed [15:0] centre_q;
  logic signed [16:0] difference_i [3];
  logic signed [16:0] difference_q [3];
  logic               differences_valid;

  always_ff @(posedge clk) begin
    centre_i <= taps[1][31:16];
    centre_q <= taps[1][15:0];
    difference_i[0] <= 17'($signed(taps[0][31:16])) - 17'($signed(taps[1][31:16]));
    difference_q[0] <= 17'($signed(taps[0][15:0])) - 17'($signed(taps[1][15:0]));
    difference_i[1] <= 17'($signed(taps[2][31:16])) - 17'($signed(taps[1][31:16]));
    difference_q[1] <= 17'($signed(taps[2][15:0])) - 17'($signed(taps[1][15:0]));
    difference_i[2] <= 17'($signed(taps[3][31:16])) - 17'($signed(taps[1][31:16]));
    difference_q[2] <= 17'($signed(taps[3][15:0])) - 17'($signed(taps[1][15:0]));
  end

  // PRODUCTS
  // Each product is split at coefficient bit 8 into two products by short unsigned factors, which fit a
  // cycle where a full 17 x 15 product does not. The adder tree puts the halves back together.
  logic [7:0]         coef_low [3];
  logic [6:0]         coef_high [3];
  logic signed [24:0] low_i [3];
  logic signed [24:0] low_q [3];
  logic signed [23:0] high_i [3];
  logic signed [23:0] high_q [3];
  logic signed [30:0] base_i;
  logic signed [30:0] base_q;
  logic               products_valid;

  always_comb begin
    coef_low[0] = coef0_magnitude[7:0];
    coef_low[1] = coef2[7:0];
    coef_low[2] = coef3_magnitude[7:0];
    coef_high[0] = 7'(coef0_magnitude[10:8]);
    coef_high[1] = coef2[14:8];
    coef_high[2] = 7'(coef3_magnitude[10:8]);
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      low_i[j] <= difference_i[j] * $signed({1'b0, coef_low[j]});
      low_q[j] <= difference_q[j] * $signed({1'b0, coef_low[j]});
      high_i[j] <= difference_i[j] * $signed({1'b0, coef_high[j]});
      high_q[j] <= difference_q[j] * $signed({1'b0, coef_high[j]});
    end
    base_i <= (31'(centre_i) <<< 14) - (shortfall[0] ? 31'(centre_i) : 31'sd0)
              - (shortfall[1] ? 31'(centre_i) <<< 1 : 31'sd0);
    base_q <= (31'(centre_q) <<< 14) - (shortfall[0] ? 31'(centre_q) : 31'sd0)
              - (shortfall[1] ? 31'(centre_q) <<< 1 : 31'sd0);
  end

  // SUM AND ROUNDING
  // The outer taps enter with a minus sign. The sum stays below 20480 * 32768 in magnitude, so y fits
  // 18 bits without saturation.
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_comb begin
    sum_i = 32'(base_i) + 32'(low_i[1]) + (32'(high_i[1]) <<< 8) - 32'(low_i[0]) - (32'(high_i[0]) <<< 8)
            - 32'(low_i[2]) - (32'(high_i[2]) <<< 8) + 32'sd8192;
    sum_q = 32'(base_q) + 32'(low_q[1]) + (32'(high_q[1]) <<< 8) - 32'(low_q[0]) - (32'(high_q[0]) <<< 8)
            - 32'(low_q[2]) - (32'(high_q[2]) <<< 8) + 32'sd8192;
  end

  always_ff @(posedge clk) begin
    sample_i <= 18'(sum_i >>> 14);
    sample_q <= 18'(sum_q >>> 14);
  end

  // SAMPLE COUNT
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      differences_valid <= 1'b0;
      products_valid <= 1'b0;
      sample_valid <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      sample_index <= '0;
    end else begin
      differences_valid <= taps_valid;
      products_valid <= differences_valid;
      sample_valid <= products_valid;
      done <= sample_valid && sample_index == 11'd2047;
      if (starting) begin
        sample_index <= '0;
      end else if (sample_valid) begin
        sample_index <= sample_index + 11'd1;
      end
      if (starting) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
