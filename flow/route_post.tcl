# Antennas, with 30% margin on the ratio, then the figures that a run is judged by before detailed routing.
# With overflow left, the repair's incremental reroutes spent over 25 minutes searching the congested
# nets in the first full run, so a route that kept congestion leaves antennas to the detailed router.
# Every route of the stage, the incremental ones too, writes its overflow, if any, to this report, which
# flow/route_pre.tcl deletes first
set report $::env(REPORTS_DIR)/congestion.rpt
set congested [expr {[file exists $report] && [file size $report] > 0}]
if {!$congested} {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
estimate_parasitics -global_routing
report_worst_slacks $::env(REPORTS_DIR)/5_timing.rpt
report_tree_arrivals "at global route"
