# Floorplan geometry shared by the macro and pin scripts

# The west strip, channel A, channel B and the east strip share the core width that the three SRAM
# columns leave, in proportions of 110, 590, 430 and 64 um. The plan's 400 um channels packed the logic
# to the SRAM edges and overflowed in global routing, while the east strip, planned at 234 um, held only
# the tone output flops. At 160, 520 and 450 (run 030) channel A still overflowed on met2 and met4 in
# the u_sched area and its short nets took detours of up to 250 um, while the west strip held logic
# only beside the ring SRAMs and channel B's logic left its north and south ends free.
proc floorplan_columns {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
  set wide [expr {[[[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] getWidth] / $dbu}]
  set narrow [expr {[[[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8] getWidth] / $dbu}]
  set free [expr {[$core dx] / $dbu - 2 * $wide - $narrow}]
  set parts [list west 110 column_1 0 channel_a 590 column_2 0 channel_b 430 column_3 0 east 64]
  set x [expr {[$core xMin] / $dbu}]
  set columns {}
  foreach {name part} $parts {
    switch $name {
      column_1 - column_2 { set width $wide }
      column_3 { set width $narrow }
      east { set width [expr {[$core xMax] / $dbu - $x}] }
      default { set width [expr {round($free * $part / 1194.0 / $site_width) * $site_width}] }
    }
    dict set columns $name [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  return $columns
}
