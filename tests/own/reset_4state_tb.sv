// Four-state reset check: after rst_n and hresetn, no control output and no unit handshake is unknown
`timescale 1ns / 1ps

module reset_4state_tb;

  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  wire        afe_clk;
  wire        tone_clk;
  wire        tone_valid;
  wire [31:0] tone_data;
  wire [5:0]  tone_index;
  wire [4:0]  tone_line;
  wire        tone_first;
  wire        tone_last;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  wire        irq;
  wire [7:0]  scan_out;

  rxfe dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .afe_clk    (afe_clk),
    .afe_frame  (1'b0),
    .afe_valid  (1'b0),
    .afe_data   (16'd0),
    .tone_clk   (tone_clk),
    .tone_valid (tone_valid),
    .tone_data  (tone_data),
    .tone_index (tone_index),
    .tone_line  (tone_line),
    .tone_first (tone_first),
    .tone_last  (tone_last),
    .tone_ready (1'b1),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (13'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq)
  );

  always #6.29025 clk_core = ~clk_core;
  always #10 hclk = ~hclk;

  bit checking = 1'b0;
  bit reported [64];
  int unknown = 0;

  task automatic known(input int index, input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("%0t: %s is unknown (%h)", $realtime, name, value);
      end
    end
  endtask

  // ports, then the main state machines and the handshakes between units
  always @(posedge clk_core) begin
    if (checking) begin
      known(0, "tone_valid", tone_valid);
      known(1, "tone_first", tone_first);
      known(2, "tone_last", tone_last);
      known(3, "hreadyout", hreadyout);
      known(4, "hresp", hresp);
      known(5, "irq", irq);
      known(6, "afe_clk", afe_clk);
      known(7, "tone_clk", tone_clk);
      known(8, "u_ahb.bus_state", dut.u_ahb.bus_state);
      known(9, "u_ahb.u_regs.step", dut.u_ahb.u_regs.step);
      known(10, "u_sched.scan_state", dut.u_sched.scan_state);
      known(11, "u_sched.writeback_state", dut.u_sched.writeback_state);
      known(12, "u_fft.state", dut.u_fft.state);
      known(13, "sample_valid", dut.sample_valid);
      known(14, "next_ready", dut.next_ready);
      known(15, "teq_take", dut.teq_take);
      known(16, "teq_block_start", dut.teq_block_start);
      known(17, "teq_block_end", dut.teq_block_end);
      known(18, "y_valid", dut.y_valid);
      known(19, "sync_valid", dut.sync_valid);
      known(20, "close_request", dut.close_request);
      known(21, "symbol_done", dut.symbol_done);
      known(22, "fft_done", dut.fft_done);
      known(23, "region_free", dut.region_free);
      known(24, "cut_request", dut.cut_request);
      known(25, "lock_event", dut.lock_event);
      known(26, "overrun_event", dut.overrun_event);
      known(27, "cut_event", dut.u_ahb.u_regs.cut_event);
      known(28, "dropped_valid", dut.dropped_valid);
      known(29, "ring enables", {dut.ring0_enable0, dut.ring1_enable0, dut.ring0_enable1, dut.ring1_enable1});
      known(30, "taps and state enables", {dut.taps_enable0, dut.taps_write0, dut.taps_enable1, dut.state_enable0,
                                           dut.state_write0, dut.state_enable1});
      known(31, "symbol enables", {dut.sym_enable0, dut.sym_enable1});
      known(32, "bank enables", {dut.bank0_enable0, dut.bank0_write0, dut.bank0_enable1, dut.bank1_enable0,
                                 dut.bank1_write0, dut.bank1_enable1});
    end
  end

  // Both resets assert together once every register has come up unknown, and release on their own clocks.
  // The check starts six cycles into the reset: the reset synchronizers assert their domains at once, and the
  // dividers stop on the synchronized core reset after finishing their high phase.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #3;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) @(posedge clk_core);
    checking = 1'b1;
    repeat (10) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (400) @(posedge clk_core);
    $display("reset 4-state: %0d unknown samples: %s", unknown, unknown ? "FAIL" : "PASS");
    $finish;
  end

endmodule
