# Timing of pennon_hdr at one corner, with the alias_recursion group on its own:
# setup at the slow corner, hold at the fast one. With CHECK_RECURSION=1 a recursion slack
# that is not positive fails the run.
#   CORNER=slow|fast ODB=... [SDC=...] [LIB_DIR=...] [SPEF_DIR=...] [CHECK_RECURSION=1] openroad -exit -no_init scripts/report_timing.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/pennon_hdr_func.sdc"}]
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_name.lib
read_db $::env(ODB)

# Clocks are propagated once the database holds a tree, and parasitics extracted once it holds wires.
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [[[$block findBTerm pix_clk] getNet] getITerms]] <= 8}]
read_sdc $sdc_file
source $platform/setRC.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# A routed database is read with the SPEF that the flow wrote beside it. Extraction in this
# session gave a fraction of that SPEF's wire capacitance, so it only serves when no SPEF exists.
# With SPEF_DIR, the corner's SPEF from sign-off's own extraction is read instead.
set spef [file rootname $::env(ODB)].spef
if {[info exists ::env(SPEF_DIR)]} {
    set spef $::env(SPEF_DIR)/$corner_name.spef
    if {![file readable $spef]} {
        puts "FAIL  cannot read $spef"
        exit 1
    }
}
if {$routed && [file readable $spef]} {
    read_spef $spef
    puts "parasitics from $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "parasitics extracted from the routed wires"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# Cells on a path, for its logic depth
proc path_depth {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && ([llength $cells] == 0 || [lindex $cells end] ne $inst)} {
            lappend cells $inst
        }
    }
    return [expr {[llength $cells] - 1}]
}

proc summary {title delay count args} {
    puts "\n== $title (slack ns, cells, endpoint <- startpoint)"
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -sort_by_slack {*}$args] {
        set path [$path_end path]
        set start [$path start_path]
        puts [format "%8.3f  %3d  %s <- %s" [sta::time_sta_ui [$path_end slack]] [path_depth $path_end] \
            [get_full_name [$path pin]] [expr {$start eq "NULL" ? "?" : [get_full_name [$start pin]]}]]
    }
}

if {$corner eq "slow"} {
    puts "== setup at $corner_name"
    report_wns -max -digits 3
    report_tns -max -digits 3
    summary "worst setup endpoints" max 25
    summary "alias_recursion" max 5 -path_group alias_recursion
    puts "\n== worst setup paths of each clock"
    foreach group {pix_clk cfg_clk} {
        report_checks -path_delay max -path_group $group -group_path_count 2 -fields {fanout} -digits 3
    }
    puts "\n== worst alias_recursion path"
    report_checks -path_delay max -path_group alias_recursion -fields {fanout} -digits 3

    set recursion [find_timing_paths -path_delay max -path_group alias_recursion -group_path_count 1]
    if {[llength $recursion] == 0} {
        puts "FAIL  no alias_recursion path found"
        exit 1
    }
    set recursion_slack [sta::time_sta_ui [[lindex $recursion 0] slack]]
    puts [format "alias_recursion slack %.3f ns" $recursion_slack]
    if {[info exists ::env(CHECK_RECURSION)] && $::env(CHECK_RECURSION) && $recursion_slack <= 0} {
        puts "FAIL  alias_recursion slack is not positive"
        exit 1
    }
} else {
    puts "== hold at $corner_name"
    report_wns -min -digits 3
    report_tns -min -digits 3
    summary "worst hold endpoints" min 15
}
