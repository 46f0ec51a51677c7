# PIN PLACEMENT
# Every signal pin gets a fixed slot from the floorplan plan, so the global placer and the pin
# placer leave them where the chip's floorplan expects them.
source $::env(KRANJI_PLAN_TCL)

set die  $::kranji_plan::die
set core $::kranji_plan::core
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc ::kranji_pin_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    if {![llength $names]} { error "pins.tcl: no port matches $patterns" }
    return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one edge, from low to high.
proc ::kranji_spread {names edge low high} {
    set die $::kranji_plan::die
    set count [llength $names]
    set step [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west  { set layer Metal3; set x [lindex $die 0]; set y $along }
            east  { set layer Metal3; set x [lindex $die 2]; set y $along }
            south { set layer Metal2; set x $along; set y [lindex $die 1] }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# Sample interface on the middle third of the west edge, report interface on the east edge
set third_low  [expr {[lindex $die 1] + $die_height / 3.0}]
set third_high [expr {[lindex $die 1] + 2.0 * $die_height / 3.0}]
::kranji_spread [::kranji_pin_names {smp_*}] west $third_low $third_high
::kranji_spread [::kranji_pin_names {rpt_*}] east $third_low $third_high

# Clock in the middle of the south channel nearest the die centre, reset beside it
lassign [dict get $::kranji_plan::channels south_45] low high
set middle [expr {($low + $high) / 2.0}]
::kranji_spread clk south [expr {$middle - 4.0}] [expr {$middle + 4.0}]
::kranji_spread rst_n south [expr {$middle - 24.0}] [expr {$middle - 16.0}]

# Test controls and scan inputs in the other south channel, scan outputs in the south-east corner
lassign [dict get $::kranji_plan::channels south_34] low high
::kranji_spread [concat scan_en test_mode [::kranji_pin_names {scan_in*}]] south [expr {$low + 10.0}] [expr {$high - 10.0}]
lassign [dict get $::kranji_plan::channels south_east] low high
::kranji_spread [::kranji_pin_names {scan_out*}] south $low $high

# Anything left unplaced is a port the plan does not know.
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "pins.tcl: port [$term getName] has no slot in the plan"
    }
}
