040: the last slew session with diodes taken off, signed off
=============================================================

Commit 13ce3cb changes the last slew session (``flow/eco_slew_last.tcl``) after run 039: each net over
0.48 ns at ss loses its antenna diodes before the session's first global routing command and gets its
repeaters; the antenna session after it puts diodes back where the new wires need them.

``make signoff`` in run 038's clone after ``git pull`` to commit 13ce3cb (empty ``HOME``, 12 threads
from detailed routing on), 31 minutes: the stages whose inputs' content changed reran (the last slew
session, its antenna pass, fill, GDS), then the own checks and the sign-off run. Every database up to
the post-skew hold sessions is run 038's, built by ``make signoff`` from a clean checkout of commit
5c0bcf5; the commits since change only this session, documents and run records. A clone of commit
13ce3cb built from empty has not been run.

The session (log ``5_2_eco_slew_last.log``): ``net43317`` (0.513 ns, 1 diode) and ``net43332``
(0.503 ns, 2 diodes) lost their diodes; sizing found no driver to change; one buf_8 repeater on
``net43317`` (farthest load 590 um once its diode was off) and two on ``net43332`` (859 um); 3 cells
changed, 5 nets routed again, 0 routing violations, and the antenna pass ended with 0 antenna
violations. Setup +0.149 ns and no slew miss by the session's estimate.

Own checks
----------

- crossing arrivals PASS: 0.470 ns at ss, 0.201 ns at ff;
- clock trees FAIL at ss on insertion: ``clk_core`` 4.178 to 4.747 ns, skew 0.569 ns; ``clk_h`` 4.470
  to 4.961 ns, skew 0.491 ns; ``clk_q`` 4.377 to 4.498 ns, skew 0.121 ns; ``afe_clk`` 4.176,
  ``tone_clk`` 4.221 ns; ``hclk`` skew 0.233 ns. PASS at ff;
- utilization 47.93% PASS; local density 71.4% FAIL (36 bins over 60%, densest at x 2,170 um, y
  1,472 um in channel B);
- scan shift PASS (7,457 scan flops on 8 chains); four-state reset PASS.

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full -j 8`` inside ``make signoff``:
**SIGNOFF PASS**, 28 checks passing (``lock`` not applicable in a clone outside the workspace). In the
workspace, with ``build`` linked to the clone's build folder, ``signoff run signoff/rxfe.toml --record
--out build/signoff/rec040 -j 6`` on the same files gave **SIGNOFF PASS**, 29 checks passing with the
lock compared, and wrote ``runs/signoff.csv`` (excerpts of both runs in ``excerpts/040-signoff.txt``).

- setup +0.148 ns at ss (``u_sym2`` read port into ``u_tone.capture[10]``), +2.618 ns at tt;
- hold +0.066 ns at ff in both modes (``u_teq.shadow_tap[0][29]`` into ``u_teq.tap[1][13]``; run
  036: +0.017 ns), +0.137 ns at tt, +0.206 ns at ss; shift-mode hold +0.364 ns at ss;
- electrical: no pin over a limit at any corner (worst signal slew at ss on SRAM address pins, 0.436
  ns);
- clock slew 127.98 ps at tt; port skew within bounds (``shift`` ``clk_core`` 0.678 ns of 1.5);
- routing 0 violations, antennas, DRC and LVS clean; IR drop 1.15% VDD, 1.07% VSS; power 164.5 mW;
  cell area 666,507 um2.

Layout and routing-demand pictures: ``pictures/040-layout.png`` (``make picture-gds``) and
``pictures/040-routing-demand.png`` (``make picture-final``).

Not done on this layout
-----------------------

The hand-off views, the fixed-timing and crossing-hold reports and the shift simulation with the
layout's delays (``make handoff``) were not run on this layout; the committed views in ``handoff/``
are still run 036's (release 1.1). They were run later, on this layout and on run 041's rebuild of
it, which is release 1.2 (*041: make signoff from a clean checkout of run 040's flow*). The hold figure at ss was given here
as +0.225 ns at first; sign-off's figure is +0.206 ns.
