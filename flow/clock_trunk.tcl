# pix_clk trunk from the southwest corner to the west, centre and east taps

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set trunk_spacing 600

# macro outlines and SRAM clock pins
set srams {}
set keepouts {}
set halo $::env(SRAM_HALO_UM)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($um)}]
    set right [expr {[$box xMax] / double($um)}]
    set bottom [expr {[$box yMin] / double($um)}]
    set top [expr {[$box yMax] / double($um)}]
    lappend keepouts [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    set pin [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $um}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $um}]
    if {[string match u_align.* [$inst getName]]} {
        dict set srams east [$inst getName] $pin_x
        set east_left $left
        if {[string match *u_luma* [$inst getName]]} {
            set luma_bottom $bottom
        } else {
            set chroma_top $top
        }
    } else {
        lappend row_pins [$inst getName] $pin_x $pin_y
        set column_right [expr {max([info exists column_right] ? $column_right : 0, $right)}]
        lappend row_edges $bottom $top
    }
}
set row_edges [lsort -real $row_edges]
set corridor_x [expr {($column_right + $east_left) / 2}]
set column_x [expr {$column_right + $halo + 10}]

# Moves a point that falls on a macro or its halo just below or above it.
proc clear_of_macros {x y keepouts} {
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set y [expr {$y - $bottom < $top - $y ? $bottom - 5 : $top + 5}]
        }
    }
    return [list $x $y]
}

# sinks by region
set clock_net [[$block findBTerm pix_clk] getNet]
set regions {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($um)}]
    set y [expr {$y / double($um)}]
    set region [expr {$x < $column_right ? "west" : ($x < $east_left ? "centre" : "east")}]
    dict lappend regions $region [list $iterm $x $y]
}
foreach region {west centre east} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink [dict get $regions $region] {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength [dict get $regions $region]]
    set tap($region) [clear_of_macros [expr {$sum_x / $count}] [expr {$sum_y / $count}] $keepouts]
}

# Buffers and nets of the trunk. A leg longer than trunk_spacing gets repeaters spread along
# its waypoints, so every node drives at most trunk_spacing of wire.
set ::trunk_nets {}
proc trunk_buffer {name input x y} {
    set block [ord::get_db_block]
    set um [$block getDbUnitsPerMicron]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] trunk_$name]
    set output [odb::dbNet_create $block trunk_${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
    $buffer setPlacementStatus PLACED
    lappend ::trunk_nets $output

    # Each trunk input gets its diode now. The double-width trunk wires came within 10% of the
    # antenna ratio after routing, and a repair that adds a diode later reroutes the trunk net.
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] trunk_${name}_diode]
    [$diode findITerm A] connect $input
    $diode setLocation [expr {round($x * $um)}] [expr {round($y * $um)}]
    $diode setPlacementStatus PLACED
    return $output
}

proc trunk_leg {name input from points spacing} {
    set length 0.0
    set previous $from
    foreach point $points {
        set length [expr {$length + abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        set previous $point
    }
    set repeaters [expr {int(ceil($length / $spacing)) - 1}]
    set net $input
    for {set index 1} {$index <= $repeaters} {incr index} {
        set distance [expr {$length * $index / ($repeaters + 1)}]
        set previous $from
        foreach point $points {
            set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            if {$step >= $distance} {
                set fraction [expr {$step > 0 ? $distance / $step : 0}]
                set x [expr {[lindex $previous 0] + $fraction * ([lindex $point 0] - [lindex $previous 0])}]
                set y [expr {[lindex $previous 1] + $fraction * ([lindex $point 1] - [lindex $previous 1])}]
                break
            }
            set distance [expr {$distance - $step}]
            set previous $point
        }
        set net [trunk_buffer ${name}_$index $net $x $y]
    }
    return [trunk_buffer $name $net {*}[lindex $points end]]
}

# root at the port, spine up the corridor between the row column and the east pair
set port_box [[$block findBTerm pix_clk] getBBox]
set root_at [list [expr {[$port_box xMin] / double($um) + 30}] [expr {[[$block getCoreArea] yMin] / double($um) + 20}]]
set spine_at [list $corridor_x [lindex $tap(centre) 1]]
set hub_at [list $corridor_x [expr {($chroma_top + $luma_bottom) / 2}]]
set root_net [trunk_buffer root $clock_net {*}$root_at]
set spine_net [trunk_leg spine $root_net $root_at [list [list $corridor_x [lindex $root_at 1]] $spine_at] $trunk_spacing]
set hub_net [trunk_leg hub $spine_net $spine_at [list $hub_at] $trunk_spacing]

# taps
set ::clock_taps {}
dict set ::clock_taps west [trunk_leg west_tap $root_net $root_at [list $tap(west)] $trunk_spacing]
dict set ::clock_taps centre [trunk_leg centre_tap $spine_net $spine_at [list $tap(centre)] $trunk_spacing]
dict set ::clock_taps east [trunk_leg east_tap $hub_net $hub_at \
    [list [list $corridor_x [lindex $tap(east) 1]] $tap(east)] $trunk_spacing]

# SRAM feeds, one buffer in each row channel and one in channel C
set channel_low [expr {([lindex $row_edges 1] + [lindex $row_edges 2]) / 2}]
set channel_high [expr {([lindex $row_edges 5] + [lindex $row_edges 6]) / 2}]
set channel_east [lindex $hub_at 1]
foreach {name sram_pin_x pin_y} $row_pins {
    dict set srams [expr {abs($pin_y - $channel_low) < abs($pin_y - $channel_high) ? "row_low" : "row_high"}] $name $sram_pin_x
}
set east_pin_x [lindex [dict values [dict get $srams east]] 0]
set sram_feeds [dict create \
    row_low [trunk_leg sram_row_low $hub_net $hub_at \
        [list [list $column_x $channel_low] [list $sram_pin_x $channel_low]] $trunk_spacing] \
    row_high [trunk_leg sram_row_high $hub_net $hub_at \
        [list [list $column_x $channel_high] [list $sram_pin_x $channel_high]] $trunk_spacing] \
    east [trunk_leg sram_east $hub_net $hub_at [list [list $east_pin_x $channel_east]] $trunk_spacing]]

# Sinks onto their taps. The clock gates hang straight on the tap buffer, because a tree
# above them would only add levels ahead of the deepest gated trees. The registers of a
# region get their own tree below one more buffer at their centroid.
set leaf_nets {}
foreach region {west centre east} {
    set flops {}
    set sum_x 0.0
    set sum_y 0.0
    foreach sink [dict get $regions $region] {
        lassign $sink iterm x y
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            $iterm disconnect
            $iterm connect [dict get $::clock_taps $region]
        } else {
            lappend flops $iterm
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {[llength $flops] == 0} {
        continue
    }
    set flop_net [trunk_buffer ${region}_flops [dict get $::clock_taps $region] \
        {*}[clear_of_macros [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $keepouts]]
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $flop_net
    }
    lappend leaf_nets $flop_net
}
dict for {group pins} $srams {
    dict for {name pin_x} $pins {
        set iterm [[$block findInst $name] findITerm A_CLK]
        $iterm disconnect
        $iterm connect [dict get $sram_feeds $group]
    }
}

# Wide, double-spaced wires on the trunk
create_ndr -name clock_trunk -spacing {Metal4 *2 Metal5 *2} -width {Metal4 *2 Metal5 *2}
foreach net [concat [list $clock_net] $::trunk_nets] {
    if {$net ni $leaf_nets} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

foreach region {west centre east} {
    utl::info FLW 944 "Tap $region at ([format %.0f [lindex $tap($region) 0]], [format %.0f [lindex $tap($region) 1]]) um\
        with [llength [dict get $regions $region]] sinks."
}
utl::info FLW 945 "Clock trunk of [llength $::trunk_nets] buffers."

# The builder works below the taps and on every gated net, since a gated net left off the
# list gets no tree at all. cfg_clk keeps its own small tree.
set tree_nets [list cfg_clk]
foreach net $leaf_nets {
    lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets]]]
