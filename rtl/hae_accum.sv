// Accumulator banks with their read-modify-write pipeline and the readout read port.
module hae_accum (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst,
  // Scan shift: holds every macro of the unit unselected
  input  logic        scan_shift,

  // HOP CONTROL
  input  logic        start,
  input  logic        first_hop,
  input  logic        flush,
  output logic        done,
  output logic        clock_enable,

  // SAMPLES
  input  logic        in_valid,
  input  logic [10:0] in_index,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,

  // WRITE-BACK STREAM
  output logic        wb_valid,
  output logic [10:0] wb_index,
  output logic [31:0] wb_sum_i,
  output logic [31:0] wb_sum_q,

  // READOUT PORT
  input  logic        rd_req,
  input  logic [10:0] rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_valid
);

  // HOP STATE
  logic hop_active;
  logic hop_first;
  logic sample_take;
  logic sample_read;
  logic last_sum;

  assign sample_take = in_valid & hop_active;
  assign sample_read = sample_take & ~hop_first;

  always_ff @(posedge clk) begin
    if (rst)
      hop_active <= 1'b0;
    else if (flush)
      hop_active <= 1'b0;
    else if (start)
      hop_active <= 1'b1;
    else if (last_sum)
      hop_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      hop_first <= first_hop;
  end

  // SAMPLE PIPELINE
  // Stage 1 holds the bank read, stage 2 the macro access and stage 3 the add.
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic [10:0] stage1_index;
  logic [10:0] stage2_index;
  logic [10:0] stage3_index;
  logic [15:0] stage1_i;
  logic [15:0] stage1_q;
  logic [15:0] stage2_i;
  logic [15:0] stage2_q;
  logic [15:0] stage3_i;
  logic [15:0] stage3_q;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end
    else begin
      stage1_valid <= sample_take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_take) begin
      stage1_index <= in_index;
      stage1_i <= in_i;
      stage1_q <= in_q;
    end
    if (stage1_valid) begin
      stage2_index <= stage1_index;
      stage2_i <= stage1_i;
      stage2_q <= stage1_q;
    end
    if (stage2_valid) begin
      stage3_index <= stage2_index;
      stage3_i <= stage2_i;
      stage3_q <= stage2_q;
    end
  end

  // ADD
  // The zero operand of the first hop is the loop's bypass. It closes in this cycle with the 32-bit add.
  logic [63:0] read_sum;
  logic [31:0] operand_i;
  logic [31:0] operand_q;
  logic [31:0] sum_i;
  logic [31:0] sum_q;

  assign operand_i = hop_first ? 32'd0 : read_sum[63:32];
  assign operand_q = hop_first ? 32'd0 : read_sum[31:0];
  assign sum_i = operand_i + {{16{stage3_i[15]}}, stage3_i};
  assign sum_q = operand_q + {{16{stage3_q[15]}}, stage3_q};
  assign last_sum = stage3_valid & (stage3_index == 11'd2047);

  // BANK REQUESTS
  // Bank k mod 8 holds sample k at address k div 8. The write-back of sample k meets only reads of samples
  // k+1 to k+3, which are in other banks.
  logic [7:0] read_hit;
  logic [7:0] write_hit;
  logic [2:0] read_bank;
  logic [7:0] read_address;

  assign read_bank = sample_read ? in_index[2:0] : rd_addr[2:0];
  assign read_address = sample_read ? in_index[10:3] : rd_addr[10:3];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      read_hit[b] = (sample_read | rd_req) & (read_bank == b[2:0]);
      write_hit[b] = stage3_valid & (stage3_index[2:0] == b[2:0]);
    end
  end

  // BANK INPUT REGISTERS
  // Banks 0 to 3 share one write data register and banks 4 to 7 another.
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [63:0]      wdata_low;
  logic [63:0]      wdata_high;
  logic [7:0][63:0] bank_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end
    else begin
      bank_ce <= read_hit | write_hit;
      bank_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (write_hit[b])
        bank_addr[b] <= stage3_index[10:3];
      else if (read_hit[b])
        bank_addr[b] <= read_address;
    end
    if (stage3_valid & ~stage3_index[2])
      wdata_low <= {sum_i, sum_q};
    if (stage3_valid & stage3_index[2])
      wdata_high <= {sum_i, sum_q};
  end

  // WRITE-BACK STREAM
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      wb_valid <= 1'b0;
      done <= 1'b0;
    end
    else begin
      wb_valid <= stage3_valid;
      done <= last_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      wb_index <= stage3_index;
      wb_sum_i <= sum_i;
      wb_sum_q <= sum_q;
    end
  end

  // BANKS
  hae_sram_256x64 u_bank_0 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (wdata_low),
    .rdata (bank_rdata[0])
  );

  hae_sram_256x64 u_bank_1 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (wdata_low),
    .rdata (bank_rdata[1])
  );

  hae_sram_256x64 u_bank_2 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (wdata_low),
    .rdata (bank_rdata[2])
  );

  hae_sram_256x64 u_bank_3 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (wdata_low),
    .rdata (bank_rdata[3])
  );

  hae_sram_256x64 u_bank_4 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (wdata_high),
    .rdata (bank_rdata[4])
  );

  hae_sram_256x64 u_bank_5 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (wdata_high),
    .rdata (bank_rdata[5])
  );

  hae_sram_256x64 u_bank_6 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (wdata_high),
    .rdata (bank_rdata[6])
  );

  hae_sram_256x64 u_bank_7 (
    .clk   (macro_clk),
    .scan_shift (scan_shift),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (wdata_high),
    .rdata (bank_rdata[7])
  );

  // READ DATA
  // Accumulation and readout never overlap, so they share the read pipeline and its data register.
  logic       read_stage1;
  logic       read_stage2;
  logic       readout_stage1;
  logic       readout_stage2;
  logic [2:0] read_bank1;
  logic [2:0] read_bank2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      readout_stage1 <= 1'b0;
      readout_stage2 <= 1'b0;
      rd_valid <= 1'b0;
    end
    else begin
      read_stage1 <= sample_read | rd_req;
      read_stage2 <= read_stage1;
      readout_stage1 <= rd_req;
      readout_stage2 <= readout_stage1;
      rd_valid <= readout_stage2;
    end
  end

  always_ff @(posedge clk) begin
    read_bank1 <= read_bank;
    read_bank2 <= read_bank1;
    if (read_stage2)
      read_sum <= bank_rdata[read_bank2];
  end

  assign rd_data = read_sum;

  // CLOCK ENABLE
  assign clock_enable = start | flush | hop_active | stage1_valid | stage2_valid | stage3_valid | (|bank_ce) |
                        rd_req | read_stage1 | read_stage2 | rd_valid | wb_valid | done;

endmodule
