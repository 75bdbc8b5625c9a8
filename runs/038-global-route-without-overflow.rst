038: global routing without overflow, hold after the skew ECO (clean checkout)
==============================================================================

Runs 033 to 037 went into detailed routing over 131 global-route overflow (met4 91, met2 19, met3 18,
met1 3), against the bar of none. The congestion reports of run 036's global-routing stage gave the
cause: 183 of the 206 congested routing cells of the stage's last report lay over SRAMs, all on three
two-pin nets between repeaters that placement repair had put on both sides of an SRAM, from read
pins on the top edges of ``u_sym0`` and ``u_ring0`` (``rdata1[12]``, ``rdata1[13]``) and behind
``u_sym3``'s repeaters, to loads on the far side. No vertical track crosses an SRAM (met2 and met4 are
inside its obstructions), and the global router's search box, which grows each round of rip-up and
reroute, had not reached the detour round a 683 um SRAM in the 5 rounds that the flow allowed. The
other 23 lay at the south mouth of channel A, beside ``u_taps``.

Changes of commit 5c0bcf5:

- ``GLOBAL_ROUTE_ARGS``: 30 rounds against overflow in place of 5 (``flow/config_backend.mk``).
  Trials on run 036's tree database in scratch sessions: the first route had no overflow left after
  14 rounds (4 threads), and the whole stage, with its repairs and incremental routes, ended without
  any (8 threads, variant ``grt30``).
- ``flow/route_post.tcl``: antennas are left to the detailed router and the antenna sessions on every
  route. With no overflow left the old rule repaired them at global routing, and on the trial its 2,072
  diodes and 959 jumpers left the incremental route congested, so the stage stopped at GRT-0232. The
  stage now prints its final overflow.
- Hold sessions after the skew ECO (``flow/backend.mk``): functional hold at ff alone and shift-mode
  hold at both corners, with the scripts of the earlier hold sessions, then antenna repair. On run
  036's skew database by hand they took hold from +0.017 to +0.080 ns at ff by the flow's extraction
  (21 cells) and shift hold from +0.064 to +0.081 ns, with no routing violation and no antenna.

``make signoff`` in a clean clone of commit 5c0bcf5 (``/var/cache`` folder, empty ``HOME``, pinned
thread counts), alone on the machine but for short scratch sessions: 145 minutes 32 seconds, exit
status 2.

Placement, trees and global routing
-----------------------------------

``3_3_place_gp.odb`` and ``4_cts.odb`` equal run 036's byte for byte (``sha256sum``), as the changes
begin at global routing. Global routing: no overflow after 13 extra rounds (4,784,384 um of wire,
against 4,768,341 um with 131 overflow in run 037), none at the end of the stage ("global route: no
overflow"), and the stage's ``5_1_grt.odb`` equals the ``grt30`` trial's. Setup at global route
-0.232 ns (run 037: -0.253 ns; both corners loaded in that session).

Detailed routing
----------------

38 minutes 20 seconds at 12 threads (run 037: 55 minutes with other runs on the machine). The first
pass fell from 39,606 violations after round 0 to 0 after round 9; run 037's first pass had 161 left
after its 40 rounds, and its route ended with 365 after the antenna rounds, which the clock session
then cleared. Here the two antenna rounds of the stage also ended at 0 (16,676 to 19, 3,314 to 0).

ECO sessions
------------

Their edits came from the same rules on the new wires: clock session 1 cell changed, delay-cell
session 47, repair session 282, functional hold 139, shift hold 62, setup 43, slew 15, last edits 2,
skew ECO 26 clock edits (9 cells, 32 nets), post-skew functional hold 21 cells (hold +0.007 to +0.080
ns at ff by the flow's extraction), post-skew shift hold no cell (+0.066 ns before it). Every session
ended with 0 routing violations.

Own checks
----------

- crossing arrivals PASS: 0.470 ns at ss, 0.201 ns at ff (run 036: 0.450 and 0.197 ns);
- clock trees FAIL at ss on insertion: ``clk_core`` 4.178 to 4.741 ns, skew 0.563 ns; ``clk_h``
  4.453 to 4.961 ns, skew 0.508 ns; ``clk_q`` 4.377 to 4.498 ns; ``afe_clk`` 4.176, ``tone_clk``
  4.221 ns; ``hclk`` skew 0.233 ns. PASS at ff;
- utilization 47.93% PASS; local density 71.4% FAIL (36 bins over 60%, densest at x 2,170 um, y
  1,472 um, as in run 036);
- scan shift PASS (7,457 of 7,457 scan flops on 8 chains); four-state reset PASS.

Sign-off
--------

``signoff run signoff/rxfe.toml --record`` inside ``make signoff`` (lock not applicable outside the
workspace): **SIGNOFF FAIL**, 27 checks passing, ``electrical`` failing. At ss in both modes 6 pins on
two nets are over the 0.5 ns slew limit: ``ANTENNA_528/DIODE`` 0.5129 ns and ``net43317_slew_1/A``
0.5104 ns on ``net43317``, and ``ANTENNA_524/DIODE``, ``ANTENNA_525/DIODE``, ``_69462_/A1`` and
``place36945/A`` at 0.503 ns on ``net43332``. Both nets start on buf_16 repeaters beside ``u_sym1``
and reach loads 869 and 860 um away. The slew session estimated its new wires from placement and
left 3 nets over 0.45 ns; on the routed wires the last-edits session read 8, the skew session 6, the
same 6 pins that sign-off reports.

Everything else passed: setup +0.149 ns at ss (``u_sym2`` read port into ``u_tone.capture[10]``); hold
+0.066 ns at ff in both modes (``u_teq.shadow_tap[0][29]`` into ``u_teq.tap[1][13]``; run 036: +0.017
ns behind the delayed ``clk_h`` gate), +0.142 ns at tt, +0.230 ns at ss; clock slew 127.98 ps at tt;
port skew; routing, antennas, DRC, LVS, grid, IR drop (1.15% VDD, 1.07% VSS); power 164.5 mW.

What followed
-------------

Run 039 adds a last slew session after the post-skew hold sessions.
