RXFE release 1.2
================

Release 1.2 hands the ``rxfe`` block to the chip with the layout of run 040 (*040: the last slew
session with diodes taken off, signed off*), which run 041 rebuilt from a clean checkout (*041:
make signoff from a clean checkout of run 040's flow*): the layout with SIGNOFF PASS from the sign-off
command, its views and its integration notes (*RXFE integration notes*). The block is not yet signed
off against the specification, because the project's own clock-tree check fails on insertion delay
at ss and its local-density bar fails (see Pending rows). It replaces release 1.1 (*RXFE release 1.1*), whose
layout is run 036's. This record says what was run on it and what stays open.

Against release 1.1 the flow routes globally with 30 rounds of rip-up and reroute and ends without
overflow, repairs hold again after the clock skew ECO, and ends with a last slew session on the
routed database. The RTL, the constraints, the floorplan and the clock trees' construction are
unchanged.

Commits
-------

==========================  =====================================================================
what                        commit
==========================  =====================================================================
layout                      9a95ef8: ``make signoff`` from a clean checkout of it built the layout
                            of the release (run 041); its flow files are those of 13ce3cb
views                       2b8c057: the small views in ``handoff/``, built by ``make handoff``
                            from run 040's database, and the integration notes on its figures
runs of record              2b8c057 and b1b6c1c: ``signoff run --record`` at 2b8c057 and ``signoff
                            run --release`` at b1b6c1c, both in the workspace on run 041's
                            layout files (with this record and the README being written in the
                            working tree), and ``make handoff`` in a clone at 2b8c057 on run
                            041's files
release                     the commit that adds this record; against 9a95ef8 it changes only
                            the committed views, documents, the run records and the pending rows
==========================  =====================================================================

Layout
------

Run 041 ran ``make signoff`` in a clean clone of 9a95ef8 with an empty build folder and an empty
``HOME``, at the pinned thread counts, in 176 minutes 40 seconds (``make handoff`` and a sign-off
run shared the machine for parts of it). 39 of the 40 databases that the flow writes equal run
040's byte for byte, ``6_final.odb`` among them; the global-route database is 20 bytes longer, with
the same log, cells, placement, nets and routing guides, and the detailed route that reads it is
the same. Its GDS differs from run 040's only in the dates of its 520 header records. ``make
signoff`` ended with make's error on the target because two of the project's own checks failed
(below), after running the sign-off run as it should.

Sign-off
--------

================================================  =============================================
run                                               verdict
================================================  =============================================
``signoff run signoff/rxfe.toml --record``,       **SIGNOFF PASS**, 28 checks passing; ``lock``
inside ``make signoff`` of run 041, commit        and ``record`` not applicable (the clone lay
9a95ef8                                           outside the workspace); its
                                                  ``runs/signoff.csv`` equals the committed one
``signoff run signoff/rxfe.toml --record`` on     **SIGNOFF PASS**, 29 checks passing, ``lock``
                                                  included; it rewrote ``runs/signoff.csv``
                                                  without a change
run 041's layout in the workspace, commit
2b8c057
``signoff run signoff/rxfe.toml --release`` on    **SIGNOFF PASS**, 30 checks passing under the
                                                  release bars, ``lock`` and ``record`` (18 of 18
                                                  figures) included; commit b1b6c1c
run 041's layout in the workspace
``signoff run signoff/rxfe.toml --record`` and    **SIGNOFF PASS** both: 29 checks with ``lock``
``--release`` on run 040's files (the same        (``--record``, commit 13ce3cb's flow, which
database) in the workspace                        wrote the committed ``runs/signoff.csv``), and
                                                  30 under the release bars with ``lock`` and
                                                  ``record`` (18 of 18 figures) at commit 9a95ef8
                                                  with the views of 2b8c057 in the working tree
================================================  =============================================

Figures of the layout (``runs/signoff.csv`` and the sign-off reports): setup slack +0.148 ns at
ss, hold slack +0.066 ns (``func`` and ``shift``, ff, ``u_teq.shadow_tap[0][29]`` into
``u_teq.tap[1][13]``), +0.137 ns at tt and +0.206 ns at ss, clock-pin slew 128.0 ps at tt, port
skew 0.678 ns, no pin over a slew or capacitance limit at any corner, static IR drop 1.15% on VDD
and 1.07% on VSS with each SRAM at 8 mW, power 164.5 mW at the workload at ss, 50,697 cells
synthesized, 666,507 um2 of cells, global routing without overflow, die 3,080.62 x 2,200.48 um
(aspect 1.400), FFT throughput 231 cycles per line symbol, no line symbol missing. SRAM timing
rests on the kit's typical-only views with a 10% derate, so every figure through an SRAM is an
estimate.

The project's own checks
------------------------

From ``make -k own-checks`` inside run 041's ``make signoff``; every report equals run 040's.

==============================  ========  =======================================================
check                           verdict   figure
==============================  ========  =======================================================
crossing arrivals               PASS      0.470 ns at ss, 0.201 ns at ff (0.5 allowed)
clock trees                     FAIL      at ss, on insertion only: ``clk_core`` 4.18 to 4.75 ns
                                          (skew 0.57 ns), ``clk_h`` 4.47 to 4.96 ns (skew 0.49),
                                          ``clk_q`` 4.50, ``afe_clk`` 4.18, ``tone_clk`` 4.22 ns;
                                          ff passes
utilization                     PASS      47.93% (48% +- 0.5)
local density                   FAIL      71.4% in the densest 50 um bin (60% is our bar)
scan shift                      PASS      8 chains, 7,457 flops, 128 bits through each
four-state reset                PASS      no unknown sample
==============================  ========  =======================================================

The hand-off's own checks and reports, ``make handoff`` in a clone at 2b8c057 (a clean clone of 9a95ef8, pulled) on run 041's
layout: LEF abstract PASS; timing views within 50 ps of the flat block on 684 of 684 figures at ss,
tt and ff; scan description equal to the stitching report on 8 of 8 chains; every committed view
equal to the built one. Reports: the TEQ accumulator paths have +2.286 ns of setup slack at ss,
the intake hops +8.431 and +8.873 ns; worst hold on the crossings at ff +0.077 ns (``clk_core`` to
``clk_h``, ``u_tone.stage_first`` into ``u_tone.u_bus.tone_first``; release 1.1: +0.021 ns).
Shift with the layout's delays: PASS at ss and at ff, 8 of 8 chains with 128 bits each (``make
handoff-shift``). In the same clone, ``make -k handoff-check-bad handoff-shift-bad`` passed: every
check rejected its bad input, and one scan flop (``_85404_``) at 60 ns from clock to output broke
chain 4, that flop's chain, alone. The intake latency test passes (2 core cycles from capture to
ring, 4 allowed; ``make intake-unit``, part of ``make test``).

Views
-----

The small views are committed in ``handoff/``. ``make handoff`` on run 041's layout built them
equal byte for byte to the committed ones, which were built from run 040's identical database.
Against release 1.1 the abstract and the two constraint files are unchanged; the three Liberty
views moved by up to 0.33 ns at ss (``tone_data[12]``), and the scan description names other
diodes on the scan-mode net and other drive strengths of a few scan flops:

=========================  =========  ================================================================
file                           bytes  sha256
=========================  =========  ================================================================
``rxfe.lef``                  29,141  6af99ea102e9945fd4a58af7f49821f5434f96b9f5ec46412345e7f83bae6720
``rxfe_ss_100C_1v60.lib``    143,647  c5a1d57fb6eb6538e3b1546d99709d79a5357576628297063c691ccc6d48970f
``rxfe_tt_025C_1v80.lib``    143,625  8cd8505e3ab81e745b9938bcb995dc61e6bb6b6dc3bc297173a635574be2e8e2
``rxfe_ff_n40C_1v95.lib``    143,625  f8e1dd8fe9bae334112726bdda6c1c3a9dd245efdb55cce7883f4c2c0e9ce704
``rxfe_func.sdc``              3,264  79261bb78d214ba318633c3d0e889f453ffc61d90e6c23df0de6dd364d8d9665
``rxfe_shift.sdc``             1,577  e794c84bfe6a8090b72d890fe53f27cc518c48bb236faa310789e9869f8f0a4c
``rxfe_scan.txt``              2,798  0e3e7a2a3c831d558ad4cb5d460975735bd10c64d1f686b3d29b8fb2de2e4685
``rxfe_scan_chains.csv``     710,893  c27d3002ef59d8446b08ad8d36c681e6b32fa0a93358cbe222032c7d015ec13e
=========================  =========  ================================================================

The large views, rebuilt by ``make handoff`` under ``build/handoff/release`` (``make
handoff-record``), from run 041's layout:

================================  ===========  ================================================================
file                                    bytes  sha256
================================  ===========  ================================================================
``rxfe.gds``                      219,732,988  870810049d8ec376a24e49a60dab1dbe7bd8545e0110b19f7fd146d7d5bbb3d0
``rxfe.v``                          8,489,227  be5fdda0ce57b32ca12945b75821f2008a25d2aed2320ed5c57c428f98504cac
``rxfe.pg.v``                      12,816,651  3ea10fb46163b0b09bb329e7aa6a7a2f28e139044a12946d507cf08fa7fa5bb8
``parasitics/ss_100C_1v60.spef``   87,478,697  2dd1ce6d9ad9d3721b6fb6c04cafb6fbcc5d4f1749d8b25991b0126271cc7b90
``parasitics/tt_025C_1v80.spef``   86,244,538  bfda4f732ad6aa8e13793b15d19d904b4fad82194d2a6c6a7becf45a10748298
``parasitics/ff_n40C_1v95.spef``   85,171,889  328516775370ddeb4882a20cb8f89a1a2ae6bfb72b38a949f71ce45cc82b610c
================================  ===========  ================================================================

The two netlists' checksums equal those of the hand-off build on run 040's layout. The GDS carries
the date of its build in its library and structure headers, and each SPEF file in its ``*DATE``
line, so another build of the same layout gives other checksums for those four files.

Pending rows
------------

``signoff/pending`` holds two rows at this release, both of the project's own checks, each kept
after attempts that did not meet it:

``clock-trees``
    Insertion at ss: 4.18 to 4.75 ns to ``clk_core`` registers (3.5 allowed), 4.38 to 4.96 ns to
    the divided ones and 4.18 and 4.22 ns to the forwarded clock pins (4.0 allowed). Three attempts
    at insertion (the tree builder, own trees on met4 and met5, own trees on met3 to met5); limited
    by the 2.1 mm from the ``clk_h`` mux to the tone bus, about 0.45 ns a clock-buffer stage at ss
    and about 0.4 ns of slew repairs; the skew ECO added 0.15 ns to ``clk_h`` to close the crossing
    window. Skew is within its limit in every domain (``clk_core`` 0.57 ns). ff passes.
``local-density``
    71.4% in the densest 50 um bin after every repair (60% is our bar), 36 bins over, in channel B,
    after a lower placement density, soft channel blockages with the repairs estimated at
    placement, and a wider channel A.

What else is open
-----------------

- The hold sessions aim at 0.08 ns but judge it on wires that the repair estimates from the
  placement: the worst hold path at ff (+0.066 ns extracted) reads +0.121 ns on those estimates, so
  the sessions leave it (run 041's record).
- The last slew session's repeaters cross ``u_sym1`` on met5 near ``clk_core`` trunk nets; in its
  first trial (run 039) a reroute there detoured a trunk net to 0.6145 ns, and a later change near
  those nets could do so again.
- The views are of the functional mode; no shift-mode views are written.
- The shift simulation with the layout's delays annotates every cell's delays but only the wires of
  the clock network, the scan path and the scan-enable and scan-mode nets, and leaves the SRAMs'
  delays out.
- A placement halo for the chip's cells round each instance, the spacing of the two instances,
  the chip's share of the static drop and its feed points on the ring are to be agreed with the
  chip.
