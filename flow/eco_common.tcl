# Shared steps of the ECO sessions on the routed database

# Placement and connections of every instance, to find afterwards what an edit touched
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [inst_nets $inst]]
  }
  return $snapshot
}

# Instances that are new, resized or moved since the snapshot, and with reconnect set, those whose pins
# changed nets as well
proc eco_changed_insts {snapshot {reconnect 0}} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $snapshot $name] master location orient nets
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]
        || ($reconnect && $nets ne [inst_nets $inst])} {
      lappend changed $inst
    }
  }
  return $changed
}

proc inst_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $nets
}

# Signal nets whose pins changed or moved since the snapshot: every net of a new, resized or moved
# instance, the old and new nets of a reconnected pin, and the nets that a removed instance was on
proc eco_touched_nets {snapshot} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [eco_changed_insts $snapshot 1] {
    set now [inst_nets $inst]
    if {![dict exists $snapshot [$inst getName]]} {
      lappend names {*}[dict values $now]
      continue
    }
    lassign [dict get $snapshot [$inst getName]] master location orient before
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend names {*}[dict values $now] {*}[dict values $before]
      continue
    }
    dict for {pin net} $now {
      if {![dict exists $before $pin] || [dict get $before $pin] ne $net} {
        lappend names $net
      }
    }
    dict for {pin net} $before {
      if {![dict exists $now $pin] || [dict get $now $pin] ne $net} {
        lappend names $net
      }
    }
  }
  dict for {name entry} $snapshot {
    if {[$block findInst $name] eq "NULL"} {
      lappend names {*}[dict values [lindex $entry 3]]
    }
  }
  set touched {}
  foreach name [lsort -unique $names] {
    if {[set net [$block findNet $name]] ne "NULL"} {
      lappend touched $net
    }
  }
  return $touched
}

# Legalize the changed cells with the others held, drop the wires of every touched net and route them
# again. Antenna repair follows the last ECO session, in a session of its own (flow/eco_antenna.tcl).
proc eco_route {snapshot stem} {
  set locked {}
  set changed [eco_changed_insts $snapshot]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The diodes of antenna repair stand without the flow's padding, which the placement check would fail
  set_placement_padding -global -left 0 -right 0
  # A changed cell keeps one site free on each side. Abutted to a cell that the full route had reached from
  # another side, a resized or moved cell left pins that the router could not reach: run 043's repair
  # session stood at 72 shorts and spacing violations, 24 of them between the two inputs of a nand2_1 to
  # which an upsized a21oi_2 had moved, through seven rounds.
  set padded [lmap inst $changed {expr {[[$inst getMaster] isBlock] || [is_diode $inst] ? [continue] : $inst}}]
  foreach inst $padded {
    dpl::set_padding_inst $inst 1 1
  }
  # Repair buffers that the resizer put over an SRAM go beside it, where the legalizer would otherwise
  # have taken them up to 135 um away and left their wires long (trial of run 028)
  foreach inst $changed {
    if {![[$inst getMaster] isBlock]} {
      $inst setLocation {*}[free_point {*}[$inst getLocation]]
    }
  }
  set wanted [lmap inst $changed {$inst getLocation}]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
  }
  set moves [lsort -real -decreasing -index 1 [lmap inst $changed location $wanted {
    list [$inst getName] [expr {(abs([lindex [$inst getLocation] 0] - [lindex $location 0]) +
      abs([lindex [$inst getLocation] 1] - [lindex $location 1])) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }]]
  puts "ECO: largest moves in legalization (um): [lrange $moves 0 4]"
  check_placement -verbose
  global_connect

  set touched [eco_touched_nets $snapshot]
  puts "ECO: [llength $changed] cells changed, [llength $touched] nets routed again"
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  if {![llength $changed] && ![llength $touched]} {
    orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
    return
  }

  eco_route_clean $stem
  orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
}

# The detailed route of an ECO session, with its rounds capped. In run 043 the delay-cell session's route
# stood at 10 violations from its 3rd round to its 40th, and the repair session's at 72 from its 5th, at up
# to four minutes a round; no round after the 5th lowered a count. Further routes in the same session left
# the same 10 violations at the same points, even with the wires of their nets taken up and the new cells
# beside them moved two rows away, while the next session's route, on the written database, had cleared
# them. So a route that leaves violations writes the session's database, and the route goes on in a
# session of its own on it (flow/eco_reroute.tcl); this session then ends.
set ::eco_route_rounds 10
proc eco_route_args {stem} {
  return [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -output_maze $::env(RESULTS_DIR)/${stem}_maze.log \
    -droute_end_iter [expr {min($::env(DETAILED_ROUTE_END_ITERATION), $::eco_route_rounds)}] \
    -verbose 1 -drc_report_iter_step 5]
}
proc eco_route_clean {stem} {
  set report $::env(REPORTS_DIR)/${stem}_drc.rpt
  file delete $report
  eco_detailed_route [eco_route_args $stem]
  set violations [drc_report_violations $report]
  puts "ECO: detailed route ends with [llength $violations] violations"
  if {![llength $violations]} {
    return
  }
  orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
  puts "ECO: $stem.odb written with [llength $violations] violations; the route goes on in a session of its own"
  set ::env(ECO_REROUTE_STEM) $stem
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) [file join $::env(RXFE_ROOT) flow eco_reroute.tcl] \
    >@ stdout 2>@ stderr
  exit 0
}

# The detailed route of an ECO. The router can stop on a pin of a net that no edit touched, for want of an
# access point (DRT-1231, run 042's clock session on a reset pin of u_ahb.u_regs). That net's wires are
# taken up and the route runs again, up to three times; the pin comes from the session's log.
proc eco_detailed_route {route_args} {
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {[catch {detailed_route {*}$route_args} message]} {incr attempt} {
    set log [open $log_file]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log]]
    close $log
    if {$message ne "DRT-1231" || $attempt == 3 || ![llength $pins]} {
      error "detailed route: $message"
    }
    set pin [lindex $pins end]
    set slash [string last / $pin]
    set iterm "NULL"
    foreach name [list [string range $pin 0 [expr {$slash - 1}]] [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]] {
      set inst [[ord::get_db_block] findInst $name]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        break
      }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "detailed route: no net found on $pin"
    }
    puts "ECO: $pin has no access point, the wires of [[$iterm getNet] getName] are routed again"
    if {[[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
    }
  }
}

# The violations of the router's report, each as {sources x0 y0 x1 y1} in database units. A report that is
# missing, or a violation without its sources or box, stops the session.
proc drc_report_violations {report} {
  if {![file exists $report]} {
    error "detailed route: no report $report"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set violations {}
  set count [regexp -all {violation type:} $text]
  foreach {- sources x0 y0 x1 y1} [regexp -all -inline \
      {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend violations [list [string trim $sources] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
  }
  if {[llength $violations] != $count} {
    error "detailed route: $count violations in $report, [llength $violations] read"
  }
  return $violations
}

# Signal nets named at the violations, and those with a pin on a cell within 2 um of one
proc drc_violation_nets {violations} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set nets {}
  set boxes {}
  foreach violation $violations {
    lassign $violation sources x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        foreach candidate [list $name [string map {\\ {}} $name]] {
          set net [$block findNet $candidate]
          if {$net ne "NULL"} {
            lappend nets $net
            break
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
        break
      }
    }
  }
  return [lmap net [lsort -unique $nets] {expr {[$net getSigType] in {SIGNAL CLOCK} ? $net : [continue]}}]
}

# Global routing as in flow/route_pre.tcl, for the incremental route of the touched nets
proc eco_routing_layers {} {
  foreach layer {met1 met2 met3 met4 met5} adjustment $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_routing_layers -signal met1-met5 -clock met3-met5
}

# Worst slew at the loads of a net, in ns, at the loaded corner
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc is_diode {inst} {
  return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}

# Antenna diodes of a net go before the first global routing command, since the router keeps the
# instances that it saw, and repair_antennas crashed on a diode removed after that. Antenna repair places
# them again where the new wires need them.
proc remove_diodes {net} {
  foreach iterm [net_loads $net] {
    if {[is_diode [$iterm getInst]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
}

# repair_antennas numbers its diodes on from the count of those in place, and crashed where a removed
# diode had left a gap below the highest number (signal 11, run 028). The highest fill the gaps.
proc renumber_diodes {} {
  set block [ord::get_db_block]
  set numbers {}
  foreach inst [$block getInsts] {
    if {[is_diode $inst] && [regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
      lappend numbers $number
    }
  }
  set numbers [lsort -integer $numbers]
  set count [llength $numbers]
  set renamed 0
  set gap 1
  foreach number [lreverse $numbers] {
    if {$number <= $count} {
      break
    }
    while {[$block findInst ANTENNA_$gap] ne "NULL"} {
      incr gap
    }
    [$block findInst ANTENNA_$number] rename ANTENNA_$gap
    incr renamed
  }
  return $renamed
}

# A point for a new cell: out of any macro, beside its nearest edge. The legalizer moves a cell placed
# over an SRAM to wherever it finds room, hundreds of microns away in a trial of run 028.
proc free_point {x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set gaps [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
      0 { set x [expr {$x0 - 12 * $dbu}] }
      1 { set x [expr {$x1 + 4 * $dbu}] }
      2 { set y [expr {$y0 - 6 * $dbu}] }
      3 { set y [expr {$y1 + 4 * $dbu}] }
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# New cells over an SRAM go beside it at once, so that the rest of the session times them there, and a
# moved buffer takes the size that its longer wires need. repair_design sized its long-wire repeaters
# for points over the SRAMs, and a buf_1 moved beside one drove 950 um (317 fF against 81 fF at ss,
# sign-off 'electrical', run 028).
proc move_new_cells_off_macros {snapshot} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach inst [$block getInsts] {
    if {[dict exists $snapshot [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set location [$inst getLocation]
    set point [free_point {*}$location]
    if {$point ne $location} {
      $inst setLocation {*}$point
      lappend moved $inst
    }
  }
  set resized 0
  foreach inst $moved {
    if {![regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} [[$inst getMaster] getName] -> size]} {
      continue
    }
    lassign [$inst getLocation] x y
    set span 0
    foreach iterm [net_loads [[$inst findITerm X] getNet]] {
      lassign [[$iterm getInst] getLocation] xl yl
      set span [expr {max($span, (abs($xl - $x) + abs($yl - $y)) / double($dbu))}]
    }
    set want [expr {$span > 400 ? 8 : $span > 200 ? 4 : $size}]
    if {$want > $size} {
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$want]
      incr resized
    }
    # a new buffer that drives the moved one now drives the longer wire too
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![dict exists $snapshot [[$driver getInst] getName]]
        && [regexp {^sky130_fd_sc_hd__buf_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> driver_size]} {
      lassign [[$driver getInst] getLocation] xd yd
      set reach [expr {(abs($xd - $x) + abs($yd - $y)) / double($dbu)}]
      set want [expr {$reach > 400 ? 8 : $reach > 200 ? 4 : $driver_size}]
      if {$want > $driver_size} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_$want]
        incr resized
      }
    }
  }
  puts "ECO: [llength $moved] new cells moved off the SRAMs, $resized buffers sized up"
  return [llength $moved]
}

# The routed database of the previous session with its extracted parasitics, timed with the trees built
# in the mode of the SDC given. The parasitics come first, because the SDC sets the port budgets from
# the mean clock arrival of this layout.
proc eco_load {odb sdc} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    set rules [dict get {slow max fast min} $corner]
    read_spef -corner $corner $::env(RESULTS_DIR)/[file rootname $odb]_$rules.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # The flow's stage scripts set these themselves. Without them repair_design took a probec_p_8, whose
  # supply pins the grid does not reach (sign-off 'grid', run 028).
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_eco_timing {title} {
  puts [format "ECO %s: setup %.3f ns (total %.3f), hold %.3f ns (total %.3f), %d slew, %d capacitance misses" $title \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Repeaters for a long net: while some loads lie further than reach (um) from a driver, a repeater goes
# reach um towards their centre and takes them over, and the same is done from it. The far loads are
# split by quadrant around the driver first, since scan_mode reaches phase-gate copies all over the
# core, and the centre of loads on all sides lies beside the driver or over an SRAM. A repeater that
# gets no nearer to its loads (free_point moved it back to an SRAM's edge) ends its branch.
proc repeat_towards_far_loads {net master reach prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set nets [list $net]
  while {[llength $nets] && $count < 400} {
    set nets [lassign $nets net]
    if {[$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] xd yd
    set groups [dict create]
    set diodes [dict create]
    foreach iterm [net_loads $net] {
      lassign [[$iterm getInst] getLocation] xl yl
      if {abs($xl - $xd) + abs($yl - $yd) > $reach * $dbu} {
        dict lappend [expr {[is_diode [$iterm getInst]] ? "diodes" : "groups"}] q[expr {$xl >= $xd}][expr {$yl >= $yd}] $iterm
      }
    }
    if {![dict size $groups]} {
      continue
    }

    # Far diodes go with the loads of their quadrant, or else with the largest group, so that the
    # old wire to them does not stay on the driver's net. Antenna repair later places what the new
    # wires need.
    set largest [lindex [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
      [lmap key [dict keys $groups] {list $key [dict get $groups $key]}]] 0 0]
    set carried [dict create]
    dict for {key iterms} $diodes {
      dict lappend carried [expr {[dict exists $groups $key] ? $key : $largest}] {*}$iterms
    }

    dict for {key far} $groups {
      set xs 0
      set ys 0
      foreach iterm $far {
        lassign [[$iterm getInst] getLocation] xl yl
        incr xs $xl
        incr ys $yl
      }
      set xc [expr {$xs / [llength $far]}]
      set yc [expr {$ys / [llength $far]}]
      set distance [expr {abs($xc - $xd) + abs($yc - $yd)}]
      set step [expr {min(1.0, $reach * $dbu / double(max($distance, 1)))}]
      set name ${prefix}_[incr count]
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set out [odb::dbNet_create $block ${name}_out]
      foreach iterm [concat $far [expr {[dict exists $carried $key] ? [dict get $carried $key] : {}}]] {
        $iterm disconnect
        $iterm connect $out
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $out
      lassign [free_point [expr {$xd + ($xc - $xd) * $step}] [expr {$yd + ($yc - $yd) * $step}]] xr yr
      $repeater setLocation $xr $yr
      $repeater setPlacementStatus PLACED
      if {abs($xc - $xr) + abs($yc - $yr) <= $distance - $reach * $dbu / 4} {
        lappend nets $out
      }
    }
  }
  return $count
}

# Sizing of the drivers of slow nets (flow/eco_setup.tcl and flow/eco_slew.tcl). The worst slew of the
# nets into a cell, at its loads
proc input_net_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set worst [expr {max($worst, [net_load_slew [$iterm getNet]])}]
    }
  }
  return $worst
}

# Cells of the library's sized kinds, other than clock gates and tie cells
proc sizeable {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp {^sky130_fd_sc_hd__[a-z0-9]+_[0-9]+$} $master] && ![string match *sdlclkp* $master]
    && ![string match *conb* $master] && ![$inst isDoNotTouch]}]
}

# The smallest larger size of a driver that brings its net under the limit, none that puts a net into
# the driver over the limit or over the slew it read before (the largest size that keeps that, where none
# brings the net under). The driver keeps its new size; the size is returned, or "" where it stays.
proc upsize_for_net {inst net limit} {
  set db [ord::get_db]
  set master [[$inst getMaster] getName]
  regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> kind size
  set upstream [input_net_slew $inst]
  set chosen ""
  foreach candidate {2 4 6 8 12 16} {
    if {$candidate <= $size || [set stronger [$db findMaster ${kind}_$candidate]] eq "NULL"} {
      continue
    }
    $inst swapMaster $stronger
    if {[input_net_slew $inst] > max($limit, $upstream)} {
      break
    }
    set chosen $stronger
    if {[net_load_slew $net] <= $limit} {
      break
    }
  }
  $inst swapMaster [expr {$chosen eq "" ? [$db findMaster $master] : $chosen}]
  return $chosen
}

# Input nets of a driver whose slew is over the limit and over what they read before (a dict of net and
# slew), with the cells that drive them
proc overloaded_inputs {inst limit before} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew [net_load_slew $net]
    if {$slew > max($limit, [dict get $before [$net getName]])} {
      lappend found $net
    }
  }
  return $found
}

proc input_slews {inst} {
  set slews {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set slews [$net getName] [net_load_slew $net]
    }
  }
  return $slews
}

# A slow net's driver is sized up as above. Where every larger size would put one of the driver's input
# nets over the limit, the drivers of those nets are sized up first by the same rule, one level back, and
# the size stands only if the input nets then keep the limit: in run 030 the worst nets (1.1 to 1.7 ns,
# nand3_1 and a2111oi_0 on detoured wires) were left because a larger driver overloaded its inputs.
proc upsize_slow_drivers {limit} {
  set db [ord::get_db]
  set count 0
  set cascaded 0
  set left 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [set slew [net_load_slew $net]] <= $limit} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![sizeable $inst]} {
      incr left
      continue
    }
    set chosen [upsize_for_net $inst $net $limit]
    if {[net_load_slew $net] > $limit} {
      # one level back: the driver at its next larger size, with the drivers of its overloaded inputs sized up
      set before [input_slews $inst]
      regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [[$inst getMaster] getName] -> kind size
      set sizes {}
      foreach candidate {2 4 6 8 12 16} {
        if {$candidate > $size && [$db findMaster ${kind}_$candidate] ne "NULL"} {
          lappend sizes $candidate
        }
      }
      set kept [$inst getMaster]
      foreach candidate $sizes {
        $inst swapMaster [$db findMaster ${kind}_$candidate]
        set swapped {}
        set ok 1
        foreach input [overloaded_inputs $inst $limit $before] {
          set source [$input getFirstOutput]
          # registers are left as they are, since the hold sessions have read their clock-to-output delays
          if {$source eq "NULL" || ![sizeable [$source getInst]] || [[[$source getInst] getMaster] isSequential]} {
            set ok 0
            break
          }
          set old [[$source getInst] getMaster]
          if {[upsize_for_net [$source getInst] $input $limit] ne ""} {
            lappend swapped [$source getInst] $old
          }
        }
        if {$ok && [llength [overloaded_inputs $inst $limit $before]] == 0} {
          set kept [$inst getMaster]
          incr cascaded [expr {[llength $swapped] / 2}]
          if {[net_load_slew $net] <= $limit} {
            break
          }
          set before [input_slews $inst]
          continue
        }
        for {set i [expr {[llength $swapped] - 2}]} {$i >= 0} {incr i -2} {
          [lindex $swapped $i] swapMaster [lindex $swapped [expr {$i + 1}]]
        }
        break
      }
      $inst swapMaster $kept
      set chosen [expr {[$kept getName] eq $master ? "" : $kept}]
    }
    if {$chosen eq ""} {
      incr left
      continue
    }
    puts [format "ECO: %s from %.3f to %.3f ns: %s from %s to %s" [$net getName] $slew [net_load_slew $net] [$inst getName] \
      $master [$chosen getName]]
    incr count
  }
  puts "ECO: $count drivers of slow nets upsized, $cascaded drivers of their inputs upsized, $left slow nets left"
}
