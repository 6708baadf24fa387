# Layout picture with some cells highlighted: those named in HIGHLIGHT_FILE, one to a line,
# or those matching HIGHLIGHT_PATTERN, and the wires of the nets named in HIGHLIGHT_NETS

read_db $::env(ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Metal2" visible false
gui::set_display_controls "Layers/Metal3" visible false
gui::set_display_controls "Layers/Metal4" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false

set block [ord::get_db_block]
if {[info exists ::env(HIGHLIGHT_FILE)]} {
    set file [open $::env(HIGHLIGHT_FILE)]
    set names [split [string trim [read $file]] "\n"]
    close $file
} else {
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $::env(HIGHLIGHT_PATTERN) [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
}
set count 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "highlight: no cell $name"
        exit 1
    }
    gui::highlight_inst $name 0
    incr count
}
puts "highlight: $count cells"

if {[info exists ::env(HIGHLIGHT_NETS)]} {
    set file [open $::env(HIGHLIGHT_NETS)]
    set nets 0
    foreach name [split [string trim [read $file]] "\n"] {
        if {[$block findNet $name] eq "NULL"} {
            puts "highlight: no net $name"
            exit 1
        }
        gui::highlight_net $name 1
        incr nets
    }
    close $file
    puts "highlight: $nets nets"
}

set die [$block getDieArea]
set um [$block getDbUnitsPerMicron]
save_image -resolution 1.5 -area [list 0 0 [expr {[$die xMax] / $um}] [expr {[$die yMax] / $um}]] $::env(IMAGE)
exit
