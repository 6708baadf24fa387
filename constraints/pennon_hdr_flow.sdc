# Implementation constraints: functional budgets with the test controls left free
# Path groups are left to the reports, because scan replacement renews the registers they would name.

# clocks
create_clock -name pix_clk -period 8.695 [get_ports pix_clk]
create_clock -name cfg_clk -period 17.39 [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# flow slew target
# The flow repairs every net to half of the library's slew limit. Without it the reset
# tree was left as chains of small buffers with up to 1.9 ns of slew, and through the
# clock gates' enables, which see an early clock, it missed setup by 1.3 ns.
set_max_transition 1.2 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [get_ports s_axis_tready]
set_load 0.040 [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_load 0.040 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_load 0.020 [get_ports scan_out*]

source /opt/signoff/sdc.tcl

# sensor stream on pix_clk
set pix_outside [at_mean_arrival pix_clk]
set sensor_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$pix_outside -max 3.5 $sensor_inputs
set_input_delay {*}$pix_outside -min 0.0 $sensor_inputs
set_output_delay {*}$pix_outside -max 4.35 [get_ports s_axis_tready]
set_output_delay {*}$pix_outside -min 0.0 [get_ports s_axis_tready]

# pixel stream on pix_clk
set_input_delay {*}$pix_outside -max 4.35 [get_ports m_axis_tready]
set_input_delay {*}$pix_outside -min 0.0 [get_ports m_axis_tready]
set pixel_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$pix_outside -max 4.35 $pixel_outputs
set_output_delay {*}$pix_outside -min 0.0 $pixel_outputs

# scan ports carry no data while scan_en is low, but keep a budget so no port goes untimed
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$pix_outside -max 4.35 $scan_inputs
set_input_delay {*}$pix_outside -min 0.0 $scan_inputs
set_output_delay {*}$pix_outside -max 4.35 [get_ports scan_out*]
set_output_delay {*}$pix_outside -min 0.0 [get_ports scan_out*]

# Leaving scan_en and test_mode free lets repair see the shift paths and the reset bypass at functional speed.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$pix_outside -max 4.35 $test_inputs
set_input_delay {*}$pix_outside -min 0.0 $test_inputs

# configuration bus on cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]
set config_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set config_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$cfg_outside -max 7.8 $config_inputs
set_input_delay {*}$cfg_outside -min 0.0 $config_inputs
set_output_delay {*}$cfg_outside -max 7.8 $config_outputs
set_output_delay {*}$cfg_outside -min 0.0 $config_outputs

# resets
# pix_rst_n is asynchronous and reaches only the first stage of its synchronizer here.
# The bound of one pix_clk period keeps that net short, and hold has no meaning for it.
set_max_delay -ignore_clock_latency -from [get_ports pix_rst_n] 8.695
set_false_path -hold -from [get_ports pix_rst_n]
# cfg_rst_n is asynchronous and reaches only the first stage of its synchronizer here.
# It gets the same bound as pix_rst_n, since the two synchronizers sit side by side.
set_max_delay -ignore_clock_latency -from [get_ports cfg_rst_n] 8.695
set_false_path -hold -from [get_ports cfg_rst_n]
