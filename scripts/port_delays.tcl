# Worst slack at every port, per corner and side, with the port's arrival (inputs) or required time (outputs)
proc write_port_delays {file corners} {
    set items {}
    foreach port [all_inputs] {
        lappend items [get_full_name $port] from
    }
    foreach port [all_outputs] {
        lappend items [get_full_name $port] to
    }
    set out [open $file w]
    puts $out [join {port corner delay slack time} \t]
    foreach {port side} $items {
        foreach corner $corners {
            foreach delay {max min} {
                set worst ""
                foreach end [find_timing_paths -$side [get_ports $port] -path_delay $delay -scenes $corner \
                                 -group_path_count 1 -endpoint_path_count 1] {
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        if {$side eq "from"} {
                            set time [sta::time_sta_ui [[[$end path] start_path] arrival]]
                        } else {
                            set time [sta::time_sta_ui [$end data_required_time]]
                        }
                    }
                }
                if {$worst eq ""} {
                    puts $out [join [list $port $corner $delay - -] \t]
                } else {
                    puts $out [format "%s\t%s\t%s\t%.4f\t%.4f" $port $corner $delay $worst $time]
                }
            }
        }
    }
    close $out
}
