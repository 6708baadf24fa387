# Liberty timing model of pennon_hdr at one corner
source scripts/views_corners.tcl
set corner $::env(CORNER)
set name [corner_value $corner name]

read_corner_liberty $corner
read_db $::env(ODB)
read_spef [corner_spef $corner]

# One corner a session: with several loaded, the fast model takes the slow clock-to-output.
read_sdc $::env(VIEWS_DIR)/work/model_func.sdc
write_timing_model -library_name pennon_hdr_$name -cell_name pennon_hdr $::env(VIEWS_DIR)/pennon_hdr_$name.lib
puts "write_views: pennon_hdr_$name.lib"
