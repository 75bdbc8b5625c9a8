# ECO on the routed database (run with CORNERS=slow): delay cells ahead of clock gates that take their
# enables from another core clock too early and ahead of leaves that came out early, then the detailed
# router again on the whole block, which also works on the violations that the first route left
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]

if {$::env(CORNERS) ne "slow"} {
  error "the ECO measures clock arrivals with the slow corner alone, found CORNERS = $::env(CORNERS)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(RXFE_SDC)
set_propagated_clock [all_clocks]

# Arrivals on the routed wires, extracted by flow/eco_extract.tcl
read_spef $::env(RESULTS_DIR)/5_2_drt.spef

# Clock gates and the core clocks of their clock pins
proc gate_clock {inst} {
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  foreach clock {clk_h clk_q clk_core} {
    if {$clock in $clocks} {
      return $clock
    }
  }
  return ""
}

# Latest clock arrival at the registers behind a gate, through any buffers after it
proc gated_arrival {net} {
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      set latest [expr {max($latest, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise])}]
    } elseif {[set output [$inst findITerm X]] ne "NULL" && [$output getNet] ne "NULL"} {
      set latest [expr {max($latest, [gated_arrival [$output getNet]])}]
    }
  }
  return $latest
}

# Clock arrivals of each core tree's flops (ns), grouped by the cell that drives their clock pin: a leaf
# buffer or a clock gate
foreach clock {clk_core clk_h clk_q} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[string match u_clkgen.divide_* [get_full_name $inst]] || [string match sky130_sram_* [get_name [$inst cell]]]} {
      continue
    }
    if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves($clock) [[$driver getInst] getName] $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set tree_latest($clock) [lindex $arrivals end]
  set tree_median($clock) [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts [format "ECO: %s flops from %.3f to %.3f ns, median %.3f ns" $clock [lindex $arrivals 0] \
    $tree_latest($clock) $tree_median($clock)]
}

# Delay cells with their added delay ahead of a leaf buffer or a gate at the slow corner, least and
# most, measured on placement parasitics
set delay_cells {
  sky130_fd_sc_hd__clkbuf_1 0.15 0.22
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.33 0.39
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.47 0.53
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.82 0.88
}

# The cell whose delay comes nearest to what is wanted, and whose most keeps within the room
proc delay_cell {want room} {
  set best ""
  foreach {master least most} $::delay_cells {
    if {$most > $room} {
      continue
    }
    set miss [expr {abs(($least + $most) / 2 - $want)}]
    if {$best eq "" || $miss < $best_miss} {
      set best $master
      set best_miss $miss
    }
  }
  return $best
}

# Arrivals are in ns. A gate whose enable is launched by another core clock sees the launch from that
# clock's flops, while its own clock pin sits a buffer level ahead of its flops. Such a gate is delayed
# towards the launches, to within 0.3 ns, but its registers must stay within the latest arrival of their
# tree, so that the tree's skew does not grow.
set gap_limit 0.45
set gap_aim 0.3
set padded {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [gate_clock $inst]
  if {$clock eq ""} {
    continue
  }
  set gate_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set latest ""
  foreach start [get_fanin -to [get_pins [$inst getName]/GATE] -startpoints_only -flat] {
    if {[get_property $start direction] ne "input" || [$start is_top_level_port]} {
      continue
    }
    set start_clocks [lmap found [get_property $start clocks] {get_name $found}]
    if {$clock in $start_clocks || ![llength [lsearch -all -inline -regexp $start_clocks {^clk_(core|h|q)$}]]} {
      continue
    }
    set arrival [get_property $start arrival_max_rise]
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
  }
  if {$latest ne "" && $latest - $gate_arrival > $gap_limit} {
    set gap [expr {$latest - $gate_arrival}]
    set room [expr {$tree_latest($clock) - [gated_arrival [[$inst findITerm GCLK] getNet]]}]
    set master [delay_cell [expr {$gap - $gap_aim}] $room]
    puts [format "ECO: gate %s (%s) %.3f ns after its clock, %.3f ns of room: %s" [$inst getName] $clock $gap \
      $room [expr {$master eq "" ? "left" : $master}]]
    if {$master ne ""} {
      lappend padded $inst CLK $master
    }
  }
}

# Leaves that the routed wires made early: a leaf whose latest flop comes 0.2 ns or more before the
# tree's median is delayed towards the median, again within the tree's latest arrival
foreach clock {clk_core clk_h clk_q} {
  dict for {name times} $leaves($clock) {
    set inst [$block findInst $name]
    if {$inst in $padded} {
      continue
    }
    set pin [expr {[$inst findITerm A] ne "NULL" ? "A" : [$inst findITerm CLK] ne "NULL" ? "CLK" : ""}]
    set latest [tcl::mathfunc::max {*}$times]
    if {$pin eq "" || $latest > $tree_median($clock) - 0.2} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set master [delay_cell [expr {$tree_median($clock) - $mean}] [expr {$tree_latest($clock) - $latest}]]
    puts [format "ECO: leaf %s (%s, %d flops) %.3f to %.3f ns: %s" $name $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] $latest [expr {$master eq "" ? "left" : $master}]]
    if {$master ne ""} {
      lappend padded $inst $pin $master
    }
  }
}
puts "ECO: [expr {[llength $padded] / 3}] delay cells"

# Global routing as in flow/route_pre.tcl, for the incremental route of the touched nets
foreach layer {met1 met2 met3 met4 met5} adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal met1-met5 -clock met3-met5

# Nets that the first route took through an SRAM's obstructions, from its violation report (run 026:
# one repair buffer's net over u_sym0 had all 134 violations). Each is routed again from global
# routing, which in the trials of run 026 still took it across the SRAM while its cells stayed.
set blocked_nets {}
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach {- sources} [regexp -all -inline {srcs: ([^\n]*obstruction[^\n]*)} [read $report]] {
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $blocked_nets} {
      lappend blocked_nets $name
    }
  }
}
close $report
puts "ECO: [llength $blocked_nets] nets through SRAM obstructions: $blocked_nets"

set new_cells {}
set touched_nets {}
global_route -start_incremental
# A net between two cells on either side of an SRAM has nowhere to go but across it, so both cells
# move out beside the SRAM's nearer side edge, where the net runs down the channel
set moved {}
foreach name $blocked_nets {
  set net [$block findNet $name]
  set ends [list [[$net getFirstOutput] getInst]]
  foreach load [net_loads $net] {
    lappend ends [$load getInst]
  }
  if {[llength $ends] != 2 || [[[lindex $ends 0] getMaster] isBlock] || [[[lindex $ends 1] getMaster] isBlock]} {
    puts "ECO: $name is left as it is, since it is not a net between two cells"
    continue
  }
  lassign [[lindex $ends 0] getLocation] x0 y0
  lassign [[lindex $ends 1] getLocation] x1 y1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {min($x0, $x1) < [$box xMin] || max($x0, $x1) > [$box xMax] || min($y0, $y1) > [$box yMin] || max($y0, $y1) < [$box yMax]} {
      continue
    }
    set west [expr {[$box xMin] - 12 * $dbu}]
    set east [expr {[$box xMax] + 2 * $dbu}]
    set x [expr {abs($x0 - [$box xMin]) < abs($x0 - [$box xMax]) ? $west : $east}]
    foreach end $ends {
      lassign [$end getLocation] - y
      $end setLocation $x $y
      $end setPlacementStatus PLACED
      lappend moved $end
      foreach iterm [$end getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend touched_nets [$iterm getNet]
        }
      }
    }
    puts [format "ECO: %s across %s, its cells moved to x = %.1f um" $name [$inst getName] [expr {$x / double($dbu)}]]
  }
}
foreach {inst pin master} $padded {
  set input [$inst findITerm $pin]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  lappend new_cells [insert_clock_cell $master [$inst getName]_eco_delay $net [list $input] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]]
  lappend touched_nets $net [[[lindex $new_cells end] findITerm X] getNet]
}

# Only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && $inst ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The diodes of antenna repair stand without the flow's padding, which the placement check would fail
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# The router with the flow's own arguments, then one more round of antenna repair where faults are left.
# Each round of diodes sends the router through the whole block again (about 20 minutes in run 026).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
