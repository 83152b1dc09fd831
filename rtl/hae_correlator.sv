// Correlator of a hop's leading window against the template at lags 0 to 15.
module hae_correlator #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  // CONTROL
  input  logic               start,
  input  logic               start_seg,
  input  logic               start_tsel,
  input  logic               flush,
  output logic               busy,

  // CAPTURE READ PORT
  output logic               rd0_req,
  output logic               rd0_seg,
  output logic [9:0]         rd0_addr,
  input  logic [63:0]        rd0_data,
  input  logic               rd0_valid,

  // TEMPLATE READ PORT
  output logic               tpl_rd_req,
  output logic               tpl_rd_sel,
  output logic [7:0]         tpl_rd_addr,
  input  logic [31:0]        tpl_rd_data,
  input  logic               tpl_rd_valid,

  // LAG RESULTS
  output logic               lag_valid,
  output logic [3:0]         lag_index,
  output logic signed [24:0] lag_re,
  output logic signed [24:0] lag_im,
  output logic               done
);

  localparam int PASSES = 16 / LANES;
  localparam int PASS_CYCLES = 256 + LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int FIRST_STEP = LANES - 1;
  localparam int LAST_STEP = LANES + 254;
  localparam int STEP_DELAY = 5;

  // PASS SCHEDULE
  // A pass reads 128 + LANES/2 words, one every other cycle, and 256 template entries, one a cycle. The
  // template runs LANES - 1 cycles behind the words, so the sample chain is full at the first step.
  logic       starting;
  logic       running;
  logic [2:0] pass;
  logic [8:0] cycle;

  always_comb begin
    starting = start && !busy;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      running <= 1'b0;
      pass <= '0;
      cycle <= '0;
    end else if (starting) begin
      running <= 1'b1;
      pass <= '0;
      cycle <= '0;
    end else if (running) begin
      if (cycle == 9'(PASS_CYCLES - 1)) begin
        cycle <= '0;
        pass <= pass + 3'd1;
        if (pass == 3'(PASSES - 1)) begin
          running <= 1'b0;
        end
      end else begin
        cycle <= cycle + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (starting) begin
      rd0_seg <= start_seg;
      tpl_rd_sel <= start_tsel;
    end
  end

  // READ REQUESTS
  logic       step_request;
  logic [7:0] step_number;
  logic [9:0] word_base;

  always_comb begin
    step_request = running && cycle >= 9'(FIRST_STEP) && cycle <= 9'(LAST_STEP);
    step_number = 8'(cycle - 9'(FIRST_STEP));
    word_base = 10'(pass) * 10'(LANES / 2);
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      rd0_req <= 1'b0;
      tpl_rd_req <= 1'b0;
    end else begin
      rd0_req <= running && !cycle[0];
      tpl_rd_req <= step_request;
    end
  end

  always_ff @(posedge clk) begin
    rd0_addr <= word_base + 10'(cycle[8:1]);
    tpl_rd_addr <= step_number;
  end

  // STEP FLAGS
  // Template data returns three cycles after the request, is registered once, and its products once more,
  // so the lanes accumulate five cycles after the request.
  logic [STEP_DELAY-1:0] step_valid;
  logic [STEP_DELAY-1:0] step_first;
  logic [STEP_DELAY-1:0] step_last;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      step_valid <= '0;
    end else begin
      step_valid <= {step_valid[STEP_DELAY-2:0], tpl_rd_req};
    end
  end

  always_ff @(posedge clk) begin
    step_first <= {step_first[STEP_DELAY-2:0], tpl_rd_req && tpl_rd_addr == 8'd0};
    step_last <= {step_last[STEP_DELAY-2:0], tpl_rd_req && tpl_rd_addr == 8'd255};
  end

  // SAMPLE CHAIN
  // Only the top byte of each component is used. Word data is taken in its valid cycle (sample 2w) and
  // from a holding register in the next (sample 2w + 1).
  logic [15:0] sample_high;
  logic [15:0] sample_next;
  logic [15:0] window [LANES];
  logic [15:0] template_entry;

  always_comb begin
    sample_next = rd0_valid ? {rd0_data[31:24], rd0_data[15:8]} : sample_high;
  end

  always_ff @(posedge clk) begin
    sample_high <= {rd0_data[63:56], rd0_data[47:40]};
    window[LANES-1] <= sample_next;
    for (int j = 0; j < LANES - 1; j++) begin
      window[j] <= window[j+1];
    end
    template_entry <= {tpl_rd_data[31:24], tpl_rd_data[15:8]};
  end

  // LANES
  logic signed [24:0] sum_re [LANES];
  logic signed [24:0] sum_im [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    hae_corr_lane u_lane (
      .clk        (clk),
      .sample_i   (window[j][15:8]),
      .sample_q   (window[j][7:0]),
      .template_i (template_entry[15:8]),
      .template_q (template_entry[7:0]),
      .accumulate (step_valid[STEP_DELAY-1]),
      .restart    (step_first[STEP_DELAY-1]),
      .sum_re     (sum_re[j]),
      .sum_im     (sum_im[j])
    );
  end

  // RESULT OUTPUT
  // The lane sums stay put for LANES + 1 cycles after the last step of a pass, and the results leave one
  // a cycle in that window.
  logic                 emitting;
  logic [3:0]           emit_lag;
  logic [LANE_BITS-1:0] emit_lane;

  always_comb begin
    emit_lane = emit_lag[LANE_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      emitting <= 1'b0;
      emit_lag <= '0;
    end else if (starting) begin
      emit_lag <= '0;
    end else if (step_valid[STEP_DELAY-1] && step_last[STEP_DELAY-1]) begin
      emitting <= 1'b1;
    end else if (emitting) begin
      emit_lag <= emit_lag + 4'd1;
      if (emit_lane == LANE_BITS'(LANES - 1)) begin
        emitting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      lag_valid <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      lag_valid <= emitting;
      done <= lag_valid && lag_index == 4'd15;
      if (starting) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    lag_index <= emit_lag;
    lag_re <= sum_re[emit_lane];
    lag_im <= sum_im[emit_lane];
  end

endmodule
