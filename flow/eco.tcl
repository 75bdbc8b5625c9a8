# ECO on the routed database (run with CORNERS=slow): delay cells ahead of clock gates that take their
# enables from another core clock too early and ahead of leaves that came out early, then the detailed
# router again on the whole block, which also works on the violations that the first route left
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
eco_load 5_2_eco_clock.odb $::env(RXFE_SDC)

if {$::env(CORNERS) ne "slow"} {
  error "the ECO measures clock arrivals with the slow corner alone, found CORNERS = $::env(CORNERS)"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

set snapshot [eco_snapshot]
eco_routing_layers
global_route -start_incremental
foreach {inst pin master} $padded {
  set input [$inst findITerm $pin]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  insert_clock_cell $master [$inst getName]_eco_delay $net [list $input] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]
}
eco_route $snapshot 5_2_eco
