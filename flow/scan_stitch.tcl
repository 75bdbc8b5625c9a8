# Scan chains stitched by location on the globally placed design
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_count 8
set strip_width [expr {int(60 * $dbu)}]
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set scan_enable [$block findNet scan_en]

# Each scan flop belongs to the tree of the clock at the root of its clock net: the clk_core port, the AHB
# clock mux, or the short divider branch. Clock gates and buffers are traced through, so the registers of
# clk_h and clk_q, behind their phase gates, belong to clk_core, whose tree they share in shift.
# ORFS sources hooks inside a procedure, so the tables that the procedures share are global.
set ::tree_of_mux {
  u_clkgen.u_mux_ahb.u_cell hclk
}

proc clock_tree_of {net} {
  global tree_of_mux tree_of_net
  if {[info exists tree_of_net($net)]} {
    return $tree_of_net($net)
  }
  set tree ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set tree [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    if {[dict exists $tree_of_mux [$driver getName]]} {
      set tree [dict get $tree_of_mux [$driver getName]]
    } else {
      foreach input [$driver getITerms] {
        set pin [[$input getMTerm] getName]
        if {$pin in {A CLK} && [$input getNet] ne "NULL"} {
          set tree [clock_tree_of [$input getNet]]
        }
      }
    }
  }
  if {$tree eq ""} {
    error "no clock root found for net [$net getName]"
  }
  set tree_of_net($net) $tree
  return $tree
}

# scan flops, their trees and places
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL" || ![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
    error "[$inst getName]: scan enable is not on scan_en"
  }
  if {[$scan_input getNet] ne "NULL"} {
    error "[$inst getName]: scan input is already connected"
  }
  set name [$inst getName]
  if {[string match u_clkgen.divide_* $name]} {
    set tree divider
  } else {
    set tree [clock_tree_of [[$inst findITerm CLK] getNet]]
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of_tree $tree [list $inst [expr {$x / $strip_width}] $y]
}

# Each tree is ordered along vertical strips, up one strip and down the next. The small trees come
# early and clk_core, whose flops take most of every chain, last, so that every scan_out is driven from
# clk_core. An hclk flop at scan_out crosses to the clk_core budget of that port in func. The divider
# flops sit inside the first chain, behind a lockup latch on each side, because a port register on their
# short clock branch would break the port skew of scan_in or scan_out.
# A synchronizer's first stage may not end a chain, because scan_out would then load it, nor a clock
# tree's part of the sequence, because a lockup latch would
proc is_first_stage {inst} {
  return [string match {*.first_stage$*} [$inst getName]]
}

# A register of clk_h or clk_q, behind a phase gate, may not end a chain either: scan_out is timed against
# clk_core, and the path from a divided register to it is a crossing without a capture register
proc is_divided {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[string match u_clkgen.u_gate_* [$cell getName]]} {
      return 1
    }
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc ends_chain_badly {inst} {
  return [expr {[is_first_stage $inst] || [is_divided $inst]}]
}

# The last flop of a part of the sequence feeds a lockup latch where the chain moves on to the next tree,
# so a synchronizer's first stage there would feed a second cell (sign-off 'crossings' failed on
# u_clkgen.u_reset_q.first_stage ahead of scan_lockup_0_0 in run 032): it changes places with the
# nearest flop before it that is not a first stage
proc end_off_first_stage {part {unfit is_first_stage}} {
  set last [expr {[llength $part] - 1}]
  if {[$unfit [lindex $part $last 0]]} {
    for {set index [expr {$last - 1}]} {$index >= 0 && [$unfit [lindex $part $index 0]]} {incr index -1} {}
    if {$index < 0} {
      error "every flop of a part of the scan sequence is a synchronizer's first stage"
    }
    set moved [lindex $part $last]
    lset part $last [lindex $part $index]
    lset part $index $moved
  }
  return $part
}

foreach tree {divider hclk clk_core} {
  if {![dict exists $flops_of_tree $tree]} {
    continue
  }
  foreach entry [lsort -integer -index 1 [dict get $flops_of_tree $tree]] {
    lassign $entry inst strip y
    dict lappend strips $strip [list $inst $y]
  }
  set tree_sequence {}
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $strips $strip]] {
      lappend tree_sequence [list [lindex $entry 0] $tree]
    }
  }
  unset strips
  set sequence_of_tree($tree) $tree_sequence
  dict set flop_count $tree [llength [dict get $flops_of_tree $tree]]
}

# The first 16 clk_core flops start the first chain, so that scan_in[0] loads a clk_core register, and the
# divider and hclk flops follow them ahead of the rest of clk_core
set head [end_off_first_stage [lrange $sequence_of_tree(clk_core) 0 15]]
set sequence $head
foreach tree {divider hclk} {
  if {[info exists sequence_of_tree($tree)]} {
    lappend sequence {*}[end_off_first_stage $sequence_of_tree($tree)]
  }
}
lappend sequence {*}[end_off_first_stage [lrange $sequence_of_tree(clk_core) 16 end] ends_chain_badly]
puts "Scan flops by clock tree: $flop_count"

set total [llength $sequence]
set starts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend starts [expr {$chain * $total / $chain_count}]
}
lappend starts $total
for {set chain 1} {$chain < $chain_count} {incr chain} {
  while {[ends_chain_badly [lindex $sequence [expr {[lindex $starts $chain] - 1}] 0]]} {
    lset starts $chain [expr {[lindex $starts $chain] + 1}]
  }
}
if {[ends_chain_badly [lindex $sequence end 0]]} {
  error "the last chain ends on a synchronizer's first stage or a divided register"
}
foreach start $starts {
  foreach index [list [expr {$start - 1}] $start] {
    if {$index >= 0 && $index < $total && [lindex $sequence $index 1] eq "divider"} {
      error "a chain starts or ends on the divider flop [[lindex $sequence $index 0] getName]"
    }
  }
}

proc output_net {inst} {
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $output connect $net
  }
  return [$output getNet]
}

proc place_beside {inst reference} {
  lassign [$reference getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $sequence [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]

  # scan_in through a port buffer
  set first [lindex $members 0 0]
  set scan_in [$block findNet "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $scan_in
  [$buffer findITerm X] connect $buffered
  [$first findITerm SCD] connect $buffered
  place_beside $buffer $first
  puts $report "chain $chain scan_in\[$chain\] [llength $members] flops"

  set previous ""
  set previous_tree ""
  foreach entry $members {
    lassign $entry inst tree
    if {$previous ne ""} {
      set data [output_net $previous]
      # A lockup latch, open while the launching clock is low, holds the bit for half a cycle where the
      # chain moves to another tree, so that the capture flop's later clock cannot take the next bit.
      if {$tree ne $previous_tree} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm D] connect $data
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $latched
        place_beside $latch $previous
        puts $report "  lockup [$latch getName] $previous_tree to $tree"
        set data $latched
        incr lockups
      }
      [$inst findITerm SCD] connect $data
    }
    puts $report "  [$inst getName] $tree"
    set previous $inst
    set previous_tree $tree
  }

  # scan_out through a port buffer, in place of the RTL's tie cell
  set scan_out [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$scan_out getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [[$tie findITerm HI] getNet] ne "NULL"} {
      error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell of its own"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $previous]
  [$buffer findITerm X] connect $scan_out
  place_beside $buffer $previous
  puts $report "chain $chain scan_out\[$chain\]"
}
close $report
puts "Stitched $total scan flops into $chain_count chains with $lockups lockup latches"

# scan_en and scan_mode get input buffers, and scan_en loses its case analysis for this session, so that
# repair_design builds a tree for its 7,800 loads. buffer_ports skips inputs under case analysis, and
# repair leaves constant nets alone.
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $port -buffer_name ${port}_buffer -net_name ${port}_buffered
}
unset_case_analysis [get_ports scan_en]
