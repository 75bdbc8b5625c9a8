RXFE release 1.3
================

Release 1.3 hands the ``rxfe`` block to the chip with the layout of run 045 (*045: output port
drivers at their pins, on run 044's routed database*), whose stages up to the last slew session are
run 044's (*044: run 043's ECO sessions again, with their routes finished in sessions of their
own*) and up to the detailed route run 043's (*043: layout of the repaired scheduler, cut count and
AHB request unit*): the layout with SIGNOFF PASS from the sign-off command, its views, the
crossing-arrival reports for the chip top and the integration notes (*RXFE integration notes*). The
block is not yet signed off against the specification, because the project's own local-density
bar fails (see Pending rows); every other own check passes, insertion delay among them. It replaces
release 1.2 (*RXFE release 1.2*), whose layout is run 040's. This record says what was run on it and
what stays open.

Against release 1.2:

- The RTL mends the held-block rule of the scheduler (no pattern of ``tone_ready`` overruns a
  block), counts a cut only when it drops a tone, and carries a core access that the ``hresetn``
  rule passes on through any access that follows it (*RXFE specification*, Scheduler and context;
  *RXFE interface*, Tone bus and Where requests meet). RTL of commit b8f0135.
- The clock structure is new: ``clk_h`` and ``clk_q`` are ``clk_core`` through phase gates, the
  dividers drive only the forwarded clocks, and the delay chain at the ``clk_core`` root is gone
  (*RXFE specification*, Clocks and resets). Insertion at ss is within the specification's bars in
  every domain and at both forwarded clock pins.
- The ECO sessions on the routed database finish a route that leaves violations in a session of
  their own, and the skew ECO also brings late branches within the insertion bound.
- A last ECO session puts every output port's driver beside its pin, feeds a forwarded clock's mux
  from its sources ahead of repair buffers, and buffers SRAM outputs near their load limit
  (``flow/eco_ports.tcl``).
- The crossing-arrival reports at ss and ff are among the views.

Commits
-------

==========================  =====================================================================
what                        commit
==========================  =====================================================================
RTL                         b8f0135
layout                      353cec0: the flow of run 045's port session, fill and GDS, in run
                            043's clone after ``git pull``; the ECO sessions up to the last slew
                            session ran at 2489f10 (run 044) and the stages up to the detailed
                            route at b8f0135 (run 043), in the same clone, and their inputs have
                            the same content at 353cec0
views and runs of record    732154a, the commit that adds this record: ``make handoff`` and
                            ``signoff run --record`` in the workspace on run 045's files, with this
                            record and the README being written in the working tree; ``signoff
                            run --release`` on the same files at ded6094
==========================  =====================================================================

Run 045 is not a rebuild from an empty clone of one commit: see the commits above. A rebuild of
353cec0 from an empty clone has not been run. Its stages ran as the commands that
``flow/backend.mk`` lists, one by one in the clone, since the clone's stamps of its first stages had
been rewritten with the workspace's paths during run 044 and ``make`` would have rebuilt from
synthesis there.

Sign-off
--------

================================================  =============================================
run                                               verdict
================================================  =============================================
``signoff run signoff/rxfe.toml --record`` in     **SIGNOFF PASS**: 29 checks passing,
the workspace on run 045's files (this record's   ``lock`` included; ``frozen``, ``rebuilt``,
commit being written in the working tree)         ``levels``, ``faults`` and ``record`` not
                                                  applicable; it wrote ``runs/signoff.csv``
``signoff run signoff/rxfe.toml --release`` in    **SIGNOFF PASS**: 30 checks passing, ``record``
the workspace on run 045's files, at commit       18 of 18 against the committed
ded6094                                           ``runs/signoff.csv``; ``frozen``, ``rebuilt``,
                                                  ``levels`` and ``faults`` not applicable
================================================  =============================================

Figures of the layout (``runs/signoff.csv`` and the sign-off reports): setup slack +0.156 ns at
ss, hold slack +0.074 ns at ff, static IR drop 1.17% on VDD and 1.09% on VSS with each SRAM at 8 mW, power 167.54 mW at
the workload at ss, 50,501 cells synthesized, 679,189 um2 of cells, die 3,080.62 x 2,200.48 um
(aspect 1.400), FFT throughput 231 cycles per line symbol, no line symbol missing, mutants 28 of 30
and 16 of 20 in control. ``electrical`` passes on every pin, ``tone_clk`` and the SRAM outputs
among them. LVS, DRC (density not checked), antennas, netlist simulation (24 of 24) and the clock
checks pass. SRAM timing rests on the kit's typical-only views with a 10% derate, so every figure
through an SRAM is an estimate. The synthesized netlist that sign-off read (``1_2_yosys.v``) is the
one that a ``make`` target started in the workspace wrote again during run 044's sign-off run, from
the same RTL, with the same 50,511 cells and 378,811 um2 as run 043's (run 044's record).

Run 045's first pass (commit 8eedc50, ``buf_8`` repeaters on signals) failed ``electrical`` on one
pin, ``scan_out_7__port_3/A`` at 0.5507 ns of slew at ss in both modes (0.5 allowed); its ``drc``
was stopped unfinished, and every other check passed. The second pass is the layout of this
release.

The project's own checks
------------------------

From ``make -k own-checks`` in the workspace on run 045's files:

==============================  ========  =======================================================
check                           verdict   figure
==============================  ========  =======================================================
crossing arrivals               PASS      0.447 ns at ss, 0.189 ns at ff (0.5 allowed), 4,232
                                          paths
clock trees                     PASS      at ss: ``clk_core`` 2.976 to 3.355 ns (skew 0.379; 3.5
                                          allowed), ``clk_h`` 3.081 to 3.441 ns (0.361), ``clk_q``
                                          3.092 to 3.239 ns (0.147), ``afe_clk`` 2.926 ns and
                                          ``tone_clk`` 3.404 ns (4.0 allowed); ff passes
                                          (``tone_clk`` 1.265 ns)
utilization                     PASS      47.97% (48% +- 0.5)
local density                   FAIL      76.7% in the densest 50 um bin, 48 bins over 60% (our
                                          bar)
scan shift                      PASS      8 chains, 7,536 flops, 128 bits through each
four-state reset                PASS      no unknown sample
==============================  ========  =======================================================

The hand-off's own checks and reports, ``make handoff-views handoff-record``, ``make -k
handoff-check handoff-timings handoff-shift-ss handoff-shift-ff``, ``make handoff-match``, ``make
handoff-check-bad`` and ``make handoff-shift-bad`` in the workspace on run 045's layout: LEF
abstract PASS; timing views within 50 ps of the flat block on 684 of 684 figures at ss, tt and ff;
scan description equal to the stitching report on 8 of 8 chains; every built view equal to the
committed one; each check failing on its spoiled input. Reports: the TEQ accumulator paths have
+2.386 ns of setup slack at ss, the intake hops +9.785 and +8.531 ns; worst hold on the crossings
at ff +0.095 ns (``clk_core`` to ``clk_h``, ``u_sched.load_pilot_imag[11]`` into
``u_symsync.pilot_imag[11]``), +0.120 ns (``clk_h`` to ``clk_core``) and +0.121 ns (``clk_q`` to
``clk_core``). Shift with the layout's delays: PASS at ss and at ff, 8 of 8 chains with 128 bits each (``make handoff-shift-ss
handoff-shift-ff``); with one scan flop given 60 ns from clock to output (``make handoff-shift-bad``)
chain 5 broke and the other seven passed.

Views
-----

The small views are committed in ``handoff/`` (``make handoff-update``), and ``make
handoff-match`` holds the built ones to them. Against release 1.2 every view changed except
``rxfe_func.sdc``, and the two crossing-arrival reports are new. Against run 044's views
(committed at bae5015) the three timing views and the two crossing-arrival reports changed:
the ``tone_clk`` pin's capacitance fell from 0.424 pF (the wire from its port buffer) to 4.2 fF at
ss, and its rising arc at the constraints' 50 fF load from about 4.33 to 3.22 ns.

============================================  =========  ================================================================
file                                              bytes  sha256
============================================  =========  ================================================================
``rxfe.lef``                                     29,105  4eae1892d9333b24658e423ac291e0f11dee95eac623752d12a638d7380eb9f8
``rxfe_ss_100C_1v60.lib``                       143,647  e7003d09bd173a938fffad23ff6cfddc58e92e9cbb18c87066426cef5f8d2073
``rxfe_tt_025C_1v80.lib``                       143,627  7b9f53924e428dd35a216e69df6a33e05f799b30932827a110091d73a9a08c20
``rxfe_ff_n40C_1v95.lib``                       143,628  dde32dffab3e03bf7594d026ac254440d5e0eb522d62c995d41388a758a3395d
``rxfe_func.sdc``                                 3,264  79261bb78d214ba318633c3d0e889f453ffc61d90e6c23df0de6dd364d8d9665
``rxfe_shift.sdc``                                1,621  80536756407e4bc80feed42cae030465894c6de5a27fa4d35d00453fa1d1be61
``rxfe_scan.txt``                                 2,465  683a412dd3a404b85c33ea65f651743fbb146ada94b461b90e2a53f099fdd082
``rxfe_scan_chains.csv``                        719,283  3990e793e0ecea7aa442e46bd7a85a6c8f7a987909ebb6064e068b21e2fd02a5
``rxfe_crossing_arrivals_ss_100C_1v60.txt``     106,549  d3fccde30b04379a34452986ad0d7737172508c3414e3904c1a412ca6fad572c
``rxfe_crossing_arrivals_ff_n40C_1v95.txt``     106,488  a1d5645b7c270794b7e1c6bc2dcd81ae5f46319f0a08f167bafc1cfa60c8f800
============================================  =========  ================================================================

The crossing-arrival reports list every ``clk_core`` to ``clk_h`` and ``clk_core`` to ``clk_q``
path in both directions, with each capture register's clock arrival and its launching registers'
earliest and latest arrivals, from the hand-off's own extraction of each corner: worst difference
0.460 ns at ss and 0.182 ns at ff, none over 0.5 ns. (The own crossing check reads 0.447 and 0.189
ns on the flow's final extraction.)

The large views, built by ``make handoff-views`` under ``build/handoff/release`` (``make
handoff-record``):

================================  ===========  ================================================================
file                                    bytes  sha256
================================  ===========  ================================================================
``rxfe.gds``                      221,297,212  2d3f25d1d8027bf8cc0fa664a09bdf74c890f94ef74bfcf6d935cebe1577ed27
``rxfe.v``                          8,570,532  82ff5ed8d13de59e9bb37a7478fc896f731cb7d7e00d0710203b12f0982a56e1
``rxfe.pg.v``                      12,923,686  c63d924362439f7c2e083183268d0bea42a5e31cd4f22fd0733b18ffe316c7e8
``parasitics/ss_100C_1v60.spef``   89,586,357  3bc501cdac2ffacc5d1654691f42052105f2cb9ed4d1dd0d2c3e47be1b0c233f
``parasitics/tt_025C_1v80.spef``   88,280,613  542eaf37baf12b4f7002b1439bc88151ec73e37bf16a3f60137a17f700e57fa4
``parasitics/ff_n40C_1v95.spef``   87,161,444  55a5b82bd28c55bd8017b741172f410da40dd3448dc32cd2d14587e90587639b
================================  ===========  ================================================================

The GDS carries the date of its build in its headers, and each SPEF file in its ``*DATE`` line, so
another build of the same layout gives other checksums for those four files.

Pending rows
------------

``signoff/pending`` holds one row, of the project's own checks:

``local-density``
    76.7% in the densest 50 um bin (60% is our bar), 48 bins over.

The row ``clock-trees`` is closed: insertion at ss is within the specification's bars in every
domain and at both forwarded clock pins. The row ``handoff-crossing-arrivals`` was closed by the
two reports above.

What else is open
-----------------

- The port session comes after the last slew session, so no flow step repairs a slew or a load
  that its own edits leave; sign-off checks them, and its first pass in run 045 missed on one
  repeater. The session places its repeaters on the straight line to the pin, and one that falls
  on an SRAM goes to the SRAM's edge, so a chain can run round an SRAM with a longer span than the
  rule's (693 and 691 um on ``scan_out[6]`` and ``[7]``, 786 um on ``tone_clk``).
- Every antenna session repeats its route after a repair round that found nothing: in run 045 two
  routes without a change, about ten minutes.
- The tree stage still builds a forwarded clock's chain to its port buffer where global placement
  left it (``flow/cts_trunk.tcl``); the port session moves the buffer to its pin afterwards. The
  tree stage was not changed, since that would change every stage after it.
- The views are of the functional mode; no shift-mode views are written.
- The shift simulation with the layout's delays annotates every cell's delays but only the wires of
  the clock network, the scan path and the scan-enable and scan-mode nets, and leaves the SRAMs'
  delays out.
- The forwarded clocks' port-timing table in the integration notes and the counts of the clock
  trees' cells are release 1.2's and say so.
- A placement halo for the chip's cells round each instance, the spacing of the two instances, the
  chip's share of the static drop and its feed points on the ring are to be agreed with the chip.
