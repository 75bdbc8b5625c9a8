034: the session of last edits on run 033's layout
===================================================

Run 033's layout failed sign-off on one antenna net and one clock pin (*033: the fixes of run 032
through the whole back end*). This run adds the session of last edits (``flow/eco_final.tcl``) and
its antenna pass, and ``make gds`` ran only the stages after run 033's second antenna session, since
no input of the earlier stages changed: extraction, the session, the antenna session, fill and GDS, on
12 threads, in 11 minutes. Everything up to the second antenna session is run 033's.

The session read setup +0.167 ns and one slew miss at ss on the extracted wires, put a buf_8 beside
``u_sym3.u_sram/csb0`` (``net31681``, the net that broke the antenna rule), and moved
``clk_q_drive_2_10_repeater`` 231 um towards ``clk_q_tree_level1_2`` (its wires had spans of 469 and
932 um). Its route left 0 violations, and the antenna session after it found no violation.

Sign-off
--------

A first ``signoff run signoff/rxfe.toml --record --out build/signoff/full34 -j 12`` on this layout
found ``electrical`` clean under its pending row, which made that check fail ("nothing fails under
the pending row"); ``antenna``, ``slack``, ``crossings`` and the clocks passed. It was stopped, the row
was removed from ``signoff/pending``, and the same command ran again on the same layout:
**SIGNOFF PASS**, 29 checks passing: setup +0.167 ns at ss, worst hold +0.057 ns (``func`` at ff), clock-pin
slew 133.0 ps at tt, port skew 0.672 ns, no slew or capacitance miss at any corner, antennas, routing,
DRC, LVS, grid, IR drop and the netlist simulation clean, power at the workload 164.6 mW at ss.

Own checks (``make -k own-checks``) on this layout:

- crossing arrivals FAIL at ss: 0.542 ns, 9 paths over 0.5 ns (the ``clk_core`` gate ``_85401_`` at
  the tone bus handshake, the ``clk_h`` gate ``_85352_``); PASS at ff (0.228 ns).
- clock trees FAIL at ss: ``clk_core`` 4.171 to 5.016 ns (skew 0.845 ns), ``clk_h`` 4.779, ``clk_q``
  4.473 (skew 0.097), ``afe_clk`` 4.171, ``tone_clk`` 4.224 ns; ``hclk`` skew 0.251 ns; PASS at ff.
- local density FAIL: 71.4%, 36 bins over 60%, densest at x 2,170 um, y 1,472 um (channel B).
- utilization 47.93% PASS, scan shift PASS (8 chains, 7,457 flops), four-state reset PASS.

These three stay as pending rows with the figures above. The layout picture is
``pictures/034-layout.png`` (``make picture-gds``). The routing-demand picture,
``pictures/034-routing-demand.png``, was made later from the same database (``make
picture-final``; RUDY counts the supply grid and the SRAMs' obstructions, so the SRAMs read as full).
Excerpts are in ``excerpts/034-signoff.txt``.
