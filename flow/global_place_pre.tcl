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
set held 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(s_axis|m_axis|s_axil)_} $name]} {
        continue
    }
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set index 0
    foreach entry [port_cone [$bterm getNet] $direction $depth] {
        lassign $entry kind inst level
        if {[dict exists $::port_held $inst]} {
            continue
        }
        if {$kind eq "logic" && !($direction eq "output" && $level == $depth)} {
            continue
        }
        set inward [expr {round((10 + 6 * $index) * $um)}]
        if {$pin_x <= [$core xMin]} {
            set x [expr {[$core xMin] + $inward}]
            set y $pin_y
        } elseif {$pin_x >= [$core xMax]} {
            set x [expr {[$core xMax] - $inward - [[$inst getMaster] getWidth]}]
            set y $pin_y
        } else {
            set x $pin_x
            set y [expr {[$core yMin] + $inward}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set ::port_held $inst 1
        incr index
        incr held
    }
}
utl::info FLW 960 "$held port registers and output gates held at their pins for global placement."
