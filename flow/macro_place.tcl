# Macro plan: row buffers in a column on the west edge, alignment pair on the east edge

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($um)}]
set core_right [expr {[$core xMax] / double($um)}]
set core_bottom [expr {[$core yMin] / double($um)}]
set core_top [expr {[$core yMax] / double($um)}]
set halo $::env(SRAM_HALO_UM)
set row_channel $::env(ROW_CHANNEL_UM)
set align_channel $::env(ALIGN_CHANNEL_UM)

# find the SRAMs by role
set roles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_linebuf.u_row([0-9])\.} $name -> row]} {
        dict set roles row$row $inst
    } elseif {[regexp {u_align.u_(luma|chroma)\.} $name -> part]} {
        dict set roles $part $inst
    } else {
        utl::error FLW 901 "Macro $name has no place in the plan."
    }
}
foreach role {row0 row1 row2 row3 luma chroma} {
    if {![dict exists $roles $role]} {
        utl::error FLW 902 "No macro found for $role."
    }
}
set master [[dict get $roles row0] getMaster]
set sram_width [expr {[$master getWidth] / double($um)}]
set sram_height [expr {[$master getHeight] / double($um)}]

# West column, from the north: row0, channel A, row1, halo, row2, channel B, row3.
# MX puts the pins of row1 and row3 on top, facing their partner across the channel.
set row0_y [expr {$core_top - $sram_height}]
set row1_y [expr {$row0_y - $row_channel - $sram_height}]
set row2_y [expr {$row1_y - $halo - $sram_height}]
set row3_y [expr {$row2_y - $row_channel - $sram_height}]
set plan [list \
    row0 $core_left $row0_y R0 \
    row1 $core_left $row1_y MX \
    row2 $core_left $row2_y R0 \
    row3 $core_left $row3_y MX]

# East pair around mid-height, luma over channel C, chroma under it
set middle [expr {($core_bottom + $core_top) / 2}]
set east_x [expr {$core_right - $sram_width}]
lappend plan \
    luma $east_x [expr {$middle + $align_channel / 2}] R0 \
    chroma $east_x [expr {$middle - $align_channel / 2 - $sram_height}] MX

foreach {role x y orientation} $plan {
    set inst [dict get $roles $role]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# halos as hard placement blockages around each SRAM
foreach {role x y orientation} $plan {
    set box [[dict get $roles $role] getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - round($halo * $um), [$core xMin])}] \
        [expr {max([$box yMin] - round($halo * $um), [$core yMin])}] \
        [expr {min([$box xMax] + round($halo * $um), [$core xMax])}] \
        [expr {min([$box yMax] + round($halo * $um), [$core yMax])}]
}
