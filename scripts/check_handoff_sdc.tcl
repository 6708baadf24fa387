# Reads a hand-off SDC on the hand-off netlist in a fresh sta, and compares its port timing with the project SDC's
source scripts/views_corners.tcl
source scripts/port_delays.tcl
set mode $::env(MODE)
set views $::env(VIEWS_DIR)
set sdc_file $views/pennon_hdr_$mode.sdc
set reference $views/work/ports_${mode}_project.tsv
set corners [dict keys $::views_corners]
set problems 0

proc problem {message} {
    puts "FAIL  $message"
    incr ::problems
}

foreach file [list $sdc_file $reference $views/pennon_hdr.v] {
    if {![file readable $file]} {
        puts "FAIL  cannot read $file"
        exit 1
    }
}

# Only plain SDC commands may appear, so that the file reads in any timer.
set plain {current_design create_clock set_clock_uncertainty set_propagated_clock group_path set_max_delay
    set_false_path set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay set_output_delay}
set source [open $sdc_file]
set number 0
set command ""
while {[gets $source line] >= 0} {
    incr number
    if {$command eq "" && [regexp {^\s*(#|$)} $line]} {
        continue
    }
    append command $line \n
    if {[string index $line end] eq "\\" || ![info complete $command]} {
        continue
    }
    set word [lindex [regexp -inline {^\s*(\S+)} $command] 1]
    if {$word ni $plain} {
        problem "$sdc_file:$number: $word is not a plain SDC command"
    }
    set command ""
}
close $source
if {$command ne ""} {
    problem "$sdc_file ends inside a command"
}

# design, three corners
define_corners {*}$corners
foreach corner $corners {
    read_corner_liberty $corner $corner
}
read_verilog $views/pennon_hdr.v
link_design pennon_hdr
foreach corner $corners {
    read_spef -corner $corner [corner_spef $corner]
}

# The file must read without a message and leave no trace of the sign-off helper.
with_output_to_variable ::sdc_messages {
    set ::sdc_status [catch {read_sdc $::sdc_file} ::sdc_error]
}
if {$::sdc_status} {
    problem "$sdc_file does not read: $::sdc_error"
}
foreach line [split [string trim $::sdc_messages] \n] {
    if {$line ne ""} {
        problem "reading $sdc_file: $line"
    }
}
if {[namespace exists ::clock_arrival] || [info procs ::at_mean_arrival] ne "" || [info procs ::mean_clock_arrival] ne ""} {
    problem "reading $sdc_file defined the sign-off helper's procedures"
}
if {[llength [all_clocks]] != 2} {
    problem "[llength [all_clocks]] clocks defined, 2 expected"
}

# port timing against the project SDC, read in openroad with the database
write_port_delays $views/work/ports_${mode}_handoff.tsv $corners
proc rows {file} {
    set source [open $file]
    gets $source
    set found {}
    while {[gets $source line] >= 0} {
        lassign [split $line \t] port corner delay slack time
        dict set found "$port $corner $delay" [list $slack $time]
    }
    close $source
    return $found
}
set expected [rows $reference]
set measured [rows $views/work/ports_${mode}_handoff.tsv]
if {[dict size $expected] == 0} {
    problem "$reference holds no ports"
}
set timed 0
dict for {key values} $expected {
    if {![dict exists $measured $key]} {
        problem "$key: not timed from the hand-off SDC"
    } elseif {[dict get $measured $key] ne $values} {
        problem "$key: slack and port time [dict get $measured $key] against [join $values { }] from the project SDC"
    } elseif {[lindex $values 0] ne "-"} {
        incr timed
    }
}
dict for {key values} $measured {
    if {![dict exists $expected $key]} {
        problem "$key: timed only from the hand-off SDC"
    }
}

puts "check_handoff_sdc: $mode, $timed port checks equal at $corners, $problems problems"
exit [expr {$problems > 0}]
