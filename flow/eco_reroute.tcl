# Detailed route of an ECO session's database in a session of its own, started by eco_route_clean
# (flow/eco_common.tcl) when the session's route leaves violations. ECO_REROUTE_STEM names the database,
# which this session writes over when its route is clean. Violations that a route leaves have the wires
# of their nets, and of every net with a pin on a cell within 2 um, taken up, and the route runs again,
# up to three routes in all; any violation left after them stops the session, and the flow with it.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(ECO_REROUTE_STEM)
load_design ${stem}.odb 5_1_grt.sdc
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
eco_routing_layers
set report $::env(REPORTS_DIR)/${stem}_drc.rpt
for {set route 1} {1} {incr route} {
  file delete $report
  eco_detailed_route [eco_route_args $stem]
  set violations [drc_report_violations $report]
  puts "ECO: detailed route $route of the session of its own ends with [llength $violations] violations"
  if {![llength $violations]} {
    break
  }
  if {$route == 3} {
    error "detailed route: [llength $violations] violations left after $route routes, see $report"
  }
  set nets [drc_violation_nets $violations]
  puts "ECO: the wires of [llength $nets] nets at the violations are routed again"
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
