# Antenna repair after an ECO session, in a session of its own, on ECO_ODB; the result is named after the
# session's log stem. In an ECO's session the router refused the guides that antenna repair left
# (DRT-0352, trial of run 028). It runs after the setup session and again after the slew session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
puts "ECO: [renumber_diodes] diodes numbered again"
eco_routing_layers
# Up to three rounds: one round left two nets into buf_2 inputs over the ratio (run 028)
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  eco_route_clean $::env(RUN_LOG_NAME_STEM)
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(RUN_LOG_NAME_STEM)_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM).odb
