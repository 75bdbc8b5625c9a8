// Core side of the AHB slave: registers, counters and the memory windows on clk_core.
// A request arrives as a level change on request_level, which the hclk side holds with
// the address and data until acknowledge_level matches it again. The taps window reaches
// the staged tap words only, and the commit engine copies them into the live words.
module rxfe_ahb_regs #(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        request_level,
  input  logic        request_reset,
  input  logic [10:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_level,
  output logic [31:0] response_rdata,
  output logic        irq_level,
  output logic        taps_enable0,
  output logic        taps_write0,
  output logic [8:0]  taps_address0,
  output logic [31:0] taps_wdata0,
  input  logic [31:0] taps_rdata0,
  output logic        state_read_request,
  output logic [8:0]  state_read_address,
  input  logic        state_read_grant,
  input  logic [31:0] state_rdata0,
  input  logic        prefetch_busy,
  input  logic [4:0]  prefetch_line,
  output logic        copy_busy,
  output logic [4:0]  copy_line,
  input  logic [31:0] locked,
  input  logic        lock_event,
  input  logic        overrun_event,
  input  logic        dropped_valid,
  input  logic [6:0]  dropped_count,
  input  logic        symbols_event,
  output logic [31:0] line_enable,
  output logic [3:0]  lock_symbols,
  output logic [5:0]  pilot_tone,
  output logic [31:0] sync_threshold,
  output logic [15:0] slip_threshold
);

  localparam int TapWords = 2 * LANES;

  typedef enum logic [2:0] {
    Idle,
    Decode,
    Access,
    Capture,
    Respond
  } step_t;

  step_t step;

  logic        request_sync;
  logic        reset_sync;
  logic        reset_seen;
  logic        armed;
  logic        start;
  logic [10:0] command_address;
  logic        command_write;
  logic [31:0] command_wdata;
  logic        command_registers;
  logic        command_taps;
  logic        command_plain;
  logic [3:0]  command_index;
  logic [3:0]  window_word;
  logic        window_staged;
  logic [8:0]  window_address;
  logic        window_enable0;
  logic        window_write0;
  logic [31:0] commit_request;
  logic [31:0] commit_pending;
  logic        copy_enable0;
  logic        copy_write0;
  logic [8:0]  copy_address0;
  logic [31:0] copy_wdata0;
  logic [31:0] window_rdata;
  logic [31:0] register_rdata;

  logic        register_write;
  logic        register_read;
  logic        clear_overruns;
  logic        clear_cut;
  logic        cut_event;
  logic        clear_dropped;

  logic [15:0] overruns;
  logic [15:0] symbols_cut;
  logic [15:0] tones_dropped;
  logic [15:0] symbols_done;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;

  logic [15:0] overruns_base;
  logic [15:0] symbols_cut_base;
  logic [16:0] tones_dropped_sum;

  // request level from hclk
  rxfe_cdc_sync u_request_sync (
    .clk      (clk_core),
    .reset_n  (rst_core_n),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  // A short rst_n can be over in the core before the hclk side has seen it, and the hclk side can still
  // raise or show a request from before the reset. The core therefore waits until request_reset, the hclk
  // side's own view of rst_n, has been high and low again, and both levels agree.
  rxfe_cdc_sync u_reset_sync (
    .clk      (clk_core),
    .reset_n  (rst_core_n),
    .data_in  (request_reset),
    .data_out (reset_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reset_seen <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (reset_sync) begin
        reset_seen <= 1'b1;
      end
      if (reset_seen && !reset_sync && (request_sync == acknowledge_level)) begin
        armed <= 1'b1;
      end
    end
  end

  assign start = (step == Idle) && armed && (request_sync != acknowledge_level);

  // The hclk side holds address and data until the acknowledge, so they are taken here once
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command_address <= 11'd0;
      command_write <= 1'b0;
    end else if (start) begin
      command_address <= request_address;
      command_write <= request_write;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      command_wdata <= request_wdata;
    end
  end

  // decode
  assign command_registers = command_address[10:9] == 2'b00;
  assign command_taps = command_address[10:9] == 2'b01;
  assign command_index = command_address[3:0];

  // Window words 0 to T/2-1 and 15 reach the staged words of the line, the others read 0
  assign window_word = command_address[3:0];
  assign window_staged = (window_word < 4'(TapWords)) || (window_word == 4'd15);
  assign window_address = {command_address[8:4], (window_word == 4'd15) ? 4'd14 : window_word + 4'(TapWords)};
  assign command_plain = command_registers || (command_taps && !window_staged);

  assign register_write = (step == Decode) && command_registers && command_write;
  assign register_read = (step == Decode) && command_plain && !command_write;

  // sequence
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= Idle;
      acknowledge_level <= 1'b0;
      window_enable0 <= 1'b0;
      window_write0 <= 1'b0;
      state_read_request <= 1'b0;
    end else begin
      case (step)
        Idle: begin
          if (start) begin
            step <= Decode;
          end
        end
        Decode: begin
          if (command_plain) begin
            acknowledge_level <= !acknowledge_level;
            step <= Idle;
          end else if (command_taps) begin
            if (!copy_busy) begin
              window_enable0 <= 1'b1;
              window_write0 <= command_write;
              step <= Access;
            end
          end else begin
            state_read_request <= 1'b1;
            step <= Access;
          end
        end
        Access: begin
          window_enable0 <= 1'b0;
          window_write0 <= 1'b0;
          if (command_taps && command_write) begin
            acknowledge_level <= !acknowledge_level;
            step <= Idle;
          end else if (command_taps || state_read_grant) begin
            state_read_request <= 1'b0;
            step <= Capture;
          end
        end
        Capture: begin
          step <= Respond;
        end
        default: begin
          acknowledge_level <= !acknowledge_level;
          step <= Idle;
        end
      endcase
    end
  end

  assign state_read_address = command_address[8:0];

  // taps port 0, shared by the window and the commit engine, which never use it in the same cycle
  assign taps_enable0 = window_enable0 || copy_enable0;
  assign taps_write0 = window_write0 || copy_write0;
  assign taps_address0 = copy_enable0 ? copy_address0 : window_address;
  assign taps_wdata0 = copy_enable0 ? copy_wdata0 : command_wdata;

  // Commits come from TAPS_COMMIT and from the lines that a LINE_ENABLE write turns on
  always_comb begin
    commit_request = 32'd0;
    if (register_write && (command_index == 4'd12)) begin
      commit_request = command_wdata;
    end else if (register_write && (command_index == 4'd1)) begin
      commit_request = command_wdata & ~line_enable;
    end
  end

  rxfe_tap_commit #(
    .LANES (LANES)
  ) u_commit (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .commit_request (commit_request),
    .commit_pending (commit_pending),
    .prefetch_busy  (prefetch_busy),
    .prefetch_line  (prefetch_line),
    .copy_busy      (copy_busy),
    .copy_line      (copy_line),
    .copy_enable0   (copy_enable0),
    .copy_write0    (copy_write0),
    .copy_address0  (copy_address0),
    .copy_wdata0    (copy_wdata0),
    .taps_rdata0    (taps_rdata0)
  );

  // SRAM read data goes straight into this register through the window select
  always_ff @(posedge clk_core) begin
    window_rdata <= command_taps ? taps_rdata0 : state_rdata0;
  end

  // register read mux
  always_comb begin
    register_rdata = 32'd0;
    case (command_taps ? 4'd0 : command_index)
      4'd1: register_rdata = line_enable;
      4'd2: register_rdata = {18'd0, pilot_tone, 4'd0, lock_symbols};
      4'd3: register_rdata = sync_threshold;
      4'd4: register_rdata = {16'd0, slip_threshold};
      4'd5: register_rdata = locked;
      4'd6: register_rdata = {16'd0, overruns};
      4'd7: register_rdata = {16'd0, symbols_cut};
      4'd8: register_rdata = {16'd0, tones_dropped};
      4'd9: register_rdata = {16'd0, symbols_done};
      4'd10: register_rdata = {29'd0, irq_status};
      4'd11: register_rdata = {29'd0, irq_enable};
      4'd12: register_rdata = commit_pending;
      default: register_rdata = 32'd0;
    endcase
  end

  // No reset here: the hclk side may still take a finished read's data as rst_n asserts
  always_ff @(posedge clk_core) begin
    if (register_read) begin
      response_rdata <= register_rdata;
    end else if (step == Respond) begin
      response_rdata <= window_rdata;
    end
  end

  // configuration registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_enable <= 32'd0;
      lock_symbols <= 4'd4;
      pilot_tone <= 6'd16;
      sync_threshold <= 32'd0;
      slip_threshold <= 16'h0800;
      irq_enable <= 3'd0;
    end else if (register_write) begin
      case (command_index)
        4'd1: line_enable <= command_wdata;
        4'd2: begin
          lock_symbols <= command_wdata[3:0];
          pilot_tone <= command_wdata[13:8];
        end
        4'd3: sync_threshold <= command_wdata;
        4'd4: slip_threshold <= command_wdata[15:0];
        4'd11: irq_enable <= command_wdata[2:0];
        default: ;
      endcase
    end
  end

  // Counters clear on any write, so a read has no side effect. An event in the clearing cycle counts afresh.
  assign clear_overruns = register_write && (command_index == 4'd6);
  assign clear_cut = register_write && (command_index == 4'd7);
  assign clear_dropped = register_write && (command_index == 4'd8);

  // A cut counts only when it drops a tone. One that comes after the last word was granted loses nothing.
  assign cut_event = dropped_valid && (dropped_count != 7'd0);

  assign overruns_base = clear_overruns ? 16'd0 : overruns;
  assign symbols_cut_base = clear_cut ? 16'd0 : symbols_cut;
  assign tones_dropped_sum = {1'b0, clear_dropped ? 16'd0 : tones_dropped} + {10'd0, dropped_valid ? dropped_count : 7'd0};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overruns <= 16'd0;
      symbols_cut <= 16'd0;
      tones_dropped <= 16'd0;
      symbols_done <= 16'd0;
    end else begin
      if (overrun_event && (overruns_base != 16'hffff)) begin
        overruns <= overruns_base + 16'd1;
      end else begin
        overruns <= overruns_base;
      end
      if (cut_event && (symbols_cut_base != 16'hffff)) begin
        symbols_cut <= symbols_cut_base + 16'd1;
      end else begin
        symbols_cut <= symbols_cut_base;
      end
      if (tones_dropped_sum[16]) begin
        tones_dropped <= 16'hffff;
      end else begin
        tones_dropped <= tones_dropped_sum[15:0];
      end
      if (symbols_event) begin
        symbols_done <= symbols_done + 16'd1;
      end
    end
  end

  // The core takes a request whose address and data have not changed since it was raised
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
                   !start || (($past({request_address, request_write, request_wdata}, 1) == {request_address, request_write, request_wdata})
                              && ($past({request_address, request_write, request_wdata}, 2) == {request_address, request_write, request_wdata})));

  // The window and the commit engine never share port 0, and the window never writes a live word
  assert property (@(posedge clk_core) disable iff (!rst_core_n) !(window_enable0 && copy_enable0));
  assert property (@(posedge clk_core) disable iff (!rst_core_n)
                   !(window_enable0 && window_write0) || ((window_address[3:0] >= 4'(TapWords)) && (window_address[3:0] != 4'd15)));
  /* verilator lint_on SYNCASYNCNET */

  // interrupt status, set wins over a clear in the same cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_status <= 3'd0;
      irq_level <= 1'b0;
    end else begin
      if (register_write && (command_index == 4'd10)) begin
        irq_status <= (irq_status & ~command_wdata[2:0]) | {cut_event, overrun_event, lock_event};
      end else begin
        irq_status <= irq_status | {cut_event, overrun_event, lock_event};
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

endmodule
