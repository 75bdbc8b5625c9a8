# Parasitics of a routed database for the next ECO session, in a session of its own: run in the ECO's
# session, the extraction rewrites wires that the router then cannot read (DRT-1010, run 026).
# The kit's extraction rules and cut resistances, max for the slow corner and min for the fast one:
# the platform's own rules read 0.3 ns of setup better than sign-off on run 027.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc

set tech_lef [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
foreach line [split [read $tech_lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms] && $layer in {mcon via via2 via3 via4}} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "ECO: $layer $ohms ohm a cut"
  }
}
close $tech_lef

foreach rules $::env(ECO_RC) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $::env(RESULTS_DIR)/[file rootname $::env(ECO_ODB)]_$rules.spef
}
