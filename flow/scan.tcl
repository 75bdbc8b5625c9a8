# Scan flops in place before placement: each flip-flop is rebuilt as its scan twin under the same name,
# with its scan enable on scan_en. The chains are stitched by location after global placement, so SCD
# stays open until then. OpenDB swaps a master only for one with the same pins, hence the rebuild.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the design has no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regsub {^sky130_fd_sc_hd__(e?)df} [[$inst getMaster] getName] {sky130_fd_sc_hd__s\1df} scan_name]} {
    lappend flops $inst $scan_name
  }
}

foreach {inst scan_name} $flops {
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "Rebuilt [expr {[llength $flops] / 2}] flip-flops as scan flops"
