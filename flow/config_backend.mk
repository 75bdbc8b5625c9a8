# placement repair: scan chains stitched first, so that repair buffers their long wires
export PRE_RESIZE_TCL = $(RXFE_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(RXFE_ROOT)/flow/tie_padding.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree: dividers on their own branch from the clk_core pin, trees balanced by the project's own
# script, then the SDC read again and hold repaired with the fast corner alone
export PRE_CTS_TCL = $(RXFE_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(RXFE_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export RXFE_SDC = $(RXFE_ROOT)/constraints/rxfe_func.sdc
export CTS_BYPASS_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s25_1
# Clock gates are copied for groups of at most 6 flops within 80 um, so that few need a buffer behind them
# (68 of 751 copies in a tree trial, against 323 of 420 at 8 flops within 200 um)
export CTS_GATE_FANOUT = 6
export CTS_GATE_SPAN = 80
# Slew limits at ss, placement estimates, for a buffer behind a clock gate and for trunk repair
# (flow/cts_trunk.tcl): 0.18 ns at ss keeps a leaf under about 110 ps at tt. The trunk limit is 0.30 ns
# with four passes, since sign-off's extraction read trunk nets repaired to 0.34 ns at up to 0.54 ns
# (run 030) and six nets were still over the limit after the third pass (trial 031)
export CTS_GATE_SLEW = 0.18
export CTS_TRUNK_SLEW = 0.30
export CTS_TRUNK_PASSES = 4
export CTS_LEAF_SPAN = 100
export CTS_LEAF_FANOUT = 20
# Trunk levels of 8 up to 8 branches at the root leave four levels above the flops, one fewer than groups of
# 4; in tree trials on the same placement the latest register came 0.55 ns earlier (3.51 against 4.07 ns at
# ss on placement wires). A phase gate copy drives 4 leaves, since a copy with 7 took 0.75 ns.
export CTS_BRANCH_FANOUT = 8
export CTS_PHASE_GATE_FANOUT = 4
export CTS_TRUNK_FANOUT = 8
export CTS_ROOT_FANOUT = 8
export CTS_BRANCH_SPAN = 600
export CTS_REPEATER_SPAN = 700
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing on met1 to met5, antennas repaired at global route with a ratio margin
export PRE_GLOBAL_ROUTE_TCL = $(RXFE_ROOT)/flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(RXFE_ROOT)/flow/route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# Capacity that global routing leaves on met1 to met5. With the stock 0.2 on met1 and met2 the first
# detailed-route round of run 025 left 51,846 violations, half of them met1 shorts, and fell by 8% a
# round; 0.35 and 0.3 left 158 overflow at global route and a detailed route that converged (run 026).
export GRT_LAYER_ADJUSTMENTS = 0.35 0.3 0.1 0.05 0.05

# Setup repair at global route, with its parasitics (flow/route_pre.tcl keeps it to setup)
export SKIP_INCREMENTAL_REPAIR = 0

# Rounds of rip-up and reroute against overflow. With 5, runs 033 to 037 kept 131 overflow: 183 of the
# 206 congested cells of the stage's last report lay over the SRAMs, on three two-pin nets from the read
# pins on the top edges of u_sym0 and u_ring0 (and of u_sym3 behind its repeaters) to their loads on the
# far side, which no vertical track crosses, and the rest at the mouth of channel A next to u_taps. The
# router's search box grows each round, and the detour round an SRAM needs more than 5: with 30 the first
# route of run 035's trees had none left after 14 rounds (+0.4% wire), and the stage none at its end
# (trial of run 038). A route that keeps some still goes on to detailed routing, so that its DRC count shows.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Detailed routing: up to 40 rounds, then antenna repair with diodes and the router again, twice at most
export DETAILED_ROUTE_END_ITERATION = 40
export SKIP_ANTENNA_REPAIR_POST_DRT = 0

# Fill, and a run-time copy of the platform's layer file that streams fill to the kit's fill layers.
# The platform sets that file after the design's configuration, hence the override.
export USE_FILL = 1
override export KLAYOUT_TECH_FILE = $(RXFE_ROOT)/build/flow/views/rxfe.lyt

# Sign-off analyses the supply grid itself, so the final report skips its own drop analysis.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
