021: first pass from placement to GDS
=====================================

This run took the current netlist (58,409 cells at synthesis) from its global placement through scan
stitching, placement repair, the clock trees, routing and fill to GDS, with the scripts in ``flow/``
as they stood at the run, on 8 threads.

Scan and placement repair
-------------------------

::

  Scan flops by clock tree: clk_q 25 clk_core 7187 clk_h 363 hclk 101 divider 2
  Stitched 7678 scan flops into 8 chains with 4 lockup latches

Chains hold 959 or 960 flops. Chain 0 crosses from ``clk_q`` to ``clk_core``, and chain 7 from ``clk_core``
to ``clk_h``, to ``hclk`` and to the two divider flops, each through a ``dlxtn`` latch. The order is in
the flow's report ``scan_chains.txt``. Placement repair inserted 5,857 buffers in 3,503 nets and took
18 minutes.

``scan_en`` reached the routing with no buffer at all::

  [WARNING DRT-0120] Large net scan_en has 7836 pins which may impact routing performance.

``buffer_ports`` skips an input under case analysis, and repair leaves a constant net alone.
``flow/scan_stitch.tcl`` now buffers ``scan_en`` and ``scan_mode`` and lifts the case analysis of
``scan_en`` for the repair step. That change came after this run.

Clock trees
-----------

Mean arrivals at the flops, slow corner, placement parasitics, in ns:

==========  =================  ===============  ==========================
tree        after tree builder  after balancing  target
==========  =================  ===============  ==========================
clk_core    5.29 (3.94-6.54)   7.47 (6.11-8.72)  3.5 insertion, 0.6 skew
clk_h       7.61 (6.68-8.70)   7.59 (6.65-8.67)  4.0 insertion, 0.6 skew
clk_q       5.79 (5.72-5.89)   7.59 (7.52-7.68)  4.0 insertion, 0.6 skew
hclk        1.96 (1.29-2.11)   1.96             none
afe_clk     port 5.55          port 7.34         4.0
tone_clk    port 6.71          port 6.69         4.0
==========  =================  ===============  ==========================

The balancing puts the mean arrivals of the three synchronous trees within 0.15 ns of each other, but
the spread inside ``clk_core`` (2.6 ns) and ``clk_h`` (2.0 ns) leaves crossing pairs well outside the
0.5 ns window, and every insertion target is missed by 2.7 to 4 ns.

Hold repair at both corners inserted 3,155 buffers and stopped at -3.01 ns on the tone bus outputs::

  [INFO RSZ-0046] Found 1799 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With only the fast corner loaded, the same database reads a hold WNS of -0.016 ns, and the tone outputs
have +1.28 ns. In a session with both corners the forwarded and divided clocks take the slow corner's
latency up to the divider, so hold repair worked on misses that sign-off, one corner at a time, does
not see. The hold repair has to move to a session with the fast corner alone.

Global routing
--------------

With adjustments of 0.45 and 0.35 on met1 and met2, the total overflow was 64,000 after 5 rounds and
33,500 after 10, so that route was stopped. With 0.2 on met1 and met2 and 0.1 above, it fell to 12,500
after 5 rounds and then stayed near 8,500. All of it lies in the south band under the symbol-buffer
column and the south end of channel A (x 1,000 to 2,000 um, y 0 to 500 um), where the placer filled the
60 um channel below the SRAMs with logic.
