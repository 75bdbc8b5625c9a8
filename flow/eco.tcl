# ECO on the routed database (run with CORNERS=slow): delay cells ahead of clock gates that take their
# enables from another core clock too early, then the detailed router again on the whole block, which
# also works on the violations that the first route left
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

# Arrivals on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_eco.spef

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

# Latest arrival at the flops of each core clock, in ns (tree_arrivals gives seconds)
foreach clock {clk_core clk_h clk_q} {
  set tree_latest($clock) [expr {[tcl::mathfunc::max {*}[tree_arrivals $clock]] * 1e9}]
}

# Arrivals are in ns. A gate whose enable is launched by another core clock sees the launch from that
# clock's flops, while its own clock pin sits a buffer level ahead of its flops. Such a gate is delayed
# towards the launches, by the gap less 0.3 ns, but its registers must stay within the latest arrival of
# their tree, so that the tree's skew does not grow.
set gap_limit 0.45
set gap_aim 0.3
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 \
  sky130_fd_sc_hd__clkdlybuf4s25_1}
set late_gates {}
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
    set room [expr {$tree_latest($clock) - [gated_arrival [[$inst findITerm GCLK] getNet]]}]
    lappend late_gates $inst [expr {$latest - $gate_arrival}] $room
  }
}
puts "ECO: [expr {[llength $late_gates] / 3}] clock gates take enables from another core clock over\
  $gap_limit ns after their clock"

# Global routing as in flow/route_pre.tcl, for the incremental route of the touched nets
foreach layer {met1 met2 met3 met4 met5} adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal met1-met5 -clock met3-met5

# Each delay cell is sized on placement parasitics, against the gate's arrival on the same estimate: the
# first that closes the gap to 0.3 ns, or else the largest that keeps the registers within their tree
set new_cells {}
set touched_nets {}
global_route -start_incremental
foreach {inst gap room} $late_gates {
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  estimate_parasitics -placement
  set before [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lassign [$inst getLocation] x y
  set cell [insert_clock_cell [lindex $delay_cells 0] [$inst getName]_eco_delay $clock_net [list $clock_pin] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]]
  set chosen ""
  foreach master $delay_cells {
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [get_cells [$cell getName]] [get_lib_cells $master]
    }
    estimate_parasitics -placement
    set added [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $before}]
    if {$added > $room} {
      break
    }
    set chosen $master
    set chosen_added $added
    if {$added >= $gap - $gap_aim} {
      break
    }
  }
  if {$chosen eq ""} {
    puts [format "ECO: %s (%s) %.3f ns after its clock, left, since its registers have %.3f ns of room" \
      [$inst getName] [gate_clock $inst] $gap $room]
    set output_net [[$cell findITerm X] getNet]
    $clock_pin disconnect
    $clock_pin connect $clock_net
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    continue
  }
  if {[[$cell getMaster] getName] ne $chosen} {
    replace_cell [get_cells [$cell getName]] [get_lib_cells $chosen]
  }
  puts [format "ECO: %s (%s) %.3f ns after its clock, %s adds %.3f ns of %.3f ns of room" [$inst getName] \
    [gate_clock $inst] $gap $chosen $chosen_added $room]
  lappend new_cells $cell
  lappend touched_nets $clock_net [[$cell findITerm X] getNet]
}

# Only the new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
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
global_route -end_incremental

# The router with the flow's own arguments, then one more round of antenna repair where faults are left.
# Each round of diodes sends the router through the whole block again (about 20 minutes in run 026).
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
