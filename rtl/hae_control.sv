// Run sequencing, hop queue, counters and snapshot of the core.
module hae_control (
  input  logic        clk,
  input  logic        rst,

  // COMMANDS
  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic        cmd_snapshot,
  output logic        cmd_refused,
  input  logic [15:0] cfg_hops,
  input  logic [31:0] cfg_tag,

  // STATE
  output logic        state_run,
  output logic        state_readout,
  output logic        state_done,
  output logic        done_enter,

  // SNAPSHOT
  output logic [16:0] snap_hops,
  output logic [31:0] snap_ignored,
  output logic [31:0] snap_tag_misses,
  output logic [31:0] snap_overruns,
  output logic [31:0] snap_rejected,
  output logic [31:0] snap_cancelled,
  output logic [31:0] snap_clipped,
  output logic [31:0] snap_align,
  output logic [5:0]  snap_state,

  // CAPTURE
  output logic [15:0] tag_value,
  output logic [15:0] tag_mask,
  input  logic        trigger_ignored,
  input  logic        trigger_tag_miss,
  input  logic        trigger_overrun,
  input  logic        hop_start,
  input  logic        hop_segment,
  input  logic [31:0] hop_time,
  input  logic        busy_a,
  input  logic        busy_b,
  input  logic [10:0] stored_words_a,
  input  logic [10:0] stored_words_b,
  output logic        free_a,
  output logic        free_b,

  // CORRELATION AND ALIGNMENT
  output logic        flush,
  output logic        corr_start,
  output logic        corr_segment,
  input  logic        corr_done,
  input  logic        result_valid,
  output logic        result_take,
  input  logic        result_accept,
  input  logic [3:0]  result_lag,
  input  logic [7:0]  result_frac,
  input  logic [15:0] result_phase,
  input  logic [4:0]  result_i0,
  input  logic [15:0] result_coef0,
  input  logic [15:0] result_coef1,
  input  logic [15:0] result_coef2,
  input  logic [15:0] result_coef3,
  input  logic [17:0] result_cos,
  input  logic [17:0] result_sin,

  // RESAMPLING AND ACCUMULATION
  output logic        accum_start,
  output logic        accum_segment,
  output logic        accum_first,
  output logic [4:0]  accum_i0,
  output logic [15:0] accum_coef0,
  output logic [15:0] accum_coef1,
  output logic [15:0] accum_coef2,
  output logic [15:0] accum_coef3,
  output logic [17:0] accum_cos,
  output logic [17:0] accum_sin,
  input  logic        last_read_done,
  input  logic        sample_valid,
  input  logic        sample_clipped,
  input  logic        accum_done,

  // TEMPLATE
  output logic        template_run_start,
  output logic [4:0]  update_shift,
  input  logic        seed_finished,
  input  logic        active_buffer,

  // READOUT
  output logic        readout_start,
  output logic [63:0] readout_header,
  output logic        readout_flush,
  input  logic        readout_last,
  input  logic        readout_done
);

  typedef enum logic [2:0] {
    SLOT_EMPTY,
    SLOT_WAIT,
    SLOT_CORRELATE,
    SLOT_ALIGN,
    SLOT_READY,
    SLOT_ACCUMULATE
  } slot_t;

  // Correlation reads hop samples 0 to 270, which are in words 0 to 135.
  localparam logic [10:0] CORRELATION_WORDS = 11'd136;

  // COMMANDS
  // An ABORT does nothing once the last word has moved, in its own cycle (readout_last) or the one before
  // (readout_done). The stream is flushed in the ABORT's cycle. dma_ready reaches the run state only, not the
  // hop logic, which is idle in readout anyway.
  logic active_run;
  logic run_begin;
  logic abort_run;
  logic abort_readout;
  logic abort;

  assign active_run = state_run | state_readout;
  assign cmd_refused = cmd_start & active_run;
  assign run_begin = cmd_start & ~active_run;
  assign abort_run = cmd_abort & state_run;
  assign abort_readout = cmd_abort & state_readout & ~readout_last & ~readout_done;
  assign abort = abort_run | abort_readout;
  assign readout_flush = cmd_abort & state_readout & ~readout_done;

  // RUN CONFIGURATION
  logic [15:0] hops_target;
  logic [15:0] run_tag_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      hops_target <= '0;
      run_tag_value <= '0;
      tag_value <= '0;
      tag_mask <= '0;
    end
    else if (run_begin) begin
      hops_target <= cfg_hops;
      run_tag_value <= cfg_tag[15:0];
      tag_value <= cfg_tag[15:0];
      tag_mask <= cfg_tag[31:16];
    end
  end

  // HOP EVENTS
  // A hop added in the cycle of an ABORT is cancelled instead.
  logic [16:0] hops_added;
  logic        last_hop;
  logic        hop_added;
  logic        run_end;
  logic        halt;
  logic        hop_in_run;
  logic        hop_outside;

  assign last_hop = hops_added[15:0] == hops_target;
  assign hop_added = accum_done & state_run & ~abort_run;
  assign run_end = hop_added & last_hop;
  assign halt = abort_run | run_end;
  assign hop_in_run = hop_start & state_run & ~halt;
  assign hop_outside = hop_start & ~hop_in_run;

  // SLOT VIEW
  // Each hop in flight owns a slot named by its segment. The head is the older one.
  slot_t       slot_state [2];
  logic [31:0] slot_time [2];
  logic [1:0]  slot_first;
  logic        head;
  logic        accum_busy;
  logic        run_has_hop;
  logic [1:0]  in_flight;
  logic [1:0]  slot_wait;
  logic [1:0]  slot_ready;
  logic [1:0]  slot_correlate;
  logic [1:0]  slot_align;
  logic [10:0] stored_words [2];

  assign stored_words[0] = stored_words_a;
  assign stored_words[1] = stored_words_b;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_wait[s] = slot_state[s] == SLOT_WAIT;
      slot_ready[s] = slot_state[s] == SLOT_READY;
      slot_correlate[s] = slot_state[s] == SLOT_CORRELATE;
      slot_align[s] = slot_state[s] == SLOT_ALIGN;
    end
  end

  // PROGRESS
  // Correlation and accumulation each take hops in trigger order. The parameters of at most one aligned hop
  // wait in the coefficient register.
  logic proceed;
  logic coefficients_busy;
  logic correlation_candidate;
  logic correlation_go;
  logic take_go;
  logic promote_go;
  logic accumulation_go;
  logic align_slot;

  assign proceed = state_run & ~halt;
  assign coefficients_busy = |slot_ready;
  assign correlation_candidate = slot_wait[head] ? head : ~head;
  assign correlation_go = proceed & slot_wait[correlation_candidate] & ~slot_first[correlation_candidate] &
                          (stored_words[correlation_candidate] >= CORRELATION_WORDS) & ~(|slot_correlate) &
                          ~(|slot_align) & seed_finished;
  assign align_slot = slot_align[1];
  assign take_go = proceed & result_valid & ~result_take & (|slot_align) & ~coefficients_busy;
  assign promote_go = proceed & slot_wait[head] & slot_first[head] & ~coefficients_busy & ~take_go;
  assign accumulation_go = proceed & slot_ready[head] & ~accum_busy;

  // SLOT UPDATE
  slot_t      slot_next [2];
  logic [1:0] slot_free;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_next[s] = slot_state[s];
      slot_free[s] = 1'b0;
      if (halt) begin
        slot_next[s] = SLOT_EMPTY;
        slot_free[s] = 1'b1;
      end
      else begin
        if (hop_in_run & (hop_segment == s[0]))
          slot_next[s] = SLOT_WAIT;
        if (promote_go & (head == s[0]))
          slot_next[s] = SLOT_READY;
        if (correlation_go & (correlation_candidate == s[0]))
          slot_next[s] = SLOT_CORRELATE;
        if (corr_done & slot_correlate[s])
          slot_next[s] = SLOT_ALIGN;
        if (take_go & (align_slot == s[0])) begin
          if (result_accept)
            slot_next[s] = SLOT_READY;
          else begin
            slot_next[s] = SLOT_EMPTY;
            slot_free[s] = 1'b1;
          end
        end
        if (accumulation_go & (head == s[0]))
          slot_next[s] = SLOT_ACCUMULATE;
        if (last_read_done & (slot_state[s] == SLOT_ACCUMULATE) & (accum_segment == s[0])) begin
          slot_next[s] = SLOT_EMPTY;
          slot_free[s] = 1'b1;
        end
      end
      if (hop_outside & (hop_segment == s[0]))
        slot_free[s] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state[0] <= SLOT_EMPTY;
      slot_state[1] <= SLOT_EMPTY;
      head <= 1'b0;
      free_a <= 1'b0;
      free_b <= 1'b0;
    end
    else begin
      slot_state[0] <= slot_next[0];
      slot_state[1] <= slot_next[1];
      if ((slot_next[head] == SLOT_EMPTY) & (slot_next[~head] != SLOT_EMPTY))
        head <= ~head;
      free_a <= slot_free[0];
      free_b <= slot_free[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (hop_in_run & (hop_segment == s[0])) begin
        slot_time[s] <= hop_time;
        slot_first[s] <= ~run_has_hop;
      end
    end
  end

  // HOPS IN FLIGHT
  // Hops that have started and are neither added, rejected nor cancelled, including one that has left its
  // segment and is still in the accumulator.
  logic       rejected;
  logic [2:0] cancelled;

  assign rejected = take_go & ~result_accept;

  always_comb begin
    if (abort_run)
      cancelled = {1'b0, in_flight} + 3'(hop_start);
    else if (run_end)
      cancelled = {1'b0, in_flight} + 3'(hop_start) - 3'd1;
    else
      cancelled = 3'(hop_outside);
  end

  always_ff @(posedge clk) begin
    if (rst | run_begin | halt)
      in_flight <= '0;
    else
      in_flight <= in_flight + 2'(hop_in_run) - 2'(hop_added) - 2'(rejected);
  end

  always_ff @(posedge clk) begin
    if (rst | run_begin)
      run_has_hop <= 1'b0;
    else if (hop_in_run)
      run_has_hop <= 1'b1;
  end

  // CORRELATION START
  always_ff @(posedge clk) begin
    if (rst) begin
      corr_start <= 1'b0;
      result_take <= 1'b0;
      flush <= 1'b0;
    end
    else begin
      corr_start <= correlation_go;
      result_take <= take_go;
      flush <= halt;
    end
  end

  always_ff @(posedge clk) begin
    if (correlation_go)
      corr_segment <= correlation_candidate;
  end

  // COEFFICIENT REGISTER
  // The first hop is added at lag 8, fraction 0 and phase 0: i0 = 0, h = (0, 1.0, 0, 0), c = 1.0, s = 0.
  always_ff @(posedge clk) begin
    if (promote_go) begin
      accum_i0 <= 5'd0;
      accum_coef0 <= 16'd0;
      accum_coef1 <= 16'd16384;
      accum_coef2 <= 16'd0;
      accum_coef3 <= 16'd0;
      accum_cos <= 18'd16384;
      accum_sin <= 18'd0;
    end
    else if (take_go & result_accept) begin
      accum_i0 <= result_i0;
      accum_coef0 <= result_coef0;
      accum_coef1 <= result_coef1;
      accum_coef2 <= result_coef2;
      accum_coef3 <= result_coef3;
      accum_cos <= result_cos;
      accum_sin <= result_sin;
    end
  end

  // ACCUMULATION START
  logic [31:0] accum_time;
  logic [4:0]  shift_next;

  // The template shift is ceil(log2 n) for hop n, the bit length of the hops added before it.
  always_comb begin
    shift_next = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (hops_added[b])
        shift_next = 5'(b + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accum_start <= 1'b0;
      accum_busy <= 1'b0;
    end
    else begin
      accum_start <= accumulation_go;
      if (accumulation_go)
        accum_busy <= 1'b1;
      else if (accum_done | halt)
        accum_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulation_go) begin
      accum_segment <= head;
      accum_first <= slot_first[head];
      accum_time <= slot_time[head];
      update_shift <= shift_next;
    end
  end

  // RUN STATE
  logic readout_pending;

  assign done_enter = readout_done & state_readout;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_run <= 1'b0;
      state_readout <= 1'b0;
      state_done <= 1'b0;
      readout_pending <= 1'b0;
      readout_start <= 1'b0;
      template_run_start <= 1'b0;
    end
    else begin
      if (run_begin) begin
        state_run <= 1'b1;
        state_done <= 1'b0;
      end
      else if (abort) begin
        state_run <= 1'b0;
        state_readout <= 1'b0;
      end
      else if (run_end) begin
        state_run <= 1'b0;
        state_readout <= 1'b1;
      end
      else if (done_enter) begin
        state_readout <= 1'b0;
        state_done <= 1'b1;
      end
      readout_pending <= run_end;
      readout_start <= readout_pending & ~abort;
      template_run_start <= run_begin;
    end
  end

  // RECORD HEADER
  logic [31:0] first_time;
  logic [31:0] last_time;

  always_ff @(posedge clk) begin
    if (hop_added) begin
      last_time <= accum_time;
      if (hops_added == 17'd0)
        first_time <= accum_time;
    end
    if (readout_pending)
      readout_header <= {last_time - first_time, run_tag_value, hops_target};
  end

  // COUNTERS
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [2:0] increment);
    logic [32:0] total;
    total = {1'b0, count} + {30'd0, increment};
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  logic [31:0] count_ignored;
  logic [31:0] count_tag_misses;
  logic [31:0] count_overruns;
  logic [31:0] count_rejected;
  logic [31:0] count_cancelled;
  logic [31:0] count_clipped;
  logic [31:0] align_value;

  // A trigger in START's cycle is ignored, but its count arrives a cycle later (template_run_start) and is
  // dropped, since START has cleared the counters by then.
  always_ff @(posedge clk) begin
    if (rst | run_begin) begin
      count_ignored <= '0;
      count_tag_misses <= '0;
      count_overruns <= '0;
      count_rejected <= '0;
      count_cancelled <= '0;
      count_clipped <= '0;
      hops_added <= '0;
      align_value <= '0;
    end
    else begin
      if (trigger_ignored & ~template_run_start)
        count_ignored <= saturating_add(count_ignored, 3'd1);
      if (trigger_tag_miss)
        count_tag_misses <= saturating_add(count_tag_misses, 3'd1);
      if (trigger_overrun)
        count_overruns <= saturating_add(count_overruns, 3'd1);
      if (rejected)
        count_rejected <= saturating_add(count_rejected, 3'd1);
      if (cancelled != 3'd0)
        count_cancelled <= saturating_add(count_cancelled, cancelled);
      if (sample_valid & sample_clipped)
        count_clipped <= saturating_add(count_clipped, 3'd1);
      if (hop_added)
        hops_added <= hops_added + 17'd1;
      if (take_go & result_accept)
        align_value <= {result_phase, result_frac, 4'd0, result_lag};
    end
  end

  // SNAPSHOT
  // The copy takes every value before this cycle's updates.
  logic [1:0] state_code;

  always_comb begin
    if (state_done)
      state_code = 2'd3;
    else if (state_readout)
      state_code = 2'd2;
    else if (state_run)
      state_code = 2'd1;
    else
      state_code = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (cmd_snapshot) begin
      snap_hops <= hops_added;
      snap_ignored <= count_ignored;
      snap_tag_misses <= count_tag_misses;
      snap_overruns <= count_overruns;
      snap_rejected <= count_rejected;
      snap_cancelled <= count_cancelled;
      snap_clipped <= count_clipped;
      snap_align <= align_value;
      snap_state <= {busy_b, busy_a, active_buffer, seed_finished, state_code};
    end
  end

endmodule
