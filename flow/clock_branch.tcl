# The divider flops and their bypass muxes go into a small box under the clk_core pin, at the north end
# of channel A, so that the divider branch of the clock stays short. A placement fence of that size made
# the global placer diverge (GPL-0304), so the cells are moved there after global placement and the
# detailed placer legalizes them. The box starts a little below the core edge, which leaves the rows
# next to the pin to the clock buffers that the tree puts there.
source [file join $::env(RXFE_ROOT) flow plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [dict get [floorplan_columns] channel_a] channel_west channel_east
set middle [expr {round(($channel_west + $channel_east) / 2.0 * $dbu)}]
set half_width [expr {round($::env(CLOCK_BRANCH_WIDTH) / 2.0 * $dbu)}]
set top [expr {[$core yMax] - round($::env(CLOCK_BRANCH_OFFSET) * $dbu)}]
set bottom [expr {$top - round($::env(CLOCK_BRANCH_HEIGHT) * $dbu)}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set y [expr {[$core yMin] + (($bottom + $top) / 2 - [$core yMin]) / $row_height * $row_height}]
set x [expr {[$core xMin] + ($middle - $half_width - [$core xMin]) / $site_width * $site_width}]

set members 0
foreach inst [$block getInsts] {
  if {[string match u_clkgen.divide_* [$inst getName]] || [string match u_clkgen.u_mux_\[hq\].* [$inst getName]]} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth] + 4 * $site_width}]
    incr members
  }
}
if {$members != 4} {
  error "the clock branch found $members of the 2 divider flops and 2 bypass muxes"
}
