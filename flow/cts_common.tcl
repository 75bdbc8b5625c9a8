# Clock arrivals at the flops of each tree at the slow corner, and clock cells added by hand

# Latest rising-edge arrival of one clock at a pin, or nothing where that clock does not arrive.
# all_registers -clock also lists the registers of clocks generated from the one named.
proc clock_arrival {pin clock} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set arrival [expr {$arrival eq "" ? [$path arrival] : max($arrival, [$path arrival])}]
    }
  }
  $paths finish
  return $arrival
}

# Divider flop of clk_h or clk_q, whatever suffix synthesis gave its name
proc divider_flop {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_clkgen.divide_${name}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one divider flop for clk_$name, found [llength $found]"
  }
  return [lindex $found 0]
}

# The divider flops and the SRAMs are left out: the first sit on their own branch, the second on the
# macro tree, which the tree builder balances on its own.
proc tree_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[string match u_clkgen.divide_* [get_full_name $inst]] || [string match sky130_sram_* [get_name [$inst cell]]]} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean_tree_arrival {clock} {
  set arrivals [tree_arrivals $clock]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc report_tree_arrivals {title} {
  set report [open $::env(REPORTS_DIR)/4_clock_arrivals.rpt a]
  puts $report "$title (ns at the slow corner: flops, least, mean, most, spread)"
  foreach clock {clk_core clk_h clk_q hclk} {
    set arrivals [tree_arrivals $clock]
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set line [format "  %-8s %5d %6.3f %6.3f %6.3f %6.3f" $clock [llength $arrivals] [expr {$least * 1e9}] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] * 1e9}] [expr {$most * 1e9}] [expr {($most - $least) * 1e9}]]
    puts $report $line
    puts $line
  }
  foreach port {afe_clk tone_clk} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $port] vertices] 0] rise max]
    set arrival [expr {$path eq "NULL" ? "" : [$path arrival]}]
    set line [format "  %-8s port %s" $port [expr {$arrival eq "" ? "none" : [format %.3f [expr {$arrival * 1e9}]]}]]
    puts $report $line
    puts $line
  }
  close $report
}

# A clock cell between a net and some of its loads, placed at x y (um). OpenDB does the edit, because
# insert_buffer refuses a design whose parasitics were estimated before an edit by OpenDB (EST-0104).
proc insert_clock_cell {master name input_net loads x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # The output net takes a suffix, since Yosys and Icarus reject a net that has an instance's name
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The loads of a net, its driver and any instance named in skip left out
proc net_loads {net {skip {}}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getInst] getName] ni $skip} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Delay cells between a tree's root net and its loads, one at a time next to the driver, until the
# tree's mean arrival comes within 0.1 ns of its aim
proc delay_tree {clock net loads aim prefix x y} {
  set count 0
  set mean [mean_tree_arrival $clock]
  while {$aim - $mean > 0.1e-9} {
    if {$count == 16} {
      error "$clock: 16 delay cells and still [format %.3f [expr {($aim - $mean) * 1e9}]] ns short"
    }
    # The first cell drives all the loads, so it is a strong buffer, and the delay cells go ahead of it.
    # A clkbuf_2 on five drive buffers of clk_h took 0.47 ns and slowed them by 0.3 ns more.
    set master [expr {$count == 0 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_2"}]
    foreach {delay cell} {0.85 sky130_fd_sc_hd__clkdlybuf4s50_2 0.55 sky130_fd_sc_hd__clkdlybuf4s25_2 0.35 sky130_fd_sc_hd__clkdlybuf4s15_2} {
      if {$count > 0 && $aim - $mean > ($delay + 0.1) * 1e-9} {
        set master $cell
        break
      }
    }
    set cell [insert_clock_cell $master ${prefix}_$count $net $loads $x $y]
    set loads [list [$cell findITerm A]]
    estimate_parasitics -placement
    set mean [mean_tree_arrival $clock]
    puts [format "%s: %s added, mean arrival %.3f ns" $clock $master [expr {$mean * 1e9}]]
    incr count
  }
}

proc report_worst_slacks {file} {
  set report [open $file w]
  foreach {check side} {setup max hold min} {
    puts $report [format "%s worst slack %.3f ns, total negative %.3f ns" $check \
      [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
  }
  close $report
}
