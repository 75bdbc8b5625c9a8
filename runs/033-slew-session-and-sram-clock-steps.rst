033: the fixes of run 032 through the whole back end
=====================================================

This run takes the flow of commit a2ba859 (run 032's findings: scan stitching that keeps a
synchronizer's first stage off a clock tree's last place, the SRAM clock step in the repair session,
the slew session after antenna repair with a second antenna pass) through ``make gds`` from run 032's
global placement, which those changes do not touch: placement repair with the new stitching, trees,
global and detailed routing and every ECO session ran again, on 8 threads up to global routing and 12
after. It took 1 hour 51 minutes.

Trees and routing
-----------------

290 clock gates got a buffer at their flops; the trunk repair took four passes with 23, 16, 13 and 5
nets over 0.30 ns, and hold repair at the tree stage 110 buffers. Global routing left 131 overflow
(met1 3, met2 19, met3 18, met4 91) and its repair ended at -0.200 ns by its own figure. Detailed
routing took 47 minutes and left 365 violations, which the clock session's route cleared. The scan
chains have ``u_clkgen.u_reset_q.first_stage`` ahead of its second stage, and the second stage ahead of
the lockup latch.

===================  ==================================================================
session              run 033 (setup at ss in ``func``; slew misses in brackets)
===================  ==================================================================
clock                2 nets across ``u_sym0`` moved aside; 0 violations
delay cells          45 at early leaves and gates
repair               -0.153 ns (179); 106 SRAM inputs buffered; after repair_design
                     -0.705 ns (7); SRAM clock steps -0.705 -> -0.364 ns (``u_sym0`` and
                     ``u_sym2`` from clkdlybuf4s25 to clkbuf_1, ``u_sym3`` from clkdlybuf4s15
                     to clkbuf_1); repair_timing +0.174 ns
hold at ff           -0.002 -> +0.080 ns
hold in ``shift``    -1.249 -> +0.080 ns
setup                +0.067 -> +0.170 ns (54 -> 28); 34 drivers sized up, 1 of their inputs
antennas             102 diodes in two rounds, then none
slew                 +0.188 ns (45 -> 5): diodes off two nets with 11 each, 6 drivers and the
                     ``hclk`` bypass mux sized up, repeaters on 10 nets
antennas again       three rounds of 11 diodes; one violation left
===================  ==================================================================

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full33 -j 12`` gave **SIGNOFF FAIL**:
27 checks pass, ``antenna`` fails and ``electrical`` is open under its pending row.

- ``antenna``: one net, ``net31681`` into ``u_sym3.u_sram/csb0``, breaks the side-area rule on met4
  (ratio 17,289 against 13,406). The second antenna session tried three rounds of diodes on it; an
  SRAM input has 0.06 um2 of gate, and the repair session buffers such inputs only before the later
  sessions route them again.
- ``electrical``: one pin over the slew limit at ss, ``clk_q_tree_level1_2/A`` at 0.502 ns, driven by
  the trunk repeater ``clk_q_drive_2_10_repeater`` over 932 um from an input wire of 469 um; no
  capacitance miss. Run 032 had 49 pins, run 030 45.
- ``crossings`` passes (run 032's scan hop from the ``clk_q`` reset synchronizer is gone), and
  ``slack`` passes: setup +0.167 ns at ss, worst hold +0.057 ns, in both modes.
- DRC, LVS, routing, grid, IR, the netlist simulation, the clock checks and the rest pass; power at the
  workload 164.6 mW at ss.

Own checks (``make -k own-checks``):

- crossing arrivals FAIL at ss: 0.542 ns, 9 paths over 0.5 ns, at the ``clk_core`` gate ``_85401_``
  of the tone bus handshake (from ``u_tone.u_bus.stage_taken``, ``clk_h``) and the ``clk_h`` gate
  ``_85352_`` (from ``u_ahb.u_regs.sync_threshold``, ``clk_core``); PASS at ff (0.228 ns). Run 032:
  0.711 ns.
- clock trees FAIL at ss: ``clk_core`` 4.171 to 5.016 ns (skew 0.845 ns, over 0.6), ``clk_h`` 4.779,
  ``clk_q`` 4.610, ``afe_clk`` 4.167, ``tone_clk`` 4.224 ns (insertion over 3.5 and 4.0); ``hclk`` skew
  0.251 ns; PASS at ff. The latest ``clk_core`` sink is ``u_fft.u_post.u_odd_buffer.words[3][16]``.
- local density FAIL: 71.4% in the densest 50 um bin, 36 bins over 60% (run 032: 73.5%, 45 bins).
- utilization 47.93% PASS, scan shift PASS, four-state reset PASS.

What changes next
-----------------

A session of last edits (``flow/eco_final.tcl``) after the second antenna session, on its extracted
wires: a buffer beside each SRAM input that still breaks the antenna rule, and a trunk repeater whose
output wire is longer than its input wire moved towards its load by half the difference, then the
antenna session once more.
