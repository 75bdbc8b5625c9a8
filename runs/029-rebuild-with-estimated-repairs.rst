029: the block rebuilt from the checkout, and ECO repairs on estimated wires
============================================================================

The machine was replaced again, and run 028's databases and its sign-off run went with it. This run
rebuilt the block from an empty ``build/`` with the committed flow: ``make grt FLOW_CORES=8`` at
commit 9922bc9 (RTL of 6619f1f) and ``make gds FLOW_CORES=12`` for detailed routing, the ECO sessions,
fill and GDS, whose ECO scripts changed over three passes (commits 60dcc03 to c40e029). Placement,
the trees and global routing gave run 026's figures again: setup +0.930 ns and hold +0.075 ns at ss
after global placement, the same arrivals after legalization, and 158 global-route overflow. Detailed
routing on 12 threads took 52 minutes to 134 violations, all on one net across ``u_sym0`` as in run
026, and the clock session moved that net's two cells beside the SRAM as before.

ECO passes
----------

The first pass stopped in the new setup session on RSZ-0074. Its repair session had read setup
+0.124 ns at ss, and the setup session found -1.293 ns on the extracted wires. The sessions had set no
parasitics source, so every net that an edit made or changed had no wire at all in the session, and
``repair_design`` sized its long-wire repeaters for pin loads. A clkbuf_2 (``wire45725``) drove 289 fF
with a 2.38 ns slew and 1.78 ns of delay, and 28 repeaters broke their capacitance limit, the same
count as in run 028::

    wire45699/X                             0.181    0.490   -0.309 (VIOLATED)
    wire45730/X                             0.081    0.302   -0.220 (VIOLATED)
    wire45725/X                             0.181    0.289   -0.108 (VIOLATED)

From the repair session on, each session now sets the placement estimate as its source: the nets
that an edit touches get estimated wires and the others keep their extracted ones. On the first
pass's database this alone took ``repair_design`` from -1.293 to -0.031 ns and from 28 capacitance
misses to none. The setup session's rebuffering stopped on RSZ-0074 again in the second pass (a net
whose global route reached one of its three pins), so that session now only sizes cells.

The second pass signed off with one antenna fault left on ``net45699``, a net from a repeater that
``repair_design`` had put in front of ``u_sym3``'s ``din0[8]`` after the SRAM inputs had been buffered.
The third pass, the layout of this run, also buffers SRAM inputs that ``repair_design`` gives a new
driver more than 100 um from the pin, and runs ``repair_design`` once more after the repeater chains.
The session figures of the three passes (setup at ss in ``func`` unless the session says otherwise;
pins over the slew limit at ss in brackets):

===================  ===============================  ========================  =====================
session              first pass                       second pass               third pass
===================  ===============================  ========================  =====================
repair, before       -0.278 ns (248)                  -0.278 ns (248)           -0.278 ns (248)
repair, after        +0.124 ns, no wires (51)         +0.163 ns (45)            +0.163 ns (34)
hold at ff           -0.102 to +0.072 ns              -0.102 to +0.072 ns       -0.102 to +0.072 ns
hold in ``shift``    -0.999 to +0.072 ns              -1.003 to +0.072 ns       -1.008 to +0.072 ns
setup, before        -1.293 ns, stopped (RSZ-0074)    -0.063 ns (77)            -0.965 ns (63)
setup, after         none                             +0.168 ns, 5 cells        +0.162 ns, 9 cells
antenna diodes       not reached                      112, 15, 3; 1 net left    101, 2; none left
===================  ===============================  ========================  =====================

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full29c -j 12`` on the third pass's
layout, with the sign-off configuration of commit 619e86e, gave **SIGNOFF OPEN**: 26 checks pass,
and ``gatesim``, ``clocks`` and ``electrical`` fail only under their pending rows. An earlier run on
the same layout (``full29b``) was stopped after ``gatesim`` had failed on a row that had just been
removed, and the row went back in. The second pass's layout had been signed off as well
(``full29``): SIGNOFF FAIL on its one antenna net and on pending rows that nothing failed under any
more, with setup +0.171 ns, 59 pins over the slew limit at ss and every bench run of the final
netlist passing.

======================================  =========================  =========================
figure                                  run 028 (``gI``)           run 029
======================================  =========================  =========================
setup in ``func`` at ss                 -0.388 ns, 8 endpoints     +0.173 ns
hold in ``func``, worst corner          +0.051 ns                  +0.064 ns at ff
hold and removal in ``shift``           met                        met (+0.052 ns at tt)
slew at ss (pins over 0.5 ns)           310                        65
capacitance at ss (pins over)           28                         0
clock-pin slew at tt                    275.0 ps, 703 pins         274.9 ps, 695 pins
antennas                                0 nets                     0 nets
routing, LVS                            1 short, 1 open, 2 shorts  clean
grid, IR drop                           cut-off probe cell         pass, 1.15% VDD
DRC                                     lost with the machine      clean
``gatesim``, final netlist              fails from seed 1          fails from seed 3
======================================  =========================  =========================

Excerpts are in ``excerpts/029-signoff.txt``. The worst setup path runs from
``u_sched.enable_now[20]`` to ``u_sched.close_request`` (+0.173 ns), and the worst hold at ff from
``u_fft.u_post.u_odd_buffer.words[3][7]`` to a scan input of the even buffer (+0.064 ns).

Own checks (``make -k own-checks``): crossing arrivals FAIL at ss (0.584 ns, 7 paths over 0.5 ns,
all at the tone bus handshake and one ``u_symsync`` input) and PASS at ff (0.177 ns); clock trees FAIL
at ss (``clk_core`` 3.523 to 4.466 ns, skew 0.944 ns; ``clk_h`` 4.501, ``clk_q`` 4.299, ``tone_clk``
4.187 ns over their bars; ``afe_clk`` 3.918 ns passes) and PASS at ff; utilization PASS (47.93%);
local density FAIL (70.8%, 19 bins over 60%); scan shift PASS; four-state reset PASS.

``make handoff`` on this layout built the views and passed its checks: the LEF abstract, the
Liberty views at ss, tt and ff with 684 of 684 interface figures within 50 ps of the flat block,
and the scan description against the stitching report (8 of 8 chains). ``make handoff-check-bad``
saw each check fail on its spoiled input. The views are not committed, since the layout is not
signed off.

Trial of smaller clock-gate groups
----------------------------------

At the trees' build an sdlclkp_4 with eight flops and about 60 fF of wire gives 240 ps of clock slew
at tt already with placement wires (``_85238_``, 80 fF), and every clock pin over 150 ps at tt hangs on
a clock gate. Variant ``gS`` cloned the gates to at most four flops within 100 um
(``CTS_GATE_FANOUT=4 CTS_GATE_SPAN=100``) from the same placement, on 6 threads, and was judged at
global route.

======================================  ====================  ====================
figure at global route                  base                  gS
======================================  ====================  ====================
gate clones                             455                   936
clock pins over 150 ps at tt            626 of 8,091          0 of 8,572
``clk_core`` mean, latest, spread (ss)  4.171, 4.472, 0.577   4.453, 4.996, 0.774
global-route overflow                   158                   260 (met4 184)
setup at ss                             -0.018 ns             -0.018 ns
======================================  ====================  ====================

The smaller groups clear the clock slew, but the extra gates make ``clk_core`` 0.28 ns later with
0.2 ns more spread, and the overflow grows, so ``gS`` was not routed. A buffer after the slow gates,
with the padding ahead of them reduced by its delay, is the next thing to try.
