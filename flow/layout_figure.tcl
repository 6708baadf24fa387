# Routed layout picture: cells, SRAMs and the signal wires on Metal2 to Metal5

read_db $::env(ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

set die [[ord::get_db_block] getDieArea]
set um [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 1.5 -area [list 0 0 [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]] $::env(IMAGE)
exit
