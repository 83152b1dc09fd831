read_db $::env(IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

# Cells and the lower layers; the supply straps above M4 would hide them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
foreach layer {M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -width 800 -area $area $::env(IMAGE_PNG)
exit
