# Last slew touch-up on the routed database ECO_ODB, at the slow corner alone (run with CORNERS=slow); the
# result is named after the session's log stem. Antenna diodes of the sessions after the slew session load
# their nets once more: run 038 ended with 6 pins on two nets at 0.503 to 0.513 ns at ss (0.5 allowed,
# sign-off 'electrical'), the diodes ANTENNA_524, ANTENNA_525 and ANTENNA_528 among them. Each net over
# 0.45 ns gets the driver size of the slew session's rule (flow/eco_common.tcl, upsize_slow_drivers);
# nothing else changes.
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

eco_route $snapshot $::env(RUN_LOG_NAME_STEM)
