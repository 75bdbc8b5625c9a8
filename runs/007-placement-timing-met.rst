007: placed setup met at ss
===========================

The RTL of commit daa0f34 (the FFT multiplier as a carry-save tree) went through synthesis, floorplan
and global placement (variant ``final2``, 8 threads) with the flow of commit 3d7d47e: routability mode
off, and the divider flops moved under the ``clk_core`` pin after global placement.

Synthesis gave 50,285 cells (the restructured multiplier is 4,000 cells smaller), with 7,450
flip-flops and clock gates, 153 of them ``sdlclkp``. The outline from 48% at 1.4:1::

  core                      6557460 um2 (3040.14 x 2156.96 um, 793 rows)
  die                       3080.62 x 2200.48 um, aspect 1.4000

Global placement took 49 minutes, 13 fewer than run 006 without the routability mode. Setup at ss in
``func`` now passes with margin::

  setup worst slack 1.310 ns, total negative 0.000 ns      (flow report)
  hold worst slack 0.060 ns, total negative 0.000 ns

Timed afresh on the saved database (placement parasitics, ss, the ``func`` SDC), no endpoint fails and
the worst register path is ``u_clkgen.divide_q`` at +0.81 ns, followed by the FFT multiplier's operand
register at +1.31 ns and the scheduler's block start at +1.37 ns.

======================================  ==============  ==============
figure                                  run 006         run 007
======================================  ==============  ==============
cells at synthesis                      54,350          50,285
worst setup slack, ss                   -3.173 ns       +0.81 ns
total negative setup slack, ss          -142.4 ns       0
worst hold slack, ideal clocks          +0.064 ns       +0.060 ns
utilization, floorplan / placed         47.84%          47.85 / 49.90%
global placement                        62 min          49 min
======================================  ==============  ==============

The floorplan check passes every item on this database (dividers 80.2 um from ``clk_core``, limit
92 um). Not run here: detailed placement, clock trees, routing.
