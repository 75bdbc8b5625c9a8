045: output port drivers at their pins, on run 044's routed database
======================================================================

Run 045 takes run 044's layout (RTL of commit b8f0135) on from its last ECO session, the last slew
session and its antenna session (``5_2_eco_slew_last_antenna.odb``), with one new ECO session, the
port session (``flow/eco_ports.tcl``), its antenna session, fillers, fill and GDS. Everything before
it is run 044's and did not run again. It ran twice, in run 043's clone after ``git pull``, at the
pinned 12 threads, with an empty ``HOME``: a first pass at commit 8eedc50, which sign-off failed on
one repeater, and the second, of record, at 353cec0. The commands are those that
``flow/backend.mk`` lists for the new stage and the stages after it, run one by one
(``/var/cache/rxfe-r043/run045.sh`` and ``run045b.sh``, outside the repository) and not through
``make``: the clone's stamps of synthesis, floorplan and early placement had been rewritten with the
workspace's paths during run 044 (see run 044's record), so ``make`` there would have rebuilt from
synthesis. Both passes read the same extraction of run 044's last database (the stage's first
command, run once).

Why run 044 failed ``electrical`` and the insertion bar on ``tone_clk``
------------------------------------------------------------------------

Read on run 044's last ECO database and its extraction at ss:

- ``tone_clk``'s port buffer ``output174`` (``clkbuf_8``) stood at x 1,226, y 1,463 um, 1,881 um from
  the pin at x 3,080, y 1,491 um, where global placement had put it. The tree stage builds a
  forwarded clock's chain from its mux to the port buffer's place (``flow/cts_trunk.tcl``,
  ``build_port_chain``): the mux stands at x 1,097, y 2,135 um, 773 um from the buffer, so the chain
  had one ``clkbuf_16`` (``clk_h_tree_port_1``, beside the mux), and the buffer drove the 1,881 um
  to the pin. That wire gave sign-off's 1.605 ns of slew at the pin, and 0.59 ns of the path to it.
- The mux's divided input (``A0``) hung at the end of four repair buffers (``wire43164``,
  ``wire43163``, ``place40596``, ``wire41518``) that placement repair had strung on the divider
  flop's output net; they run 700 um south to y 1,406 um and back, 1.1 ns at ss, while the divider
  flop ``u_clkgen.divide_h`` stands 12 um from the mux.
- ``afe_clk``'s buffer ``output138`` stands at its pin on the west edge, and its mux is fed by the
  divider flop's net directly: 2.920 ns.
- The eight ``scan_out`` ports' last drivers (repair buffers, ``buf_16``) stood 1,111 to 1,185 um from
  their pins on the north edge. They passed sign-off's limits.
- ``u_ring1.u_sram/dout1[13]`` drove 29.13 fF (27.56 allowed by the SRAM's view): 26.4 fF of it is
  the wire from the pin, on the SRAM's top edge at x 435 um, to its first buffer 100 um east. The
  session's own extraction read the same 29.13 fF. Three other SRAM outputs read 24.95 to 27.16 fF.

Port session
------------

The session (at the slow corner alone, on the session's own extraction of the database) makes three
edits, each on every pin that needs it:

==========================================================  =============================================
edit                                                        run 045
==========================================================  =============================================
a forwarded clock's mux takes each data input from the      ``u_clkgen.u_mux_h.u_cell/A0`` from
net of its source, past repair buffers; buffers left        ``u_clkgen.divide_h`` past 4 buffers;
without a load are removed                                  ``wire41518`` and ``place40596`` removed
an output port's driver further than 300 um from its        9 drivers moved: ``tone_clk``'s
pin moves beside it (or a new buffer goes there), with      ``output174`` (1,881 um) to x 3,055, y 1,488
repeaters of the largest size on the line from the          um, with 3 ``clkbuf_16`` repeaters
driver before it, one at least every 700 um (the tree's     (``tone_clk_port_1`` to ``_3``, at x 1,608,
repeater span) for a clock and every 500 um for a signal    2,097 and 2,573 um); the 8 ``scan_out``
                                                            drivers (1,111 to 1,185 um) with 3
                                                            repeaters each
an SRAM output loaded beyond 90% of its view's limit        4 ``buf_4``: ``u_ring1.u_sram/dout1[13]``
gets a ``buf_4`` beside the pin that takes all its loads    (29.13 fF), ``u_sym1.u_sram/dout1[4]``
                                                            (27.16), ``u_bank0.u_sram/dout1[14]``
                                                            (26.66), ``u_ring1.u_sram/dout1[24]``
                                                            (24.95)
==========================================================  =============================================

The repeaters stand on the straight line from the driver to the pin, and one that falls on an SRAM
goes to the SRAM's nearest edge. The longest span of each chain as placed, before legalization: 375
to 556 um on ``scan_out[0]`` to ``[5]``, 693 and 691 um on ``scan_out[6]`` and ``[7]``, whose lines
cross the north SRAM of the middle column, and 786 um on ``tone_clk``. Output drivers left further
than 150 um from their pins: ``hrdata[21]`` and ``hrdata[26]``, 157 and 156 um.

==================  ======================================================  ======================================================
                    first pass (8eedc50)                                    second pass, of record (353cec0)
==================  ======================================================  ======================================================
signal repeaters    ``buf_8``                                               ``buf_16``
port session        40 cells changed, 55 nets routed again, largest         the same edits and counts; largest legalization
                    legalization move 14.9 um; route 245, 26, 21, 0         move 18.8 um; route 258, 25, 12, 0 violations, in
                    violations, in the session                              the session
antenna session     4 violations, 4 diodes, route 23 then 0 violations      1 violation, 1 diode, route 7 then 0 violations
sign-off            **FAIL** on ``electrical`` alone:                       see Results
                    ``scan_out_7__port_3/A`` 0.5507 ns at ss in both modes
                    (0.5 allowed), after a span of 708 um round the SRAM
                    from ``scan_out_7__port_2`` at its south edge; every
                    other check that ran passed (``drc`` was stopped
                    unfinished to free the machine for the second pass)
==================  ======================================================  ======================================================

The session's timing on its own estimate of the edited wires, before and after the edits: setup
+0.140 ns at ss, 1 capacitance miss before and 0 after. In both passes the antenna session's
``repair_antennas`` then reported 0 violations twice more and still returned true, so the session
routed twice more, each ending at 0 (about ten minutes in all): a weakness of
``flow/eco_antenna.tcl`` that every antenna session shares. ``check_antennas`` found 0 net and 0
pin violations.

In the first pass the first sign-off run shared the machine with the hand-off's shift simulations,
which were stopped, and its own check results were read on that pass's files (clock trees PASS with
``tone_clk`` at 3.361 ns at ss; local density FAIL at 76.7%). They are not the results of record.

Results
-------

Second pass, of record. Timing of the run: the port session 10:01 to 10:13, its antenna
session to 10:35, then a wait for the first pass's sign-off run, which was stopped at 10:38;
fillers, fill, final report and GDS 10:39 to 10:43.

``signoff run signoff/rxfe.toml --record --out build/signoff/full -j 8`` in the workspace, with
``build`` linked to the clone's build folder (10:43 to 11:55): **SIGNOFF PASS**, 29 checks passing
with ``lock``; ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable. It
rewrote ``runs/signoff.csv``. ``signoff run signoff/rxfe.toml --release --out
build/signoff/release -j 10`` on the same files at commit ded6094, with that ``runs/signoff.csv``
committed (11:57 to 12:54): **SIGNOFF PASS**, 30 checks passing, ``record`` 18 of 18. Excerpts of
both are in ``excerpts/045-signoff.txt``.

==============================  ==================================================================
figure                          run 045 (run 044)
==============================  ==================================================================
setup slack, ss                 +0.156 ns, ``u_sym3.u_sram/dout1[11]`` into
                                ``u_symwr.old_word[0][43]`` (+0.140)
hold slack, ff                  +0.074 ns, ``u_tone.read1_index[3]`` into ``u_tone.read2_index[3]``
                                (+0.081); +0.149 ns at tt, +0.365 ns at ss
shift mode                      worst hold +0.074 ns at ff, worst removal +0.098 ns at ff
electrical                      19 of 19 items (run 044: 9 of 19)
static IR drop                  1.17% VDD, 1.09% VSS
power at the workload, ss       167.54 mW (167.56)
cells synthesized, cell area    50,501; 679,189 um2 (678,463)
mutants                         28 of 30, 16 of 20 in control
==============================  ==================================================================

The project's own checks, ``make -k own-checks`` in the workspace: crossing arrivals PASS (0.447 ns
at ss, 0.189 ns at ff); clock trees PASS at ss and ff (``clk_core`` 2.976 to 3.355 ns, skew 0.379;
``clk_h`` 3.081 to 3.441; ``clk_q`` 3.092 to 3.239; ``afe_clk`` 2.926; ``tone_clk`` 3.404 ns at
ss, 1.265 ns at ff); utilization 47.97% PASS; local density 76.7%, 48 bins over 60%, FAIL (pending
row); scan shift PASS (7,536 flops); four-state reset PASS.

Hand-off, in the workspace: ``make handoff-views handoff-record``, ``make handoff-update``
(the three timing views and both crossing-arrival reports changed; the abstract, the constraints and
the scan description did not), ``make handoff-match`` PASS, ``make handoff-check-bad`` PASS, ``make
-k handoff-check handoff-timings handoff-shift-ss handoff-shift-ff`` all PASS (LEF; 684 of 684
model figures at each corner; scan 8 of 8; shift at ss and ff), and ``make handoff-shift-bad`` PASS
(chain 5 alone broke). Crossing-arrival reports: 0.460 ns at ss, 0.182 ns at ff. Fixed timings: TEQ
+2.386 ns, intake +9.785 and +8.531 ns. Crossing hold at ff: +0.095, +0.120, +0.121 ns.

Picture: ``pictures/045-layout.png``, from ``flow/gds_picture.py`` on the final GDS.
