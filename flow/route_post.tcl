# Antennas are left to the detailed router and the antenna sessions after it. With overflow left, the
# repair's incremental reroutes spent over 25 minutes searching the congested nets in the first full run;
# on a route without overflow (trial of run 038) its 2,072 diodes and 959 jumpers left the incremental
# route congested, and the stage stopped at GRT-0232.
# Every route of the stage, the incremental ones too, writes its overflow, if any, to this report, which
# flow/route_pre.tcl deletes first: the figure that a run is judged by before detailed routing.
set report $::env(REPORTS_DIR)/congestion.rpt
if {[file exists $report] && [file size $report] > 0} {
  set stream [open $report]
  set overflow [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  puts "global route: overflow left in $overflow routing cells, listed in $report"
} else {
  puts "global route: no overflow (no congestion report)"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
estimate_parasitics -global_routing
report_worst_slacks $::env(REPORTS_DIR)/5_timing.rpt
report_tree_arrivals "at global route"
