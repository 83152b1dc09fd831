// Hop capture into two ping-pong segments, with the segment read ports.
module hae_capture (
  input  logic        clk,
  input  logic        rst,
  // Scan shift: holds every macro of the unit unselected
  input  logic        scan_shift,

  // PORTS
  input  logic        ddc_valid,
  input  logic [31:0] ddc_data,
  input  logic        hop_trigger,
  input  logic [15:0] hop_tag,

  // RUN CONFIGURATION
  input  logic        run,
  input  logic [15:0] tag_value,
  input  logic [15:0] tag_mask,

  // TRIGGER OUTCOMES
  output logic        trigger_ignored,
  output logic        trigger_tag_miss,
  output logic        trigger_overrun,
  output logic        hop_start,
  output logic        hop_segment,
  output logic [31:0] hop_time,

  // SEGMENTS
  input  logic        free_a,
  input  logic        free_b,
  output logic        busy_a,
  output logic        busy_b,
  output logic [10:0] stored_words_a,
  output logic [10:0] stored_words_b,

  // READ PORT 0
  input  logic        rd0_req,
  input  logic        rd0_seg,
  input  logic [9:0]  rd0_addr,
  output logic [63:0] rd0_data,
  output logic        rd0_valid,

  // READ PORT 1
  input  logic        rd1_req,
  input  logic        rd1_seg,
  input  logic [9:0]  rd1_addr,
  output logic [63:0] rd1_data,
  output logic        rd1_valid
);

  // PORT REGISTERS
  logic        port_valid;
  logic [31:0] port_data;
  logic        port_trigger;
  logic [15:0] port_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_trigger <= 1'b0;
    end
    else begin
      port_valid <= ddc_valid;
      port_trigger <= hop_trigger;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ddc_data;
    port_tag <= hop_tag;
  end

  // CYCLE COUNTER
  logic [31:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 32'd1;
  end

  // TRIGGER CHECK
  logic capturing;
  logic tag_match;
  logic segment_free;
  logic claim;
  logic claim_segment;

  assign tag_match = ((port_tag ^ tag_value) & tag_mask) == 16'd0;
  assign segment_free = ~busy_a | ~busy_b;
  assign claim = port_trigger & run & tag_match & ~capturing & segment_free;
  assign claim_segment = busy_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_ignored <= 1'b0;
      trigger_tag_miss <= 1'b0;
      trigger_overrun <= 1'b0;
      hop_start <= 1'b0;
    end
    else begin
      trigger_ignored <= port_trigger & ~run;
      trigger_tag_miss <= port_trigger & run & ~tag_match;
      trigger_overrun <= port_trigger & run & tag_match & (capturing | ~segment_free);
      hop_start <= claim;
    end
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      hop_segment <= claim_segment;
      hop_time <= cycle_count;
    end
  end

  // SEGMENT OWNERSHIP
  // A claim only finds a free segment, so a free request that meets it is stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_a <= 1'b0;
      busy_b <= 1'b0;
    end
    else begin
      if (claim & ~claim_segment)
        busy_a <= 1'b1;
      else if (free_a)
        busy_a <= 1'b0;
      if (claim & claim_segment)
        busy_b <= 1'b1;
      else if (free_b)
        busy_b <= 1'b0;
    end
  end

  // SAMPLE COUNT
  logic        capture_segment;
  logic [10:0] sample_count;
  logic [10:0] sample_index;
  logic        take;
  logic        capture_cancel;
  logic        capture_end;

  assign take = port_valid & (claim | capturing);
  assign sample_index = claim ? 11'd0 : sample_count;
  assign capture_cancel = capturing & (capture_segment ? free_b : free_a);
  assign capture_end = capturing & port_valid & (sample_count == 11'd2047);

  always_ff @(posedge clk) begin
    if (rst)
      capturing <= 1'b0;
    else if (claim)
      capturing <= 1'b1;
    else if (capture_cancel | capture_end)
      capturing <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (claim)
      capture_segment <= claim_segment;
    if (take)
      sample_count <= sample_index + 11'd1;
    else if (claim)
      sample_count <= 11'd0;
  end

  // SAMPLE PACKING
  logic [31:0] even_sample;
  logic        word_ready;
  logic        write_pending;
  logic        write_segment;
  logic [9:0]  write_word;
  logic [63:0] write_data;
  logic        write_cancel;
  logic        write_issue;

  assign word_ready = take & sample_index[0] & ~capture_cancel;
  assign write_cancel = write_segment ? free_b : free_a;

  always_ff @(posedge clk) begin
    if (take & ~sample_index[0])
      even_sample <= port_data;
    if (word_ready) begin
      write_data <= {port_data, even_sample};
      write_word <= sample_index[10:1];
      write_segment <= capture_segment;
    end
  end

  // A word that loses its macro to a read waits here one cycle. The next word needs two more samples.
  always_ff @(posedge clk) begin
    if (rst)
      write_pending <= 1'b0;
    else if (word_ready)
      write_pending <= 1'b1;
    else if (write_issue | write_cancel)
      write_pending <= 1'b0;
  end

  // MACRO ARBITRATION
  // Macros 0 to 3 hold segment A and 4 to 7 segment B. A read always wins its macro.
  logic [7:0] read0_hit;
  logic [7:0] read1_hit;
  logic [7:0] read_hit;
  logic [7:0] write_hit;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      read0_hit[m] = rd0_req & (rd0_seg == m[2]) & (rd0_addr[1:0] == m[1:0]);
      read1_hit[m] = rd1_req & (rd1_seg == m[2]) & (rd1_addr[1:0] == m[1:0]);
      write_hit[m] = write_pending & ~write_cancel & (write_segment == m[2]) & (write_word[1:0] == m[1:0]);
    end
  end

  assign read_hit = read0_hit | read1_hit;
  assign write_issue = |(write_hit & ~read_hit);

  // MACRO INPUT REGISTERS
  logic [7:0]       macro_ce;
  logic [7:0]       macro_we;
  logic [7:0][7:0]  macro_addr;
  logic [63:0]      wdata_a;
  logic [63:0]      wdata_b;
  logic [7:0][63:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
    end
    else begin
      macro_ce <= read_hit | write_hit;
      macro_we <= write_hit & ~read_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (read0_hit[m])
        macro_addr[m] <= rd0_addr[9:2];
      else if (read1_hit[m])
        macro_addr[m] <= rd1_addr[9:2];
      else
        macro_addr[m] <= write_word[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (write_issue & ~write_segment)
      wdata_a <= write_data;
    if (write_issue & write_segment)
      wdata_b <= write_data;
  end

  // STORED WORDS
  // A word counts as stored once its write is in the macro input registers. A reader that sees the count
  // requests from a flop, so its read reaches the macro at least one cycle after the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_words_a <= '0;
      stored_words_b <= '0;
    end
    else begin
      if (claim & ~claim_segment)
        stored_words_a <= '0;
      else if (write_issue & ~write_segment)
        stored_words_a <= stored_words_a + 11'd1;
      if (claim & claim_segment)
        stored_words_b <= '0;
      else if (write_issue & write_segment)
        stored_words_b <= stored_words_b + 11'd1;
    end
  end

  // SEGMENT A MACROS
  hae_sram_256x64 u_seg_a_0 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_addr[0]),
    .wdata (wdata_a),
    .rdata (macro_rdata[0])
  );

  hae_sram_256x64 u_seg_a_1 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_addr[1]),
    .wdata (wdata_a),
    .rdata (macro_rdata[1])
  );

  hae_sram_256x64 u_seg_a_2 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_addr[2]),
    .wdata (wdata_a),
    .rdata (macro_rdata[2])
  );

  hae_sram_256x64 u_seg_a_3 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_addr[3]),
    .wdata (wdata_a),
    .rdata (macro_rdata[3])
  );

  // SEGMENT B MACROS
  hae_sram_256x64 u_seg_b_0 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[4]),
    .we    (macro_we[4]),
    .addr  (macro_addr[4]),
    .wdata (wdata_b),
    .rdata (macro_rdata[4])
  );

  hae_sram_256x64 u_seg_b_1 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[5]),
    .we    (macro_we[5]),
    .addr  (macro_addr[5]),
    .wdata (wdata_b),
    .rdata (macro_rdata[5])
  );

  hae_sram_256x64 u_seg_b_2 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[6]),
    .we    (macro_we[6]),
    .addr  (macro_addr[6]),
    .wdata (wdata_b),
    .rdata (macro_rdata[6])
  );

  hae_sram_256x64 u_seg_b_3 (
    .clk   (clk),
    .scan_shift (scan_shift),
    .ce    (macro_ce[7]),
    .we    (macro_we[7]),
    .addr  (macro_addr[7]),
    .wdata (wdata_b),
    .rdata (macro_rdata[7])
  );

  // READ PORT PIPELINES
  // Request in cycle c, macro input registers at the end of c, macro read at the end of c+1, data register at
  // the end of c+2.
  logic       read0_stage1;
  logic       read0_stage2;
  logic [2:0] read0_macro1;
  logic [2:0] read0_macro2;
  logic       read1_stage1;
  logic       read1_stage2;
  logic [2:0] read1_macro1;
  logic [2:0] read1_macro2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read0_stage1 <= 1'b0;
      read0_stage2 <= 1'b0;
      rd0_valid <= 1'b0;
      read1_stage1 <= 1'b0;
      read1_stage2 <= 1'b0;
      rd1_valid <= 1'b0;
    end
    else begin
      read0_stage1 <= rd0_req;
      read0_stage2 <= read0_stage1;
      rd0_valid <= read0_stage2;
      read1_stage1 <= rd1_req;
      read1_stage2 <= read1_stage1;
      rd1_valid <= read1_stage2;
    end
  end

  always_ff @(posedge clk) begin
    read0_macro1 <= {rd0_seg, rd0_addr[1:0]};
    read0_macro2 <= read0_macro1;
    read1_macro1 <= {rd1_seg, rd1_addr[1:0]};
    read1_macro2 <= read1_macro1;
    if (read0_stage2)
      rd0_data <= macro_rdata[read0_macro2];
    if (read1_stage2)
      rd1_data <= macro_rdata[read1_macro2];
  end

endmodule
