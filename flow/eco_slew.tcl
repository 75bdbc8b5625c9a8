# Slew and setup repair after antenna repair (run with CORNERS=slow), on the antenna session's database and
# its extracted wires. Antenna repair follows the setup session and puts diodes on long nets: in run 032
# it put 11 and 22 diodes on two nets into u_fft.symbol_high, which sign-off then read at 0.69 ns at ss
# (37 of its 49 slew misses), and the nets that the later sessions routed again left a read of u_sym0
# 0.059 ns short of setup at ss. This session sizes as the setup session does, then puts repeaters on
# the nets that sizing leaves over the limit, and the antenna session runs once more after it.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]
source [file join $::env(RXFE_ROOT) flow eco_common.tcl]
if {$::env(CORNERS) ne "slow"} {
  error "slew repair needs a session with the slow corner alone, found CORNERS = $::env(CORNERS)"
}
eco_load 5_2_eco_antenna.odb $::env(RXFE_SDC)
est::set_parasitics_src placement
report_eco_timing before

# A slow net that carries four diodes or more loses them before the first global routing command (see
# remove_diodes) and gets repeaters below, since diodes left on the driver's segment hold its long wire:
# on a trial of this session, repeaters alone left one of the two diode nets of run 032 over the limit. The antenna
# session that follows puts diodes on the shorter segments where they still need them. The snapshot comes
# first, so that the nets of the removed diodes count as touched and are routed again.
eco_routing_layers
set snapshot [eco_snapshot]
set diode_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL" || [net_load_slew $net] <= 0.45} {
    continue
  }
  set diodes [llength [lmap load [net_loads $net] {expr {[is_diode [$load getInst]] ? 1 : [continue]}}]]
  if {$diodes >= 4} {
    puts [format "ECO: net %s %.3f ns at a load with %d diodes, taken off" [$net getName] [net_load_slew $net] $diodes]
    remove_diodes $net
    lappend diode_nets $net
  }
}

global_route -start_incremental

upsize_slow_drivers 0.45
# Clock nets that a logic cell drives: the hclk bypass mux drove the four first buffers of its tree at
# 0.52 ns in run 032. The tree's own buffers keep their sizes, since the hold sessions have read their
# arrivals.
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [set slew [net_load_slew $net]] <= 0.45} {
    continue
  }
  set inst [$driver getInst]
  if {[string match *clkbuf* [[$inst getMaster] getName]] || [string match *clkdlybuf* [[$inst getMaster] getName]]
      || [[$inst getMaster] isSequential] || ![sizeable $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[set chosen [upsize_for_net $inst $net 0.45]] ne ""} {
    puts [format "ECO: clock net %s from %.3f to %.3f ns: %s from %s to %s" [$net getName] $slew [net_load_slew $net] \
      [$inst getName] $master [$chosen getName]]
  }
}
report_eco_timing "after upsizing the drivers of slow nets"

# A net that sizing leaves over 0.48 ns, and each net whose diodes were taken off, gets a chain of buf_8
# repeaters towards its far loads, one every 500 um as in the repair session. Nets between 0.45 and 0.48 ns
# keep their wires: this session's extraction read sign-off's 49 misses of run 032 exactly, and on a
# trial of run 032 repeaters every 250 um on every net over 0.45 ns put 0.15 ns of delay on reads into
# u_fft.symbol_high, which then missed setup at ss.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"
      || ([set slew [net_load_slew $net]] <= 0.48 && $net ni $diode_nets)} {
    continue
  }
  set prefix [string map {\\ "" [ _ ] _ . _} [$net getName]]_slew
  set count [repeat_towards_far_loads $net sky130_fd_sc_hd__buf_8 500 $prefix]
  # A net whose loads all lie within the reach, on a driver of the largest size, gets one repeater half
  # way to its farthest load: an o21ai_4 drove 0.58 ns into a load within 500 um in run 032, and 0.61 ns
  # after this session's route on a trial
  if {$count == 0 && $slew > 0.48} {
    lassign [[[$net getFirstOutput] getInst] getLocation] xd yd
    set far 0
    foreach iterm [net_loads $net] {
      lassign [[$iterm getInst] getLocation] xl yl
      set far [expr {max($far, abs($xl - $xd) + abs($yl - $yd))}]
    }
    set far [expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$far > 100} {
      set count [repeat_towards_far_loads $net sky130_fd_sc_hd__buf_8 [expr {$far / 2.0}] $prefix]
    }
  }
  puts [format "ECO: net %s %.3f ns at a load, %d repeaters" [$net getName] $slew $count]
}
move_new_cells_off_macros $snapshot
report_eco_timing "after the repeaters"

# Sizing alone, as in the setup session
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering
move_new_cells_off_macros $snapshot
report_eco_timing "after repair_timing"

eco_route $snapshot 5_2_eco_slew
