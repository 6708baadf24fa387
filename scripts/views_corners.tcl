# Sign-off corners of the hand-off views and their Liberty: standard cells and the flow's SRAM copies

# The SRAM has no -40 C view, so the fast corner takes its -55 C one.
set ::views_corners {
    slow {name slow_1p08V_125C cells slow_1p08V_125C sram slow_1p08V_125C}
    typ {name typ_1p20V_25C cells typ_1p20V_25C sram typ_1p20V_25C}
    fast {name fast_1p32V_m40C cells fast_1p32V_m40C sram fast_1p32V_m55C}
}

proc corner_value {corner key} {
    return [dict get $::views_corners $corner $key]
}

proc read_corner_liberty {corner {scene ""}} {
    set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[corner_value $corner cells].lib \
                   $::env(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_[corner_value $corner sram].lib]
    foreach file $files {
        if {![file readable $file]} {
            error "cannot read $file"
        }
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

proc corner_spef {corner} {
    return $::env(VIEWS_DIR)/pennon_hdr_[corner_value $corner name].spef
}
