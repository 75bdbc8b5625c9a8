// Intake latency bench (RXFE specification, Intake): a sample captured on a clk_q rising edge must be
// written into the input ring no later than four core cycles after that edge, at its line's ring
// position. The bench drives the AFE slot bus as the AFE interface block does, launching on the
// forwarded clock's rising edge, and keeps its own slot count, line positions and expected writes from
// the specification. The ring takes a write on the core edge at which its port-0 enable is high, as the
// SRAM does. Every expected write must arrive, within the bound, with its data, address and byte mask,
// and no other write may occur.
`timescale 1ns/1ps
module intake_tb;
  localparam int LATENCY_LIMIT = 4;  // core cycles from the clk_q capture edge to the ring write
  localparam int FRAMES = 12;

  logic        clk_core = 1'b0;
  logic        clk_q = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_q_n = 1'b0;
  logic [1:0]  phase = 2'd3;
  logic        afe_frame = 1'b0;
  logic        afe_valid = 1'b0;
  logic [15:0] afe_data = '0;
  logic [31:0] line_enable = '0;
  logic        ring0_enable0, ring1_enable0;
  logic [3:0]  ring_mask0;
  logic [8:0]  ring_address0;
  logic [31:0] ring_wdata0;
  logic        sample_valid;
  logic [4:0]  sample_line;

  rxfe_intake dut (.*);

  always #5 clk_core = ~clk_core;

  // phase counter and clk_q as the clock generator makes them: phase reads 0 during the core cycle that
  // begins at a clk_q rising edge
  int core_edge = 0;
  always @(posedge clk_core) begin
    core_edge <= core_edge + 1;
    phase <= phase + 2'd1;
    clk_q <= (phase == 2'd3) || (phase == 2'd0);
  end

  // expected writes, in capture order
  typedef struct {
    int          capture_edge;
    bit          ring;
    logic [8:0]  address;
    logic [3:0]  mask;
    logic [15:0] data;
  } write_t;
  write_t expected[$];

  int slot = 35;
  int position [32];
  int captures = 0, writes = 0, failures = 0, worst_latency = 0;

  task automatic fail(input string reason);
    failures++;
    if (failures <= 10) $display("FAIL: %s", reason);
  endtask

  // the specification's intake, at each capture edge, on the values that the AFE launched before it
  always @(posedge clk_q) begin
    automatic logic frame = afe_frame, valid = afe_valid;
    automatic logic [15:0] data = afe_data;
    if (rst_q_n) begin
      if (frame) slot = 0;
      else if (slot != 35) slot++;
      if (valid && slot < 32 && line_enable[slot]) begin
        automatic write_t w;
        w.capture_edge = core_edge;
        w.ring = slot[4];
        w.address = {slot[3:0], position[slot][5:1]};
        w.mask = position[slot][0] ? 4'b1100 : 4'b0011;
        w.data = data;
        expected.push_back(w);
        position[slot] = (position[slot] + 1) % 64;
        captures++;
      end
    end
  end

  // the ring's port 0: a write on the core edge at which an enable is high
  // Here core_edge still holds the count before this edge, while a capture edge, which clk_q makes after
  // the core edge's update, reads the count that includes it: this edge is number core_edge + 1.
  always @(posedge clk_core) begin
    automatic int edge_now = core_edge + 1;
    if (ring0_enable0 || ring1_enable0) begin
      automatic int latency;
      automatic write_t w;
      automatic logic [15:0] half = ring_mask0 == 4'b1100 ? ring_wdata0[31:16] : ring_wdata0[15:0];
      writes++;
      if (ring0_enable0 && ring1_enable0) fail("both rings written at once");
      if (expected.size() == 0) begin
        fail($sformatf("ring write at core edge %0d with no captured sample", edge_now));
      end else begin
        w = expected.pop_front();
        latency = edge_now - w.capture_edge;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("sample captured at core edge %0d written %0d core cycles later (limit %0d)",
                         w.capture_edge, latency, LATENCY_LIMIT));
        if (ring1_enable0 != w.ring || ring_address0 != w.address || ring_mask0 != w.mask || half != w.data)
          fail($sformatf("write at core edge %0d: ring %0d address %0d mask %b data %h, expected ring %0d address %0d mask %b data %h",
                         edge_now, ring1_enable0, ring_address0, ring_mask0, half, w.ring, w.address, w.mask, w.data));
      end
    end
    // a sample still unwritten past the limit is a failure too
    if (expected.size() > 0 && edge_now - expected[0].capture_edge > LATENCY_LIMIT) begin
      fail($sformatf("sample captured at core edge %0d not written within %0d core cycles",
                     expected[0].capture_edge, LATENCY_LIMIT));
      void'(expected.pop_front());
    end
  end

  // AFE side: slots launched on the forwarded clock's rising edge, 36 to a frame, with idle slots,
  // gaps in valid, lines 5 and 22 disabled
  initial begin
    for (int line = 0; line < 32; line++) position[line] = 0;
    repeat (6) @(posedge clk_core);
    #1 rst_core_n = 1'b1; rst_q_n = 1'b1;
    line_enable = 32'hFFFF_FFFF & ~(32'h1 << 5) & ~(32'h1 << 22);
    repeat (8) @(posedge clk_core);
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int s = 0; s < 36; s++) begin
        @(posedge clk_q);
        #2;
        afe_frame = (s == 0);
        afe_valid = (s < 32) && ($urandom_range(0, 7) != 0);
        afe_data = $urandom;
      end
    end
    @(posedge clk_q) #2 afe_valid = 1'b0;
    repeat (12) @(posedge clk_core);
    if (expected.size() != 0) fail($sformatf("%0d captured samples never written", expected.size()));
    if (captures < 300) fail($sformatf("only %0d samples captured", captures));
    if (failures == 0)
      $display("intake ring latency: %0d samples written, worst %0d core cycles after capture (limit %0d): PASS",
               captures, worst_latency, LATENCY_LIMIT);
    else
      $display("intake ring latency: %0d failures: FAIL", failures);
    $finish;
  end
endmodule
