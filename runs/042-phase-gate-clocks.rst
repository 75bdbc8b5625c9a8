042: clk_h and clk_q behind phase gates, trees without the root delay chain
===========================================================================

Run 042 is the first layout work on the clock structure of commit e0540d8: ``clk_h`` and ``clk_q``
are ``clk_core`` through phase gates, the dividers drive only the forwarded clocks, and the 1.2 ns
delay chain at the ``clk_core`` root is gone (*RXFE specification*, Clocks and resets; *RXFE design
review*, Review of the clock change for insertion delay). It ran in the workspace with ``make gds``
at the pinned thread counts (8, then 12) and has not reached the end of the ECO sessions, so there is
no final database, no sign-off run and no hand-off from it.

RTL and function
----------------

Synthesis gives 50,604 cells and 376,378 um2 of cells (2,657,733 um2 of SRAMs), with 7,457
flip-flops and 158 clock gates (156 from synthesis, 2 phase gates). On commit e0540d8:

=============================================  =====================================================
check                                          result
=============================================  =====================================================
``signoff run --only lock,design,bench``       PASS, bench 16 of 16 items, 231 FFT cycles a symbol
``signoff run --only mutants``                 PASS, 29 of 30 (96.7%), control 18 of 20 (90%)
``signoff run --only coverage``                PASS, lines 99.15%, branches 98.5%
``make clkgen-unit``, ``clkgen-unit-bad``      32 starts PASS; fails on the stop hold removed, on
                                               the gate enables one cycle late and on a stuck
                                               ``clk_q`` reset synchronizer
``make reset-4state``, intake and FFT tests    PASS, and each fails on its bad input
``signoff run --early`` on the placement       PASS: lock, constrained, sdc, exceptions, placement
=============================================  =====================================================

Mutant 23 (``u_clkgen.u_reset_q.release_n`` stuck at 1) survives the bench now; release 1.2's bench
caught it. The start-value test now checks both divided resets from every start value and fails on
that mutant (``STUCK_RESET_Q``); the bench is locked and was not changed.

Tree trials
-----------

Each trial ran the tree stage alone (``CTS_TREE_ONLY``) from the same placement and was judged on the
latest register arrival at ss after padding, on placement wires with the 5% late derate (the
arrivals of ``4_clock_arrivals.rpt``). Placement A is that of the run's first pass, placement B the
one after the scan stitching changed (below).

=====  =========  =====================================================================  ============
trial  placement  change against the one before                                          latest (ns)
=====  =========  =====================================================================  ============
t1     A          release 1.2's parameters, one root buffer on all branches              4.435
t2     A          trunk groups of 8                                                      4.031
t3     A          t2 with gate copies of 6 flops within 80 um (68 buffered, not 323)     4.134
t4     A          t3's gates, trunk groups of 4, a root buffer per branch                4.072
t5     A          t4 with trunk groups of 6                                              3.757
t7     A          t5 with up to 8 branches at the root                                   3.663
t8     A          t7 with trunk groups of 8 (committed in 8aad5e0)                       3.511
t9     A          t7 with a trunk slew limit of 0.36 ns                                  3.613
t10    A          t8 without the root buffer per branch                                  4.134
t11    A          t8 with a trunk slew limit of 0.36 ns                                  3.466
u2     B          t11's settings                                                         3.609
u3     B          t8 with eight slew passes instead of four (it converges)               3.703
u4     B          t11's settings with eight slew passes (it converges)                   3.609
v1     B          t8 with the top buffers at the pin, no root per branch                 4.239
=====  =========  =====================================================================  ============

In t1 the single root buffer's repeater drove 0.54 to 0.71 pF (0.87 to 1.06 ns of slew, about
1 ns of delay), and the slew repairs of the gates added a buffer stage behind 323 of 420 gate
copies. In t8 the latest path runs through eight cells (root, branch root, its repeater, three trunk
levels, a gate), each trunk stage driving about 0.2 pF of wire in about 0.5 ns. In v1 the tree before
its repairs ended at 3.454 ns, but the slew repair then left 55 trunk nets over the limit and put the
latest register at 4.24 ns; that variant was not committed.

Placement A: first pass
-----------------------

Placement, trees and global routing ran from synthesis to detailed routing in about 70 minutes
(global placement 20 minutes, no global-route overflow, setup +0.011 ns at global route). After
detailed routing (0 violations) the own checks at ss on its extracted wires read:

=============  =================  ============  ======  ===========================================
domain         insertion (ns)     limit (ns)    skew    latest register
=============  =================  ============  ======  ===========================================
``clk_core``   2.971 to 3.515     3.5           0.544   ``u_ahb.u_regs.line_enable[26]``
``clk_h``      3.114 to 3.577     4.0           0.463   ``u_symsync.peak[25]``
``clk_q``      3.218 to 3.377     4.0           0.159   ``u_intake.slot[4]``
``afe_clk``    3.252              4.0
``tone_clk``   3.520              4.0
=============  =================  ============  ======  ===========================================

(release 1.2, final layout: ``clk_core`` 4.18 to 4.75 ns, ``clk_h`` up to 4.96 ns.) The crossing
window read 0.608 ns at ss, 24 of 4,305 paths over 0.5 ns: 23 at five clock gates that take an
enable across the clocks (19 at the sync unit's gate ``_85141_``, 4 at copies of the intake's gate
``_85187_``), which the delay-cell session is there to close, and ``scan_out[1]``, where chain 1
ended on a ``clk_h`` register (below). The latest ``clk_core``
register sat behind a padding cell that the tree put ahead of its gate while its branch was early on
placement wires. 859 registers arrived after 3.40 ns.

The clock session then made no edit and stopped in the detailed router on a pin of an untouched
net (DRT-1231 on ``u_ahb.u_regs.irq_enable[2]/RESET_B``). The sessions now skip the route when
nothing changed and route a net again whose pin has no access point (commits c5f5308, 5de39c7).
A review of the change (finding D1) and a test of the hand-off scripts showed that chain 1 ended on a
``clk_h`` register; the stitching now keeps divided registers off every chain's end (commit
3212b7b), which changed the placement from the scan stitch on.

Placement B: second pass
------------------------

The stitch change reran the flow from placement repair. The tree stage's arrivals, at ss on
placement wires:

==========================  ===============  ===============
figure                      placement A      placement B
==========================  ===============  ===============
latest register, trees      3.594            3.613
after the slew repairs      3.513            3.728
after padding               3.511            3.704
after legalization          3.564            3.782
at global route             3.735            4.097
==========================  ===============  ===============

The trunk slew repair did not converge in either (20 and 23 nets over 0.30 ns after four passes),
and its repeaters set the latest branch. Detailed routing ended at 0 violations, and the own checks
at ss on its extracted wires, before the ECO sessions, read:

=============  =================  ============  ======  ===========================================
domain         insertion (ns)     limit (ns)    skew    latest sink
=============  =================  ============  ======  ===========================================
``clk_core``   3.208 to 3.837     3.5           0.630   ``u_sym3.u_sram`` (its clock pin)
``clk_h``      3.247 to 3.851     4.0           0.604   ``u_symsync.peak[25]``
``clk_q``      3.379 to 3.541     4.0           0.162   ``u_intake.slot[3]``
``afe_clk``    3.262              4.0
``tone_clk``   3.666              4.0
=============  =================  ============  ======  ===========================================

The crossing window read 0.583 ns at ss, 32 of 4,318 paths over 0.5 ns, all at clock gates that
take an enable across the clocks; ``scan_out[1]`` is no longer among them. The clock session made
no edit and skipped its route; the delay-cell session changed 37 cells and routed 71 nets again,
with no stop in the router. The repair session read setup -0.202 ns at ss (release 1.2's flow:
+0.052 ns before its repair in run 030) and 282 slew misses, chained no repeater on the four nets it found over 0.45 ns, and then sat in its
``repair_design`` call on the chains for 55 minutes with no output, until the run was stopped by
its process group at the end of the working session. Whether that call would have ended was not
found out. The stages after it (hold, shift, setup, slew, last edits, skew ECO with its insertion
bound, the second hold session on extracted wires, fill, GDS) have not run on the new structure.

Hold sessions and parasitics
----------------------------

Run 041's record explains the hold sessions' optimism (+0.121 ns on their own view of the worst path,
+0.066 ns extracted) by the parasitics source, which it took to re-estimate every wire once set to
placement. A session on the first pass's routed database does not bear that out: with the extracted
wires read, worst setup was -0.0016 ns, and it stayed the same to the last digit after
``est::set_parasitics_src placement``, after reading the extraction again, and after a hold repair
that added buffers (worst hold 0.239 to 0.302 ns with a 0.3 ns margin, slow corner). So the source
setting alone leaves the extracted wires of untouched nets in place, and the cause of the 0.055 ns
difference is not known. The flow now runs the functional hold session after the skew ECO a second
time, on the extraction of the first one's routed result (commit c5f5308), which judges the margin on
extracted wires whatever the cause; it has not run yet.

What is open
------------

- Insertion at ss: the tree as committed lands near 3.5 to 3.7 ns for ``clk_core`` before the ECO
  sessions, against 3.5 ns. The trunk slew repair, which adds a stage wherever a long net is over
  its limit and does not converge, is the main cause; a trunk built for its wire loads (drivers
  placed along long nets rather than repeaters added afterwards) is the next step.
- Local density after the first ECO session of placement A: 76.5% in the densest 50 um bin (50 bins
  over 60%), at x 2,070 um, y 1,222 um in channel B, against 71.4% in release 1.2. The 751 gate
  copies and the padding add cells there.
- Sign-off, the own checks on a final database, hold at ff on the crossings, power and the hand-off
  views have not been run on the new structure.
