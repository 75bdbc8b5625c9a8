// Shift testbench for the scan chains of the rxfe netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PATTERN_BITS = 128;
  localparam int CHAINS = 8;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN_BITS;

  logic       clk_core = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire  [7:0] scan_out;

  rxfe dut (
    .clk_core   (clk_core),
    .rst_n      (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .afe_clk    (),
    .afe_frame  (1'b0),
    .afe_valid  (1'b0),
    .afe_data   (16'd0),
    .tone_clk   (),
    .tone_valid (),
    .tone_data  (),
    .tone_index (),
    .tone_line  (),
    .tone_first (),
    .tone_last  (),
    .tone_ready (1'b1),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      (13'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (),
    .hreadyout  (),
    .hresp      (),
    .irq        ()
  );

  // tester's shift clock, 20 MHz
  always #25 clk_core = ~clk_core;

`ifdef SCAN_SDF
  // the layout's delays, written by scripts/shift_sdf.tcl (scripts/scan_shift_sdf.sh)
  initial begin
    string sdf;
    if (!$value$plusargs("sdf=%s", sdf)) begin
      $fatal(1, "scan shift: no +sdf=FILE given");
    end
    $sdf_annotate(sdf, dut);
    $display("scan shift: delays from %s", sdf);
  end
`endif

  int length [CHAINS];
  bit pattern [CHAINS][CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = CHAIN_LENGTHS[32 * chain +: 32];
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $urandom_range(1);
      end
      first_mismatch[chain] = -1;
    end

    // Each bit is driven on a falling edge and taken at the next rising edge. scan_out is sampled just before
    // a rising edge, where it shows the bit driven one chain length of cycles earlier.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #24;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && length[chain] > 0 && checked[chain] < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ CHAIN_INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle - length[chain];
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < PATTERN_BITS || mismatches[chain] > 0) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, the first at pattern bit %0d: BROKEN", chain,
                 length[chain], mismatches[chain] + PATTERN_BITS - checked[chain], PATTERN_BITS,
                 first_mismatch[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits through: pass", chain, length[chain], PATTERN_BITS);
      end
    end
    $display("scan shift: %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
