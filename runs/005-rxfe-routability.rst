005: new RTL, and what the routability mode does
================================================

``make early`` found the RTL changed and rebuilt the flow before running sign-off's early checks, 72
minutes in all. The RTL now synthesizes to 54,350 cells (387,358 um2 without the SRAMs, 7,275
flip-flops), and its timing at ss improved to a worst slack of -3.17 ns. The outline followed::

  core                      6590909 um2 (3047.96 x 2162.40 um, 795 rows)
  die                       3088.44 x 2205.92 um, aspect 1.4001

Early sign-off on the placed database passed every group it runs::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  constrained  19 of 19 items passed, 82 s
          note: 7275 scan pins have no driver yet, which only an early run allows
  PASS  exceptions   3 of 3 items passed, 83 s
  PASS  sdc          23 of 23 items passed, 84 s
  PASS  placement    2 of 2 items passed, 180 s

The routability mode of global placement did not serve. It inflated the cells by 170% without reaching
its target, spread them over the SRAMs, and took most of the 64 minutes of global placement::

  [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
  [INFO GPL-1012] Total routability artificial inflation: 800372.08 (+169.69%)

Global routing of the legalized copy (no rip-up) still overflowed as much as in runs 003 and 004, again over
column 2, where the east-west tracks between channels A and B are only the channels between the symbol
SRAMs and met5 over them::

  Total          2983989        881961           29.56%            18 / 16 / 64851

The floorplan check also failed one new item: it now holds the divider flops to the ``clk_core`` pin, and
placement had put them 1,118 um away, in the middle of channel A.

======================================  ==============  ==============
figure                                  run 004         run 005
======================================  ==============  ==============
worst setup slack, ss                   -12.989 ns      -3.173 ns
total negative setup slack, ss          -1,807.7 ns     -142.4 ns
worst hold slack, ff, ideal clocks      +0.045 ns       +0.064 ns
global routing overflow, no rip-up      58,721          64,851
utilization, floorplan / placed         47.92 / 52.08%  47.84 / 51.86%
global placement                        56 min          64 min
======================================  ==============  ==============

Both fixes went into the next runs: ``GPL_ROUTABILITY_DRIVEN = 0``, and the divider flops and their bypass
muxes moved under the ``clk_core`` pin (``flow/clock_branch.tcl``).
