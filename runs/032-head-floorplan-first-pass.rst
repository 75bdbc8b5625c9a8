032: the wider channel A routed and signed off, first pass
=========================================================

This run takes the floorplan of trial 031 (channel A at 590 um, ``tone_clk`` inside the tone bus)
through the whole flow from an empty build folder: ``make gds`` from the head of commit bfd9866 with
two changes, on 8 threads up to global routing and 12 after. The commit that adds this record holds
them, and the changes for run 033 below.

- The trunk repair of the tree stage takes nets over 0.30 ns at ss (was 0.34 ns) in four passes (was
  three), since sign-off's extraction read nets repaired to 0.34 ns at up to 0.54 ns in run 030 and six
  nets were still over the limit after the third pass in trial 031 (``flow/config_backend.mk``).
- The setup session sizes up the drivers of a slow net's overloaded inputs, one level back, where a
  larger driver would overload them (``upsize_slow_drivers``, now in ``flow/eco_common.tcl``). Run 030's
  worst nets were left because of that guard.

Stage times: synthesis about a minute, global placement 18 minutes, global routing done 43 minutes
after the start, detailed routing 48 minutes, the ECO sessions 33 minutes, GDS 2 hours 5 minutes
after the start.

Trees and global routing
------------------------

291 clock gates got a buffer at their flops, and the trunk repair took four
passes with 23, 14, 12 and 2 nets over 0.30 ns. After global routing the tree means at ss were
``clk_core`` 4.588, ``clk_h`` 4.544 and ``clk_q`` 4.692 ns. Global routing left 121 overflow (met1 1,
met2 27, met3 10, met4 83; trial 031: 113) and its repair ended at -0.125 ns by its own figure; a
session on the database with the global-route parasitics read -0.04 ns at ss, on
``u_symsync.prefix_code`` and ``u_symsync.slip_hold`` (``clk_h``). Detailed routing was started on
that, against the bar of no overflow, since the ECO sessions had met setup and cleared the routing
from a start of 314 in run 030.

Detailed routing and the ECO sessions
-------------------------------------

Detailed routing took 48 minutes and left 201 violations, which the clock session's route cleared (0
violations after it).

===================  ==========================================================
session              run 032 (setup at ss in ``func``; slew misses in brackets)
===================  ==========================================================
clock                2 nets across SRAMs, one moved aside; 0 violations
delay cells          42 at early leaves and gates
repair               -0.075 -> +0.018 ns (153 -> 14)
hold at ff           -0.091 -> +0.080 ns
hold in ``shift``    -1.046 -> +0.080 ns
setup                -0.064 ns (54 -> 26); 28 drivers sized up, 1 driver of their inputs
antennas             105 diodes in two rounds, then none
===================  ==========================================================

Sign-off
--------

``signoff run signoff/rxfe.toml --record --out build/signoff/full32 -j 12`` gave **SIGNOFF FAIL**:
26 checks pass (DRC and LVS among them), and three do not.

- ``crossings``: the scan stitching put ``u_clkgen.u_reset_q.first_stage``, the first stage of the
  ``clk_q`` reset synchronizer, at the end of the ``clk_q`` flops of chain 0, so that it fed the lockup
  latch ``scan_lockup_0_0`` ahead of the divider flops as well as its second stage. The ordering by
  location depends on the floorplan, and run 030's floorplan had put another flop there.
- ``slack``: setup at ss -0.059 ns, one endpoint, from ``u_sym0.u_sram/dout1[10]`` (a read on the
  falling edge) through about 2 mm of repeated wire to ``u_tone.capture[10]``. The SRAM's clock comes
  0.8 ns late through a ``clkdlybuf4s50`` pad of the tree stage. The setup session could not mend it by
  sizing.
- ``electrical`` (under its pending row): 49 pins over 0.5 ns at ss and no capacitance miss. 37 of
  them are the pins of two nets into ``u_fft.symbol_high[3]`` and ``[8]`` that the antenna session gave
  22 and 11 diodes after the setup session had sized them (0.69 ns); the rest are
  ``_69885_`` (an o21ai_4 at 0.58 ns), ``u_fft.symbol_high[7]`` (0.56 ns), a ``clk_q`` trunk repeater
  (0.54 ns), the ``hclk`` bypass mux into its tree's first four buffers (0.52 ns) and four nets at
  0.50 to 0.52 ns. Run 030's detoured nets in ``u_sched`` (1.1 to 1.7 ns) are gone.

The ECO sessions' own extraction read the same 49 misses and the same -0.059 ns on this layout.
Everything else passed: setup in ``shift``, hold in both modes at every corner (worst +0.077 ns),
routing, antennas, DRC, LVS, grid, IR, the netlist simulation and the clock checks; power at the
workload 165.3 mW at ss.

Own checks (``make -k own-checks``) on this layout:

- crossing arrivals FAIL at ss (0.711 ns, 10 paths over 0.5 ns: the ``clk_core`` gates
  ``_85399__clone_2`` and ``_clone_4``, which take an enable from ``u_intake.slot[1]`` (``clk_q``), and
  ``_85401_``, at the tone bus handshake) and PASS at ff (0.217 ns). The delay-cell session had room for
  only 0.36 ns ahead of ``_85399__clone_2``, whose gap was 1.13 ns, under its rule that a gate's
  registers stay within the tree's latest arrival.
- clock trees FAIL at ss on insertion (``clk_core`` 4.230 to 4.799 ns, ``clk_h`` 4.706, ``clk_q`` 4.773,
  ``afe_clk`` 4.315, ``tone_clk`` 4.181 ns) and pass on skew (``clk_core`` 0.570, ``clk_h`` 0.272,
  ``clk_q`` 0.276, ``hclk`` 0.255 ns); PASS at ff.
- local density FAIL: 73.5% in the densest 50 um bin (45 bins over 60%; run 030: 81.0%, 52 bins).
- utilization 47.93% PASS, scan shift PASS (8 chains, 7,457 flops), four-state reset PASS.

What run 033 changes, from these findings
-----------------------------------------

- Scan stitching: a synchronizer's first stage never ends a clock tree's part of the order
  (``flow/scan_stitch.tcl``).
- The repair session steps an SRAM's clock pad down to a smaller delay cell while its reads are under
  0.15 ns of setup slack and its inputs keep 0.15 ns (``flow/eco_repair.tcl``); on this run's database
  before the repair session it took ``u_sym0`` from 0.060 to 0.336 ns and ``u_sym3`` from 0.013 to
  0.289 ns.
- A slew session after antenna repair (``flow/eco_slew.tcl``), on the antenna session's database and
  its extracted wires, then antenna repair again. Trials on this run's antenna database (variants
  ``t32`` and ``t32e``, scratch runs of the session, not flow stages), read by the ECO sessions'
  extraction after their routes:

  ======================================================  ====================  ==================
  session as tried                                        slew misses at ss     setup at ss
  ======================================================  ====================  ==================
  this run's layout                                       49                    -0.059 ns
  sizing, repeaters every 250 um on every net over        15                    -0.149 ns
  0.45 ns, diodes kept
  sizing, diodes off nets with four or more, repeaters    4 (2 after the        -0.045 ns
  every 500 um on nets over 0.48 ns                       second antenna        (-0.043 ns)
                                                          session: 4 diodes)
  the same, and a repeater half way to the farthest       2 (a ``clk_q``        -0.046 ns
  load where the loads lie within reach                   trunk net, 0.54 ns)
  ======================================================  ====================  ==================

  The last is the committed session. The first trial's repeaters lengthened the reads into
  ``u_fft.symbol_high``; the setup miss left in the others is the ``u_sym0`` read, which the repair
  session's SRAM clock step addresses earlier in the flow.
- An edit to ``flow/eco_slew.tcl`` while the first trial's session ran stopped that session after its
  database was written (``invalid command name "A"`` at a line of the new text): OpenROAD reads a
  script as it runs it. Trials since run from copies of the scripts.
