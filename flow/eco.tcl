# Repair on the routed database with extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc

set ::clock_tree_built 1
foreach sdc $::env(CLOCK_TREE_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Parasitics come from flow/extract.tcl, in a session of its own because extraction drops the
# router's patches from the wires. It extracts as sign-off does, a file for each corner.
proc read_parasitics {stem} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

proc report_eco {label} {
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 950 "$label: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
        hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, slew $slew, capacitance $cap."
}

proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

read_parasitics $::env(OBJECTS_DIR)/$::env(ECO_INPUT)
report_eco "Routed"
set block [ord::get_db_block]
set before [net_signatures $block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed [list [$inst getName] [[$inst getMaster] getName]]
    }
}

# The trunk keeps its wide wires, but loses its non-default rule before any incremental
# routing. With the rule in place the router left trunk nets open where it had rerouted
# part of them (trunk_hub_net in run E, trunk_centre_tap_net in a reroute of run E's
# database), and without it the same reroute kept every net whole.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# Nets that the repair adds or changes lose their extracted parasitics. With placement as the
# estimate behind the SPEF they get wire estimates, where they had none before, and in run F
# the repair's view of setup was 0.53 ns better than sign-off's. The estimate must follow the
# start of incremental routing, or the first new buffer stops with EST-0104.
estimate_parasitics -placement
read_parasitics $::env(OBJECTS_DIR)/$::env(ECO_INPUT)

# Skew on extracted parasitics. The tree was trimmed on placement estimates, which in run E
# put the registers 0.647 ns apart after routing. A leaf net whose earliest register is more
# than ECO_SKEW_TARGET ahead of the latest gets delay buffers in front of its registers, as long
# as its own latest register stays behind the tree's latest.
# The second round only repairs.
if {$::env(ECO_SKEW)} {
    set step_delay 0.1
    set leaves {}
    set latest 0.0
    foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set net [$iterm getNet]
        if {[dict exists $leaves $net]} {
            lassign [dict get $leaves $net] low high pins
            dict set leaves $net [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [concat $pins [list $pin]]]
        } else {
            dict set leaves $net [list $arrival $arrival [list $pin]]
        }
    }
    set earliest [tcl::mathfunc::min {*}[lmap span [dict values $leaves] {lindex $span 0}]]
    utl::info FLW 954 "pix_clk registers from [format %.3f $earliest] to [format %.3f $latest] ns on extracted parasitics."
    set added 0
    dict for {net span} $leaves {
        lassign $span low high pins
        set count [expr {min(int(ceil(($latest - $::env(ECO_SKEW_TARGET) - $low) / $step_delay)),
                             int(($latest - $high) / $step_delay))}]
        if {$count < 1} {
            continue
        }

        # A later clock costs the paths that these registers launch, so their setup slack,
        # less ECO_SKEW_SETUP_RESERVE, bounds the delay. In run F the skew buffers in front of
        # the ratio shadow registers made them the worst start points.
        set launch_slack 1e9
        foreach pin $pins {
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set slack [get_property $output slack_max]
                if {[string is double -strict $slack]} {
                    set launch_slack [expr {min($launch_slack, $slack)}]
                }
            }
        }
        set count [expr {min($count, int(floor(($launch_slack - $::env(ECO_SKEW_SETUP_RESERVE)) / $step_delay)))}]
        if {$count < 1} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $pins] / 1000.0}] [expr {$sum_y / [llength $pins] / 1000.0}]]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
                -buffer_name skew_eco -net_name skew_eco_net]
            [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
            incr added
        }
    }
    utl::info FLW 955 "$added skew buffers added on the routed tree."
}

# The clock tree and the trunk keep their cells and wiring during the repair.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
    }
}

# New buffers drive wires that the repair cannot see until they are routed and extracted, so
# the weakest buffer is left out. In run F a new sg13g2_buf_1 on a configuration net met its
# limits with no wire and reached 1.53 ns of slew once routed.
set_dont_use sg13g2_buf_1

# The last round only resizes for setup, so that no net loses its extracted parasitics on the
# way to sign-off. Run F's second round added a fan-out buffer on the ratio shadow net whose
# estimate came out 0.56 ns better than sign-off's reading.
if {$::env(ECO_SIZE_ONLY)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "sizeup,swap" -verbose
} else {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_eco "Repaired"
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 0
    }
}

# Cells that the repair neither added nor resized stay where they are, so few nets
# lose their wires.
set locked {}
foreach entry $placed {
    lassign $entry name master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [net_signatures $block]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
utl::info FLW 951 "$changed nets changed by the repair lose their wires."
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1

# New wires get diodes with a margin on the ratio, since sign-off found two nets of run E's
# round at 201 and 286 against 200 after a single repair without one.
# repair_antennas reports success even when it finds nothing, so a round ends when no diode
# was added.
for {set round 0} {$round < 3} {incr round} {
    set cells [llength [[ord::get_db_block] getInsts]]
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    if {[llength [[ord::get_db_block] getInsts]] == $cells} {
        break
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 952 "Detailed routing of the repair left $violations violations."
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log]} {
    utl::error FLW 953 "Antenna violations remain after the repair."
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).sdc
