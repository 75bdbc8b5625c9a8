// Start-value test of rxfe_clkgen: the five flops without a reset (the stop synchronizer's two stages,
// the stop hold and the two dividers) start from each of their 32 values with rst_n already low, as at
// power-up. For each start, the forwarded clocks tone_clk and afe_clk must keep every phase at its
// nominal length from their first edge on, be low from the fourth clk_core rising edge, and restart on
// the fourth clk_core edge after the core reset releases with a full high phase (RXFE specification,
// Clocks and resets). The phase counter must read 0 in the core cycle that begins at each afe_clk
// rising edge. The gated clocks clk_h and clk_q may pulse only on a core edge on which the matching
// forwarded clock rises, never while the dividers are stopped, and on every such edge after the restart.
// The resets of clk_h and clk_q hold from the start and release on the second edge of their clock after
// the restart.
`timescale 1ns/1ps
module clkgen_start_tb;
  localparam real PERIOD = 12.5805;
  localparam int  RESET_EDGES = 12;
  localparam int  RUN_EDGES = 24;

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       clk_h;
  logic       clk_q;
  logic       tone_clk;
  logic       afe_clk;
  logic       clk_ahb;
  logic       rst_core_n;
  logic       rst_h_n;
  logic       rst_q_n;
  logic [1:0] phase;
  int         failures = 0;

  rxfe_clkgen dut (
    .clk_core   (clk_core),
    .hclk       (1'b0),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .tone_clk   (tone_clk),
    .afe_clk    (afe_clk),
    .clk_ahb    (clk_ahb),
    .rst_core_n (rst_core_n),
    .rst_h_n    (rst_h_n),
    .rst_q_n    (rst_q_n),
    .phase      (phase)
  );

  task automatic fail(input int start, input string what);
    failures++;
    $display("start %05b: FAIL: %s", start[4:0], what);
  endtask

  // The clocks change only just after a clk_core rising edge, so they are sampled at the end of the high
  // phase of each core cycle: entry 0 holds their start values, before the first rising edge, and entry
  // i + 1 their values in core cycle i, the cycle that begins at rising edge i. A gated clock reads 1 in
  // a cycle whose rising edge it passed. release_edge is the rising edge after which rst_core_n reads 1.
  localparam int LAST = RESET_EDGES + RUN_EDGES + 1;
  logic [LAST:0] h;
  logic [LAST:0] q;
  logic [LAST:0] gated_h;
  logic [LAST:0] gated_q;
  logic [LAST:0] reset_h;
  logic [LAST:0] reset_q;
  logic [1:0]    p [0:LAST];

  // A phase is judged when a clock edge begins it and another ends it; the start values make no edge.
  task automatic check_runs(input int start, input string name, input int half, input logic [LAST:0] v);
    int length;
    string level;
    length = 1;
    for (int i = 1; i <= LAST; i++) begin
      if (v[i] === v[i - 1]) begin
        length++;
      end else begin
        if (length < half && i - length > 0) begin
          level = "low";
          if (v[i - 1] === 1'b1) level = "high";
          fail(start, $sformatf("%s %s phase of %0d core cycles ending at rising edge %0d, nominal %0d", name, level, length, i - 1, half));
        end
        length = 1;
      end
    end
  endtask

`ifdef STUCK_RESET_Q
  // bad input: the clk_q reset synchronizer's output stuck released
  initial force dut.u_reset_q.release_n = 1'b1;
`endif

  initial begin
    int release_edge;
    int restart;
    for (int start = 0; start < 32; start++) begin
      clk_core = 1'b0;
      rst_n = 1'b0;
      #1.0;
      dut.u_stop_sync.first_stage = start[0];
      dut.u_stop_sync.data_out = start[1];
      dut.stop_hold = start[2];
      dut.divide_h = start[3];
      dut.divide_q = start[4];
      #(PERIOD / 2.0 - 1.0);
      h[0] = tone_clk;
      q[0] = afe_clk;
      gated_h[0] = 1'b0;
      gated_q[0] = 1'b0;
      reset_h[0] = rst_h_n;
      reset_q[0] = rst_q_n;
      p[0] = phase;
      #(PERIOD / 2.0);
      release_edge = -1;
      for (int i = 0; i < LAST; i++) begin
        // rst_n rises 2 ns after rising edge RESET_EDGES - 3
        clk_core = 1'b1;
        if (i == RESET_EDGES - 3) #2.0 rst_n = 1'b1;
        #(PERIOD / 2.0 - ((i == RESET_EDGES - 3) ? 2.0 : 0.0));
        if (release_edge < 0 && rst_core_n === 1'b1) release_edge = i;
        h[i + 1] = tone_clk;
        q[i + 1] = afe_clk;
        gated_h[i + 1] = clk_h;
        gated_q[i + 1] = clk_q;
        reset_h[i + 1] = rst_h_n;
        reset_q[i + 1] = rst_q_n;
        p[i + 1] = phase;
        clk_core = 1'b0;
        #(PERIOD / 2.0);
      end
      for (int i = 0; i <= LAST; i++) begin
        if (h[i] !== 1'b0 && h[i] !== 1'b1 || q[i] !== 1'b0 && q[i] !== 1'b1) fail(start, $sformatf("unknown clock at entry %0d", i));
        if (gated_h[i] !== 1'b0 && gated_h[i] !== 1'b1 || gated_q[i] !== 1'b0 && gated_q[i] !== 1'b1) fail(start, $sformatf("unknown gated clock at entry %0d", i));
      end
      check_runs(start, "tone_clk", 1, h);
      check_runs(start, "afe_clk", 2, q);
      // every gated pulse on a rising edge of its forwarded clock
      for (int i = 1; i <= LAST; i++) begin
        if (gated_h[i] === 1'b1 && !(h[i - 1] === 1'b0 && h[i] === 1'b1)) fail(start, $sformatf("clk_h pulse in core cycle %0d without a tone_clk rising edge", i - 1));
        if (gated_q[i] === 1'b1 && !(q[i - 1] === 1'b0 && q[i] === 1'b1)) fail(start, $sformatf("clk_q pulse in core cycle %0d without an afe_clk rising edge", i - 1));
      end
      if (release_edge < 0) begin
        fail(start, "the core reset never released");
        continue;
      end
      // low from the fourth rising edge (core cycle 3) until the restart
      for (int i = 3; i < release_edge + 4; i++) begin
        if (h[i + 1] !== 1'b0 || q[i + 1] !== 1'b0) fail(start, $sformatf("clock not stopped low in core cycle %0d", i));
        if (gated_h[i + 1] !== 1'b0 || gated_q[i + 1] !== 1'b0) fail(start, $sformatf("gated clock pulse in core cycle %0d, while the dividers are stopped", i));
      end
      // restart on the fourth core edge after the release, clk_h and clk_q rising together, and then
      // their sequence with the phase counter at 0 in each clk_q high phase's first core cycle
      restart = release_edge + 4;
      if (h[restart + 1] !== 1'b1 || q[restart + 1] !== 1'b1) fail(start, $sformatf("tone_clk %b and afe_clk %b in core cycle %0d, the fourth after the release at rising edge %0d", h[restart + 1], q[restart + 1], restart, release_edge));
      for (int i = restart; i < LAST; i++) begin
        if (h[i + 1] !== ((i - restart) % 2 == 0) || q[i + 1] !== ((i - restart) % 4 < 2)) fail(start, $sformatf("clocks off their sequence in core cycle %0d", i));
        if (gated_h[i + 1] !== ((i - restart) % 2 == 0) || gated_q[i + 1] !== ((i - restart) % 4 == 0)) fail(start, $sformatf("gated clocks clk_h %b and clk_q %b off their sequence in core cycle %0d", gated_h[i + 1], gated_q[i + 1], i));
        if ((i - restart) % 4 == 0 && p[i + 1] !== 2'd0) fail(start, $sformatf("phase %0d in core cycle %0d, where afe_clk rises", p[i + 1], i));
      end
      for (int i = 0; i < LAST; i++) begin
        if (reset_h[i + 1] !== (i >= restart + 2)) fail(start, $sformatf("rst_h_n %b in core cycle %0d, restart in cycle %0d", reset_h[i + 1], i, restart));
        if (reset_q[i + 1] !== (i >= restart + 4)) fail(start, $sformatf("rst_q_n %b in core cycle %0d, restart in cycle %0d", reset_q[i + 1], i, restart));
      end
    end
    if (failures == 0) $display("clkgen start values: 32 starts: PASS");
    else $display("clkgen start values: %0d failures: FAIL", failures);
    $finish;
  end
endmodule
