# Netlist, abstract, pin table and parasitics of the final database, for the hand-off views
set work $::env(VIEWS_DIR)/work
read_db $::env(ODB)
set block [ord::get_db_block]

# netlist without fill and other cells that have no signal pin
foreach inst [$block getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set physical {}
dict for {name master} $used {
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
    }
}
puts "cells left out of the netlist: $physical"
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/pennon_hdr.v

# The abstract and the pin table are written before extraction, which drops the router's patches.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set pins [open $work/pins.tsv w]
puts $pins [join {port direction use layer x0 y0 x1 y1 die_x die_y} \t]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set row [list [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
                [[$box getTechLayer] getName]]
            foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$die xMax] [$die yMax]] {
                lappend row [format %.3f [expr {double($value) / $units}]]
            }
            puts $pins [join $row \t]
        }
    }
}
close $pins

# Extraction as sign-off runs it: the kit's rules, and each cut layer's resistance from the
# kit's technology LEF. The database holds the flow's via values from setRC.tcl, a tenth of the kit's.
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set source [open $tech_lef]
set layer ""
set cuts 0
while {[gets $source line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "cut layer $layer: $ohms ohm"
        incr cuts
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $source
if {$cuts != 7} {
    error "found $cuts cut resistances in $tech_lef, expected 7 (Cont, Via1 to Via4, TopVia1, TopVia2)"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
write_spef $work/nominal.spef
