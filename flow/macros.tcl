# SRAM placement: three columns of stacked SRAMs, with the logic in the channels between them
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / $dbu}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set columns [floorplan_columns]

# Each port of an SRAM has its control pins on one side edge (port 0 west, port 1 east in R0).
# The rings are written from the west strip and read from channel A, so they stay in R0.
# Both ports of the taps and state SRAMs serve channel A, so MY turns port 0 to it.
# The symbol buffers are written from channel A and read from channel B, and the FFT banks serve channel B.
set plan {
  u_ring0 column_1 R0
  u_ring1 column_1 R0
  u_taps  column_1 MY
  u_state column_1 MY
  u_sym0  column_2 R0
  u_sym1  column_2 R0
  u_sym2  column_2 R0
  u_sym3  column_2 R0
  u_bank0 column_3 R0
  u_bank1 column_3 R0
}

# SRAMs by their wrapper instance
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [lindex [split [$inst getName] .] 0] $inst
  }
}
set planned {}
foreach {name column orientation} $plan {
  lappend planned $name
}
if {[lsort [dict keys $srams]] ne [lsort $planned]} {
  error "SRAMs [lsort [dict keys $srams]] differ from the floorplan's [lsort $planned]"
}

# Stacks start 60 um below the core's top edge, because the top SRAM has pins on its north edge.
# Stacked SRAMs are 100 um apart, since every SRAM has pins on both horizontal edges.
# The FFT banks sit at mid height.
set top_channel $::env(MACRO_TOP_CHANNEL)
set stack_channel $::env(MACRO_STACK_CHANNEL)
set bank_height [expr {[[[dict get $srams u_bank0] getMaster] getHeight] / $dbu}]
dict set tops column_1 [expr {$core_top - $top_channel}]
dict set tops column_2 [expr {$core_top - $top_channel}]
dict set tops column_3 [expr {$core_middle + $bank_height + $stack_channel / 2.0}]

foreach {name column orientation} $plan {
  set inst [dict get $srams $name]
  set height [expr {[[$inst getMaster] getHeight] / $dbu}]
  set top [dict get $tops $column]

  # A top edge 0.8 um above a multiple of 6.9 um routes cleanly on sky130hd.
  set top [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
  set x [lindex [dict get $columns $column] 0]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set tops $column [expr {$y - $stack_channel}]
}

# The placer packs the channels between stacked SRAMs with logic, and routing then overflows where they
# open into channels A and B. Soft blockages keep global placement out of them, so they carry the SRAMs'
# pin wires, and legalization may still put buffers there.
set stacks {}
foreach {name column orientation} $plan {
  dict lappend stacks $column [dict get $srams $name]
}
dict for {column stack} $stacks {
  foreach upper [lrange $stack 0 end-1] lower [lrange $stack 1 end] {
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    set blockage [odb::dbBlockage_create $block [$top xMin] [$bottom yMax] [$top xMax] [$top yMin]]
    $blockage setSoft
  }
}

# The band under column 1 is kept free of logic as well. Global placement filled it with gates of the
# symbol sync unit, whose nets then crossed u_state on met4 and overflowed there.
if {$::env(MACRO_SOUTH_BAND_FREE)} {
  set lowest [lindex [dict get $stacks column_1] end]
  set box [$lowest getBBox]
  set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$box xMax] [$box yMin]]
  $blockage setSoft
}

# Routing halo on met1 and met2. The SRAMs' obstructions on those layers stop 0.62 um inside their edges,
# where their layout has metal, and the router's wires in that strip shorted to it.
set tech [ord::get_db_tech]
set halo [expr {round($::env(MACRO_ROUTING_HALO) * $dbu)}]
foreach inst [dict values $srams] {
  set box [$inst getBBox]
  foreach layer {met1 met2} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

source [file join [file dirname [info script]] checks.tcl]
puts "Placed [check_macros] SRAMs"
