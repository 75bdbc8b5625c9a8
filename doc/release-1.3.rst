RXFE release 1.3
================

Release 1.3 is a candidate, not a finished release: the sign-off command fails its layout on one
check, ``electrical`` (see Sign-off), so release 1.2 stays the last layout that the sign-off command
passed. The candidate hands the ``rxfe`` block to the chip with the layout of run 044 (*044: run 043's ECO
sessions again, with their routes finished in sessions of their own*), whose stages up to the
detailed route are run 043's (*043: layout of the repaired scheduler, cut count and AHB request
unit*): the layout with its sign-off verdict, its views, the crossing-arrival reports for the chip
top and the integration notes (*RXFE integration notes*). Once it passes it replaces release 1.2
(*RXFE release 1.2*), whose layout is run 040's. This record says what was run on it and what stays
open.

Against release 1.2:

- The RTL mends the held-block rule of the scheduler (no pattern of ``tone_ready`` overruns a
  block), counts a cut only when it drops a tone, and carries a core access that the ``hresetn``
  rule passes on through any access that follows it (*RXFE specification*, Scheduler and context;
  *RXFE interface*, Tone bus and Where requests meet). RTL of commit b8f0135.
- The clock structure is new: ``clk_h`` and ``clk_q`` are ``clk_core`` through phase gates, the
  dividers drive only the forwarded clocks, and the delay chain at the ``clk_core`` root is gone
  (*RXFE specification*, Clocks and resets).
- The ECO sessions on the routed database finish a route that leaves violations in a session of
  their own, and the skew ECO also brings late branches within the insertion bound.
- The crossing-arrival reports at ss and ff are among the views.

Commits
-------

==========================  =====================================================================
what                        commit
==========================  =====================================================================
RTL                         b8f0135
layout                      2489f10: the flow of run 044's ECO sessions, in run 043's clone after
                            ``git pull``; the stages up to the detailed route ran at b8f0135 in a
                            clean clone (run 043), and their inputs have the same content at
                            2489f10
views and runs of record    the commit that adds this record: ``make handoff`` and ``signoff run
                            --record`` in the workspace on run 044's files, with this record and
                            the README being written in the working tree
==========================  =====================================================================

Run 044 is not a rebuild from an empty clone of one commit: its stages up to the detailed route
ran in a clean clone of b8f0135, and the ECO sessions, fill and GDS in the same clone after it was
pulled to 2489f10. A rebuild of 2489f10 from an empty clone has not been run.

Sign-off
--------

================================================  =============================================
run                                               verdict
================================================  =============================================
``signoff run signoff/rxfe.toml --record`` in     **SIGNOFF FAIL**: 28 checks passing, ``lock``
the workspace on run 044's files (this record's   included; ``electrical`` fails; ``frozen``,
commit being written in the working tree)         ``rebuilt``, ``levels``, ``faults`` and
                                                  ``record`` not applicable; it wrote
                                                  ``runs/signoff.csv``
================================================  =============================================

``electrical`` fails on three pins, in both modes:

- ``tone_clk``: 1.605 ns of slew at ss, 1.097 ns at tt and 0.761 ns at ff (0.5 allowed). Its port
  buffer ``output174`` (``clkbuf_8``, 1.04 ns at its output at ss) stands at x 1,226 um, where
  global placement put it, 1,850 um from the pin on the east edge: the tree stage builds the
  forwarded clock's chain from its mux to that buffer's place (``flow/cts_trunk.tcl``), and no
  step moves the buffer to its pin. The own clock-tree check's ``tone_clk`` miss (4.469 ns) is the
  same wire.
- ``u_ring1.u_sram/dout1[13]``: 29.13 fF at ss and 28.84 fF at tt, against the 27.56 fF of the
  SRAM's view. The ECO sessions buffer SRAM inputs but not their outputs.

Figures of the layout (``runs/signoff.csv`` and the sign-off reports): setup slack +0.140 ns at
ss, hold slack +0.081 ns at ff in both modes (``u_intake.ring_wdata0[25]`` into
``u_intake.capture_data[6]``), +0.149 ns at tt and +0.365 ns at ss (``func``), static IR drop 1.17%
on VDD and 1.09% on VSS with each SRAM at 8 mW, power 167.56 mW at the workload at ss, 50,501 cells
synthesized, 678,460 um2 of cells, die 3,080.62 x 2,200.48 um (aspect 1.400), FFT throughput 231
cycles per line symbol, no line symbol missing, mutants 28 of 30 and 16 of 20 in control. LVS,
DRC (density not checked), antennas, netlist simulation (24 of 24) and the clock checks pass. SRAM
timing rests on the kit's typical-only views with a 10% derate, so every figure through an SRAM is
an estimate.

The project's own checks
------------------------

From ``make -k own-checks`` in the workspace on run 044's files:

==============================  ========  =======================================================
check                           verdict   figure
==============================  ========  =======================================================
crossing arrivals               PASS      0.447 ns at ss, 0.189 ns at ff (0.5 allowed), 4,232
                                          paths
clock trees                     FAIL      at ss, on ``tone_clk`` only: its pin at 4.469 ns (4.0
                                          allowed); ``clk_core`` 2.977 to 3.342 ns (skew 0.365),
                                          ``clk_h`` 3.073 to 3.434 ns (0.361), ``clk_q`` 3.092 to
                                          3.234 ns (0.142), ``afe_clk`` 2.920 ns; ff passes
utilization                     PASS      47.97% (48% +- 0.5)
local density                   FAIL      76.7% in the densest 50 um bin, 48 bins over 60% (our
                                          bar)
scan shift                      PASS      8 chains, 7,536 flops, 128 bits through each
four-state reset                PASS      no unknown sample
==============================  ========  =======================================================

The hand-off's own checks and reports, ``make handoff-views handoff-record`` and ``make -k
handoff-check handoff-timings handoff-shift-ss handoff-shift-ff`` in the workspace on run 044's
layout: LEF abstract PASS; timing views within 50 ps of the flat block on 684 of 684 figures at
ss, tt and ff; scan description equal to the stitching report on 8 of 8 chains. Reports: the TEQ
accumulator paths have +2.382 ns of setup slack at ss, the intake hops +9.788 and +8.542 ns; worst
hold on the crossings at ff +0.095 ns (``clk_core`` to ``clk_h``, ``u_sched.load_pilot_imag[11]``
into ``u_symsync.pilot_imag[11]``), +0.116 ns (``clk_h`` to ``clk_core``) and +0.121 ns (``clk_q``
to ``clk_core``). Shift with the layout's delays: PASS at ss and at ff, 8 of 8 chains with 128 bits each (``make
handoff-shift-ss handoff-shift-ff``). ``make handoff-check-bad`` and ``make handoff-shift-bad`` were
not run on this layout.

Views
-----

The small views are committed in ``handoff/`` (``make handoff-update``), and ``make
handoff-match`` holds the built ones to them. Against release 1.2 every view changed except
``rxfe_func.sdc``, and the two crossing-arrival reports are new:

============================================  =========  ================================================================
file                                              bytes  sha256
============================================  =========  ================================================================
``rxfe.lef``                                     29,105  4eae1892d9333b24658e423ac291e0f11dee95eac623752d12a638d7380eb9f8
``rxfe_ss_100C_1v60.lib``                       143,639  04de627ef896993b75a7bcad24fa9a3c581e2c99bbc75d86a0a2a7c0fa0d5ccb
``rxfe_tt_025C_1v80.lib``                       143,627  1bf125d2d7b10a328a1734505251ed68251d50808e21aa7e7dc7444ad99eca78
``rxfe_ff_n40C_1v95.lib``                       143,628  bee490c2b1b47f4b3775a3685aaba25fb7b158b9df73838a416dbc392f59a505
``rxfe_func.sdc``                                 3,264  79261bb78d214ba318633c3d0e889f453ffc61d90e6c23df0de6dd364d8d9665
``rxfe_shift.sdc``                                1,621  80536756407e4bc80feed42cae030465894c6de5a27fa4d35d00453fa1d1be61
``rxfe_scan.txt``                                 2,465  683a412dd3a404b85c33ea65f651743fbb146ada94b461b90e2a53f099fdd082
``rxfe_scan_chains.csv``                        719,283  3990e793e0ecea7aa442e46bd7a85a6c8f7a987909ebb6064e068b21e2fd02a5
``rxfe_crossing_arrivals_ss_100C_1v60.txt``     106,552  eb3a74dc7de4864ec0caf23e923b6d1e8ea1a80ba0cee208e87dd9eaed674d56
``rxfe_crossing_arrivals_ff_n40C_1v95.txt``     106,556  8d2af060970a5badfe5ef4119b0970ec5580fb06a77f8822f250e5ba1cc3cfb3
============================================  =========  ================================================================

The crossing-arrival reports list every ``clk_core`` to ``clk_h`` and ``clk_core`` to ``clk_q``
path in both directions, with each capture register's clock arrival and its launching registers'
earliest and latest arrivals, from the hand-off's own extraction of each corner: worst difference
0.449 ns at ss and 0.182 ns at ff, none over 0.5 ns. (The own crossing check reads 0.447 and 0.189
ns on the flow's final extraction.)

The large views, built by ``make handoff-views`` under ``build/handoff/release`` (``make
handoff-record``):

================================  ===========  ================================================================
file                                    bytes  sha256
================================  ===========  ================================================================
``rxfe.gds``                      220,844,134  446bd35133642d9b06a1dd36f16e95c5b444c1fc49293010d00c2d43c54a8863
``rxfe.v``                          8,566,187  e3e6180922e956cd4350cb5716adce6ca49342bea2eaa85f4ac960e379307dde
``rxfe.pg.v``                      12,917,481  63008f2c92643b3e0ef4144f7404bfda7115cc60ee6c849221e280c633843b46
``parasitics/ss_100C_1v60.spef``   89,567,108  422cca13c8c010055422a149a078a6eaaa983d999cbed79c3aa18bcd519f1f9a
``parasitics/tt_025C_1v80.spef``   88,262,271  77632fb5a651cc185533c3994ce0a87fe535abd64a802ee4d0c15f119a468f3e
``parasitics/ff_n40C_1v95.spef``   87,143,204  8cfe38cbba342a5e7e55cc5e8a75cecde7a5740f2fbb2f6813d78151ccb31dff
================================  ===========  ================================================================

The GDS carries the date of its build in its headers, and each SPEF file in its ``*DATE`` line, so
another build of the same layout gives other checksums for those four files.

Pending rows
------------

``signoff/pending`` holds two rows, both of the project's own checks:

``clock-trees``
    Insertion at ss to the ``tone_clk`` pin: 4.469 ns (4.0 allowed). Every register domain and
    ``afe_clk`` are within their bars (``clk_core`` 3.342 ns, 3.5 allowed; release 1.2: 4.75 ns).
    The cause on the ``tone_clk`` path has not been looked at.
``local-density``
    76.7% in the densest 50 um bin (60% is our bar), 48 bins over.

The row ``handoff-crossing-arrivals`` is closed by the two reports above.

What else is open
-----------------

- The netlist of synthesis (``1_2_yosys.v``) was written again during the sign-off run, about two
  minutes after it started, by a ``make`` target started in the workspace on the clone's build
  folder, whose stamps name the clone's paths: synthesis, floorplan and the first placement steps
  ran again from the same RTL before that target was stopped. The new synthesis gives the same
  50,511 cells and 378,811 um2 as run 043's; the final database, its GDS and its parasitics were not
  touched. Which of the two netlists the sign-off items that read it (``size`` and ``structure``
  before the rewrite; ``equiv`` around it) read is not known.
- The views are of the functional mode; no shift-mode views are written.
- The shift simulation with the layout's delays annotates every cell's delays but only the wires of
  the clock network, the scan path and the scan-enable and scan-mode nets, and leaves the SRAMs'
  delays out.
- A placement halo for the chip's cells round each instance, the spacing of the two instances, the
  chip's share of the static drop and its feed points on the ring are to be agreed with the chip.
