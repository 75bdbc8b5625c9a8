# Pin sides from the port table: clock, reset and scan north over channel A, AFE west beside the rings,
# tone bus east beside the FFT banks, AHB south under channel A
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / $dbu}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set columns [floorplan_columns]
set ring_height [expr {[[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getHeight] / $dbu}]
set bank_height [expr {[[[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8] getHeight] / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc span {low high} {
  return [format "%.2f-%.2f" $low $high]
}

# north, over channel A, with clk_core in its middle
lassign [dict get $columns channel_a] channel_west channel_east
set channel_middle [expr {($channel_west + $channel_east) / 2.0}]
set_io_pin_constraint -region top:[span [expr {$channel_middle - 1}] [expr {$channel_middle + 1}]] \
  -pin_names [port_names clk_core]
set_io_pin_constraint -region top:[span $channel_west $channel_east] \
  -pin_names [port_names {rst_n scan_mode scan_en scan_in[*] scan_out[*]}]

# west, along the two ring SRAMs
set ring_top [expr {$core_top - $::env(MACRO_TOP_CHANNEL)}]
set ring_bottom [expr {$ring_top - 2 * $ring_height - $::env(MACRO_STACK_CHANNEL)}]
set_io_pin_constraint -region left:[span $ring_bottom $ring_top] \
  -pin_names [port_names {afe_clk afe_frame afe_valid afe_data[*]}]

# east, along the FFT banks
set bank_reach [expr {$bank_height + $::env(MACRO_STACK_CHANNEL) / 2.0}]
set_io_pin_constraint -region right:[span [expr {$core_middle - $bank_reach}] [expr {$core_middle + $bank_reach}]] \
  -pin_names [port_names {tone_clk tone_valid tone_data[*] tone_index[*] tone_line[*] tone_first tone_last tone_ready}]
# The forwarded tone_clk stands in the middle of the tone bus: as a member of the region alone it went to
# the region's south end, 660 um from the bus (run 030). The bus is one ordered group, clock in the middle.
set tone_bus [concat [port_names {tone_valid tone_first tone_last tone_ready tone_index[*] tone_line[*]}] \
  [lsort -dictionary [port_names {tone_data[*]}]]]
set tone_half [expr {[llength $tone_bus] / 2}]
set_io_pin_constraint -group -order \
  -pin_names [concat [lrange $tone_bus 0 [expr {$tone_half - 1}]] tone_clk [lrange $tone_bus $tone_half end]]

# south, under channel A
set_io_pin_constraint -region bottom:[span $channel_west $channel_east] \
  -pin_names [port_names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp irq}]
