# Clock skew and crossing-window ECO on the database of the last edits (run with CORNERS=slow), on its
# extracted wires. Run 034 read, at ss: clk_core skew 0.845 ns (0.6 allowed) from the SRAM read clocks
# at 4.17 ns to the u_fft.u_post gated registers at 5.02 ns, and a crossing window of 0.542 ns (0.5
# allowed) at two clock gates, whose clock pins sit one gate and one buffer ahead of their registers while
# the registers that launch their enables sit behind a full leaf. The edits, each from a rule on the
# arrivals read here, with every edit printed:
# 1. A register that launches a gate's enable across the core clocks, more than 0.46 ns after the gate's
#    clock pin, leaves its leaf buffer for a twin of the padding cell ahead of that leaf, on the padding
#    cell's input net, so that it arrives as the leaf's input does, where that net's slew is under 0.2 ns
#    and the register stays within 0.56 ns of its domain's latest sink (run 034: u_tone.u_bus.stage_taken,
#    clk_h, at 4.745 ns behind clk_h_tree_leaf_25, whose input arrives at 4.479 ns from the padding cell
#    clk_h_tree_pad_49, against gate _85401_ at 4.203 ns). Hung on the leaf's input net itself, in the
#    first trial of run 036, the register slowed that clkbuf_1 and arrived 0.08 ns later than the leaf's
#    input had.
# 2. A delay cell that the delay-cell session put ahead of such a gate comes out, where the gap without it
#    stays within 0.46 ns of the launches as they now are.
# 3. A branch whose registers arrive later than the domain's earliest sink plus 0.56 ns, or than the
#    insertion bound of its clock, is brought
#    earlier at its cause, the first of these found walking up its clock path through single-load cells:
#    a tree buffer that drives only clock gates is taken out and the gates hang on its input net; a delay
#    cell of the tree builder's padding or of the delay-cell session steps down to the next smaller delay
#    that brings the branch within the bound, or comes out. A step that would open a gate's crossing gap
#    beyond 0.46 ns is passed over.
# 4. A gate whose crossing gap is still over 0.46 ns gets a clkbuf_1 ahead of its clock pin, where its
#    registers stay within the earliest sink of their domain plus 0.56 ns.
# The bounds keep 40 ps inside the limits (0.6 ns of skew, 0.5 ns of crossing window) for the estimate of
# each step and for this session's extraction, which reads arrivals apart from the final one's (run 036:
# earliest clk_core sink 4.239 ns here, 4.171 ns on the final wires). The detailed router then routes the
# touched nets again; antenna repair follows in its own session.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "slow"} {
  error "the skew ECO measures clock arrivals with the slow corner alone, found CORNERS = $::env(CORNERS)"
}
eco_load 5_2_eco_final_antenna.odb $::env(RXFE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_eco_timing before

# ns
set skew_bound 0.56
set gap_bound 0.46
set slew_bound 0.2
# delay of each delay master, single load at ss, least and most (as in flow/eco.tcl), in order of size
set delay_steps {
  sky130_fd_sc_hd__clkbuf_1 0.15 0.22
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.33 0.39
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.47 0.53
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.82 0.88
}

set delay_masters [lmap {master least most} $delay_steps {set master}]

proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}
proc input_term {inst} {
  foreach pin {A CLK} {
    if {[set iterm [$inst findITerm $pin]] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
proc output_term {inst} {
  foreach pin {X GCLK} {
    if {[set iterm [$inst findITerm $pin]] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}
proc is_delay_cell {inst} {
  set name [$inst getName]
  return [expr {[[$inst getMaster] getName] in $::delay_masters
    && ([string match *_tree_pad_* $name] || [string match *_eco_delay $name])}]
}
# Latest arrival at the sinks behind a clock cell's output, through buffers and gates
proc latest_behind {inst} {
  set latest -1.0
  set output [output_term $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return $latest
  }
  foreach iterm [net_loads [$output getNet]] {
    set load [$iterm getInst]
    if {[output_term $load] ne "NULL" && ([is_gate $load] || [string match *clkbuf* [[$load getMaster] getName]]
        || [is_delay_cell $load])} {
      set latest [expr {max($latest, [latest_behind $load])}]
    } else {
      set latest [expr {max($latest, [arrival [pin_name $iterm]])}]
    }
  }
  return $latest
}
# The core clock of a gate's clock pin
proc gate_clock {inst} {
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  foreach clock {clk_h clk_q clk_core} {
    if {$clock in $clocks} {
      return $clock
    }
  }
  return ""
}
# Registers of another core clock that launch a gate's enable, with their arrivals
proc gate_launches {inst} {
  set clock [gate_clock $inst]
  set launches {}
  foreach start [get_fanin -to [get_pins [$inst getName]/GATE] -startpoints_only -flat] {
    if {[get_property $start direction] ne "input" || [$start is_top_level_port]} {
      continue
    }
    set start_clocks [lmap found [get_property $start clocks] {get_name $found}]
    if {$clock eq "" || $clock in $start_clocks || ![llength [lsearch -all -inline -regexp $start_clocks {^clk_(core|h|q)$}]]} {
      continue
    }
    dict set launches [sta::sta_to_db_pin $start] [get_property $start arrival_max_rise]
  }
  return $launches
}
proc clock_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}
# A clock cell out: its loads go to its input net
proc remove_clock_cell {inst} {
  set input_net [[input_term $inst] getNet]
  set output_net [[output_term $inst] getNet]
  foreach iterm [net_loads $output_net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
proc cell_delay {inst} {
  return [expr {[arrival [pin_name [output_term $inst]]] - [arrival [pin_name [input_term $inst]]]}]
}
# The gate that a chain of single-load clock cells ends on, if any
proc gate_below {inst} {
  while {![is_gate $inst]} {
    # a register or an SRAM below: no gate
    if {[output_term $inst] eq "NULL"} {
      return ""
    }
    set loads [net_loads [[output_term $inst] getNet]]
    if {[llength $loads] != 1} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
  }
  return $inst
}

# Earliest sink of each core clock, SRAM clock pins and latches included, dividers left out
foreach clock {clk_core clk_h clk_q} {
  set earliest($clock) 1e9
  set latest_sink($clock) 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_clkgen.divide_* [get_full_name [$pin instance]]]
        || $clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set earliest($clock) [expr {min($earliest($clock), [get_property $pin arrival_max_rise])}]
    set latest_sink($clock) [expr {max($latest_sink($clock), [get_property $pin arrival_max_rise])}]
  }
  puts [format "ECO: %s sinks from %.3f to %.3f ns, bound %.3f ns" $clock $earliest($clock) $latest_sink($clock) \
    [expr {$earliest($clock) + $skew_bound}]]
}

# Gates with a crossing enable: launches and clock pin arrival
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [dict size [set launches [gate_launches $inst]]]} {
    dict set gates $inst $launches
  }
}
puts "ECO: [dict size $gates] clock gates take an enable from another core clock"
proc gate_gap {inst launch_arrivals} {
  if {![dict exists $::gates $inst]} {
    return -1e9
  }
  set latest -1e9
  dict for {iterm -} [dict get $::gates $inst] {
    set latest [expr {max($latest, [dict get $launch_arrivals $iterm])}]
  }
  return [expr {$latest - [arrival [$inst getName]/CLK]}]
}
set launch_arrivals {}
dict for {inst launches} $gates {
  dict for {iterm value} $launches {
    dict set launch_arrivals $iterm $value
  }
}

set gate_saving {}
# Every decision is taken on the arrivals read above, before any edit: a planned edit carries the time
# that it is expected to save, and the branches below it count that saving
set planned {}
set actions {}

# 1. Late launches of crossing enables onto their leaf's input net: only where that net is a leaf's own
#    net behind a padding cell: a twin of that cell on its input net drives the register
dict for {inst launches} $gates {
  set gate_arrival [arrival [$inst getName]/CLK]
  dict for {iterm launch} $launches {
    if {$launch - $gate_arrival <= $gap_bound || [dict exists $planned $iterm]} {
      continue
    }
    set leaf [clock_driver $iterm]
    if {$leaf eq "NULL" || ![string match *_tree_leaf_* [$leaf getName]]} {
      continue
    }
    set input [input_term $leaf]
    set input_pin [pin_name $input]
    set feeder [clock_driver $input]
    set clock [lindex [lmap found [get_property [get_pins [pin_name $iterm]] clocks] {get_name $found}] 0]
    set moved [arrival $input_pin]
    if {$feeder eq "NULL" || ![string match *_tree_pad_* [$feeder getName]]
        || [llength [net_loads [[output_term $feeder] getNet]]] != 1} {
      puts [format "ECO: launch %s left on %s, which has no padding cell of its own ahead" [pin_name $iterm] [$leaf getName]]
      continue
    }
    set slew [get_property [get_pins [pin_name [input_term $feeder]]] slew_max]
    if {$slew > $slew_bound || $moved < $latest_sink($clock) - $skew_bound} {
      puts [format "ECO: launch %s left on %s (input %.3f ns, slew ahead of its padding %.3f ns)" [pin_name $iterm] \
        [$leaf getName] $moved $slew]
      continue
    }
    dict set planned $iterm [expr {$launch - $moved}]
    dict set launch_arrivals $iterm $moved
    lappend actions [list twin $iterm $feeder]
    puts [format "ECO: launch %s from %s (%.3f ns) to a twin of %s (%.3f ns), for gate %s at %.3f ns" [pin_name $iterm] \
      [$leaf getName] $launch [$feeder getName] $moved [$inst getName] $gate_arrival]
  }
}

# 2. Delay cells ahead of crossing gates that the moved launches no longer need
dict for {inst -} $gates {
  set driver [clock_driver [$inst findITerm CLK]]
  if {$driver eq "NULL" || ![string match *_eco_delay [$driver getName]]} {
    continue
  }
  set gap [expr {[gate_gap $inst $launch_arrivals] + [cell_delay $driver]}]
  if {$gap <= $gap_bound} {
    puts [format "ECO: delay cell %s out, gap of gate %s without it %.3f ns" [$driver getName] [$inst getName] $gap]
    dict set planned $driver [cell_delay $driver]
    dict set gate_saving $inst [cell_delay $driver]
    lappend actions [list remove $driver]
  }
}

# 3. Late branches, at their cause
proc step_down {inst want gate} {
  set master [[$inst getMaster] getName]
  set delay [cell_delay $inst]
  set masters $::delay_masters
  set index [lsearch $masters $master]
  set mean [expr {([lindex $::delay_steps [expr {3 * $index + 1}]] + [lindex $::delay_steps [expr {3 * $index + 2}]]) / 2}]
  # measured delay scaled to each smaller master; removal saves all of it
  for {set step [expr {$index - 1}]} {$step >= -1} {incr step -1} {
    if {$step >= 0} {
      set smaller [lindex $masters $step]
      set step_mean [expr {([lindex $::delay_steps [expr {3 * $step + 1}]] + [lindex $::delay_steps [expr {3 * $step + 2}]]) / 2}]
      set saved [expr {$delay * (1 - $step_mean / $mean)}]
    } else {
      set smaller ""
      set saved $delay
    }
    if {$gate ne "" && [gate_gap $gate $::launch_arrivals] + $saved > $::gap_bound} {
      return ""
    }
    if {$saved >= $want || $step == -1} {
      return [list $smaller $saved]
    }
  }
  return ""
}
# A branch is late where it passes the skew bound, or the insertion bound of its clock at ss (3.5 ns for
# clk_core and 4.0 ns for clk_h and clk_q, less 0.1 ns for this session's extraction). In run 042 the
# latest clk_core register after the first route sat at 3.515 ns behind a padding cell that the tree had
# put ahead of its gate while that branch was early on placement wires.
set insertion_bounds {clk_core 3.40 clk_h 3.90 clk_q 3.90}
set late {}
foreach clock {clk_core clk_h clk_q} {
  set bound($clock) [expr {min($earliest($clock) + $skew_bound, [dict get $insertion_bounds $clock])}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match u_clkgen.divide_* [get_full_name [$pin instance]]]
        || $clock ni [lmap found [get_property $pin clocks] {get_name $found}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver [clock_driver [sta::sta_to_db_pin $pin]]
    if {$arrival > $bound($clock) && $driver ne "NULL"} {
      set before [expr {[dict exists $late $driver] ? [lindex [dict get $late $driver] 1] : 0}]
      dict set late $driver [list $clock [expr {max($arrival, $before)}]]
    }
  }
}
dict for {driver entry} $late {
  lassign $entry clock latest
  set want [expr {$latest - $bound($clock)}]
  set inst $driver
  set saved 0.0
  set fixed 0
  while {!$fixed} {
    if {[dict exists $planned $inst]} {
      set saved [expr {$saved + [dict get $planned $inst]}]
      if {$saved >= $want} {
        set fixed 1
        break
      }
    }
    set input [input_term $inst]
    # The walk ends at a cell without a buffer's pins (the clock muxes and the clock generator's cells)
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [set up [clock_driver $input]] eq "NULL"
        || [output_term $up] eq "NULL" || [input_term $up] eq "NULL" || [[input_term $up] getNet] eq "NULL"} {
      break
    }
    set up_loads [net_loads [[output_term $up] getNet]]
    set non_gates [llength [lsearch -all -exact [lmap iterm $up_loads {is_gate [$iterm getInst]}] 0]]
    if {[dict exists $planned $up]} {
      # counted at the next turn
    } elseif {[string match *_tree_level1_* [$up getName]] && $non_gates == 0
              && [llength [net_loads [[input_term $up] getNet]]] == 1} {
      puts [format "ECO: %s, latest behind it %.3f ns (%s), drives only clock gates: out, %d gates on its input net" \
        [$up getName] $latest $clock [llength $up_loads]]
      dict set planned $up [cell_delay $up]
      lappend actions [list remove $up]
    } elseif {[is_delay_cell $up] && [llength $up_loads] == 1} {
      set step [step_down $up [expr {$want - $saved}] [gate_below $up]]
      if {$step ne ""} {
        lassign $step smaller saving
        puts [format "ECO: %s (%s), latest behind it %.3f ns (%s), %.3f ns over: %s, about %.3f ns earlier" [$up getName] \
          [[$up getMaster] getName] $latest $clock $want [expr {$smaller eq "" ? "out" : "now $smaller"}] $saving]
        dict set planned $up $saving
        lappend actions [expr {$smaller eq "" ? [list remove $up] : [list swap $up $smaller]}]
      }
    } elseif {[llength $up_loads] != 1} {
      break
    }
    set inst $up
  }
  if {!$fixed} {
    puts [format "ECO: %s, latest %.3f ns (%s), %.3f ns over: no cause found on its clock path" [$driver getName] \
      $latest $clock $want]
  }
}

# 4. Crossing gates still over the gap, a clkbuf_1 ahead of the clock pin within the skew bound
dict for {inst -} $gates {
  set gap [gate_gap $inst $launch_arrivals]
  if {[dict exists $gate_saving $inst]} {
    set gap [expr {$gap + [dict get $gate_saving $inst]}]
  }
  if {$gap <= $gap_bound} {
    continue
  }
  set clock [gate_clock $inst]
  set room [expr {$earliest($clock) + $skew_bound - [latest_behind $inst]}]
  if {$room < 0.22} {
    puts [format "ECO: gate %s (%s) %.3f ns after its clock, %.3f ns of room: left" [$inst getName] $clock $gap $room]
    continue
  }
  puts [format "ECO: gate %s (%s) %.3f ns after its clock, %.3f ns of room: clkbuf_1 ahead" [$inst getName] $clock $gap $room]
  lappend actions [list delay $inst]
}
puts "ECO: [llength $actions] clock edits"
if {![llength $actions]} {
  error "the skew ECO found nothing to edit"
}
if {[info exists ::env(ECO_SKEW_PLAN_ONLY)]} {
  exit
}

set snapshot [eco_snapshot]
eco_routing_layers
global_route -start_incremental
foreach action $actions {
  lassign $action kind inst detail
  switch $kind {
    twin {
      # inst is the register's clock pin, detail the padding cell
      lassign [[$inst getInst] getLocation] x y
      insert_clock_cell [[$detail getMaster] getName] [$detail getName]_twin [[input_term $detail] getNet] [list $inst] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]
    }
    remove {
      remove_clock_cell $inst
    }
    swap {
      $inst swapMaster [[ord::get_db] findMaster $detail]
    }
    delay {
      set input [$inst findITerm CLK]
      lassign [$inst getLocation] x y
      insert_clock_cell sky130_fd_sc_hd__clkbuf_1 [$inst getName]_skew_delay [$input getNet] [list $input] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]
    }
  }
}
eco_route $snapshot 5_2_eco_skew
