// Hop-averaging settling engine of one receive channel.
module hae #(
  parameter int LANES = 2,
  parameter int SCAN_CHAINS = 32
) (
  // CORE CLOCK AND RESET
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // SAMPLES FROM THE DOWNCONVERTER
  input  logic                   ddc_valid,
  input  logic [31:0]            ddc_data,

  // HOP SEQUENCER
  input  logic                   hop_trigger,
  input  logic [15:0]            hop_tag,

  // READOUT STREAM
  output logic                   dma_valid,
  input  logic                   dma_ready,
  output logic [63:0]            dma_data,
  output logic                   dma_last,

  // APB
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   apb_irq,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst;
  logic apb_rst;

  hae_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  hae_reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // SCAN
  // In scan shift no SRAM macro is selected, so the shifting flops neither read nor write them
  // (interface, Scan test). Capture cycles leave the macros as in functional mode.
  logic scan_shift;

  assign scan_shift = test_mode & scan_en;

  // Scan chains are stitched after placement, so scan_in is left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_open = scan_in;
  assign scan_out = '0;

  // UNIT SIGNALS
  logic        cmd_start;
  logic        cmd_abort;
  logic        cmd_snapshot;
  logic        cmd_refused;
  logic [15:0] cfg_hops;
  logic [31:0] cfg_tag;
  logic        state_run;
  logic        state_readout;
  logic        state_done;
  logic        done_enter;
  logic [16:0] snap_hops;
  logic [31:0] snap_ignored;
  logic [31:0] snap_tag_misses;
  logic [31:0] snap_overruns;
  logic [31:0] snap_rejected;
  logic [31:0] snap_cancelled;
  logic [31:0] snap_clipped;
  logic [31:0] snap_align;
  logic [5:0]  snap_state;

  logic [15:0] tag_value;
  logic [15:0] tag_mask;
  logic        trigger_ignored;
  logic        trigger_tag_miss;
  logic        trigger_overrun;
  logic        hop_start;
  logic        hop_segment;
  logic [31:0] hop_time;
  logic        free_a;
  logic        free_b;
  logic        busy_a;
  logic        busy_b;
  logic [10:0] stored_words_a;
  logic [10:0] stored_words_b;

  logic        rd0_req;
  logic        rd0_seg;
  logic [9:0]  rd0_addr;
  logic [63:0] rd0_data;
  logic        rd0_valid;
  logic        rd1_req;
  logic        rd1_seg;
  logic [9:0]  rd1_addr;
  logic [63:0] rd1_data;
  logic        rd1_valid;

  logic        tpl_rd_req;
  logic        tpl_rd_sel;
  logic [7:0]  tpl_rd_addr;
  logic [31:0] tpl_rd_data;
  logic        tpl_rd_valid;

  logic        flush;
  logic        corr_start;
  logic        corr_segment;
  logic        corr_buffer;
  logic        corr_busy;
  logic        corr_done;
  logic        lag_valid;
  logic [3:0]  lag_index;
  logic [24:0] lag_re;
  logic [24:0] lag_im;

  logic        align_busy;
  logic        result_valid;
  logic        result_take;
  logic        result_accept;
  logic [3:0]  result_lag;
  logic [7:0]  result_frac;
  logic [15:0] result_phase;
  logic [4:0]  result_i0;
  logic [15:0] result_coef0;
  logic [15:0] result_coef1;
  logic [15:0] result_coef2;
  logic [15:0] result_coef3;
  logic [17:0] result_cos;
  logic [17:0] result_sin;

  logic        accum_start;
  logic        accum_segment;
  logic        accum_first;
  logic [4:0]  accum_i0;
  logic [15:0] accum_coef0;
  logic [15:0] accum_coef1;
  logic [15:0] accum_coef2;
  logic [15:0] accum_coef3;
  logic [17:0] accum_cos;
  logic [17:0] accum_sin;
  logic        interp_busy;
  logic        last_read_done;
  logic        sample_valid;
  logic [10:0] sample_index;
  logic [17:0] sample_i;
  logic [17:0] sample_q;
  logic        out_valid;
  logic [10:0] out_index;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        out_clipped;
  logic        accum_done;
  logic        accum_enable;

  logic        wb_valid;
  logic [10:0] wb_index;
  logic [31:0] wb_sum_i;
  logic [31:0] wb_sum_q;
  logic        template_run_start;
  logic [4:0]  update_shift;
  logic        seed_finished;
  logic        active_buffer;
  logic        template_enable;

  logic        readout_start;
  logic [63:0] readout_header;
  logic        readout_flush;
  logic        readout_last;
  logic        readout_done;
  logic        readout_enable;
  logic        ro_rd_req;
  logic [10:0] ro_rd_addr;
  logic [63:0] ro_rd_data;
  logic        ro_rd_valid;
  logic        stream_valid;
  logic        stream_last;

  // CLOCK GATES
  // Each gate opens while its domain's reset is asserted, so a gated unit sees its synchronous reset. Every
  // enable comes from flops and is up in each cycle that ends in a change of the unit's flops.
  logic correlator_clk;
  logic align_clk;
  logic resample_clk;
  logic accum_clk;
  logic template_clk;
  logic readout_clk;
  logic correlator_enable;
  logic align_enable;
  logic resample_enable;
  logic [2:0] resample_settle;

  assign correlator_enable = corr_start | flush | corr_busy | core_rst;
  assign align_enable = lag_valid | corr_done | result_take | flush | align_busy | core_rst;
  assign resample_enable = accum_start | flush | interp_busy | sample_valid | (|resample_settle) | out_valid |
                           core_rst;

  // The derotator's valid pipeline runs four cycles past the interpolator's last sample.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      resample_settle <= '0;
    else
      resample_settle <= {resample_settle[1:0], sample_valid};
  end

  hae_clock_gate u_gate_correlator (
    .clk         (core_clk),
    .enable      (correlator_enable),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
  );

  hae_clock_gate u_gate_align (
    .clk         (core_clk),
    .enable      (align_enable),
    .test_enable (scan_en),
    .gated_clk   (align_clk)
  );

  hae_clock_gate u_gate_resample (
    .clk         (core_clk),
    .enable      (resample_enable),
    .test_enable (scan_en),
    .gated_clk   (resample_clk)
  );

  hae_clock_gate u_gate_accum (
    .clk         (core_clk),
    .enable      (accum_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (accum_clk)
  );

  hae_clock_gate u_gate_template (
    .clk         (core_clk),
    .enable      (template_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  hae_clock_gate u_gate_readout (
    .clk         (core_clk),
    .enable      (readout_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // REGISTERS
  hae_regs u_regs (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .cmd_start       (cmd_start),
    .cmd_abort       (cmd_abort),
    .cmd_snapshot    (cmd_snapshot),
    .cmd_refused     (cmd_refused),
    .cfg_hops        (cfg_hops),
    .cfg_tag         (cfg_tag),
    .state_run       (state_run),
    .state_readout   (state_readout),
    .state_done      (state_done),
    .done_enter      (done_enter),
    .snap_hops       (snap_hops),
    .snap_ignored    (snap_ignored),
    .snap_tag_misses (snap_tag_misses),
    .snap_overruns   (snap_overruns),
    .snap_rejected   (snap_rejected),
    .snap_cancelled  (snap_cancelled),
    .snap_clipped    (snap_clipped),
    .snap_align      (snap_align),
    .snap_state      (snap_state)
  );

  // CONTROL
  hae_control u_control (
    .clk                (core_clk),
    .rst                (core_rst),
    .cmd_start          (cmd_start),
    .cmd_abort          (cmd_abort),
    .cmd_snapshot       (cmd_snapshot),
    .cmd_refused        (cmd_refused),
    .cfg_hops           (cfg_hops),
    .cfg_tag            (cfg_tag),
    .state_run          (state_run),
    .state_readout      (state_readout),
    .state_done         (state_done),
    .done_enter         (done_enter),
    .snap_hops          (snap_hops),
    .snap_ignored       (snap_ignored),
    .snap_tag_misses    (snap_tag_misses),
    .snap_overruns      (snap_overruns),
    .snap_rejected      (snap_rejected),
    .snap_cancelled     (snap_cancelled),
    .snap_clipped       (snap_clipped),
    .snap_align         (snap_align),
    .snap_state         (snap_state),
    .tag_value          (tag_value),
    .tag_mask           (tag_mask),
    .trigger_ignored    (trigger_ignored),
    .trigger_tag_miss   (trigger_tag_miss),
    .trigger_overrun    (trigger_overrun),
    .hop_start          (hop_start),
    .hop_segment        (hop_segment),
    .hop_time           (hop_time),
    .busy_a             (busy_a),
    .busy_b             (busy_b),
    .stored_words_a     (stored_words_a),
    .stored_words_b     (stored_words_b),
    .free_a             (free_a),
    .free_b             (free_b),
    .flush              (flush),
    .corr_start         (corr_start),
    .corr_segment       (corr_segment),
    .corr_done          (corr_done),
    .result_valid       (result_valid),
    .result_take        (result_take),
    .result_accept      (result_accept),
    .result_lag         (result_lag),
    .result_frac        (result_frac),
    .result_phase       (result_phase),
    .result_i0          (result_i0),
    .result_coef0       (result_coef0),
    .result_coef1       (result_coef1),
    .result_coef2       (result_coef2),
    .result_coef3       (result_coef3),
    .result_cos         (result_cos),
    .result_sin         (result_sin),
    .accum_start        (accum_start),
    .accum_segment      (accum_segment),
    .accum_first        (accum_first),
    .accum_i0           (accum_i0),
    .accum_coef0        (accum_coef0),
    .accum_coef1        (accum_coef1),
    .accum_coef2        (accum_coef2),
    .accum_coef3        (accum_coef3),
    .accum_cos          (accum_cos),
    .accum_sin          (accum_sin),
    .last_read_done     (last_read_done),
    .sample_valid       (out_valid),
    .sample_clipped     (out_clipped),
    .accum_done         (accum_done),
    .template_run_start (template_run_start),
    .update_shift       (update_shift),
    .seed_finished      (seed_finished),
    .active_buffer      (active_buffer),
    .readout_start      (readout_start),
    .readout_header     (readout_header),
    .readout_flush      (readout_flush),
    .readout_last       (readout_last),
    .readout_done       (readout_done)
  );

  // CAPTURE
  hae_capture u_capture (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_shift       (scan_shift),
    .ddc_valid        (ddc_valid),
    .ddc_data         (ddc_data),
    .hop_trigger      (hop_trigger),
    .hop_tag          (hop_tag),
    .run              (state_run),
    .tag_value        (tag_value),
    .tag_mask         (tag_mask),
    .trigger_ignored  (trigger_ignored),
    .trigger_tag_miss (trigger_tag_miss),
    .trigger_overrun  (trigger_overrun),
    .hop_start        (hop_start),
    .hop_segment      (hop_segment),
    .hop_time         (hop_time),
    .free_a           (free_a),
    .free_b           (free_b),
    .busy_a           (busy_a),
    .busy_b           (busy_b),
    .stored_words_a   (stored_words_a),
    .stored_words_b   (stored_words_b),
    .rd0_req          (rd0_req),
    .rd0_seg          (rd0_seg),
    .rd0_addr         (rd0_addr),
    .rd0_data         (rd0_data),
    .rd0_valid        (rd0_valid),
    .rd1_req          (rd1_req),
    .rd1_seg          (rd1_seg),
    .rd1_addr         (rd1_addr),
    .rd1_data         (rd1_data),
    .rd1_valid        (rd1_valid)
  );

  // CORRELATOR
  hae_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk          (correlator_clk),
    .rst          (core_rst),
    .start        (corr_start),
    .start_seg    (corr_segment),
    .start_tsel   (corr_buffer),
    .flush        (flush),
    .busy         (corr_busy),
    .rd0_req      (rd0_req),
    .rd0_seg      (rd0_seg),
    .rd0_addr     (rd0_addr),
    .rd0_data     (rd0_data),
    .rd0_valid    (rd0_valid),
    .tpl_rd_req   (tpl_rd_req),
    .tpl_rd_sel   (tpl_rd_sel),
    .tpl_rd_addr  (tpl_rd_addr),
    .tpl_rd_data  (tpl_rd_data),
    .tpl_rd_valid (tpl_rd_valid),
    .lag_valid    (lag_valid),
    .lag_index    (lag_index),
    .lag_re       (lag_re),
    .lag_im       (lag_im),
    .done         (corr_done)
  );

  // ALIGNMENT
  hae_align u_align (
    .clk           (align_clk),
    .rst           (core_rst),
    .lag_valid     (lag_valid),
    .lag_index     (lag_index),
    .lag_re        (lag_re),
    .lag_im        (lag_im),
    .done          (corr_done),
    .flush         (flush),
    .busy          (align_busy),
    .result_valid  (result_valid),
    .result_take   (result_take),
    .result_accept (result_accept),
    .result_lag    (result_lag),
    .result_frac   (result_frac),
    .result_phase  (result_phase),
    .result_i0     (result_i0),
    .result_coef0  (result_coef0),
    .result_coef1  (result_coef1),
    .result_coef2  (result_coef2),
    .result_coef3  (result_coef3),
    .result_cos    (result_cos),
    .result_sin    (result_sin)
  );

  // RESAMPLING AND DEROTATION
  hae_interp u_interp (
    .clk            (resample_clk),
    .rst            (core_rst),
    .start          (accum_start),
    .start_seg      (accum_segment),
    .start_i0       (accum_i0),
    .start_coef0    (accum_coef0),
    .start_coef1    (accum_coef1),
    .start_coef2    (accum_coef2),
    .start_coef3    (accum_coef3),
    .flush          (flush),
    .stored_words_a (stored_words_a),
    .stored_words_b (stored_words_b),
    .rd1_req        (rd1_req),
    .rd1_seg        (rd1_seg),
    .rd1_addr       (rd1_addr),
    .rd1_data       (rd1_data),
    .rd1_valid      (rd1_valid),
    .busy           (interp_busy),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .last_read_done (last_read_done),
    /* verilator lint_off PINCONNECTEMPTY */
    .done           ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  hae_derotate u_derotate (
    .clk          (resample_clk),
    .rst          (core_rst),
    .start        (accum_start),
    .start_cos    (accum_cos),
    .start_sin    (accum_sin),
    .flush        (flush),
    .sample_valid (sample_valid),
    .sample_index (sample_index),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .out_valid    (out_valid),
    .out_index    (out_index),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_clipped  (out_clipped)
  );

  // ACCUMULATOR
  hae_accum u_accum (
    .clk          (accum_clk),
    .macro_clk    (core_clk),
    .rst          (core_rst),
    .scan_shift   (scan_shift),
    .start        (accum_start),
    .first_hop    (accum_first),
    .flush        (flush),
    .done         (accum_done),
    .clock_enable (accum_enable),
    .in_valid     (out_valid),
    .in_index     (out_index),
    .in_i         (out_i),
    .in_q         (out_q),
    .wb_valid     (wb_valid),
    .wb_index     (wb_index),
    .wb_sum_i     (wb_sum_i),
    .wb_sum_q     (wb_sum_q),
    .rd_req       (ro_rd_req),
    .rd_addr      (ro_rd_addr),
    .rd_data      (ro_rd_data),
    .rd_valid     (ro_rd_valid)
  );

  // TEMPLATE
  hae_template u_template (
    .clk           (template_clk),
    .macro_clk     (core_clk),
    .rst           (core_rst),
    .scan_shift    (scan_shift),
    .run_start     (template_run_start),
    .update_begin  (accum_start),
    .update_seed   (accum_first),
    .update_shift  (update_shift),
    .corr_start    (corr_start),
    .flush         (flush),
    .corr_buffer   (corr_buffer),
    .active_buffer (active_buffer),
    .seed_finished (seed_finished),
    .clock_enable  (template_enable),
    .wb_valid      (wb_valid),
    .wb_index      (wb_index),
    .wb_sum_i      (wb_sum_i),
    .wb_sum_q      (wb_sum_q),
    .tpl_rd_req    (tpl_rd_req),
    .tpl_rd_sel    (tpl_rd_sel),
    .tpl_rd_addr   (tpl_rd_addr),
    .tpl_rd_data   (tpl_rd_data),
    .tpl_rd_valid  (tpl_rd_valid)
  );

  // READOUT
  hae_readout u_readout (
    .clk          (readout_clk),
    .rst          (core_rst),
    .start        (readout_start),
    .header       (readout_header),
    .flush        (readout_flush),
    .last         (readout_last),
    .done         (readout_done),
    .clock_enable (readout_enable),
    .rd_req       (ro_rd_req),
    .rd_addr      (ro_rd_addr),
    .rd_data      (ro_rd_data),
    .rd_valid     (ro_rd_valid),
    .dma_valid    (stream_valid),
    .dma_data     (dma_data),
    .dma_last     (stream_last),
    .dma_ready    (dma_ready)
  );

  // The stream falls on the edge on which the core reset takes effect.
  assign dma_valid = stream_valid & ~core_rst;
  assign dma_last = stream_last & ~core_rst;

endmodule
