# Pictures of a stage's database: cells and SRAMs without the supply grid, and the routing demand (RUDY)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PICTURE_ODB) 2_floorplan.sdc

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set stem $::env(REPORTS_DIR)/[file rootname $::env(PICTURE_ODB)]
if {![info exists ::env(PICTURE_RESOLUTION)]} {
  set ::env(PICTURE_RESOLUTION) 2.0
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $outline -resolution $::env(PICTURE_RESOLUTION) $stem.cells.png

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::set_heatmap RUDY ShowLegend 1
save_image -area $outline -resolution $::env(PICTURE_RESOLUTION) $stem.rudy.png
