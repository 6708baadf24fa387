# Block timing at one corner for the tables of doc/integration.rst
source scripts/views_corners.tcl
set corner $::env(CORNER)
set out_dir $::env(REPORT_DIR)
set inputs {s_axis_tvalid s_axis_tdata[11] m_axis_tready s_axil_wdata[31]}
set outputs {s_axis_tready m_axis_tvalid s_axil_rdata[0] scan_out[0]}

read_corner_liberty $corner
read_db $::env(ODB)
read_spef [corner_spef $corner]

# The model's constraints, with the sampled inputs timed from the ideal clock edge at the
# port, so that a slack reads directly as the outside delay that the port allows.
set source [open $::env(VIEWS_DIR)/work/model_func.sdc]
set constraints [split [read $source] \n]
close $source
set kept {}
set uncertainty {}
set clocks {}
set loads {}
foreach line $constraints {
    if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
        dict set uncertainty $clock $value
    }
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$} $line -> value port]} {
        dict set loads $port $value
    }
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port] \
            && $port in $inputs} {
        dict set clocks $port $clock
        continue
    }
    lappend kept $line
}
foreach port $inputs {
    if {![dict exists $clocks $port]} {
        error "model_func.sdc gives $port no input delay"
    }
    lappend kept "set_input_delay 0 -clock [dict get $clocks $port] \[get_ports {$port}\]"
}
set sdc_file $out_dir/report_$corner.sdc
set sink [open $sdc_file w]
puts $sink [join $kept \n]
close $sink
read_sdc $sdc_file

set report [open $out_dir/block_$corner.tsv w]
puts $report [join {section name field value} \t]
proc emit {section name field value} {
    puts $::report [join [list $section $name $field $value] \t]
}
proc ns {value} {
    return [format %.4f $value]
}

# clock insertion, late arrivals at the clock pins
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
foreach clock {pix_clk cfg_clk} {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "no $clock arrival at [get_full_name $pin]"
        }
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    set flops [lsort -real $flops]
    emit clock $clock registers [llength $flops]
    emit clock $clock earliest [ns [lindex $flops 0]]
    emit clock $clock latest [ns [lindex $flops end]]
    emit clock $clock mean [ns [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]]
    if {[llength $macros]} {
        set macros [lsort -real $macros]
        emit clock $clock sram_earliest [ns [lindex $macros 0]]
        emit clock $clock sram_latest [ns [lindex $macros end]]
    }
    set period [get_property [get_clocks $clock] period]
    emit clock $clock period [ns $period]
}

# crossings between the clocks
foreach {from to} {pix_clk cfg_clk cfg_clk pix_clk} {
    foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                      -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            error "no path from $from to $to"
        }
        set worst [lindex [lsort -real [lmap end $ends {sta::time_sta_ui [$end slack]}]] 0]
        emit crossing $from>$to $delay [ns $worst]
    }
}

# sampled inputs: the latest outside arrival that meets setup, less the uncertainty, which the top applies itself
foreach port $inputs {
    set clock [dict get $clocks $port]
    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        error "no setup path from $port"
    }
    set slack [lindex [lsort -real [lmap end $ends {sta::time_sta_ui [$end slack]}]] 0]
    set period [get_property [get_clocks $clock] period]
    emit input $port clock $clock
    emit input $port setup [ns [expr {$period - $slack - [dict get $uncertainty $clock]}]]
}

# sampled outputs: clock-to-output from the ideal edge at the clock port, and the port's load
foreach port $outputs {
    foreach delay {max min} {
        set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
            error "no $delay path to $port"
        }
        set arrivals [lmap end $ends {sta::time_sta_ui [$end data_arrival_time]}]
        set value [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
        emit output $port $delay [ns $value]
    }
    if {![dict exists $loads $port]} {
        error "model_func.sdc gives $port no load"
    }
    emit output $port load [dict get $loads $port]
}

# registers of cfg_clk, for the scan chains' clocks
foreach pin [all_registers -clock cfg_clk -clock_pins] {
    emit register [get_full_name [get_cells -of_objects $pin]] clock cfg_clk
}
close $report
puts "views_report: $corner written to $out_dir/block_$corner.tsv"
