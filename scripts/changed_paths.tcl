# Worst setup and hold slack at the endpoints of a change, in one mode at one corner, and the worst
# path of each check among them
#   MODE=func|shift CORNER=slow|typ|fast ODB=... LIB_DIR=... SPEF=... ENDPOINTS=file openroad -exit -no_init scripts/changed_paths.tcl
# ENDPOINTS lists pin patterns, one a line. A pattern that matches no pin, or a pin with no path,
# is reported as such, since a database before the change may lack it.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set corner_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
read_liberty $::env(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_name.lib
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/pennon_hdr_$::env(MODE).sdc
if {![file readable $::env(SPEF)]} {
    puts "FAIL  cannot read $::env(SPEF)"
    exit 1
}
read_spef $::env(SPEF)
puts "Written by scripts/changed_paths.tcl (make changed-paths): $::env(MODE) mode, $corner_name, $::env(ODB), $::env(SPEF)"

proc worst {pins check} {
    set paths [find_timing_paths -to $pins -path_delay $check -group_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]]
}

set file [open $::env(ENDPOINTS)]
set all {}
set count 0
set least [dict create max "-" min "-"]
foreach line [split [read $file] "\n"] {
    set pattern [string trim [lindex [split $line "#"] 0]]
    if {$pattern eq ""} {
        continue
    }
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        puts [format "%-56s %9s %9s" $pattern "no pin" ""]
        continue
    }
    foreach pin $pins {
        lappend all $pin
        incr count
        set slacks {}
        foreach check {max min} {
            set slack [worst $pin $check]
            if {$slack ne "-" && ([dict get $least $check] eq "-" || $slack < [dict get $least $check])} {
                dict set least $check $slack
            }
            lappend slacks $slack
        }
        puts [format "%-56s %9s %9s" [get_full_name $pin] {*}$slacks]
    }
}
close $file
if {$count == 0} {
    puts "FAIL  no endpoint matched"
    exit 1
}
puts [format "%-56s %9s %9s" "worst of $count endpoints" [dict get $least max] [dict get $least min]]

foreach check {max min} {
    sta::redirect_string_begin
    report_checks -to $all -path_delay $check -group_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3
    set report [sta::redirect_string_end]
    set first [string first "Startpoint:" $report]
    if {$first >= 0} {
        puts "\n[expr {$check eq "max" ? "setup" : "hold"}]: [string trim [string range $report $first end]]"
    }
}
