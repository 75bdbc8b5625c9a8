# RXFE receive front end, the specification's limits for the level rxfe
kind = "block"
kit = "sky130hd"

# planned size 37,000 cells in the requirements (50,353 at RTL freeze with the fewest lanes); ceiling at twice
# the requirements' figure
cells = 74000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# IR analysis at the targets' corner, each SRAM counted at 8 mW
[power]
corner = "ss_100C_1v60"
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 8.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 8.0 }

# crossings to and from hclk and the asynchronous resets
[timing]
max_delay_ns = 12.5

# functional clocks: 79.488 MHz and its divide-by-2 and divide-by-4, setup uncertainty 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.5805
uncertainty_ns = [0.05, 0.3774]

[[timing.clock]]
name = ["clk_h", "tone_clk"]
modes = ["func"]
period_ns = 25.161
uncertainty_ns = [0.05, 0.7548]

[[timing.clock]]
name = ["clk_q", "afe_clk"]
modes = ["func"]
period_ns = 50.322
uncertainty_ns = [0.05, 1.5097]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 20 MHz on the clk_core pin, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# forwarded clocks drive the neighbors' clock inputs
[[timing.port]]
name = ["afe_clk", "tone_clk"]
load_ff = 50.0

# AFE sample bus, west edge, against the forwarded clk_q
[[timing.port]]
name = ["afe_frame", "afe_valid", "afe_data*"]
modes = ["func"]
input_ns = [0.0, 22.0]
against = "pin"

# tone bus, east edge, against the forwarded clk_h
[[timing.port]]
name = ["tone_ready"]
modes = ["func"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["tone_valid", "tone_data*", "tone_index*", "tone_line*", "tone_first", "tone_last"]
modes = ["func"]
output_ns = [0.0, 12.5]
against = "pin"

# AHB-Lite, south edge, on hclk
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 9.0]

# the scan ports carry no data in functional mode: they are timed with no outside delay
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 0.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]

# tester timing in scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

# drivers and loads of the neighboring blocks
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# sustained throughput of the 32-line workload
[[goal]]
figure = "bench_fft_symbol_cycles"
max = 286

[[goal]]
figure = "bench_symbols_missing"
max = 0

# outline fixed at RTL freeze: 48% starting utilization at 1.4:1 gives a die of 3,080.62 x 2,200.48 um
[[goal]]
figure = "die_area_um2"
max = 6779000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.39
max = 1.41
