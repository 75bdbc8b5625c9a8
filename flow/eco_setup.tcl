# Slew and setup repair at the slow corner after the hold sessions (run with CORNERS=slow), by sizing. The hold and shift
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

# Drivers of nets that still read over the limit (ns at ss) at a load on their extracted wires take a
# larger cell of their kind. In run 029 sign-off found the inputs of three SRAM input buffers at 0.78 to
# 1.08 ns, on nets that run round an SRAM from a far driver, after the repair session had read them on
# placement estimates. A larger cell keeps the net's wires, and the legalization of eco_route makes room
# for it. The smallest size that brings the net under the limit is taken, and none that puts a net into
# the driver over the limit: the strongest size of every driver over 0.4 ns took 624 cells in a trial of
# run 030 and raised the misses from 81 to 105, on the nets into the larger cells. The procedures are in
# flow/eco_common.tcl, since the slew session after antenna repair (flow/eco_slew.tcl) sizes the same way.
upsize_slow_drivers 0.45
report_eco_timing "after upsizing the drivers of slow nets"
# Sizing alone: rebuffering here stopped on RSZ-0074 (a net whose global route reached one of its
# three pins) in both passes of run 029
repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
move_new_cells_off_macros $snapshot
report_eco_timing "after repair_timing"

eco_route $snapshot 5_2_eco_setup
