# After the tree: port budgets on the built tree, clock arrivals trimmed, setup and hold repair

# Moves a clock pin up its path by count buffers. It never joins a net at the fan-out limit,
# nor the port's own net, whose driving cell is weak. A buffer left without a load is removed.
proc climb_clock_tree {clock_pin count} {
    for {set step 0} {$step < $count} {incr step} {
        set net [$clock_pin getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set parent [[$driver findITerm A] getNet]
        if {[llength [$parent getITerms]] >= 8 || [llength [$parent getBTerms]]} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
}

# At long buffer distances the builder leaves the first net of some trees with 16 or 32 loads,
# over the library's fan-out limit. Each such net is split behind new buffers of at most eight
# loads, taken in order of position.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 1 $loads]
    set group_size [expr {int(ceil([llength $loads] / ceil([llength $loads] / 8.0)))}]
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
        set group [lrange $loads $first [expr {$first + $group_size - 1}]]
        set name split_[$net getName]_$index
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $output
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    utl::info FLW 943 "[$net getName] split from [llength $loads] loads into $index branches."
}
detailed_placement

# SDC_FILE is no longer set at this stage, so the constraints come in under their own name.
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_TREE_SDC) {
    source $sdc
}

estimate_parasitics -placement

# The builder leaves some registers well ahead of the latest ones. On each clock net whose
# earliest register is more than CLOCK_SKEW_TARGET ahead of the latest, the registers move
# behind a chain of buffers, as long as their own latest arrival stays behind the tree's
# latest. Two passes, because a buffer's delay depends on where it lands.
set step_delay 0.12
for {set pass 0} {$pass < 2} {incr pass} {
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
            lassign [dict get $leaves $net] low high registers
            dict set leaves $net [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [concat $registers $iterm]]
        } else {
            dict set leaves $net [list $arrival $arrival [list $iterm]]
        }
    }
    set added 0
    dict for {net span} $leaves {
        lassign $span low high registers
        set count [expr {min(int(ceil(($latest - $::env(CLOCK_SKEW_TARGET) - $low) / $step_delay)),
                             int(($latest - $high) / $step_delay))}]
        if {$count < 1} {
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set source $net
        for {set index 0} {$index < $count} {incr index} {
            set name skew_[$net getName]_$index
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $output
            $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
            $buffer setPlacementStatus PLACED
            set source $output
            incr added
        }
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $source
        }
    }
    utl::info FLW 941 "Clock skew pass $pass: latest register at [format %.3f $latest] ns, $added buffers added."
    detailed_placement
    estimate_parasitics -placement
}

# The builder balances each SRAM to the registers with a chain of delay buffers. The SRAM
# clock pins climb their chains one buffer a round until they lead the registers' mean arrival
# by SRAM_CLOCK_LEAD, which helps the read path and the input hold.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
for {set round 0} {$round < 10} {incr round} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    set target [expr {$sum / $count - $::env(SRAM_CLOCK_LEAD)}]
    set moved 0
    foreach inst $srams {
        set clock_pin [$inst findITerm A_CLK]
        set net [$clock_pin getNet]
        if {[get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] > $target} {
            climb_clock_tree $clock_pin 1
            incr moved [expr {[$clock_pin getNet] ne $net}]
        }
    }
    if {$moved == 0} {
        break
    }
    estimate_parasitics -placement
}
foreach inst $srams {
    utl::info FLW 940 "[$inst getName] clocked from [[[$inst findITerm A_CLK] getNet] getName],\
        [format %.3f [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]] ns against a target of [format %.3f $target] ns."
}

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
