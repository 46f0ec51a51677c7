# MACRO PLACEMENT
# Each kit SRAM is found by query as <wrapper>/u_mem and placed, fixed, where the plan puts its
# wrapper. A macro that the plan does not name, or a planned one that is missing, stops the flow.
source $::env(KRANJI_PLAN_TCL)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set halo  [expr {round($::kranji_plan::halo * $dbu)}]
set found {}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![regexp {^(u_\w+)/u_mem$} [$inst getName] -> wrapper] || ![dict exists $::kranji_plan::macros $wrapper]} {
        error "macros.tcl: macro [$inst getName] ([$master getName]) has no place in the plan"
    }
    lassign [dict get $::kranji_plan::macros $wrapper] x y orient planned_master
    if {[$master getName] ne $planned_master} {
        error "macros.tcl: $wrapper holds [$master getName], the plan expects $planned_master"
    }

    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    lappend found $wrapper
    puts "macros.tcl: [$inst getName] at $x $y $orient"
}

foreach wrapper [dict keys $::kranji_plan::macros] {
    if {$wrapper ni $found} { error "macros.tcl: the netlist has no macro for $wrapper" }
}

# CHANNEL KEEP-OUTS
# Soft blockages over the channels between macros of a row keep the global placer from filling
# them, while buffers can still be legalized there later.
foreach box $::kranji_plan::soft_blockages {
    lassign $box x1 y1 x2 y2
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}
