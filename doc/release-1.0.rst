RXFE release 1.0
================

Release 1.0 hands the ``rxfe`` block to the chip: the signed-off layout, its
views and its integration notes (*RXFE integration notes*). This record says
what was run on it and what stays open.

Commits
-------

==========================  =====================================================================
what                        commit
==========================  =====================================================================
layout                      e098d42: ``make signoff`` from a clean checkout of it built the layout
                            of the release (run 035)
runs of record              a900540: ``signoff run --record`` and ``signoff run --release`` ran
                            in a checkout of it, on run 035's layout files
release                     the commit that adds this record; against a900540 it changes only
                            documents (this record, the README, the integration notes, run
                            035's excerpts)
==========================  =====================================================================

Between e098d42 and a900540 no file that the flow reads changed (``git diff --name-only``: the
top ``Makefile``, which adds the intake test to ``make test``, the hand-off's makefile and scripts,
the committed views, the intake test, the docs, the run records and the reasons of the pending
rows).

Layout
------

Run 035 (*035: make signoff from a clean checkout*) ran ``make signoff`` in a clean clone of
e098d42 with an empty build folder and an empty ``HOME``, at the pinned thread counts, in 158
minutes 40 seconds. It rebuilt run 034's final database byte for byte; its GDS differs from run
034's only in the dates of its header records. ``make signoff`` exited with status 2 because three
of the project's own checks failed (below), after running the sign-off run as it should.

Sign-off
--------

================================================  =============================================
run                                               verdict
================================================  =============================================
``signoff run signoff/rxfe.toml --record``,       **SIGNOFF PASS**, 28 checks passing; ``lock``
inside ``make signoff`` of run 035, commit        not applicable (the clone lay outside the
e098d42                                           workspace, with no locked limits beside it)
``signoff run signoff/rxfe.toml --record`` on     **SIGNOFF PASS**, 29 checks passing, ``lock``
                                                  included; ``runs/signoff.csv`` unchanged
run 035's layout, commit a900540
``signoff run signoff/rxfe.toml --release`` on    **SIGNOFF PASS**, 30 checks passing under the
                                                  release bars, ``lock`` and ``record`` (18 of 18
                                                  figures) included
run 035's layout, commit a900540
================================================  =============================================

Figures of the layout (``runs/signoff.csv``): setup slack +0.167 ns at ss, hold slack +0.057 ns
(``func``, ff), shift-mode hold +0.070 ns (ff), clock-pin slew 133.0 ps at tt, port skew
0.672 ns, static IR drop 1.15% on VDD and 1.07% on VSS with each SRAM at 8 mW, power 164.6 mW at
the workload at ss, 50,697 cells synthesized, 666,375 um2 of cells, die 3,080.62 x 2,200.48 um
(aspect 1.400), FFT throughput 231 cycles per line symbol, no line symbol missing. SRAM timing rests
on the kit's typical-only views with a 10% derate, so every figure through an SRAM is an
estimate.

The project's own checks
------------------------

From ``make -k own-checks`` inside run 035's ``make signoff``; every report equals run 034's.

==============================  ========  =======================================================
check                           verdict   figure
==============================  ========  =======================================================
crossing arrivals               FAIL      0.542 ns at ss (9 paths over 0.5 ns); 0.228 ns at ff
clock trees                     FAIL      at ss: ``clk_core`` 4.17 to 5.02 ns, skew 0.85 ns;
                                          ``clk_h`` 4.78, ``clk_q`` 4.47, ``afe_clk`` 4.17,
                                          ``tone_clk`` 4.22 ns; ff passes
utilization                     PASS      47.93% (48% +- 0.5)
local density                   FAIL      71.4% in the densest 50 um bin (60% is our bar)
scan shift                      PASS      8 chains, 7,457 flops, 128 bits through each
four-state reset                PASS      no unknown sample
==============================  ========  =======================================================

The hand-off's own checks and reports, ``make handoff`` on run 035's layout at a900540's scripts:
LEF abstract PASS; timing views within 50 ps of the flat block on 684 of 684 figures at ss, tt
and ff; scan description equal to the stitching report on 8 of 8 chains; every committed view
equal to the built one; each check rejects its bad input (``make handoff-check-bad``). Reports: the
TEQ accumulator paths have +2.290 ns of setup slack at ss, the intake hops +8.559 and +8.882 ns;
worst hold on the crossings at ff +0.057 ns (``clk_core`` to ``clk_h``). The intake latency test
passes (2 core cycles from capture to ring, 4 allowed).

Views
-----

The small views are committed in ``handoff/``. ``make handoff`` on run 035's layout built them
equal byte for byte to the committed ones, which had been built from run 034's identical database:

=========================  =========  ================================================================
file                           bytes  sha256
=========================  =========  ================================================================
``rxfe.lef``                  29,141  6af99ea102e9945fd4a58af7f49821f5434f96b9f5ec46412345e7f83bae6720
``rxfe_ss_100C_1v60.lib``    143,647  a350ccd711e89ba2f6cf7b368de8e04accb42a42e97eb8821fce054d6204359a
``rxfe_tt_025C_1v80.lib``    143,627  8fb047b1ff87bf907ea360074fb0c6948f62f606652a1869359b39d6aaa22d02
``rxfe_ff_n40C_1v95.lib``    143,626  fbe4d0afe801935da28c6c1278e8b62bd6e7af573aac2b7bef700c67505bc6e0
``rxfe_func.sdc``              3,264  79261bb78d214ba318633c3d0e889f453ffc61d90e6c23df0de6dd364d8d9665
``rxfe_shift.sdc``             1,577  e794c84bfe6a8090b72d890fe53f27cc518c48bb236faa310789e9869f8f0a4c
``rxfe_scan.txt``              2,798  20eab025cac91d1c3409a6c210d02bf54b8fcebaafa034ec551d437da97df53b
``rxfe_scan_chains.csv``     710,893  472c0e139b9ddbf7d64d7e2bca1a1655ab6cbcbfebb8dc21775dea3f8f58e1a9
=========================  =========  ================================================================

The large views, rebuilt by ``make handoff`` under ``build/handoff/release`` (``make
handoff-record``), from run 035's layout:

================================  ===========  ================================================================
file                                    bytes  sha256
================================  ===========  ================================================================
``rxfe.gds``                      219,900,752  6ce9d4f7026e2b75aaef77f93cbe95894e333de32a65280db99fa4ddb6f9ef45
``rxfe.v``                          8,489,619  22d06d278f7cb44b1d1bc41f70f10c7cadf9be20224e067e945d51763db1ba74
``rxfe.pg.v``                      12,817,415  76f0abbf6c8a70da41114899df69ed760775a6ca94864384c15972d08bb05a71
``parasitics/ss_100C_1v60.spef``   87,350,943  c192c5d12f83b1d71ee1944f9e9a855071601f1cd14317b11a54f0158b67c3fb
``parasitics/tt_025C_1v80.spef``   86,115,388  c408848418126acb2fe82537a1ee716812ca5d2b631f20a1d319c1da722a9fdf
``parasitics/ff_n40C_1v95.spef``   85,030,242  9179c401240530f00847fc71c22d778a66edc614102456328709fc4289454229
================================  ===========  ================================================================

The two netlists' checksums equal those of the hand-off build on run 034's layout. The GDS carries
the date of its build in its library and structure headers, and each SPEF file in its ``*DATE``
line, so another build of the same layout gives other checksums for those four files.

Pending rows
------------

``signoff/pending`` holds three rows at this release, all of the project's own checks, each kept
after attempts that did not meet it:

``clock-trees``
    Insertion at ss 4.17 to 5.02 ns to ``clk_core`` registers (3.5 allowed) and 4.38 to 4.78 ns to
    the divided ones and 4.17 and 4.22 ns to the forwarded clock pins (4.0 allowed); ``clk_core``
    skew 0.85 ns (0.6 allowed). Three attempts at insertion (the tree builder, own trees on met4
    and met5, own trees on met3 to met5); limited by the 2.1 mm from the ``clk_h`` mux to the tone
    bus and about 0.45 ns a clock-buffer stage at ss, and about 0.4 ns of slew repairs. The skew
    runs from the SRAM clock pins (4.17 ns), stepped forward for their reads, to 71 gated
    registers of ``u_fft.u_post`` (5.02 ns). ff passes.
``crossing-arrivals``
    0.542 ns at ss on 9 paths (0.5 allowed), at the clock gates ``_85401_`` and ``_85352_``; the
    delay-cell session leaves them 0.07 to 0.32 ns of room. 0.228 ns at ff passes.
``local-density``
    71.4% in the densest 50 um bin after every repair (60% is our bar), 36 bins over, in channel B.

What else is open
-----------------

- Global routing leaves 131 overflow before detailed routing (the bar is 0); the detailed router and
  the clock session end with no violation.
- The views are of the functional mode; no shift-mode views are written.
- The shift simulation of the final netlist runs with functional cell models and 1 ns from clock to
  output; a trial with the layout's SDF under Icarus Verilog did not finish and was stopped, so
  shift with the layout's delays rests on sign-off's shift-mode timing.
- A placement halo for the chip's cells round each instance, the spacing of the two instances,
  the chip's share of the static drop and its feed points on the ring are to be agreed with the
  chip.
