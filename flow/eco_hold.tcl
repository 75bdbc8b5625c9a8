# Functional hold repair on the routed database ECO_ODB, with the fast corner alone (run with
# CORNERS=fast): with both corners loaded the divided clocks take the slow corner's latency up to their
# divider at the fast corner too, and the repair would chase misses that sign-off does not see. The result
# is named after the session's log stem. It runs after the repair session and again after the skew ECO,
# which moves clock pins later without a hold check of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "fast"} {
  error "hold repair needs a session with the fast corner alone, found CORNERS = $::env(CORNERS)"
}
eco_load $::env(ECO_ODB) $::env(RXFE_SDC)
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
