# Drivers of output ports and SRAM outputs on the routed database ECO_ODB, at the slow corner alone (run
# with CORNERS=slow); the result is named after the session's log stem. Three edits, each on every pin
# that needs it:
#
# 1. A forwarded clock's mux takes its data inputs from the nets of their sources, ahead of the repair
#    buffers. In run 044 placement repair had hung tone_clk's mux at the end of four buffers that run
#    700 um down the die and back (1.1 ns at ss), while the divider flop stands 12 um from the mux.
#    Buffers left without a load after that are removed.
# 2. The last driver of each output port stands beside its pin. Global placement puts a port buffer
#    anywhere on the line between its driver and its pin, and the tree stage builds a forwarded clock's
#    chain to the buffer's place (flow/cts_trunk.tcl): in run 044 tone_clk's buffer stood 1,850 um from
#    its pin, and that wire gave 1.605 ns of slew at ss (0.5 allowed, sign-off 'electrical') and 4.469 ns
#    of insertion (4.0 allowed). A driver further than ::port_reach from its pin moves beside it, or, if
#    it is not a buffer with the port as its only load, a new buffer goes there. Repeaters on the line from
#    the driver before it then keep each span on the line within the tree's repeater span for a clock and
#    the repair session's 500 um for a signal, all of the largest size (clkbuf_16, buf_16): an SRAM on the
#    line pushes a repeater to its edge and lengthens its spans, and a first pass of run 045 with buf_8
#    left scan_out_7__port_3/A at 0.551 ns at ss (0.5 allowed, sign-off 'electrical') after a span of
#    708 um round the north SRAM of the middle column.
# 3. An SRAM output whose net loads it beyond 90% of its Liberty limit gets a buffer beside the pin that
#    takes all its loads: run 044's u_ring1.u_sram/dout1[13] drove 29.13 fF at ss (27.56 allowed, sign-off
#    'electrical'), mostly the 100 um wire from the pin over the SRAM's edge to its first buffer.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "slow"} {
  error "the port session reads slews and loads at the slow corner alone, found CORNERS = $::env(CORNERS)"
}
set ::port_reach 300
set ::signal_span 500

eco_load $::env(ECO_ODB) $::env(RXFE_SDC)
est::set_parasitics_src placement
report_eco_timing before
eco_routing_layers
set snapshot [eco_snapshot]
global_route -start_incremental

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_repair_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__buf_[0-9]+$} [[$inst getMaster] getName]]
}

proc bterm_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# A cell of this master, its X on the given net (or a new one) and its A unconnected, at x y (dbu)
proc new_cell {master name loads x y clock} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  if {$clock} {
    $net setSigType CLOCK
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Repeaters between the driver of net and one of its loads, evenly on the straight line, so that no span
# is longer than span um; returns their count
proc repeat_to_load {net load master span prefix clock} {
  set start [[[$net getFirstOutput] getInst] getLocation]
  set end [[$load getInst] getLocation]
  set length [um [distance $start $end]]
  set count [expr {max(0, int(ceil($length / $span)) - 1)}]
  for {set index $count} {$index > 0} {incr index -1} {
    set fraction [expr {$index / double($count + 1)}]
    set x [expr {[lindex $start 0] + ([lindex $end 0] - [lindex $start 0]) * $fraction}]
    set y [expr {[lindex $start 1] + ([lindex $end 1] - [lindex $start 1]) * $fraction}]
    set inst [new_cell $master ${prefix}_$index [list $load] $x $y $clock]
    set load [$inst findITerm A]
  }
  $load connect $net
  return $count
}

# The point beside a port's pin for its driver: the pin's centre, drawn into the core by the cell's size
proc pin_point {bterm master} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [bterm_point $bterm] x y
  set width [[[ord::get_db] findMaster $master] getWidth]
  set height [[[ord::get_db] findMaster $master] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  return [list $x $y]
}

# 1. Forwarded clock muxes. A clock port's driver chain is walked back through buffers to the first cell
# that is not one; each data input of that cell (A, A0, A1; a mux's select is left) driven through repair
# buffers (buf_*) is moved to the net of the first driver that is not one.
set bypassed 0
set removed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set port [$bterm getName]
  if {[get_clocks -quiet $port] eq ""} {
    continue
  }
  set inst [[[$bterm getNet] getFirstOutput] getInst]
  while {[is_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL" && [[[$inst findITerm A] getNet] getFirstOutput] ne "NULL"} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^A[0-9]?$} [[$iterm getMTerm] getName]]
        || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set source $net
    set buffers {}
    while {[$source getFirstOutput] ne "NULL" && [is_repair_buffer [set driver [[$source getFirstOutput] getInst]]]} {
      lappend buffers [$driver getName]
      set source [[$driver findITerm A] getNet]
    }
    if {![llength $buffers] || [$source getFirstOutput] eq "NULL"} {
      continue
    }
    puts [format "ECO: %s: %s/%s from %s to %s, past %d buffers (%s)" $port [$inst getName] [[$iterm getMTerm] getName] \
      [$net getName] [$source getName] [llength $buffers] [join $buffers " "]]
    $iterm disconnect
    $iterm connect $source
    incr bypassed
    # buffers left without a load go, up the chain
    foreach name $buffers {
      set buffer [$block findInst $name]
      set out [[$buffer findITerm X] getNet]
      if {[llength [net_loads $out]] || [llength [$out getBTerms]]} {
        break
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr removed
    }
  }
}
puts "ECO: $bypassed clock mux inputs taken ahead of repair buffers, $removed buffers without a load removed"

# 2. Output ports' drivers beside their pins
set moved 0
set added 0
set repeaters 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  set port [$bterm getName]
  set inst [$driver getInst]
  set before [um [distance [$inst getLocation] [bterm_point $bterm]]]
  if {$before <= $::port_reach} {
    continue
  }
  set clock [expr {[get_clocks -quiet $port] ne ""}]
  lassign [expr {$clock ? {sky130_fd_sc_hd__clkbuf_16 clock} : {sky130_fd_sc_hd__buf_16 signal}}] repeater kind
  set span [expr {$clock ? $::env(CTS_REPEATER_SPAN) : $::signal_span}]
  set prefix [string map {\\ "" [ _ ] _ . _} $port]_port
  if {[is_buffer $inst] && [llength [net_loads $net]] == 0 && [[$inst findITerm A] getNet] ne "NULL"
      && [[[$inst findITerm A] getNet] getFirstOutput] ne "NULL"} {
    lassign [pin_point $bterm [[$inst getMaster] getName]] x y
    lassign [free_point $x $y] x y
    $inst setLocation $x $y
    set load [$inst findITerm A]
    incr moved
    set action "moved"
  } else {
    set master [expr {$clock ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__buf_8"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_buffer]
    set inner [odb::dbNet_create $block ${prefix}_buffer_in]
    if {$clock} {
      $inner setSigType CLOCK
    }
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    lassign [free_point {*}[pin_point $bterm $master]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set load [$buffer findITerm A]
    incr added
    set action "given a new buffer [$buffer getName]"
  }
  set input [$load getNet]
  $load disconnect
  set count [repeat_to_load $input $load $repeater $span $prefix $clock]
  incr repeaters $count
  # the longest span of the chain as placed, from the driver before it to the port's driver
  set source [[$input getFirstOutput] getInst]
  set longest 0
  set stage [$load getInst]
  while {[set up [[[$stage findITerm A] getNet] getFirstOutput]] ne "NULL"} {
    set longest [expr {max($longest, [um [distance [[$up getInst] getLocation] [$stage getLocation]]])}]
    if {[$up getInst] eq $source} {
      break
    }
    set stage [$up getInst]
  }
  puts [format "ECO: %s %s: driver %s %.0f um from the pin, %s, %d %s repeaters from %s, longest span %.0f um" $port $kind \
    [$inst getName] $before $action $count $repeater [[[$input getFirstOutput] getInst] getName] $longest]
}
puts "ECO: $moved port drivers moved to their pins, $added port buffers added, $repeaters repeaters"

# 3. SRAM outputs near their capacitance limit. The limit is the bus's or pin's max_capacitance in the
# SRAM's Liberty view (pF), and the load is the net's total capacitance at the slow corner.
proc liberty_output_limits {master} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {[file rootname [file tail $lib]] ne $master} {
      continue
    }
    set limits {}
    set group ""
    set file [open $lib]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(bus|pin)\s*\(\s*([A-Za-z0-9_]+)} $line -> kind name]} {
        set group $name
      } elseif {$group ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        dict set limits $group $limit
      }
    }
    close $file
    return $limits
  }
  error "no Liberty view of $master in ADDITIONAL_LIBS"
}

proc net_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 5 $name
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no total capacitance in the report of net $name: $text"
  }
  return [expr {$high eq "" ? $low : max($low, $high)}]
}

set buffered 0
set limits_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $limits_of $master]} {
    dict set limits_of $master [liberty_output_limits $master]
  }
  set limits [dict get $limits_of $master]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    regsub {\[[0-9]+\]$} $pin "" bus
    if {![dict exists $limits $bus]} {
      continue
    }
    set limit [dict get $limits $bus]
    set load [net_capacitance [$net getName]]
    if {$load <= 0.9 * $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set name [string map {\\ "" [ _ ] _ . _} [$inst getName]_$pin]_buffer
    new_cell sky130_fd_sc_hd__buf_4 $name [net_loads $net] $x $y 0
    [[$block findInst $name] findITerm A] connect $net
    incr buffered
    puts [format "ECO: %s/%s drives %.2f fF (%.2f fF allowed): buffer %s beside the pin" [$inst getName] $pin \
      [expr {$load * 1e3}] [expr {$limit * 1e3}] $name]
  }
}
puts "ECO: $buffered SRAM outputs buffered"

move_new_cells_off_macros $snapshot
report_eco_timing "after the edits"
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" && [[$bterm getNet] getFirstOutput] ne "NULL"} {
    set inst [[[$bterm getNet] getFirstOutput] getInst]
    set far [um [distance [$inst getLocation] [bterm_point $bterm]]]
    if {$far > $::port_reach / 2} {
      puts [format "ECO: %s: driver %s %.0f um from the pin" [$bterm getName] [$inst getName] $far]
    }
  }
}
if {[info exists ::env(ECO_PORTS_PLAN_ONLY)]} {
  puts "ECO: plan only, nothing routed or written"
  exit 0
}
eco_route $snapshot $::env(RUN_LOG_NAME_STEM)
