# Placement picture of the ECO: the cells that it added are highlighted over the 1.0 layout

read_db $::env(ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false

set file [open $::env(ADDED)]
set names [split [string trim [read $file]] "\n"]
close $file
set block [ord::get_db_block]
foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        gui::highlight_inst $inst 0
    }
}

set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
save_image -resolution 1.5 -area [list 0 0 [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]] $::env(IMAGE)
exit
