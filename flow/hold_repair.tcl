# Hold repair after the clock trees, with the fast corner alone (run with CORNERS=fast)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source [file join $::env(RXFE_ROOT) flow cts_common.tcl]

if {$::env(CORNERS) ne "fast"} {
  error "hold repair needs a session with the fast corner alone, found CORNERS = $::env(CORNERS)"
}

# Constraints as after the tree, with scan_en free so that the shift paths get hold repair too
set ::clock_tree_built 1
read_sdc $::env(RXFE_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports {scan_en scan_in[*]}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slacks $::env(REPORTS_DIR)/4_2_hold_before.rpt

repair_timing_helper -hold

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source [file join $::env(RXFE_ROOT) flow tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slacks $::env(REPORTS_DIR)/4_2_hold.rpt
orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
