run,design,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,record
001,stub,floorplan,,,,,,319779,47.90,001-stub-floorplan.rst
002,stub,global placement,-11.459,-130.573,0.105,,,,49.19,002-stub-place.rst
003,rtl,global placement,-9.365,-6401.735,0.084,14717,,848711,52.02,003-rxfe-place.rst
004,rtl,global placement,-12.989,-1807.671,0.045,58721 before rip-up,,800886,52.08,004-rxfe-channel-blockages.rst
006,rtl,global placement,-3.173,-142.447,0.064,,,387358,47.84,006-lanes3-placement.rst
020,rtl,clock tree (stopped before repair),-10.841,-5546.317,-4.338,,,832838,52.75,020-first-clock-tree.rst
021,rtl,global route (10101 overflow; detailed route capped at 20 rounds),-12.260,-1199.116,-3.011,10101,,894206,54.44,021-first-pass-to-gds.rst
007,rtl,global placement,0.81,0,0.060,,,417834,47.85,007-placement-timing-met.rst
005,rtl,global placement,-3.173,-142.447,0.064,64851 before rip-up,,760011,51.86,005-rxfe-routability.rst
008,rtl,global placement,-0.710,-36.076,0.081,28380 before rip-up,,640020,50.29,008-rxfe-placement-density.rst
022,rtl,sign-off (detailed route stopped after 4 rounds),-2.131,-32.12,-0.112,1776,14936,718210,51.00,022-first-full-pass.rst
023,frozen rtl,global placement,0.648,0,0.101,,,,50.05,023-frozen-rtl-placement.rst
024,frozen rtl with tone 0 saturation,global route (variant d42; detailed route stopped in its second round),-0.016,-0.016,0.050,677,58379,723846,51.57,024-clock-trees-and-channels.rst
025,frozen rtl with tone 0 saturation,detailed route (variant s120; lost with the machine in its second round),-0.023,,0.050,0,51846,,,025-stack-channels-routed.rst
026,frozen rtl with tone 0 saturation,sign-off (variant gC; SIGNOFF FAIL),-0.279,-0.456,-1.048,158,168,671819,50.78,026-routed-and-signed.rst
027,frozen rtl with tone 0 saturation,sign-off (variant gH: ECO on run 026's route; SIGNOFF FAIL),-0.279,-0.456,-0.042,158,0,673735,50.80,027-eco-on-the-routed-block.rst
028,frozen rtl with tone 0 saturation,sign-off cut off in DRC (variant gI: ECO sessions on run 026's route),-0.388,-2.716,0.051,158,0,,50.80,028-eco-sessions.rst
029,frozen rtl with tone 0 saturation,sign-off (rebuilt from an empty build; SIGNOFF OPEN),0.173,0,0.052,158,0,676006,51.78,029-rebuild-with-estimated-repairs.rst
030,stop hold in the clock generator,sign-off (clock-gate and trunk slew repairs; SIGNOFF OPEN on electrical),0.168,0,0.057,314,0,685253,51.92,030-clock-slew-repairs-and-stop-hold.rst
031,channel A widened (trial),global route (not routed further),0.013,0,,113,,,,031-wider-channel-a-trial.rst
032,wider channel A and trunk repair at 0.30 ns,sign-off (SIGNOFF FAIL: crossings on a scan hop from a synchronizer first stage; setup -0.059 ns on an SRAM read; electrical 49 slew pins),-0.059,-0.059,0.077,121,0,669009,,032-head-floorplan-first-pass.rst
033,SRAM clock steps and slew session,sign-off (SIGNOFF FAIL: antenna on one SRAM input; electrical open on one clock pin at 0.502 ns),0.167,0,0.057,131,0,666500,,033-slew-session-and-sram-clock-steps.rst
034,last edits (SRAM input buffer and clock repeater move),sign-off (SIGNOFF PASS; own checks open: clock trees, crossing window at ss, local density),0.167,0,0.057,131,0,666375,,034-last-edits-signed.rst
035,make signoff from a clean checkout of e098d42,sign-off (SIGNOFF PASS; same database as run 034; own checks open: clock trees, crossing window at ss, local density),0.167,0,0.057,131,0,666375,,035-clean-checkout-rebuild.rst
036,skew and crossing-window ECO on run 035's layout,sign-off (SIGNOFF PASS; own checks open: clock-tree insertion and local density),0.168,0,0.017,131,0,666290,,036-skew-and-crossing-eco.rst
037,make signoff from a clean checkout of e791e02,sign-off (SIGNOFF PASS; same database as run 036; own checks open: clock-tree insertion and local density),0.168,0,0.017,131,0,666289,,037-clean-checkout-rebuild.rst
038,make signoff from a clean checkout of 5c0bcf5 (30 global-route rounds; hold sessions after the skew ECO),sign-off (SIGNOFF FAIL: electrical, 6 pins on two nets at 0.503 to 0.513 ns at ss; own checks open: clock-tree insertion and local density),0.149,0,0.066,0,0,666469,,038-global-route-without-overflow.rst
039,last slew session on run 038 (trial; commits 43b8dcf and fdff41c),sign-off stopped (electrical FAIL: clk_core trunk pin at 0.6145 ns at ss after a reroute; clk_core skew 0.711 ns),0.149,,,0,0,,,039-last-slew-session-trial.rst
040,last slew session with diodes taken off (commit 13ce3cb; make signoff in run 038's clone after git pull),sign-off (SIGNOFF PASS; own checks open: clock-tree insertion and local density),0.148,0,0.066,0,0,666507,,040-last-slew-session-signed.rst
041,make signoff from a clean checkout of 9a95ef8 (flow of 13ce3cb),sign-off (SIGNOFF PASS; same final database as run 040; own checks open: clock-tree insertion and local density),0.148,0,0.066,0,0,666507,,041-clean-checkout-rebuild.rst
042,phase gates for clk_h and clk_q without the root delay chain (commits e0540d8 to 5de39c7; workspace),global route and detailed route of the first pass (own clock check at ss on extracted wires: clk_core 2.97 to 3.52 ns; no final database),0.011,0,,0,0,,,042-phase-gate-clocks.rst
043,"layout of the repaired scheduler, cut count and AHB request unit (RTL of b8f0135; make gds in a clean clone)","repair session of the ECOs (own clock arrivals at ss on extracted wires: clk_core 3.058 to 3.584 ns, clk_h up to 3.541 ns; no final database)",-0.084,,,0,0,,,043-defect-repairs.rst
044,"run 043's ECO sessions again with ECO routes finished in a session of their own and the skew ECO's insertion step mended (flow of 2489f10; run 043's clone)",sign-off (SIGNOFF FAIL on electrical; own checks open: tone_clk insertion and local density),0.140,0,0.081,0,0,678460,47.97,044-eco-routes-finished-apart.rst
045,"output port drivers at their pins, forwarded clock mux fed ahead of repair buffers, SRAM outputs near their load limit buffered: a port ECO session on run 044's last ECO database (flow of 353cec0; run 043's clone)",sign-off (SIGNOFF PASS; own checks open: local density),0.156,0,0.074,0,0,679189,47.97,045-port-drivers-at-pins.rst
