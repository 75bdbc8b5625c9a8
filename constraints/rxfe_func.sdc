# RXFE functional mode

# Sign-off reads this file on the flat layout, so clock pins are named as leaf pins of the flat netlist.
set gate_h u_clkgen.u_gate_h.u_cell
set gate_q u_clkgen.u_gate_q.u_cell

# Functional mode: the bypass muxes pass the dividers and hclk, and every scan flop captures its D input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The AHB clock mux passes hclk here. OpenSTA's check of clocks per register ignores the constant on its
# select, so the clk_core input of that mux is cut by name as well.
set_disable_timing -from A1 -to X [get_cells u_clkgen.u_mux_ahb.u_cell]

# clk_core, 144 times the line sample rate
create_clock -name clk_core -period 12.5805 [get_ports clk_core]
set_clock_uncertainty -setup 0.3774 [get_clocks clk_core]

# clk_h and clk_q are clk_core through the phase gates, which pass every second and every fourth core
# rising edge. Each of their high phases is a core high phase. The clock tree copies each phase gate next
# to its registers (u_cell_copy_1 and on), and the clock covers the copies.
create_generated_clock -name clk_h -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} [get_pins $gate_h*/GCLK]
create_generated_clock -name clk_q -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} [get_pins $gate_q*/GCLK]
set_clock_uncertainty -setup 0.7548 [get_clocks clk_h]
set_clock_uncertainty -setup 1.5097 [get_clocks clk_q]

# forwarded clocks to the neighbors, from the divider flops through the bypass muxes; their rising edges
# are those of clk_h and clk_q
create_generated_clock -name afe_clk -source [get_ports clk_core] -master_clock clk_core -divide_by 4 [get_ports afe_clk]
create_generated_clock -name tone_clk -source [get_ports clk_core] -master_clock clk_core -divide_by 2 [get_ports tone_clk]
set_clock_uncertainty -setup 1.5097 [get_clocks afe_clk]
set_clock_uncertainty -setup 0.7548 [get_clocks tone_clk]

# hclk, asynchronous to the core clocks
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]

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

# neighbors' drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.050 [get_ports {afe_clk tone_clk}]

# AFE sample bus, timed against afe_clk at its pin
set afe_inputs [get_ports {afe_frame afe_valid afe_data[*]}]
set_input_delay -clock afe_clk -max 22.0 $afe_inputs
set_input_delay -clock afe_clk -min 0.0 $afe_inputs

# tone bus, timed against tone_clk at its pin
set tone_outputs [get_ports {tone_valid tone_data[*] tone_index[*] tone_line[*] tone_first tone_last}]
set_output_delay -clock tone_clk -max 12.5 $tone_outputs
set_output_delay -clock tone_clk -min 0.0 $tone_outputs
set_input_delay -clock tone_clk -max 10.0 [get_ports tone_ready]
set_input_delay -clock tone_clk -min 0.0 [get_ports tone_ready]

# AHB-Lite, against the mean arrival of hclk at its registers
source /opt/signoff/sdc.tcl
set ahb_clock [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb_clock -max 8.0 $ahb_inputs
set_input_delay {*}$ahb_clock -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_clock -max 9.0 $ahb_outputs
set_output_delay {*}$ahb_clock -min 0.0 $ahb_outputs

# rst_n and hresetn assert asynchronously. rst_n reaches only the reset synchronizers, and the bus releases
# hresetn on an hclk edge to a slave that takes it directly. Both are bounded so that every register sees
# the assertion within a core cycle.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_input_delay -clock hclk 0.0 [get_ports hresetn]
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# hclk crossings go through two-flop synchronizers or a held request, and the scan chains cross to and
# from the hclk flops through lockup latches. All are bounded to one core period and carry no hold check.
# The divided clocks are named with clk_core, because a chain can hop between hclk and any of the three.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {clk_core clk_h clk_q}]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks {clk_core clk_h clk_q}] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {clk_core clk_h clk_q}]
set_false_path -hold -from [get_clocks {clk_core clk_h clk_q}] -to [get_clocks hclk]

# The scan ports carry no data in functional mode. Zero delays against the mean clk_core arrival keep
# their paths timed. The maximum is 1 ps, because the mean that sign-off computes can differ from this
# one in the last digits, and a maximum a hair under 0 fails its budget.
set scan_clock [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_clock -max 0.001 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 0.001 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
