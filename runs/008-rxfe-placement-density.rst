008: placement density, and routing demand without the routability mode
=======================================================================

Run 007 placed the RTL of commit daa0f34 with the routability mode off and ``PLACE_DENSITY`` 0.50, and met
setup at ss. The placer reports a minimum feasible density near 0.16, and most of the core outside
channels A and B stays empty, so we placed the same RTL once more at 0.35 (variant ``density35``, side by
side with run 007 on four threads each) to see whether spreading the logic relieves routing. It does not.
The longer wires cost setup again, and the routing overflow rose.

Both databases, and that of run 005 (the routability mode on), were legalized and routed globally
without rip-up (``make congestion``)::

  run 005        Total          2983989        881961           29.56%            18 / 16 / 64851
  run 007 0.50   Total          2963674        468421           15.81%             5 / 15 / 20760
  run 008 0.35   Total          2963565        550745           18.58%             6 / 14 / 28380

With the routability mode off the overflow fell to a third, and the channels between the stacked SRAMs stay
empty under their soft blockages. What remains at 0.50 lies over ``u_taps`` and ``u_state`` and in the south
band below them, where the AHB slave reaches the taps and state windows, and at the west end of the channel
between ``u_ring1`` and ``u_taps``.

=======================================  ==============  ==============
figure                                   run 007 (0.50)  run 008 (0.35)
=======================================  ==============  ==============
worst setup slack, ss                    +1.310 ns       -0.710 ns
total negative setup slack, ss           0               -36.1 ns
worst hold slack, ff, ideal clocks       +0.060 ns       +0.081 ns
global routing overflow, no rip-up       20,760          28,380
routing usage                            15.8%           18.6%
utilization, floorplan / placed          47.85 / 49.90%  47.85 / 50.29%
cell area placed, taps included          614,173 um2     640,020 um2
global placement                         50 min          57 min
=======================================  ==============  ==============

The flow keeps 0.50. Both runs shared the machine, which slowed the timing-driven repair, now the longest
part of global placement. Not checked: detailed placement, the clock tree, routing with rip-up.
