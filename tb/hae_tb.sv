`timescale 1ns/1ps

module hae_tb;

  // LANE COUNT
  // A netlist of hae has no parameters, so the lane count is passed to the design only when HAE_LANES is
  // defined. Its cases come from make_cases.py --lanes, named by +cases.
`ifdef HAE_LANES
  localparam int LANES = `HAE_LANES;
`else
  localparam int LANES = 2;
`endif

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_HOPS       = 12'h008;
  localparam logic [11:0] ADDR_TAG        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
  localparam logic [11:0] ADDR_STATUS     = 12'h018;
  localparam logic [11:0] ADDR_SNAP       = 12'h020;     // SNAP_HOPS, then a word for each to SNAP_STATE
  localparam logic [31:0] ID_VALUE        = 32'h4841_4501;

  localparam logic [31:0] CMD_START    = 32'd1;
  localparam logic [31:0] CMD_ABORT    = 32'd2;
  localparam logic [31:0] CMD_SNAPSHOT = 32'd4;

  localparam logic [31:0] STATUS_RUN        = 32'd1;
  localparam logic [31:0] STATUS_READOUT    = 32'd2;
  localparam logic [31:0] STATUS_DONE       = 32'd4;
  localparam logic [31:0] STATUS_CORE_READY = 32'd8;

  localparam int SNAP_HOPS       = 0;
  localparam int SNAP_IGNORED    = 1;
  localparam int SNAP_TAG_MISSES = 2;
  localparam int SNAP_OVERRUNS   = 3;
  localparam int SNAP_REJECTED   = 4;
  localparam int SNAP_CANCELLED  = 5;
  localparam int SNAP_CLIPPED    = 6;
  localparam int SNAP_ALIGN      = 7;
  localparam int SNAP_STATE      = 8;

  localparam int STATE_IDLE    = 0;
  localparam int STATE_RUN     = 1;
  localparam int STATE_READOUT = 2;
  localparam int STATE_DONE    = 3;

  localparam int          RECORD_WORDS = 2049;
  localparam int          STREAM_DEPTH = 1 << 18;
  localparam int          APB_TIMEOUT  = 64;
  localparam logic [31:0] DONT_CARE    = 32'hFFFF_FFFF;
  // Inputs change a little after each rising edge. In Verilator a process woken by an edge runs before that
  // edge's clocked logic, so an input written at the edge itself would be sampled one edge early.
  localparam real         DRIVE_DELAY  = 0.1;         // ns
  localparam int          SKIP         = -1;

  // CLOCKS
  real  core_period = 1.0;
  logic core_clk    = 1'b0;
  logic apb_clk     = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The APB clock starts at an odd offset, so its edges never meet the core clock's.
  initial begin
    #3.217;
    forever begin
      #5.0;
      apb_clk = ~apb_clk;
    end
  end

  longint core_cycle = 0;
  longint apb_edge   = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge apb_clk)
    apb_edge <= apb_edge + 1;

  // DESIGN
  logic        core_rst_n  = 1'b0;
  logic        apb_rst_n   = 1'b0;
  logic        ddc_valid   = 1'b0;
  logic [31:0] ddc_data    = '0;
  logic        hop_trigger = 1'b0;
  logic [15:0] hop_tag     = '0;
  logic        dma_ready   = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [31:0] scan_in     = '0;
  logic        dma_valid;
  logic [63:0] dma_data;
  logic        dma_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [31:0] scan_out;

`ifdef HAE_LANES
  hae #(.LANES(LANES)) dut (
`else
  hae dut (
`endif
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ddc_valid   (ddc_valid),
    .ddc_data    (ddc_data),
    .hop_trigger (hop_trigger),
    .hop_tag     (hop_tag),
    .dma_valid   (dma_valid),
    .dma_ready   (dma_ready),
    .dma_data    (dma_data),
    .dma_last    (dma_last),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ERRORS
  int    errors = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR further errors are counted but not printed");
  endfunction

  task automatic end_test();
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // RESET SYNCHRONIZER MODELS
  // Each reset acts on the flops from the third rising edge after its pin falls, and on the second edge after the
  // pin rises for the last time, so the outputs that it clears are 0 after each of those edges. With test_mode at
  // 1 the synchronizers pass their pins, and a reset acts on every edge at which its pin is low.
  real  core_reset_ns;
  real  apb_reset_ns;
  logic core_sync_first   = 1'b1;
  logic core_sync_second  = 1'b1;
  bit   core_reset_effect = 1'b0;
  bit   core_reset_acted  = 1'b0;
  logic apb_sync_first    = 1'b1;
  logic apb_sync_second   = 1'b1;
  bit   apb_reset_effect  = 1'b0;
  bit   apb_reset_acted   = 1'b0;

  always @(posedge core_clk) begin
    core_reset_effect <= test_mode === 1'b1 ? !core_rst_n : !core_sync_second;
    if (!core_sync_second || (test_mode === 1'b1 && !core_rst_n))
      core_reset_acted <= 1'b1;
    core_sync_second <= core_sync_first;
    core_sync_first <= core_rst_n;
  end

  always @(posedge apb_clk) begin
    apb_reset_effect <= test_mode === 1'b1 ? !apb_rst_n : !apb_sync_second;
    if (!apb_sync_second || (test_mode === 1'b1 && !apb_rst_n))
      apb_reset_acted <= 1'b1;
    apb_sync_second <= apb_sync_first;
    apb_sync_first <= apb_rst_n;
  end

  // PORT ASSERTIONS
  always @(negedge core_clk) begin
    if (core_reset_acted && $isunknown({dma_valid, dma_last}))
      fail($sformatf("dma_valid %b or dma_last %b unknown after reset", dma_valid, dma_last));
    if (core_reset_effect && (dma_valid !== 1'b0 || dma_last !== 1'b0))
      fail($sformatf("dma_valid %b, dma_last %b during core reset", dma_valid, dma_last));
  end

  always @(negedge apb_clk) begin
    if (apb_reset_acted && $isunknown({apb_pready, apb_pslverr, apb_irq}))
      fail($sformatf("apb_pready %b, apb_pslverr %b or apb_irq %b unknown after reset",
                     apb_pready, apb_pslverr, apb_irq));
    if (apb_reset_effect && (apb_pready !== 1'b0 || apb_irq !== 1'b0))
      fail($sformatf("apb_pready %b, apb_irq %b during APB reset", apb_pready, apb_irq));
  end

  // A word offered and not taken must stay as it is, unless an ABORT or a core reset ends the readout.
  bit          stop_allowed   = 1'b1;        // until the power-up reset has acted
  bit          scan_disturbed = 1'b0;        // from a scan test to the resets after it; the readout is not judged
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic        previous_last  = 1'b0;
  logic [63:0] previous_data  = '0;

  always @(posedge core_clk) begin
    if (core_reset_acted && !scan_disturbed && previous_valid === 1'b1 && previous_ready === 1'b0) begin
      if (dma_valid === 1'b1) begin
        if (dma_data !== previous_data || dma_last !== previous_last)
          fail($sformatf("dma_data or dma_last changed from %h/%b to %h/%b while dma_valid and not dma_ready",
                         previous_data, previous_last, dma_data, dma_last));
      end
      else if (!stop_allowed)
        fail("dma_valid fell before its word was taken");
    end
    previous_valid <= dma_valid;
    previous_ready <= dma_ready;
    previous_data <= dma_data;
    previous_last <= dma_last;
  end

  // CASE FILES
  string       case_folder;
  string       case_name;
  logic [55:0] stream_memory [0:STREAM_DEPTH-1];
  logic [63:0] expect_memory [0:RECORD_WORDS-1];
  logic [31:0] config_memory [0:11];
  int          stream_lines;

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = {case_folder, "/", name, "/"};
    case_name = name;
    if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "stream.hex"})
        || !file_exists({folder, "expect.hex"})) begin
      fail($sformatf("case %s is missing or incomplete in %s", name, folder));
      end_test();
    end
    $readmemh({folder, "config.hex"}, config_memory);
    stream_lines = int'(config_memory[2]);
    if (stream_lines < 1 || stream_lines > STREAM_DEPTH) begin
      fail($sformatf("case %s gives %0d stream lines", name, stream_lines));
      end_test();
    end
    $readmemh({folder, "stream.hex"}, stream_memory, 0, stream_lines - 1);
    $readmemh({folder, "expect.hex"}, expect_memory);
  endtask

  // STREAM DRIVER
  bit stream_stop     = 1'b0;
  bit stream_done     = 1'b1;
  int stream_cycle    = 0;
  int stream_triggers = 0;

  // Line i is sampled on the (i+1)-th rising core edge after the call
  bit stream_request = 1'b0;

  task automatic play_stream();
    stream_request = 1'b1;
    wait (!stream_request);
  endtask

  initial begin : stream_server
    forever begin
      wait (stream_request);
      serve_stream();
      stream_request = 1'b0;
    end
  end

  task automatic serve_stream();
    logic [55:0] line;
    stream_done = 1'b0;
    stream_triggers = 0;
    #DRIVE_DELAY;
    for (int i = 0; i < stream_lines && !stream_stop; i++) begin
      line = stream_memory[i];
      stream_cycle = i;
      ddc_valid = line[55:52] != 4'h0;
      hop_trigger = line[51:48] != 4'h0;
      hop_tag = line[47:32];
      ddc_data = line[31:0];
      if (line[51:48] != 4'h0)
        stream_triggers++;
      @(posedge core_clk);
      #DRIVE_DELAY;
    end
    ddc_valid = 1'b0;
    hop_trigger = 1'b0;
    hop_tag = '0;
    ddc_data = '0;
    stream_stop = 1'b0;
    stream_done = 1'b1;
  endtask

  // Synthetic samples for runs that are not compared with a record
  bit          synthetic_samples = 1'b0;
  logic [31:0] sample_random     = 32'h1357_9BDF;

  always @(posedge core_clk)
    if (synthetic_samples) begin
      sample_random = xorshift(sample_random);
      ddc_valid <= 1'b1;
      ddc_data <= sample_random;
    end

  // One trigger, sampled on the next rising core edge, then a cycle without
  task automatic pulse_trigger(logic [15:0] tag);
    #DRIVE_DELAY;
    hop_trigger = 1'b1;
    hop_tag = tag;
    @(posedge core_clk);
    #DRIVE_DELAY;
    hop_trigger = 1'b0;
    @(posedge core_clk);
  endtask

  // READOUT CONSUMER AND RECORD CHECKER
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_HOLD} ready_mode_t;

  ready_mode_t ready_mode        = READY_ALWAYS;
  int          ready_hold_after  = -1;          // words after which dma_ready stays low
  logic [31:0] ready_random      = 32'h2545_F491;
  int          stall_count       = 0;
  bit          stall_low         = 1'b0;
  bit          record_armed      = 1'b0;        // a readout may run
  bit          record_compare    = 1'b0;        // its words are compared with expect.hex
  bit          record_complete   = 1'b0;
  int          record_words      = 0;
  int          record_mismatches = 0;
  logic [63:0] record_header     = '0;
  longint      record_end_cycle  = 0;
  bit          next_ready;

  always @(posedge core_clk) begin
    if (core_reset_acted && !scan_disturbed && dma_valid === 1'b1 && !record_armed)
      fail("dma_valid is 1 outside a readout");
    if (dma_valid === 1'b1 && dma_last === 1'b1 && record_armed && !scan_disturbed && record_words != RECORD_WORDS - 1)
      fail($sformatf("dma_last with record word %0d", record_words));

    if (dma_valid === 1'b1 && dma_ready === 1'b1 && record_armed && !scan_disturbed) begin
      if (record_words >= RECORD_WORDS)
        fail("readout word after the last");
      else if (record_compare && dma_data !== expect_memory[record_words]) begin
        record_mismatches++;
        if (record_mismatches <= 8)
          fail($sformatf("case %s record word %0d: expected %h, got %h", case_name, record_words,
                         expect_memory[record_words], dma_data));
      end
      if (record_words == 0)
        record_header = dma_data;
      if (record_words == RECORD_WORDS - 1 && dma_last !== 1'b1)
        fail("record word 2048 without dma_last");
      record_words++;
      if (dma_last === 1'b1) begin
        record_armed = 1'b0;
        record_complete = 1'b1;
        record_end_cycle = core_cycle;
      end
    end

    ready_random = xorshift(ready_random);
    case (ready_mode)
      READY_ALWAYS:
        next_ready = 1'b1;
      READY_RANDOM:
        next_ready = ready_random[3:0] < 4'd11;
      READY_STALLS: begin
        if (stall_count == 0) begin
          stall_low = !stall_low;
          stall_count = stall_low ? 400 + int'(ready_random[20:10] % 1200) : 32 + int'(ready_random[7:0]);
        end
        stall_count--;
        next_ready = !stall_low;
      end
      default:
        next_ready = 1'b0;
    endcase
    if (ready_hold_after >= 0 && record_words >= ready_hold_after)
      next_ready = 1'b0;
    dma_ready <= next_ready;
  end

  task automatic arm_record(bit compare, ready_mode_t mode);
    ready_mode = mode;
    ready_hold_after = -1;
    ready_random = 32'h2545_F491;
    stall_count = 0;
    stall_low = 1'b0;
    record_words = 0;
    record_mismatches = 0;
    record_complete = 1'b0;
    record_compare = compare;
    record_armed = 1'b1;
  endtask

  // APB REQUESTER
  typedef struct {
    logic [31:0] rdata;
    logic        error;
    int          waits;
    bit          aborted;
    bit          timed_out;
    longint      end_edge;
  } apb_result_t;

  bit     w1c_logging      = 1'b0;
  longint w1c_edges [$];

  function automatic string register_name(logic [11:0] address);
    case ({address[11:2], 2'b00})
      12'h000: return "ID";
      12'h004: return "CTRL";
      12'h008: return "HOPS";
      12'h00C: return "TAG";
      12'h010: return "IRQ_ENABLE";
      12'h014: return "IRQ_STATUS";
      12'h018: return "STATUS";
      12'h020: return "SNAP_HOPS";
      12'h024: return "SNAP_IGNORED";
      12'h028: return "SNAP_TAG_MISSES";
      12'h02C: return "SNAP_OVERRUNS";
      12'h030: return "SNAP_REJECTED";
      12'h034: return "SNAP_CANCELLED";
      12'h038: return "SNAP_CLIPPED";
      12'h03C: return "SNAP_ALIGN";
      12'h040: return "SNAP_STATE";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address[11:2] <= 10'h010 && address[11:2] != 10'h007;
  endfunction

  // One requester process serves every transfer and checks its response. A transfer's setup phase is sampled
  // on the second rising APB edge after the call, or on the first with back_to_back. The requester drops a
  // transfer that meets an APB reset, since it shares that reset.
  localparam int ANY_RESPONSE = 2;

  bit          apb_request = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  int          apb_request_error;           // expected apb_pslverr, or ANY_RESPONSE
  bit          apb_request_compare;
  logic [31:0] apb_request_expected;
  logic [31:0] apb_request_mask;
  bit          apb_request_back_to_back;
  apb_result_t apb_response;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, int expect_error,
                              bit compare, logic [31:0] expected, logic [31:0] mask, bit back_to_back);
    if (apb_request)
      fail("bench: overlapping APB transfers");
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_error = expect_error;
    apb_request_compare = compare;
    apb_request_expected = expected;
    apb_request_mask = mask;
    apb_request_back_to_back = back_to_back;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output apb_result_t result, input bit back_to_back = 1'b0);
    apb_transfer(write, address, data, ANY_RESPONSE, 1'b0, '0, '0, back_to_back);
    result = apb_response;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    apb_transfer(1'b1, address, data, int'(expect_error), 1'b0, '0, '0, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    apb_transfer(1'b0, address, '0, int'(expect_error), 1'b0, '0, '0, 1'b0);
    data = apb_response.rdata;
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    apb_transfer(1'b0, address, '0, 0, 1'b1, expected, mask, 1'b0);
  endtask

  function automatic void check_response(string kind, logic [11:0] address, apb_result_t result,
                                         bit expect_error);
    if (result.aborted || result.timed_out)
      return;
    if (result.error !== expect_error)
      fail($sformatf("APB %s of %s: apb_pslverr %b, expected %b", kind, register_name(address), result.error,
                     expect_error));
    if (is_mapped(address) && address[11:2] != ADDR_CTRL[11:2] && result.waits != 0)
      fail($sformatf("APB %s of %s took %0d wait states", kind, register_name(address), result.waits));
    if (kind == "read" && result.error === 1'b1 && result.rdata !== 32'h0)
      fail($sformatf("APB read of %s with apb_pslverr returned %h", register_name(address), result.rdata));
  endfunction

  initial begin : requester
    forever begin
      wait (apb_request);
      apb_response.rdata = '0;
      apb_response.error = 1'b0;
      apb_response.waits = 0;
      apb_response.aborted = 1'b0;
      apb_response.timed_out = 1'b0;
      apb_response.end_edge = 0;
      if (!apb_request_back_to_back)
        @(posedge apb_clk);
      #DRIVE_DELAY;

      // Setup
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_request_write;
      apb_paddr = apb_request_address;
      apb_pwdata = apb_request_data;
      @(posedge apb_clk);

      // Access
      if (apb_rst_n !== 1'b1)
        apb_response.aborted = 1'b1;
      else begin
        #DRIVE_DELAY;
        apb_penable = 1'b1;
        while (1) begin
          @(posedge apb_clk);
          if (apb_pready === 1'b1) begin
            apb_response.rdata = apb_prdata;
            apb_response.error = apb_pslverr;
            apb_response.end_edge = apb_edge + 1;
            break;
          end
          if (apb_rst_n !== 1'b1) begin
            apb_response.aborted = 1'b1;
            break;
          end
          apb_response.waits++;
          if (apb_response.waits >= APB_TIMEOUT) begin
            apb_response.timed_out = 1'b1;
            fail($sformatf("APB %s of %s not completed after %0d cycles", apb_request_write ? "write" : "read",
                           register_name(apb_request_address), APB_TIMEOUT));
            break;
          end
        end
      end
      #DRIVE_DELAY;
      apb_psel = 1'b0;
      apb_penable = 1'b0;

      // Response
      if (apb_request_error != ANY_RESPONSE)
        check_response(apb_request_write ? "write" : "read", apb_request_address, apb_response,
                       apb_request_error == 1);
      if (apb_request_compare && (apb_response.rdata & apb_request_mask) !== (apb_request_expected & apb_request_mask))
        fail($sformatf("%s reads %h, expected %h (mask %h)", register_name(apb_request_address),
                       apb_response.rdata, apb_request_expected, apb_request_mask));
      if (w1c_logging && apb_request_write && apb_request_address == ADDR_IRQ_STATUS && !apb_response.aborted
          && !apb_response.timed_out)
        w1c_edges.push_back(apb_response.end_edge);
      apb_request = 1'b0;
    end
  end

  task automatic command(logic [31:0] bits, bit expect_error = 1'b0);
    apb_write(ADDR_CTRL, bits, expect_error);
  endtask

  // Polls STATUS until the masked bits read as value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int i = 0; i < 40; i++) begin
      apb_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, status));
  endtask

  task automatic wait_core_ready();
    wait_status(STATUS_CORE_READY, STATUS_CORE_READY, "CORE_READY");
  endtask

  // SNAPSHOTS
  logic [31:0] snap [0:8];
  string       snap_names [0:8] = '{"SNAP_HOPS", "SNAP_IGNORED", "SNAP_TAG_MISSES", "SNAP_OVERRUNS",
                                    "SNAP_REJECTED", "SNAP_CANCELLED", "SNAP_CLIPPED", "SNAP_ALIGN",
                                    "SNAP_STATE"};

  task automatic read_snapshot();
    for (int i = 0; i <= SNAP_STATE; i++)
      apb_read(12'(ADDR_SNAP + 4 * i), snap[i]);
  endtask

  bit snapshot_request = 1'b0;

  task automatic take_snapshot();
    snapshot_request = 1'b1;
    wait (!snapshot_request);
  endtask

  initial begin : snapshot_server
    forever begin
      wait (snapshot_request);
      command(CMD_SNAPSHOT);
      read_snapshot();
      snapshot_request = 1'b0;
    end
  end

  // Compares SNAP_HOPS to SNAP_CANCELLED with the values given; SKIP leaves one out
  function automatic void check_counts(string label, int hops, int ignored, int misses, int overruns,
                                       int rejected, int cancelled);
    int expected [0:5];
    expected = '{hops, ignored, misses, overruns, rejected, cancelled};
    for (int i = 0; i <= SNAP_CANCELLED; i++)
      if (expected[i] != SKIP && snap[i] !== 32'(expected[i]))
        fail($sformatf("%s: %s is %0d, expected %0d", label, snap_names[i], snap[i], expected[i]));
  endfunction

  function automatic void check_state(string label, int state);
    if (snap[SNAP_STATE][1:0] !== 2'(state))
      fail($sformatf("%s: SNAP_STATE state is %0d, expected %0d", label, snap[SNAP_STATE][1:0], state));
  endfunction

  // After a core reset, every counter, the state and the template and segment bits are 0
  function automatic void check_cleared(string label, int ignored = 0);
    check_counts(label, 0, ignored, 0, 0, 0, 0);
    if (snap[SNAP_CLIPPED] !== 0)
      fail($sformatf("%s: SNAP_CLIPPED is %0d, expected 0", label, snap[SNAP_CLIPPED]));
    if (snap[SNAP_STATE][5:0] !== 6'h0)
      fail($sformatf("%s: SNAP_STATE is %h, expected 0 in bits 5:0", label, snap[SNAP_STATE]));
  endfunction

  // CASE RUNS
  longint case_start_cycle;
  real    case_start_ns;

  // One server process starts and finishes every case
  int          case_request = 0;
  string       request_name;
  ready_mode_t request_mode;
  bit          request_irq_enable;
  int          request_extra_ignored;
  bit          request_check_irq;
  bit          request_irq_enabled;
  bit          request_clear_irq;

  task automatic start_case(string name, ready_mode_t mode, bit irq_enable = 1'b1);
    request_name = name;
    request_mode = mode;
    request_irq_enable = irq_enable;
    case_request = 1;
    wait (case_request == 0);
  endtask

  task automatic finish_case(int extra_ignored = 0, bit check_irq = 1'b1, bit irq_enabled = 1'b1,
                             bit clear_irq = 1'b1);
    request_extra_ignored = extra_ignored;
    request_check_irq = check_irq;
    request_irq_enabled = irq_enabled;
    request_clear_irq = clear_irq;
    case_request = 2;
    wait (case_request == 0);
  endtask

  initial begin : case_server
    forever begin
      wait (case_request != 0);
      if (case_request == 1)
        serve_start(request_name, request_mode, request_irq_enable);
      else
        serve_finish(request_extra_ignored, request_check_irq, request_irq_enabled, request_clear_irq);
      case_request = 0;
    end
  end

  task automatic serve_start(string name, ready_mode_t mode, bit irq_enable);
    load_case(name);
    apb_write(ADDR_HOPS, config_memory[0]);
    apb_write(ADDR_TAG, config_memory[1]);
    apb_write(ADDR_IRQ_ENABLE, 32'(irq_enable));
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    arm_record(1'b1, mode);
    stream_done = 1'b0;
    stream_cycle = 0;
    stream_triggers = 0;
    command(CMD_START);
    repeat (16)
      @(posedge core_clk);
    case_start_cycle = core_cycle;
    case_start_ns = $realtime;
  endtask

  task automatic wait_record();
    int cycles;
    cycles = 0;
    while (!record_complete) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > stream_lines + 400_000) begin
        fail($sformatf("case %s: the record ended after %0d of %0d words", case_name, record_words,
                       RECORD_WORDS));
        record_armed = 1'b0;
        return;
      end
    end
  endtask

  task automatic play_case();
    fork
      play_stream();
      wait_record();
    join
  endtask

  // Checks the record, the done state and interrupt, and the counters against config.hex
  task automatic serve_finish(int extra_ignored, bit check_irq, bit irq_enabled, bit clear_irq);
    logic [31:0] value;
    logic [31:0] expected;

    if (record_words != RECORD_WORDS || record_mismatches != 0)
      fail($sformatf("case %s: %0d of %0d words taken, %0d differ from expect.hex", case_name, record_words,
                     RECORD_WORDS, record_mismatches));

    wait_status(STATUS_DONE | STATUS_RUN | STATUS_READOUT | STATUS_CORE_READY, STATUS_DONE | STATUS_CORE_READY,
                "DONE alone after the readout");
    if (check_irq) begin
      apb_expect(ADDR_IRQ_STATUS, 32'h1);
      @(negedge apb_clk);
      if (apb_irq !== irq_enabled)
        fail($sformatf("case %s: apb_irq %b with IRQ_STATUS.DONE set and IRQ_ENABLE %b", case_name, apb_irq,
                       irq_enabled));
      if (clear_irq) begin
        apb_write(ADDR_IRQ_STATUS, 32'h1);
        @(negedge apb_clk);
        if (apb_irq !== 1'b0)
          fail($sformatf("case %s: apb_irq stays 1 after IRQ_STATUS was cleared", case_name));
        apb_expect(ADDR_IRQ_STATUS, 32'h0);
      end
    end

    take_snapshot();
    check_state({"case ", case_name}, STATE_DONE);
    if (snap[SNAP_STATE][5:4] !== 2'b00)
      fail($sformatf("case %s: a segment is busy in the done state (SNAP_STATE %h)", case_name,
                     snap[SNAP_STATE]));
    for (int i = 0; i <= SNAP_ALIGN; i++) begin
      expected = config_memory[3 + i];
      if (expected == DONT_CARE)
        $display("NOTE case %s: %s is %0d and not compared, since the model leaves it open", case_name,
                 snap_names[i], snap[i]);
      else begin
        if (i == SNAP_IGNORED)
          expected = expected + 32'(extra_ignored);
        if (snap[i] !== expected)
          fail($sformatf("case %s: %s is %h, expected %h", case_name, snap_names[i], snap[i], expected));
      end
    end
    if (config_memory[11] != DONT_CARE && record_header[63:32] !== config_memory[11])
      fail($sformatf("case %s: header span %0d, expected %0d", case_name, record_header[63:32],
                     config_memory[11]));

    // The copy holds until the next SNAPSHOT. Each register is read again 27 APB cycles after its first read,
    // so at the other parity of the APB clock.
    for (int i = 0; i <= SNAP_STATE; i++)
      apb_expect(12'(ADDR_SNAP + 4 * i), snap[i]);
    $display("CASE %s: %0d words, %0d differ, hops %0d, ignored %0d, tag misses %0d, overruns %0d, rejected %0d, cancelled %0d, clipped %0d, align %h",
             case_name, record_words, record_mismatches, snap[SNAP_HOPS], snap[SNAP_IGNORED],
             snap[SNAP_TAG_MISSES], snap[SNAP_OVERRUNS], snap[SNAP_REJECTED], snap[SNAP_CANCELLED],
             snap[SNAP_CLIPPED], snap[SNAP_ALIGN]);
  endtask

  task automatic run_case(string name, ready_mode_t mode);
    start_case(name, mode);
    play_case();
    finish_case();
  endtask

  // Runs seed_a until its word 2,048 is offered with dma_ready held at 0
  task automatic hold_last_word(string label, bit irq_enable = 1'b1);
    start_case("seed_a", READY_ALWAYS, irq_enable);
    ready_hold_after = RECORD_WORDS - 1;
    play_stream();
    wait (record_words >= RECORD_WORDS - 1 && dma_valid === 1'b1 && dma_last === 1'b1);
    repeat (20)
      @(posedge core_clk);
    if (dma_valid !== 1'b1 || dma_last !== 1'b1 || dma_ready !== 1'b0)
      fail($sformatf("bench: %s: word 2048 is not held", label));
  endtask

  // dma_ready rises after the next core edge, so a held word moves on the edge after that
  task automatic release_last_word_after(int cycles);
    repeat (cycles)
      @(posedge core_clk);
    #(0.3 * core_period);
    ready_hold_after = -1;
  endtask

  task automatic read_irq_status(string label, logic [31:0] expected, logic irq_expected);
    logic [31:0] value;
    apb_read(ADDR_IRQ_STATUS, value);
    if (value !== expected)
      fail($sformatf("%s: IRQ_STATUS reads %h, expected %h", label, value, expected));
    @(negedge apb_clk);
    if (apb_irq !== irq_expected)
      fail($sformatf("%s: apb_irq %b with IRQ_STATUS %h, expected %b", label, apb_irq, value, irq_expected));
  endtask

  // Clears IRQ_STATUS.DONE and checks that no second event sets it again
  task automatic clear_irq_once(string label);
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    repeat (8)
      @(posedge apb_clk);
    read_irq_status({label, ", after the clear"}, 32'h0, 1'b0);
  endtask

  // RESET PULSES
  task automatic after_core_edge();
    @(posedge core_clk);
    #(0.3 * core_period);
  endtask

  task automatic after_apb_edge();
    @(posedge apb_clk);
    #0.3;
  endtask

  task automatic pulse_core_reset(real length_ns);
    stop_allowed = 1'b1;
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length_ns);
    apb_rst_n = 1'b0;
    #(length_ns);
    apb_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    stop_allowed = 1'b1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        #(apb_reset_ns);
        apb_rst_n = 1'b1;
      end
      begin
        #(core_reset_ns);
        core_rst_n = 1'b1;
      end
    join
  endtask

  // Waits until the APB reset has ended and the next rising edge can start a transfer
  task automatic wait_apb_reset_end();
    wait (apb_rst_n === 1'b1);
    repeat (2)
      @(posedge apb_clk);
  endtask

  // After a core reset: no readout, counters and state cleared, configuration kept
  task automatic check_after_core_reset(string label, logic [31:0] hops, logic [31:0] tag, int ignored = 0);
    wait_core_ready();
    repeat (4)
      @(posedge core_clk);
    record_armed = 1'b0;
    stop_allowed = 1'b0;
    take_snapshot();
    check_cleared(label, ignored);
    apb_expect(ADDR_HOPS, hops);
    apb_expect(ADDR_TAG, tag);
  endtask

  task automatic check_register_defaults(string label);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_HOPS, 32'h0);
    apb_expect(ADDR_TAG, 32'h0);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0);
    apb_expect(ADDR_IRQ_STATUS, 32'h0);
    for (int i = 0; i <= SNAP_STATE; i++)
      apb_expect(12'(ADDR_SNAP + 4 * i), 32'h0);
    @(negedge apb_clk);
    if (apb_irq !== 1'b0)
      fail($sformatf("%s: apb_irq is 1 after the APB reset", label));
  endtask

  // WORKLOAD
  task automatic test_workload();
    int hops_less_one;
    int span;
    start_case("workload", READY_ALWAYS);
    $display("FIGURE workload_start_ns %0.1f", case_start_ns);
    play_case();
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    finish_case();
    hops_less_one = int'(record_header[15:0]);
    span = int'(record_header[63:32]);
    if (hops_less_one == 0)
      fail("workload: the header gives one added hop, so no interval");
    else if (span % hops_less_one == 0)
      $display("FIGURE hop_interval_cycles %0d", span / hops_less_one);
    else
      $display("FIGURE hop_interval_cycles %0.2f", real'(span) / real'(hops_less_one));
    $display("FIGURE overrun_hops %0d", snap[SNAP_OVERRUNS]);
    $display("FIGURE cycles %0d", record_end_cycle - case_start_cycle);
  endtask

  // ABORT IN A TEMPLATE UPDATE
  // In seed_b the second hop writes its template update from stream cycle 4,968 to 5,249 at two lanes, from
  // 3,978 to 4,259 at four and from 3,534 to 3,815 at eight. The ABORT is written 102 cycles into the update
  // and taken a few APB cycles later. The third hop is captured from cycle 5,040, so only at two lanes is it
  // cancelled too.
  localparam int UPDATE_START = LANES == 8 ? 3534 : LANES == 4 ? 3978 : 4968;
  localparam int ABORT_CYCLE  = UPDATE_START + 102;

  task automatic abort_in_update();
    start_case("seed_b", READY_ALWAYS);
    fork
      play_stream();
      begin
        wait (stream_cycle >= ABORT_CYCLE || stream_done);
        if (stream_done)
          fail("bench: seed_b ended before the ABORT");
        stream_stop = 1'b1;
        command(CMD_ABORT);
      end
    join
    record_armed = 1'b0;
    take_snapshot();
    check_state("ABORT in a template update", STATE_IDLE);
    check_counts("ABORT in a template update", 1, 0, 0, 0, 0, ABORT_CYCLE > 5040 ? 2 : 1);
    if (snap[SNAP_STATE][5:4] !== 2'b00)
      fail($sformatf("ABORT in a template update: SNAP_STATE %h shows a segment busy", snap[SNAP_STATE]));
    if (record_words != 0)
      fail($sformatf("ABORT in a template update: %0d readout words", record_words));
  endtask

  // ABORT AROUND THE RUN END
  // The ABORT write begins a fixed number of core cycles after the START, and the stream of seed_a is delayed by
  // 0 to 11 cycles, so the core takes the ABORT in twelve consecutive cycles, from six before the run end (the
  // last write-back of the first hop) to five after it. Up to the run end's own cycle the added hop is cancelled
  // with the other one. From the next cycle on the run has ended, and the readout stops without dma_last, having
  // sent its first words or none.
  localparam int ABORT_START_CYCLES = 2100;

  task automatic abort_at_run_end();
    int    in_run;
    int    in_readout;
    string label;
    in_run = 0;
    in_readout = 0;
    for (int delay = 0; delay < 12; delay++) begin
      label = $sformatf("ABORT with the stream %0d cycles late", delay);
      start_case("seed_a", READY_ALWAYS);
      fork
        begin
          repeat (delay)
            @(posedge core_clk);
          play_stream();
        end
        begin
          repeat (ABORT_START_CYCLES)
            @(posedge core_clk);
          stop_allowed = 1'b1;
          command(CMD_ABORT);
          repeat (4)
            @(posedge core_clk);
          if (dma_valid !== 1'b0)
            fail($sformatf("%s: dma_valid stays 1 after the ABORT", label));
          record_armed = 1'b0;
        end
      join
      stop_allowed = 1'b0;
      if (record_complete)
        fail($sformatf("%s: the record ended with dma_last", label));
      take_snapshot();
      check_state(label, STATE_IDLE);
      if (snap[SNAP_STATE][5:4] !== 2'b00)
        fail($sformatf("%s: SNAP_STATE %h shows a segment busy", label, snap[SNAP_STATE]));
      if (snap[SNAP_HOPS] === 32'd0) begin
        in_run++;
        check_counts(label, 0, 0, 0, 0, 0, 2);
        if (record_words != 0)
          fail($sformatf("%s: %0d readout words in a run that was aborted", label, record_words));
      end
      else begin
        in_readout++;
        check_counts(label, 1, 0, 0, 0, 0, 1);
      end
      $display("%s: hops %0d, cancelled %0d, %0d readout words", label, snap[SNAP_HOPS], snap[SNAP_CANCELLED],
               record_words);
    end
    if (in_run == 0 || in_readout == 0)
      fail($sformatf("ABORT sweep: %0d in the run and %0d after its end, so it missed the run end", in_run,
                     in_readout));
  endtask

  // ABORT AGAINST THE LAST WORD
  // The readout is held at word 2,048, which is released to move 6 to 20 core cycles after the ABORT's setup
  // phase begins, so from before the core takes the ABORT to after the readout has stopped. Either order is
  // allowed, and the outcome must follow what moved at the ports. A word 2,048 that moved with dma_last leaves
  // the core done with IRQ_STATUS.DONE set. Otherwise the core is idle, no word moves after the ABORT although
  // dma_ready stays 1, and IRQ_STATUS stays 0.
  task automatic abort_at_last_word();
    apb_result_t result;
    logic [31:0] status;
    string       label;
    int          done_runs;
    int          idle_runs;
    done_runs = 0;
    idle_runs = 0;
    for (int offset = 4; offset <= 18; offset++) begin
      label = $sformatf("ABORT with word 2048 released to move %0d core cycles into it", offset + 2);
      hold_last_word(label);
      stop_allowed = 1'b1;
      fork
        apb_access(1'b1, ADDR_CTRL, CMD_ABORT, result);
        begin
          wait (apb_psel === 1'b1);
          release_last_word_after(offset);
        end
      join
      check_response("write", ADDR_CTRL, result, 1'b0);
      repeat (20)
        @(posedge core_clk);
      if (!record_complete && dma_valid !== 1'b0)
        fail($sformatf("%s: dma_valid stays 1 after the ABORT", label));
      record_armed = 1'b0;
      stop_allowed = 1'b0;

      repeat (4)
        @(posedge apb_clk);
      apb_read(ADDR_STATUS, status);
      if (record_complete) begin
        done_runs++;
        if (status !== (STATUS_DONE | STATUS_CORE_READY))
          fail($sformatf("%s: word 2048 moved with dma_last and STATUS reads %h, expected %h", label, status,
                         STATUS_DONE | STATUS_CORE_READY));
        read_irq_status(label, 32'h1, 1'b1);
        clear_irq_once(label);
      end
      else begin
        idle_runs++;
        if (status !== STATUS_CORE_READY)
          fail($sformatf("%s: word 2048 did not move and STATUS reads %h, expected %h", label, status,
                         STATUS_CORE_READY));
        read_irq_status(label, 32'h0, 1'b0);
      end
      take_snapshot();
      check_state(label, record_complete ? STATE_DONE : STATE_IDLE);
      if (record_complete)
        $display("%s: moved with dma_last", label);
      else
        $display("%s: not moved", label);
    end
    if (done_runs == 0 || idle_runs == 0)
      fail($sformatf("ABORT against the last word: %0d done and %0d idle, so the sweep missed the take", done_runs,
                     idle_runs));
  endtask

  // CORE RESET
  task automatic core_reset_in_run(string label, string name, int trigger_number, int offset);
    start_case(name, READY_RANDOM);
    fork
      play_stream();
      begin
        wait (stream_triggers >= trigger_number || stream_done);
        if (stream_done)
          fail($sformatf("%s: case %s has fewer than %0d triggers", label, name, trigger_number));
        repeat (offset)
          @(posedge core_clk);
        #(0.3 * core_period);
        stream_stop = 1'b1;
        pulse_core_reset(core_reset_ns);
      end
    join
    check_after_core_reset(label, config_memory[0], config_memory[1]);
    $display("core reset %s: done", label);
  endtask

  // In the case reject, the second hop is added by stream cycle 7,031 and the third is rejected in cycle 7,424
  // at two lanes, and both happen earlier at four and eight. The next trigger comes in cycle 7,540.
  task automatic snapshot_in_core_reset(int offset_ns);
    apb_result_t result;
    logic [31:0] copied [0:8];
    logic [31:0] value;
    string       label;
    label = $sformatf("core reset %0d ns into a SNAPSHOT", offset_ns);
    copied = snap;
    start_case("reject", READY_ALWAYS);
    fork
      play_stream();
      begin
        wait (stream_cycle >= 7470 || stream_done);
        stream_stop = 1'b1;
      end
    join
    fork
      apb_access(1'b1, ADDR_CTRL, CMD_SNAPSHOT, result);
      begin
        wait (apb_psel === 1'b1);
        #(real'(offset_ns));
        pulse_core_reset(core_reset_ns);
      end
    join
    wait_core_ready();
    for (int i = 0; i <= SNAP_STATE; i++) begin
      apb_read(12'(ADDR_SNAP + 4 * i), value);
      if (result.error === 1'b1 && value !== copied[i])
        fail($sformatf("%s: the SNAPSHOT ended with apb_pslverr and %s changed from %h to %h", label,
                       snap_names[i], copied[i], value));
      if (result.error === 1'b0 && i == SNAP_HOPS && value !== 32'd2)
        fail($sformatf("%s: the SNAPSHOT completed and SNAP_HOPS is %0d, expected 2", label, value));
      if (result.error === 1'b0 && i == SNAP_REJECTED && value !== 32'd1)
        fail($sformatf("%s: the SNAPSHOT completed and SNAP_REJECTED is %0d, expected 1", label, value));
      if (result.error === 1'b0 && i == SNAP_ALIGN && value === 32'd0)
        fail($sformatf("%s: the SNAPSHOT completed and SNAP_ALIGN is 0 after an accepted hop", label));
    end
    $display("%s: apb_pslverr %b", label, result.error);
    check_after_core_reset(label, config_memory[0], config_memory[1]);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    apb_result_t result;
    real         fall_time;

    // Alone, from idle, with counters and registers set
    apb_write(ADDR_HOPS, 32'h0000_0123);
    apb_write(ADDR_TAG, 32'h00F0_0050);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    @(posedge core_clk);
    repeat (5)
      pulse_trigger(16'h0050);
    take_snapshot();
    check_counts("idle triggers", 0, 5, 0, 0, 0, 0);
    check_state("idle triggers", STATE_IDLE);

    after_core_edge();
    fall_time = $realtime;
    core_rst_n = 1'b0;
    stop_allowed = 1'b1;
    fork
      begin
        repeat (8) begin
          repeat (20)
            @(posedge core_clk);
          pulse_trigger(16'h0050);
        end
      end
      begin
        wait_status(STATUS_CORE_READY, 32'h0, "CORE_READY at 0 in core reset");
        apb_read(12'(ADDR_SNAP + 4 * SNAP_IGNORED), value, 1'b1);
        apb_read(12'(ADDR_SNAP + 4 * SNAP_STATE), value, 1'b1);
        command(CMD_SNAPSHOT, 1'b1);
        command(CMD_START, 1'b1);
        command(CMD_ABORT, 1'b1);
        apb_read(ADDR_CTRL, value, 1'b1);
        apb_expect(ADDR_HOPS, 32'h0000_0123);
        apb_write(ADDR_TAG, 32'h00F0_0051);
        apb_expect(ADDR_TAG, 32'h00F0_0051);
        apb_expect(ADDR_ID, ID_VALUE);
        apb_read(ADDR_STATUS, value);
        if (value !== 32'h0)
          fail($sformatf("STATUS is %h in core reset", value));
      end
    join
    if ($realtime - fall_time < 500.0)
      #(500.0 - ($realtime - fall_time));

    // Release just after an APB edge, so that the next APB edge is the first after the reset ends. The
    // trigger is held over the second and third core edges after the release and counts once.
    after_apb_edge();
    core_rst_n = 1'b1;
    fork
      begin
        @(posedge core_clk);
        #DRIVE_DELAY;
        hop_trigger = 1'b1;
        hop_tag = 16'h0050;
        repeat (2)
          @(posedge core_clk);
        #DRIVE_DELAY;
        hop_trigger = 1'b0;
      end
      begin
        apb_access(1'b1, ADDR_CTRL, CMD_SNAPSHOT, result, 1'b1);
        if (result.timed_out || result.aborted)
          fail("SNAPSHOT in the first APB cycle after the core reset did not complete");
        $display("core reset alone: SNAPSHOT in the first APB cycle after it ends gave apb_pslverr %b",
                 result.error);
      end
    join
    check_after_core_reset("core reset alone", 32'h0000_0123, 32'h00F0_0051, 1);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1);

    // A command in progress
    fork
      apb_access(1'b1, ADDR_CTRL, CMD_START, result);
      begin
        wait (apb_psel === 1'b1);
        #0.3;
        pulse_core_reset(core_reset_ns);
      end
    join
    if (result.error !== 1'b1)
      fail("a START in progress when the core reset began ended without apb_pslverr");
    check_after_core_reset("command in progress", 32'h0000_0123, 32'h00F0_0051);

    // A START right behind a SNAPSHOT, which meets the SNAPSHOT's acknowledge, with the core reset swept over
    // both transfers. Either may end with apb_pslverr, and the core is idle after the reset.
    for (int offset_ns = 20; offset_ns <= 80; offset_ns += 3) begin
      apb_result_t first;
      fork
        begin
          apb_access(1'b1, ADDR_CTRL, CMD_SNAPSHOT, first);
          apb_access(1'b1, ADDR_CTRL, CMD_START, result, 1'b1);
        end
        begin
          wait (apb_psel === 1'b1);
          #(real'(offset_ns));
          pulse_core_reset(core_reset_ns);
        end
      join
      if (first.timed_out || result.timed_out)
        fail($sformatf("core reset %0d ns into a SNAPSHOT and START: a transfer did not complete", offset_ns));
      check_after_core_reset($sformatf("core reset %0d ns into a SNAPSHOT and START", offset_ns), 32'h0000_0123,
                             32'h00F0_0051);
    end

    // A SNAPSHOT in a run, after an accepted and a rejected hop, with the core reset swept over the transfer.
    // One that ends with apb_pslverr changes no SNAP_* register, and one that completes holds the copy from the
    // run. The core takes the command about 13 ns after the setup phase begins, so the steps of 2 ns also meet
    // a command that the core has taken and that still ends with apb_pslverr.
    for (int offset_ns = 10; offset_ns <= 20; offset_ns += 2)
      snapshot_in_core_reset(offset_ns);
    snapshot_in_core_reset(40);

    // Mid-traffic, at the minimum length
    core_reset_in_run("in capture", "workload", 1, 100);
    run_case("seed_a", READY_RANDOM);
    core_reset_in_run("in correlation", "workload", 2, 600);
    run_case("seed_b", READY_RANDOM);
    // The second hop accumulates from 2,428 to 4,494 cycles after its trigger at 2 lanes and from 994 to 3,060
    // at 8, so 2,700 cycles is inside its accumulation at every lane count.
    core_reset_in_run("in accumulation", "workload", 2, 2700);
    run_case("seed_a", READY_ALWAYS);

    // In the readout, with a word offered and not taken
    start_case("seed_a", READY_ALWAYS);
    ready_hold_after = 50;
    fork
      play_stream();
      begin
        wait (record_words >= 50);
        repeat (20)
          @(posedge core_clk);
        if (dma_valid !== 1'b1 || dma_ready !== 1'b0)
          fail("bench: the readout is not held with dma_valid at 1");
        #(0.3 * core_period);
        stream_stop = 1'b1;
        pulse_core_reset(core_reset_ns);
      end
    join
    ready_hold_after = -1;
    check_after_core_reset("in readout", config_memory[0], config_memory[1]);
    if (record_complete)
      fail("in readout: the record completed across the core reset");
    run_case("seed_b", READY_RANDOM);
  endtask

  // CORE RESET RIGHT AFTER DONE
  // The core reset's pin falls 0 to 7 core cycles after word 2,048 moves, for the reset's minimum length. The
  // core entered the done state before the reset, so IRQ_STATUS.DONE is set once and apb_irq rises. A core reset
  // in the done state with the bit cleared sets nothing.
  task automatic core_reset_after_done();
    string label;
    for (int delay = 0; delay <= 7; delay++) begin
      label = $sformatf("core reset %0d core cycles after word 2048", delay);
      hold_last_word(label);
      ready_hold_after = -1;
      wait (record_complete);
      repeat (delay)
        @(posedge core_clk);
      #(0.3 * core_period);
      pulse_core_reset(core_reset_ns);
      check_after_core_reset(label, config_memory[0], config_memory[1]);
      read_irq_status(label, 32'h1, 1'b1);
      clear_irq_once(label);
    end

    run_case("seed_a", READY_ALWAYS);
    after_core_edge();
    pulse_core_reset(core_reset_ns);
    check_after_core_reset("core reset in the done state", config_memory[0], config_memory[1]);
    repeat (4)
      @(posedge apb_clk);
    read_irq_status("core reset in the done state", 32'h0, 1'b0);
  endtask

  // APB RESET
  task automatic test_apb_reset();
    apb_result_t result;
    logic [31:0] value;
    real         fall_time;

    // Alone, after a run, with registers, interrupt and snapshot set
    start_case("seed_a", READY_ALWAYS);
    play_case();
    finish_case(0, 1'b1, 1'b1, 1'b0);
    apb_write(ADDR_HOPS, 32'h0000_00AB);
    apb_write(ADDR_TAG, 32'h0F0F_1234);
    @(negedge apb_clk);
    if (apb_irq !== 1'b1)
      fail("apb_irq is not 1 before the APB reset");

    // A transfer held through the reset is never accepted
    after_apb_edge();
    fall_time = $realtime;
    apb_rst_n = 1'b0;
    repeat (3)
      @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    @(posedge apb_clk);
    #DRIVE_DELAY;
    apb_penable = 1'b1;
    repeat (8) begin
      @(posedge apb_clk);
      if (apb_pready !== 1'b0)
        fail("apb_pready is 1 in APB reset");
    end
    #DRIVE_DELAY;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if ($realtime - fall_time < 200.0)
      #(200.0 - ($realtime - fall_time));
    after_apb_edge();
    apb_rst_n = 1'b1;

    // An access in the first APB cycle after the reset ends
    repeat (2)
      @(posedge apb_clk);
    apb_access(1'b0, ADDR_ID, 32'h0, result, 1'b1);
    check_response("read", ADDR_ID, result, 1'b0);
    if (result.rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after the APB reset gave %h", result.rdata));
    wait_status(STATUS_DONE | STATUS_RUN | STATUS_READOUT | STATUS_CORE_READY, STATUS_DONE | STATUS_CORE_READY,
                "the core still done after the APB reset");
    check_register_defaults("APB reset alone");
    take_snapshot();
    check_state("APB reset alone", STATE_DONE);
    for (int i = 0; i <= SNAP_ALIGN; i++)
      if (config_memory[3 + i] != DONT_CARE && snap[i] !== config_memory[3 + i])
        fail($sformatf("APB reset alone: %s is %h, expected %h from the run before", snap_names[i], snap[i],
                       config_memory[3 + i]));

    // Mid-run, at the minimum length: the run and its readout go on
    start_case("seed_b", READY_RANDOM);
    fork
      play_stream();
      wait_record();
      begin
        wait (stream_cycle >= 3000 || stream_done);
        after_apb_edge();
        pulse_apb_reset(apb_reset_ns);
        repeat (2)
          @(posedge apb_clk);
        apb_access(1'b1, ADDR_HOPS, 32'h0000_0055, result, 1'b1);
        check_response("write", ADDR_HOPS, result, 1'b0);
        apb_expect(ADDR_HOPS, 32'h0000_0055);
        apb_expect(ADDR_TAG, 32'h0);
        apb_expect(ADDR_IRQ_ENABLE, 32'h0);
        wait_status(STATUS_RUN | STATUS_CORE_READY, STATUS_RUN | STATUS_CORE_READY, "RUN after the APB reset");

        wait (record_words >= 1000 || record_complete);
        if (record_complete)
          fail("bench: the readout ended before the second APB reset");
        after_apb_edge();
        pulse_apb_reset(apb_reset_ns);
        repeat (2)
          @(posedge apb_clk);
        apb_access(1'b0, ADDR_ID, 32'h0, result, 1'b1);
        check_response("read", ADDR_ID, result, 1'b0);
        if (result.rdata !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after the APB reset gave %h", result.rdata));
        apb_expect(ADDR_HOPS, 32'h0);
      end
    join
    finish_case(0, 1'b1, 1'b0);

    // A command in progress is taken or dropped
    fork
      apb_access(1'b1, ADDR_CTRL, CMD_START, result);
      begin
        wait (apb_psel === 1'b1);
        @(posedge apb_clk);
        #0.3;
        pulse_apb_reset(apb_reset_ns);
      end
    join
    wait_apb_reset_end();
    wait_core_ready();
    take_snapshot();
    if (result.aborted)
      $display("APB reset in a START: transfer dropped, state afterwards %0d", snap[SNAP_STATE][1:0]);
    else
      $display("APB reset in a START: transfer completed, state afterwards %0d", snap[SNAP_STATE][1:0]);
    if (snap[SNAP_STATE][1:0] == 2'(STATE_RUN))
      command(CMD_ABORT);
    else if (snap[SNAP_STATE][1:0] != 2'(STATE_DONE))
      fail($sformatf("APB reset in a START left state %0d", snap[SNAP_STATE][1:0]));
    run_case("seed_a", READY_RANDOM);
  endtask

  // Word 2,048 moves while the APB reset's pin is low, more than two APB periods before it rises, so the done
  // entry sets no IRQ_STATUS.DONE
  task automatic done_in_apb_reset();
    hold_last_word("done in an APB reset");
    after_apb_edge();
    apb_rst_n = 1'b0;
    repeat (3)
      @(posedge apb_clk);
    release_last_word_after(0);
    wait (record_complete);
    repeat (4)
      @(posedge apb_clk);
    after_apb_edge();
    apb_rst_n = 1'b1;
    wait_apb_reset_end();
    wait_status(STATUS_DONE | STATUS_RUN | STATUS_READOUT | STATUS_CORE_READY, STATUS_DONE | STATUS_CORE_READY,
                "DONE after a done entry in an APB reset");
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    read_irq_status("done entry in an APB reset", 32'h0, 1'b0);
  endtask

  // SCAN TEST MODE
  // With test_mode at 1 and scan_en at 0 the block works as in operation, except that each reset comes straight
  // from its pin. The APB side is therefore out of reset on the first edge after its pin rises, where in
  // operation the synchronizer holds it for two more edges.
  task automatic test_mode_resets();
    apb_result_t result;

    apb_write(ADDR_HOPS, 32'h0000_0A5A);
    apb_write(ADDR_TAG, 32'h0000_00A0);
    test_mode = 1'b1;
    repeat (2)
      @(posedge apb_clk);
    apb_expect(ADDR_HOPS, 32'h0000_0A5A);
    apb_expect(ADDR_STATUS, STATUS_CORE_READY, STATUS_CORE_READY);

    // APB reset, then a transfer whose setup is on the first edge after the pin rises
    after_apb_edge();
    apb_rst_n = 1'b0;
    #1.0;
    if (apb_pready !== 1'b0 || apb_irq !== 1'b0)
      fail("test mode: apb_pready or apb_irq is 1 while the APB reset pin is low");
    #(apb_reset_ns - 1.0);
    after_apb_edge();
    apb_rst_n = 1'b1;
    apb_access(1'b0, ADDR_HOPS, 32'h0, result, 1'b1);
    if (result.timed_out || result.aborted)
      fail("test mode: a read in the first APB cycle after the reset did not complete");
    else begin
      check_response("read", ADDR_HOPS, result, 1'b0);
      if (result.rdata !== 32'h0)
        fail($sformatf("test mode: HOPS read in the first APB cycle after the reset gave %h", result.rdata));
    end
    apb_expect(ADDR_TAG, 32'h0);
    apb_write(ADDR_TAG, 32'h0000_00A0);

    // Core reset in a run
    command(CMD_START);
    take_snapshot();
    check_state("test mode, START", STATE_RUN);
    after_core_edge();
    pulse_core_reset(core_reset_ns);
    check_after_core_reset("test mode, core reset in a run", 32'h0, 32'h0000_00A0);

    test_mode = 1'b0;
    repeat (2)
      @(posedge apb_clk);
    run_case("seed_a", READY_RANDOM);
  endtask

  // SCAN SHIFT
  // The macro models count every select, and every select at an edge that the bench marks as shift. Shift
  // replaces the state where the scan chains are stitched, so after the first stretch a netlist need not keep
  // the macros busy, and the run judges only the cycles before it. The counts after it are printed.
  localparam int SHIFT_STRETCHES = 12;
  localparam int HOP_SAMPLES     = 2048;

  always @(test_mode, scan_en)
    hae_macro_check::shift = test_mode === 1'b1 && scan_en === 1'b1;

  always @(scan_disturbed)
    hae_macro_check::scrambled = scan_disturbed;

  // Selects in the next cycles with the scan pins given; called a little after a core edge
  task automatic scan_cycles(logic mode, logic enable, int cycles, output int unsigned selected);
    int unsigned first_count;
    test_mode = mode;
    scan_en = enable;
    first_count = hae_macro_check::selects;
    repeat (cycles)
      @(posedge core_clk);
    #DRIVE_DELAY;
    selected = hae_macro_check::selects - first_count;
  endtask

  // Stream lines from first to last in which a hop is being captured, for a stream with ddc_valid at 1 in every
  // line and a hop started by every trigger
  function automatic int hop_capture_lines(int first, int last);
    int count;
    int trigger_line;
    count = 0;
    trigger_line = -HOP_SAMPLES;
    for (int i = first - HOP_SAMPLES + 1; i <= last; i++) begin
      if (i >= 0 && stream_memory[i][51:48] != 4'h0)
        trigger_line = i;
      if (i >= first && i - trigger_line < HOP_SAMPLES)
        count++;
    end
    return count;
  endfunction

  // Both resets at their minimum lengths, out of test mode
  task automatic reset_after_scan(string label);
    test_mode = 1'b0;
    scan_en = 1'b0;
    after_apb_edge();
    pulse_both_resets();
    wait_apb_reset_end();
    wait_core_ready();
    repeat (4)
      @(posedge core_clk);
    record_armed = 1'b0;
    scan_disturbed = 1'b0;
    stop_allowed = 1'b0;
    take_snapshot();
    check_cleared(label);
  endtask

  task automatic test_scan_shift();
    int unsigned selected;
    int unsigned functional_selects;
    int unsigned capture_selects;
    int unsigned later_selects;
    int unsigned enable_selects;
    int          first_line;
    int          length;
    int          shift_cycles;
    int          shift_in_hops;
    int          busy_captures;
    shift_cycles = 0;
    shift_in_hops = 0;
    busy_captures = 0;
    later_selects = 0;

    // Shift stretches from the third hop's capture on, through correlations, accumulations and template
    // updates, each followed by one to three capture cycles
    start_case("workload", READY_ALWAYS);
    fork
      play_stream();
      begin
        wait (stream_cycle >= 5100 || stream_done);
        if (stream_done)
          fail("bench: workload ended before the scan test");
        @(posedge core_clk);
        #DRIVE_DELAY;
        scan_cycles(1'b0, 1'b0, 200, functional_selects);
        scan_disturbed = 1'b1;
        stop_allowed = 1'b1;
        scan_cycles(1'b1, 1'b0, 20, capture_selects);
        first_line = stream_cycle;
        if (hop_capture_lines(first_line, first_line) != 1)
          fail($sformatf("bench: the first shift stretch begins at stream line %0d, outside a hop", first_line));

        for (int stretch = 0; stretch < SHIFT_STRETCHES; stretch++) begin
          length = 300 + 37 * stretch;
          first_line = stream_cycle;
          scan_cycles(1'b1, 1'b1, length, selected);
          shift_cycles += length;
          shift_in_hops += hop_capture_lines(first_line, first_line + length - 1);
          scan_cycles(1'b1, 1'b0, 1 + stretch % 3, selected);
          later_selects += selected;
          if (selected != 0)
            busy_captures++;
        end
        test_mode = 1'b0;
        stream_stop = 1'b1;
      end
    join

    $display("scan shift: %0d selects in 200 functional cycles and %0d in the 20 capture cycles before shift",
             functional_selects, capture_selects);
    $display("scan shift: %0d shift cycles in %0d stretches, %0d of them in a hop capture, with %0d selects",
             shift_cycles, SHIFT_STRETCHES, shift_in_hops, hae_macro_check::shift_selects);
    $display("scan shift: %0d selects in the capture cycles between stretches, after %0d of the stretches",
             later_selects, busy_captures);
    if (!hae_macro_check::models)
      $display("scan shift: the bench's macro models are not in this simulation, so no select is counted");
    if (hae_macro_check::shift_selects != 0)
      fail($sformatf("scan shift: %0d macro selects in shift cycles", hae_macro_check::shift_selects));
    if (hae_macro_check::models && (functional_selects == 0 || capture_selects == 0))
      fail("scan shift: no macro selected in the cycles before the first shift stretch");
    reset_after_scan("after the scan test");

    // scan_en alone is no shift, so the capture writer goes on. The first edge sees the state of operation in
    // every netlist.
    start_case("workload", READY_ALWAYS);
    fork
      play_stream();
      begin
        wait (stream_cycle >= 300 || stream_done);
        @(posedge core_clk);
        #DRIVE_DELAY;
        scan_disturbed = 1'b1;
        stop_allowed = 1'b1;
        scan_cycles(1'b0, 1'b1, 100, enable_selects);
        scan_en = 1'b0;
        stream_stop = 1'b1;
      end
    join
    $display("scan shift: %0d selects in 100 cycles with scan_en alone", enable_selects);
    if (hae_macro_check::models && enable_selects == 0)
      fail("scan shift: no macro selected with scan_en at 1 and test_mode at 0");
    reset_after_scan("after scan_en alone");

    // A run in operation, then one in capture cycles alone, each against the model
    run_case("seed_a", READY_RANDOM);
    test_mode = 1'b1;
    repeat (2)
      @(posedge apb_clk);
    run_case("seed_b", READY_RANDOM);
    test_mode = 1'b0;
    if (hae_macro_check::shift_selects != 0)
      fail($sformatf("scan shift: %0d macro selects in shift cycles", hae_macro_check::shift_selects));
  endtask

  // RESETS TOGETHER AND IN A COMMAND HANDSHAKE
  typedef enum int {RESET_CORE, RESET_APB, RESET_BOTH} reset_kind_t;

  task automatic sweep_command_reset(reset_kind_t kind, int transfer_cycles);
    apb_result_t result;
    string       label;
    int          completed;
    int          refused;
    int          dropped;
    completed = 0;
    refused = 0;
    dropped = 0;
    label = kind == RESET_CORE ? "core reset" : kind == RESET_APB ? "APB reset" : "both resets";

    for (int offset = 0; offset <= transfer_cycles + 4; offset++) begin
      apb_write(ADDR_HOPS, 32'h0000_0007);
      fork
        apb_access(1'b1, ADDR_CTRL, CMD_START, result);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset)
            @(posedge core_clk);
          #(0.3 * core_period);
          case (kind)
            RESET_CORE: pulse_core_reset(core_reset_ns);
            RESET_APB:  pulse_apb_reset(apb_reset_ns);
            default:    pulse_both_resets();
          endcase
        end
      join
      if (result.aborted)
        dropped++;
      else if (result.error === 1'b1)
        refused++;
      else
        completed++;
      if (kind == RESET_APB && !result.aborted && result.error === 1'b1)
        fail($sformatf("%s at offset %0d: START ended with apb_pslverr", label, offset));

      wait_apb_reset_end();
      wait_core_ready();
      repeat (4)
        @(posedge core_clk);
      stop_allowed = 1'b0;
      take_snapshot();
      if (kind == RESET_APB) begin
        apb_expect(ADDR_HOPS, 32'h0);
        if (snap[SNAP_STATE][1:0] == 2'(STATE_RUN)) begin
          command(CMD_ABORT);
          take_snapshot();
          check_state($sformatf("%s at offset %0d, ABORT after", label, offset), STATE_IDLE);
        end
        else if (!result.aborted)
          fail($sformatf("%s at offset %0d: START completed and the core is in state %0d", label, offset,
                         snap[SNAP_STATE][1:0]));
        else
          check_state($sformatf("%s at offset %0d", label, offset), STATE_IDLE);
      end
      else begin
        check_cleared($sformatf("%s at offset %0d", label, offset));
        if (kind == RESET_CORE)
          apb_expect(ADDR_HOPS, 32'h0000_0007);
        else
          apb_expect(ADDR_HOPS, 32'h0);
      end

      // The handshake still works
      command(CMD_START);
      take_snapshot();
      check_state($sformatf("%s at offset %0d, START after", label, offset), STATE_RUN);
      command(CMD_ABORT);
      take_snapshot();
      check_state($sformatf("%s at offset %0d, ABORT after", label, offset), STATE_IDLE);
    end
    $display("%s swept over %0d core cycles of a START: %0d completed, %0d with apb_pslverr, %0d dropped",
             label, transfer_cycles + 5, completed, refused, dropped);
    run_case("seed_a", READY_RANDOM);
  endtask

  task automatic test_resets();
    apb_result_t result;
    longint      start_cycle;
    int          transfer_cycles;

    // Both together from idle, at their minimum lengths, with an access and a trigger just after
    apb_write(ADDR_HOPS, 32'h0000_0321);
    apb_write(ADDR_TAG, 32'h1111_2222);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    after_apb_edge();
    pulse_both_resets();
    fork
      begin
        @(posedge core_clk);
        #DRIVE_DELAY;
        hop_trigger = 1'b1;
        hop_tag = 16'h2222;
        repeat (2)
          @(posedge core_clk);
        #DRIVE_DELAY;
        hop_trigger = 1'b0;
      end
      begin
        wait (apb_sync_second === 1'b1);
        apb_access(1'b0, ADDR_ID, 32'h0, result, 1'b1);
        check_response("read", ADDR_ID, result, 1'b0);
        if (result.rdata !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after both resets gave %h", result.rdata));
      end
    join
    wait_core_ready();
    stop_allowed = 1'b0;
    check_register_defaults("both resets");
    take_snapshot();
    check_cleared("both resets", 1);

    // Length of an undisturbed START, in core cycles from the setup phase
    fork
      begin
        wait (apb_psel === 1'b1);
        start_cycle = core_cycle;
        wait (apb_psel === 1'b0);
        transfer_cycles = int'(core_cycle - start_cycle);
      end
      command(CMD_START);
    join
    command(CMD_ABORT);
    $display("START transfer takes %0d core cycles", transfer_cycles);

    sweep_command_reset(RESET_CORE, transfer_cycles);
    sweep_command_reset(RESET_APB, transfer_cycles);
    sweep_command_reset(RESET_BOTH, transfer_cycles);

    // From a random-looking state with every unit idle: a readout stopped by ABORT
    start_case("seed_b", READY_RANDOM);
    ready_hold_after = 700;
    fork
      play_stream();
      begin
        wait (record_words >= 700);
        repeat (30)
          @(posedge core_clk);
      end
    join
    stop_allowed = 1'b1;
    command(CMD_ABORT);
    repeat (4)
      @(posedge core_clk);
    if (dma_valid !== 1'b0)
      fail("dma_valid stays 1 after ABORT");
    record_armed = 1'b0;
    stop_allowed = 1'b0;
    ready_hold_after = -1;
    @(posedge core_clk);
    repeat (3)
      pulse_trigger(16'h7777);
    apb_write(ADDR_HOPS, 32'h0000_3C5A);
    apb_write(ADDR_TAG, 32'hA5A5_1234);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    take_snapshot();
    check_state("idle before the resets", STATE_IDLE);
    repeat (200)
      @(posedge core_clk);
    after_apb_edge();
    pulse_both_resets();
    wait_apb_reset_end();
    wait_core_ready();
    stop_allowed = 1'b0;
    check_register_defaults("both resets from idle");
    take_snapshot();
    check_cleared("both resets from idle");
    repeat (200)
      @(posedge core_clk);
    after_core_edge();
    pulse_core_reset(core_reset_ns);
    check_after_core_reset("core reset from idle", 32'h0, 32'h0);
    run_case("seed_a", READY_ALWAYS);
  endtask

  // REGISTERS AND ERRORS
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [0:7];
    longint      lower;
    longint      upper;
    int          misses_sent;
    int          overruns_sent;
    int          ignored_sent;
    bit          same_cycle_seen;

    // Reset values
    check_register_defaults("power-up");
    apb_expect(ADDR_STATUS, STATUS_CORE_READY);
    apb_read(ADDR_CTRL, value, 1'b1);

    // Unmapped addresses and ignored address bits
    unmapped = '{12'h01C, 12'h044, 12'h048, 12'h07C, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], value, 1'b1);
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    apb_expect(12'h001, ID_VALUE);
    apb_expect(12'h002, ID_VALUE);
    apb_expect(12'h003, ID_VALUE);
    apb_write(12'h00A, 32'h0000_0077);
    apb_expect(12'h00B, 32'h0000_0077);

    // Read and write, and unlisted bits
    apb_write(ADDR_HOPS, 32'hFFFF_FFFF);
    apb_expect(ADDR_HOPS, 32'h0000_FFFF);
    apb_write(ADDR_HOPS, 32'hA5A5_5A5A);
    apb_expect(ADDR_HOPS, 32'h0000_5A5A);
    apb_write(ADDR_TAG, 32'hFFFF_FFFF);
    apb_expect(ADDR_TAG, 32'hFFFF_FFFF);
    apb_write(ADDR_TAG, 32'h1234_5678);
    apb_expect(ADDR_TAG, 32'h1234_5678);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_ENABLE, 32'h1);
    apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE);
    apb_expect(ADDR_IRQ_ENABLE, 32'h0);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_IRQ_STATUS, 32'h0);

    // Writes of read-only registers change nothing
    apb_write(ADDR_ID, 32'h0, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    for (int i = 0; i <= SNAP_STATE; i++)
      apb_write(12'(ADDR_SNAP + 4 * i), 32'hFFFF_FFFF, 1'b1);
    apb_expect(ADDR_ID, ID_VALUE);
    apb_expect(ADDR_STATUS, STATUS_CORE_READY);
    for (int i = 0; i <= SNAP_STATE; i++)
      apb_expect(12'(ADDR_SNAP + 4 * i), 32'h0);

    // CTRL with no bit or several bits
    command(32'h0);
    command(32'h3, 1'b1);
    command(32'h5, 1'b1);
    command(32'h6, 1'b1);
    command(32'h7, 1'b1);
    apb_expect(ADDR_STATUS, STATUS_CORE_READY);
    for (int i = 0; i <= SNAP_STATE; i++)
      apb_expect(12'(ADDR_SNAP + 4 * i), 32'h0);
    take_snapshot();
    check_cleared("CTRL with no bit or several bits");

    // Commands back to back: each setup phase follows the access phase before it, so a command meets the
    // acknowledge of the one before while it is still high
    back_to_back_commands("START then SNAPSHOT", CMD_START, STATE_RUN);
    back_to_back_commands("ABORT then SNAPSHOT", CMD_ABORT, STATE_IDLE);
    back_to_back_commands("START then SNAPSHOT", CMD_START, STATE_RUN);
    back_to_back_commands("SNAPSHOT then SNAPSHOT", CMD_SNAPSHOT, STATE_RUN);
    back_to_back_commands("ABORT then SNAPSHOT", CMD_ABORT, STATE_IDLE);
    take_snapshot();
    check_cleared("commands back to back");

    // START refused in a run, TAG written in a run, ABORT in a run
    apb_write(ADDR_HOPS, 32'd99);
    apb_write(ADDR_TAG, 32'h0);
    arm_record(1'b0, READY_ALWAYS);
    command(CMD_START);
    wait_status(STATUS_RUN | STATUS_DONE, STATUS_RUN, "RUN after START");
    command(CMD_START, 1'b1);
    command(32'h6, 1'b1);
    apb_write(ADDR_TAG, 32'hFFFF_0005);
    apb_expect(ADDR_TAG, 32'hFFFF_0005);
    synthetic_samples = 1'b1;
    @(posedge core_clk);
    pulse_trigger(16'h0009);
    pulse_trigger(16'h0009);
    pulse_trigger(16'h0005);
    repeat (500)
      @(posedge core_clk);
    take_snapshot();
    check_state("run with a hop in capture", STATE_RUN);
    check_counts("TAG written in a run", 0, 0, 0, 2, 0, 0);
    if (snap[SNAP_STATE][5:4] != 2'b01 && snap[SNAP_STATE][5:4] != 2'b10)
      fail($sformatf("one hop in capture: SNAP_STATE %h does not show one segment busy", snap[SNAP_STATE]));
    stop_allowed = 1'b1;
    command(CMD_ABORT);
    take_snapshot();
    check_state("ABORT in a run", STATE_IDLE);
    check_counts("ABORT in a run", 0, 0, 0, 2, 0, 1);
    if (snap[SNAP_STATE][5:4] !== 2'b00)
      fail($sformatf("ABORT in a run: SNAP_STATE %h shows a segment busy", snap[SNAP_STATE]));
    wait_status('1, STATUS_CORE_READY, "idle after ABORT in a run");
    command(CMD_ABORT);
    take_snapshot();
    check_state("ABORT in idle", STATE_IDLE);

    // SNAPSHOT against counter updates: an ignored trigger in every cycle
    ignored_sent = 0;
    fork
      begin
        @(posedge core_clk);
        #DRIVE_DELAY;
        hop_tag = 16'h0003;
        repeat (300) begin
          hop_trigger = 1'b1;
          @(posedge core_clk);
          ignored_sent++;
          #DRIVE_DELAY;
        end
        hop_trigger = 1'b0;
      end
      begin
        repeat (3) begin
          lower = ignored_sent;
          command(CMD_SNAPSHOT);
          upper = ignored_sent;
          apb_read(12'(ADDR_SNAP + 4 * SNAP_IGNORED), snap[SNAP_IGNORED]);
          if (snap[SNAP_IGNORED] < lower || snap[SNAP_IGNORED] > upper)
            fail($sformatf("SNAPSHOT holds %0d ignored triggers, sent %0d before and %0d by the end of its write",
                           snap[SNAP_IGNORED], lower, upper));
        end
      end
    join
    repeat (8)
      @(posedge core_clk);
    take_snapshot();
    check_counts("SNAPSHOT after the ignored triggers", 0, ignored_sent, 0, 2, 0, 1);

    // SNAPSHOT against counter updates: a tag miss and an overrun in alternate cycles
    arm_record(1'b0, READY_ALWAYS);
    command(CMD_START);
    @(posedge core_clk);
    pulse_trigger(16'h0009);
    pulse_trigger(16'h0005);
    misses_sent = 1;
    overruns_sent = 0;
    fork
      begin
        #DRIVE_DELAY;
        repeat (1500) begin
          hop_trigger = 1'b1;
          hop_tag = (misses_sent > overruns_sent) ? 16'h0005 : 16'h0009;
          @(posedge core_clk);
          if (misses_sent > overruns_sent)
            overruns_sent++;
          else
            misses_sent++;
          #DRIVE_DELAY;
        end
        hop_trigger = 1'b0;
      end
      begin
        repeat (6) begin
          lower = misses_sent + overruns_sent;
          command(CMD_SNAPSHOT);
          upper = misses_sent + overruns_sent;
          apb_read(12'(ADDR_SNAP + 4 * SNAP_TAG_MISSES), snap[SNAP_TAG_MISSES]);
          apb_read(12'(ADDR_SNAP + 4 * SNAP_OVERRUNS), snap[SNAP_OVERRUNS]);
          if (longint'(snap[SNAP_TAG_MISSES]) - longint'(snap[SNAP_OVERRUNS]) < 0
              || longint'(snap[SNAP_TAG_MISSES]) - longint'(snap[SNAP_OVERRUNS]) > 1)
            fail($sformatf("SNAPSHOT not taken in one cycle: %0d tag misses against %0d overruns",
                           snap[SNAP_TAG_MISSES], snap[SNAP_OVERRUNS]));
          if (snap[SNAP_TAG_MISSES] + snap[SNAP_OVERRUNS] < lower
              || snap[SNAP_TAG_MISSES] + snap[SNAP_OVERRUNS] > upper)
            fail($sformatf("SNAPSHOT holds %0d events, sent %0d before and %0d by the end of its write",
                           snap[SNAP_TAG_MISSES] + snap[SNAP_OVERRUNS], lower, upper));
        end
      end
    join
    repeat (8)
      @(posedge core_clk);
    take_snapshot();
    check_counts("SNAPSHOT after the alternate triggers", SKIP, 0, misses_sent, overruns_sent, 0, 0);
    command(CMD_ABORT);
    synthetic_samples = 1'b0;
    @(posedge core_clk);
    #DRIVE_DELAY;
    ddc_valid = 1'b0;
    record_armed = 1'b0;
    stop_allowed = 1'b0;

    // START refused in the readout, triggers ignored and a long stall
    start_case("seed_a", READY_ALWAYS);
    ready_hold_after = 10;
    play_stream();
    wait (record_words >= 10);
    repeat (10)
      @(posedge core_clk);
    if (dma_valid !== 1'b1)
      fail("seed_a: no readout word offered");
    wait_status(STATUS_READOUT | STATUS_RUN | STATUS_DONE, STATUS_READOUT, "READOUT");
    command(CMD_START, 1'b1);
    take_snapshot();
    check_state("readout held", STATE_READOUT);
    @(posedge core_clk);
    repeat (3)
      pulse_trigger(16'h0001);
    repeat (3000)
      @(posedge core_clk);
    ready_mode = READY_RANDOM;
    ready_hold_after = -1;
    wait_record();
    finish_case(3);

    // ABORT in the readout
    start_case("seed_a", READY_ALWAYS);
    ready_hold_after = 300;
    play_stream();
    wait (record_words >= 300);
    repeat (10)
      @(posedge core_clk);
    stop_allowed = 1'b1;
    command(CMD_ABORT);
    repeat (4)
      @(posedge core_clk);
    if (dma_valid !== 1'b0)
      fail("dma_valid stays 1 after ABORT in the readout");
    record_armed = 1'b0;
    stop_allowed = 1'b0;
    ready_hold_after = -1;
    take_snapshot();
    check_state("ABORT in the readout", STATE_IDLE);
    wait_status('1, STATUS_CORE_READY, "idle after ABORT in the readout");

    // Interrupt enable, RW1C, ABORT in done, START clears DONE
    start_case("seed_a", READY_RANDOM, 1'b0);
    play_case();
    finish_case(0, 1'b1, 1'b0, 1'b0);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    @(negedge apb_clk);
    if (apb_irq !== 1'b1)
      fail("apb_irq not 1 after IRQ_ENABLE was set with DONE pending");
    apb_write(ADDR_IRQ_STATUS, 32'h0);
    apb_expect(ADDR_IRQ_STATUS, 32'h1);
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    @(negedge apb_clk);
    if (apb_irq !== 1'b0)
      fail("apb_irq not 0 after IRQ_ENABLE was cleared");
    command(CMD_ABORT);
    apb_expect(ADDR_STATUS, STATUS_DONE | STATUS_CORE_READY);
    take_snapshot();
    check_state("ABORT in done", STATE_DONE);
    apb_write(ADDR_IRQ_ENABLE, 32'h1);
    apb_write(ADDR_IRQ_STATUS, 32'h1);
    @(negedge apb_clk);
    if (apb_irq !== 1'b0)
      fail("apb_irq not 0 after IRQ_STATUS was cleared");
    apb_write(ADDR_HOPS, 32'd5);
    arm_record(1'b0, READY_ALWAYS);
    command(CMD_START);
    wait_status(STATUS_RUN | STATUS_DONE, STATUS_RUN, "RUN and no DONE after START");
    command(CMD_ABORT);
    record_armed = 1'b0;

    // IRQ_STATUS cleared in the cycle in which DONE sets it: back-to-back clears from before the end of the
    // readout, shifted by one APB cycle in each attempt until one lands on the setting edge.
    same_cycle_seen = 1'b0;
    for (int attempt = 0; attempt < 4 && !same_cycle_seen; attempt++)
      irq_clear_race(attempt, same_cycle_seen);
    if (!same_cycle_seen)
      fail("no clear of IRQ_STATUS met the edge that set it in four attempts");
  endtask

  // A command and a SNAPSHOT in consecutive transfers; the SNAPSHOT shows the state that the command left
  task automatic back_to_back_commands(string label, logic [31:0] first, int state);
    apb_result_t result;
    apb_access(1'b1, ADDR_CTRL, first, result);
    check_response("write", ADDR_CTRL, result, 1'b0);
    apb_access(1'b1, ADDR_CTRL, CMD_SNAPSHOT, result, 1'b1);
    check_response("write", ADDR_CTRL, result, 1'b0);
    read_snapshot();
    check_state(label, state);
  endtask

  // Logs apb_irq after each APB edge while the clears run
  bit     irq_logging = 1'b0;
  bit     irq_log [longint];

  always @(negedge apb_clk)
    if (irq_logging)
      irq_log[apb_edge] = apb_irq;

  task automatic irq_clear_race(int attempt, inout bit same_cycle_seen);
    apb_result_t result;
    longint      set_edge;
    longint      next_clear;
    bit          found;

    start_case("seed_a", READY_ALWAYS);
    fork
      play_stream();
      wait_record();
      begin
        wait (record_words >= RECORD_WORDS - 40);
        irq_log.delete();
        w1c_edges.delete();
        irq_logging = 1'b1;
        w1c_logging = 1'b1;
        repeat (attempt)
          @(posedge apb_clk);
        @(posedge apb_clk);
        for (int i = 0; i < 40; i++)
          apb_access(1'b1, ADDR_IRQ_STATUS, 32'h1, result, 1'b1);
        @(posedge apb_clk);
        @(negedge apb_clk);
        irq_logging = 1'b0;
        w1c_logging = 1'b0;
      end
    join

    // The first edge after which apb_irq is 1 sets the bit; it must then fall at the first clear after it
    found = 1'b0;
    foreach (irq_log[edge_index])
      if (!found && irq_log[edge_index]) begin
        found = 1'b1;
        set_edge = edge_index;
      end
    if (!found)
      fail($sformatf("IRQ_STATUS clear attempt %0d: DONE never showed on apb_irq, so a clear removed it",
                     attempt));
    else begin
      next_clear = -1;
      foreach (w1c_edges[i])
        if (w1c_edges[i] > set_edge && next_clear < 0)
          next_clear = w1c_edges[i];
      foreach (w1c_edges[i])
        if (w1c_edges[i] == set_edge)
          same_cycle_seen = 1'b1;
      if (next_clear < 0)
        fail($sformatf("IRQ_STATUS clear attempt %0d: DONE set after the last clear", attempt));
      else
        for (longint e = set_edge; e <= next_clear; e++)
          if (irq_log.exists(e) && irq_log[e] !== (e < next_clear))
            fail($sformatf("IRQ_STATUS clear attempt %0d: apb_irq %b after APB edge %0d, set at %0d, cleared at %0d",
                           attempt, irq_log[e], e, set_edge, next_clear));
      if (same_cycle_seen)
        $display("IRQ_STATUS clear attempt %0d: set at APB edge %0d, a clear on the same edge left it set",
                 attempt, set_edge);
      else
        $display("IRQ_STATUS clear attempt %0d: set at APB edge %0d, no clear on that edge", attempt, set_edge);
    end
    finish_case(0, 1'b0);
  endtask

  // START RIGHT AFTER DONE
  // The readout is held at word 2,048, which then moves 6 to 20 core cycles after the START's setup phase
  // begins, so from well before the core takes the START to after it. A START taken before the done state is
  // refused and the core enters it afterwards. One taken in it is accepted, however short the done state was.
  // Either way IRQ_STATUS.DONE is set once. IRQ_ENABLE is set before the run at even offsets and after the
  // bit at odd ones.
  task automatic start_after_done();
    apb_result_t result;
    string       label;
    bit          irq_enable;
    int          accepted;
    int          refused;
    accepted = 0;
    refused = 0;
    for (int offset = 4; offset <= 18; offset++) begin
      label = $sformatf("START with word 2048 moving %0d core cycles into it", offset + 2);
      irq_enable = offset % 2 == 0;
      hold_last_word(label, irq_enable);
      fork
        apb_access(1'b1, ADDR_CTRL, CMD_START, result);
        begin
          wait (apb_psel === 1'b1);
          release_last_word_after(offset);
        end
      join
      repeat (4)
        @(posedge core_clk);
      if (!record_complete)
        fail($sformatf("%s: word 2048 did not move", label));

      if (result.error === 1'b1) begin
        refused++;
        wait_status(STATUS_DONE | STATUS_RUN | STATUS_READOUT | STATUS_CORE_READY, STATUS_DONE | STATUS_CORE_READY,
                    {label, ": DONE after a refused START"});
      end
      else begin
        accepted++;
        wait_status(STATUS_DONE | STATUS_RUN | STATUS_READOUT, STATUS_RUN, {label, ": RUN after the START"});
      end
      repeat (4)
        @(posedge apb_clk);
      read_irq_status(label, 32'h1, irq_enable);
      if (!irq_enable) begin
        apb_write(ADDR_IRQ_ENABLE, 32'h1);
        read_irq_status({label, ", IRQ_ENABLE set after"}, 32'h1, 1'b1);
      end
      if (result.error !== 1'b1)
        command(CMD_ABORT);
      clear_irq_once(label);
      if (result.error === 1'b1)
        $display("%s: START refused", label);
      else
        $display("%s: START accepted", label);
    end
    if (accepted == 0 || refused == 0)
      fail($sformatf("START after done: %0d accepted and %0d refused, so the sweep missed the done entry", accepted,
                     refused));
  endtask

  // TRIGGER AROUND THE START
  // One matching trigger is sampled 5 to 19 core cycles after the START's setup phase begins, so from before the
  // core takes the START to after it. One before is ignored and its count cleared by the START, and one after
  // starts hop 1 in segment A, so IGNORED is 0 in the new run in every case.
  task automatic trigger_at_start();
    string label;
    int    earlier;
    int    started;
    earlier = 0;
    started = 0;
    apb_write(ADDR_HOPS, 32'd1);
    apb_write(ADDR_TAG, 32'h0);
    synthetic_samples = 1'b1;
    for (int offset = 4; offset <= 18; offset++) begin
      label = $sformatf("trigger %0d core cycles into a START", offset + 1);
      fork
        command(CMD_START);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset)
            @(posedge core_clk);
          pulse_trigger(16'h0000);
        end
      join
      repeat (40)
        @(posedge core_clk);
      take_snapshot();
      check_state(label, STATE_RUN);
      check_counts(label, 0, 0, 0, 0, 0, 0);
      if (snap[SNAP_STATE][5:4] == 2'b01)
        started++;
      else if (snap[SNAP_STATE][5:4] == 2'b00)
        earlier++;
      else
        fail($sformatf("%s: SNAP_STATE %h, expected segment A busy or no segment", label, snap[SNAP_STATE]));
      if (snap[SNAP_STATE][4])
        $display("%s: hop 1 started", label);
      else
        $display("%s: no hop", label);
      command(CMD_ABORT);
    end
    synthetic_samples = 1'b0;
    @(posedge core_clk);
    #DRIVE_DELAY;
    ddc_valid = 1'b0;
    if (earlier == 0 || started == 0)
      fail($sformatf("trigger around the START: %0d before it and %0d starting a hop, so the sweep missed the take",
                     earlier, started));
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // About three times the longest run seen
    if (test_name == "resets")
      limit_ns = 800_000.0;
    else if (test_name == "core_reset")
      limit_ns = 500_000.0;
    else if (test_name == "runend")
      limit_ns = 450_000.0;
    else if (test_name == "registers")
      limit_ns = 350_000.0;
    else
      limit_ns = 150_000.0;
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    end_test();
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (LANES != 2 && LANES != 4 && LANES != 8) begin
      fail($sformatf("bench: no expectations for LANES = %0d", LANES));
      end_test();
    end
    if (LANES != 2 && case_folder == "tests/cases") begin
      fail($sformatf("bench: tests/cases holds the cases for two lanes, so LANES = %0d needs +cases", LANES));
      end_test();
    end
    #1;
    core_reset_ns = 50.0;
    if (8.0 * core_period > core_reset_ns)
      core_reset_ns = 8.0 * core_period;
    apb_reset_ns = 40.0;

    // Power-up: both resets held, then released apart from any edge
    #200.3;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_apb_reset_end();
    wait_core_ready();
    stop_allowed = 1'b0;
    @(posedge core_clk);

    case (test_name)
      "workload":
        test_workload();
      "edges":
        run_case("edges", READY_RANDOM);
      "fullscale": begin
        run_case("fullscale", READY_ALWAYS);
        run_case("reject", READY_RANDOM);
      end
      // From four lanes on, the later hops of each train in queued wait for the accumulator.
      "minrepeat": begin
        run_case("minrepeat", READY_RANDOM);
        run_case("pairs", READY_ALWAYS);
        run_case("queued", READY_RANDOM);
      end
      "seed": begin
        run_case("seed_a", READY_ALWAYS);
        run_case("seed_b", READY_RANDOM);
        abort_in_update();
        run_case("seed_b", READY_RANDOM);
      end
      "freqoff": begin
        run_case("freqoff", READY_ALWAYS);
        run_case("lagsweep", READY_RANDOM);
      end
      // The run end of runedge flushes a correlation at the end of a pass, and tagmask's correlations come next.
      "runend": begin
        run_case("runend", READY_RANDOM);
        run_case("runedge", READY_ALWAYS);
        run_case("tagmask", READY_ALWAYS);
        abort_at_run_end();
        abort_at_last_word();
      end
      "gaps": begin
        run_case("gaps", READY_RANDOM);
        run_case("gaps", READY_STALLS);
        run_case("chase", READY_RANDOM);
      end
      "core_reset": begin
        test_core_reset();
        core_reset_after_done();
      end
      // The scan shift test follows the test-mode resets in this run, since the bench has twelve runs at most.
      "apb_reset": begin
        test_apb_reset();
        done_in_apb_reset();
        test_mode_resets();
        test_scan_shift();
      end
      "resets":
        test_resets();
      "registers": begin
        test_registers();
        start_after_done();
        trigger_at_start();
      end
      "scan_shift":
        test_scan_shift();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    end_test();
  end

endmodule
