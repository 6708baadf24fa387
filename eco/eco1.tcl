# ECO 1 on 1.0's final database: the gate-level patch of release 1.1 (eco/eco1_patch.sv, mapped
# by eco/eco1_patch.ys and listed by eco/eco1_patch.py), placed next to what it connects to, with
# only the nets that it touches routed again. Repair and extraction follow as in 1.0's repair
# rounds.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_INPUT).odb 5_1_grt.sdc
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(ECO1_PATCH)]
set patch [json::json2dict [read $file]]
close $file

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

set created [dict create]
proc new_cell {master_name name x y} {
    global created
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 1101 "No master $master_name for $name."
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    dict set created $inst 1
    return $inst
}

proc new_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_diode {inst} {
    string match sg13g2_antenna* [[$inst getMaster] getName]
}

# loads of a net, antenna diodes left out
proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            lappend result $iterm
        }
    }
    return $result
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Nets whose pins change lose their wires at the end, as in flow/eco.tcl.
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

set before [net_signatures $block]

# 1.0 registers by the name that synthesis gave them, before the cell type suffix
set registers [dict create]
foreach inst [$block getInsts] {
    dict set registers [lindex [split [$inst getName] "\$"] 0] $inst
}

# The trunk keeps its wide wires without its rule, as in the repair rounds.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# 1.0's fillers are noted for eco/eco1_fill.tcl, which puts back those that the patch leaves free.
set file [open $::env(OBJECTS_DIR)/eco1_fillers.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $file "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
}
close $file
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock Metal4-Metal5
global_route -start_incremental

# cone inputs in the 1.0 design
proc buffered {net} {
    set loads [loads $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return [output_net $inst X]
        }
    }
    return $net
}

set deferred {}
proc leaf_net {key iterm} {
    global patch registers block deferred
    set leaf [dict get $patch leaves $key]
    switch [dict get $leaf kind] {
        register {
            set name [db_name [dict get $leaf instance]]
            if {![dict exists $registers $name]} {
                utl::error FLW 1102 "Register $name of the patch is not in the 1.0 design."
            }
            if {[dict get $leaf clock]} {
                lappend deferred [list $iterm clock [dict get $registers $name]]
                return ""
            }
            set net [[[dict get $registers $name] findITerm [dict get $leaf pin]] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 1103 "Register pin $name/[dict get $leaf pin] has no net."
            }
            return $net
        }
        port {
            set port [dict get $leaf port]
            if {$port in {cfg_clk pix_clk}} {
                lappend deferred [list $iterm root $port]
                return ""
            }
            if {$port eq "scan_en"} {
                lappend deferred [list $iterm scan_enable ""]
                return ""
            }
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm [db_name $port]]
            }
            if {$bterm eq "NULL"} {
                utl::error FLW 1104 "Port $port of the patch is not in the 1.0 design."
            }
            return [buffered [$bterm getNet]]
        }
        const {
            lappend deferred [list $iterm const [dict get $leaf value]]
            return ""
        }
    }
}

# patch cells, with the names that eco/eco1_patch.py gives them
set core [$block getCoreArea]
set new_cells {}
set patch_nets [dict create]
foreach cell [dict get $patch cells] {
    set master [dict get $cell master]
    if {[string match sg13g2_dfrbp* $master]} {
        set master [string map {sg13g2_ sg13g2_s} $master]
    }
    set inst [new_cell $master [db_name [dict get $cell name]] [$core xCenter] [$core yCenter]]
    lappend new_cells $inst
    dict for {pin value} [dict get $cell pins] {
        if {$value eq "null"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {![dict exists $patch leaves $value]} {
            $iterm connect [new_net $value]
            dict set patch_nets $value 1
        } else {
            set net [leaf_net $value $iterm]
            if {$net ne ""} {
                $iterm connect $net
            }
        }
    }
}

# Loads of a 1.0 register output that the patch takes over move to the patch's net, all but
# the scan chain's, which stays on the register.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || [string match scan_lockup_* [$inst getName]] || [string match scan_out_buf_* [$inst getName]]} {
        return 1
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set loads [loads [output_net $inst X]]
        if {[llength $loads] == 0} {
            return 0
        }
        foreach load $loads {
            if {![scan_only $load]} {
                return 0
            }
        }
        return 1
    }
    return 0
}

foreach entry [dict get $patch takeover] {
    set name [db_name [dict get $entry instance]]
    set net [[[dict get $registers $name] findITerm Q] getNet]
    set target [new_net [dict get $entry net]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $created [$iterm getInst]] && ![scan_only $iterm]} {
            $iterm disconnect
            $iterm connect $target
        }
    }
}

# changed registers take their data from the patch
set idle {}
foreach entry [dict get $patch redrive] {
    set name [db_name [dict get $entry instance]]
    set iterm [[dict get $registers $name] findITerm [dict get $entry pin]]
    lappend idle [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [new_net [dict get $entry net]]
}
utl::info FLW 1105 "[llength $new_cells] patch cells, [llength [dict get $patch redrive]] register inputs and\
    [llength [dict get $patch takeover]] register outputs rewired."

# 1.0 logic left without loads is removed, cone by cone
set removed {}
while {[llength $idle]} {
    set net [$block findNet [lindex $idle 0]]
    set idle [lrange $idle 1 end]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [loads $net]] || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set inst [driver $net]
    if {$inst ne "NULL"} {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $created $inst]} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend idle [[$iterm getNet] getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
utl::info FLW 1106 "[llength $removed] cells of the 1.0 logic removed."

# Each patch cell goes to the mean place of what it connects to: the drivers of its 1.0 inputs,
# the registers it drives and its neighbours in the patch, settled over a few passes. A register
# on a 1.0 clock tree (its clock is still to be connected here) goes by its loads alone, since a
# leaf of that tree can reach it anywhere. Placed between the configuration registers and the
# ingress stage, the new shadows drove 302 fF over 300 and their leaves had 167 ps of slew at
# the typical corner, against 150.
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set fixed {}
    set moving {}
    set register [expr {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm CLK] getNet] eq "NULL"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ($register && [$iterm isInputSignal])} {
            continue
        }
        if {[dict exists $patch_nets [$net getName]]} {
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $created $other_inst]} {
                    lappend moving $other_inst
                } else {
                    lappend fixed [centre $other_inst]
                }
            }
        } elseif {[$iterm isInputSignal]} {
            set source [driver $net]
            if {$source ne "NULL"} {
                lappend fixed [centre $source]
            }
        }
    }
    dict set anchors $inst $fixed
    dict set neighbours $inst $moving
}
set position [dict create]
foreach inst $new_cells {
    dict set position $inst [list [$core xCenter] [$core yCenter]]
}
for {set pass 0} {$pass < 40} {incr pass} {
    set next [dict create]
    foreach inst $new_cells {
        set points [dict get $anchors $inst]
        foreach other [dict get $neighbours $inst] {
            lappend points [dict get $position $other]
        }
        if {[llength $points] == 0} {
            dict set next $inst [dict get $position $inst]
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach point $points {
            lassign $point x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set next $inst [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
    set position $next
}
foreach inst $new_cells {
    lassign [dict get $position $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
}

# Groups of at most eight loads within 80 um, cut in halves across their longer side. The
# first placement spread the new shadow registers over 400 um, and a leaf buffer at the mean
# place of eight of them gave 432 ps of clock slew at the typical corner, against 150.
proc groups {items size} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $size && max($span_x, $span_y) <= 80000)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
    set half [expr {[llength $items] <= $size ? [llength $items] / 2 : int(ceil([llength $items] / 2.0 / $size)) * $size}]
    concat [groups [lrange $sorted 0 [expr {$half - 1}]] $size] [groups [lrange $sorted $half end] $size]
}

# Only the new cells move: everything else is locked while they are legalized.
proc legalize {} {
    global created
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $created $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc mean_place {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

proc nearest {candidates x y} {
    set best ""
    set best_distance 1e18
    foreach candidate $candidates {
        lassign $candidate key cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $key
            set best_distance $distance
        }
    }
    return $best
}

# Items are {iterm x y}. Buffers of the given master drive groups of eight, level by level,
# until the top level fits the room left on the source nets, where each item joins the nearest
# net with room. Sources are {net x y}. A clock gets one level only, so that its new registers
# sit as many buffers down the tree as their neighbours.
set added_buffers 0
proc fan_out {items master prefix sources {clock 0}} {
    global added_buffers
    set room 0
    foreach source $sources {
        incr room [expr {8 - [llength [loads [lindex $source 0]]]}]
    }
    set level 0
    while {[llength $items] > max(1, $room / 2) && !($clock && $level == 1)} {
        set parents {}
        foreach group [groups $items 8] {
            lassign [mean_place $group] x y
            set buffer [new_cell $master ${prefix}_${level}_[llength $parents] $x $y]
            set net [new_net ${prefix}_${level}_[llength $parents]_net]
            [$buffer findITerm X] connect $net
            if {$clock} {
                $net setSigType CLOCK
            }
            foreach item $group {
                [lindex $item 0] connect $net
            }
            lappend parents [list [$buffer findITerm A] $x $y]
            incr added_buffers
        }
        set items $parents
        incr level
    }
    foreach item $items {
        lassign $item iterm x y
        set open {}
        foreach source $sources {
            if {[llength [loads [lindex $source 0]]] < 8} {
                lappend open $source
            }
        }
        if {[llength $open] == 0} {
            utl::error FLW 1107 "No room on the source nets of $prefix."
        }
        $iterm connect [nearest $open $x $y]
    }
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            return ""
        }
        set pin [expr {[[$source getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
        set net [[$source findITerm $pin] getNet]
    }
}

# The patch cells are legalized first, so that the buffers and ties below are placed among
# them where they end up.
legalize

# deferred inputs by kind
set by_kind [dict create]
foreach entry $deferred {
    lassign $entry iterm kind source
    lassign [[$iterm getInst] getLocation] x y
    dict lappend by_kind [list $kind $source] [list $iterm $x $y]
}
foreach inst $new_cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        dict lappend by_kind {scan_enable {}} [list [$inst findITerm SCE] $x $y]
    }
}

# clock nets of a tree below a driver: the nets whose loads drive register clock pins
proc tree_nets {net} {
    set result {}
    set sinks 0
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            set result [concat $result [tree_nets [output_net $inst [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]]]
        } else {
            incr sinks
        }
    }
    if {$sinks} {
        lappend result $net
    }
    return $result
}

# every net of a buffer tree, from its root
proc buffer_tree {net} {
    set result [list $net]
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set result [concat $result [buffer_tree [output_net $inst X]]]
        }
    }
    return $result
}

proc place_of {net} {
    set source [driver $net]
    if {$source eq "NULL"} {
        return {0 0}
    }
    centre $source
}

dict for {key items} $by_kind {
    lassign $key kind source
    switch $kind {
        const {
            set master [expr {$source ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set pin [expr {$source ? "L_HI" : "L_LO"}]
            foreach group [groups $items 8] {
                lassign [mean_place $group] x y
                set tie [new_cell $master eco1_tie_[incr ::tie_count] $x $y]
                set net [output_net $tie $pin]
                foreach item $group {
                    [lindex $item 0] connect $net
                }
            }
        }
        clock {
            # Leaf buffers for the new registers hang off the nets one level above the leaves.
            set leaves [tree_nets [output_net $source GCLK]]
            set parents {}
            foreach leaf $leaves {
                set buffer [driver $leaf]
                if {$buffer ne "NULL" && ![[$buffer getMaster] isSequential]} {
                    set parent [[$buffer findITerm A] getNet]
                    if {[lsearch -exact [lmap entry $parents {lindex $entry 0}] $parent] < 0} {
                        lappend parents [list $parent {*}[place_of $parent]]
                    }
                }
            }
            fan_out $items sg13g2_buf_16 eco1_clock_[incr ::clock_count] $parents 1
        }
        root {
            # A new clock gate joins the net of the nearest 1.0 clock gate on the same root.
            set sources {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![dict exists $created $inst]
                    && [clock_domain $inst] eq $source} {
                    lappend sources [list [[$inst findITerm CLK] getNet] {*}[centre $inst]]
                }
            }
            fan_out $items sg13g2_buf_16 eco1_root_[incr ::root_count] $sources 1
        }
        scan_enable {
            set sources {}
            foreach net [buffer_tree [[$block findBTerm scan_en] getNet]] {
                lappend sources [list $net {*}[place_of $net]]
            }
            fan_out $items sg13g2_buf_2 eco1_scan_enable $sources
        }
    }
}

# A new clock gate drives its registers through a root buffer and leaf buffers, as in 1.0.
foreach inst $new_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    $gated setSigType CLOCK
    set items {}
    foreach iterm [loads $gated] {
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $iterm $x $y]
        $iterm disconnect
    }
    lassign [centre $inst] x y
    set root [new_cell sg13g2_buf_16 [$inst getName]_root $x $y]
    [$root findITerm A] connect $gated
    set root_net [new_net [$inst getName]_root_net]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    incr added_buffers
    fan_out $items sg13g2_buf_16 [$inst getName]_leaf [list [list $root_net $x $y]] 1
}
utl::info FLW 1108 "$added_buffers clock and scan enable buffers added for the patch."

# Scan: the new registers join the chains next to a register of their own clock, so that the
# chains stay within one flop of each other and every domain change keeps its lockup latch.
# The next element of a chain may sit behind repair buffers and hold delay cells.
proc chain_next {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
            || ([string match scan_out_buf_* [$inst getName]] && $pin eq "A")} {
            return $iterm
        }
    }
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![string match scan_out_buf_* [$inst getName]]} {
            set next [chain_next [output_net $inst X]]
            if {$next ne "NULL"} {
                return $next
            }
        }
    }
    return NULL
}


set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set buffer [$block findInst scan_in_buf_$chain]
    set iterm [chain_next [output_net $buffer X]]
    set flops {}
    while {$iterm ne "NULL" && ![string match scan_out_buf_* [[$iterm getInst] getName]]} {
        set inst [$iterm getInst]
        if {![string match scan_lockup_* [$inst getName]]} {
            lappend flops $inst
        }
        set iterm [chain_next [output_net $inst Q]]
    }
    lappend chains $flops
}
set new_flops {pix_clk {} cfg_clk {}}
foreach inst $new_cells {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        dict lappend new_flops [clock_domain $inst] [list $inst $x $y]
    }
}
set total 0
foreach flops $chains {
    incr total [llength $flops]
}
foreach domain {pix_clk cfg_clk} {
    incr total [llength [dict get $new_flops $domain]]
}
set lengths [lmap flops $chains {llength $flops}]
set order [lsort -integer -indices $lengths]
set shares [lrepeat [llength $chains] 0]
set rank 0
foreach chain $order {
    set target [expr {$total / [llength $chains] + ($rank >= [llength $chains] - $total % [llength $chains])}]
    lset shares $chain [expr {$target - [lindex $lengths $chain]}]
    incr rank
}
foreach domain {cfg_clk pix_clk} {
    set pending [dict get $new_flops $domain]
    for {set chain 0} {$chain < [llength $chains] && [llength $pending]} {incr chain} {
        set count [expr {min([lindex $shares $chain], [llength $pending])}]
        if {$count <= 0} {
            continue
        }
        lset shares $chain [expr {[lindex $shares $chain] - $count}]

        # take the count new flops nearest the chain's own flops of the domain
        set own {}
        foreach flop [lindex $chains $chain] {
            if {[clock_domain $flop] eq $domain} {
                lappend own [list $flop {*}[centre $flop]]
            }
        }
        lassign [mean_place $pending] x y
        set after [nearest $own $x $y]
        lassign [centre $after] x y
        set ranked [lsort -integer -index 0 [lmap item $pending {list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] $item}]]
        set group [lmap entry [lrange $ranked 0 [expr {$count - 1}]] {lindex $entry 1}]
        set pending [lmap entry [lrange $ranked $count end] {lindex $entry 1}]

        # stitch after the nearest own flop, nearest first
        set previous_net [output_net $after Q]
        set next [chain_next $previous_net]
        $next disconnect
        foreach item [lsort -integer -index 1 $group] {
            set flop [lindex $item 0]
            [$flop findITerm SCD] connect $previous_net
            set previous_net [output_net $flop Q]
        }
        $next connect $previous_net
        utl::info FLW 1109 "Scan chain $chain: $count new $domain flops after [$after getName]."
    }
    if {[llength $pending]} {
        utl::error FLW 1110 "[llength $pending] new $domain flops found no chain."
    }
}

legalize
check_placement -verbose

set file [open $::env(REPORTS_DIR)/eco1_removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file

# Nets whose pins changed lose their wires and are routed again.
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
utl::info FLW 1112 "$changed nets of the patch are routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO1_OUTPUT)_drc.rpt -verbose 1
for {set round 0} {$round < 3} {incr round} {
    set cells [llength [$block getInsts]]
    repair_antennas -ratio_margin $::env(ECO_ANTENNA_MARGIN)
    if {[llength [$block getInsts]] == $cells} {
        break
    }
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO1_OUTPUT)_drc.rpt -verbose 1
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
    utl::error FLW 1113 "Detailed routing of the patch left $violations violations."
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO1_OUTPUT)_antennas.log]} {
    utl::error FLW 1114 "Antenna violations remain after the patch."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT).sdc
