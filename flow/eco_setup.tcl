# Setup repair at the slow corner after the hold sessions (run with CORNERS=slow). The hold and shift
# sessions see only the fast corner or shift mode, and their buffers took 0.4 ns of setup at ss after the
# repair session had met it (run 028).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "slow"} {
  error "setup repair needs a session with the slow corner alone, found CORNERS = $::env(CORNERS)"
}
eco_load 5_2_eco_shift.odb $::env(RXFE_SDC)
# Nets that an edit changes get placement estimates, and the others keep their extracted wires. With
# no source set, new nets had no wire at all, so repair_design sized its long-wire repeaters for pin
# loads alone (a clkbuf_2 on 289 fF, 28 capacitance misses in run 029's first pass), and setup repair
# stopped on RSZ-0074.
est::set_parasitics_src placement
report_eco_timing before

eco_routing_layers
set snapshot [eco_snapshot]
global_route -start_incremental
# Sizing alone: rebuffering here stopped on RSZ-0074 (a net whose global route reached one of its
# three pins) in both passes of run 029
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
move_new_cells_off_macros $snapshot
report_eco_timing "after repair_timing"

eco_route $snapshot 5_2_eco_setup
