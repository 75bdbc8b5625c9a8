# Shift-mode hold and removal repair on the routed database ECO_ODB (run with CORNERS="slow fast"); the
# result is named after the session's log stem. It runs after the functional hold session, and again after
# the skew ECO and the functional hold session that follows it. In shift mode
# the AHB registers take clk_core through the AHB clock mux, 0.6 ns after the mean clk_core arrival that
# the tester's ports are timed against, so the AHB inputs need delay that functional mode does not see.
# Shift mode has no divided clock, so both corners can share the session.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
eco_load $::env(ECO_ODB) [file join $::env(RXFE_ROOT) constraints rxfe_shift.sdc]
# Nets that an edit changes get placement estimates, and the others keep their extracted wires. With
# no source set, new nets had no wire at all, so repair_design sized its long-wire repeaters for pin
# loads alone (a clkbuf_2 on 289 fF, 28 capacitance misses in run 029's first pass), and setup repair
# stopped on RSZ-0074.
est::set_parasitics_src placement
report_eco_timing before

eco_routing_layers
set snapshot [eco_snapshot]
global_route -start_incremental
repair_timing -hold -hold_margin 0.08 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
report_eco_timing "after repair_timing"

eco_route $snapshot $::env(RUN_LOG_NAME_STEM)
