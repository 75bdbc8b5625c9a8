RXFE release 1.1
================

Release 1.1 hands the ``rxfe`` block to the chip with the clock skew and
crossing-window ECO of run 036 (*036: clock skew and crossing-window ECO on run
035's layout*): the signed-off layout, its views and its integration notes
(*RXFE integration notes*). It replaces release 1.0 (*RXFE release 1.0*), whose
layout is run 035's. This record says what was run on it and what stays open.

Commits
-------

==========================  =====================================================================
what                        commit
==========================  =====================================================================
layout                      e791e02: ``make signoff`` from a clean checkout of it built the layout
                            of the release (run 037)
runs of record              e784af5: ``signoff run --record`` and ``signoff run --release`` ran
                            in a checkout of it on run 036's layout files, whose database run 037
                            rebuilt byte for byte, and ``make handoff`` ran in a clean clone of
                            it on run 037's files
release                     the commit that adds this record; against e784af5 it changes only
                            documents, the run records and ``runs/signoff.csv``, which the
                            ``--record`` run wrote
==========================  =====================================================================

Between e791e02 and e784af5 no file that the flow reads changed (``git diff --name-only``: the
hand-off's makefile, its shift simulation scripts and their bad input, the shift testbench, which
gains an SDF annotation that only the hand-off's simulation turns on, the committed Liberty views,
the docs, the run records and the pending rows).

Layout
------

Run 037 (*037: make signoff from a clean checkout of the skew ECO's flow*) ran ``make signoff``
in a clean clone of e791e02 with an empty build folder and an empty ``HOME``, at the pinned thread
counts, in 194 minutes 58 seconds (CI's test command and two sign-off runs shared the machine for parts of it). Its final database is run 036's byte for byte, and its GDS differs from run
036's only in the dates of its 520 header records. ``make signoff`` exited with status 2
because two of the project's own checks failed (below), after running the sign-off run as it
should.

Sign-off
--------

================================================  =============================================
run                                               verdict
================================================  =============================================
``signoff run signoff/rxfe.toml --record``,       **SIGNOFF PASS**, 28 checks passing; ``lock``
inside ``make signoff`` of run 037, commit        not applicable (the clone lay outside the
e791e02                                           workspace, with no locked limits beside it);
                                                  its ``runs/signoff.csv`` equals the committed one
``signoff run signoff/rxfe.toml --record`` on     **SIGNOFF PASS**, 29 checks passing, ``lock``
run 036's layout, commit e784af5                  included; it wrote ``runs/signoff.csv``
``signoff run signoff/rxfe.toml --release`` on    **SIGNOFF PASS**, 30 checks passing under the
run 036's layout, commit e784af5                  release bars, ``lock`` and ``record`` (18 of 18
                                                  figures) included
================================================  =============================================

Figures of the layout (``runs/signoff.csv`` and the sign-off reports): setup slack +0.168 ns at
ss, hold slack +0.017 ns (``func`` and ``shift``, ff, the scan hop into
``u_symsync.symbol_phase[0]``), +0.071 ns at tt and +0.167 ns at ss, clock-pin slew 133.0 ps at
tt, port skew 0.668 ns, static IR drop 1.15% on VDD and 1.07% on VSS with each SRAM at 8 mW,
power 164.5 mW at the workload at ss, 50,697 cells synthesized, 666,289 um2 of cells, die
3,080.62 x 2,200.48 um (aspect 1.400), FFT throughput 231 cycles per line symbol, no line symbol
missing. SRAM timing rests on the kit's typical-only views with a 10% derate, so every figure
through an SRAM is an estimate.

The project's own checks
------------------------

From ``make -k own-checks`` inside run 037's ``make signoff``; every report equals run 036's.

==============================  ========  =======================================================
check                           verdict   figure
==============================  ========  =======================================================
crossing arrivals               PASS      0.450 ns at ss, 0.197 ns at ff (0.5 allowed)
clock trees                     FAIL      at ss, on insertion only: ``clk_core`` 4.17 to 4.74 ns
                                          (skew 0.57 ns), ``clk_h`` 4.48 to 4.93 ns (skew 0.45),
                                          ``clk_q`` 4.47, ``afe_clk`` 4.17, ``tone_clk`` 4.22 ns;
                                          ff passes
utilization                     PASS      47.93% (48% +- 0.5)
local density                   FAIL      71.4% in the densest 50 um bin (60% is our bar)
scan shift                      PASS      8 chains, 7,457 flops, 128 bits through each
four-state reset                PASS      no unknown sample
==============================  ========  =======================================================

The hand-off's own checks and reports, ``make handoff`` in a clean clone of e784af5 on run 037's
layout: LEF abstract PASS; timing views within 50 ps of the flat block on 684 of 684 figures at
ss, tt and ff; scan description equal to the stitching report on 8 of 8 chains; every committed
view equal to the built one. Reports: the TEQ accumulator paths have +2.290 ns of setup slack at
ss, the intake hops +8.431 and +8.882 ns; worst hold on the crossings at ff +0.021 ns
(``clk_core`` to ``clk_h``). Shift with the layout's delays: PASS at ss and at ff, 8 of 8 chains with 128 bits each (``make handoff-shift``; its bad input, one scan flop at 60 ns from clock to output, broke that flop's chain alone, ``make handoff-shift-bad`` in the same clone, and every other check rejected its bad input, ``make handoff-check-bad``). The intake latency test
passes (2 core cycles from capture to ring, 4 allowed; ``make test`` at commit 4e9ff5e).

Views
-----

The small views are committed in ``handoff/``. ``make handoff`` on run 037's layout built them
equal byte for byte to the committed ones, which had been built from run 036's identical database.
Against release 1.0 only the three Liberty views changed:

=========================  =========  ================================================================
file                           bytes  sha256
=========================  =========  ================================================================
``rxfe.lef``                  29,141  6af99ea102e9945fd4a58af7f49821f5434f96b9f5ec46412345e7f83bae6720
``rxfe_ss_100C_1v60.lib``    143,647  0092d78470d4a7a119448e9c62ffe4b2adb671717723f883e5efa0d30cc96b8a
``rxfe_tt_025C_1v80.lib``    143,627  37b273ee106f8127b68e1488e5b82ba2c7ddfcf683902772342f809007b65ad1
``rxfe_ff_n40C_1v95.lib``    143,626  a0fdae90201517906f930e2dfcfa7c2bc73e853c2a61e15255d91404c16c0343
``rxfe_func.sdc``              3,264  79261bb78d214ba318633c3d0e889f453ffc61d90e6c23df0de6dd364d8d9665
``rxfe_shift.sdc``             1,577  e794c84bfe6a8090b72d890fe53f27cc518c48bb236faa310789e9869f8f0a4c
``rxfe_scan.txt``              2,798  20eab025cac91d1c3409a6c210d02bf54b8fcebaafa034ec551d437da97df53b
``rxfe_scan_chains.csv``     710,893  472c0e139b9ddbf7d64d7e2bca1a1655ab6cbcbfebb8dc21775dea3f8f58e1a9
=========================  =========  ================================================================

The large views, rebuilt by ``make handoff`` under ``build/handoff/release`` (``make
handoff-record``), from run 037's layout:

================================  ===========  ================================================================
file                                    bytes  sha256
================================  ===========  ================================================================
``rxfe.gds``                      219,895,496  4b86b20a158c94bea923137d4cae307baff603941e755e78ce2140fd0b5dbf5d
``rxfe.v``                          8,488,296  a001eb36c8d89ffa913074dd9590402d8b6e803aa1727406294dfdf1554c4252
``rxfe.pg.v``                      12,815,534  c3f8cf6161211135ce065a1eecf59b26f58f121d2104f56f2c65e701ad5d1f12
``parasitics/ss_100C_1v60.spef``   87,347,213  cb1715c9f459d8a733e401259d0f000e02abd88d6649fe3f4c1379a50e08584a
``parasitics/tt_025C_1v80.spef``   86,111,053  90c8d3e9cea913f193b868f694cec9627e8dfb3ce595b3ae073898c0c248fcc0
``parasitics/ff_n40C_1v95.spef``   85,026,247  7f6519480dc3e92e33de64d8c084e525c8c51cdff95e5ae1ad14403612ffe2f2
================================  ===========  ================================================================

The two netlists' checksums equal those of the hand-off build on run 036's layout. The GDS carries
the date of its build in its library and structure headers, and each SPEF file in its ``*DATE``
line, so another build of the same layout gives other checksums for those four files.

Pending rows
------------

``signoff/pending`` holds two rows at this release, both of the project's own checks, each kept
after attempts that did not meet it:

``clock-trees``
    Insertion at ss: 4.17 to 4.74 ns to ``clk_core`` registers (3.5 allowed), 4.38 to 4.93 ns to
    the divided ones and 4.17 and 4.22 ns to the forwarded clock pins (4.0 allowed). Three attempts
    at insertion (the tree builder, own trees on met4 and met5, own trees on met3 to met5); limited
    by the 2.1 mm from the ``clk_h`` mux to the tone bus, about 0.45 ns a clock-buffer stage at ss
    and about 0.4 ns of slew repairs; the skew ECO added 0.15 ns to ``clk_h`` to close the crossing
    window. Skew is within its limit in every domain (``clk_core`` 0.57 ns). ff passes.
``local-density``
    71.4% in the densest 50 um bin after every repair (60% is our bar), 36 bins over, in channel B,
    after a lower placement density, soft channel blockages with the repairs estimated at
    placement, and a wider channel A.

The row ``crossing-arrivals`` of release 1.0 is gone: the crossing window is 0.450 ns at ss and
0.197 ns at ff.

What else is open
-----------------

- Global routing leaves 131 overflow before detailed routing (the bar is 0); the detailed router and
  the clock session end with no violation.
- The skew ECO lowered the block's worst hold to +0.017 ns at ff (with 50 ps of hold uncertainty),
  on the scan hop into ``u_symsync.symbol_phase[0]``, and hold on the ``clk_core`` to ``clk_h``
  crossings at ff to +0.021 ns, behind the ``clk_h`` gate that it delayed (release 1.0: +0.057 ns).
- The views are of the functional mode; no shift-mode views are written.
- The shift simulation with the layout's delays annotates every cell's delays but only the wires of
  the clock network, the scan path and the scan-enable and scan-mode nets, and leaves the SRAMs'
  delays out.
- A placement halo for the chip's cells round each instance, the spacing of the two instances,
  the chip's share of the static drop and its feed points on the ring are to be agreed with the
  chip.
