043: layout of the repaired scheduler, cut count and AHB request unit
=====================================================================

Run 043 lays out the RTL of commit b8f0135: the held-block rule with two blocks of margin and the
sweep of freed regions, cuts counted only when they drop a tone, and the second AHB request slot
(*RXFE specification*, Scheduler and context; *RXFE interface*, Where requests meet). The clock
structure and the flow are those of run 042 (phase gates for ``clk_h`` and ``clk_q``, no root delay
chain). It ran as ``make gds`` in a clean clone of b8f0135 with an empty build folder and an empty
``HOME``, at the pinned thread counts (8, then 12), from 19:30. For its first hour it shared the
machine with a second copy of the flow on commit f74ebe9, which was stopped at detailed routing.

The run had not reached its final database when the working session ended, so there is no sign-off
run, no own-check report and no hand-off from it. What it reached is below.

RTL and function
----------------

Synthesis gives 50,511 cells and 378,811 um2 of cells, with 7,536 flip-flops (79 more than
commit e0540d8: the 32 held flags of the line scan and the 47 bits of the waiting request slot) and
160 clock gates. On the RTL of b8f0135 with the bench of commit 59a827c:

=============================================  =====================================================
check                                          result
=============================================  =====================================================
``signoff run --only design,bench``            PASS, bench 16 of 16 items
same bench on the RTL of f74ebe9               FAIL, 11 of 16: ``backpressure`` (OVERRUNS 1 after
                                               stalls of 158 and 155 periods), ``deadline_take``
                                               (OVERRUNS 1), ``held_blocks`` (SYMBOLS_CUT 30 with
                                               31 transformed and 2 whole), ``reset_ahb`` (the
                                               write before an unseen ``hresetn`` pulse lost),
                                               ``ahb_reset`` (the ERROR-length assertion fires)
``signoff run --only mutants``                 PASS, 28 of 30, control 16 of 20 (survivors 23, 30,
                                               90, 98, 100, 107)
``signoff run --only coverage``                PASS, lines 99.05%, branches 98.21%
``make reset-4state`` with its bad input       PASS
clock generator, intake and FFT unit tests     PASS, each failing on its bad input
model tests                                    32 passed
``signoff run --early`` on the placement       PASS: constrained, sdc, exceptions, placement
=============================================  =====================================================

Layout
------

=============================  ==============================================================
stage                          result
=============================  ==============================================================
synthesis to placement         19:30 to 20:23 (placement 39 minutes, shared machine)
trees                          latest register 3.55 ns at ss after padding (run 042's second
                               pass: 3.70)
global route                   no overflow; setup -0.008 ns at ss after its repair
detailed route                 20:45 to 22:41, three passes (0 violations after 13 rounds,
                               then 691 and 78 antenna faults repaired and routed again), 0
                               violations
clock session                  no edit
delay-cell session             8 delay cells, 16 nets routed again
=============================  ==============================================================

The delay-cell session reads the clock arrivals on the detailed route's extracted wires at ss:
``clk_core`` registers 3.058 to 3.584 ns (median 3.259), ``clk_h`` 3.060 to 3.541 ns and ``clk_q``
3.168 to 3.341 ns. ``clk_core`` is 0.084 ns over its 3.5 ns bar before the later sessions, and its
spread is 0.526 ns (0.6 allowed).

The repair session read setup -0.084 ns at ss and 254 slew misses, buffered 102 SRAM inputs,
brought the misses to 107 with ``repair_design``, and found eight nets over 0.45 ns at a load (up to
1.228 ns on ``_27313_``), none with a load beyond the 500 um reach of its repeater chain. It then
printed nothing more for 14 minutes, as run 042's repair session had for 55, and the run was stopped.

The cause is the repeater chain on ``scan_mode``. The ninth slow net of the loop is
``scan_mode_buffered40698`` at 10.42 ns, with 49 of its 83 loads beyond 500 um (their centre 1,456
um from the driver). Its loads are the test enables of phase-gate copies all over the core, which
release 1.2's structure did not have. The chain steps 500 um towards the centre of the far loads,
and ``free_point`` moves a repeater that lands on an SRAM back to the SRAM's nearer edge, so each new
repeater stood where the last one did, with the same far loads, and the loop never ended. A stack
sample of the stopped session showed it in the Tcl interpreter, and sessions that load the
repair session's input database (``5_2_eco.odb`` with its extraction) showed:

=================================================  ==================================================
session                                            result
=================================================  ==================================================
the loop's slew test over all 69,492 nets          10 s, before and after ``repair_design``
probe of each slow net's far loads                 only ``scan_mode_buffered40698`` (49 far) and
                                                   three nets with one far load have loads beyond
                                                   500 um
chain builder split by quadrant, and stopped       the loop ends in 11 s with 33 repeaters (19 on
where a repeater gets no nearer to its loads       ``scan_mode``), but the ``scan_mode`` root net
                                                   keeps 32 antenna diodes up to 2,983 um away and
                                                   reads 6.59 ns at a load
the same, with far diodes carried along with the   the loop ends in 7 s; the root net keeps four
loads of their quadrant                            loads within 500 um at 0.855 ns, and the worst
                                                   other net of the chains reads 0.572 ns
=================================================  ==================================================

The chain builder in ``flow/eco_common.tcl`` now splits the far loads by quadrant round the driver,
carries far antenna diodes with the loads of their quadrant (or the largest group), and ends a
branch where a repeater gets no nearer to its loads. What it leaves over 0.5 ns (the buffer at the
``scan_mode`` pin drives four repeaters 500 um away at 0.855 ns) is for the sessions' later driver
sizing, which has not run on it. In the first version of the quadrant split, the diodes of the two
western quadrants stayed on the root net because Tcl read their keys (``00``, ``01``) as numbers.

With the new chain builder, the clock, delay-cell and repair sessions ran again in the run's clone
(``make`` of ``5_2_eco_repair.odb`` after ``git pull`` to commit 9185f72; the stages before them did
not rerun). The clock and delay-cell sessions gave the same edits as before. The repair session:

======================================  ===========================================================
step                                    result at ss
======================================  ===========================================================
before                                  setup -0.084 ns, 254 slew and 1 capacitance misses
``repair_design`` (two rounds)          107 slew misses; 103 SRAM inputs buffered in all
repeater chains                         19 repeaters on ``scan_mode``, 1 or 2 on each of ten other
                                        nets
``repair_design`` on the chains         21 slew and 1 capacitance misses
SRAM clock pad                          ``u_ring0``'s read slack from 0.022 to 0.230 ns
``repair_timing``                       setup +0.097 ns, hold +0.231 ns
edits                                   285 cells changed, 576 nets routed again
detailed route of the edits             836, 240, 74, then 72 violations in rounds 4 to 6, and still
                                        72 in round 7 when the run was stopped at the end of the
                                        working session (16 minutes into the route)
======================================  ===========================================================

So the repair session has no routed database yet. Why 72 violations stay in the route of this
session's edits was not looked at, and the router's violation report of this route was not read.

Not run
-------

Everything after the repair session's route: the hold, shift, setup, slew and last-edit sessions, the skew
ECO with its insertion bound, the hold sessions after it, fill, GDS, the own checks, the sign-off run
and ``make handoff``. The crossing-arrival reports of the hand-off are therefore not written for
this layout either.

Run 044 (*044: run 043's ECO sessions again, with their routes finished in sessions of their own*)
takes this run's databases on from the detailed route: it found why the routes of the ECO sessions
stood at their violations, and reached the GDS and the sign-off run.
