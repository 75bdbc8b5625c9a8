020: first scan chains and clock tree
=====================================

We took the global placement of run 003 (about 93,600 cells with taps left out) through scan
stitching, placement repair and the clock tree, to try the back-end scripts before the placement of
run 004 was ready. Its synthesized netlist had been replaced in the meantime, so the run was stopped
after the tree, and the pass to GDS (run 021) was made on the placement of run 004.

Scan chains
-----------

``flow/scan_stitch.tcl`` runs before placement repair. It sorts the 8,036 scan flops by clock tree, walks
each tree along 60 um wide vertical strips, and cuts the walk into 8 chains of 1,004 or 1,005 flops::

  Scan flops by clock tree: clk_q 25 clk_core 7562 clk_h 346 hclk 101 divider 2
  Stitched 8036 scan flops into 8 chains with 4 lockup latches

Placement repair then took 21 minutes, most of it in ``repair_design`` on the long chain and enable nets::

  [INFO RSZ-0034] Found 3814 slew violations.
  [INFO RSZ-0038] Inserted 3925 buffers in 2481 nets.

Clock tree
----------

The stock tree builder hung the divider flops at the leaves of the ``clk_core`` register tree and moved
both bypass muxes to the middle of their trees, 800 um and 1,300 um from the dividers. One ``clk_h``
path read::

   0.44    6.67 ^ clkbuf_leaf_137_clk_core_regs/X (sky130_fd_sc_hd__clkbuf_16)
   3.60   10.27 ^ u_clkgen.divide_h$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   1.61   11.89 ^ u_clkgen.u_mux_h.u_cell/X (sky130_fd_sc_hd__mux2_4)

``flow/cts_post.tcl`` now takes the dividers off the tree onto their own buffers fed from the port,
puts the muxes back beside the dividers, and adds delay cells at the roots until the divided trees
and ``clk_core`` land within 0.2 ns of each other. The tree builder also adds chains of delay buffers
(``delaybuf_*``) to match its register tree to the tree of clock gates and SRAMs, and its register tree
is eight buffers deep. Larger clusters (40 sinks, 100 um) without the insertion-delay matching gave
nearly the same arrivals, so the stock settings stayed.

Mean arrivals at the flops, slow corner, in ns:

========  ================  ==============  ===============  =======================
tree      first tree        dividers moved  after balancing  target
========  ================  ==============  ===============  =======================
clk_core  6.59 (see below)  5.68            6.05             3.5 insertion, 0.6 skew
clk_h     10.33             6.31            6.28             4.0 insertion
clk_q     8.88              4.61            6.32             4.0 insertion
========  ================  ==============  ===============  =======================

The first column counted some ``clk_h`` flops under ``clk_core``, because ``all_registers -clock``
also lists the registers of generated clocks. The script now keeps only arrivals tagged with the clock
named. The spread within ``clk_core`` stayed at 2.4 ns in every try.

Timing
------

Before repair the tree gave a setup WNS of -10.84 ns (TNS -5,546 ns, 1,485 endpoints) and a hold WNS
of -4.34 ns (TNS -822 ns). The worst setup paths run through the FFT multiplier, 24.7 ns of logic
against a 12.58 ns period, which the placement reports of runs 003 and 004 already show at -12.99 ns. Setup repair made
0.7 ns in its first 50 moves and would have taken hours, so the flow now repairs hold only after the
tree, and skips the repair pass at global route, until the logic meets the clock at placement.

Not checked
-----------

No route was made on this placement. Arrivals are at the slow corner from placement parasitics only.
