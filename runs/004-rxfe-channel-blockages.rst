004: soft blockages over the SRAM channels
==========================================

Run 003 showed the placer filling the channels between stacked SRAMs, and global routing overflowing over
column 2, the way the closing notes describe. ``flow/macros.tcl`` now puts a soft placement blockage over
each channel between two stacked SRAMs, across the SRAM column's width. Placement then kept those channels
empty: the logic sits in channels A and B, the west strip and the south band (see the picture
``3_3_place_gp.cells.png`` in the reports).

The RTL changed between the two runs (7,678 flip-flops against 8,036, die 3,099.94 x 2,214.08 um), so
the slack is not comparable: the worst path moved to an unpipelined complex multiply in ``u_fft``.

Routed globally without extra rip-up iterations (``CONGESTION_ITERATIONS=0``), both placements start from
the same overflow, but it moves::

  run 003   Total  3114612   681262   21.87%   14 / 16 / 57619
  run 004   Total  3025093   822960   27.20%   16 / 18 / 58721

In run 003 the overflow was over and between the symbol SRAMs. In run 004 it lies in channel B beside the
FFT banks (x 2,000 to 2,400 um, y 1,000 to 1,600 um) and in the south band under columns 1 and 2, where the
cells that left the SRAM channels went. With the rip-up iterations the router stopped on run 004::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (13, 222) usage=65535 limit=3200

The channels therefore stay blocked, and the next step is to spread the logic over the free area
(``PLACE_DENSITY``), since the placer reports a minimum feasible density of 0.16 and leaves the north of
channel B and the east strip almost empty.

=====================================  ==============  ==============
figure                                 run 003         run 004
=====================================  ==============  ==============
worst setup slack, ss                  -9.365 ns       -12.989 ns
total negative setup slack, ss         -6,401.7 ns     -1,807.7 ns
worst hold slack, ff, ideal clocks     +0.084 ns       +0.045 ns
global routing overflow, no rip-up     57,619          58,721
global routing overflow, 50 rip-ups    14,717          stopped, GRT-0228
utilization, floorplan / placed        47.91 / 52.02%  47.92 / 52.08%
place target                           70 min 53 s     63 min 27 s
=====================================  ==============  ==============

In run 004, 33 inferred clock gates also miss setup at their enable (``GATE``) by 1 to 2 ns, because their
enables come from the same deep logic as the failing registers.
