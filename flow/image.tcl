# Picture of a stage from its DEF

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(STD_LEF_FILES) $::env(MACRO_LEF_FILES) $::env(BLOCK_LEF_FILES)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
if {![info exists ::env(IMAGE_POWER)] || !$::env(IMAGE_POWER)} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Shape Types/Routing/*" visible false

set width [expr {[info exists ::env(IMAGE_WIDTH)] && $::env(IMAGE_WIDTH) ne "" ? $::env(IMAGE_WIDTH) : 1200}]
set area [expr {[info exists ::env(IMAGE_AREA)] ? $::env(IMAGE_AREA) : ""}]
if {$area eq ""} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
}
save_image -area $area -width $width $::env(IMAGE_FILE)
