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

# Arrivals are in ns. A gate whose enable is launched by another core clock sees the launch from that clock's flops, while
# its own clock pin sits a buffer level ahead of its flops. Such a gate is delayed towards the launches,
# by at most the gap less 0.3 ns, so that its flops stay within the tree's skew.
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
    lappend late_gates $inst [expr {$latest - $gate_arrival}]
  }
}
puts "ECO: [expr {[llength $late_gates] / 2}] clock gates take enables from another core clock over\
  $gap_limit ns after their clock"

# Each delay cell is sized on placement parasitics, against the gate's arrival on the same estimate
set new_cells {}
set touched_nets {}
global_route -start_incremental
foreach {inst gap} $late_gates {
  set clock_pin [$inst findITerm CLK]
  set clock_net [$clock_pin getNet]
  estimate_parasitics -placement
  set before [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  lassign [$inst getLocation] x y
  set cell [insert_clock_cell [lindex $delay_cells 0] [$inst getName]_eco_delay $clock_net [list $clock_pin] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]]
  foreach master $delay_cells {
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [get_cells [$cell getName]] [get_lib_cells $master]
    }
    estimate_parasitics -placement
    set added [expr {[get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $before}]
    if {$added >= $gap - $gap_aim} {
      break
    }
  }
  puts [format "ECO: %s (%s) %.3f ns after its clock, %s adds %.3f ns" [$inst getName] [gate_clock $inst] \
    $gap [[$cell getMaster] getName] $added]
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
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join $::env(RXFE_ROOT) flow tie_padding.tcl]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net $touched_nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# The router with the flow's own arguments, then the antenna repair of the flow's detailed routing stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
