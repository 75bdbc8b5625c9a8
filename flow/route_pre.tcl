source [file join $::env(RXFE_ROOT) flow tie_padding.tcl]

# Congestion reports of an earlier run would read as this run's overflow
file delete $::env(REPORTS_DIR)/congestion.rpt

# Global routing capacity by layer, from the configuration (flow/config_backend.mk)
foreach layer {met1 met2 met3 met4 met5} adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets on met3 to met5. On met4 and met5 alone they left 864 of global routing's 1,130 overflow
# on met5.
set_routing_layers -signal met1-met5 -clock met3-met5

# The tree's wide-spacing rules come off. Under overflow the global router drops them a few nets per
# round and repeats its rounds without end.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# ORFS ends its incremental routes without -allow_congestion, so a congested run stops at GRT-0116
# after the first route. Where the configuration allows congestion, every call gets the flag.
if {[string match *-allow_congestion* $::env(GLOBAL_ROUTE_ARGS)] && [info commands orfs_global_route] eq ""} {
  rename global_route orfs_global_route
  proc global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    orfs_global_route {*}$args
  }
}

# Repair at global route takes setup only. With both corners loaded, the divided clocks carry the slow
# corner's latency up to their divider at the fast corner as well (-3.3 ns of hold at global route where
# the fast corner alone had +0.05 ns), so hold stays with the fast-corner session after the trees.
if {[info commands orfs_repair_timing] eq ""} {
  rename repair_timing orfs_repair_timing
  proc repair_timing {args} {
    set kept {}
    foreach arg $args {
      if {$arg ni {-hold -setup}} {
        lappend kept $arg
      }
    }
    orfs_repair_timing -setup {*}$kept
  }
}
