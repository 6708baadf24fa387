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

# Puts count buffers in front of a group of clock pins, next to the first of them.
proc delay_clock_pins {pins master count} {
    set box [[sta::sta_to_db_pin [lindex [get_pins $pins] 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set um [[ord::get_db_block] getDbUnitsPerMicron]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
            -location [list [expr {$x / double($um)}] [expr {$y / double($um)}]] -buffer_name clock_delay -net_name clock_delay_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    }
}

# The pin on a trunk tap net that a clock net hangs from, or an empty string off the trunk
proc clock_branch {net} {
    if {[dict exists $::net_branches $net]} {
        return [dict get $::net_branches $net]
    }
    set branch ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach input {A CLK} {
            set pin [[$iterm getInst] findITerm $input]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
                continue
            }
            if {[$pin getNet] in [dict values $::clock_taps]} {
                set branch [[$pin getInst] getName]/$input
            } else {
                set branch [clock_branch [$pin getNet]]
            }
        }
    }
    dict set ::net_branches $net $branch
    return $branch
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

# Sink clusters that straddle a macro get their buffer legalized on one side of it, and the
# sinks on the far side then hang on a wire of several hundred um (507 ps of clock slew at
# typical in run E). The builder also hangs an odd register on a branch net among the buffers
# it drives (u_merge.scale_long_luma_q[1], 594 um from its driver past the chroma macro, 519 ps
# in run S). Registers beyond CLOCK_LEAF_REACH_UM of the driver get a buffer of their own.
set reach [expr {$::env(CLOCK_LEAF_REACH_UM) * [$block getDbUnitsPerMicron]}]
set far_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || $net in $::trunk_nets} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]
            || [string match *gcp_* [$master getName]]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
            lappend far [list $iterm $x $y]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $far {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set name far_[$net getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    incr far_buffers
}
utl::info FLW 948 "$far_buffers clock nets gave their far sinks a buffer of their own."
detailed_placement

# SDC_FILE is no longer set at this stage, so the constraints come in under their own name.
set ::clock_tree_built 1
foreach sdc $::env(CLOCK_TREE_SDC) {
    source $sdc
}

estimate_parasitics -placement

# The builder works on each gated net and register group on its own, so these branches of
# the trunk reach their latest registers at different times. Each earlier branch gets
# buffers in front of it until it is within a buffer of the latest.
set branch_step 0.1
for {set round 0} {$round < 4} {incr round} {
    set ::net_branches {}
    set branch_latest {}
    foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set branch [clock_branch [$iterm getNet]]
        if {$branch eq ""} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![dict exists $branch_latest $branch] || [dict get $branch_latest $branch] < $arrival} {
            dict set branch_latest $branch $arrival
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $branch_latest]]
    set added 0
    dict for {branch arrival} $branch_latest {
        set count [expr {int(($latest - $arrival) / $branch_step)}]
        if {$count > 0} {
            delay_clock_pins $branch sg13g2_buf_8 $count
            incr added $count
        }
    }
    utl::info FLW 946 "Trunk branch pass $round: latest register at [format %.3f $latest] ns, $added buffers added."
    if {$added == 0} {
        break
    }
    estimate_parasitics -placement
}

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

# Each SRAM clock pin should lead the registers' mean arrival by SRAM_CLOCK_LEAD, which helps
# the read path and the input hold. A late pin climbs its chain one buffer a round. The trunk
# feeds reach the SRAMs well ahead of that, so an early pin gets delay buffers instead.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set sram_step 0.15
set sram_tolerance 0.05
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
        set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        if {$arrival > $target + $sram_tolerance} {
            climb_clock_tree $clock_pin 1
            incr moved [expr {[$clock_pin getNet] ne $net}]
        } elseif {$arrival < $target - $sram_tolerance} {
            set count [expr {max(1, int(($target - $arrival) / $sram_step))}]
            delay_clock_pins [$inst getName]/A_CLK sg13g2_buf_2 $count
            incr moved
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

# cfg_clk meets pix_clk in hdr_csr. Its small tree is delayed at the root until its mean
# register arrival matches that of the pix_clk registers in hdr_csr, to spare hold buffers
# on the crossings.
for {set round 0} {$round < 3} {incr round} {
    set pix_sum 0.0
    set pix_count 0
    foreach pin [all_registers -clock pix_clk -edge_triggered -clock_pins] {
        if {[string match u_csr.* [get_full_name $pin]]} {
            set pix_sum [expr {$pix_sum + [get_property $pin arrival_max_rise]}]
            incr pix_count
        }
    }
    set cfg_sum 0.0
    set cfg_count 0
    foreach pin [all_registers -clock cfg_clk -edge_triggered -clock_pins] {
        set cfg_sum [expr {$cfg_sum + [get_property $pin arrival_max_rise]}]
        incr cfg_count
    }
    set gap [expr {$pix_sum / $pix_count - $cfg_sum / $cfg_count}]
    utl::info FLW 947 "cfg_clk registers [format %.3f [expr {$cfg_sum / $cfg_count}]] ns against\
        [format %.3f [expr {$pix_sum / $pix_count}]] ns for the pix_clk registers of hdr_csr."
    set count [expr {int($gap / $branch_step)}]
    if {$count < 1} {
        break
    }
    set roots {}
    foreach iterm [[[[ord::get_db_block] findBTerm cfg_clk] getNet] getITerms] {
        lappend roots [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    delay_clock_pins $roots sg13g2_buf_8 $count
    estimate_parasitics -placement
}

# The delay buffers land stacked on their pins. They are legalized before the repair, since
# moving them afterwards shifted clock arrivals enough to reopen hold paths.
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement

# The hold buffers crowd the row channels, and their legalization moves some of them far
# enough to reopen a few hold paths, so the repair runs once more on the legal placement.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
