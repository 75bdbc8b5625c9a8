039: a last slew session on run 038 (trial)
===========================================

Run 038 failed sign-off on 6 pins of two nets at 0.503 to 0.513 ns at ss, both driven by buf_16
repeaters on long wires beside ``u_sym1``. Commits 43b8dcf and fdff41c add a session after the post-skew
hold sessions, ``flow/eco_slew_last.tcl``, with its own antenna pass: the drivers of nets over 0.45 ns
get the slew session's sizing rule, and a net still over 0.48 ns gets one buf_8 repeater half way to its
farthest load.

Both ran as ``make signoff`` in run 038's clone after ``git pull``. The stages rerun when the content of
their inputs changes, so only the new session, fill, GDS, the own checks and the sign-off run ran; the
databases up to the post-skew hold sessions are run 038's.

- Commit 43b8dcf, sizing alone: no driver could change (7 nets over 0.45 ns, the two failing ones on
  buf_16). The run was stopped before fill.
- Commit fdff41c, with the repeaters: one repeater on ``net43317`` (farthest load 869 um) and two on
  ``net43332`` (860 um); the session's estimate left no slew miss and setup +0.149 ns. The run was
  stopped during sign-off once ``electrical`` had failed: the two nets passed, but at ss in both modes
  the clk_core trunk pin ``clk_core_tree_level1_148/A`` read 0.6145 ns (0.5 allowed). Its net runs
  from ``clk_core_tree_level2_34_twin_21`` (x 1,384 um) to that buffer (x 2,160 um) across
  ``u_sym1``. ``net43317`` kept its diode ``ANTENNA_528`` at x 2,170 um, 790 um east of the driver
  across the same SRAM, so the repeater left that wire where it was, and the router, which also
  reroutes neighbours of the nets that it routes again, detoured the clock net.
- Own checks on this trial's layout: crossing arrivals PASS (0.470 ns at ss, 0.201 ns at ff); clock
  trees FAIL at ss, and now on ``clk_core`` skew too: 0.711 ns (4.178 to 4.889 ns, the latest sink
  ``u_fft.u_post.held1[15]`` behind the detoured trunk; run 038: 0.563 ns); local density 71.4%
  FAIL; scan shift and four-state reset PASS.
- The sign-off checks that had finished before the stop passed: slack, corners, crossings, antenna,
  grid, placement, parasitics, bench, equivalence, structure and coverage.

Run 040 takes the diodes off each net over 0.48 ns before routing, so that the antenna session puts
them back on the new, shorter wires.
