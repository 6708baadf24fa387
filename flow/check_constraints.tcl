# Constraint check on the placed design: an SDC must read without a warning and leave
# every endpoint constrained. Runs once per SDC:
#   SDC=... ODB=.../3_place.odb LIB_DIR=... ASYNC_PORTS="pix_rst_n cfg_rst_n" openroad -exit -no_init flow/check_constraints.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)

set problems 0
if {[catch {tee -variable sdc_log [list read_sdc $::env(SDC)]} message]} {
    puts "FAIL  $::env(SDC) stops: $message"
    exit 1
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
        puts "FAIL  $line"
        incr problems
    }
}

# The asynchronous inputs have a set_max_delay and no input delay, so check_setup lists them
# and the first stages they reach. Those items pass; anything else fails.
set async_ports $::env(ASYNC_PORTS)
proc only_async_behind {pin_name} {
    set pins [get_pins -quiet $pin_name]
    if {[llength $pins] != 1} {
        return 0
    }
    set starts [get_fanin -to $pins -startpoints_only -flat]
    if {[llength $starts] == 0} {
        return 0
    }
    foreach start $starts {
        if {[get_full_name $start] ni $::async_ports} {
            return 0
        }
    }
    return 1
}
tee -variable setup_log {check_setup -verbose}
set section ""
foreach line [split $setup_log "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Warning: (.*)} $line -> section]} {
        continue
    }
    set item [string trim $line]
    if {[string match "*missing set_input_delay*" $section] && $item in $async_ports} {
        puts "ok    $item is asynchronous and bounded by set_max_delay"
    } elseif {[string match "*unconstrained endpoints*" $section] && [only_async_behind $item]} {
        puts "ok    $item is reached only from asynchronous inputs"
    } else {
        puts "FAIL  $section $item"
        incr problems
    }
}

puts "check_constraints: $::env(SDC), $problems problems"
exit [expr {$problems > 0}]
