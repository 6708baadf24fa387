# Writes what the spare-cell plan and its check read from a database: rows, blockages, halos,
# fences, every cell but the fillers, and the nets on the pins of every spare_* cell.

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc box {b} {
    return "[$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}

puts $out "dbu [$block getDbUnitsPerMicron]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach row [$block getRows] {
    puts $out "row [$row getName] [box [$row getBBox]] [$row getOrient] [[$row getSite] getWidth]"
}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        puts $out "region [$region getName] [$region getRegionType] [box $boundary]"
    }
}
foreach blockage [$block getBlockages] {
    puts $out "blockage [$blockage isSoft] [box [$blockage getBBox]]"
}

# cells
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set halo -
    if {[$inst getHalo] ne "NULL"} {
        set halo [join [box [$inst getHalo]] ,]
    }
    set region -
    if {[$inst getGroup] ne "NULL"} {
        set region [[$inst getGroup] getName]
    }
    puts $out "inst [$inst getName] [$master getName] [$master getType] [box [$inst getBBox]]\
        [$inst getPlacementStatus] [$inst getOrient] $region $halo"
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    }
}

# spare pins and their nets
set nets [dict create]
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] $name"
        if {$net ne "NULL"} {
            dict set nets $name $net
        }
    }
}
dict for {name net} $nets {
    puts $out "net $name [$net getSigType] [llength [$net getBTerms]] [expr {[$net getWire] ne "NULL"}]"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        puts $out "term $name [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName]\
            [[$iterm getMTerm] getIoType]"
    }
}
close $out
