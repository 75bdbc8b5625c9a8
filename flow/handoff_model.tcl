# Timing models of the routed block at one corner, in a session of its own, since a session with several
# corners gives the fast view the slow clock-to-output

set corner $::env(HANDOFF_CORNER)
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

# write_timing_model keeps only the clocks that enter on a port, so every port on clk_h, clk_q or a
# forwarded clock comes out of this first model without an arc
write_timing_model -library_name rxfe -cell_name rxfe $work/port_clocks.lib

# external load of each output, in pF
set out [open $work/loads.tsv w]
foreach port [all_outputs] {
  puts $out "[get_full_name $port]\t[expr {[sta::port_ext_pin_cap $port max] * 1e12}]"
}
close $out

# The forwarded clocks are timed as data to their ports, from the clock edge that causes each of their edges
set forwarded [get_ports {afe_clk tone_clk}]
set_output_delay 0.0 -clock clk_core $forwarded
write_figures $work/flat.tsv [all_outputs] [get_clocks *]
write_figures $work/flat.tsv [all_inputs -no_clocks] [get_clocks *] a

# A second model with the divided trees hung on clk_core through the scan bypass muxes, so that the ports on
# them get arcs from clk_core. These arcs miss the difference between the divider and the bypass path, which
# the forwarded clocks show at their ports and which is added when the views are assembled.
delete_generated_clock [get_clocks {clk_h clk_q}]
foreach mux {u_clkgen.u_mux_h.u_cell u_clkgen.u_mux_q.u_cell} {
  set_case_analysis 1 [get_pins $mux/S]
}
write_figures $work/bypass.tsv $forwarded [get_clocks clk_core]
write_timing_model -library_name rxfe -cell_name rxfe $work/bypass.lib
