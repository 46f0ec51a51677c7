# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(KRANJI_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# A self-test passes a script here that damages the design in memory first.
if {[info exists ::env(KRANJI_CI_FAULT)] && $::env(KRANJI_CI_FAULT) ne ""} {
    puts "CI: planting $::env(KRANJI_CI_FAULT)"
    source $::env(KRANJI_CI_FAULT)
}

# CONSTRAINTS
# Findings print as CI-FAIL lines or as the timer's own warnings; flow/check_flow_log.py fails on both.
puts "CI: reading $::env(KRANJI_SDC) in mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : {flow}}]"
read_sdc $::env(KRANJI_SDC)
estimate_parasitics -placement
check_setup -verbose
report_checks -unconstrained -path_delay max -format end -group_path_count 3

set block [ord::get_db_block]
proc ::ci_fail {message} {
    puts "CI-FAIL: $message"
    incr ::ci_failures
}
set ::ci_failures 0

# MACROS
# Each macro is fixed, inside the core, on the manufacturing grid and clear of every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} { ::ci_fail "macro $name is not fixed ([$inst getPlacementStatus])" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        ::ci_fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { ::ci_fail "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            ::ci_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {![llength $macros]} { ::ci_fail "the design has no macros" }
puts "CI: [llength $macros] macros checked"

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { ::ci_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
    }
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} { ::ci_fail "no supply net $net"; continue }
    check_power_grid -net $net -floorplanning
}

puts "CI: $::ci_failures findings"
puts "CI-DONE"
