// Peak, fraction, phase and resampling coefficients of a hop from its 16 lag correlations.
module hae_align (
  input  logic               clk,
  input  logic               rst,

  // LAG RESULTS
  input  logic               lag_valid,
  input  logic [3:0]         lag_index,
  input  logic signed [24:0] lag_re,
  input  logic signed [24:0] lag_im,
  input  logic               done,

  // CONTROL
  input  logic               flush,
  output logic               busy,

  // RESULT
  output logic               result_valid,
  input  logic               result_take,
  output logic               result_accept,
  output logic [3:0]         result_lag,
  output logic signed [7:0]  result_frac,
  output logic [15:0]        result_phase,
  output logic signed [4:0]  result_i0,
  output logic signed [15:0] result_coef0,
  output logic signed [15:0] result_coef1,
  output logic signed [15:0] result_coef2,
  output logic signed [15:0] result_coef3,
  output logic signed [17:0] result_cos,
  output logic signed [17:0] result_sin
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    MAGNITUDE,
    DIVIDE,
    MULTIPLY,
    PHASE,
    ROTATE
  } state_t;

  state_t     state;
  logic [4:0] step;

  // LAG QUEUE
  // A pass delivers its lags back to back and the vectoring takes 17 cycles a lag, so the queue holds the
  // largest pass (8 lags).
  logic signed [24:0] queue_re [8];
  logic signed [24:0] queue_im [8];
  logic [2:0]         queue_write;
  logic [2:0]         queue_read;
  logic [3:0]         queue_count;
  logic [4:0]         lags_taken;
  logic               hop_pending;
  logic               pop;
  logic               post_start;
  logic               front_active;
  logic               front_final;
  logic               back_active;

  always_comb begin
    pop = state == IDLE && queue_count != 4'd0 && !lags_taken[4] && !back_active;
    post_start = state == IDLE && hop_pending && lags_taken[4] && !front_active && !front_final && !back_active
                 && !result_valid;
  end

  always_ff @(posedge clk) begin
    if (lag_valid) begin
      queue_re[queue_write] <= lag_re;
      queue_im[queue_write] <= lag_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      lags_taken <= '0;
      hop_pending <= 1'b0;
    end else begin
      if (lag_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queue_count <= queue_count + 4'(lag_valid) - 4'(pop);
      if (post_start) begin
        lags_taken <= '0;
      end else if (pop) begin
        lags_taken <= lags_taken + 5'd1;
      end
      if (done) begin
        hop_pending <= 1'b1;
      end else if (post_start) begin
        hop_pending <= 1'b0;
      end
    end
  end

  // CORDIC
  // One datapath serves the vectoring of each lag and the rotation that makes the derotation vector. Both
  // take the step x + d (y >>> i), y - d (x >>> i), z + d A(i), with d = +1 where y >= 0 for vectoring and
  // where z < 0 for rotation. Rotation values stay inside 18 bits and its z inside 16 bits, so the wider
  // registers give the same results.
  //
  // A step takes two cycles, the shifts in the front-to-back half and the additions in the back-to-front
  // half, so neither half holds a barrel shifter in front of a 28-bit adder. Two jobs circulate at once,
  // one in each half, which keeps the rate at one lag every 17 cycles.
  logic signed [27:0] front_x;
  logic signed [27:0] front_y;
  logic [15:0]        front_z;
  logic [3:0]         front_step;
  logic signed [27:0] back_x;
  logic signed [27:0] back_y;
  logic [15:0]        back_z;
  logic [3:0]         back_step;
  logic signed [27:0] back_shifted_x;
  logic signed [27:0] back_shifted_y;
  logic [15:0]        angle;
  logic               positive;
  logic               rotating;  // state ROTATE, kept in its own flop for the step's direction
  logic signed [27:0] step_x;
  logic signed [27:0] step_y;
  logic [15:0]        step_z;

  always_ff @(posedge clk) begin
    back_x <= front_x;
    back_y <= front_y;
    back_z <= front_z;
    back_step <= front_step;
    back_shifted_x <= front_x >>> front_step;
    back_shifted_y <= front_y >>> front_step;
  end

  always_comb begin
    case (back_step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      4'd13:   angle = 16'd1;
      4'd14:   angle = 16'd1;
      default: angle = 16'd0;
    endcase
  end

  always_comb begin
    positive = rotating ? back_z[15] : !back_y[27];
    step_x = positive ? back_x + back_shifted_y : back_x - back_shifted_y;
    step_y = positive ? back_y - back_shifted_x : back_y + back_shifted_x;
    step_z = positive ? back_z + angle : back_z - angle;
  end

  // fold of the lag into the right half plane
  logic signed [24:0] head_re;
  logic signed [24:0] head_im;
  logic               head_left;

  always_comb begin
    head_re = queue_re[queue_read];
    head_im = queue_im[queue_read];
    head_left = head_re[24];
  end

  // phase at the fractional peak and its fold into the first and fourth quarters
  logic signed [22:0] phase_product;
  logic [15:0]        peak_phase;
  logic [15:0]        phase;

  always_comb begin
    phase = peak_phase + {phase_product[22], phase_product[22:8]};
  end

  always_ff @(posedge clk) begin
    if (back_active) begin
      front_x <= step_x;
      front_y <= step_y;
      front_z <= step_z;
      front_step <= back_step + 4'd1;
    end else if (pop) begin
      front_x <= head_left ? -28'(head_re) : 28'(head_re);
      front_y <= head_left ? -28'(head_im) : 28'(head_im);
      front_z <= head_left ? 16'h8000 : 16'h0000;
      front_step <= '0;
    end else if (state == PHASE) begin
      front_x <= 28'sd9949;
      front_y <= 28'sd0;
      front_z <= {phase[14], phase[14:0]};
      front_step <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      front_active <= 1'b0;
      front_final <= 1'b0;
      back_active <= 1'b0;
    end else begin
      back_active <= front_active;
      if (back_active) begin
        front_active <= back_step != 4'd15;
        front_final <= back_step == 4'd15;
      end else begin
        front_active <= pop || state == PHASE;
        front_final <= 1'b0;
      end
    end
  end

  // SEQUENCE
  logic accept;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      rotating <= 1'b0;
    end else if (state == PHASE) begin
      rotating <= 1'b1;
    end else if (front_final) begin
      rotating <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state <= IDLE;
      step <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (post_start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (accept)
            state <= MAGNITUDE;
          else
            state <= IDLE;
        end
        MAGNITUDE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd6) begin
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          state <= PHASE;
        end
        PHASE: begin
          step <= '0;
          state <= ROTATE;
        end
        ROTATE: begin
          if (!step[4]) begin
            step <= step + 5'd1;
          end
          if (front_final) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PEAK TRACKING
  // Lags are vectored in ascending order. The peak is replaced only by a strictly larger magnitude, so it
  // is the lowest lag of the maximum and always strictly above the lag before it. The lag after it is
  // strictly below it unless the two are equal.
  logic [3:0]  peak_lag;
  logic [24:0] peak_magnitude;
  logic [24:0] before_magnitude;
  logic [15:0] before_phase;
  logic [24:0] after_magnitude;
  logic [15:0] after_phase;
  logic        after_tie;
  logic [24:0] last_magnitude;
  logic [15:0] last_phase;
  logic [3:0]  lag;
  logic [24:0] magnitude;
  logic        tracked;

  always_comb begin
    magnitude = front_x[24:0];
    tracked = front_final && !rotating;
  end

  always_ff @(posedge clk) begin
    if (rst || flush || post_start) begin
      lag <= '0;
    end else if (tracked) begin
      lag <= lag + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tracked) begin
      if (lag == 4'd0 || magnitude > peak_magnitude) begin
        peak_lag <= lag;
        peak_magnitude <= magnitude;
        peak_phase <= front_z;
        before_magnitude <= last_magnitude;
        before_phase <= last_phase;
      end else if (lag == peak_lag + 4'd1) begin
        after_magnitude <= magnitude;
        after_phase <= front_z;
        after_tie <= magnitude == peak_magnitude;
      end
      last_magnitude <= magnitude;
      last_phase <= front_z;
    end
  end

  // PEAK CHECK AND FRACTION
  // D = 2b - a - c is formed in two cycles, and N = c - a. The remainder register holds N, then |N|, then
  // the division remainder.
  logic [25:0] divisor;
  logic [25:0] remainder;
  logic [26:0] trial;
  logic        quotient_bit;
  logic [6:0]  quotient;
  logic        negative;
  logic [15:0] phase_difference;

  always_comb begin
    accept = peak_lag != 4'd0 && peak_lag != 4'd15 && !after_tie;
    trial = {remainder, 1'b0} - {1'b0, divisor};
    quotient_bit = !trial[26];
  end

  always_ff @(posedge clk) begin
    case (state)
      CHECK: begin
        divisor <= {peak_magnitude, 1'b0} - 26'(before_magnitude);
        remainder <= 26'(after_magnitude) - 26'(before_magnitude);
      end
      MAGNITUDE: begin
        divisor <= divisor - 26'(after_magnitude);
        negative <= remainder[25];
        remainder <= remainder[25] ? -remainder : remainder;
        quotient <= '0;
        phase_difference <= remainder[25] ? before_phase - peak_phase : after_phase - peak_phase;
      end
      DIVIDE: begin
        remainder <= quotient_bit ? trial[25:0] : {remainder[24:0], 1'b0};
        quotient <= {quotient[5:0], quotient_bit};
      end
      default: begin
      end
    endcase
  end

  // phase product |frac| * d, one quotient bit a cycle behind the divider
  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      phase_product <= '0;
    end else if (state == DIVIDE || state == MULTIPLY) begin
      phase_product <= {phase_product[21:0], 1'b0} + (quotient[0] ? 23'(signed'(phase_difference)) : 23'sd0);
    end
  end

  // COEFFICIENTS
  // With w = 256 - m, H(-1) = -m w^2 and H(2) = -m^2 w. The centre taps follow from sum H(j) = 2^25 and
  // sum j H(j) = 2^17 m: H(1) = 2^17 m + H(-1) - 2 H(2) and H(0) = 2^17 w - 2 H(-1) + H(2). The products
  // m w, m w^2 and m^2 w are formed bit by bit during the rotation.
  logic [7:0]         m;
  logic [7:0]         m_complement;
  logic [15:0]        mw_product;
  logic signed [22:0] edge_low;
  logic signed [22:0] edge_high;
  logic [8:0]         w;
  logic signed [26:0] centre_low;
  logic signed [26:0] centre_high;

  always_comb begin
    m = result_frac;
    m_complement = -result_frac;
    w = {m == 8'd0, m_complement};
    centre_low = (27'(w) <<< 17) - (27'(edge_low) <<< 1) + 27'(edge_high);
    centre_high = (27'(m) <<< 17) + 27'(edge_low) - (27'(edge_high) <<< 1);
  end

  always_ff @(posedge clk) begin
    if (state == PHASE) begin
      mw_product <= '0;
      edge_low <= '0;
      edge_high <= '0;
    end else if (state == ROTATE && !step[4]) begin
      if (!step[3]) begin
        mw_product <= {mw_product[14:0], 1'b0} + (m_complement[~step[2:0]] ? 16'(m) : 16'd0);
      end else begin
        edge_low <= {edge_low[21:0], 1'b0} - (m_complement[~step[2:0]] ? 23'(mw_product) : 23'sd0);
        edge_high <= {edge_high[21:0], 1'b0} - (m[~step[2:0]] ? 23'(mw_product) : 23'sd0);
      end
    end
  end

  // RESULT
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic [14:0]        coef_centre_low;
  logic [14:0]        coef_centre_high;
  logic               turn;
  logic               fraction_negative;

  always_comb begin
    fraction_negative = negative && quotient != 7'd0;
  end

  always_ff @(posedge clk) begin
    if (state == PHASE) begin
      result_lag <= peak_lag;
      result_frac <= negative ? -{1'b0, quotient} : {1'b0, quotient};
      result_i0 <= 5'(peak_lag) - 5'd8 - 5'(fraction_negative);
      result_phase <= phase;
      turn <= phase[15] ^ phase[14];
    end
    if (rotating && front_final) begin
      cosine <= turn ? -front_x[15:0] : front_x[15:0];
      sine <= turn ? -front_y[15:0] : front_y[15:0];
      coef_centre_low <= 15'(centre_low >>> 11);
      coef_centre_high <= 15'(centre_high >>> 11);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      result_valid <= 1'b0;
      result_accept <= 1'b0;
    end else if (state == CHECK && !accept) begin
      result_valid <= 1'b1;
      result_accept <= 1'b0;
    end else if (rotating && front_final) begin
      result_valid <= 1'b1;
      result_accept <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  always_comb begin
    result_coef0 = 16'(edge_low >>> 11);
    result_coef1 = {1'b0, coef_centre_low};
    result_coef2 = {1'b0, coef_centre_high};
    result_coef3 = 16'(edge_high >>> 11);
    result_cos = 18'(cosine);
    result_sin = 18'(sine);
    busy = state != IDLE || queue_count != 4'd0 || lags_taken != 5'd0 || hop_pending || front_active || front_final
           || back_active;
  end

endmodule
