# After global placement: the clock branch in place, constraints still complete, and the timing that
# the run record quotes
source [file join $::env(RXFE_ROOT) flow clock_branch.tcl]
source [file join $::env(RXFE_ROOT) flow checks.tcl]
check_timing_setup $::env(REPORTS_DIR)/3_check_setup.rpt

set timing $::env(REPORTS_DIR)/3_timing.rpt
set report [open $timing w]
foreach {check side} {setup max hold min} {
  puts $report [format "%s worst slack %.3f ns, total negative %.3f ns" $check \
    [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $timing
report_checks -path_delay min -group_path_count 3 >> $timing
