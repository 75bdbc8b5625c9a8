# Global routing capacity by layer. The south channels under the SRAM columns overflowed with 0.45 and
# 0.35 on met1 and met2, so those keep the stock 0.2, and the upper layers give up only 0.1.
source [file join $::env(RXFE_ROOT) flow tie_padding.tcl]
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
# Clock nets on met4 and met5, whose capacitance per micron is two thirds of met3's: at placement the
# estimate on met3 put the latest clk_core sink 0.7 ns later than on met4.
set_routing_layers -signal met1-met5 -clock met4-met5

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
