# Supply checks: every supply pin on a net, every net of the grid connected to its pins

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 10} {
                utl::warn FLW 920 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
            }
        }
    }
}
if {$floating} {
    utl::error FLW 921 "$floating supply pins are not connected."
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
