# Last edits on the database of the second antenna session (run with CORNERS=slow), on its extracted
# wires: an SRAM input that antenna repair could not mend gets a buffer beside the pin, and a clock
# repeater whose output wire is much longer than its input wire moves towards its load. Run 033 left one
# of each: net31681 into u_sym3.u_sram/csb0 broke the antenna rule on met4 after three rounds of diodes
# (an SRAM input has 0.06 um2 of gate), and clk_q_drive_2_10_repeater drove 932 um to
# clk_q_tree_level1_2 (0.502 ns at ss) from an input wire of 469 um.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "slow"} {
  error "the last edits need a session with the slow corner alone, found CORNERS = $::env(CORNERS)"
}
eco_load 5_2_eco_slew_antenna.odb $::env(RXFE_SDC)
est::set_parasitics_src placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_eco_timing before

eco_routing_layers
set snapshot [eco_snapshot]

# SRAM inputs that break the antenna rule: their diodes go before the first global routing command
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_final_antennas.log
set report [open $::env(REPORTS_DIR)/5_2_eco_final_antennas.log]
set pins {}
foreach {- net pin} [regexp -all -inline {Net: (\S+)\s+Pin: +(\S+)} [read $report]] {
  lassign [split $pin /] inst_name mterm
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $mterm]
    remove_diodes [$iterm getNet]
    lappend pins $iterm
  }
}
close $report
global_route -start_incremental

# a buf_8 beside each such pin, outside the SRAM's nearer edge, as in the repair session
foreach iterm $pins {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] - x y
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set x [lindex [list [expr {[$box xMin] - 8 * $dbu}] [expr {[$box xMax] + 2 * $dbu}] $x $x] $edge]
  set y [lindex [list $y $y [expr {[$box yMin] - 6 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]] $edge]
  set name [string map {/ _ . _ [ _ ] _} "[$inst getName]/[[$iterm getMTerm] getName]"]_final_buffer
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] $name]
  set out [odb::dbNet_create $block ${name}_out]
  $iterm disconnect
  $iterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ECO: [$inst getName]/[[$iterm getMTerm] getName] buffered"
}

# Clock repeaters: a one-load clock net over 0.49 ns at ss, driven by a repeater of the trunk repair whose
# input wire is shorter, has the repeater moved along the line to its load by half the difference of
# the two wires' spans, so that the tree keeps its wire length and so nearly its arrivals
proc span {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [set loads [net_loads $net]]] != 1
      || ![string match *_repeater [[$driver getInst] getName]] || [set slew [net_load_slew $net]] <= 0.49} {
    continue
  }
  set repeater [$driver getInst]
  set input [[$repeater findITerm A] getNet]
  if {[$input getFirstOutput] eq "NULL" || [llength [net_loads $input]] != 1} {
    continue
  }
  set here [$repeater getLocation]
  set load [[lindex $loads 0] getInst]
  set out_span [span $here [$load getLocation]]
  set in_span [span $here [[[$input getFirstOutput] getInst] getLocation]]
  if {$out_span <= $in_span} {
    continue
  }
  set step [expr {($out_span - $in_span) / 2.0 / $out_span}]
  lassign $here x y
  lassign [$load getLocation] xl yl
  $repeater setLocation {*}[free_point [expr {$x + ($xl - $x) * $step}] [expr {$y + ($yl - $y) * $step}]]
  puts [format "ECO: clock repeater %s (%.3f ns at its load) moved %.0f um towards %s: wires of %.0f and %.0f um" \
    [$repeater getName] $slew [expr {$step * $out_span / $dbu}] [$load getName] [expr {$in_span / double($dbu)}] \
    [expr {$out_span / double($dbu)}]]
}
move_new_cells_off_macros $snapshot
report_eco_timing after

eco_route $snapshot 5_2_eco_final
