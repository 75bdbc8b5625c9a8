035: make signoff from a clean checkout
=======================================

Runs 032 to 034 were built stage by stage in one checkout, run 034 only from run 033's second antenna
session on. This run is the whole flow in one command: a clean clone of commit e098d42 (the flow of
run 034, with ``make signoff`` now running the sign-off of record after the own checks even when an
own check fails) into an empty folder, and ``make signoff`` in it, at the pinned thread counts (8
through global routing, 12 from detailed routing on), with an empty ``HOME``.

Timing of the command: synthesis to global placement about 30 minutes, clock trees and hold repair to
global routing about 30, detailed routing 43, the ECO sessions, fill and GDS about 50, then the own
checks and the sign-off run (``-j 8``). The whole command took 158 minutes 40 seconds and exited with status 2, since three own checks failed
(below); the sign-off run still ran, as the target now intends.

The same layout
---------------

- Global routing gave the same overflow as run 033 (131: met4 91, met2 19, met3 18, met1 3), and the
  detailed router's violation count after every iteration equals run 033's.
- The logs of the ECO sessions (clock, setup, repair) equal run 033's line for line, apart from times,
  memory and paths.
- ``6_final.odb`` is byte for byte run 034's. ``6_final.gds`` differs from run 034's in 4,160 bytes,
  all in the dates of its 520 library and structure header records: a record-by-record comparison of
  the two files (read as GDS records, dates set aside) found no other difference.

So run 034's figures are this run's too, and the layout of the release is reproduced by one command
from a clean checkout.

Own checks
----------

``make -k own-checks`` inside ``make signoff``, each report equal to run 034's:

- crossing arrivals FAIL at ss (0.542 ns, 9 paths over 0.5 ns), PASS at ff (0.228 ns);
- clock trees FAIL at ss (``clk_core`` 4.171 to 5.016 ns, skew 0.845 ns; ``clk_h`` 4.779, ``clk_q``
  4.473, ``afe_clk`` 4.171, ``tone_clk`` 4.224 ns), PASS at ff;
- utilization 47.93% PASS; local density 71.4% FAIL (36 bins over 60%);
- scan shift PASS (8 chains, 7,457 flops, 128 bits through each); four-state reset PASS.

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full -j 8`` inside ``make signoff``:
**SIGNOFF PASS**, 28 checks passing, with the figures of run 034 (setup +0.167 ns at ss, hold +0.057
ns at ff, power 164.6 mW, cell area 666,375 um2; ``runs/signoff.csv`` came out identical). ``lock``
was not applicable there: the clone lay outside the workspace, with no locked limits beside it, so
nothing was compared. The release record gives the runs on this layout with the lock compared.

Hand-off
--------

``make handoff`` in the working checkout, with ``HANDOFF_RESULTS`` and ``HANDOFF_SCAN_REPORT`` set to
this run's results, built every view from this layout with the hand-off scripts of the release:
LEF abstract PASS; the Liberty views within 50 ps of the flat block on 684 of 684 figures at ss, tt
and ff; the scan description equal to the stitching report on 8 of 8 chains; every small view equal
byte for byte to the one committed in ``handoff/`` (built from run 034's database); the checks' bad
inputs all rejected. The netlists' checksums equal those of the hand-off build on run 034; the GDS's
and the SPEF files' differ, since the GDS carries its build's dates and each SPEF its ``*DATE``.

Excerpts are in ``excerpts/035-signoff.txt``.
