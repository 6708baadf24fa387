# Shared tie cells: one tie for up to TIE_SHARE_MAX neighbouring constant pins

# Constant loads of one polarity: {iterm inst} for every input on a net driven by that tie cell
proc ::tie_loads {block master_name} {
    set loads {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [list $load [$load getInst]]
                }
            }
        }
    }
    return $loads
}

# Groups of loads ({iterm x y}, in DBU) taken in walking order: a group closes when it is
# full or when the next pin lies more than max_span from the group's first pin.
proc ::walk_groups {loads max_span} {
    set groups {}
    set group {}
    foreach load $loads {
        lassign $load iterm x y
        if {[llength $group]} {
            lassign [lindex $group 0] first first_x first_y
            if {[llength $group] >= $::env(TIE_SHARE_MAX) || abs($x - $first_x) + abs($y - $first_y) > $max_span} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# Groups of loads scattered over the core: each seed, in the given order, takes its nearest
# free neighbours within radius.
proc ::cluster_groups {loads radius} {
    set buckets {}
    set index 0
    foreach load $loads {
        lassign $load iterm x y
        dict lappend buckets [expr {$x / $radius}],[expr {$y / $radius}] $index
        incr index
    }
    set taken {}
    set groups {}
    set index 0
    foreach load $loads {
        if {[dict exists $taken $index]} {
            incr index
            continue
        }
        lassign $load iterm x y
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$x / $radius + $dx}],[expr {$y / $radius + $dy}]
                if {![dict exists $buckets $key]} {
                    continue
                }
                foreach other [dict get $buckets $key] {
                    lassign [lindex $loads $other] other_iterm other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$other != $index && ![dict exists $taken $other] && $distance <= $radius} {
                        lappend near [list $other $distance]
                    }
                }
            }
        }
        set group [list $load]
        dict set taken $index 1
        foreach entry [lrange [lsort -integer -index 1 $near] 0 [expr {$::env(TIE_SHARE_MAX) - 2}]] {
            lappend group [lindex $loads [lindex $entry 0]]
            dict set taken [lindex $entry 0] 1
        }
        lappend groups $group
        incr index
    }
    return $groups
}

# One new tie for each group. With placed set, each starts at the middle of its pins.
# Ties left with nothing to drive are removed.
proc ::share_ties {block master_name groups prefix placed} {
    set master [[ord::get_db] findMaster $master_name]
    set port [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set old_ties {}
    set count 0
    foreach group $groups {
        incr count
        set tie [odb::dbInst_create $block $master ${prefix}_$count]
        set net [odb::dbNet_create $block ${prefix}_net_$count]
        [$tie findITerm $port] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            foreach driver [[$iterm getNet] getITerms] {
                if {[[$driver getInst] getMaster] eq $master} {
                    dict set old_ties [$driver getInst] 1
                }
            }
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        if {$placed} {
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }
    }
    foreach tie [dict keys $old_ties] {
        set net [[$tie findITerm $port] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    return $count
}
