# Interface figures of a Liberty view, read as the one cell of a wrapper, with the clocks and loads of the
# block's own SDC

read_liberty $::env(HANDOFF_LIBERTY)
read_verilog $::env(HANDOFF_WRAPPER)
link_design rxfe_wrapper

set sdc [open $::env(HANDOFF_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^(create_clock|set_load) } $line]} {
    eval $line
  }
}
close $sdc
set_propagated_clock [all_clocks]

# every port against every clock, so that each arc of the view is timed whatever its related clock
foreach clock [all_clocks] {
  set_input_delay 0.0 -clock $clock -add_delay [all_inputs -no_clocks]
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}

source [file join [file dirname [info script]] handoff_figures.tcl]
write_figures $::env(HANDOFF_FIGURES) [concat [all_inputs -no_clocks] [all_outputs]] [all_clocks]
