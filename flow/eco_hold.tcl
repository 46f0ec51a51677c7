# HOLD ECO ON THE ROUTED DATABASE
# The flow repairs hold with both corners loaded, and a few shift paths between gated branches
# still miss at sign-off, which times one corner at a time. flow/hold_endpoints.tcl finds them in
# the same way, each pin that it lists gets a delay cell in front of it, and only the touched nets
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set delay_cell sg13g2_dlygate4sd1_1
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $delay_cell]

set listing [open $::env(KRANJI_ECO_PINS)]
set names [lsearch -all -inline -not [split [read $listing] "\n"] ""]
close $listing
set listing [open $::env(KRANJI_ECO_DRIVERS)]
set drivers [lsearch -all -inline -not [split [read $listing] "\n"] ""]
close $listing
if {![llength $names] && ![llength $drivers]} { error "eco_hold.tcl: nothing listed to patch" }

remove_fillers
global_route -start_incremental

# A later round numbers its cells after those of the rounds before it.
proc first_free {block prefix} {
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
    return $index
}

# DRIVE BUFFERS
# A buffer beside each listed driver takes over its whole net, so the driver sees one input.
set drive_master [[ord::get_db] findMaster sg13g2_buf_4]
set first [first_free $block eco_drive_buffer]
set index $first
foreach name $drivers {
    set inst_name [string map {[ \\[ ] \\]} [file dirname $name]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_hold.tcl: no instance $inst_name" }
    set source [$inst findITerm [file tail $name]]
    set net [$source getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set buffer [odb::dbInst_create $block $drive_master eco_drive_buffer_$index]
    set box [$source getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block eco_drive_net_$index]
    foreach iterm [$net getITerms] {
        if {$iterm eq $source} continue
        $iterm disconnect
        $iterm connect $driven
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    incr index
}
puts "eco_hold.tcl: [expr {$index - $first}] drive buffers"

set first [first_free $block eco_hold_delay]
set index $first
foreach name $names {
    set inst_name [string map {[ \\[ ] \\]} [file dirname $name]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco_hold.tcl: no instance $inst_name" }
    set load [$inst findITerm [file tail $name]]
    set net [$load getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }

    # At the pin, not at the instance origin, which for an SRAM lies far from its pins.
    set delay [odb::dbInst_create $block $master eco_hold_delay_$index]
    set box [$load getBBox]
    $delay setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block eco_hold_net_$index]
    [$delay findITerm A] connect $net
    $load disconnect
    $load connect $delayed
    [$delay findITerm X] connect $delayed
    incr index
}
puts "eco_hold.tcl: [expr {$index - $first}] delay cells"

# Only the new cells may move, so no routed pin moves under its wire.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_delay_* [$inst getName]] \
        && ![string match eco_drive_buffer_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose
global_route -end_incremental

# ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO-DONE"
