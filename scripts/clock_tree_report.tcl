# Clock insertion and skew of pennon_hdr at one corner, held to the limits
#   CORNER=slow|fast ODB=... LIB_DIR=... [SDC=...] [SPEF=... | SPEF_DIR=...] [MAX_INSERTION_NS=2.7] [MAX_SKEW_NS=0.6]
#   openroad -exit -no_init scripts/clock_tree_report.tcl

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/pennon_hdr_func.sdc"}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION_NS)] ? $::env(MAX_INSERTION_NS) : 2.7}]
set max_skew [expr {[info exists ::env(MAX_SKEW_NS)] ? $::env(MAX_SKEW_NS) : 0.6}]
if {![dict exists {slow 1 fast 1} $corner]} {
    fail "unknown corner '$corner'"
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# design and constraints
foreach file [list $platform/lib/sg13g2_stdcell_$cell_corner.lib \
                  $::env(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib $::env(ODB) $sdc_file] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $::env(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib
if {[catch {read_db $::env(ODB)} message]} {
    fail "cannot read $::env(ODB): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
    fail "cannot read $sdc_file: $message"
}

# A clock port that still drives more than the library's fan-out limit has no tree below it.
set block [ord::get_db_block]
foreach port {pix_clk cfg_clk} {
    set sinks [llength [[[$block findBTerm $port] getNet] getITerms]]
    if {$sinks > 8} {
        fail "$port drives $sinks pins directly, so no clock tree has been built"
    }
}

# parasitics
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
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $::env(ODB)].spef"}]
if {[info exists ::env(SPEF_DIR)]} {
    set spef $::env(SPEF_DIR)/$cell_corner.spef
    if {![file readable $spef]} {
        fail "cannot read $spef"
    }
}
if {$routed && [file readable $spef]} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics "extracted"
} else {
    # as the flow builds the tree, with clock wires at Metal4's resistance
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Clock arrival, late and rising, at each pin. It counts from the ideal edge at the port,
# so the SDC's driving cell ahead of the port is included.
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} {
            fail "no clock arrives at [get_full_name $pin]"
        }
        lappend values [list $value [get_full_name $pin]]
    }
    return [lsort -real -index 0 $values]
}

proc mean {values} {
    set sum 0.0
    foreach entry $values {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    return [expr {$sum / [llength $values]}]
}

puts "== clock tree at $cell_corner, $parasitics, limits $max_insertion ns insertion and $max_skew ns skew"
set problems 0

# pix_clk registers
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set flop_pins {}
foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
        lappend flop_pins $pin
    }
}
set flops [arrivals $flop_pins]
if {[llength $flops] == 0} {
    fail "no pix_clk register found"
}
lassign [lindex $flops 0] earliest earliest_pin
lassign [lindex $flops end] latest latest_pin
set flop_mean [mean $flops]
set skew [expr {$latest - $earliest}]
puts [format "pix_clk registers  %5d  insertion %.3f to %.3f ns, mean %.3f" [llength $flops] $earliest $latest $flop_mean]
puts [format "    earliest %s" $earliest_pin]
puts [format "    latest   %s" $latest_pin]
puts [format "pix_clk skew              %.3f ns" $skew]
if {$latest > $max_insertion} {
    puts [format "FAIL  pix_clk insertion %.3f ns over %.3f ns at %s" $latest $max_insertion $latest_pin]
    incr problems
}
if {$skew > $max_skew} {
    puts [format "FAIL  pix_clk skew %.3f ns over %.3f ns" $skew $max_skew]
    incr problems
}

# SRAM clock pins, against the mean of the registers
set srams [get_cells -filter "ref_name == $sram_master"]
if {[llength $srams] != 6} {
    fail "[llength $srams] SRAMs found, 6 expected"
}
set sram_pins {}
foreach sram $srams {
    lappend sram_pins [get_pins [get_full_name $sram]/A_CLK]
}
foreach entry [arrivals $sram_pins] {
    lassign $entry value pin
    puts [format "SRAM %-32s insertion %.3f ns, %+.3f ns from the registers' mean" $pin $value [expr {$value - $flop_mean}]]
    if {$value > $max_insertion} {
        puts [format "FAIL  %s insertion %.3f ns over %.3f ns" $pin $value $max_insertion]
        incr problems
    }
}

# cfg_clk, for reference
set cfg_flops [arrivals [all_registers -clock cfg_clk -edge_triggered -clock_pins]]
if {[llength $cfg_flops]} {
    puts [format "cfg_clk registers  %5d  insertion %.3f to %.3f ns, mean %.3f" [llength $cfg_flops] \
        [lindex $cfg_flops 0 0] [lindex $cfg_flops end 0] [mean $cfg_flops]]
}

puts "clock_tree_report: $corner, $problems problems"
exit [expr {$problems > 0}]
