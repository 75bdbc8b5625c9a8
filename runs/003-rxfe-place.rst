003: first placement of the RTL
===============================

The RTL synthesized to 66,317 cells, 454,882 um2 of cells without the SRAMs, with 8,036 flip-flops and
119 clock gates. That is 1.8 times the planned 37,000 cells but about the planned area (0.5 mm2 with taps),
because the map is mostly two-input gates (15,339 ``nand2_1``, 9,678 ``nor2_1``, 8,880 ``inv_1``). The outline
came out as::

  cells with scan flops      505820 um2
  macros                    2657733 um2
  taps, share of rows        0.0164
  core                      6739964 um2 (3082.00 x 2186.88 um, 804 rows)
  die                       3122.48 x 2230.40 um, aspect 1.4000

which is within 2% of the plan's 3,080 x 2,200 um die. With the taps in, the floorplan stood at 47.91%.
Both modes' constraints read strictly and passed ``check_setup``, and early sign-off on the synthesized
netlist passed lock, constrained, exceptions and sdc (23 of 23 items).

Global placement took 62 minutes of the place target's 71. Timing misses by up to 9.4 ns at ss, all of it
in three units:

===========  =========  =====================  ===========
path group   unit       failing endpoints      worst (ns)
===========  =========  =====================  ===========
clk_core     u_sched    1,297                  -7.39
clk_h        u_symsync  97 (from u_sched)      -9.36
clk_core     u_fft      83                     -5.01
===========  =========  =====================  ===========

The worst ``clk_core`` path (``u_sched.chosen_line`` to ``u_sched.overrun_event``) has 18.9 ns of logic in a
12.58 ns cycle, and the worst crossing (``u_sched.load_timing`` to ``u_symsync.prefix_code``) 20.7 ns in the
one core cycle from a ``clk_core`` edge to the next ``clk_h`` edge. Repairing toward these paths, the placer
kept 6,008 buffers and resized 4,179 cells, which took utilization from 47.91% to 52.02%.

The placer filled the channels between the stacked SRAMs of columns 1 and 2. We legalized a copy and
routed it globally (``flow/congestion.tcl``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  met1           1054963        355194           33.67%            13 /  1 / 4349
  met2            888811        330567           37.19%             2 / 16 / 7869
  met3            669920        120886           18.04%            13 /  1 / 1213
  met4            413431         58801           14.22%             1 /  7 / 965
  met5             87487          8378            9.58%             2 /  1 / 321
  Total          3114612        873826           28.06%            31 / 26 / 14717

Every overflow lies over or between ``u_sym0`` to ``u_sym3``: 12,804 over the SRAMs themselves and 1,845 in
the channels between them. Column 2 is where channels A and B meet, and the only east-west tracks across it
are those channels, which the placer had filled with cells.

======================================  =========================
figure                                  RTL, global placement
======================================  =========================
worst setup slack, ss                   -9.365 ns
total negative setup slack, ss          -6,401.7 ns
worst hold slack, ff, ideal clocks      +0.084 ns
global routing overflow (legalized)     14,717
utilization, floorplan / placed         47.91% / 52.02%
synthesis                               3 min 25 s
place target (3 steps)                  70 min 53 s
======================================  =========================

Not checked: detailed routing, clock tree, and the full sign-off run.
