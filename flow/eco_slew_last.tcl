# Last slew touch-up on the routed database ECO_ODB, at the slow corner alone (run with CORNERS=slow); the
# result is named after the session's log stem. Antenna diodes of the sessions after the slew session load
# their nets once more: run 038 ended with 6 pins on two nets at 0.503 to 0.513 ns at ss (0.5 allowed,
# sign-off 'electrical'), the diodes ANTENNA_524, ANTENNA_525 and ANTENNA_528 among them. Each net over
# 0.45 ns gets the driver size of the slew session's rule (flow/eco_common.tcl, upsize_slow_drivers), and
# a net still over 0.48 ns at a load one buf_8 repeater half way to its farthest load. On run 038's
# database sizing found no driver to change: both nets over the limit start on a buf_16 (wire43318 and
# wire43333, on long wires beside u_sym1), one of them already behind a repeater of the slew session.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "slow"} {
  error "the slew touch-up reads slews at the slow corner alone, found CORNERS = $::env(CORNERS)"
}
eco_load $::env(ECO_ODB) $::env(RXFE_SDC)
est::set_parasitics_src placement
report_eco_timing before

eco_routing_layers
set snapshot [eco_snapshot]
global_route -start_incremental
upsize_slow_drivers 0.45
report_eco_timing "after sizing"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [set slew [net_load_slew $net]] <= 0.48} {
    continue
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] xd yd
  set far 0
  foreach iterm [net_loads $net] {
    lassign [[$iterm getInst] getLocation] xl yl
    set far [expr {max($far, abs($xl - $xd) + abs($yl - $yd))}]
  }
  set far [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set count 0
  if {$far > 100} {
    set prefix [string map {\\ "" [ _ ] _ . _} [$net getName]]_last
    set count [repeat_towards_far_loads $net sky130_fd_sc_hd__buf_8 [expr {$far / 2.0}] $prefix]
  }
  puts [format "ECO: net %s %.3f ns at a load, farthest load %.0f um, %d repeaters" [$net getName] $slew $far $count]
}
move_new_cells_off_macros $snapshot
report_eco_timing "after the repeaters"

eco_route $snapshot $::env(RUN_LOG_NAME_STEM)
