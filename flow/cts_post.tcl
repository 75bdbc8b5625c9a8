# After the tree: divider branch, tree balancing, constraints again, then repair
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 10}]

# The bypass muxes go beside their divider flops, so that the divider outputs stay short
foreach {name mux} {h u_clkgen.u_mux_h.u_cell q u_clkgen.u_mux_q.u_cell} {
  lassign [[divider_flop $name] getLocation] x y
  [$block findInst $mux] setLocation [expr {$x + 12 * $dbu}] $y
}

# The copies of the phase gates exist now, so the SDC is read again for clk_h and clk_q to cover them. The
# stage's own SDC, from the floorplan, names the original gates alone.
read_sdc $::env(RXFE_SDC)

# The port drives one buffer beside it, which drives a root buffer for each branch of the tree, the divider
# flops and the bypass delay cells. A single buffer on all the long branches took 0.9 ns at ss in a trial,
# and its slew repair chained repeaters; sign-off drives the port through a buf_4, which took 0.34 ns on the
# old load of four cells and a delay chain.
set branch_roots {}
foreach load [net_loads $clock_port_net] {
  set branch [insert_clock_cell sky130_fd_sc_hd__clkbuf_16 clk_core_root_[expr {[llength $branch_roots] + 1}] "NULL" \
    [list $load] [expr {$pin_x + 6 * ([llength $branch_roots] + 1)}] [expr {$pin_y - 3}]]
  lappend branch_roots [$branch findITerm A]
}
set root [insert_clock_cell sky130_fd_sc_hd__clkbuf_16 clk_core_root_0 $clock_port_net $branch_roots $pin_x $pin_y]
set root_net [[$root findITerm X] getNet]

# Divider branch: the divider flops, taken off clk_core before the trees were built (flow/cts_pre.tcl), hang
# on the root buffer and drive only the forwarded clocks.
foreach name {h q} {
  [[divider_flop $name] findITerm CLK] connect $root_net
}

# Bypass of the forwarded clocks: the root through a delay cell that stands in for the divider flop's
# clock-to-output delay, so that in shift mode the forwarded clocks leave about as they do in func.
foreach {name mux} {h u_clkgen.u_mux_h.u_cell q u_clkgen.u_mux_q.u_cell} {
  set inst [$block findInst $mux]
  lassign [$inst getLocation] x y
  insert_clock_cell $::env(CTS_BYPASS_DELAY_CELL) clk_bypass_$name $root_net \
    [list [$inst findITerm A1]] [expr {$x / double($dbu) - 6}] [expr {$y / double($dbu) + 3}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree_arrivals "after the tree builder"

source [file join $::env(RXFE_ROOT) flow cts_trunk.tcl]

# Slow clock-gate leaves and trunk nets, before padding measures the leaves (limits in ns at ss)
buffer_slow_gates $::env(CTS_GATE_SLEW)
estimate_parasitics -placement
repair_trunk_slew $::env(CTS_TRUNK_SLEW) $::env(CTS_TRUNK_PASSES)
report_tree_arrivals "after the slew repairs"

# Padding: early leaves of the clk_core tree, clk_h and clk_q branches included, are delayed towards the
# latest leaf of the three, and those of hclk towards its own
pad_leaves {clk_core_tree clk_h_tree clk_q_tree} 3
pad_leaves hclk_tree 3

# The forwarded clocks leave the block near the mean arrival of the registers of their clock, which the
# port budgets of the AFE and tone buses count from. Their chains start after the divider and arrive early.
foreach {port clock prefix} {tone_clk clk_h clk_h_tree afe_clk clk_q clk_q_tree} {
  set first [$block findInst ${prefix}_port_1]
  lassign [$first getLocation] x y
  for {set count 0} {$count < 6} {incr count} {
    set driver [[[$block findBTerm $port] getNet] getFirstOutput]
    set gap [expr {[mean_tree_arrival $clock] * 1e9 - [get_property [sta::find_pin [[$driver getInst] getName]/X] arrival_max_rise]}]
    set added 0
    foreach {delay master} $::padding_cells {
      if {$delay <= $gap - 0.1} {
        insert_clock_cell $master ${prefix}_port_pad_$count [[$first findITerm A] getNet] [list [$first findITerm A]] \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72 * ($count + 1)}]
        set first [$block findInst ${prefix}_port_pad_$count]
        estimate_parasitics -placement
        set added 1
        break
      }
    }
    if {!$added} {
      break
    }
  }
}
report_tree_arrivals "after padding"

# AHB bypass: in shift mode the hclk registers take clk_core through the AHB mux. Its bypass input joins
# the clk_core net near the mux whose arrival, with the mux and the AHB tree after it, lands nearest the
# mean clk_core arrival.
set ahb_mux [$block findInst u_clkgen.u_mux_ahb.u_cell]
set ahb_tree [expr {[mean_tree_arrival hclk] - [clock_arrival [sta::find_pin u_clkgen.u_mux_ahb.u_cell/A0] hclk]}]
set ahb_aim [expr {[mean_tree_arrival clk_core] - $ahb_tree}]
lassign [$ahb_mux getLocation] mux_x mux_y
set best ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set arrival [clock_arrival [sta::find_pin [[$driver getInst] getName]/X] clk_core]
  if {$arrival eq ""} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {(abs($x - $mux_x) + abs($y - $mux_y)) / double($dbu)}]
  set cost [expr {abs($arrival - $ahb_aim) * 1e9 + $distance / 1000.0}]
  if {$best eq "" || $cost < $best_cost} {
    set best $net
    set best_cost $cost
    set best_arrival $arrival
  }
}
[$ahb_mux findITerm A1] connect $best
puts [format "AHB bypass on %s, arrival %.3f ns, aim %.3f ns" [$best getName] [expr {$best_arrival * 1e9}] [expr {$ahb_aim * 1e9}]]
estimate_parasitics -placement
report_tree_arrivals "after the AHB bypass"

# A trial of a tree plan stops here and is judged on these arrivals (CTS_TREE_ONLY set in the environment)
if {[info exists ::env(CTS_TREE_ONLY)]} {
  return
}

# Constraints again with the tree built, so that port budgets count from the mean arrival. scan_en is
# left free here, so that hold repair also covers the shift paths of the chains. scan_en itself and the
# scan inputs are constant or tester-timed in both modes of sign-off, so the flow does not time them.
set ::clock_tree_built 1
read_sdc $::env(RXFE_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports {scan_en scan_in[*]}]
set_propagated_clock [all_clocks]
global_connect
estimate_parasitics -placement
report_worst_slacks $::env(REPORTS_DIR)/4_timing_before_repair.rpt

# Slew and capacitance, then setup at the slow corner, with the trees in place
repair_design_helper
repair_timing_helper -setup

# Hold is repaired in a session of its own with the fast corner alone (flow/hold_repair.tcl). With both
# corners loaded, the divided clocks take the slow corner's latency up to their divider at the fast corner
# too, and repair works on misses that sign-off does not see. Here the added clock cells are legalized.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join $::env(RXFE_ROOT) flow tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree_arrivals "after legalization"
report_worst_slacks $::env(REPORTS_DIR)/4_timing.rpt
