026: the frozen RTL routed, and a whole sign-off run on it
==========================================================

The machine was replaced after run 025, and every database went with it. This run rebuilt the block
from commit c32d826 (the RTL of 6619f1f, 50,643 cells) through placement and the clock trees with the
flow of run 025's variant ``s120``, now the default, and tried three global-routing capacities on the
same tree database. Variant ``gC`` went through detailed routing, fill and GDS with the flow of commit 070707c (the
stages up to the trees ran at c32d826, whose settings for them are the same), and through a whole
``signoff run signoff/rxfe.toml -D variant=gC --record`` with the sign-off configuration, SDC and
bench of commit f408c8f. Four more variants (``gD`` to ``gG``) tried the ECO of
``flow/eco.tcl`` on ``gC``'s routed database. Threads: placement and the trees on 8, global and
detailed routing on 7, the ECO trials on 8 to 10.

Placement and clock trees
-------------------------

Placement and the trees repeat run 025 at the same thread count: setup +0.930 ns and hold +0.075 ns
at ss after global placement (ideal clocks), 25.5 minutes. The delay cell at each tree's root is a
clkbuf_8 now (commit 43b8e01), which moved the divided trees 0.06 to 0.14 ns ahead of ``clk_core``.
From ``4_clock_arrivals.rpt`` after legalization (ss, placement parasitics)::

    clk_core  6924  4.137  4.253  4.461  0.324
    clk_h      363  4.054  4.197  4.320  0.266
    clk_q       25  3.951  4.117  4.184  0.233
    hclk       142  1.353  1.474  1.541  0.187
    afe_clk  port 4.011
    tone_clk port 4.417

Setup after the trees and repair was -0.025 ns, and hold repair in the fast-corner session inserted
83 buffers and left +0.050 ns. The densest 50 um bin then held 69.4% (13 bins over 60%).

Global routing
--------------

Run 025 routed globally without overflow at the stock 0.2 on met1 and met2, but its first
detailed-route round left 51,846 violations, half of them met1 shorts. Three capacities were tried
side by side on the same database (``GRT_LAYER_ADJUSTMENTS``, met1 to met5):

=======  ==========================  ========  ===============================  =============
variant  adjustments                 overflow  first detailed-route round       after 40
=======  ==========================  ========  ===============================  =============
gA       0.45 0.35 0.1 0.1 0.1       818       39,618 (12,747 met1 shorts)      stopped
gB       0.6 0.45 0.2 0.15 0.1       6,346     not run                          not run
gC       0.35 0.3 0.1 0.05 0.05      158       39,730                           31
=======  ==========================  ========  ===============================  =============

``gB`` was stopped at its first route. ``gA`` fell to 16,678 in three rounds and to 241 in 22, a
little behind ``gC``, and was stopped once ``gC`` had finished. The overflow of ``gA`` lay over the
east half of ``u_taps`` and channel A beside it (met4 608, vertical). Setup at ss after the
global-route repair of ``gC`` was -0.018 ns. ``gC``'s values are now the flow's (commit 070707c).

Detailed routing
----------------

``gC`` took 94 minutes on 7 threads: 40 rounds to 31 violations, then two rounds of antenna repair
(751 antenna faults and 2,002 diodes, then 85 and 480), each followed by the router again, which
ended at 134 violations. All 134 are on one net, ``u_sym0``'s ``rdata1[11]``. Its read data leaves
at the SRAM's north edge, and repair at global route put two buffers on it, one north of ``u_sym0``
and one in the stack channel south of it. Global routing then took the net straight down across the
SRAM, through gcells that it counted as free on met4, and the detailed router could only cross the
SRAM's obstructions on met1 to met3 (the white marks in the pictures). The same net makes every
routing, DRC and LVS fault that sign-off found.

.. image:: pictures/026-layout.png

*Routed layout of run 026 (variant ``gC``), from the flow's final report. Its routing demand is in
``pictures/026-routing-demand.png``.*

Sign-off
--------

``signoff run signoff/rxfe.toml -D variant=gC --record --out build/signoff/full26 -j 11``:
**SIGNOFF FAIL**. Eighteen checks pass (lock, design, size, structure, bench, equiv, coverage,
mutants, parasitics, corners, grid, placement, macros, exceptions, power, ir, rtl and goals), four
do not apply, and these do not:

==============  ==============================================================================
check           what failed
==============  ==============================================================================
slack           setup -0.279 ns at ss (2 endpoints, scheduler logic); hold -2.60 ns at ss and
                -1.05 ns at ff on ``scan_in`` to the first flops; shift removal -1.04 ns at ss
                (``hresetn``) and hold -0.335 ns at ss (``haddr``), -0.157 ns at ff (scan hops)
clocks          clock slew 280.5 ps at tt (706 of 7,460 clock pins over 150 ps); the divider
                flops hang on the ``clk_core`` port with no tree between
electrical      248 pins over the slew limit at ss, worst the reset bypass selects on
                ``scan_mode`` (2.29 ns)
sdc             the scan ports' functional budget, counted from the clock source (-3.947 ns)
gatesim         the final netlist fails every run at 18.9 ns on a short first ``afe_clk`` low
                phase (12.58 ns); the synthesized netlist fails ``deadline_take``
antenna         26 nets on met4 into SRAM inputs
routing, drc,   77 router violations, 168 DRC faults in five rules and one short with 317 wires
lvs             at ``u_sym0``'s inner met1, all on the net across ``u_sym0``
crossings,      only rows of ``signoff/pending`` under which nothing fails any more (unlisted
constrained,    crossings, the scan-hop bounds, the recovery on the divider clear, port skew
record          and the record); those rows are removed
==============  ==============================================================================

Port skew now passes in both modes. IR drop passes. The figures went to ``runs/signoff.csv``.
While the run was in its timing checks, ``constraints/rxfe_func.sdc`` held the scan-port change
below for about a minute before it was put back; the run's ``sdc`` check read the old file.

Two checks were run again on the same layout afterwards with the SDC of commit 83bd605, which counts
the scan ports' functional delays from the mean ``clk_core`` arrival (``--only sdc,slack``, folder
``build/signoff/sdc26``). Hold in ``func`` then reads -0.222 ns at ss (30 endpoints) and -0.157 ns at
ff (97 endpoints), on scan hops into SCD pins, and the ``sdc`` check still failed at a maximum a hair
under 0. With a maximum of 1 ps (the next commit) ``--only sdc`` passes, 23 of 23 items (folder
``build/signoff/sdc26b``).

Own checks
----------

On ``gC``'s final database with the flow's extracted parasitics (``make own-checks
CHECK_VARIANT=gC``; utilization on the floorplan of ``base``, the same floorplan):

=========================  =================================================================
check                      result
=========================  =================================================================
crossing arrivals          FAIL: 0.932 ns at ss (86 paths over 0.5 ns), 0.325 ns at ff
clock trees                FAIL at ss: ``clk_core`` 3.392 to 4.440 ns (skew 1.048 ns),
                           ``clk_h`` 3.652 to 4.200, ``clk_q`` 3.675 to 4.058, ``hclk`` skew
                           0.169 ns, ``afe_clk`` 3.708 ns (passes), ``tone_clk`` 4.005 ns;
                           every figure passes at ff
utilization                PASS, 47.93%
local density              FAIL, 69.8% in the densest bin, 16 bins over 60%
scan shift                 PASS, 7,456 of 7,456 scan flops on the chains
four-state reset           PASS, no unknown sample
=========================  =================================================================

The routed tree is not the tree that placement parasitics showed. About 700 ``clk_core`` flops
arrive at 3.4 to 3.6 ns and the rest at 3.9 to 4.2 ns, so skew and the crossing window miss at ss
by more than they did before routing, mostly at ``clk_core`` gates and ``u_intake`` flops that
capture from ``clk_q`` flops 0.5 to 0.9 ns later.

ECO trials
----------

``flow/eco.tcl`` reads the routed database with parasitics extracted beforehand, puts a delay cell
ahead of each clock gate whose enable comes from another core clock more than 0.45 ns after its
clock, and ahead of each leaf whose flops come 0.2 ns or more before their tree's median, each
within the room to the tree's latest flop, then routes again. In the first trial the extraction ran
in the ECO's own session and the router stopped at DRT-1010 on a wire at an SRAM pin, so it runs in
a session of its own now (``flow/eco_extract.tcl``). Variant ``gD`` took the gates and leaves (175
delay cells) and ``gE`` also routed the net across ``u_sym0`` again:

==========================  ==================  ==================
figure                      gC                  gE (ECO)
==========================  ==================  ==================
crossing window at ss       0.932 ns, 86 over   0.535 ns, 16 over
``clk_core`` skew at ss     1.048 ns            0.929 ns
router violations           134                 97
antenna nets                26                  12
==========================  ==================  ==================

The 16 crossings left are at the two ``clk_h`` gates ``_85226_``, whose flops had no room left
under their tree's latest arrival. The early ``clk_core`` flops were lifted only part of the way,
because the leaves that carry them also carry flops near the latest arrival. The incremental global
route took the net across ``u_sym0`` again, now partly on met5. ``gF`` repeated ``gE`` with no
global-routing capacity over the SRAMs on met1 to met4 for that route, and the net crossed on met5
instead, into the grid's straps (35 router violations, all on it); ``gF`` was stopped in its
antenna round. ``gG`` closed met5 over the SRAMs as well for the nets that the ECO routes again, and its route
came out exactly as ``gE``'s (97 violations, all on that net, 12 antenna nets), so the region
adjustments made no difference to the incremental route. The net needs its two buffers moved out to
a corner of ``u_sym0``, or a first global route that sees the SRAMs' met4 as taken.
None of these variants had a sign-off run. Run 027 records the ECO that routed clean, which is
part of ``make signoff`` from commit 9db945d.

Hand-off
--------

``make handoff FLOW_VARIANT=gC`` built every view from ``gC``'s final database. The Liberty views
agree with the flat block (684 of 684 figures within 50 ps at each corner) and the LEF abstract
passes its check. The scan description fails its check on chain 0: the lockup latch
``scan_lockup_0_1`` is clocked from the ``clk_core`` tree in the layout, where the stitching report
has it on the divider branch, since the divider flops now hang on the port.

What comes next
---------------

Route ``u_sym0``'s north read data round the SRAM (no capacity over the SRAMs below met5 from the
first global route, or the buffer placed beside the pins), repair setup and hold on the routed
database, buffer ``scan_mode``, give the divider flops a buffer of their own, shorten the clock
leaves for the slew limit, and balance the routed trees in the ECO stage of the flow.
