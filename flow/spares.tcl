# Spare clusters of the plan on the repaired routed database, each cell put in the free row space
# nearest its cluster's centre, with its inputs on the cluster's tie cells. Fillers give way, no
# placed cell moves, and only the new tie nets are routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARES_INPUT).odb 5_1_grt.sdc
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(SPARE_PLAN)]
set plan [json::json2dict [read $file]]
close $file

# rows by their lower edge
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}

# what a spare may not overlap, by row: every cell but the fillers, blockages and macro halos
set taken [dict create]
set fillers [dict create]
proc take {x0 y0 x1 y1} {
    global rows taken
    dict for {y row} $rows {
        if {$y < $y1 && [lindex $row 2] > $y0} {
            dict lappend taken $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict lappend fillers [$box yMin] $inst
    } elseif {[[$inst getMaster] isBlock]} {
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        } else {
            take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
        }
    } else {
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The recursion's fence takes spares whose cluster centre lies in it, as members of its group.
set fences {}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        lappend fences [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax] \
            [$block findGroup [$region getName]]]
    }
}
proc fence_of {x y} {
    global fences
    foreach fence $fences {
        lassign $fence x0 y0 x1 y1 group
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $fence
        }
    }
    return ""
}

# A cell may sit at x in row y if it overlaps nothing taken, and lies wholly inside its
# cluster's fence, or wholly outside every fence.
proc fits {x y width fence} {
    global rows taken fences
    lassign [dict get $rows $y] row_x0 row_x1 row_y1
    if {$x < $row_x0 || $x + $width > $row_x1} {
        return 0
    }
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                return 0
            }
        }
    }
    foreach other $fences {
        lassign $other x0 y0 x1 y1
        set overlaps [expr {$x < $x1 && $x + $width > $x0 && $y < $y1 && $row_y1 > $y0}]
        set within [expr {$x >= $x0 && $x + $width <= $x1 && $y >= $y0 && $row_y1 <= $y1}]
        if {$other eq $fence ? !$within : $overlaps} {
            return 0
        }
    }
    return 1
}

# The free place nearest the centre: in each row within the search window, the site-aligned
# positions next to the centre and next to the edges of the cells taken there. The window
# widens to 80 um.
proc nearest_place {cx cy width fence} {
    global dbu
    foreach reach {20 40 80} {
        set window [expr {$reach * $dbu}]
        set place [search_place $cx $cy $width $fence $window]
        if {$place ne "" && [lindex $place 3] <= $window} {
            return [lrange $place 0 2]
        }
    }
    return ""
}

proc search_place {cx cy width fence window} {
    global rows taken
    set best ""
    set best_distance 1e18
    dict for {y row} $rows {
        lassign $row row_x0 row_x1 row_y1 orient site
        set dy [expr {($y + $row_y1) / 2.0 - $cy}]
        if {abs($dy) > $window} {
            continue
        }
        set starts [list [expr {$cx - $width / 2}]]
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span x0 x1
                if {$x1 > $cx - $window && $x0 < $cx + $window} {
                    lappend starts $x1 [expr {$x0 - $width}]
                }
            }
        }
        foreach start $starts {
            set x [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site))) * $site}]
            if {![fits $x $y $width $fence]} {
                set x [expr {$row_x0 + int(floor(($start - $row_x0) / double($site))) * $site}]
                if {![fits $x $y $width $fence]} {
                    continue
                }
            }
            set distance [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
            if {$distance < $best_distance} {
                set best [list $x $y $orient $distance]
                set best_distance $distance
            }
        }
    }
    return $best
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# Each cluster's flops are placed first, since they need the longest free spans (16.8 um).
# Placed in the plan's order, behind the gates, they landed up to 65 um from their centre.
# The other cells follow in the plan's order, so that each tie lands next to the inputs it holds.
set spares {}
set removed_fillers 0
foreach cluster [dict get $plan clusters] {
    set cx [expr {round([dict get $cluster x_um] * $dbu)}]
    set cy [expr {round([dict get $cluster y_um] * $dbu)}]
    set fence [fence_of $cx $cy]
    set flops {}
    set others {}
    foreach cell [dict get $cluster cells] {
        if {[[$db findMaster [dict get $cell master]] isSequential]} {
            lappend flops $cell
        } else {
            lappend others $cell
        }
    }
    foreach cell [concat $flops $others] {
        set name [dict get $cell name]
        set master [$db findMaster [dict get $cell master]]
        if {$master eq "NULL"} {
            utl::error FLW 1201 "No master [dict get $cell master] for $name."
        }
        set width [$master getWidth]
        set place [nearest_place $cx $cy $width $fence]
        if {$place eq ""} {
            utl::error FLW 1202 "No free place for $name within 80 um of its cluster's centre."
        }
        lassign $place x y orient
        dict lappend taken $y [list $x [expr {$x + $width}]]

        # fillers under the new cell give way
        set kept {}
        foreach filler [dict get $fillers $y] {
            set box [$filler getBBox]
            if {[$box xMin] < $x + $width && [$box xMax] > $x} {
                odb::dbInst_destroy $filler
                incr removed_fillers
            } else {
                lappend kept $filler
            }
        }
        dict set fillers $y $kept

        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$fence ne ""} {
            [lindex $fence 4] addInst $inst
        }
        lappend spares [list $inst $cell]
    }
}

# tie nets, then the spare inputs on them
foreach entry $spares {
    lassign $entry inst cell
    # A net named as its tie cell reads in SPEF as that cell's pins.
    if {[dict exists $cell output]} {
        set net [odb::dbNet_create $block [$inst getName]_net]
        [$inst findITerm [dict get $cell output]] connect $net
    }
}
foreach entry $spares {
    lassign $entry inst cell
    dict for {pin tie} [dict get $cell pins] {
        [$inst findITerm $pin] connect [$block findNet ${tie}_net]
    }
}
set spares [lmap entry $spares {lindex $entry 0}]
global_connect

# Spares and tie nets are marked dont_touch, so that no later repair takes them, once all
# connections are made (a dont_touch cell refuses new ones).
foreach inst $spares {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
utl::info FLW 1203 "[llength $spares] spare and tie cells placed in [llength [dict get $plan clusters]] clusters;\
    $removed_fillers fillers gave way."
check_placement -verbose

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(SPARES_OUTPUT)_drc.rpt -verbose 1

orfs_write_db $::env(RESULTS_DIR)/$::env(SPARES_OUTPUT)_routed.odb

# A neighbour that the router takes off a spare's pins can break an antenna rule on its new
# route (out_data[16] on Metal3 in run O5). A diode would change a placed net, so such a net gets
# jumpers where the global router finds room, loses its wires and is routed again.
for {set round 0} {$round < 3} {incr round} {
    set report $::env(REPORTS_DIR)/$::env(SPARES_OUTPUT)_antennas_$round.log
    if {![check_antennas -report_file $report]} {
        break
    }
    set file [open $report]
    set nets [regexp -all -inline -line {^Net: (\S+)} [read $file]]
    close $file
    set cells [llength [$block getInsts]]
    repair_antennas -jumper_only
    if {[llength [$block getInsts]] != $cells} {
        utl::error FLW 1206 "Antenna repair added cells."
    }
    foreach {line name} $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            utl::error FLW 1207 "Net $name of the antenna report is not in the design."
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        utl::info FLW 1208 "Antenna round $round: $name routed again."
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(SPARES_OUTPUT)_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 1204 "Detailed routing of the tie nets left $violations violations."
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(SPARES_OUTPUT)_antennas.log]} {
    utl::error FLW 1205 "Antenna violations after the spares."
}

# Gaps that a removed filler leaves beside a spare are filled again.
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(SPARES_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(SPARES_OUTPUT).sdc
