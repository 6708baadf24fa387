# Parasitics of a routed database as sign-off extracts them, and a check that every loaded net
# is routed to all of its pins

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc

# Sign-off sets these cut resistances before it extracts, and scales capacitance by 1.12 for
# the slow corner (max RC) and by 0.88 for the fast one (min RC).
dict for {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set stem $::env(OBJECTS_DIR)/[file rootname $::env(EXTRACT_ODB)]
write_spef $stem.spef
foreach {corner factor} {slow 1.12 fast 0.88} {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $factor PF/" $stem.spef > ${stem}_$corner.spef
}

# A driver whose net has loads but no parasitics, or parasitics that miss some of its pins,
# sits on an unrouted or open net.
read_spef $stem.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set opens {}
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set section partial
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
        set net ""
        foreach pattern [list $pin [string map {[ \\[ ] \\]} $pin]] {
            if {[string first / $pin] >= 0} {
                set found [get_pins -quiet $pattern]
                if {[llength $found] == 1} {
                    set net [[sta::sta_to_db_pin $found] getNet]
                    break
                }
            } else {
                set found [get_ports -quiet $pattern]
                if {[llength $found] == 1} {
                    set net [[sta::sta_to_db_port $found] getNet]
                    break
                }
            }
        }
        if {$net eq ""} {
            utl::error FLW 974 "Driver $pin of the annotation report is not in the design."
        }
        if {$net eq "NULL"} {
            continue
        }
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$section eq "partial" || $loads > 0} {
            lappend opens [$net getName]
        }
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        continue
    } elseif {$line ne ""} {
        utl::error FLW 970 "Unexpected line in the annotation report: $line"
    }
}
if {$section eq ""} {
    utl::error FLW 971 "The annotation report has no section."
}
set file [open ${stem}_opens.txt w]
puts $file [join [lsort -unique $opens] "\n"]
close $file
if {[llength $opens]} {
    utl::error FLW 972 "[llength [lsort -unique $opens]] loaded nets are open or unrouted: [lrange [lsort -unique $opens] 0 9]"
}
utl::info FLW 973 "Every loaded net is routed to all of its pins."
