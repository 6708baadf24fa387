# After global placement: the alias recursion region, scan stitching by placement, shared ties for the cells

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set db [ord::get_db]
set halo $::env(SRAM_HALO_UM)

# port registers, held at their pins during global placement, legalize with the rest
if {![info exists ::port_held] || [dict size $::port_held] == 0} {
    utl::error FLW 961 "No port registers were held at their pins before global placement."
}
foreach inst [dict keys $::port_held] {
    $inst setPlacementStatus PLACED
}

# The port whose clock reaches this net, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set root [clock_root [$input getNet]]
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

# The port behind a net through buffers only, or nothing
proc buffered_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [buffered_port [[[$iterm getInst] findITerm A] getNet]]
        }
    }
    return ""
}

# Position along a Hilbert curve over the core, so that runs of it stay compact
proc hilbert {x y} {
    set n 1024
    set distance 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr distance [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$n - 1 - $x}]
                set y [expr {$n - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $distance
}

# Take units (lists of flops) from the front of a list until count flops are taken.
# A unit that would overshoot is passed over for the next single flop.
proc take_units {units_var count} {
    upvar $units_var units
    set taken {}
    set size 0
    while {$size < $count && [llength $units]} {
        set index 0
        if {$size + [llength [lindex $units 0]] > $count} {
            for {set index 0} {$index < [llength $units]} {incr index} {
                if {[llength [lindex $units $index]] == 1} {
                    break
                }
            }
            if {$index == [llength $units]} {
                set index 0
            }
        }
        lappend taken [lindex $units $index]
        incr size [llength [lindex $units $index]]
        set units [lreplace $units $index $index]
    }
    return $taken
}

proc new_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    }
    return [$iterm getNet]
}

# A net left without loads or ports loses its buffer driver, and then the net itself.
proc remove_if_idle {net} {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            return
        }
        set input_net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input_net ne "NULL"} {
            remove_if_idle $input_net
        }
    }
    odb::dbNet_destroy $net
}

# alias recursion registers and the logic that updates them
proc recursion_cone {net members} {
    upvar $members found
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $found $inst] || [$master isBlock] || [$master isSequential]} {
            continue
        }
        dict set found $inst 1
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                recursion_cone [$input getNet] found
            }
        }
    }
}
set members {}
foreach inst [$block getInsts] {
    if {[regexp {^u_alias\.recursion_[hv]_q} [$inst getName]] && [[$inst getMaster] isSequential]} {
        dict set members $inst 1
    }
}
if {[dict size $members] == 0} {
    utl::error FLW 911 "No alias recursion registers found."
}
# The registers that the recursion state feeds, and the logic on the way, come along too, so
# that the fence does not stretch those paths.
proc recursion_fanout {net members} {
    upvar $members found
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $found $inst] || [$master isBlock]} {
            continue
        }
        dict set found $inst 1
        if {[$master isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                recursion_fanout [$output getNet] found
            }
        }
    }
}
set registers [dict keys $members]
foreach inst $registers {
    recursion_cone [[$inst findITerm D] getNet] members
}
foreach inst $registers {
    recursion_fanout [[$inst findITerm Q] getNet] members
}
set area 0
foreach inst [dict keys $members] {
    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($um * $um)}]
}

# A square at RECURSION_DENSITY around the members' own centre, kept east of the row buffer
# column. Global placement cannot place into a fence beside macros (it then counts every macro
# as fixed area inside the fence and diverges), so the fence goes in here: the members are drawn
# into the square, keeping their relative order, and detailed placement legalizes them.
set side [expr {round(sqrt($area / $::env(RECURSION_DENSITY)) * $um)}]
set sum_x 0
set sum_y 0
set low_x 1e12
set low_y 1e12
set high_x -1e12
set high_y -1e12
foreach inst [dict keys $members] {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
}
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set core [$block getCoreArea]
set column_right [expr {[$core xMin] + [$sram getWidth] + round($halo * $um)}]
set left [expr {max($column_right, $sum_x / [dict size $members] - $side / 2)}]
set bottom [expr {min(max([$core yMin], $sum_y / [dict size $members] - $side / 2), [$core yMax] - $side)}]
set left [expr {$left - ($left - [$core xMin]) % round(0.48 * $um)}]
set region [odb::dbRegion_create $block alias_recursion]
odb::dbBox_create $region $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region alias_recursion]
set margin [expr {round(5 * $um)}]
set scale_x [expr {min(1.0, ($side - 2.0 * $margin) / max($high_x - $low_x, 1))}]
set scale_y [expr {min(1.0, ($side - 2.0 * $margin) / max($high_y - $low_y, 1))}]
foreach inst [dict keys $members] {
    $group addInst $inst
    lassign [$inst getLocation] x y
    set x [expr {$left + $side / 2 + round(($x - ($low_x + $high_x) / 2) * $scale_x)}]
    set y [expr {$bottom + $side / 2 + round(($y - ($low_y + $high_y) / 2) * $scale_y)}]
    $inst setLocation [expr {min(max($x, $left + $margin), $left + $side - $margin)}] \
        [expr {min(max($y, $bottom + $margin), $bottom + $side - $margin)}]
}
utl::info FLW 912 "Region alias_recursion holds [dict size $members] cells, [format %.0f $area] um2 in [format %.0f [expr {$side / double($um)}]] um square."

# scan flops by clock domain
set core [$block getCoreArea]
set scale [expr {1023.0 / max([$core dx], [$core dy])}]
set domains {pix_clk {} cfg_clk {}}
set first_stages {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master findMTerm SCD] eq "NULL"} {
        continue
    }
    incr flop_count
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $root]} {
        utl::error FLW 930 "[$inst getName] is clocked from '$root', which is neither pix_clk nor cfg_clk."
    }
    if {[buffered_port [[$inst findITerm D] getNet]] in {pix_rst_n cfg_rst_n}} {
        dict set first_stages $inst 1
    }
    lassign [$inst getLocation] x y
    set key [hilbert [expr {int(($x - [$core xMin]) * $scale)}] [expr {int(($y - [$core yMin]) * $scale)}]]
    dict set flop_key $inst $key
    dict set flop_domain $inst $root
}

# A synchronizer's first stage must be followed by its second stage, so the two shift as one unit.
set second_stages {}
foreach first [dict keys $first_stages] {
    set next ""
    foreach load [[output_net $first Q] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [dict exists $flop_domain [$load getInst]]} {
            set next [$load getInst]
        }
    }
    if {$next eq ""} {
        utl::error FLW 931 "Synchronizer stage [$first getName] feeds no second stage."
    }
    dict set second_stages $next $first
}
foreach {domain name} {pix_clk pix cfg_clk cfg} {
    set units {}
    foreach inst [dict keys $flop_domain] {
        if {[dict get $flop_domain $inst] ne $domain || [dict exists $second_stages $inst]} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $first_stages $inst]} {
            foreach {second first} $second_stages {
                if {$first eq $inst} {
                    lappend unit $second
                }
            }
        }
        lappend units [list [dict get $flop_key $inst] $unit]
    }
    set ${name}_units {}
    foreach entry [lsort -integer -index 0 $units] {
        lappend ${name}_units [lindex $entry 1]
    }
    set ${name}_count [expr {[llength [dict filter $flop_domain value $domain]] / 2}]
}

# Chains of equal length. Each starts and ends on pix_clk and visits a share of the cfg_clk
# flops in its middle, behind a lockup latch on either side.
set chains $::env(SCAN_CHAINS)
set total [expr {$pix_count + $cfg_count}]
set cfg_total $cfg_count
set plan {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$total / $chains + ($chain < $total % $chains)}]
    set cfg_share [expr {$cfg_total / $chains + ($chain < $cfg_total % $chains)}]
    if {$chain == $chains - 1} {
        set pix_part [take_units pix_units $pix_count]
        set cfg_part [take_units cfg_units $cfg_count]
    } else {
        set pix_part [take_units pix_units [expr {$length - $cfg_share}]]
        set pix_size [llength [concat {*}$pix_part]]
        set cfg_part [take_units cfg_units [expr {$length - $pix_size}]]
    }
    set half [expr {[llength [concat {*}$pix_part]] / 2}]
    set head {}
    set tail {}
    foreach unit $pix_part {
        if {[llength [concat {*}$head]] < $half} {
            lappend head $unit
        } else {
            lappend tail $unit
        }
    }
    lappend plan [concat {*}$head {*}$cfg_part {*}$tail]
    set pix_count [expr {$pix_count - [llength [concat {*}$pix_part]]}]
    set cfg_count [expr {$cfg_count - [llength [concat {*}$cfg_part]]}]
}

# scan ports
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\\?\[(\d+)\\?\]$} [$bterm getName] -> direction bit]} {
        dict set scan_ports $direction $bit $bterm
    }
}
set enable_net [[$block findBTerm scan_en] getNet]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $enable_loads 0] getInst] getMaster] getName]]} {
    set enable_net [output_net [[lindex $enable_loads 0] getInst] X]
}

# stitch
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $plan $chain]
    set first [lindex $flops 0]
    set in_bterm [dict get $scan_ports in $chain]
    lassign [$first getLocation] x y
    set buffer [new_cell sg13g2_buf_2 scan_in_buf_$chain $x $y]
    [$buffer findITerm A] connect [$in_bterm getNet]
    set previous_net [output_net $buffer X]
    set previous ""
    foreach flop $flops {
        if {$previous ne "" && [dict get $flop_domain $previous] ne [dict get $flop_domain $flop]} {
            lassign [$previous getLocation] x y
            set latch [new_cell sg13g2_dllrq_1 scan_lockup_$lockups $x $y]
            set tie [new_cell sg13g2_tiehi scan_lockup_tie_$lockups $x $y]
            [$latch findITerm RESET_B] connect [output_net $tie L_HI]
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [output_net $latch Q]
            incr lockups
        }
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous_net
        set enable [$flop findITerm SCE]
        $enable disconnect
        $enable connect $enable_net
        set previous_net [output_net $flop Q]
        set previous $flop
    }
    if {[dict get $flop_domain $previous] ne "pix_clk"} {
        utl::error FLW 932 "Scan chain $chain ends off the pix_clk tree."
    }
    set out_bterm [dict get $scan_ports out $chain]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    lassign [$previous getLocation] x y
    set buffer [new_cell sg13g2_buf_2 scan_out_buf_$chain $x $y]
    [$buffer findITerm A] connect $previous_net
    set out_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm X] connect $out_net
    $out_bterm connect $out_net
    remove_if_idle $old_net
    utl::info FLW 933 "Scan chain $chain: [llength $flops] flops."
}
utl::info FLW 934 "Stitched $flop_count flops into $chains chains with $lockups lockup latches."

# The scan enable reaches every flop and clock gate. Its tree is built here from clusters of
# at most eight loads taken in order along the Hilbert curve, with a buffer at each cluster's
# centre, so that no net of it spans the die. Left to repair_design, one buf_1 drove the ten
# clock gates across the core and their SCE pins saw 2.6 ns.
set items {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend items [list $iterm $x $y]
    }
}
set level 0
set tree_buffers 0
while {[llength $items] > 8} {
    set keyed {}
    foreach item $items {
        lassign $item iterm x y
        lappend keyed [list [hilbert [expr {int(($x - [$core xMin]) * $scale)}] [expr {int(($y - [$core yMin]) * $scale)}]] $item]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set master [lindex {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {min($level, 2)}]]
    set parents {}
    for {set first 0} {$first < [llength $keyed]} {incr first 8} {
        set group [lrange $keyed $first [expr {$first + 7}]]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            lassign [lindex $entry 1] iterm x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        set buffer [new_cell $master scan_enable_${level}_[llength $parents] $x $y]
        set net [odb::dbNet_create $block scan_enable_${level}_[llength $parents]_net]
        [$buffer findITerm X] connect $net
        foreach entry $group {
            set iterm [lindex $entry 1 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        lappend parents [list [$buffer findITerm A] $x $y]
        incr tree_buffers
    }
    set items $parents
    incr level
}
foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne $enable_net} {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $enable_net
    }
}
utl::info FLW 936 "Scan enable tree of $tree_buffers buffers in $level levels."

# Detailed placement takes a partial blockage for a full one and cannot legalize the channels,
# so the channel blockages go once global placement has used them. The halos stay.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Constant pins of the standard cells gather around the nearest free seed, taken row by row
source [file join [file dirname [info script]] tie_share.tcl]
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    set loads {}
    foreach load [tie_loads $block $master_name] {
        lassign $load iterm inst
        if {[[$inst getMaster] isBlock] || [llength [[$iterm getNet] getITerms]] <= $::env(TIE_SHARE_MAX) + 1} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 2 $loads]
    set groups [cluster_groups $loads [expr {40 * $um}]]
    set ties [share_ties $block $master_name $groups cell_[string range $master_name 7 end] 1]
    utl::info FLW 935 "[llength $loads] cell pins on $master_name now share $ties tie cells."
}
global_connect
