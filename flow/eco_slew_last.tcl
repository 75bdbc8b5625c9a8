# Last slew touch-up on the routed database ECO_ODB, at the slow corner alone (run with CORNERS=slow); the
# result is named after the session's log stem. Antenna diodes of the sessions after the slew session load
# their nets once more: run 038 ended with 6 pins on two nets at 0.503 to 0.513 ns at ss (0.5 allowed,
# sign-off 'electrical'), the diodes ANTENNA_524, ANTENNA_525 and ANTENNA_528 among them. Each net over
# 0.45 ns gets the driver size of the slew session's rule (flow/eco_common.tcl, upsize_slow_drivers), and
# a net over 0.48 ns at a load loses its diodes and, after sizing, gets one buf_8 repeater half way to its
# farthest load. On run 038's database sizing found no driver to change: both nets over the limit start
# on a buf_16 (wire43318 and wire43333, on long wires beside u_sym1), one of them already behind a
# repeater of the slew session.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "slow"} {
  error "the slew touch-up reads slews at the slow corner alone, found CORNERS = $::env(CORNERS)"
}
eco_load $::env(ECO_ODB) $::env(RXFE_SDC)
est::set_parasitics_src placement
report_eco_timing before

# A slow net's diodes come off before the first global routing command, as in the slew session, and the
# antenna session after this one puts them back where the new wires need them: run 039 kept
# ANTENNA_528 on net43317's first segment, 790 um east of its driver across u_sym1, and its repeaters
# left that wire in place; the router then detoured the clk_core trunk net into clk_core_tree_level1_148
# over u_sym1 (0.6145 ns at ss, sign-off 'electrical').
eco_routing_layers
set snapshot [eco_snapshot]
set diode_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [net_load_slew $net] <= 0.48} {
    continue
  }
  set diodes [llength [lmap load [net_loads $net] {expr {[is_diode [$load getInst]] ? 1 : [continue]}}]]
  if {$diodes > 0} {
    puts [format "ECO: net %s %.3f ns at a load with %d diodes, taken off" [$net getName] [net_load_slew $net] $diodes]
    remove_diodes $net
    lappend diode_nets $net
  }
}
global_route -start_incremental
upsize_slow_drivers 0.45
report_eco_timing "after sizing"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
      || ([set slew [net_load_slew $net]] <= 0.48 && $net ni $diode_nets)} {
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
