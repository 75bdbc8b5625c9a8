# A rough, unrepaired clock tree on a copy of a placed database, to try the clock checks on before the
# back end's tree exists: PLACED_ODB=... TREE_ODB=... openroad -exit tests/own/quick_tree.tcl
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${view}_TT_1p8V_25C.lib
}
read_db $::env(PLACED_ODB)
read_sdc [file join [file dirname [info script]] .. .. constraints rxfe_func.sdc]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

clock_tree_synthesis -sink_clustering_enable -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# The tree builder skips a net that already has a clock buffer, so the divider flops move to their short
# branch beside the clk_core pin afterwards.
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] divider_branch]
set box [$port getBBox]
$branch setLocation [$box xMin] [expr {[$box yMin] - 20000}]
$branch setPlacementStatus PLACED
[$branch findITerm A] connect [$port getNet]
set divider_clock [odb::dbNet_create $block divider_clock]
[$branch findITerm X] connect $divider_clock
foreach inst [$block getInsts] {
  if {[string match {u_clkgen.divide_[hq]*} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $divider_clock
  }
}
write_db $::env(TREE_ODB)
