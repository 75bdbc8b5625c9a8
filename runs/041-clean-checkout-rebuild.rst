041: make signoff from a clean checkout of run 040's flow
=========================================================

Run 040 reused run 038's clone, so only the stages that commits 43b8dcf to 13ce3cb changed were run
on top of it. This run is the whole flow in one command: a clean clone of commit 9a95ef8 (whose flow
files are those of 13ce3cb; the commits since change only documents and run records) into an empty
folder, and ``make signoff`` in it, at the pinned thread counts (8 through global routing, 12 from
detailed routing on), with an empty ``HOME``. ``make handoff`` on run 040's files and one sign-off
run shared the machine with it for parts of the time.

The whole command took 176 minutes 40 seconds (14:27:42 to 17:24:22 by the clock; run 037: 194
minutes 58 seconds) and ended with make's error on the target, since two own checks failed (below);
the sign-off run still ran, as the target intends. From the logs' times: synthesis to global
placement 21 minutes, placement repair, clock trees and hold repair to global routing 15, detailed
routing 46, the ECO sessions, fill and GDS 67, the own checks and the sign-off run (``-j 8``)
28.

The same layout
---------------

- Of the 40 databases that the flow writes, 39 equal those of run 040's build byte for byte
  (``sha256sum``; the databases up to the post-skew sessions are run 038's, which run 040
  continued). ``5_1_grt.odb`` is 20 bytes longer than run 038's, but its log is the same apart
  from times, its DEF (cells, placement, nets) equals run 038's, and so do the routing guides of all
  69,112 nets (read back from both databases); what differs was not found, and the detailed route
  that reads it is the same.
- The detailed router's log gives the same violation count after every round of every pass (26
  rounds, the first pass at 0 after round 9), and ``5_2_drt.odb`` equals run 038's byte for byte.
- Every ECO session's database and ``6_final.odb`` are among the 39 equal ones.
- ``6_final.gds`` differs from run 040's only in the dates of its 520 library and structure header
  records: a record-by-record comparison of the two files (20,050,206 records each) found no other
  difference.
- The own checks' reports equal run 040's apart from the clone's folder name in their paths.

Hold buffers in the final database, counted by cell name: 332 (330 ``dlygate4sd3_1``, one
``buf_2``, one ``buf_8``; run 036, release 1.1: 305).

So run 040's figures are this run's too, and run 040's layout is rebuilt by one command from a clean
checkout.

Own checks
----------

``make -k own-checks`` inside ``make signoff``, each report equal to run 040's:

- crossing arrivals PASS: 0.470 ns at ss, 0.201 ns at ff;
- clock trees FAIL at ss on insertion (``clk_core`` 4.178 to 4.747 ns, skew 0.569 ns; ``clk_h``
  4.470 to 4.961 ns, skew 0.491 ns; ``clk_q`` 4.377 to 4.498 ns, ``afe_clk`` 4.176, ``tone_clk``
  4.221 ns), PASS at ff;
- utilization 47.93% PASS; local density 71.4% FAIL (36 bins over 60%);
- scan shift PASS (8 chains, 7,457 flops, 128 bits through each); four-state reset PASS.

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full -j 8`` inside ``make signoff``:
**SIGNOFF PASS**, 28 checks passing, with run 040's figures (setup +0.148 ns at ss, hold +0.066 ns
at ff, power 164.5 mW, cell area 666,507 um2); ``lock`` and ``record`` were not applicable (the
clone lay outside the workspace, with no locked limits beside it), and the ``runs/signoff.csv``
that it wrote equals the committed one, which run 040's run of record wrote.

In the workspace, with ``build`` linked to this run's build folder, at commit 2b8c057, ``signoff run
signoff/rxfe.toml --record --out build/signoff/rec041 -j 8`` gave **SIGNOFF PASS**, 29 checks
passing with the lock compared, and rewrote ``runs/signoff.csv`` without a change.
At commit b1b6c1c (this record's first version), ``signoff run signoff/rxfe.toml --release --out
build/signoff/rel041 -j 8`` on the same files gave **SIGNOFF PASS**, 30 checks passing under the
release bars, ``lock`` and ``record`` (18 of 18 figures) included; ``frozen``, ``rebuilt``,
``levels`` and ``faults`` were not applicable.

Before this run ended, with ``build`` linked to run 040's build folder, ``signoff run signoff/rxfe.toml
--release --out build/signoff/rel040 -j 3`` on run 040's files (the same database) gave **SIGNOFF
PASS**, 30 checks passing under the release bars, ``lock`` and ``record`` (18 of 18 figures)
included; ``frozen``, ``rebuilt``, ``levels`` and ``faults`` were not applicable.

Hand-off
--------

``make -j 3 handoff`` in a clean clone of commit 9a95ef8, with ``HANDOFF_RESULTS`` and
``HANDOFF_SCAN_REPORT`` set to run 040's results, built every view from that layout: LEF abstract
PASS and equal byte for byte to release 1.1's; the Liberty views within 50 ps of the flat block on
684 of 684 figures at ss, tt and ff; the scan description equal to the stitching report on 8 of 8
chains; fixed timings (TEQ accumulator +2.286 ns at ss, intake hops +8.431 and +8.873 ns) and
crossing hold at ff (``clk_core`` to ``clk_h`` +0.077 ns, ``clk_h`` to ``clk_core`` +0.242 ns,
``clk_q`` to ``clk_core`` +0.291 ns); the shift simulation with the layout's delays PASS at ss and
ff on 8 of 8 chains. ``make handoff-match`` failed, as it should: the Liberty views and the scan
description differed from release 1.1's committed ones (other cell sizes, diodes and delays after
runs 038 to 040). ``make handoff-update`` then copied the new views into ``handoff/`` (commit
2b8c057). ``make handoff-check-bad``, run before the update, failed at its own step that spoils a
copy of the committed views, since that step expects the committed views to equal the built ones;
run again after the update, every check rejected its spoiled input. ``make handoff-shift-bad``, with
one scan flop (``_85404_``) at 60 ns from clock to output, broke chain 4, that flop's chain, and
passed the other seven.

Then, after ``git pull`` to commit 2b8c057 (the updated views) in the same clone and with the hand-off
folder emptied, ``make -j 3 handoff`` on run 041's results passed as a whole: every view equal to
the committed one (``make handoff-match``, 8 of 8), the same checks, fixed timings, crossing hold
and shift results as on run 040's files, and the netlists' checksums equal to those of the build on
run 040's files (the GDS's and the SPEF files' differ by their build dates). ``make -k
handoff-check-bad handoff-shift-bad`` in the same clone on run 041's results then passed: each check
rejected its spoiled input, and the slow scan flop ``_85404_`` broke chain 4 alone.

A weakness read on this layout
------------------------------

The hold sessions aim at 0.08 ns of hold slack, yet the worst hold at ff is +0.066 ns, and the
post-skew shift session reported no cell changed. Read on the post-skew hold session's database
with its extracted wires at ff (an OpenSTA session outside the flow): the path
``u_teq.shadow_tap[0][29]`` into ``u_teq.tap[1][13]`` reads +0.0661 ns; after
``estimate_parasitics -placement``, which the repair does for every wire once the sessions set the
parasitics source to placement, it reads +0.1214 ns. The sessions therefore judge their margin on
estimated wires and leave paths that only the extracted wires show short. Sign-off's bar (0 ns with
50 ps of hold uncertainty) is met; the flow is unchanged.

Excerpts are in ``excerpts/041-signoff.txt``.
