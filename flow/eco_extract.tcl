# Parasitics of the routed database for the ECO, in a session of its own: run in the ECO's session,
# the extraction rewrites wires that the router then cannot read (DRT-1010, run 026)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_drt.spef
