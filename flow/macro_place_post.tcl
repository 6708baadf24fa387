# After macro placement: legality, channel blockages and shared SRAM ties

source [file join [file dirname [info script]] tie_share.tcl]
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set halo $::env(SRAM_HALO_UM)

# Macro legality: placed and fixed, R0 or MX, inside the core, on the manufacturing grid, apart
set core [$block getCoreArea]
set grid [expr {$um / 200}]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        utl::error FLW 914 "Macro $name is [$inst getPlacementStatus], not fixed."
    }
    if {[$inst getOrient] ni {R0 MX}} {
        utl::error FLW 915 "Macro $name is [$inst getOrient]; only R0 and MX keep its pins on a long edge facing a channel."
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 916 "Macro $name leaves the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        utl::error FLW 917 "Macro $name is off the manufacturing grid."
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            utl::error FLW 918 "Macros $name and [$other getName] overlap."
        }
    }
    lappend placed $inst
}

proc sram_with_role {role} {
    set pattern [dict get {row0 u_linebuf.u_row0. row1 u_linebuf.u_row1. row2 u_linebuf.u_row2. row3 u_linebuf.u_row3. luma u_align.u_luma. chroma u_align.u_chroma.} $role]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string first $pattern [$inst getName]] == 0} {
            return $inst
        }
    }
    utl::error FLW 913 "No macro found for $role."
}

# Channels between facing pin edges get a partial blockage, so that the capture and
# write registers can sit there but the SRAM pins keep their routing room. They go in
# after the macro placer, which counts a partial blockage as a full one.
proc channel_blockage {block upper lower} {
    set top [[$upper getBBox] yMin]
    set bottom [[$lower getBBox] yMax]
    set blockage [odb::dbBlockage_create $block [[$upper getBBox] xMin] $bottom [[$upper getBBox] xMax] $top]
    $blockage setMaxDensity $::env(CHANNEL_DENSITY)
}
foreach {upper lower} {row0 row1 row2 row3 luma chroma} {
    channel_blockage $block [sram_with_role $upper] [sram_with_role $lower]
}

# SRAM tie pins, walked along each macro's pin edge. The new ties stay unplaced, so that
# global placement puts each beside its pins.
foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    set loads {}
    set before 0
    foreach load [tie_loads $block $master_name] {
        lassign $load iterm inst
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr before
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y [$inst getName]]
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -index 3 $loads]
    set groups [walk_groups $loads [expr {100 * $um}]]
    set ties [share_ties $block $master_name $groups macro_[string range $master_name 7 end] 0]
    utl::info FLW 910 "$before SRAM pins on $master_name now share $ties tie cells."
}
