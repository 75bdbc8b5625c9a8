# Insertion delay and skew of each clock domain at one corner
source [file join [file dirname [info script]] clock_session.tcl]

set insertion_limits {clk_core 3.5 clk_h 4.0 clk_q 4.0 hclk {} afe_clk 4.0 tone_clk 4.0}
set skew_limit 0.6

# The divider flops hang on a short branch beside the clk_core pin, so that the divided trees start early
# enough to land within 0.5 ns of clk_core. They are no sinks of the balanced clk_core tree and stay out
# of its insertion and skew.
set dividers {u_clkgen.divide_[hq]*}

set report [open $::env(CHECK_OUT) w]
puts $report $session
puts $report [format "%-9s %6s %9s %9s %9s %9s  %-58s %s" domain sinks earliest insertion limit skew "latest sink" ""]
set failures 0
dict for {clock insertion_limit} $insertion_limits {
  set arrivals {}
  if {$clock in {afe_clk tone_clk}} {
    dict set arrivals $clock [clock_arrival [sta::find_pin $clock]]
  } else {
    foreach pin [domain_clock_pins $clock] {
      set name [get_full_name [$pin instance]]
      if {$clock eq "clk_core" && [string match $dividers $name]} {
        continue
      }
      dict set arrivals $name [clock_arrival $pin]
    }
  }
  if {![dict size $arrivals]} {
    incr failures
    puts $report [format "%-9s %6d  no sinks  FAIL" $clock 0]
    continue
  }

  set times [dict values $arrivals]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set latest_sink [lindex [dict keys $arrivals] [lsearch -exact -real $times $latest]]
  set skew [expr {$latest - $earliest}]
  set misses {}
  if {$insertion_limit ne "" && $latest > $insertion_limit} {
    lappend misses "insertion over $insertion_limit"
  }
  if {[dict size $arrivals] > 1 && $skew > $skew_limit} {
    lappend misses "skew over $skew_limit"
  }
  incr failures [llength $misses]
  puts $report [format "%-9s %6d %9.3f %9.3f %9s %9.3f  %-58s %s" $clock [dict size $arrivals] $earliest $latest \
    [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] $skew $latest_sink \
    [expr {[llength $misses] ? "FAIL, [join $misses {, }]" : "pass"}]]
}

set summary [format "%s: %s" $corner [expr {$failures ? "FAIL, $failures over the limits" : "PASS"}]]
puts $report $summary
close $report
puts $summary
exit [expr {$failures > 0}]
