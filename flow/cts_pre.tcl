# Before the tree builder
source [file join $::env(RXFE_ROOT) flow tie_padding.tcl]


# The bypass inputs of the three clock muxes and the divider flops come off the clk_core net while the
# trees are built. flow/cts_post.tcl gives the divider flops their own branch beside the pin and the muxes
# their bypass.
set block [ord::get_db_block]
set detached 0
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set name [[$iterm getInst] getName]
  if {[string match u_clkgen.u_mux_*.u_cell $name] || [string match u_clkgen.divide_* $name]} {
    $iterm disconnect
    incr detached
  }
}
if {$detached != 5} {
  error "expected 3 bypass inputs and 2 divider flops on clk_core, found $detached"
}

# Clock gates are cloned so that each drives at most CTS_GATE_FANOUT flops that lie together, and placed
# among them. A gate with 200 flops over the channel took a tree of three levels of its own behind it,
# and the tree builder then delayed every other branch of clk_core to match.
# Sinks {iterm x y} split in halves across their longer side until each part has at most limit sinks
# and, where span is given, spans at most that many microns
proc split_sinks {sinks limit {span 0}} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wide [expr {$span > 0 && max($width, $height) > $span * $dbu}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && !$wide)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set groups [expr {max(2, ([llength $sinks] + $limit - 1) / $limit)}]
  set half [expr {[llength $sinks] * ($groups / 2) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
# The phase gates of clk_h and clk_q are copied over groups of their own (build_gated_branch).
set phase_gates {u_clkgen.u_gate_h.u_cell clk_h_tree u_clkgen.u_gate_q.u_cell clk_q_tree}
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && ![dict exists $phase_gates [$inst getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $::env(CTS_GATE_FANOUT) $::env(CTS_GATE_SPAN)]
  foreach group $groups number [lsearch -all $groups *] {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    if {$number == 0} {
      $gate setLocation $x $y
      continue
    }
    set name "[$gate getName]_clone_$number"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_gclk]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clone_net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "[llength $gates] clock gates, $clones clones"

# The trees are built here by location (flow/cts_trunk.tcl), and the tree builder is left out. Its trees
# were eight cells deep from the clk_core pin to a gated flop, 5.5 ns at ss against 3.5 allowed.
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow cts_trunk.tcl]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set phase_items {}
dict for {name prefix} $phase_gates {
  set phase_items [concat $phase_items [build_gated_branch [$block findInst $name] $prefix]]
}
build_clock_tree [[$block findBTerm clk_core] getNet] clk_core_tree [expr {[$pin_box xCenter] / double($dbu)}] \
  [expr {[$pin_box yCenter] / double($dbu)}] 0 $phase_items

# The bypass muxes of the dividers drive only the forwarded clock ports, and the AHB mux the hclk tree
foreach {mux prefix} {u_clkgen.u_mux_h.u_cell clk_h_tree u_clkgen.u_mux_q.u_cell clk_q_tree u_clkgen.u_mux_ahb.u_cell hclk_tree} {
  set inst [$block findInst $mux]
  set net [[$inst findITerm X] getNet]
  lassign [$inst getLocation] x y
  set ports [port_loads $net]
  foreach iterm $ports {
    $iterm disconnect
  }
  if {[llength [net_loads $net]]} {
    build_clock_tree $net $prefix [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $::env(CTS_BRANCH_SPAN)
  }
  foreach iterm $ports {
    build_port_chain $net $iterm ${prefix}_port $x $y
  }
}

if {[info commands orfs_clock_tree_synthesis] eq ""} {
  rename clock_tree_synthesis orfs_clock_tree_synthesis
  proc clock_tree_synthesis {args} {
    puts "clock trees built by flow/cts_trunk.tcl, clock_tree_synthesis $args left out"
  }
}
