# Functional mode at one corner on a database, with the clocks propagated

set corner $::env(CHECK_CORNER)
set cell_views {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
set cell_view [dict get $cell_views $corner]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_view

# The SRAMs have a typical view only, which serves both corners
foreach view {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${view}_TT_1p8V_25C.lib
}

read_db $::env(CHECK_ODB)
read_sdc [file join [file dirname [info script]] .. constraints rxfe_func.sdc]
set_propagated_clock [all_clocks]

set parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
set session "$corner corner ($cell_view), late arrivals of the rising edge in ns,\
  parasitics [expr {$parasitics eq {} ? {estimated from placement} : $parasitics}]"
puts $session

# Late arrival of the rising clock edge at a pin, in ns. Every register here is clocked on the rising edge,
# so an inverted branch shows up as half a period of extra arrival and fails rather than hiding.
proc clock_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise]}]
}

# Clock pins of the registers of one clock. all_registers ignores the case analysis on the bypass muxes and
# lists the divided clocks' registers under clk_core as well, so the clocks that the timer finds at each
# pin decide.
proc domain_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend pins $pin
    }
  }
  return $pins
}
