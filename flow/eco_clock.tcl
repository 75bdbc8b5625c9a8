# Clock tree ECO on the routed database (run with CORNERS=slow): the cells of any net that the first route
# took across an SRAM moved beside it
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
eco_load 5_2_drt.odb $::env(RXFE_SDC)

if {$::env(CORNERS) ne "slow"} {
  error "the clock ECO measures slews with the slow corner alone, found CORNERS = $::env(CORNERS)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set snapshot [eco_snapshot]
eco_routing_layers
global_route -start_incremental

# Nets that the first route took through an SRAM's obstructions, from its violation report (run 026:
# one repair buffer's net over u_sym0 had all 134 violations). Each is routed again from global
# routing, which in the trials of run 026 still took it across the SRAM while its cells stayed.
set blocked_nets {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {- sources} [regexp -all -inline {srcs: ([^\n]*obstruction[^\n]*)} [read $report]] {
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $blocked_nets} {
      lappend blocked_nets $name
    }
  }
}
close $report
puts "ECO: [llength $blocked_nets] nets through SRAM obstructions: $blocked_nets"

# A net between two cells on either side of an SRAM has nowhere to go but across it, so both cells
# move out beside the SRAM's nearer side edge, where the net runs down the channel
foreach name $blocked_nets {
  set net [$block findNet $name]
  set ends [list [[$net getFirstOutput] getInst]]
  foreach load [net_loads $net] {
    lappend ends [$load getInst]
  }
  if {[llength $ends] != 2 || [[[lindex $ends 0] getMaster] isBlock] || [[[lindex $ends 1] getMaster] isBlock]} {
    puts "ECO: $name is left as it is, since it is not a net between two cells"
    continue
  }
  lassign [[lindex $ends 0] getLocation] x0 y0
  lassign [[lindex $ends 1] getLocation] x1 y1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {min($x0, $x1) < [$box xMin] || max($x0, $x1) > [$box xMax] || min($y0, $y1) > [$box yMin] || max($y0, $y1) < [$box yMax]} {
      continue
    }
    set west [expr {[$box xMin] - 12 * $dbu}]
    set east [expr {[$box xMax] + 2 * $dbu}]
    set x [expr {abs($x0 - [$box xMin]) < abs($x0 - [$box xMax]) ? $west : $east}]
    foreach end $ends {
      lassign [$end getLocation] - y
      $end setLocation $x $y
      $end setPlacementStatus PLACED
    }
    puts [format "ECO: %s across %s, its cells moved to x = %.1f um" $name [$inst getName] [expr {$x / double($dbu)}]]
  }
}

eco_route $snapshot 5_2_eco_clock
