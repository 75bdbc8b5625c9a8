023: the frozen RTL at global placement
=======================================

The RTL that is frozen (tap staging with ``TAPS_COMMIT``, the AHB request unit that ``hresetn`` does
not reach, the dividers that stop after their high phase, and the scheduler's held flag set at the take)
went through synthesis, floorplan and global placement on 4 threads, beside run 022, with the outline
now fixed in the configuration. The CI steps after placement were run on the result.

Synthesis gave 50,353 cells, 68 more than run 022's RTL, and 376,087 um2 of cells. The outline report::

  cells with scan flops      422760 um2
  macros                    2657733 um2
  core                      6557460 um2 (3040.14 x 2156.96 um, 793 rows)
  die                       3080.62 x 2200.48 um, aspect 1.4000
  die from the area       3080.62 x 2200.48 um
  utilization                0.4795

Global placement took 50 minutes, with the timing-driven steps adding 29.8% of cell area::

  setup worst slack 0.648 ns, total negative 0.000 ns
  hold worst slack 0.101 ns, total negative 0.000 ns

==========================================  ==============  ==============
figure                                      run 007         run 023
==========================================  ==============  ==============
cells at synthesis                          50,285          50,353
worst setup slack, ss, ideal clocks         +1.310 ns       +0.648 ns
worst hold slack, ideal clocks              +0.060 ns       +0.101 ns
utilization, floorplan / placed             47.85 / 49.90%  47.92 / 50.05%
==========================================  ==============  ==============

``signoff run --early`` passed constrained, exceptions, sdc and placement; the floorplan check passed
every item and failed its spoiled copy as it should; utilization passed and its spoiled copy failed.
Not run on this RTL: placement repair, clock trees, routing, sign-off after layout.
