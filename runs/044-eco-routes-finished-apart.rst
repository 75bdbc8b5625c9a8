044: run 043's ECO sessions again, with their routes finished in sessions of their own
=======================================================================================

Run 044 takes run 043's layout (RTL of commit b8f0135, ``make gds`` in a clean clone of it) on from
its detailed route. The stages up to and including the detailed route are run 043's and did not run
again: their inputs at the head of ``main`` have the same content as at b8f0135 (the flow's stamps
are digests of content, and ``make`` found them current). The ECO sessions, from the clock session
on, ran again in run 043's clone after ``git pull`` to the commits named below, at the pinned 12
threads, with an empty ``HOME``.

Why the routes of run 043's ECO sessions did not end
----------------------------------------------------

The router's report of the repair session's route in run 043 (round 5) lists 72 violations, 56 shorts
and 16 spacing faults on met1 to met4, all in one area east of ``u_taps`` (x 904 to 1,029 um, y 613 to
672 um). 29 of them are at the two inputs of one ``nand2_1`` (``_83760_``), to which the repair had
moved an upsized ``a21oi_2`` (``_83761_``); the others are between wires of nets that the session
routed again and of nets beside them. Global routing of the session's edits had one overflow, on
met3. The delay-cell session before it had already ended its route at 10 violations after 40 rounds,
the same 10 from round 3 on, and the flow had gone on with them: shorts at the input pins of two of the
new ``clkbuf_1`` delay cells (``_84845__clone_9_eco_delay``, ``clk_h_tree_leaf_21_eco_delay``) with
met1 wires that cross them. The repair session's route had cleared those 10.

Trials in the clone, each the delay-cell session again from ``5_2_eco_clock.odb``:

==========================================================  ==========================================
change to the ECO route (``flow/eco_common.tcl``)           delay-cell session's route
==========================================================  ==========================================
one free site on each side of every changed cell in the     the same 10 violations at the same points
legalization (commit 50f753e), rounds capped at 10, then    after the first route and after each of
the wires of the nets at the violations taken up and        two more, with 30 nets taken up
routed again, twice
as above, and the changed cells within 3 um of a            the two delay cells moved (to y 399.84 and
violation moved two rows up before the next route           1,433.44 um), and still the same 10
(commits 278f90c and debb538)                               violations at the old points
the database written with its violations and routed in a    0 violations after the first route of the
session of its own (``flow/eco_reroute.tcl``, commit        new session (10 rounds)
ba267b6)
==========================================================  ==========================================

So within one session the router kept violations that no longer matched the cells' placement, while
a session that read the written database cleared them. The flow keeps the free site round changed
cells and the cap of 10 rounds, and a route that leaves violations now writes its database and ends
in a session of its own that routes it again, up to three routes with the wires at the violations
taken up between them, and stops the flow on any violation left. The two-row move was taken out again
(commit ba267b6).

ECO sessions
------------

=============================  ================================================================
session                        result
=============================  ================================================================
clock                          no edit
delay cells                    8 delay cells, 16 nets routed again; one pin without an access
                               point (``_55404_/B``, its net's wires taken up); 10 violations
                               after 10 rounds, 0 after the first route of the session of its
                               own
repair                         as in run 043 up to its edits (setup -0.084 to +0.097 ns at ss,
                               21 slew and 1 capacitance misses left, 285 cells changed, 576
                               nets routed again); 27 violations after 10 rounds (72 in run
                               043), 0 after the first route of the session of its own
hold (ff)                      hold -0.032 to +0.081 ns, 107 cells changed, 0 violations
shift (ss and ff)              shift hold -1.078 to +0.081 ns, 32 cells changed, 0 violations
setup                          setup -0.217 to +0.128 ns at ss, slew misses 117 to 70, 61 cells
                               changed, 0 violations after 10 rounds (75 after the 9th)
setup antenna                  79, 3 and 1 antenna faults repaired in three rounds, 0 violations
                               after each route; 0 net and 0 pin violations left
slew                           slew misses 57 to 12 at ss after the drivers and repeaters, setup
                               +0.140 ns, 44 cells changed, 0 violations
slew antenna                   10 antenna faults repaired, 0 left, 0 violations
final                          no edit (setup +0.140 ns, 13 slew and 1 capacitance misses by
                               the session's own estimate)
skew                           66 clock edits (padding cells made smaller or taken out on the
                               ``clk_core`` branches over the 3.40 ns bound), 41 cells changed,
                               0 violations
hold after the skew ECO (ff)   hold +0.020 to +0.081 ns, 14 cells changed, 0 violations; the
                               second hold session changed nothing (+0.073 ns read on its
                               extraction)
=============================  ================================================================

The skew session stopped three times before its edits, each time on a fault of its own script in the
step that brings late branches within the insertion bound, a step that no run had reached before
(runs 042 and 043 stopped earlier): a scalar set under the name of an array (commit a257bc8), a walk
up a late branch that called a method on the missing buffer pin of a clock mux (457f183), and a
walk down to a branch's gate that did the same at a register (2489f10). After the third mend a
trial of its plan alone (``ECO_SKEW_PLAN_ONLY``) ran to its end with 66 clock edits and no branch
without a cause, and the flow went on.

=============================  ================================================================
session                        result
=============================  ================================================================
shift after the skew ECO       shift hold +0.060 to +0.081 ns, 4 cells changed, 0 violations
last slew                      diodes taken off two nets, four drivers upsized, 7 repeaters on
                               three nets; 3 slew and 1 capacitance misses left by the session's
                               own estimate at ss; 11 cells changed, 0 violations
antenna sessions after it      0 net and 0 pin violations
fill, final report, GDS        06:27 to 06:31
=============================  ================================================================

The last start of the flow that ran through to the GDS was at 02:52 (the delay-cell session had
started three times before it, with the earlier versions of the ECO route), and the skew session ran
three times before its edits went through, with a ``make gds`` started again after each mend; the
GDS was written at 06:31.

A fault of the workspace
------------------------

While the sign-off run was under way, ``make picture-gds`` was started in the workspace with its
``build`` folder linked to the clone's. The flow's stamps there name the clone's paths, so make found
every stage stale and ran synthesis, the floorplan and the first placement steps again in the
clone's results folder, from 06:31 to 06:36, before it was stopped. The final database, the GDS and
the parasitics were not touched. The new synthesis gives the same 50,511 cells and 378,811 um2 as
run 043's. The sign-off items that read the synthesized netlist ran before (``size``, 06:31;
``structure``, 06:32) or about the time (``equiv``, 06:33) it was written again, so which of the two
netlists ``equiv`` read is not known. The picture was then drawn with ``flow/gds_picture.py``
directly.

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full -j 8`` in the workspace with its
``build`` folder linked to the clone's, from 06:31 to 07:24: **SIGNOFF FAIL**, 28 checks passing
(``lock`` included), ``electrical`` failing. It wrote ``runs/signoff.csv``. ``electrical`` fails on
``tone_clk`` (1.605 ns of slew at ss, 1.097 at tt, 0.761 at ff; 0.5 allowed) and its port buffer
``output174`` (1.04 ns at ss), and on ``u_ring1.u_sram/dout1[13]`` (29.13 fF at ss, 27.56 allowed),
in both modes. ``output174`` stands at x 1,226 um, 1,850 um from the ``tone_clk`` pin, where global
placement put it; the tree stage's chain for the forwarded clock runs from its mux to that place.
Figures: setup +0.140 ns at ss, hold +0.081 ns at ff, 50,501 cells, 678,460 um2 of cells, 167.56
mW, IR drop 1.17% and 1.09%, LVS and DRC clean, mutants 28 of 30 and 16 of 20 in control. Excerpts
are in ``runs/excerpts/044-signoff.txt``.

Own checks and hand-off
-----------------------

``make -k own-checks`` in the workspace on the same files: crossing arrivals PASS (0.447 ns at ss,
0.189 ns at ff, 4,232 paths), clock trees FAIL at ss on the ``tone_clk`` pin alone (4.469 ns, 4.0
allowed; ``clk_core`` 2.977 to 3.342 ns, ``clk_h`` 3.073 to 3.434 ns, ``clk_q`` 3.092 to 3.234 ns,
``afe_clk`` 2.920 ns; ff passes), utilization PASS (47.97%), local density FAIL (76.7%, 48 bins over
60%), scan shift PASS (8 chains, 7,536 flops), four-state reset PASS.

``make handoff-views handoff-record``, ``make -k handoff-check handoff-timings handoff-shift-ss
handoff-shift-ff``, ``make handoff-update`` and ``make handoff-match``: LEF abstract PASS, 684 of 684
timing-view figures within 50 ps of the flat block at each corner, scan description 8 of 8 chains,
crossing-arrival reports at ss (0.449 ns) and ff (0.182 ns), TEQ accumulator +2.382 ns, intake hops
+9.788 and +8.542 ns, crossing hold at ff +0.095, +0.116 and +0.121 ns, shift with the layout's
delays PASS at ss and ff, and every committed view equal to the built one after the update.

Not run: a rebuild from an empty clone, ``make handoff-check-bad``, ``make handoff-shift-bad``,
``make own-checks-bad``, the routing-demand picture, and any look at the cause of the ``tone_clk``
placement beyond the above.
