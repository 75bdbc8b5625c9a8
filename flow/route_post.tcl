# Antennas, with 30% margin on the ratio, then the figures that a run is judged by before detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
estimate_parasitics -global_routing
report_worst_slacks $::env(REPORTS_DIR)/5_timing.rpt
report_tree_arrivals "at global route"
