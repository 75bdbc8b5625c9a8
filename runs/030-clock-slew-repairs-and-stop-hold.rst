030: the stop hold in the RTL, and slew repairs in the clock trees and the ECO
==============================================================================

This run takes the RTL of commit 6921dcb, whose clock generator holds the dividers' stop through the
whole reset (*RXFE design review*, Forwarded clocks in the first reset), through the flow with two
changes aimed at sign-off's open rows: clock-gate leaves and trunk nets repaired for slew at the trees'
build (commit d51eef5), and the drivers of slow nets sized up in the setup session on extracted wires
(commits b113daa and e72b965). Stages ran from one checkout: ``make place``, ``make place-repair`` and
``make grt`` on 8 threads, ``make gds`` on 12 (routing, ECO sessions, fill and GDS), with the thread
counts now pinned in the makefiles (commit cdb211e).

Trials on run 029's placement
-----------------------------

Before the new netlist reached its trees, variant ``gT`` ran the tree stage alone from run 029's
detailed placement, four times, each judged on the tree stage's arrivals and on the slews with
placement wires (scratch analysis scripts, not committed):

==================================================  =========================  ======================
change                                              worst clock-pin slew, tt   clock means at ss
==================================================  =========================  ======================
run 029 (no repair)                                 240 ps at gate leaves      4.23, 4.19, 4.10 ns
clkbuf_16 behind each gate over 0.18 ns at ss       111 ps                     (gates alone: +0.05 ns)
 + repeaters and a second driver a third of the     trunks 0.78 ns -> 0.53     clk_h 4.96 ns latest
   way out, every pass                                                         leaf, 0.6 ns later
 + second driver beside the first                   trunks up to 0.72 ns       roots and drives slower
 + repeaters on one-load nets, once per net         trunks 0.40 ns             4.47, 4.44, 4.36 ns
==================================================  =========================  ======================

(means of ``clk_core``, ``clk_h`` and ``clk_q`` after legalization at ss). Repeaters repaired on their
own nets again in later passes chained three deep on ``clk_h``; the committed rule takes each slow
net once per pass and never a repeater's own one-load net.

Placement, trees and global routing
-----------------------------------

Synthesis gave 50,707 cells. Global placement took 28 minutes and read setup +0.610 ns at ss
(run 029: +0.930 ns). At the trees, 318 of the clock gates got a buffer beside their flops, and the
trunk repair took three passes (22, 14 and 5 nets over 0.34 ns at ss). After legalization the tree
means at ss were ``clk_core`` 4.53, ``clk_h`` 4.63 and ``clk_q`` 4.60 ns (run 029: 4.25, 4.20, 4.12
ns). Hold repair with the fast corner added 143 buffers. Global routing left 314 overflow (met4 197,
met2 92, met3 23, met5 2; run 029: 158), in the ``u_sched`` part of channel A between x 800 and
1,200 um, and met setup after its repair (+0.002 ns).

Detailed routing and the ECO sessions
-------------------------------------

Detailed routing took 77 minutes: 92 violations after 40 iterations, on two repair nets
(``net44546``, ``net44544``) that it took across ``u_state``, and two antenna rounds (716 and 62
violations, each followed by a route of 40 iterations). The clock session moved those nets' cells
beside the SRAM and routed clean. The session figures (setup at ss in ``func``, pins over the slew
limit at ss in brackets):

===================  ==========================================================
session              run 030
===================  ==========================================================
clock                56 delay cells at early leaves and gates; 0 violations
repair               setup +0.052 -> +0.163 ns (184 -> 16); 94 SRAM inputs buffered
hold at ff           -0.087 -> +0.080 ns, 43 buffers
hold in ``shift``    -0.886 -> +0.080 ns
setup                +0.085 -> +0.162 ns (81 -> 46); 41 drivers sized up, 32 slow nets left
antennas             73 violations, 111 diodes, then none
===================  ==========================================================

A first setup session sized every driver of a net over 0.4 ns to its largest size: 624 cells, and the
misses rose from 81 to 105 on the nets into the larger cells. It was stopped during its route, and
the committed rule (the smallest size that brings the net under 0.45 ns, none that overloads the nets
into the driver) ran in its place.

Hand-off views
--------------

``make handoff`` on this layout built the views and passed its checks: the LEF abstract (0
failures), the Liberty views at ss, tt and ff with 684 of 684 interface figures within 50 ps of the
flat block each, and the scan description against the stitching report (8 of 8 chains, 7,457 scan
flops, 606 clock gates with their test enable on ``scan_en``). The views are not committed, since
the layout is not signed off. The large files it wrote (``make handoff-record``):

============================  =============  ================================================================
file                                  bytes  sha256
============================  =============  ================================================================
rxfe.gds                        218,176,464  3189e20ea01b7f40f94a5ae4b0fe3c58e62b424ee73283ff9a2af10567c9c75e
rxfe.v                            8,680,294  83e6241adacb182089b1ad420a13be786ddc2fd972fb9460fec49d4418809787
rxfe.pg.v                        13,119,566  fb5af5cf168f353b159286d10029c12abfedcdea8479bbbf052003899c2f0560
parasitics/ss_100C_1v60.spef     90,210,765  dbada6612438959adf8079f7dbbe78e0a3fa11ffb6cb9db64e87b21a5e315866
parasitics/tt_025C_1v80.spef     88,917,256  16364a0fd288d3dd9e4b30e78c6d5ef264fa040c6b00f198bea7642627f42399
parasitics/ff_n40C_1v95.spef     87,774,353  d97b084d6a86eeaed100d0085aafb8419718485db6a6c53a9c7c8974f9bb0862
============================  =============  ================================================================

The pin map puts ``tone_clk`` at 643 um on the east edge, about 660 um south of the tone bus (1,304
to 1,496 um): the pin placer took the south end of the bus's region. The integration notes list it
as open.

Sign-off
--------

A first run of four checks (``--only clocks,electrical,slack,gatesim``, ``q30``) found ``gatesim``
and ``clocks`` clean under their pending rows, which were then removed. ``signoff run
signoff/rxfe.toml --record --out build/signoff/full30 -j 12`` on the layout then gave **SIGNOFF
OPEN**: 28 checks pass, and ``electrical`` fails only under its pending row.

======================================  ===========================  ==============================
figure                                  run 029                      run 030
======================================  ===========================  ==============================
setup in ``func`` at ss                 +0.173 ns                    +0.168 ns
hold in ``func``, worst corner          +0.064 ns at ff              +0.064 ns at ff
hold and removal in ``shift``           met (+0.052 ns at tt)        met (+0.057 ns at ff)
``gatesim``, final netlist              fails from seed 3            24 of 24 items pass
clock-pin slew at tt                    274.9 ps, 695 pins           124.5 ps, none over 150
slew at ss (pins over 0.5 ns)           65                           45
slew at tt, ff (pins over)              9, 2                         6, 2
capacitance at ss (pins over)           0                            1 (``_83950_/Y``, 74.6 fF)
antennas, routing, LVS, DRC             clean                        clean
IR drop, VDD and VSS                    1.15%, 1.08%                 1.16%, 1.09%
power at the workload (ss)              166.7 mW                     168.1 mW
port skew                               pass                         0.478 ns, pass
======================================  ===========================  ==============================

The worst setup path runs from ``u_sym3.u_sram`` to ``u_symwr.old_word[0][43]`` (+0.168 ns, an SRAM
read and therefore an estimate on the typical-only view), the worst functional hold at ff from
``u_tone.stage_line[1]`` to ``u_tone.u_bus.tone_line[1]`` (+0.064 ns), and the worst shift hold at ff
from ``rst_n`` to ``u_clkgen.u_reset_h.first_stage`` (+0.057 ns).

The electrical misses: the net from ``_83950_`` (nand3_1) to ``_83951_`` 11 um away reads 1.73 ns and
74.6 fF, and the nets of ``_67901_`` and ``place36915`` 1.09 and 1.28 ns. These are short
connections with long routes, in the congested ``u_sched`` area of channel A (x 1,000 to 1,060 um,
y 680 to 1,020 um). The detours were there before the setup session: the net of ``_83950_`` has
262 um of wire in the hold sessions' database and 247 um after the setup session. A scratch session
on that database (the setup session's loading, not committed) read ``_83951_/B2`` at 1.92 ns,
``_49518_/B`` at 1.32 ns and ``place30593/A`` at 1.10 ns on the extracted wires, with and without
placement estimates as the parasitics source, and 81 pins over the limit. So the setup session saw
these nets, and its rule refused them: every larger size of their drivers would have put a net into
the driver over the limit. They need a repeater or a new route, not a size. Clock trunk nets still reach 0.51 to 0.54 ns at a few inputs
(``clk_core_tree_level2_27_twin_2``, ``clk_core_tree_level3_6_twin_14``), against 0.6 to 0.95 ns in
run 029; sign-off's extraction reads them above the flow's estimate, which the 0.34 ns limit of the
trunk repair did not fully cover. The rest are long data nets at 0.5 to 0.73 ns with antenna
diodes on them. Excerpts are in ``excerpts/030-signoff.txt``.

Own checks (``make -k own-checks``): crossing arrivals FAIL at ss (0.702 ns, 27 paths over 0.5 ns,
at the tone bus handshake gates ``_85401_``, the intake gates ``_85399_`` and ``u_symsync.in_d``) and
PASS at ff (0.222 ns); clock trees FAIL at ss (``clk_core`` 4.172 to 4.908 ns, skew 0.736 ns;
``clk_h`` 4.936, ``clk_q`` 4.682, ``afe_clk`` 4.354, ``tone_clk`` 4.332 ns, all over their bars) and
PASS at ff; utilization PASS (47.93%); local density FAIL (81.0%, 52 bins over 60%, at x 2,070 um,
y 1,272 um); scan shift PASS; four-state reset PASS.

What the slew repairs cost: the trees are about 0.4 ns later at ss than in run 029 and the densest
bin is ten points denser, the crossing window at ss grew from 0.584 to 0.702 ns, and global-route
overflow doubled. ``clk_core`` skew fell from 0.944 to 0.736 ns.

Trial of a slew session on the last route
-----------------------------------------

Variant ``s30`` took the antenna session's database of this run, extracted it with the ECO
sessions' rules (which read 45 pins over the limit and setup +0.168 ns at ss, sign-off's figures),
and put a buf_8 beside the driver of each of the 45 slow nets, driving all their loads (a scratch
script, not committed). On placement estimates for the new nets this read 20 misses. After the
incremental route (0 violations) and a new extraction it read 67: the buffered nets kept their
detours, several of the new buffers' outputs read 0.61 to 0.77 ns, the route moved neighbouring nets
(``_62459_`` went from 0.52 to 0.88 ns), setup fell to +0.134 ns, and 5 nets broke the antenna rule.
It was not taken into the flow. The detoured nets want a route that avoids the congestion, or room
in the ``u_sched`` area at placement, not another cell on the same wire.
