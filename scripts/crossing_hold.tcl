# Hold on the crossings between clk_core and the divided clocks at one corner (functional mode, clocks
# propagated, extracted parasitics): the worst hold slack of each direction with its path. The
# requirements name fast-corner hold on these crossings as a known risk, since it sees the whole
# difference between the trees. Scan data pins (SCD) are counted but left out of the worst figure: they
# carry nothing in func, where scan_en is held at 0, and sign-off times the chains in shift mode. A
# direction may have no path (no clk_core register feeds a clk_q one). A report for the integration
# notes; it fails only if no crossing has a timed path.
source [file join [file dirname [info script]] clock_session.tcl]

set report [open $::env(CHECK_OUT) w]
puts $report $session
puts $report [format "%-9s %-9s %6s %9s  %s" launch capture paths "worst" "path, hold slack in ns"]
set timed 0
foreach {launch capture} {clk_core clk_h clk_h clk_core clk_core clk_q clk_q clk_core} {
  set data {}
  set scan {}
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$path_end pin]]
    set row [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] $name]
    if {[string match */SCD $name]} {
      lappend scan $row
    } else {
      lappend data $row
    }
  }
  if {![llength $data]} {
    puts $report [format "%-9s %-9s %6d %9s  no path (%d scan data pins left out)" $launch $capture 0 - [llength $scan]]
    continue
  }
  incr timed
  set worst [lindex [lsort -real -index 0 $data] 0]
  puts $report [format "%-9s %-9s %6d %9.3f  %s -> %s (%d scan data pins left out)" $launch $capture [llength $data] \
    [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [llength $scan]]
}
set missing [expr {$timed == 0}]
puts $report [expr {$missing ? "crossing hold: FAIL, no crossing has a timed path" : "crossing hold: reported"}]
close $report
exit [expr {$missing > 0}]
