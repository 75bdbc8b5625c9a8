# One mode's constraints on the synthesized netlist: every query matches something and every path is constrained
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $::env(RXFE_ROOT) flow checks.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

set mode $::env(CONSTRAINT_MODE)
read_sdc_strictly [file join $::env(RXFE_ROOT) constraints rxfe_$mode.sdc]
check_timing_setup $::env(REPORTS_DIR)/1_check_setup_$mode.rpt
puts "Constraints of mode $mode: clean"
