021: first pass from placement to GDS
=====================================

This run took the global placement of run 004 (58,409 cells at synthesis) through scan stitching,
placement repair, the clock trees, routing and fill to GDS, with the scripts in ``flow/`` as they stood
at the run, on 8 threads.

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

========  ===================  ===================  =======================
tree      after tree builder   after balancing      target
========  ===================  ===================  =======================
clk_core  5.29 (3.94 to 6.54)  7.47 (6.11 to 8.72)  3.5 insertion, 0.6 skew
clk_h     7.61 (6.68 to 8.70)  7.59 (6.65 to 8.67)  4.0 insertion, 0.6 skew
clk_q     5.79 (5.72 to 5.89)  7.59 (7.52 to 7.68)  4.0 insertion, 0.6 skew
hclk      1.96 (1.29 to 2.11)  1.96                 none
afe_clk   port 5.55            port 7.34            4.0
tone_clk  port 6.71            port 6.69            4.0
========  ===================  ===================  =======================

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

Under that overflow the router also began dropping the tree's wide-spacing rules a few clock nets per
round (``GRT-0273``) and repeated its rounds without end, and ORFS's incremental route after power
recovery stopped the stage, since it is called without ``-allow_congestion``::

  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``flow/route_pre.tcl`` now takes the non-default rules off before routing and gives every
``global_route`` call ``-allow_congestion`` where the configuration asks for it, and the router stops
after 5 rounds. The final global route then read::

  Total          3175063        835300           26.31%            16 / 15 / 10101

that is 10,101 of overflow (met1 2,679, met2 2,897, met3 1,520, met4 2,925, met5 80) at 26% average
use, all of it in the south band. Each global-route attempt spent 6.5 minutes in ``pin_access``.

Judged at global route, the run is not ready for detailed routing. It went on, capped at 20 rounds of
detailed routing and without antenna repair after it, only to give a first routed database and its DRC
count.

Antenna repair at global route (``repair_antennas -iterations 5 -ratio_margin 30``) was still running
after 16 minutes when this record was written. Detailed routing, fill, the GDS and the sign-off run
follow it, and their figures (DRC count, antennas, slack with extracted parasitics) are still to be
added here.

Figures
-------

==============================  ======================  ==========================================
item                            value                   note
==============================  ======================  ==========================================
setup WNS / TNS, after tree     -12.26 / -1,199 ns      slow corner, placement parasitics
hold WNS, after tree            -3.01 ns                both corners in one session
hold WNS, fast corner alone     -0.016 ns               same database
crossing arrivals (own check)   1.89 ns worst, ss       267 of 4,111 paths over 0.5 ns; ff 0.65 ns
global-route overflow           10,101                  south band under the symbol buffers
core area                       6,640,741 um2           3,059.46 x 2,170.56 um
==============================  ======================  ==========================================

Times on 8 threads: placement repair 21 min, clock tree with balancing and hold repair 6 min, global
route 12 min a try.

Next
----

The south channels need a placement fix (soft blockages or a lower density there) before another
route, and the next pass starts from the smaller netlist of run 006. Hold repair must run with the fast corner alone. The tree's depth (eight buffers of
``clkbuf_16``) and the spread between gated and free branches are what keep every insertion and skew
target out of reach, so the clock tree wants its own trunk before more balancing. The logic itself
misses the clock by 12 ns in the FFT multiplier, which no back-end step can recover.
