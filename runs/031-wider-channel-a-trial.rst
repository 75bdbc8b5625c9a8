031: channel A widened and tone_clk held in the tone bus, judged at global route
=================================================================================

Run 030's electrical misses are short nets with long detours in the ``u_sched`` part of channel A,
where global routing overflowed on met2 and met4 (314 overflow, *030: the stop hold in the RTL, and
slew repairs in the clock trees and the ECO*). The west strip held logic only beside the ring
SRAMs, and channel B's logic left the north and south ends of its channel free. This trial moves
core width from both into channel A: the proportions of west strip, channel A, channel B and east
strip go from 160, 520, 450 and 64 to 110, 590, 430 and 64 (``flow/plan.tcl``), so the middle
SRAM column stands about 74 um further east. The same commit puts ``tone_clk`` in the middle of the
tone bus as one ordered pin group (``flow/pins.tcl``), since as a member of the region alone it went
660 um south of the bus in run 030.

Variant ``w31`` ran ``make grt FLOW_VARIANT=w31`` from run 030's synthesis (the same netlist, 8
threads, every other setting as in run 030). It was judged at global route and not taken further:
detailed routing, the ECO sessions and sign-off were not run on it, for lack of time in the session.

=======================================  ===================  ===================
figure                                   run 030              trial 031
=======================================  ===================  ===================
setup at ss after global placement       +0.610 ns            +0.830 ns
clock gates buffered at their flops      318                  291
trunk nets over 0.34 ns, three passes    22, 14, 5            19, 8, 6
global-route overflow                    314                  113
 by layer (met1, met2, met3, met4)       0, 92, 23, 197       1, 17, 33, 62
met1 demand (global route)               185,358              172,915
setup at ss after global-route repair    +0.002 ns            +0.013 ns
``tone_clk`` on the east edge            643 um, bus 1,304    1,490.75 um, bus 1,459
                                         to 1,496 um          to 1,523 um
=======================================  ===================  ===================

The remaining overflow lies over the middle SRAM column (x 1,600 um, y 600 to 1,000 um, nets
across the SRAMs) and over the west column (x 400 um, y 1,600 to 2,000 um), and 28 cells of
overflow in channel A's south part (x 800 to 1,000 um, y 600 um). ``make check-floorplan
FLOW_VARIANT=w31`` passes (0 failed) and ``make early FLOW_VARIANT=w31`` gives its 5 checks PASS
(SIGNOFF PARTIAL, as every early run). Local density was not measured on this trial.

The floorplan change is in the flow from the commit that adds this record, so ``make signoff`` now
builds this floorplan, not run 030's layout; run 030's layout came from the flow of commit e72b965.
Whether the wider channel removes run 030's detoured nets is open until a detailed route and
sign-off of this floorplan. The trunk repair's limit (0.34 ns at placement, which sign-off's
extraction read up to 0.54 ns in run 030) was left as it was.
