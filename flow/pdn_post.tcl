# After the grid: the ring becomes the supply pins on all four sides, then legal SRAMs, connected supplies,
# and every path still constrained
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin [$block findBTerm $name]
  if {$pin eq "NULL"} {
    set pin [odb::dbBTerm_create $net $name]
  }
  $pin setSigType [$net getSigType]
  $pin setIoType INOUT
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
        set shape [odb::dbBPin_create $pin]
        odb::dbBox_create $shape [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $shape setPlacementStatus FIRM
      }
    }
  }
}

source [file join $::env(RXFE_ROOT) flow checks.tcl]
check_macros
check_supplies
check_timing_setup $::env(REPORTS_DIR)/2_check_setup.rpt
