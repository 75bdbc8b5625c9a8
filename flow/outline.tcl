# Die and core outline from the synthesized area, for the floorplan's utilization and aspect ratio
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Flip-flops count at the area of the scan flops that replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set scan [$db findMaster [regsub {^sky130_fd_sc_hd__(e?)df} [$master getName] {sky130_fd_sc_hd__s\1df}]]
  if {$scan ne "NULL" && $scan ne $master} {
    set master $scan
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Taps take a fixed share of every row outside the macros.
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2.0 * $::env(TAP_DISTANCE))}]

# utilization = (cells + macros + taps) / core, with taps = tap_share * (core - macros)
set utilization $::env(FLOORPLAN_UTILIZATION)
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# The die has the aspect ratio; the core sits inside it by the margin that holds the supply ring.
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_height [expr {(-2.0 * ($aspect - 1.0) * $margin
  + sqrt(4.0 * ($aspect - 1.0) ** 2 * $margin ** 2 + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Margins are whole sites and rows, so that rows and cells fall on the routing tracks.
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set rows [expr {round($core_height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]

# From RTL freeze on the die is fixed, and the outline that the synthesized area would give is only
# reported beside it.
set sized_die [format "%.2f x %.2f um" $die_width $die_height]
if {[info exists ::env(FLOORPLAN_DIE)]} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  set rows [expr {int(($die_height - 2 * $margin_y) / $row_height + 1e-6)}]
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$die_width - 2 * $margin_x}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/2_outline.txt w]
puts $report [format "cells with scan flops  %10.0f um2" $cell_area]
puts $report [format "macros                 %10.0f um2" $macro_area]
puts $report [format "taps, share of rows    %10.4f" $tap_share]
puts $report [format "core                   %10.0f um2 (%.2f x %.2f um, %d rows)" [expr {$core_width * $core_height}] $core_width $core_height $rows]
puts $report [format "die                    %10.2f x %.2f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report "die from the area       $sized_die"
puts $report [format "utilization            %10.4f" [expr {($cell_area + $macro_area + $tap_share * ($core_width * $core_height - $macro_area)) / ($core_width * $core_height)}]]
close $report
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
