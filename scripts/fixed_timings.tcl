# The two fixed timings of the architecture on the final database at one corner (functional mode, clocks
# propagated, extracted parasitics), as the hand-off reports them:
#  - the TEQ adds the lane sum into its 40-bit accumulator in one core cycle: the register-to-register
#    paths into u_teq.accumulator;
#  - a sample reaches the input ring two core cycles after its clk_q capture edge (four allowed): the
#    paths from the capture register (clk_q) to the ring write register (clk_core, phase-0 enable, one
#    core cycle) and from that register to the ring SRAMs' port 0 (the next core edge).
# It reports slack and arrival of each hop and fails only if a hop has no timed path.
source [file join [file dirname [info script]] clock_session.tcl]

set report [open $::env(CHECK_OUT) w]
puts $report $session
set missing 0

proc hop {report title from to} {
  upvar missing missing
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts $report [format "%-44s no timed path: FAIL" $title]
    incr missing
    return
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set arrival [get_property [lindex [get_property $worst points] end] arrival]
  set slack [get_property $worst slack]
  puts $report [format "%-44s %5d endpoints  worst slack %7.3f ns  data arrival %7.3f ns  required %7.3f ns" \
    $title [llength $paths] $slack $arrival [expr {$arrival + $slack}]]
  puts $report [format "    %s -> %s" [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set accumulator [get_cells u_teq.accumulator*]
hop $report "TEQ accumulator, register to register" [all_registers] [get_pins -of_objects $accumulator -filter "name == D"]
set capture [get_cells u_intake.capture_data*]
set write_register [get_cells {u_intake.ring_wdata0* u_intake.ring_address0* u_intake.ring_mask0* u_intake.ring0_enable0* u_intake.ring1_enable0*}]
hop $report "intake, clk_q capture to ring write register" $capture [get_pins -of_objects $write_register -filter "name == D"]
hop $report "intake, ring write register to ring SRAMs" $write_register [get_cells {u_ring0.u_sram u_ring1.u_sram}]
puts $report [expr {$missing ? "fixed timings: FAIL, $missing hops without a timed path" : "fixed timings: reported"}]
close $report
exit [expr {$missing > 0}]
