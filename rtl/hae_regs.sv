// APB registers and the command and snapshot handshake to the core.
module hae_regs (
  // APB
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // CORE COMMANDS
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic        cmd_snapshot,
  input  logic        cmd_refused,
  output logic [15:0] cfg_hops,
  output logic [31:0] cfg_tag,

  // CORE STATE
  input  logic        state_run,
  input  logic        state_readout,
  input  logic        state_done,
  input  logic        done_enter,
  input  logic [16:0] snap_hops,
  input  logic [31:0] snap_ignored,
  input  logic [31:0] snap_tag_misses,
  input  logic [31:0] snap_overruns,
  input  logic [31:0] snap_rejected,
  input  logic [31:0] snap_cancelled,
  input  logic [31:0] snap_clipped,
  input  logic [31:0] snap_align,
  input  logic [5:0]  snap_state
);

  localparam logic [31:0] ID_VALUE = 32'h4841_4501;

  // CORE SIDE OF THE HANDSHAKE
  // The command code and configuration stay in APB registers while the request is up. The core takes the
  // command in the cycle its synchronized request is first seen, and holds the refusal and snapshot until
  // the request falls.
  logic       request;
  logic [2:0] command_code;
  logic       request_core;
  logic       acknowledge;
  logic       acknowledge_error;
  logic       command_take;
  logic       core_ready;

  hae_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_core)
  );

  assign command_take = request_core & ~acknowledge & ~core_rst;
  assign cmd_start = command_take & command_code[0];
  assign cmd_abort = command_take & command_code[1];
  assign cmd_snapshot = command_take & command_code[2];

  always_ff @(posedge core_clk) begin
    if (core_rst)
      acknowledge <= 1'b0;
    else if (command_take)
      acknowledge <= 1'b1;
    else if (~request_core)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (command_take)
      acknowledge_error <= cmd_refused;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      core_ready <= 1'b0;
    else
      core_ready <= 1'b1;
  end

  // DONE EVENT
  // Each entry into the done state flips a toggle that the APB side compares with its last value, so a done
  // state that a START or a core reset cuts short still raises the interrupt. The toggle clears with the APB
  // reset alone, while the APB side follows it, so a core reset keeps an entry that is still in flight.
  logic apb_rst_core;
  logic done_toggle;

  hae_sync u_apb_reset_core_sync (
    .clk      (core_clk),
    .async_in (apb_rst),
    .sync_out (apb_rst_core)
  );

  always_ff @(posedge core_clk) begin
    if (apb_rst_core)
      done_toggle <= 1'b0;
    else if (done_enter)
      done_toggle <= ~done_toggle;
  end

  // SYNCHRONIZERS
  logic acknowledge_apb;
  logic core_ready_apb;
  logic run_apb;
  logic readout_apb;
  logic done_apb;
  logic done_toggle_apb;

  hae_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_apb)
  );

  hae_sync u_core_ready_sync (
    .clk      (apb_clk),
    .async_in (core_ready),
    .sync_out (core_ready_apb)
  );

  hae_sync u_run_sync (
    .clk      (apb_clk),
    .async_in (state_run),
    .sync_out (run_apb)
  );

  hae_sync u_readout_sync (
    .clk      (apb_clk),
    .async_in (state_readout),
    .sync_out (readout_apb)
  );

  hae_sync u_done_sync (
    .clk      (apb_clk),
    .async_in (state_done),
    .sync_out (done_apb)
  );

  hae_sync u_done_toggle_sync (
    .clk      (apb_clk),
    .async_in (done_toggle),
    .sync_out (done_toggle_apb)
  );

  // ADDRESS DECODE
  logic [9:0] word;
  logic       setup;
  logic       is_id;
  logic       is_ctrl;
  logic       is_hops;
  logic       is_tag;
  logic       is_irq_enable;
  logic       is_irq_status;
  logic       is_status;
  logic       is_snap;
  logic       read_only;
  logic       command_one_hot;
  logic       access_error;
  logic       command;

  assign word = apb_paddr[11:2];
  assign setup = apb_psel & ~apb_penable;
  assign is_id = word == 10'h000;
  assign is_ctrl = word == 10'h001;
  assign is_hops = word == 10'h002;
  assign is_tag = word == 10'h003;
  assign is_irq_enable = word == 10'h004;
  assign is_irq_status = word == 10'h005;
  assign is_status = word == 10'h006;
  assign is_snap = (word >= 10'h008) & (word <= 10'h010);
  assign read_only = is_id | is_status | is_snap;
  assign command_one_hot = (apb_pwdata[2:0] == 3'b001) | (apb_pwdata[2:0] == 3'b010) | (apb_pwdata[2:0] == 3'b100);

  always_comb begin
    access_error = 1'b0;
    if (~(read_only | is_ctrl | is_hops | is_tag | is_irq_enable | is_irq_status))
      access_error = 1'b1;
    if (apb_pwrite & read_only)
      access_error = 1'b1;
    if (~apb_pwrite & is_ctrl)
      access_error = 1'b1;
    if (apb_pwrite & is_ctrl & (apb_pwdata[2:0] != 3'b000) & ~command_one_hot)
      access_error = 1'b1;
    if ((is_ctrl | is_snap) & ~core_ready_apb)
      access_error = 1'b1;
  end

  assign command = apb_pwrite & is_ctrl & command_one_hot & ~access_error;

  // REGISTERS
  logic        irq_enable;
  logic        irq_status;
  logic        done_toggle_seen;
  logic        snap_loaded;
  logic [16:0] shadow_hops;
  logic [31:0] shadow_ignored;
  logic [31:0] shadow_tag_misses;
  logic [31:0] shadow_overruns;
  logic [31:0] shadow_rejected;
  logic [31:0] shadow_cancelled;
  logic [31:0] shadow_clipped;
  logic [31:0] shadow_align;
  logic [5:0]  shadow_state;
  logic        response_ready;
  logic        response_error;
  logic        write_commit;
  logic        done_event;
  logic        status_clear;

  assign write_commit = apb_psel & apb_penable & apb_pwrite & response_ready & ~response_error;
  assign done_event = done_toggle_apb ^ done_toggle_seen;
  assign status_clear = write_commit & is_irq_status & apb_pwdata[0];

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      cfg_hops <= '0;
      cfg_tag <= '0;
      irq_enable <= 1'b0;
    end
    else if (write_commit) begin
      if (is_hops)
        cfg_hops <= apb_pwdata[15:0];
      if (is_tag)
        cfg_tag <= apb_pwdata;
      if (is_irq_enable)
        irq_enable <= apb_pwdata[0];
    end
  end

  // The seen toggle follows through the APB reset, so an entry during it sets nothing. A set wins over a clear.
  always_ff @(posedge apb_clk) begin
    done_toggle_seen <= done_toggle_apb;
    if (apb_rst)
      irq_status <= 1'b0;
    else if (done_event)
      irq_status <= 1'b1;
    else if (status_clear)
      irq_status <= 1'b0;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (is_id)
      read_value = ID_VALUE;
    if (is_hops)
      read_value = {16'd0, cfg_hops};
    if (is_tag)
      read_value = cfg_tag;
    if (is_irq_enable)
      read_value = {31'd0, irq_enable};
    if (is_irq_status)
      read_value = {31'd0, irq_status};
    if (is_status)
      read_value = {28'd0, core_ready_apb, done_apb, readout_apb, run_apb};
    if (snap_loaded) begin
      case (word)
        10'h008: read_value = {15'd0, shadow_hops};
        10'h009: read_value = shadow_ignored;
        10'h00A: read_value = shadow_tag_misses;
        10'h00B: read_value = shadow_overruns;
        10'h00C: read_value = shadow_rejected;
        10'h00D: read_value = shadow_cancelled;
        10'h00E: read_value = shadow_clipped;
        10'h00F: read_value = shadow_align;
        10'h010: read_value = {26'd0, shadow_state};
        default: ;
      endcase
    end
  end

  // TRANSFER
  // Every access is decoded in its setup phase, so the access phase drives registered outputs. A command
  // write holds apb_pready low until the core acknowledges or is seen in reset.
  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_DRAIN,
    COMMAND_WAIT
  } command_t;

  command_t command_state;
  logic     snapshot_load;

  assign snapshot_load = (command_state == COMMAND_WAIT) & core_ready_apb & acknowledge_apb & command_code[2];

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      command_state <= COMMAND_IDLE;
      request <= 1'b0;
    end
    else begin
      case (command_state)
        COMMAND_IDLE: begin
          if (setup) begin
            response_ready <= ~command;
            response_error <= access_error;
            if (command & acknowledge_apb)
              command_state <= COMMAND_DRAIN;
            else if (command) begin
              command_state <= COMMAND_WAIT;
              request <= 1'b1;
            end
          end
        end
        // An acknowledge from a handshake cut short by a reset must fall before the next request rises.
        COMMAND_DRAIN: begin
          if (~core_ready_apb) begin
            response_ready <= 1'b1;
            response_error <= 1'b1;
            command_state <= COMMAND_IDLE;
          end
          else if (~acknowledge_apb) begin
            command_state <= COMMAND_WAIT;
            request <= 1'b1;
          end
        end
        COMMAND_WAIT: begin
          if (~core_ready_apb) begin
            response_ready <= 1'b1;
            response_error <= 1'b1;
            command_state <= COMMAND_IDLE;
            request <= 1'b0;
          end
          else if (acknowledge_apb) begin
            response_ready <= 1'b1;
            response_error <= acknowledge_error;
            command_state <= COMMAND_IDLE;
            request <= 1'b0;
          end
        end
        default: command_state <= COMMAND_IDLE;
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (setup & command)
      command_code <= apb_pwdata[2:0];
    if (setup & (command_state == COMMAND_IDLE))
      apb_prdata <= (apb_pwrite | access_error) ? 32'd0 : read_value;
  end

  // SNAPSHOT SHADOW
  // The core holds its copy while the acknowledge is up, so the shadow loads it as the command completes.
  always_ff @(posedge apb_clk) begin
    if (apb_rst)
      snap_loaded <= 1'b0;
    else if (snapshot_load & ~acknowledge_error)
      snap_loaded <= 1'b1;
  end

  always_ff @(posedge apb_clk) begin
    if (snapshot_load) begin
      shadow_hops <= snap_hops;
      shadow_ignored <= snap_ignored;
      shadow_tag_misses <= snap_tag_misses;
      shadow_overruns <= snap_overruns;
      shadow_rejected <= snap_rejected;
      shadow_cancelled <= snap_cancelled;
      shadow_clipped <= snap_clipped;
      shadow_align <= snap_align;
      shadow_state <= snap_state;
    end
  end

  // OUTPUTS
  // apb_pready and apb_irq fall on the edge on which the reset takes effect.
  assign apb_pready = response_ready & ~apb_rst;
  assign apb_pslverr = response_error & response_ready;
  assign apb_irq = irq_status & irq_enable & ~apb_rst;

endmodule
