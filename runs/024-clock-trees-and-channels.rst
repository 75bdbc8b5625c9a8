024: own clock trees, wider channels, and global routing of the frozen RTL
=========================================================================

Run 022 left every clock tree near 8 ns at ss with 2 ns of spread, and channel A packed to the SRAM
edges. This run rebuilt both on the frozen RTL with tone 0 saturation (commit 6619f1f): the channels
were widened, the tree builder was replaced by trees built by location, and three placements were
taken through global routing or part of the way. All figures are at ss with placement parasitics
unless a line says otherwise.

Channels
--------

Channel A went from 400 to 520 um and channel B from 400 to 450 um, taken from the east strip, which
held only the tone output flops (commit 42331fd). Global placement at ``PLACE_DENSITY`` 0.50 (variant
``exp1``, the frozen RTL) peaked at 59.4% in a 50 um bin by the new local-density check, and the
routing-demand picture showed one hot area, the lower half of channel A beside ``u_taps`` and
``u_state``. Placement repair and the trees then raised the peak to 84.3% (variant ``base``).
``PLACE_DENSITY`` 0.42 (variant ``d42``) placed at 50.9%, 71.5% after repair, and 79.0% after the
trees and hold buffers, with 16 bins over 60%. The densest bin is the tone bus corner of channel B,
where the ``clk_h`` gates, leaf buffers and padding cells gather.

Clock trees
-----------

The tree builder took the bypass muxes for branches of ``clk_core`` and delayed every tree to the
latest of them, and its own trees were eight cells deep (5.5 ns to a gated flop). Trials on run
022's placed database, one minute each, gave the tree of ``flow/cts_trunk.tcl``: clock gates cloned
to at most 8 flops within 200 um, flops on leaf buffers of 20 within 100 um, gates one level up
beside the leaf buffers, trunk levels of four, one root buffer per branch at the pin, and delay cells
that pad the early leaves of each tree up to its latest. Latest ``clk_core`` sink after the tree, by
trial:

==============================================  ============  =============
trial (r022 placement, ``clk_core``)            median (ns)   latest (ns)
==============================================  ============  =============
tree builder, stock settings                    5.97          6.59
tree builder, gates cloned to 16                6.00          6.72
own tree, first version                         3.76          5.21
own tree, gate clones bounded in span           3.39          4.18
own tree, every level bounded in span           3.85          4.42
own tree, clock wires estimated on met4         2.91          3.54
==============================================  ============  =============

The estimate on met4 led to routing the clock on met4 and met5 only. Global routing of the ``base``
variant then overflowed on met5 (864 of 1,130), so the clock layers are met3 to met5 again and the
trees are estimated on met3.

The divided trees start after the divider flop (0.75 ns) and the mux (0.3 ns), and ``clk_h`` reaches
the tone bus 2.1 mm from the mux. The tone bus branch sets ``clk_h``'s latest leaf, and padding then
lifts the rest of ``clk_h`` to it; ``clk_core`` is balanced 0.2 ns ahead of the divided trees for the
crossing window. From ``4_clock_arrivals.rpt`` of variant ``d42`` (after legalization)::

  after padding (ns at the slow corner: flops, least, mean, most, spread)
    clk_core  6924  3.353  3.464  3.633  0.280
    clk_h      363  4.164  4.290  4.413  0.249
    clk_q       25  2.955  2.990  3.046  0.091
    hclk       142  1.698  1.851  1.918  0.219
  after legalization
    clk_core  6924  3.994  4.124  4.334  0.340
    clk_h      363  4.415  4.542  4.663  0.249
    clk_q       25  4.283  4.319  4.372  0.089
    hclk       142  1.698  1.851  1.918  0.219
    afe_clk  port 4.748
    tone_clk port 4.772

Skew within each domain is now 0.09 to 0.34 ns (0.6 allowed). Insertion misses its bars by 0.6 to
0.8 ns: ``clk_core`` 4.33 against 3.5, ``clk_h`` 4.66 and the forwarded clocks 4.75 and 4.77 against
4.0. In shift mode the bypass paths land within 0.33 ns of the ``clk_core`` mean (variant ``cts2``).
The forwarded clock ports came out of global placement behind delay cells (``clkdlybuf4s15_1``,
1 ns at ss) that ``buffer_ports`` chose; they are now ``clkbuf_8`` on a repeater chain of their own.

Timing and hold
---------------

==========================================  ==============  ==============
figure                                      ``base`` 0.50   ``d42`` 0.42
==========================================  ==============  ==============
setup at placement, ideal clocks            +0.926 ns       +0.848 ns
setup after the trees and setup repair      -0.011 ns       +0.099 ns
hold at ff before and after hold repair     -1.251 / +0.055 -1.242 / +0.050
hold buffers                                26              175
global routing overflow                     1,130           677
==========================================  ==============  ==============

Global routing
--------------

``base`` routed with the clock on met4 and met5 alone and overflowed on met5 and in channel A at the
mouths of the stack channels between ``u_taps`` and ``u_state`` and between ``u_sym2`` and
``u_sym3``. ``d42``, clock on met3 to met5, kept 677 (met4 498, met1 84, met3 73, met2 20)::

  met1            988911        208775           21.11%             2 /  0 / 84
  met2            842632        191111           22.68%             0 /  1 / 20
  met3            721891         99091           13.73%             2 /  0 / 73
  met4            455204         59482           13.07%             0 /  2 / 498
  met5             82624          4334            5.25%             1 /  0 /  2

Three quarters of it is vertical, over ``u_state`` and the south band below it (x 400 to 900 um, y 0
to 600 um). Global placement put about 3,300 cells in the band under column 1, most of them gates of
the symbol sync unit (124 of its flops are there) and some of the scheduler and the AHB registers.
Their nets to channel A and to the stack channel above ``u_state`` cross the SRAM on met4, which the
SRAM's own supply pins share.

Detailed routing of ``d42`` ended its first round with 58,379 violations after 19 minutes (run 022:
62,851) and rose again in the second, so it was stopped there, and run 025 took the next placement.

Not done in this run: detailed routing of ``base``; a placement that keeps logic out of the band
under column 1 (the next fix for the overflow above); stack channels of 120 um (variant ``s120``,
placed, not yet routed).
