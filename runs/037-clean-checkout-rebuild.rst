037: make signoff from a clean checkout of the skew ECO's flow
==============================================================

Run 036 built its layout stage by stage in the working checkout, from run 035's database on. This
run is the whole flow in one command, as run 035 was for release 1.0: a clean clone of commit
e791e02 (the flow of run 036) into an empty folder, and ``make signoff`` in it, at the pinned thread
counts (8 through global routing, 12 from detailed routing on), with an empty ``HOME``. CI's test
command and two sign-off runs shared the machine with it for parts of the time.

The whole command took 194 minutes 58 seconds (run 035: 158 minutes 40 seconds, with the machine to
itself) and exited with status 2, since two own checks failed (below); the sign-off run still ran,
as the target intends. From the logs' times: synthesis to global placement 22 minutes, placement
repair, clock trees and hold repair to global routing 16, detailed routing 55, the ECO sessions,
fill and GDS 70, the own checks and the sign-off run (``-j 8``) 31.

The same layout
---------------

- Global routing gave the same overflow as runs 033 to 036 (131: met4 91, met2 19, met3 18, met1 3).
- ``5_2_drt.odb`` and every ECO session's database from the clock session on equal run 036's byte
  for byte (checked with ``sha256sum``: the clock, delay-cell, last-edits and skew sessions, the
  skew session's antenna pass and ``6_final.odb``), and the ECO lines of the clock, repair, setup
  and skew sessions' logs are the same, the skew session's 18 edits among them.
- ``6_final.gds`` differs from run 036's only in the dates of its 520 library and structure header
  records: a record-by-record comparison of the two files found no other difference.

So run 036's figures are this run's too, and the layout of release 1.1 is rebuilt by one command
from a clean checkout.

Own checks
----------

``make -k own-checks`` inside ``make signoff``, each report equal to run 036's:

- crossing arrivals PASS: 0.450 ns at ss, 0.197 ns at ff;
- clock trees FAIL at ss on insertion (``clk_core`` 4.171 to 4.739 ns, skew 0.568 ns; ``clk_h``
  4.482 to 4.930 ns, skew 0.448 ns; ``clk_q`` 4.473, ``afe_clk`` 4.171, ``tone_clk`` 4.224 ns),
  PASS at ff;
- utilization 47.93% PASS; local density 71.4% FAIL (36 bins over 60%);
- scan shift PASS (8 chains, 7,457 flops, 128 bits through each); four-state reset PASS.

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full -j 8`` inside ``make signoff``:
**SIGNOFF PASS**, 28 checks passing, with the figures of run 036 (setup +0.168 ns at ss, hold
+0.017 ns at ff, power 164.5 mW, cell area 666,289 um2); the ``runs/signoff.csv`` that it wrote
equals the one that the ``--record`` run on run 036's files wrote at commit e784af5. ``lock`` was
not applicable: the clone lay outside the workspace, with no locked limits beside it. The release
record gives the runs with the lock compared.

Hand-off
--------

``make -j4 handoff`` in a clean clone of commit e784af5, with ``HANDOFF_RESULTS`` and
``HANDOFF_SCAN_REPORT`` set to this run's results, built every view from this layout: LEF abstract
PASS; the Liberty views within 50 ps of the flat block on 684 of 684 figures at ss, tt and ff; the
scan description equal to the stitching report on 8 of 8 chains; every small view equal byte for
byte to the one committed in ``handoff/`` (built from run 036's database); fixed timings and
crossing hold as in run 036; the shift simulation with the layout's delays PASS at ss and ff on 8
of 8 chains. The netlists' checksums equal those of the hand-off build on run 036; the GDS's and
the SPEF files' differ, since the GDS carries its build's dates and each SPEF its ``*DATE``.
``make -k handoff-check-bad handoff-shift-bad`` in the same clone then passed: each check rejected
its spoiled input, and with one scan flop (``_85404_``) at 60 ns from clock to output the shift
simulation broke chain 4, that flop's chain, and passed the other seven.

Excerpts are in ``excerpts/037-signoff.txt``.
