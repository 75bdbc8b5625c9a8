# Checks that stop the flow: unconstrained timing, constraints that match nothing, illegal macros, open supplies

# Every endpoint is constrained, every input and output has a delay, every register has one clock.
# A forwarded clock's output port is a clock source, which check_setup still lists among the outputs.
proc check_timing_setup {report} {
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend forwarded [get_full_name $source]
    }
  }
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set findings {}
  foreach line $lines {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      continue
    }
    set name [string trim $line]
    if {$name eq "" || $name in $forwarded || [unstitched_scan_input $name]} {
      continue
    }
    lappend findings $name
  }
  if {[llength $findings]} {
    error "check_setup lists [llength $findings] unconstrained or ambiguous points, the first [lindex $findings 0], see $report"
  }
}

# Scan inputs stay open until the chains are stitched.
proc unstitched_scan_input {name} {
  if {![string match */SCD $name]} {
    return 0
  }
  set pin [sta::find_pin $name]
  return [expr {$pin ne "NULL" && [$pin net] eq "NULL"}]
}

# Reads an SDC in which every object query must match something, unless it is marked -quiet
proc read_sdc_strictly {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename $query {}
    rename ::strict_$query $query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# Each macro is placed and fixed inside the core, in R0 or MY, on the manufacturing grid, clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros $name and [$other getName] overlap"
      }
    }
  }
  return [llength $macros]
}

# Every supply pin sits on its net, and each supply net is one connected grid that reaches its block pins
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {![llength [$net getBTerms]]} {
        error "supply net [$net getName] has no block pins"
      }
      check_power_grid -net [$net getName] -floorplanning -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt
    }
  }
}
