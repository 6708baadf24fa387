# Nets that the repair's detailed routing left open are routed again from scratch

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REROUTE_INPUT).odb 5_1_grt.sdc

set block [ord::get_db_block]
set file [open $::env(OBJECTS_DIR)/$::env(REROUTE_INPUT)_opens.txt]
set names [split [string trim [read $file]] "\n"]
close $file
if {[llength $names] == 0} {
    utl::error FLW 975 "No open nets are listed for $::env(REROUTE_INPUT)."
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
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 976 "Open net $name is not in the design."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 977 "[llength $names] open nets lose their wires: $names"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/$::env(REROUTE_OUTPUT)_drc.rpt -verbose 1
# repair_antennas reports success even when it finds nothing, so a round ends when no diode
# was added.
for {set round 0} {$round < 3} {incr round} {
    set cells [llength [[ord::get_db_block] getInsts]]
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    if {[llength [[ord::get_db_block] getInsts]] == $cells} {
        break
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(REROUTE_OUTPUT)_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 978 "Detailed routing of the open nets left $violations violations."
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(REROUTE_OUTPUT)_antennas.log]} {
    utl::error FLW 979 "Antenna violations remain after routing the open nets."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(REROUTE_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(REROUTE_OUTPUT).sdc
