# Delays of the routed block in shift mode at one corner, for the shift simulation with the layout's
# delays (scripts/scan_shift_sdf.sh): the SDF that OpenSTA writes from the final database and the corner's
# extracted parasitics, and the input pins of the nets that shift depends on.
#
# Shift depends on the clock network (every net from the clock ports to the registers' and SRAMs' clock
# pins, through the trees, clock muxes and clock gates), on the scan path (scan_in, each register's SCD
# and each lockup latch's D back to the register before it, the scan_out ports) and on the scan-enable
# and scan-mode nets. A clock gate's GATE input is left out: in shift its SCE input, on scan_en or, for the
# phase gates of clk_h and clk_q, on scan_mode, holds it open. The simulation annotates every cell's delays
# and the wire delays into these pins; the wires of the functional logic, which the registers' scan muxes
# deselect in shift, are left at zero.
#
# SHIFT_CORNER (ss or ff), SHIFT_ODB, SHIFT_SPEF, SHIFT_SDF (written), SHIFT_PINS (written)
set corner $::env(SHIFT_CORNER)
set cell_views {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $cell_views $corner]} {
  error "corner $corner: ss or ff"
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_views $corner]
# the SRAMs have a typical view only, which serves both corners
foreach view {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${view}_TT_1p8V_25C.lib
}
read_db $::env(SHIFT_ODB)
read_sdc [file join [file dirname [info script]] .. constraints rxfe_shift.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SHIFT_SPEF)
report_worst_slack -max
write_sdf -include_typ -no_timestamp -no_version $::env(SHIFT_SDF)

# Input pins on the shift paths: the pins that shift uses, and the inputs of every cell behind them that
# is not a register, a latch or an SRAM
set block [ord::get_db_block]
set seeds {CLK GATE_N SCD SCE clk0 clk1}
set todo {}
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in $seeds && [$iterm isInputSignal]} {
      lappend todo [$iterm getNet]
      lappend pins $iterm
    }
  }
  # a lockup latch's data input is on the scan path
  if {[string match sky130_fd_sc_hd__dlx* [$master getName]] && [set data [$inst findITerm D]] ne "NULL"} {
    lappend todo [$data getNet]
    lappend pins $data
  }
}
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend todo [$bterm getNet]
  }
}
set seen [dict create]
while {[llength $todo]} {
  set net [lindex $todo end]
  set todo [lrange $todo 0 end-1]
  if {[dict exists $seen [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set seen [$net getName] $net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match sky130_fd_sc_hd__dlx* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && !([string match sky130_fd_sc_hd__*dlclkp* [$master getName]] && [[$iterm getMTerm] getName] eq "GATE")} {
      lappend todo [$iterm getNet]
      lappend pins $iterm
    }
  }
}
set out [open $::env(SHIFT_PINS) w]
set names [lsort -unique [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
puts $out [join $names \n]
close $out
set count [llength $names]
puts "shift nets: [dict size $seen], with $count input pins"
