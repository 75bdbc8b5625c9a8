# A tree database with one clk_h leaf, which captures from clk_core, behind six delay cells
set ::env(CHECK_CORNER) ss
set ::env(CHECK_SPEF) ""
source [file join [file dirname [info script]] .. .. scripts clock_session.tcl]

# a clk_h register that takes data from clk_core
set capture ""
foreach path_end [find_timing_paths -from [get_clocks clk_core] -to [get_clocks clk_h] -group_path_count 1000] {
  if {[get_property [$path_end pin] lib_pin_name] eq "D"} {
    set capture [sta::sta_to_db_inst [[$path_end pin] instance]]
    break
  }
}
if {$capture eq ""} {
  error "no clk_core to clk_h register path"
}

set block [ord::get_db_block]
set leaf [[$capture findITerm CLK] getNet]
set sinks {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

set net $leaf
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set location [$capture getLocation]
for {set index 0} {$index < 6} {incr index} {
  set delay [odb::dbInst_create $block $delay_cell spoiled_delay_$index]
  $delay setLocation {*}$location
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block spoiled_clock_$index]
  [$delay findITerm X] connect $net
}
# the delayed registers, for the bad-input targets to look up
set names [open $::env(SPOILED_LIST) w]
foreach iterm $sinks {
  $iterm connect $net
  puts $names [string map {\\ {}} [[$iterm getInst] getName]]
}
close $names
write_db $::env(SPOILED_ODB)
puts "[llength $sinks] sinks of [$leaf getName] delayed, written to $::env(SPOILED_ODB)"
