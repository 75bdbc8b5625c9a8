// AHB-Lite configuration slave. The bus state machine answers ID and the ERROR cases itself and holds
// hreadyout low while a core access runs. A separate request unit carries each core access across to
// clk_core over a level handshake. hresetn clears only the bus state machine and nothing that the request
// unit reads, and the request unit follows the hclk copy of rst_n only, so a request once raised always
// completes in the core. Both state machines see rst_n and hresetn only through ordinary hclk flops.
// An hresetn pulse that no hclk edge sees returns the bus to Ready while an access still waits to be
// raised, so the request unit has a second slot for the access that follows it.
module rxfe_ahb #(
  parameter int LANES = 3
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [12:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_n,
  input  logic        scan_mode,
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

  localparam logic [31:0] IdValue = 32'h52584645;

  typedef enum logic [1:0] {
    Ready,
    Error,
    Busy
  } bus_state_t;

  bus_state_t bus_state;

  logic        core_up;
  logic        core_ready;
  logic        bus_up;
  logic        transfer;
  logic        size_ok;
  logic        in_registers;
  logic        in_taps;
  logic        in_state;
  logic        is_id;
  logic        core_access;
  logic        core_refused;
  logic        bus_write;
  logic        bus_settled;

  logic        pending_valid;
  logic [1:0]  pending_age;
  logic [10:0] pending_address;
  logic        pending_write;
  logic [31:0] pending_wdata;
  logic        raise;
  logic        pending_free;
  logic        pending_drop;
  logic        waiting_valid;
  logic [1:0]  waiting_age;
  logic [10:0] waiting_address;
  logic        waiting_write;
  logic [31:0] waiting_wdata;
  logic        waiting_drop;
  logic        waiting_move;

  logic        request_level;
  logic        request_reset;
  logic [10:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        request_open;
  logic        request_done;
  logic [31:0] response_rdata;
  logic        irq_level;

  // rst_n copy on hclk, asserted at once
  rxfe_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_up)
  );

  // The copy above changes at any time when rst_n asserts, and hresetn asserts at any time too. Each state
  // machine below therefore sees them only after two plain hclk flops.
  rxfe_cdc_sync u_core_ready_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (core_up),
    .data_out (core_ready)
  );

  rxfe_cdc_sync u_bus_up_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (hresetn),
    .data_out (bus_up)
  );

  // address phase decode
  assign transfer = hsel && hready && ((htrans == 2'b10) || (htrans == 2'b11));
  assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
  assign in_registers = (haddr[12:6] == 7'd0) && (haddr[5:2] <= 4'd12);
  assign in_taps = haddr[12:11] == 2'b01;
  assign in_state = (haddr[12:11] == 2'b10) && !hwrite;
  assign is_id = haddr[12:2] == 11'd0;
  assign core_access = transfer && size_ok && (in_registers || in_taps || in_state) && !is_id && core_ready
                       && !waiting_valid;

  // A third access while both slots are taken can follow only a second unseen hresetn pulse
  assign core_refused = waiting_valid;

  // low from an hresetn pulse until the next hclk edge
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_settled <= 1'b0;
    end else begin
      bus_settled <= 1'b1;
    end
  end

  // bus state machine
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= Ready;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      bus_write <= 1'b0;
    end else begin
      case (bus_state)
        Busy: begin
          if (!core_ready) begin
            bus_state <= Error;
            hresp <= 1'b1;
          end else if (request_done) begin
            bus_state <= Ready;
            hreadyout <= 1'b1;
            hrdata <= bus_write ? 32'd0 : response_rdata;
          end
        end
        Error: begin
          bus_state <= Ready;
          hreadyout <= 1'b1;
        end
        default: begin
          hrdata <= 32'd0;
          hresp <= 1'b0;
          if (transfer) begin
            bus_write <= hwrite;
            if (!size_ok || !(in_registers || in_taps || in_state)) begin
              bus_state <= Error;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (is_id) begin
              hrdata <= hwrite ? 32'd0 : IdValue;
            end else if (!core_ready || core_refused) begin
              bus_state <= Error;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else begin
              bus_state <= Busy;
              hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Request unit. It takes a core access from the bus inputs in its address phase and hwdata at the end of
  // the first data cycle. The access is raised to the core only after bus_up shows hresetn high at the two
  // edges that follow the address phase, so a transfer that hresetn cuts off is dropped whole, and one that
  // was raised is never touched by hresetn. An access that arrives while the pending slot is taken goes to
  // the waiting slot under the same rule and moves up once the pending one is raised or dropped.
  assign request_open = request_level != acknowledge_seen;
  assign raise = core_ready && pending_valid && (pending_age == 2'd3) && bus_up && !request_open;
  assign request_done = !pending_valid && !waiting_valid && !request_open;

  assign pending_drop = pending_valid && !bus_up && (pending_age >= 2'd2);
  assign pending_free = !pending_valid || raise || pending_drop;
  assign waiting_drop = waiting_valid && !bus_up && (waiting_age >= 2'd2);
  assign waiting_move = waiting_valid && !waiting_drop && pending_free;

  // pending slot
  always_ff @(posedge hclk) begin
    if (!core_ready) begin
      pending_valid <= 1'b0;
      pending_age <= 2'd0;
    end else if (waiting_move) begin
      pending_valid <= 1'b1;
      pending_age <= (waiting_age == 2'd3) ? 2'd3 : waiting_age + 2'd1;
    end else if (core_access && pending_free) begin
      pending_valid <= 1'b1;
      pending_age <= 2'd0;
    end else if (pending_valid) begin
      if (pending_drop || raise) begin
        pending_valid <= 1'b0;
      end
      if (pending_age != 2'd3) begin
        pending_age <= pending_age + 2'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (waiting_move) begin
      pending_address <= waiting_address;
      pending_write <= waiting_write;
      pending_wdata <= (waiting_age == 2'd0) ? hwdata : waiting_wdata;
    end else begin
      if (core_access && pending_free) begin
        pending_address <= haddr[12:2];
        pending_write <= hwrite;
      end
      if (pending_valid && (pending_age == 2'd0)) begin
        pending_wdata <= hwdata;
      end
    end
  end

  // waiting slot
  always_ff @(posedge hclk) begin
    if (!core_ready) begin
      waiting_valid <= 1'b0;
      waiting_age <= 2'd0;
    end else if (core_access && !pending_free) begin
      waiting_valid <= 1'b1;
      waiting_age <= 2'd0;
    end else if (waiting_valid) begin
      if (waiting_drop || waiting_move) begin
        waiting_valid <= 1'b0;
      end
      if (waiting_age != 2'd3) begin
        waiting_age <= waiting_age + 2'd1;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (core_access && !pending_free) begin
      waiting_address <= haddr[12:2];
      waiting_write <= hwrite;
    end
    if (waiting_valid && (waiting_age == 2'd0)) begin
      waiting_wdata <= hwdata;
    end
  end

  // handshake level and the held request
  always_ff @(posedge hclk) begin
    if (!core_ready) begin
      request_level <= 1'b0;
    end else if (raise) begin
      request_level <= !request_level;
    end
  end

  // Tells the core that this side has been through the reset, from a flop so that the core's
  // synchronizer sees no logic ahead of it
  always_ff @(posedge hclk) begin
    request_reset <= !core_ready;
  end

  always_ff @(posedge hclk) begin
    if (raise) begin
      request_address <= pending_address;
      request_write <= pending_write;
      request_wdata <= pending_wdata;
    end
  end

  // The acknowledge clears asynchronously when the core is reset. The third flop makes sure that such a
  // change reaches the state machines no earlier than core_ready falls.
  rxfe_cdc_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (1'b1),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge hclk) begin
    acknowledge_seen <= acknowledge_sync;
  end

  // interrupt
  rxfe_cdc_sync u_irq_sync (
    .clk      (hclk),
    .reset_n  (rst_n),
    .data_in  (irq_level),
    .data_out (irq)
  );

  // A raised request keeps its address and data until the core has answered
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge hclk) disable iff (!core_ready)
                   !(request_open && $past(request_open)) || ({request_address, request_write, request_wdata} == $past({request_address, request_write, request_wdata})));

  // The state and the bus outputs agree, and every ERROR takes exactly two cycles. An hresetn pulse
  // between two edges ends the transfer, so the second cycle is checked only where none came since the
  // first.
  assert property (@(posedge hclk) disable iff (!hresetn) (bus_state != Busy) || (!hreadyout && !hresp));
  assert property (@(posedge hclk) disable iff (!hresetn) (bus_state != Error) || (!hreadyout && hresp));
  assert property (@(posedge hclk) disable iff (!hresetn) (bus_state != Ready) || hreadyout);
  assert property (@(posedge hclk) disable iff (!hresetn)
                   !bus_settled || !$past(hresp && !hreadyout) || (hresp && hreadyout));
  /* verilator lint_on SYNCASYNCNET */

  // core side
  rxfe_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .request_level      (request_level),
    .request_reset      (request_reset),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge_level  (acknowledge_level),
    .response_rdata     (response_rdata),
    .irq_level          (irq_level),
    .taps_enable0       (taps_enable0),
    .taps_write0        (taps_write0),
    .taps_address0      (taps_address0),
    .taps_wdata0        (taps_wdata0),
    .taps_rdata0        (taps_rdata0),
    .state_read_request (state_read_request),
    .state_read_address (state_read_address),
    .state_read_grant   (state_read_grant),
    .state_rdata0       (state_rdata0),
    .prefetch_busy      (prefetch_busy),
    .prefetch_line      (prefetch_line),
    .copy_busy          (copy_busy),
    .copy_line          (copy_line),
    .locked             (locked),
    .lock_event         (lock_event),
    .overrun_event      (overrun_event),
    .dropped_valid      (dropped_valid),
    .dropped_count      (dropped_count),
    .symbols_event      (symbols_event),
    .line_enable        (line_enable),
    .lock_symbols       (lock_symbols),
    .pilot_tone         (pilot_tone),
    .sync_threshold     (sync_threshold),
    .slip_threshold     (slip_threshold)
  );

endmodule
