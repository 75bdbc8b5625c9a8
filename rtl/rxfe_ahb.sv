// AHB-Lite configuration slave. The hclk side decodes each transfer, answers ID and the ERROR
// cases itself, and passes every other access to clk_core over a level handshake with
// hreadyout low meanwhile. hresetn resets only the bus state machine. The request level,
// the held request and the acknowledge synchronizer follow rst_n, so a transfer abandoned
// by hresetn still completes in the core before the next one is passed on.
module rxfe_ahb (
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
  input  logic [31:0] locked,
  input  logic        lock_event,
  input  logic        overrun_event,
  input  logic        cut_event,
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
    Launch,
    Wait
  } bus_state_t;

  bus_state_t bus_state;

  logic        core_up;
  logic        transfer;
  logic        size_ok;
  logic        in_registers;
  logic        in_taps;
  logic        in_state;
  logic        is_id;

  logic [10:0] pending_address;
  logic        pending_write;

  logic        request_level;
  logic [10:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_level;
  logic        acknowledge_sync;
  logic        core_idle;
  logic [31:0] response_rdata;
  logic        irq_level;

  // rst_n copy on hclk, asserted at once
  rxfe_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_up)
  );

  // address phase decode
  assign transfer = hsel && hready && ((htrans == 2'b10) || (htrans == 2'b11));
  assign size_ok = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
  assign in_registers = (haddr[12:6] == 7'd0) && (haddr[5:2] <= 4'd11);
  assign in_taps = haddr[12:11] == 2'b01;
  assign in_state = (haddr[12:11] == 2'b10) && !hwrite;
  assign is_id = haddr[12:2] == 11'd0;

  // the core has answered every request passed so far
  assign core_idle = acknowledge_sync == request_level;

  // bus state machine
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= Ready;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      case (bus_state)
        Launch, Wait: begin
          if (!core_up) begin
            bus_state <= Error;
            hresp <= 1'b1;
          end else if (core_idle && (bus_state == Wait)) begin
            bus_state <= Ready;
            hreadyout <= 1'b1;
            hrdata <= pending_write ? 32'd0 : response_rdata;
          end else if (core_idle) begin
            bus_state <= Wait;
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
            if (!size_ok || !(in_registers || in_taps || in_state)) begin
              bus_state <= Error;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (is_id) begin
              hrdata <= hwrite ? 32'd0 : IdValue;
            end else if (!core_up) begin
              bus_state <= Error;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else begin
              bus_state <= Launch;
              hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // address and direction of the transfer in its data phase
  always_ff @(posedge hclk) begin
    if ((bus_state == Ready) && transfer) begin
      pending_address <= haddr[12:2];
      pending_write <= hwrite;
    end
  end

  // Request level and held request follow rst_n only. After hresetn they still match what
  // the core has seen, and a new request waits in Launch until the old one is acknowledged.
  always_ff @(posedge hclk) begin
    if (!core_up) begin
      request_level <= 1'b0;
    end else if ((bus_state == Launch) && core_idle) begin
      request_level <= !request_level;
    end
  end

  always_ff @(posedge hclk) begin
    if ((bus_state == Launch) && core_up && core_idle) begin
      request_address <= pending_address;
      request_write <= pending_write;
      request_wdata <= hwdata;
    end
  end

  // Both synchronizers take rst_n from the pin. Their inputs are low until the core
  // reset releases, so the asynchronous release cannot disturb them.
  rxfe_cdc_sync u_acknowledge_sync (
    .clk      (hclk),
    .reset_n  (rst_n),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  // interrupt
  rxfe_cdc_sync u_irq_sync (
    .clk      (hclk),
    .reset_n  (rst_n),
    .data_in  (irq_level),
    .data_out (irq)
  );

  // core side
  rxfe_ahb_regs u_regs (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .request_level      (request_level),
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
    .locked             (locked),
    .lock_event         (lock_event),
    .overrun_event      (overrun_event),
    .cut_event          (cut_event),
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
