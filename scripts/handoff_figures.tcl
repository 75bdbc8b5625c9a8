# Interface figures of the ports for the model check
#
# Each line holds port, kind, edge, clock and the worst path in report_checks' JSON form (for a bound that
# ignores clock latency, the path to every endpoint). Inputs give the
# setup and hold paths from the port to the clock's registers, outputs the latest and earliest paths from
# the clock's registers to the port. Lines that start with # give each clock's period, since the report
# counts a falling edge's times from the middle of the period.

# Warnings that the report prints land in the same string, ahead of the JSON
proc path_json {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format json
  set text [sta::redirect_string_end]
  return [string map {"\n" " "} [string range $text [string first "\{\"checks\"" $text] end]]
}

# endpoints listed for a bound that ignores clock latency
set figure_endpoints 10000

proc write_figures {file ports clocks {mode w}} {
  set out [open $file $mode]
  foreach clock $clocks {
    puts $out "#\t[get_name $clock]\t[get_property $clock period]"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach clock $clocks {
      set clock_name [get_name $clock]
      foreach edge {rise fall} {
        foreach {kind delay} [expr {$input ? {setup max hold min} : {latest max earliest min}}] {
          if {$input} {
            set json [path_json -${edge}_from $port -to $clock -path_delay $delay]
            # A bound that ignores clock latency (the resets' set_max_delay) ranks its endpoints without the
            # capture clock's arrival, so its worst path need not give the largest figure: list every
            # endpoint and let the figure reader take the largest.
            if {[string match {*"type": "path_delay"*} $json]} {
              set json [path_json -${edge}_from $port -to $clock -path_delay $delay \
                -group_path_count $::figure_endpoints -endpoint_path_count 1]
            }
          } else {
            set json [path_json -from $clock -${edge}_to $port -path_delay $delay]
          }
          puts $out "$name\t$kind\t$edge\t$clock_name\t$json"
        }
      }
    }
  }
  close $out
}
