// Record readout as a header word and 2,048 sums on the valid/ready stream.
module hae_readout (
  input  logic        clk,
  input  logic        rst,

  // CONTROL
  input  logic        start,
  input  logic [63:0] header,
  input  logic        flush,
  output logic        last,
  output logic        done,
  output logic        clock_enable,

  // ACCUMULATOR READ PORT
  output logic        rd_req,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_data,
  input  logic        rd_valid,

  // STREAM
  output logic        dma_valid,
  output logic [63:0] dma_data,
  output logic        dma_last,
  input  logic        dma_ready
);

  // A credit covers a word in the buffer or in the three-cycle read. A credit returns six cycles after its word
  // leaves the buffer, so six of them keep the stream at one word a cycle.
  localparam int DEPTH = 6;

  // READ ISSUE
  logic       active;
  logic       issue_done;
  logic [2:0] credits;
  logic       issue;
  logic       pop;

  assign issue = active & ~issue_done & (credits < 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      active <= 1'b0;
      rd_req <= 1'b0;
    end
    else begin
      if (start)
        active <= 1'b1;
      else if (done)
        active <= 1'b0;
      rd_req <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_addr <= 11'd2047;
      issue_done <= 1'b0;
    end
    else if (issue) begin
      rd_addr <= rd_addr + 11'd1;
      issue_done <= rd_addr == 11'd2046;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      credits <= 3'd1;
    else
      credits <= credits + 3'(issue) - 3'(pop);
  end

  // BUFFER
  logic [DEPTH-1:0][63:0] buffer_data;
  logic [DEPTH-1:0]       buffer_last;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             count;
  logic [10:0]            returned;
  logic                   push;

  assign push = active & rd_valid;

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_data[0] <= header;
      buffer_last[0] <= 1'b0;
    end
    else if (push) begin
      buffer_data[write_pointer] <= rd_data;
      buffer_last[write_pointer] <= returned == 11'd2047;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      write_pointer <= 3'd1;
      read_pointer <= 3'd0;
      count <= 3'd1;
      returned <= 11'd0;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        returned <= returned + 11'd1;
      end
      if (pop)
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // OUTPUT REGISTER
  // dma_ready enters here without a port register, because a word must leave the moment it is taken.
  logic load;

  assign load = ~dma_valid | dma_ready;
  assign pop = active & load & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      dma_valid <= 1'b0;
      dma_last <= 1'b0;
    end
    else if (load) begin
      dma_valid <= pop;
      dma_last <= pop & buffer_last[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (pop)
      dma_data <= buffer_data[read_pointer];
  end

  // A flush in the cycle in which the last word moves keeps its done, because the ABORT then does nothing.
  assign last = dma_valid & dma_ready & dma_last;

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= last;
  end

  // CLOCK ENABLE
  assign clock_enable = start | flush | active | dma_valid | rd_req | done;

endmodule
