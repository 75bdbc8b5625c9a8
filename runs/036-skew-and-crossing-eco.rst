036: clock skew and crossing-window ECO on run 035's layout
===========================================================

Run 035 left two clock figures over their bars at ss: ``clk_core`` skew 0.845 ns (0.6 allowed) and a
crossing window of 0.542 ns (0.5 allowed) on 9 paths. The arrivals of run 034's final database gave
their causes (read with OpenSTA on ``6_final.spef`` at ss):

- The earliest ``clk_core`` sinks are the lockup latch ``scan_lockup_0_1`` (4.171 ns) and the SRAMs'
  read clocks (``u_sym0`` 4.178, ``u_sym2`` 4.212 ns), which the flow steps forward for their reads;
  their read paths have +0.22 and +0.19 ns of setup slack, so they cannot move later.
- The latest are 71 registers of ``u_fft.u_post`` (4.98 to 5.02 ns). Their eight gate clones hang on
  ``clk_core_tree_level1_146`` (4.374 ns), a clkbuf_16 that drives nothing but those gates, behind a
  run of about 750 um from channel A; a gate and its buffer add about 0.6 ns after it.
- Next come the registers behind the tone-bus gate ``_85401_`` and its clones (4.77 to 4.97 ns), which
  the delay-cell session of the flow had delayed to keep them near the launch of their enable,
  ``u_tone.u_bus.stage_taken`` (``clk_h``, 4.745 ns, behind a full leaf), and four branches behind
  padding cells of the tree builder (4.78 to 4.86 ns).
- Crossing window: gate ``_85401_`` (clock pin at 4.203 ns) against ``stage_taken`` (4.745 ns), and
  the ``clk_h`` gate ``_85352_`` (4.076 ns) against ``u_ahb.u_regs.sync_threshold`` (up to 4.589 ns).
  A gate's clock pin sits a gate and a buffer ahead of its registers, while the register that launches
  its enable sits behind a full leaf.

The new session ``flow/eco_skew.tcl`` runs after the session of last edits and before fill, with its
own antenna pass; its rules and bounds are in its header. ``make gds`` ran only the stages after run
035's last antenna session, on 12 threads: extraction, the session, antenna check, fill and GDS, in 6
minutes.

Trials
------

Three runs of the session on the same input, each judged with the own clock-tree and crossing checks
on the final wires before the next:

1. The enable launch hung on its leaf's input net, skew bound 0.56 ns and gap bound 0.45 ns: skew
   0.669 ns (the ``_85401_`` registers at 4.840 ns were left, since stepping down the padding cell
   ahead of the gate would have opened its gap to 0.451 ns), crossing window 0.450 ns.
2. Gap bound 0.46 ns, so that step was taken: skew 0.568 ns, but the crossing window grew to 0.516
   ns: ``stage_taken`` arrived at 4.559 ns, not at the leaf input's 4.479 ns, because it loaded the
   clkbuf_1 padding cell that drives that net.
3. The launch on a twin of that padding cell instead (the session as committed): skew 0.568 ns,
   crossing window 0.450 ns.

The session's edits (log ``5_2_eco_skew.log``): ``stage_taken`` to a twin of ``clk_h_tree_pad_49``;
the six delay cells ahead of the ``_85401_`` clones out; ``clk_core_tree_level1_146`` out, its eight
gates on its input net; padding cells ``pad_1053``, ``pad_1010``, ``pad_933`` and ``pad_871`` out,
``pad_121``, ``pad_400`` and ``pad_267`` from clkdlybuf4s15_1 to clkbuf_1; the delay cells of gate
``_85399_`` and its clone one step smaller; a clkbuf_1 ahead of ``_85352_``. 18 edits, 25 nets
routed again, 0 routing violations, no antenna violation.

Own checks
----------

- crossing arrivals PASS: 0.450 ns at ss (worst: the ``clk_q`` to ``clk_core`` gate
  ``_85399__clone_2``), 0.197 ns at ff; no path over 0.5 ns.
- clock trees FAIL at ss on insertion only: ``clk_core`` 4.171 to 4.739 ns, skew 0.568 ns (PASS);
  ``clk_h`` 4.482 to 4.930 ns, skew 0.448 ns (the ``_85352_`` registers moved 0.24 ns later);
  ``clk_q`` 4.473 ns, skew 0.097 ns; ``afe_clk`` 4.171, ``tone_clk`` 4.224 ns; ``hclk`` skew 0.251 ns.
  PASS at ff (``clk_core`` skew 0.263 ns, ``clk_h`` 0.172 ns).
- local density FAIL, 71.4% as before; scan shift PASS (8 chains, 7,457 flops).

Sign-off
--------

``signoff run signoff/rxfe.toml --out build/signoff/run036 -j 8`` (not of record) on this layout:
**SIGNOFF PASS**, 30 checks passing (lock compared). Setup +0.168 ns at ss; hold +0.017 ns, down from
+0.057 ns: the worst is now the scan hop into ``u_symsync.symbol_phase[0]`` (from
``u_symsync.snap_timing[9]``) at ff, in both modes' reports, whose capture clock the clkbuf_1 ahead of
``_85352_`` made later. Power 164.5 mW, cell area 666,290 um2. Excerpts are in
``excerpts/036-signoff.txt``.
