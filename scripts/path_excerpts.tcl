# Worst path of one check in one mode at one corner, for the run records
#   MODE=func|shift CORNER=slow|fast CHECK=max|min [GROUP=...] ODB=... LIB_DIR=... SPEF_DIR=... openroad -exit -no_init scripts/path_excerpts.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_name.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/pennon_hdr_$::env(MODE).sdc
set spef $::env(SPEF_DIR)/$corner_name.spef
if {![file readable $spef]} {
    puts "FAIL  cannot read $spef"
    exit 1
}
read_spef $spef

set group {}
if {[info exists ::env(GROUP)] && $::env(GROUP) ne ""} {
    set group [list -path_group $::env(GROUP)]
}
set paths [find_timing_paths -path_delay $::env(CHECK) -group_path_count 1 {*}$group]
if {[llength $paths] == 0} {
    puts "FAIL  no path found"
    exit 1
}
puts "Written by scripts/path_excerpts.tcl (make timing-excerpts): $::env(MODE) mode, $corner_name, [expr {$::env(CHECK) eq "max" ? "setup" : "hold"}], SPEF of sign-off's extraction"

# report_checks gives the worst path of each group, sorted, and the first is kept
sta::redirect_string_begin
report_checks -path_delay $::env(CHECK) {*}$group -sort_by_slack -fields {slew cap fanout} -digits 3
set report [sta::redirect_string_end]
set first [string first "Startpoint:" $report]
set second [string first "Startpoint:" $report [expr {$first + 1}]]
if {$first < 0} {
    puts "FAIL  no path in the report"
    exit 1
}
puts [string trimright [string range $report $first [expr {$second < 0 ? "end" : $second - 1}]]]
