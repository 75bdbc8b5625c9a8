# Parasitics of the final database at one corner, with the kit's OpenRCX rules

read_db $::env(HANDOFF_ODB)

# The technology LEF gives the cuts no resistance. Each gets the per-cut figure in ohms that sign-off's own
# extraction sets, so that these files are the parasitics that the block is signed off with.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# slow corner with maximum RC, typical with nominal, fast with minimum
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $::env(HANDOFF_CORNER)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
write_spef $::env(HANDOFF_SPEF)
