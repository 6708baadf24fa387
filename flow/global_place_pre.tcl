# Port registers held at their pins during global placement

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells from a port net up to its first registers, at most depth cells deep. Inputs are
# followed to their loads and outputs to their drivers.
proc port_cone {net direction depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {($direction eq "input" && ![$iterm isInputSignal]) || ($direction eq "output" && ![$iterm isOutputSignal])} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            lappend found [list register $inst]
            continue
        }
        lappend found [list logic $inst $depth]
        if {$depth == 0} {
            continue
        }
        foreach next [$inst getITerms] {
            if {[$next getNet] eq "NULL" || [$next getSigType] in {POWER GROUND}
                || [$next isInputSignal] == ($direction eq "input")} {
                continue
            }
            set found [concat $found [port_cone [$next getNet] $direction [expr {$depth - 1}]]]
        }
    }
    return $found
}

# Each group's registers (and the gate that drives each output pin) go next to their pins and
# stay fixed while the rest is placed around them. The egress registers otherwise landed south
# of the chroma macro, and their nets to the east pins detoured round it.
set depth $::env(PORT_REGISTER_DEPTH)
set ::port_held {}
set edges {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(s_axis|m_axis|s_axil)_} $name]} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set edge [expr {$pin_x <= [$core xMin] ? "west" : ($pin_x >= [$core xMax] ? "east" : "south")}]
    set along [expr {$edge eq "south" ? $pin_x : $pin_y}]
    foreach entry [port_cone [$bterm getNet] $direction $depth] {
        lassign $entry kind inst level
        if {[dict exists $::port_held $inst]} {
            continue
        }
        if {$kind eq "logic" && !($direction eq "output" && $level == $depth)} {
            continue
        }
        # output gates nearest the edge, registers behind them
        set rank [expr {$kind eq "logic" ? 0 : 1}]
        dict lappend edges $edge [list $rank $along $inst]
        dict set ::port_held $inst 1
    }
}

# Cells go into lines along the edge, output gates first and registers behind them. Each
# cell stands as near its own pin as the line allows, with twice its width of room on the
# south edge and one row each on the east and west edges, so that they stand at about half
# density and detailed placement moves them little. A line ends where the group's pins end
# on the east and west edges, and on the south edge where a cell would stand more than
# 60 um from its pin, so that the cells stay level with their pins.
set row [expr {round(3.78 * $um)}]
set inset [expr {round(5 * $um)}]
dict for {edge cells} $edges {
    set low [tcl::mathfunc::min {*}[lmap cell $cells {lindex $cell 1}]]
    set high [tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 1}]]
    set slack [expr {4 * $row}]
    set offset $inset
    set lines 0
    foreach rank {0 1} {
        set ranked [lsort -integer -index 1 [lsearch -all -inline -index 0 $cells $rank]]
        if {![llength $ranked]} {
            continue
        }
        set widest [tcl::mathfunc::max {*}[lmap cell $ranked {[[lindex $cell 2] getMaster] getWidth}]]
        set depth [expr {$edge eq "south" ? 2 * $row : 2 * $widest}]

        # On the east and west edges the cells are dealt in turn to just enough lines, so that
        # each line spreads over the pins even where the pin placer packed them tightly, and a
        # line that would run past the pins' end is pushed back towards its start.
        if {$edge ne "south"} {
            set count [expr {int(ceil([llength $ranked] * $row / double($high - $low + 2 * $slack)))}]
            for {set line 0} {$line < $count} {incr line} {
                set members {}
                for {set index $line} {$index < [llength $ranked]} {incr index $count} {
                    lappend members [lindex $ranked $index]
                }
                set positions {}
                set cursor [expr {$low - $slack}]
                foreach cell $members {
                    set position [expr {max($cursor, [lindex $cell 1] - $row / 2)}]
                    lappend positions $position
                    set cursor [expr {$position + $row}]
                }
                set ceiling [expr {$high + $slack}]
                for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
                    set position [expr {min([lindex $positions $index], $ceiling - $row)}]
                    lset positions $index $position
                    set ceiling $position
                }
                foreach cell $members position $positions {
                    set inst [lindex $cell 2]
                    set width [[$inst getMaster] getWidth]
                    if {$edge eq "east"} {
                        $inst setLocation [expr {[$core xMax] - $offset - $width}] $position
                    } else {
                        $inst setLocation [expr {[$core xMin] + $offset}] $position
                    }
                    $inst setPlacementStatus FIRM
                }
                set offset [expr {$offset + $depth}]
                incr lines
            }
            continue
        }

        set cursor [expr {$low - $slack}]
        incr lines
        foreach cell $ranked {
            lassign $cell rank along inst
            set width [[$inst getMaster] getWidth]
            set size [expr {$edge eq "south" ? 2 * $width : $row}]
            set position [expr {max($cursor, $along - $size / 2)}]
            set limit [expr {$edge eq "south" ? [$core xMax] - $inset : $high + $slack}]
            if {$position + $size > $limit || ($edge eq "south" && $position - $along > $slack * 4)} {
                set offset [expr {$offset + $depth}]
                set cursor [expr {$low - $slack}]
                set position [expr {max($cursor, $along - $size / 2)}]
                incr lines
            }
            switch $edge {
                west { $inst setLocation [expr {[$core xMin] + $offset}] $position }
                east { $inst setLocation [expr {[$core xMax] - $offset - $width}] $position }
                south { $inst setLocation $position [expr {[$core yMin] + $offset}] }
            }
            $inst setPlacementStatus FIRM
            set cursor [expr {$position + $size}]
        }
        set offset [expr {$offset + $depth}]
    }
    utl::info FLW 960 "[llength $cells] port cells held at the $edge pins in $lines lines."
}
