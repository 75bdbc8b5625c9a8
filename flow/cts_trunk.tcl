# Clock trees built by location: flops in leaf groups behind a buffer each, clock gates beside the leaf
# buffers one level up, so that a gated flop passes as many cells as a free one, and trunk levels of
# buffers over groups of the level below, up to a few loads on the root net.

proc group_centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# One buffer for each group of items, placed at the group's centre; returns the buffers' inputs as items
proc buffer_groups {groups master prefix} {
  global trunk_children
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inputs {}
  foreach group $groups {
    lassign [group_centre $group] x y
    set name ${prefix}_[llength $inputs]
    set inst [insert_clock_cell $master $name "NULL" [lmap item $group {lindex $item 0}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set trunk_children($name) [lmap item $group {lindex $item 0}]
    lappend inputs [list [$inst findITerm A] $x $y]
  }
  return $inputs
}

# Trunk buffers, from the root down, move from the centre of their loads to the point of the loads'
# bounding box nearest their driver. At the centre, a branch to the north half of a tree rooted in the
# north first ran south to the middle of the die and back.
proc place_trunk {inst x y} {
  global trunk_children
  set name [$inst getName]
  if {![info exists trunk_children($name)] || [string match *_leaf_* $name] || [string match *_level1_* $name]} {
    return
  }
  set children $trunk_children($name)
  set xs {}
  set ys {}
  foreach iterm $children {
    lassign [$iterm getAvgXY] found child_x child_y
    lappend xs $child_x
    lappend ys $child_y
  }
  set x [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
  set y [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  foreach iterm $children {
    place_trunk [$iterm getInst] $x $y
  }
}

# A branch span bounds the groups of the second level, and is left off clk_core, whose latest leaf it
# delayed. Upper items join the tree a level above the leaves, beside the first level of buffers.
proc build_clock_tree {net prefix root_x root_y {branch_span 0} {upper_items {}}} {
  set flops {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    # The pin rather than the cell, since an SRAM's clock pin lies hundreds of microns from its origin
    lassign [$iterm getAvgXY] found x y
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [list $iterm $x $y]
    } else {
      lappend flops [list $iterm $x $y]
    }
  }
  set items [concat [buffer_groups [split_sinks $flops $::env(CTS_LEAF_FANOUT) $::env(CTS_LEAF_SPAN)] sky130_fd_sc_hd__clkbuf_16 ${prefix}_leaf] $gates]
  set level 1
  while {[llength $items] > $::env(CTS_ROOT_FANOUT)} {
    set limit [expr {$level == 1 ? $::env(CTS_BRANCH_FANOUT) : $::env(CTS_TRUNK_FANOUT)}]
    set span [expr {$level == 1 ? 2 * $::env(CTS_LEAF_SPAN) : $level == 2 ? $branch_span : 0}]
    set items [buffer_groups [split_sinks $items $limit $span] sky130_fd_sc_hd__clkbuf_16 ${prefix}_level${level}]
    if {$level == 1} {
      set items [concat $items $upper_items]
    }
    incr level
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach item $items {
    [lindex $item 0] connect $net
    place_trunk [[lindex $item 0] getInst] [expr {$root_x * $dbu}] [expr {$root_y * $dbu}]
  }
  puts "$prefix: [llength $flops] flops, [llength $gates] clock gates, $level levels above the flops"
}

# Phase gate branch: the registers of clk_h or clk_q behind the phase gate, in leaf groups behind a buffer
# each, with their own clock gates beside the leaf buffers, and copies of the phase gate over groups of
# those, in place of the first level of buffers. A gated register so passes as many cells from the clk_core
# pin as a free clk_core register, and its own clock gate stays on clk_h or clk_q, so that an enable from
# the divided domain keeps its period. Returns the copies' clock inputs as items for the clk_core tree.
proc build_gated_branch {gate prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]
  set flops {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [list $iterm $x $y]
    } else {
      lappend flops [list $iterm $x $y]
    }
  }
  set items [concat [buffer_groups [split_sinks $flops $::env(CTS_LEAF_FANOUT) $::env(CTS_LEAF_SPAN)] sky130_fd_sc_hd__clkbuf_16 ${prefix}_leaf] $gates]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  $gate swapMaster $master
  [$gate findITerm CLK] disconnect
  set inputs {}
  foreach group [split_sinks $items $::env(CTS_PHASE_GATE_FANOUT) [expr {2 * $::env(CTS_LEAF_SPAN)}]] {
    lassign [group_centre $group] x y
    set copy $gate
    set copy_net $net
    if {[llength $inputs]} {
      set name "[$gate getName]_copy_[llength $inputs]"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create $block ${name}_gclk]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
    }
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $copy_net
    }
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
    lappend inputs [list [$copy findITerm CLK] $x $y]
  }
  puts "$prefix: [llength $flops] flops, [llength $gates] clock gates, [llength $inputs] phase gates"
  return $inputs
}

# The buffer of a forwarded clock port gets a chain of its own from the mux: clock buffers every
# CTS_REPEATER_SPAN microns on the straight line to it. Inside the tree it came off a leaf of its own
# after the whole trunk, 0.9 ns after the flops.
proc port_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc build_port_chain {net iterm prefix start_x start_y} {
  # The port buffer from global placement is a delay cell, 1 ns at ss
  [$iterm getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found end_x end_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double($dbu)}]
  set count [expr {max(1, int($length / $::env(CTS_REPEATER_SPAN)))}]
  set load $iterm
  for {set index $count} {$index > 0} {incr index -1} {
    set fraction [expr {($index - 1.0) / $count}]
    set x [expr {($start_x + ($end_x - $start_x) * $fraction) / double($dbu)}]
    set y [expr {($start_y + ($end_y - $start_y) * $fraction) / double($dbu)}]
    set inst [insert_clock_cell sky130_fd_sc_hd__clkbuf_16 ${prefix}_$index "NULL" [list $load] $x $y]
    set load [$inst findITerm A]
  }
  $load connect $net
  puts "$prefix: $count buffers over [format %.0f $length] um"
}

# Leaf padding: a leaf buffer or clock gate whose flops arrive early gets a delay cell at its input, the
# largest whose delay at ss fits the gap to the latest leaf of its tree. The delays are measured again
# after each pass.
set ::padding_cells {
  0.85 sky130_fd_sc_hd__clkdlybuf4s50_1
  0.55 sky130_fd_sc_hd__clkdlybuf4s25_1
  0.35 sky130_fd_sc_hd__clkdlybuf4s15_1
  0.15 sky130_fd_sc_hd__clkbuf_1
}

# Whether an instance belongs to one of the trees with these prefixes. The phase gates and their copies
# belong to clk_h_tree and clk_q_tree.
proc in_trees {name prefixes} {
  foreach prefix $prefixes {
    set phase_gates {clk_h_tree u_clkgen.u_gate_h.u_cell clk_q_tree u_clkgen.u_gate_q.u_cell}
    if {[string match ${prefix}_* $name] || ([dict exists $phase_gates $prefix] && [string match [dict get $phase_gates $prefix]* $name])} {
      return 1
    }
  }
  return 0
}

proc is_leaf {name prefixes} {
  foreach prefix $prefixes {
    if {[string match ${prefix}_leaf_* $name]} {
      return 1
    }
  }
  return 0
}

# Leaf drivers of the trees with these prefixes: {instance input mean-arrival} in ns. The phase gates
# themselves drive leaves, not registers, and are left out.
proc leaf_drivers {prefixes} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match u_clkgen.u_gate_* $name]} {
      continue
    }
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      lassign {CLK GCLK} input output
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![in_trees [[$driver getInst] getName] $prefixes]} {
        continue
      }
    } elseif {[is_leaf $name $prefixes]} {
      lassign {A X} input output
    } else {
      continue
    }
    set arrivals {}
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set pins [list [$iterm getName]]
        # A buffer to a forwarded clock port counts at its output, the port's arrival
        set load [$iterm getInst]
        set load_output [$load findITerm X]
        if {$load_output ne "NULL" && [$load_output getNet] ne "NULL" && [llength [[$load_output getNet] getBTerms]]} {
          set pins [list [$load getName]/X]
        }
        # A clock gate's buffer (buffer_slow_gates) counts at the flops it drives
        if {[string match *_gclk_buffer [$load getName]]} {
          set pins [lmap behind [net_loads [$load_output getNet]] {$behind getName}]
        }
        foreach pin $pins {
          set arrival [get_property [sta::find_pin $pin] arrival_max_rise]
          if {$arrival ne "" && $arrival > -1e9} {
            lappend arrivals $arrival
          }
        }
      }
    }
    if {[llength $arrivals]} {
      lappend drivers [list $inst $input [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }
  }
  return $drivers
}

proc pad_leaves {prefixes passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [lindex $prefixes 0]
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set drivers [leaf_drivers $prefixes]
    set latest [tcl::mathfunc::max {*}[lmap driver $drivers {lindex $driver 2}]]
    set added 0
    foreach driver $drivers {
      lassign $driver inst input mean
      set gap [expr {$latest - $mean}]
      foreach {delay master} $::padding_cells {
        if {$delay <= $gap - 0.1} {
          set iterm [$inst findITerm $input]
          lassign [$inst getLocation] x y
          insert_clock_cell $master ${prefix}_pad_$count [$iterm getNet] [list $iterm] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu) + 2.72}]
          incr count
          incr added
          break
        }
      }
    }
    estimate_parasitics -placement
    puts [format "%s padding pass %d: latest leaf %.3f ns, %d delay cells" $prefix $pass $latest $added]
    if {!$added} {
      break
    }
  }
}

# Worst slew (ns, the slowest corner loaded) at the inputs that a net drives
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [net_loads $net] {
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# A clock gate drives its flops from the middle of a group that may span 200 um, and an sdlclkp_4 with
# eight flops and 60 fF of wire gave 240 ps at tt (150 allowed) at placement and 275 ps routed. Where a
# gate's leaf net is slower than limit (ns at ss, which reads about 1.65 times tt), a clkbuf_16 beside the
# flops takes the leaf and the gate drives that buffer alone. The gate then sees a fraction of its load, so
# the branch arrives about as before, and padding (pad_leaves) measures the leaf behind the buffer.
proc buffer_slow_gates {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match u_clkgen.u_gate_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads [net_loads $net]
    if {[llength $loads] < 2 || [net_load_slew $net] <= $limit} {
      continue
    }
    set items [lmap iterm $loads {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
    lassign [group_centre $items] x y
    insert_clock_cell sky130_fd_sc_hd__clkbuf_16 [$inst getName]_gclk_buffer $net $loads [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu) + 2.72}]
    incr count
  }
  puts "$count clock gates buffered at their flops"
  return $count
}

# Trunk nets slower than the limit (slew in ns at ss at placement; in run 029 six trunk nets reached
# 0.58 to 0.95 ns at sign-off against 0.5 allowed, and sign-off's extraction read them up to 1.3 times the
# flow's own). Each pass takes the slow nets of the trees, roots and drive buffers once:
# - a tree net with several loads gets a second driver of the same master beside the first, on the same
#   input, which takes the half of the loads on the far side. That adds no stage and no wire above.
# - a root or drive net with several loads, whose driver balancing delays as a whole (delay_tree), gets a
#   repeater for its far half, a third of the way towards it.
# - a net with one load gets a repeater halfway, unless its driver is a repeater already. Repeated on their
#   own nets, repeaters chained three deep on clk_h in a trial and made it 0.6 ns later.
# Padding and balancing, which follow, absorb the repeaters' delay.
proc repair_trunk_slew {limit passes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set slow {}
    foreach net [$block getNets] {
      set driver [$net getFirstOutput]
      if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [net_loads $net]] == 0} {
        continue
      }
      set name [[$driver getInst] getName]
      if {![regexp {^clk_([hq]_drive_[0-9]+|core_root_[0-9]+|[a-z]+_tree_level[0-9]+_[0-9a-z_]+)$} $name]} {
        continue
      }
      if {[llength [net_loads $net]] == 1 && [string match *_repeater $name]} {
        continue
      }
      if {[net_load_slew $net] > $limit} {
        lappend slow $net
      }
    }
    foreach net $slow {
      set driver [[$net getFirstOutput] getInst]
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      set loads [net_loads $net]
      lassign [$driver getLocation] driver_x driver_y
      if {[llength $loads] == 1} {
        lassign [[lindex $loads 0] getAvgXY] found x y
        insert_clock_cell $master ${name}_${count}_repeater $net $loads \
          [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]
        incr count
        continue
      }
      set items [lmap iterm $loads {lassign [$iterm getAvgXY] found x y; list $iterm $x $y}]
      set groups [split_sinks $items [expr {([llength $items] + 1) / 2}]]
      # the group whose centre lies farther from the driver is taken off
      set far {}
      set far_distance -1
      foreach group $groups {
        lassign [group_centre $group] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_distance} {
          set far $group
          set far_distance $distance
        }
      }
      set far_loads [lmap item $far {lindex $item 0}]
      if {[string match clk_*_tree_level* $name]} {
        set twin [insert_clock_cell $master ${name}_twin_$count "NULL" $far_loads [expr {$driver_x / double($dbu)}] \
          [expr {$driver_y / double($dbu) + 2.72}]]
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
      } else {
        lassign [group_centre $far] x y
        insert_clock_cell $master ${name}_${count}_repeater $net $far_loads \
          [expr {($driver_x + ($x - $driver_x) / 3.0) / $dbu}] [expr {($driver_y + ($y - $driver_y) / 3.0) / $dbu}]
      }
      incr count
    }
    estimate_parasitics -placement
    puts "trunk slew pass $pass: [llength $slow] tree nets over [format %.2f $limit] ns"
    if {![llength $slow]} {
      break
    }
  }
  return $count
}
