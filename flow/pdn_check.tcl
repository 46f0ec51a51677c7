# SUPPLY CHECKS
# Every supply pin must sit on its net and each net must form one grid, or the flow stops here.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "UNCONNECTED SUPPLY [$inst getName]/[[$iterm getMTerm] getName]"
            incr unconnected
        }
    }
}
if {$unconnected} { error "pdn_check.tcl: $unconnected supply pins are on no net" }

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
