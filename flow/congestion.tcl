# Global routing demand of a placed database: legalize a copy, route it globally, report the overflow
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CONGESTION_ODB) 2_floorplan.sdc
source $::env(FASTROUTE_TCL)

detailed_placement
set stem $::env(REPORTS_DIR)/[file rootname [file tail $::env(CONGESTION_ODB)]]
global_route -congestion_report_file $stem.congestion.rpt -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose
