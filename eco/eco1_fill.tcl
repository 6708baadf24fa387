# 1.0's fillers go back wherever the ECO left their place free, under their own names,
# and new fillers close the gaps that remain.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT).odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

set rows [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}

set kept 0
set displaced {}
set file [open $::env(OBJECTS_DIR)/eco1_fillers.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free 1
    if {[dict exists $rows $y]} {
        foreach span [dict get $rows $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    } else {
        lappend displaced $name
    }
}
close $file
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 1121 "$kept fillers of 1.0 kept, [llength $displaced] displaced."

set file [open $::env(REPORTS_DIR)/eco1_displaced.txt w]
puts $file [join [lsort $displaced] "\n"]
close $file

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT).sdc
