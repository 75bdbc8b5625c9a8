027: the ECO on the routed block, and sign-off again
====================================================

Run 026 left every routing, DRC and LVS fault on one net across ``u_sym0`` and the routed
``clk_core`` tree in two groups of leaves 0.5 ns apart. This run (variant ``gH``) starts from run
026's detailed route (``5_2_drt.odb`` of ``gC``) and runs the ECO stage of ``flow/eco.tcl`` at
commit 57d275f on 12 threads, then fill, GDS and a whole ``signoff run signoff/rxfe.toml -D
variant=gH --record``. The stage is part of ``make signoff`` from commit 9db945d on, so this layout
is what the flow of that commit gives from run 026's route.

The ECO
-------

Parasitics are extracted in a session of their own (``flow/eco_extract.tcl``). The ECO then

- delays 8 clock gates whose enables come from another core clock more than 0.45 ns after their
  clock, and leaves 2 (``_85226_`` and its clone on ``clk_h``) whose flops have no room under
  their tree's latest arrival;
- delays 167 leaves whose flops come 0.2 ns or more before their tree's median (175 delay cells in
  all, clkbuf_1 to clkdlybuf4s25_1 by a table of their added delay);
- moves the two repair buffers of ``u_sym0``'s ``rdata1[11]``, north and south of the SRAM, out to
  x = 1,371.7 um beside its west edge, so that the net runs down channel A;
- routes again, repairs antennas (26 nets, 163 diodes) and routes again.

Both routes ended with no violation. Trials ``gE`` to ``gG`` of run 026 had left the buffers in
place and the net across the SRAM whatever global routing was told.

Results
-------

==========================  ======================  ======================
figure                      run 026 (``gC``)        run 027 (``gH``)
==========================  ======================  ======================
router violations           134                     0
antenna nets                26                      13
crossing window at ss       0.932 ns, 86 over       0.535 ns, 16 over
crossing window at ff       0.325 ns                0.298 ns
``clk_core`` skew at ss     1.048 ns                0.928 ns
hold in ``func`` at ff      -1.05 ns (scan inputs)  -0.042 ns, 4 endpoints
setup in ``func`` at ss     -0.279 ns               -0.279 ns
==========================  ======================  ======================

``signoff run signoff/rxfe.toml -D variant=gH --record --out build/signoff/full27 -j 13`` at
commit 57d275f: **SIGNOFF FAIL**, 21 checks pass and four do not apply. Routing, DRC and LVS are
clean; they are listed as failed only because their pending rows from run 026 had nothing left to
cover, and those rows are removed. Still open under their pending rows:

==============  ==============================================================================
check           what fails
==============  ==============================================================================
slack           setup -0.279 ns at ss (2 endpoints, scheduler logic); hold -0.042 ns at ff on
                ``afe_data[8]`` (4 endpoints); shift removal -0.993 ns at ss (``hresetn``) and
                hold -0.284 ns at ss, -0.135 ns at ff (``haddr``)
clocks          clock-pin slew 280.6 ps at tt (711 of 7,460 pins); the divider flops on the
                ``clk_core`` port with no tree between
electrical      256 pins over the slew limit at ss, worst on ``scan_mode`` (2.29 ns)
antenna         13 nets on met4 into SRAM inputs
gatesim         ``deadline_take`` fails on the synthesized and the final netlist with seeds 1
                and 2 and all-ones start values; every other run passes on both, so run 026's
                ``afe_clk`` failure of the final netlist is gone
==============  ==============================================================================

IR drop is 1.15% on VDD and 1.08% on VSS, and power at the workload 166.6 mW at ss (both
estimates, with the SRAMs at 8 mW each for IR). The figures went to ``runs/signoff.csv``.

Own checks on ``gH`` (``make own-checks CHECK_VARIANT=gH``): crossing arrivals FAIL (above),
clock trees FAIL at ss (``clk_core`` 3.510 to 4.438 ns, ``clk_h`` 3.862 to 4.201, ``clk_q`` 3.850
to 4.059, ``tone_clk`` 4.003, ``afe_clk`` 3.708 ns; every figure passes at ff), utilization PASS
(47.93%), local density FAIL (69.8%), scan shift PASS, four-state reset PASS. Excerpts are in
``excerpts/027-signoff.txt``.

Hand-off
--------

``make handoff FLOW_VARIANT=gH`` built every view from this layout, as it had from run 026's. The
Liberty views agree with the flat block at every corner (684 of 684 figures within 50 ps), the LEF
abstract passes its check, and the scan description fails its check on chain 0 for the lockup latch
``scan_lockup_0_1``, as in run 026. The views are not committed, since the layout is not signed off.

What is left
------------

The 16 crossings left over 0.5 ns are at the two ``clk_h`` gates whose flops had no room, and the
early ``clk_core`` flops were lifted only part of the way, because the leaves that carry them also
carry flops near the latest arrival. Both want the padding at the trees' own build, before
routing. The rest of the list of run 026 stands: setup on one scheduler path, the shift-mode AHB
ports, clock-pin slew, the divider flops on the port, ``scan_mode``'s slew, the SRAM-input
antennas and local density.
