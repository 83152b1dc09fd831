// Template buffers with their update, swap and read port.
module hae_template (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst,
  // Scan shift: holds every macro of the unit unselected
  input  logic        scan_shift,

  // RUN EVENTS
  input  logic        run_start,
  input  logic        update_begin,
  input  logic        update_seed,
  input  logic [4:0]  update_shift,
  input  logic        corr_start,
  input  logic        flush,
  output logic        corr_buffer,
  output logic        active_buffer,
  output logic        seed_finished,
  output logic        clock_enable,

  // WRITE-BACK STREAM
  input  logic        wb_valid,
  input  logic [10:0] wb_index,
  input  logic [31:0] wb_sum_i,
  input  logic [31:0] wb_sum_q,

  // READ PORT
  input  logic        tpl_rd_req,
  input  logic        tpl_rd_sel,
  input  logic [7:0]  tpl_rd_addr,
  output logic [31:0] tpl_rd_data,
  output logic        tpl_rd_valid
);

  typedef enum logic [1:0] {
    STANDBY_EMPTY,
    STANDBY_WRITING,
    STANDBY_FINISHED
  } standby_t;

  // STANDBY STATE
  // A correlation start that meets an update start swaps first, so the update then writes the new standby buffer.
  standby_t standby_state;
  logic     standby_finished;
  logic     swap;
  logic     skip;
  logic     writing_seed;
  logic     update_last;
  logic     [4:0] shift;

  assign standby_finished = standby_state == STANDBY_FINISHED;
  assign swap = corr_start & standby_finished;
  assign skip = standby_finished & ~corr_start;
  assign corr_buffer = active_buffer ^ standby_finished;

  always_ff @(posedge clk) begin
    if (rst) begin
      standby_state <= STANDBY_EMPTY;
      active_buffer <= 1'b0;
      seed_finished <= 1'b0;
    end
    else if (run_start) begin
      standby_state <= STANDBY_EMPTY;
      seed_finished <= 1'b0;
    end
    else begin
      if (swap)
        active_buffer <= ~active_buffer;
      if (flush & (standby_state == STANDBY_WRITING))
        standby_state <= STANDBY_EMPTY;
      else if (update_begin & ~skip)
        standby_state <= STANDBY_WRITING;
      else if (swap)
        standby_state <= STANDBY_EMPTY;
      else if (update_last)
        standby_state <= STANDBY_FINISHED;
      if (update_last & writing_seed)
        seed_finished <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (update_begin & ~skip) begin
      shift <= update_shift;
      writing_seed <= update_seed;
    end
  end

  // SCALE
  // Record samples 8 to 263 become template entries 0 to 255.
  logic [10:0] entry_offset;
  logic        in_window;
  logic        scale_valid;
  logic        scale_last;
  logic [7:0]  scale_entry;
  logic [31:0] scale_i;
  logic [31:0] scale_q;

  assign entry_offset = wb_index - 11'd8;
  assign in_window = wb_valid & (standby_state == STANDBY_WRITING) & (entry_offset[10:8] == 3'd0);

  always_ff @(posedge clk) begin
    if (rst | flush | run_start)
      scale_valid <= 1'b0;
    else
      scale_valid <= in_window;
  end

  always_ff @(posedge clk) begin
    if (in_window) begin
      scale_entry <= entry_offset[7:0];
      scale_last <= entry_offset[7:0] == 8'd255;
      scale_i <= $signed(wb_sum_i) >>> shift;
      scale_q <= $signed(wb_sum_q) >>> shift;
    end
  end

  assign update_last = scale_valid & scale_last;

  // SATURATE
  logic [15:0] entry_i;
  logic [15:0] entry_q;

  always_comb begin
    if (scale_i[31:15] == {17{scale_i[31]}})
      entry_i = scale_i[15:0];
    else
      entry_i = {scale_i[31], {15{~scale_i[31]}}};
    if (scale_q[31:15] == {17{scale_q[31]}})
      entry_q = scale_q[15:0];
    else
      entry_q = {scale_q[31], {15{~scale_q[31]}}};
  end

  // BUFFER INPUT REGISTERS
  // The correlator reads the active buffer and the update writes the other one, so they never meet.
  logic [1:0]       read_hit;
  logic [1:0]       write_hit;
  logic [1:0]       buffer_ce;
  logic [1:0]       buffer_we;
  logic [1:0][7:0]  buffer_addr;
  logic [1:0][31:0] buffer_wdata;
  logic [1:0][31:0] buffer_rdata;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_hit[b] = tpl_rd_req & (tpl_rd_sel == b[0]);
      write_hit[b] = scale_valid & (active_buffer != b[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_ce <= '0;
      buffer_we <= '0;
    end
    else begin
      buffer_ce <= read_hit | write_hit;
      buffer_we <= write_hit & ~read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (read_hit[b])
        buffer_addr[b] <= tpl_rd_addr;
      else if (write_hit[b])
        buffer_addr[b] <= scale_entry;
      if (write_hit[b])
        buffer_wdata[b] <= {entry_i, entry_q};
    end
  end

  // BUFFERS
  hae_sram_256x32 u_buffer_0 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (buffer_ce[0]),
    .we    (buffer_we[0]),
    .addr  (buffer_addr[0]),
    .wdata (buffer_wdata[0]),
    .rdata (buffer_rdata[0])
  );

  hae_sram_256x32 u_buffer_1 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (buffer_ce[1]),
    .we    (buffer_we[1]),
    .addr  (buffer_addr[1]),
    .wdata (buffer_wdata[1]),
    .rdata (buffer_rdata[1])
  );

  // READ PIPELINE
  logic read_stage1;
  logic read_stage2;
  logic read_select1;
  logic read_select2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      tpl_rd_valid <= 1'b0;
    end
    else begin
      read_stage1 <= tpl_rd_req;
      read_stage2 <= read_stage1;
      tpl_rd_valid <= read_stage2;
    end
  end

  always_ff @(posedge clk) begin
    read_select1 <= tpl_rd_sel;
    read_select2 <= read_select1;
    if (read_stage2)
      tpl_rd_data <= buffer_rdata[read_select2];
  end

  // CLOCK ENABLE
  assign clock_enable = run_start | update_begin | corr_start | flush | in_window | scale_valid | (|buffer_ce) |
                        tpl_rd_req | read_stage1 | read_stage2 | tpl_rd_valid;

endmodule
