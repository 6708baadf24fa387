# Port ranges by group, taken from the placed SRAMs

set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($um)}]
set halo $::env(SRAM_HALO_UM)
set column_bottom 1e9
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -glob -- [$inst getName] {
        u_linebuf.u_row* { set column_bottom [expr {min($column_bottom, [$box yMin] / double($um))}] }
        u_align.u_luma.* { set luma_bottom [expr {[$box yMin] / double($um)}] }
        u_align.u_chroma.* { set chroma_top [expr {[$box yMax] / double($um)}] }
    }
}

# clocks, resets and test pins at the southwest corner
set_io_pin_constraint -region bottom:20-50 -pin_names {pix_clk cfg_clk pix_rst_n cfg_rst_n}
set_io_pin_constraint -region bottom:55-110 -pin_names {scan_en test_mode scan_in* scan_out*}

# configuration bus along the south edge, west half
set_io_pin_constraint -region bottom:130-[expr {round($die_width / 2 - 20)}] -pin_names {s_axil_*}

# sensor stream on the west edge, below the row buffer column
set sensor_top [expr {round(min(400.0, $column_bottom - $halo))}]
set_io_pin_constraint -region left:20-$sensor_top -pin_names {s_axis_*}

# pixel stream on the east edge, level with channel C
set_io_pin_constraint -region right:[expr {round($chroma_top + $halo)}]-[expr {round($luma_bottom - $halo)}] -pin_names {m_axis_*}
