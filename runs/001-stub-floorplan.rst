001: flow bring-up on the stub
==============================

Before the RTL was ready we built the flow on a stub top under ``build/stub`` (not kept): the real ports,
clock generator and SRAM wrappers, with unpipelined multipliers, adders and register banks between them.
It synthesized to 44,678 cells (246,403 um2 of cells, 2,329 flip-flops, 35 inferred clock gates). Getting
it through the floorplan took six fixes, each found by a check of the flow stopping the run.

Faults and fixes
----------------

``set_max_transition`` on the SRAM address pins stopped ``read_sdc``::

  [ERROR STA-0100] unsupported object type Pin.

OpenSTA takes slew limits only on the design, ports and clocks. The SDC now holds the whole design to
0.5 ns, the limit the kit's view gives the SRAMs' other inputs, and the flow reads a copy of the view
without the 0.04 ns limit.

``check_setup`` found 560 registers with two clocks, all behind the AHB clock mux. OpenSTA's
clock check ignores the case analysis on the mux select, although timing honours it. The functional SDC
now also cuts the mux's ``clk_core`` input by ``set_disable_timing``, with that reason beside it.

The early sign-off run failed ``hresetn``, which had the AHB input delay although no port budget covers
it::

  fail input_delay/func: hresetn: no [[timing.port]] gives input_ns

``hresetn`` is now treated like ``rst_n``: a zero input delay, a 12.5 ns ``set_max_delay`` and no hold check.

Swapping flip-flops for scan flops with ``swapMaster`` fails, because the scan flop has two more pins::

  [WARNING ODB-0045] Failed(termSize) to swap: sky130_fd_sc_hd__dfrtp_1 -> sky130_fd_sc_hd__sdfrtp_1

OpenROAD's ``scan_replace`` maps ``dfrtp`` to the larger ``sdfrbp`` and ignores ``set_dont_use``, so
``flow/scan.tcl`` rebuilds each flop as its scan twin under the same name and ties its enable to ``scan_en``.

The supply check failed on every rail in the south rows::

  [ERROR PSM-0069] Check connectivity failed on VDD.

The core straps stopped at the core edge and never met the ring, and the met5 straps of the SRAM grid
formed islands joined to nothing but the SRAM pins. The straps now carry ``-extend_to_core_ring``, the core's
met5 straps cross the SRAMs with vias to their met4 pins, and only the ring is promoted to block pins.

``check_setup`` run in the same session as the flop rebuild listed the constant-fed first stages of the
reset synchronizers as unconstrained. A fresh session on the written database does not, so the check moved
to the end of the grid step.

Result
------

=====================  =================================
item                   stub
=====================  =================================
die                    3,000.58 x 2,143.36 um (1.3999)
core                   2,960.10 x 2,099.84 um, 772 rows
utilization at taps    47.90%
synthesis              1 min 16 s
floorplan              2 min 05 s
=====================  =================================

After these fixes both modes' constraints read strictly on the netlist and passed ``check_setup``, and the
SRAMs, grid and supply checks passed at the floorplan.
