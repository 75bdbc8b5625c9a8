# Launch and capture clock arrivals on every path between clk_core and the divided clocks, at one corner
source [file join [file dirname [info script]] clock_session.tcl]

set limit 0.5
set report [open $::env(CHECK_OUT) w]
puts $report $session
puts $report [format "%-9s %-9s %-58s %8s %8s %8s %8s  %s" launch capture "capture register" capture \
  launches earliest latest "farthest launch"]

set paths 0
set violations 0
set worst 0.0
foreach {launch capture} {clk_core clk_h clk_h clk_core clk_core clk_q clk_q clk_core} {
  set launch_clock_pins {}
  foreach pin [domain_clock_pins $launch] {
    dict set launch_clock_pins [get_full_name $pin] 1
  }

  # The endpoints are collected first, because an arrival query can free the timer's path ends
  set endpoints {}
  foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set clock_path [$path_end target_clk_path]
    lappend endpoints [$path_end pin] [expr {$clock_path eq "NULL" ? "" : [$clock_path pin]}]
  }

  set registers 0
  foreach {endpoint capture_pin} $endpoints {
    # Scan data pins carry nothing in func, where scan_en is held at 0. The chains are timed in shift
    # mode, and each change of tree in a chain passes a lockup latch.
    if {[string match */SCD [get_full_name $endpoint]]} {
      continue
    }
    # every launching register of this endpoint, not only the one on its worst path
    set launch_times {}
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      if {[dict exists $launch_clock_pins [get_full_name $start]]} {
        dict set launch_times [get_full_name [$start instance]] [clock_arrival $start]
      }
    }
    if {![dict size $launch_times]} {
      continue
    }
    incr registers
    incr paths [dict size $launch_times]

    # A path that the timer checks against no capture clock edge (a maximum delay, say) cannot be judged
    if {$capture_pin eq ""} {
      incr violations [dict size $launch_times]
      puts $report [format "%-9s %-9s %-58s  no capture clock edge  VIOLATION" $launch $capture [get_full_name $endpoint]]
      continue
    }

    set capture_time [clock_arrival $capture_pin]
    set difference -1
    set over 0
    dict for {name time} $launch_times {
      if {abs($capture_time - $time) > $difference} {
        set difference [expr {abs($capture_time - $time)}]
        set farthest $name
      }
      if {abs($capture_time - $time) > $limit} {
        incr over
      }
    }
    incr violations $over
    set worst [expr {max($worst, $difference)}]
    set times [dict values $launch_times]
    puts $report [format "%-9s %-9s %-58s %8.3f %8d %8.3f %8.3f  %s%s" $launch $capture \
      [get_full_name [$capture_pin instance]] $capture_time [dict size $launch_times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $farthest \
      [expr {$over ? "  VIOLATION on $over" : ""}]]
  }
  puts $report "$launch to $capture: $registers capture registers"
  puts "$launch to $capture: $registers capture registers"
}

set verdict [expr {$paths == 0 ? "FAIL, no crossing found" : $violations ? "FAIL" : "PASS"}]
set summary [format "%s: %d paths, worst launch to capture difference %.3f ns, %d over %.1f ns: %s" \
  $corner $paths $worst $violations $limit $verdict]
puts $report $summary
close $report
puts $summary
exit [expr {$verdict ne "PASS"}]
