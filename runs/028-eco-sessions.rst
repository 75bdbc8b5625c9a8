028: the ECO in sessions, each on extracted parasitics
=====================================================

Run 027 left setup, hold, the shift-mode AHB ports, the divider flops on the ``clk_core`` port,
``scan_mode``'s slew, the SRAM-input antennas and clock-pin slew open, with no repair after detailed
routing. This run (variant ``gI``) starts again from run 026's detailed route (``5_2_drt.odb`` of
``gC``) and runs the ECO of commit 8cbb80b, which ``make signoff`` now runs between detailed
routing and fill, on 14 threads. Each session reads parasitics extracted in a session of its own,
with the kit's extraction rules and cut resistances (max for the slow corner, min for the fast
one). The platform's own rules, which the ECO of run 027 read, gave setup 0.3 ns better than
sign-off. With the kit's rules the first session read -0.278 ns where sign-off had -0.279 ns.

The sessions
------------

==============  =====================  ==========================================================
session         corners                edits
==============  =====================  ==========================================================
clock           ss                     a clkbuf_8 of their own for the two divider flops, the two
                                       cells of the net across ``u_sym0`` moved to its side
delay cells     ss                     188 delay cells ahead of early leaves and of gates that
                                       take enables from another core clock (as in run 027)
repair          ss                     a buf_8 beside 95 SRAM inputs, ``repair_design``, a chain of
                                       four repeaters on ``scan_mode``, setup repair
hold            ff alone               functional hold repair
shift           ss and ff, ``shift``   hold and removal repair on the AHB ports
antenna         none                   antenna repair and the router once more
==============  =====================  ==========================================================

The session figures on the routed database before and after each repair:

===============================  ==================  ==================
figure                           before              after
===============================  ==================  ==================
setup at ss (repair)             -0.278 ns           +0.057 ns
hold at ff (hold)                -0.102 ns           +0.072 ns
hold and removal, shift (shift)  -1.023 ns           +0.072 ns
===============================  ==================  ==================

Results
-------

``signoff run signoff/rxfe.toml -D variant=gI --record --out build/signoff/full28 -j 12`` on this
layout at commit 21f7066 gave the figures below, read from its check reports while it ran. The
machine was replaced while the run was in its DRC check, so the run wrote no verdict and no record
(``runs/signoff.csv`` keeps run 027's), and its DRC result, coverage and power figures were lost
with the machine. Checks that had finished: lock, design, size, structure, bench (16 of 16), equiv,
crossings, placement, coverage, antenna (0 nets), parasitics, corners, power, macros, mutants,
constrained, exceptions, sdc and rtl passed; electrical, slack and clocks were open; grid, ir,
routing and lvs failed, all at one probe cell (below), and gatesim failed. In ``gatesim``
the synthesized netlist passed 12 of 12 runs and the final netlist failed every run from seed 1,
on a first ``afe_clk`` low phase of one core period (12.58 ns at 18.9 ns) inside the first reset.

======================================  ======================  ======================
figure                                  run 027 (``gH``)        run 028 (``gI``)
======================================  ======================  ======================
setup in ``func`` at ss                 -0.279 ns, 2 endpoints  -0.388 ns, 8 endpoints
hold in ``func`` (worst corner)         -0.042 ns at ff         met (+0.051 ns)
``shift``: removal and hold at ss, ff   -0.993 ns               met
divider flops on the ``clk_core`` port  fail                    pass (``clk_core_divider``)
antennas                                13 nets                 0
clock-pin slew at tt                    280.6 ps, 711 pins      275.0 ps, 703 pins
slew at ss (pins over 0.5 ns)           256                     310
capacitance at ss (pins over)           0                       28
``deadline_take`` on both netlists      fail                    final fails, seed 1
======================================  ======================  ======================

Own checks (``make -k own-checks CHECK_VARIANT=gI``): crossing arrivals FAIL at ss (0.586 ns, 8
paths over 0.5 ns) and PASS at ff (0.171 ns); clock trees FAIL at ss (``clk_core`` 3.522 to 4.458
ns, skew 0.936 ns; ``clk_h`` 4.503, ``clk_q`` 4.299, ``tone_clk`` 4.188 ns over their bars;
``afe_clk`` 3.918 ns passes) and PASS at ff; utilization PASS (47.93%); local density FAIL (71.4%);
scan shift PASS; four-state reset PASS. The buffer ahead of the divider flops made the divided
clocks about 0.2 ns later, which shows in their insertion and in the crossing window at ss.

What the ECO made worse
-----------------------

``repair_design`` chose a ``sky130_fd_sc_hd__probec_p_8`` (instance on net ``net43085``), a cell
that the platform lists as dont-use and that the ECO sessions had not excluded. The grid does not
reach its supply pins: sign-off's ``grid`` finds them cut off, ``ir`` finds VDD and VSS not in one
piece, ``routing`` finds one short of VDD to ``net43085`` and ``lvs`` one open and two shorts, all
at that cell. The sessions keep the platform's dont-use cells out since commit 4ea5ed3.

``repair_design`` in the repair session inserted long-wire repeaters (``wire45703`` to
``wire45736``) at points over the SRAMs. Moved beside the SRAMs before legalization, they kept the
small cells that the resizer had chosen for the middle of the wire, and now drive up to 950 um
(``wire45730``, a buf_1, carries 317 fF against 81 fF at ss, and the 11 diodes that antenna repair
then put on its net see 5.8 ns). They cause the 28 capacitance misses and most of the new slew
misses. The setup miss is on ``u_sched.event_select[4]`` to ``copy_start[2][3]``, 0.11 ns worse
than in run 027. The next ECO should leave long-wire repair out of ``repair_design`` near the SRAMs,
or size the moved repeaters for the wire that they drive, and repair setup again after the hold
sessions.

Trials that did not stay
------------------------

The first trials of this run also split every clock gate whose registers saw an edge over 0.22 ns
at ss (205 gates), to bring clock-pin slew at tt under 150 ps, and put repeaters on seven trunk
nets over 0.45 ns at a load. Neither stayed.

- A split gate placed at the centre of its half of the registers overloaded the padding cell
  ahead of it (a clkbuf_1 went from about 0.2 to 0.98 ns). With that cell one size up and the new
  gate beside the old one, the routed ``GATE`` net of ``_85143_`` went from 0.134 pF to 1.198 pF
  (``*D_NET`` of the extracted SPEF before and after the session), and setup at that gate read
  -4.69 ns. A few halves of split gates came out 1.7 ns late the same way.
- With the trunk repeaters the driver of ``clk_q_tree_level3_0`` carried 0.75 pF and the whole
  ``clk_q`` tree came out 1 ns later.

Both want the tree's own build, where the leaves and trunks are sized before routing. A first pass
of the sessions that stayed (sign-off's timing, clock, electrical and antenna checks only, ``pre28``)
left two nets into buf_2 inputs over the antenna ratio after one round of repair, and the legalizer
had taken repair buffers up to 135 um from where the resizer put them. Antenna repair now runs up to
three rounds, and new cells over an SRAM are moved beside it before legalization. Two faults
of the tools were met on the way. ``repair_antennas`` crashed (signal 11) after antenna diodes had
been removed, because it numbers new diodes from the count of those in place and hit a name that
was taken; the ECO now fills the gaps in the numbers first. In an ECO's own session the router
then refused the guides that antenna repair left (DRT-0352), so antenna repair runs once, in a
session of its own after the last ECO.
