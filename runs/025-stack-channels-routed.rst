025: 120 um stack channels, a clean global route, and detailed routing
======================================================================

Run 024 left 677 global-route overflow at ``PLACE_DENSITY`` 0.42 (variant ``d42``), and detailed
routing of that database ended its first round with 58,379 violations after 19 minutes, no better
than run 022, so it was stopped. This run (variant ``s120``) placed the same netlist with the stacked
SRAMs 120 um apart instead of 100 (commit 5fd150f makes that the default), and went through placement
repair, the clock trees of commit 151b8c2, hold repair with the fast corner alone, global routing with
setup repair, and detailed routing on 12 threads.

Floorplan and placement
-----------------------

The stacks now leave 59.3 um at the bottom of columns 1 and 2, and the floorplan check holds that
channel to its own bound of 55 um (``MACRO_BOTTOM_CHANNEL``); every other item of the check passes.
Global placement: setup +0.930 ns at ss with ideal clocks, hold +0.075 ns, densest 50 um bin 50.6%.

Clock trees and hold
--------------------

From ``4_clock_arrivals.rpt`` after legalization (ss, placement parasitics)::

    clk_core  6924  4.101  4.216  4.425  0.324
    clk_h      363  4.236  4.379  4.502  0.266
    clk_q       25  4.084  4.250  4.317  0.233
    hclk       142  1.353  1.474  1.541  0.187
    afe_clk  port 4.151
    tone_clk port 4.598

Setup after the trees was -1.233 ns before repair and -0.031 ns after; hold repair in the
fast-corner session inserted 115 hold buffers and left +0.050 ns. After the trees and the hold
buffers the densest 50 um bin holds 69.4% of its row area (13 bins over 60%).

Global routing
--------------

The first route had no overflow on any layer::

  met1            989673        214344           21.66%             0 /  0 /  0
  met2            843072        190039           22.54%             0 /  0 /  0
  met3            721610         83780           11.61%             0 /  0 /  0
  met4            455241         62402           13.71%             0 /  0 /  0
  met5             82624          2981            3.61%             0 /  0 /  0
  Total          3092220        553546           17.90%             0 /  0 /  0

Setup repair with global-route parasitics then met setup (+0.004 ns in the repair's own report,
-0.023 ns in ours after the last incremental route). Its incremental reroutes left two nets,
``clk_core_tree_level3_8_out`` and one signal net, through 122 gcells of no capacity over column 2,
so the stage did not repair antennas: 646 nets break the antenna rule at global route. Clock
arrivals at global route (ss)::

    clk_core  6924  3.675  4.029  4.301  0.626
    clk_h      363  4.057  4.234  4.464  0.406
    clk_q       25  4.064  4.199  4.296  0.232
    hclk       142  1.422  1.544  1.604  0.182

Detailed routing
----------------

Detailed routing ran on 12 threads with up to ten rounds. The first round ended with 51,846
violations, 27,976 of them met1 shorts and 7,164 met1 spacing, with 1.55 m of met1, and the second
stood at about 47,800 when the machine was replaced and the run was lost with its databases. A fall of 8%
a round does not converge, and the met1 figures said that global routing had given met1 far more
capacity than the cells' own met1 leaves. Run 026 rebuilt the same database and took met1 and met2
down in global routing.
