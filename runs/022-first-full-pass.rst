022: first full pass to GDS and sign-off
=======================================

This run took the RTL of commit ab11e20 (three lanes, before RTL freeze) from synthesis to GDS with
the flow as it stood at commit 9fa9a7e, on 8 threads, and then ran the whole sign-off command in both
modes at ss, tt and ff from a checkout of commit a99ae8a with the ``[[allow]]`` entries of 7bee3ee. Global placement is that of run 007's flow, repeated because the floorplan scripts
had changed since (setup +0.81 ns there).

Scan and placement repair
-------------------------

::

  Scan flops by clock tree: clk_q 25 clk_core 6828 clk_h 363 hclk 101 divider 2
  Stitched 7319 scan flops into 8 chains with 4 lockup latches
  [INFO RSZ-0034] Found 1899 slew violations.
  [INFO RSZ-0039] Resized 1542 instances.
  [INFO RSZ-0038] Inserted 3267 buffers in 1322 nets.

Placement repair took 7 minutes.

Clock trees and hold
--------------------

Mean arrivals at the flops at ss with placement parasitics, in ns (least, mean, most)::

  after the tree builder   clk_core 4.05 5.28 5.77   clk_h 7.95 8.34 9.43   clk_q 5.83 5.89 6.06
  after balancing          clk_core 6.96 8.19 8.68   clk_h 7.92 8.31 9.41   clk_q 8.24 8.29 8.46
  at global route          clk_core 6.86 8.04 8.62   clk_h 7.81 8.42 9.75   clk_q 8.12 8.18 8.39

The tree builder sees ``clk_core`` reach the bypass muxes and treats ``clk_h`` and ``clk_q`` as
branches of it, so it delayed the divided sinks to ``clk_core``'s latency, and each mux then drove the
long wire to its tree with a 2.1 ns slew. Our balancing then had to raise ``clk_core`` to 8.2 ns. Every
insertion target (3.5 and 4.0 ns) is missed by about 4 ns, the spread inside ``clk_core`` (1.7 ns) and
``clk_h`` (1.5 ns) is over the 0.6 ns skew target, and crossing pairs fall outside the 0.5 ns window.

Hold was repaired in a session with the fast corner alone::

  [INFO RSZ-0046] Found 1478 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1365 hold buffers.

Timed afresh with one corner loaded (placement parasitics), hold is +0.050 ns at ff and +0.07 ns at
ss. Setup at ss is -0.77 ns, on two kinds of path: the enable of clock gate ``_84751_`` from
``u_sched.event_select``, which arrives 10.4 ns after a flop clocked 8.5 ns into the tree at a gate
clocked at 6.2 ns, and SRAM reads (``u_ring0`` into ``u_teq.ring_word``, -0.74 ns, and into
``u_sched.copy_word``, -0.68 ns).

Before the scan data pins were taken out of the functional mode, a chain that hops from ``clk_h`` to
``hclk`` through lockup latch ``scan_lockup_7_2`` read as a 10.66 ns setup miss at ss, because OpenSTA
keeps the checks at ``SCD`` with ``scan_en`` held at 0. The functional SDC now cuts those pins, and the
shift mode times them.

Global routing
--------------

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1           1003828        198481           19.77%             3 /  1 / 106
  met2            845717        186979           22.11%             1 /  4 / 639
  met3            722947         97592           13.50%             3 /  1 / 173
  met4            455503         60675           13.32%             1 /  3 / 852
  met5             82854          5494            6.63%             1 /  1 /  6
  Total          3110849        549221           17.66%             9 / 10 / 1776

Rip-up took the overflow from 20,760 (run 008, none) to 1,776. Of the 1,643 units in the congestion
report, 908 lie on gcells with no capacity at all, along the edges of channel A where it meets the SRAM
columns (x near 840 to 880 um and 1,260 to 1,290 um) and over ``u_taps`` and ``u_state`` (x 200 to 400
um, y 200 to 600 um). Antenna repair at global route inserted 954 jumpers and 1,738 diodes, and then
spent over 25 minutes in the incremental reroute's search of congested nets
(``FastRouteCore::getCongestionNets``), so that route was stopped. Global routing was repeated without
antenna repair; antennas are left for an ECO.

Detailed routing
----------------

A first detailed route capped at 30 rounds took about 18 minutes a round::

  round 0   [INFO DRT-0199]   Number of violations = 62851.
  round 1   [INFO DRT-0199]   Number of violations = 42895.

Three quarters of them are met1 shorts (24,253 after round 1), in the packed logic of channel A. At
that pace 30 rounds would not have ended within the session, so that route was stopped and the GDS below
comes from a route stopped after four rounds (0 to 3), on 8 threads::

  round 2   [INFO DRT-0199]   Number of violations = 39790.
  round 3   [INFO DRT-0199]   Number of violations = 14936.
  Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
  Metal Spacing        0   2657      0    935      0    221      0    130      0    178
  Short                0   6774      2   2360      0   1137      1    466      5     36

A second route capped at eight rounds was started beside it on 7 threads and stopped in its fifth
round, to leave the machine to the sign-off run. Fill, the final report and the GDS followed::

  Design area 3375943 um^2 51% utilization.

Sign-off's reading of the netlist then stopped in Yosys, because 13 nets from our own clock cells and
lockup latches had their instance's name. ``flow/net_names.tcl`` renamed them on the routed database
(names only), and the scripts now name those nets apart. The pictures are
``runs/pictures/022-layout.png`` (cells) and ``runs/pictures/022-routing-demand.png``.

Sign-off
--------

``signoff run signoff/rxfe.toml`` (version 1.6d), in the order the checks ended::

  PASS  lock, design, size, bench (12 of 12), structure, coverage, equiv, gatesim (16 of 16),
        grid, mutants, parasitics, corners, macros, power, placement, exceptions, ir, rtl
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 129 crossings with no [[crossing]] entry
  FAIL  antenna      0 of 1 items passed
        fail nets: 807 nets break an antenna rule
  FAIL  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 1858 pins over; worst _84879_/GATE 5.753 ns (at most 0.5)
  FAIL  slack        36 of 48 items passed
        fail setup/func/ss_100C_1v60: -2.1316 ns, u_sched.event_select[1]$_SDFF_PP0_/Q to _84751_/GATE;
             72 of 9170 endpoints miss, by 32.12 ns in all
        fail hold/func/ff_n40C_1v95: -0.11228 ns, u_symsync.snap_status[28]$_DFFE_PP_/Q to
             u_sched.writeback_state[4]$_DFF_PN0_/D; 13 of 9119 endpoints miss
        fail recovery/func/ss_100C_1v60: -0.32809 ns, u_clkgen.u_reset_core.release_n to
             u_clkgen.divide_q/RESET_B
        fail removal/shift/ss_100C_1v60: -12.467 ns, rst_n to u_clkgen.u_reset_q.first_stage/RESET_B
        fail hold/shift/ss_100C_1v60: -12.363 ns, afe_data[5] to u_intake.capture_data[5]/D
  FAIL  constrained  18 of 19 items passed
        fail crossings/func: clk_h to hclk: no bound on the paths to u_ahb.request_wdata[22]$_DFFE_PP_/SCD
  FAIL  clocks       11 of 19 items passed
        fail port_skew/func/ss_100C_1v60/clk_core: 7.2881 ns (at most 0.5), u_clkgen.divide_q$_DFF_PN0_/CLK
        fail slew/func/tt_025C_1v80: 627.09 ps (at most 150), u_intake.capture_data[13]$_DFF_P_/CLK
        fail port_skew/shift/ss_100C_1v60/clk_core: 12.021 ns (at most 1.5)
  FAIL  sdc          22 of 23 items passed
        fail output_delay/func: scan_out[0] ... no [[timing.port]] gives output_ns

Static IR drop and the supply grid pass (1.20% on VDD and 1.15% on VSS at ss, fed from the six met5 pin
shapes of each rail, with each SRAM counted at 8 mW, so an estimate). The setup miss is the clock-gate enable seen after the tree;
the recovery miss is the dividers' asynchronous clear, which the frozen RTL no longer has; the shift
misses come from the clock insertion (tester budgets count from the mean ``clk_core`` arrival, 8.5 ns,
while the ``clk_q`` sinks sit behind the bypass mux and the balancing delay cells, at up to 20.5 ns).
The port skew in ``func`` is the divider flop that ends chain 7 and so drives ``scan_out[7]`` from the
0.5 ns divider branch. The false path on the scan data pins took away the bound of the two scan hops
that cross to and from ``hclk``, which ``constrained`` reports. The routing, DRC and LVS checks had not
ended when this record was written (see below).

The router's own check of the layout and the comparison with the RTL came last::

  FAIL  routing      4 of 24 items passed, 1986 s
        fail rules/Metal_Spacing/met1: 2584 in .../routing/violations.txt
        (13,769 in all: 5,992 met1 shorts, 2,289 met2, 999 met3, 419 met4, 27 met5, 4,001 spacing,
        39 cut, 3 minimum hole)
  PASS  rtl          6 of 6 items passed, 1992 s

LVS (Magic extraction, 47 minutes into the run) found the shorts that the unfinished route left, and
wires touching the SRAMs' inner met1 where the router reached their side pins::

  FAIL  lvs          9 of 11 items passed, 2845 s
        fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 2096 faults at the macro's edge: a wire touches
             its inner met1 at (722.89, 234.38) ...
        fail shorts: 527 shorts: VDD [_41941_/VPB (902.29, 1048.56)] with VSS ...

The kit's KLayout deck took 72 minutes::

  FAIL  drc          3 of 21 items passed, 4346 s
        fail rule/m1.2: 1871 of 'm1.2 : min. m1 spacing : 0.14um'
        fail rule/m2.2: 875 of 'm2.2 : min. m2 spacing : 0.14um'
        fail rule/m3.2: 173 of 'm3.2 : min. m3 spacing : 0.3um'
        (and ct.2, m1.1, m1.7, m2.1, m2.7, m3.1, m3.7, m4.1, m4.2, m4.7, m5.2, via.2, via2.2,
        via4.1_b and via4.2)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for rxfe: run once with --record, and commit it
  SIGNOFF FAIL rxfe (not signed off): 19 passed; failed: crossings, routing, antenna, drc, lvs, slack,
  clocks, electrical, sdc, constrained, record; not applicable: frozen, rebuilt, levels, faults

The run reported 163.9 mW at the workload (SRAMs at 8 mW each, an estimate). It was made without
``--record``, so ``record`` fails until the next full run writes its row.

Own checks on the final database with the flow's extracted parasitics (``make own-checks``)::

  crossing arrivals: FAIL (ss: 4109 paths, worst launch to capture difference 2.094 ns, 3610 over 0.5 ns;
                           ff: worst 0.669 ns, 2472 over 0.5 ns)
  clock trees: FAIL (ss: FAIL, 8 over the limits; ff: FAIL, 2 over the limits)
  utilization 47.85%, target 48% +- 0.5: PASS
  scan shift: PASS (chains of 914 and 915 flops, 128 bits through each)
  reset 4-state: 0 unknown samples: PASS

Each of them failed on its bad input (``make own-checks-bad``) on this database: one ``clk_h`` leaf
behind six delay cells (crossing arrivals 7.107 ns apart, the clock trees over their limits), 4,765
extra cells (utilization 49.85%), the reset synchronizers' scan bypass tied off (every chain BROKEN),
and ``tone_first`` without its reset.

Figures
-------

=====================================  ==========================  =============================
figure                                 value                       where
=====================================  ==========================  =============================
setup WNS / TNS, ``func``, ss          -2.13 / -32.1 ns            sign-off
hold WNS, ``func``, ff                 -0.112 ns, 13 endpoints     sign-off
insertion at ss, ``clk_core``          8.40 ns                     own clock-tree check
skew at ss, ``clk_core`` / ``clk_h``   2.00 / 2.08 ns              own clock-tree check
crossing arrivals, ss / ff             2.094 / 0.669 ns apart      own crossing report
global-route overflow                  1,776                       flow
detailed-route violations              14,936 after 4 rounds       flow
antenna violations                     807 nets                    sign-off
slew over the limit at ss              1,858 pins                  sign-off
design area, utilization               3,375,943 um2, 51%          flow final report
=====================================  ==========================  =============================

Times on 8 threads: global placement 43 minutes, placement repair 7, clock trees 4, hold repair 1,
global routing 8 without antenna repair, detailed routing 87 for four rounds, fill and GDS 4. The
sign-off run took over 17 minutes before its layout checks.

Next
----

In order of what they cost:

1. Clock trees. The divided trees must be built apart from ``clk_core`` (the tree builder's delay
   buffers made up 2.5 ns of ``clk_h``), and ``clk_core`` needs its own trunk to come near 3.5 ns with a
   spread under 0.6 ns. A drive buffer beside each bypass mux, tried on this run's placement, took all
   three balanced trees from about 8.2 to 7.1 ns and is now in the flow. Removing the tree builder's
   delay buffers from the divided trees took ``clk_h`` to 5.8 ns but widened its spread from 1.5 to
   2.4 ns, because some of them balance gated branches, so that step was not kept.
2. Routing. The met1 shorts in channel A and the overflow at the SRAM edges of channel A call for lower
   local density there (the hold and repair buffers added 4,632 cells after placement) and for keeping
   logic out of the gcells at the SRAM side pins.
3. Setup at ss: the clock-gate enables launched deep in the tree, and the SRAM read paths.
4. Antennas, by ECO once the route is clean.
