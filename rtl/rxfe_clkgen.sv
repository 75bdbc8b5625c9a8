// Clock generator: the forwarded clocks, the divided clocks of the block, reset synchronizers and the phase counter.
// The divider flops sit on a short branch of clk_core next to its pin and drive only the forwarded clocks
// tone_clk and afe_clk through their scan bypass muxes. They stop on the synchronized reset, after their
// high phase, rather than being cleared at once, and restart one edge after the synchronizer releases its stop.
// Inside the block clk_h and clk_q are clk_core through a clock gate each, so that their registers hang in the
// clk_core tree at its own depth. The gates pass exactly the core edges on which the dividers rise.
// The phase counter runs in the balanced clk_core tree and reads 0 during the core cycle that begins at a clk_q rising edge.
module rxfe_clkgen (
  input  logic       clk_core,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       scan_mode,
  output logic       clk_h,
  output logic       clk_q,
  output logic       tone_clk,
  output logic       afe_clk,
  output logic       clk_ahb,
  output logic       rst_core_n,
  output logic       rst_h_n,
  output logic       rst_q_n,
  output logic [1:0] phase
);

  logic divide_h;
  logic divide_q;
  logic reset_seen;
  logic stop_hold;
  logic stop;
  logic enable_h;
  logic enable_q;

  // Divider stop. The core reset asserts at any moment, so it is synchronized to clk_core first, and each
  // divider then completes its high phase and holds low. The forwarded clocks so end on a full pulse.
  // Taking the core reset rather than rst_n keeps the phase counter released no later than the dividers.
  rxfe_cdc_sync u_stop_sync (
    .clk      (clk_core),
    .reset_n  (1'b1),
    .data_in  (~rst_core_n),
    .data_out (reset_seen)
  );

  // Stop hold. Neither synchronizer stage has a reset, so at power-up the synchronizer can read 1, 0 and
  // then 1 while rst_n is already low, which would run the dividers for one cycle between two stops and
  // give a forwarded clock a short phase. stop_hold keeps every 1 that the synchronizer has read for as long
  // as the core reset is low, so the stop only rises during a reset, and it drops one edge after the
  // synchronizer's output once the core reset has released. Before a reset both its inputs read 0, so the
  // reset's asynchronous fall does not move its data input; only a new fall within one core cycle of a
  // release can, and the synchronizer's second read then sets it again.
  always_ff @(posedge clk_core) begin
    stop_hold <= reset_seen | (stop_hold & ~rst_core_n);
  end

  assign stop = (reset_seen | stop_hold) & ~scan_mode;

  // dividers
  always_ff @(posedge clk_core) begin
    if (stop) begin
      divide_h <= 1'b0;
      divide_q <= divide_q & divide_h;
    end else begin
      divide_h <= ~divide_h;
      divide_q <= divide_q ^ ~divide_h;
    end
  end

  // scan bypass
  rxfe_clock_mux u_mux_h (
    .clk0    (divide_h),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (tone_clk)
  );

  rxfe_clock_mux u_mux_q (
    .clk0    (divide_q),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (afe_clk)
  );

  // Phase gates. A gate passes the core edge that ends a cycle in which its enable is high, so each enable
  // is high in the cycle before a divider rising edge: phase 1 and 3 for clk_h, phase 3 for clk_q. The
  // divider flops switch some 2 ns ahead of the gates' clock and would race it, so the enables decode the
  // phase counter in the balanced tree instead. The core reset holds the phase counter at once but stops
  // the dividers a few edges later, so the enables also take the core reset, and they stay low until the
  // dividers restart.
  assign enable_h = phase[0] & rst_core_n & ~stop;
  assign enable_q = (phase == 2'd3) & rst_core_n & ~stop;

  rxfe_clock_gate u_gate_h (
    .clk         (clk_core),
    .enable      (enable_h),
    .test_enable (scan_mode),
    .gated_clk   (clk_h)
  );

  rxfe_clock_gate u_gate_q (
    .clk         (clk_core),
    .enable      (enable_q),
    .test_enable (scan_mode),
    .gated_clk   (clk_q)
  );

  rxfe_clock_mux u_mux_ahb (
    .clk0    (hclk),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (clk_ahb)
  );

  // reset synchronizers
  rxfe_reset_sync u_reset_core (
    .clk         (clk_core),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_core_n)
  );

  rxfe_reset_sync u_reset_h (
    .clk         (clk_h),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_h_n)
  );

  rxfe_reset_sync u_reset_q (
    .clk         (clk_q),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (rst_q_n)
  );

  // phase counter, restarted with the dividers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 2'd3;
    end else if (stop) begin
      phase <= 2'd3;
    end else begin
      phase <= phase + 2'd1;
    end
  end

endmodule
