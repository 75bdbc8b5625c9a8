# Electrical and setup repair on the routed database (run with CORNERS=slow): a buffer beside each SRAM
# input whose net breaks the antenna rule or carries a row of diodes, then the resizer's slew and setup
# repair on extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
eco_load 5_2_eco.odb $::env(RXFE_SDC)
# Nets that an edit changes get placement estimates, and the others keep their extracted wires. With
# no source set, new nets had no wire at all, so repair_design sized its long-wire repeaters for pin
# loads alone (a clkbuf_2 on 289 fF, 28 capacitance misses in run 029's first pass), and setup repair
# stopped on RSZ-0074.
est::set_parasitics_src placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_eco_timing before

set snapshot [eco_snapshot]

# SRAM inputs. Their gate area is 0.06 um2, so a long wire into one breaks the antenna rule whatever
# diodes it gets (run 027: 13 nets on met4 after three rounds of repair, some with 33 diodes, whose load
# then broke the slew limit). A buf_8 beside the pin takes the long wire on a gate area of 0.74 um2.
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_repair_antennas.log
set violations {}
set report [open $::env(REPORTS_DIR)/5_2_eco_repair_antennas.log]
foreach {- net pin} [regexp -all -inline {Net: (\S+)\s+Pin: +(\S+)} [read $report]] {
  lappend violations $pin
}
close $report
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set diodes [lmap load [net_loads $net] {expr {[is_diode [$load getInst]] ? [$load getInst] : [continue]}}]
    if {"[$inst getName]/[[$iterm getMTerm] getName]" in $violations || [llength $diodes] >= 4} {
      remove_diodes $net
      lappend sram_inputs $iterm
    }
  }
}

# a buf_8 beside each pin, outside the SRAM's nearer edge
proc buffer_sram_inputs {iterms} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set x [lindex [list [expr {[$box xMin] - 8 * $dbu}] [expr {[$box xMax] + 2 * $dbu}] $x $x] $edge]
    set y [lindex [list $y $y [expr {[$box yMin] - 6 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]] $edge]
    set name [string map {/ _ . _ [ _ ] _} "[$inst getName]/[[$iterm getMTerm] getName]"]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] $name]
    set out [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    $iterm connect $out
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "ECO: [llength $iterms] SRAM inputs buffered"
}

eco_routing_layers
global_route -start_incremental
buffer_sram_inputs $sram_inputs

# Slew and capacitance, then setup, on the extracted wires of every net that no edit touched
repair_design -slew_margin 10 -cap_margin 10
report_eco_timing "after repair_design"

# Cells that repair_design put over an SRAM move beside it, and repair_design runs again on their
# longer wires, in up to three rounds
for {set round 0} {$round < 3 && [move_new_cells_off_macros $snapshot]} {incr round} {
  repair_design -slew_margin 10 -cap_margin 10
  report_eco_timing "after repair_design round [expr {$round + 2}]"
}

# SRAM inputs that repair_design gave a new driver far from the pin. One such net into u_sym3's din0[8]
# broke the antenna rule after three rounds of diodes (run 029).
set late_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [set driver [$net getFirstOutput]] eq "NULL" || [dict exists $snapshot [[$driver getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    lassign [[$driver getInst] getLocation] xd yd
    if {abs($x - $xd) + abs($y - $yd) > 100 * $dbu} {
      lappend late_inputs $iterm
    }
  }
}
buffer_sram_inputs $late_inputs

# Nets that repair_design leaves over 0.45 ns at a load get a chain of repeaters. It leaves scan_mode,
# which is constant in this mode, and whose buffer at the pin drove 2 mm of wire (2.29 ns in run 027).
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
    continue
  }
  set pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$pin eq "" || [get_property $pin slew_max] < 0.3} {
    continue
  }
  if {[set slew [net_load_slew $net]] > 0.45} {
    set prefix [string map {\\ "" [ _ ] _ . _} [$net getName]]_repeat
    set count [repeat_towards_far_loads $net sky130_fd_sc_hd__buf_8 500 $prefix]
    puts [format "ECO: net %s %.3f ns at a load, %d repeaters" [$net getName] $slew $count]
  }
}
# the weak drivers that the repeater chains left at the start of their first segment
repair_design -slew_margin 10 -cap_margin 10
move_new_cells_off_macros $snapshot
report_eco_timing "after repair_design on the chains"

# An SRAM whose reads leave little setup slack gets its clock earlier, where its own inputs have room: the
# padding of the tree stage delays each SRAM's leaf towards the tree's latest leaf, which no SRAM needs,
# and in run 032 a read of u_sym0 on the falling edge, through 2 mm of wire to u_tone.capture, missed by
# 0.059 ns at ss behind a clkdlybuf4s50 of 0.8 ns. A pad delay cell between the leaf and the tree steps
# down to the next smaller one while the reads stay under the margin and the inputs keep it. Hold at the
# reads' capture flops is repaired by the hold session that follows.
set pad_steps {
  sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s15_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1
}
proc pin_slack {inst direction} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne $direction || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"
        || [string match clk* [$mterm getName]]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[$mterm getName]] slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
# The pad cells in a row ahead of the leaf that clocks this SRAM alone, nearest the leaf first
proc sram_clock_pads {sram} {
  set pads {}
  foreach iterm [$sram getITerms] {
    if {![string match clk* [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set leaf [[$net getFirstOutput] getInst]
    if {[lsort -unique [lmap load [net_loads $net] {[$load getInst] getName}]] ne [list [$sram getName]]} {
      continue
    }
    set cell $leaf
    while {[set input [$cell findITerm A]] ne "NULL" && [set driver [[$input getNet] getFirstOutput]] ne "NULL"
           && [llength [net_loads [$input getNet]]] == 1 && [dict exists $::pad_steps [[[$driver getInst] getMaster] getName]]} {
      set cell [$driver getInst]
      if {$cell ni $pads} {
        lappend pads $cell
      }
    }
  }
  return $pads
}
proc advance_sram_clocks {margin} {
  set db [ord::get_db]
  foreach sram [[ord::get_db_block] getInsts] {
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    foreach pad [sram_clock_pads $sram] {
      while {[pin_slack $sram OUTPUT] < $margin && [dict exists $::pad_steps [set master [[$pad getMaster] getName]]]} {
        set reads [pin_slack $sram OUTPUT]
        $pad swapMaster [$db findMaster [dict get $::pad_steps $master]]
        if {[pin_slack $sram INPUT] < $margin || [pin_slack $sram OUTPUT] <= $reads} {
          $pad swapMaster [$db findMaster $master]
          break
        }
        puts [format "ECO: %s clock pad %s from %s to %s: reads %.3f to %.3f ns, inputs %.3f ns" [$sram getName] \
          [$pad getName] $master [[$pad getMaster] getName] $reads [pin_slack $sram OUTPUT] [pin_slack $sram INPUT]]
      }
    }
  }
}
advance_sram_clocks 0.15
report_eco_timing "after the SRAM clock pads"

repair_timing -setup -setup_margin 0.15 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
move_new_cells_off_macros $snapshot
report_eco_timing "after repair_timing"

eco_route $snapshot 5_2_eco_repair
