# After the tree: divider branch, tree balancing, constraints again, then repair
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port_net [[$block findBTerm clk_core] getNet]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 10}]

# The tree builder moves each bypass mux to the middle of its tree. They go back beside their divider
# flops, which sit by their own logic, so that the divider outputs stay short.
foreach {name mux} {h u_clkgen.u_mux_h.u_cell q u_clkgen.u_mux_q.u_cell} {
  lassign [[divider_flop $name] getLocation] x y
  [$block findInst $mux] setLocation [expr {$x + 12 * $dbu}] $y
}

# The port drives two buffers beside it: the root of the balanced tree, and the divider branch
set port_loads [net_loads $clock_port_net]
set root [insert_clock_cell sky130_fd_sc_hd__clkbuf_16 clk_core_root $clock_port_net $port_loads $pin_x $pin_y]

# Divider branch: the divider flops come off the tree onto their own buffers, fed from the port.
# At the leaves of the balanced tree they would start the divided trees a whole tree late.
insert_clock_cell sky130_fd_sc_hd__clkbuf_16 clk_divider $clock_port_net {} $pin_x [expr {$pin_y - 3}]
foreach name {h q} {
  set inst [divider_flop $name]
  lassign [$inst getLocation] x y
  insert_clock_cell sky130_fd_sc_hd__clkbuf_4 clk_divider_$name [$block findNet clk_divider_out] \
    [list [$inst findITerm CLK]] [expr {$x / double($dbu) - 6}] [expr {$y / double($dbu)}]
}

# Each mux gets a strong buffer beside it for the long wire to the root of its tree. A mux2_4 on that
# wire had a 2.1 ns slew at ss.
foreach {name mux} {h u_clkgen.u_mux_h.u_cell q u_clkgen.u_mux_q.u_cell} {
  set inst [$block findInst $mux]
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  insert_clock_cell sky130_fd_sc_hd__clkbuf_16 clk_${name}_drive $net [net_loads $net] \
    [expr {$x / double($dbu) + 6}] [expr {$y / double($dbu)}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tree_arrivals "after the tree builder"

# Balancing: delay cells at the roots bring clk_core to its aim and the divided trees to theirs. On
# average clk_core lands 0.2 ns ahead of clk_h and clk_q, the middle of the 0.5 ns crossing window.
set aim_divided [expr {max($::env(CTS_AIM_DIVIDED) * 1e-9, [mean_tree_arrival clk_h], [mean_tree_arrival clk_q],
  [mean_tree_arrival clk_core] + 0.2e-9)}]
set aim_core [expr {max($::env(CTS_AIM_CLK_CORE) * 1e-9, $aim_divided - 0.2e-9)}]

delay_tree clk_core $clock_port_net [list [$root findITerm A]] $aim_core clk_core_delay $pin_x [expr {$pin_y - 6}]

# The divided trees get theirs beside their roots, at the far end of the wire from the mux.
dict for {clock name} {clk_h h clk_q q} {
  set net [$block findNet clk_${name}_drive_out]
  set loads [net_loads $net]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  delay_tree $clock $net $loads $aim_divided ${clock}_delay [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3}]
}
report_tree_arrivals "after balancing"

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
