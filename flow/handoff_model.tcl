# Timing models of the routed block at one corner and the flat figures that they are held to, one corner to a
# session, since a session with several corners gives the fast view the slow clock-to-output

set corner $::env(HANDOFF_CORNER)
set part $::env(HANDOFF_PART)
set work $::env(HANDOFF_WORK)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}
set cell_libraries [lmap library [get_libs sky130_fd_sc_hd__*] {get_name $library}]
if {$cell_libraries ne [list sky130_fd_sc_hd__$corner]} {
  error "the $corner view must be written with that corner alone, not with $cell_libraries"
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. scripts handoff_figures.tcl]

# Each part has a session of its own as well. write_timing_model is exact only as the first timing of its
# session: after an earlier update it counts the output loads of the SDC into its arcs a second time (0.5 ns
# on a forwarded clock at ss on a trial database), and the timing that follows it gives the outputs up to
# 0.1 ns less than a session of their own.
switch $part {
  flat {
    # external load of each output, in pF
    set out [open $work/loads.tsv w]
    foreach port [all_outputs] {
      puts $out "[get_full_name $port]\t[expr {[sta::port_ext_pin_cap $port max] * 1e12}]"
    }
    close $out

    # The forwarded clocks are timed as data to their ports, from the clk_core edge that causes each of
    # their edges
    set_output_delay 0.0 -clock clk_core [get_ports {afe_clk tone_clk}]
    write_figures $work/flat.tsv [all_outputs] [get_clocks *]
    write_figures $work/flat.tsv [all_inputs -no_clocks] [get_clocks *] a
  }
  port_clocks {
    # write_timing_model keeps only the clocks that enter on a port, so every port on clk_h or clk_q comes
    # out of this first model without an arc
    write_timing_model -library_name rxfe -cell_name rxfe $work/port_clocks.lib
  }
  divided {
    # A second model without clk_h and clk_q. clk_core then reaches their registers through the phase
    # gates and their copies, with the latency that the two clocks have, so the ports on them get arcs from
    # clk_core.
    delete_generated_clock [get_clocks {clk_h clk_q}]
    write_timing_model -library_name rxfe -cell_name rxfe $work/divided.lib
  }
  default {
    error "no model part $part"
  }
}
