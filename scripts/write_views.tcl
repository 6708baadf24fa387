# Hand-off views of one corner from the final database: Liberty, and with
# the slow corner also LEF, netlist and SPEF. One corner a session, because
# with several corners loaded the fast model takes the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CORNER)
set out $::env(VIEWS_DIR)
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set corner_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_db $::env(ODB)
read_liberty $platform/lib/sg13g2_stdcell_$corner_lib.lib
read_liberty $::env(SRAM_LIB_DIR)/${sram}_$sram_lib.lib

# parasitics from the routed layout
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$corner eq "slow"} {
    write_spef $out/pennon_hdr.spef
    write_verilog $out/pennon_hdr.v
    write_abstract_lef -bloat_occupied_layers $out/pennon_hdr.lef
}

# constraints, with the port drivers taken out of the model's arcs
set ::clock_tree_built 1
read_sdc constraints/pennon_hdr_func.sdc
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $out/pennon_hdr_$corner.lib
