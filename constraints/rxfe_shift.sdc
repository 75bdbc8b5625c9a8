# RXFE scan shift mode

set mux_h u_clkgen.u_mux_h.u_cell
set mux_q u_clkgen.u_mux_q.u_cell

# Shift mode: the phase gates and the AHB mux put every register on the clk_core pin, the bypass muxes
# pass it to the forwarded clock outputs, the reset synchronizers are bypassed, and every scan flop takes
# its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_core, the tester's 20 MHz shift clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.5 [get_clocks clk_core]

# The forwarded clock outputs carry clk_core through the bypass muxes
create_generated_clock -name afe_clk -source [get_pins $mux_q/X] -master_clock clk_core -divide_by 1 [get_ports afe_clk]
create_generated_clock -name tone_clk -source [get_pins $mux_h/X] -master_clock clk_core -divide_by 1 [get_ports tone_clk]
set_clock_uncertainty -setup 1.5 [get_clocks {afe_clk tone_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get twice the derate of the cells
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# The kit limits the SRAM address and mask pins to 0.04 ns, which no cell meets at ss, and the flow reads
# a copy of the view without that limit. OpenSTA takes no limit on pins, so the whole design is held to
# 0.5 ns, the limit that the kit's view gives the SRAMs' other inputs. Their tables are flat across slew.
set_max_transition 0.5 [current_design]

# tester's drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {afe_clk tone_clk}]

# every other port against the mean arrival of clk_core at its registers
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival clk_core]
set tester_inputs [all_inputs -no_clocks]
set tester_outputs [get_ports {scan_out[*] tone_valid tone_data[*] tone_index[*] tone_line[*] tone_first tone_last hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$tester_clock -max 15.0 $tester_inputs
set_input_delay {*}$tester_clock -min 0.0 $tester_inputs
set_output_delay {*}$tester_clock -max 15.0 $tester_outputs
set_output_delay {*}$tester_clock -min 0.0 $tester_outputs
