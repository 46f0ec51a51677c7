# SCAN CHAINS
# Eight chains, stitched by location once the global placer has spread the flops. The die is cut
# into eight vertical strips of equal flop count, and each chain runs up the west half of its strip
# and back down the east half, so that it starts and ends near the south edge with its pins.
set chains 8
set bin_um 20.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $chains} { error "scan_stitch.tcl: only $total scan flops" }

# The first stage of the reset synchronizer must never end a chain.
set first_stage {}
foreach item $flops {
    if {[string match *reset_sync*stage1* [[lindex $item 0] getName]]} { lappend first_stage [lindex $item 0] }
}
if {[llength $first_stage] != 1} {
    error "scan_stitch.tcl: expected one reset synchronizer first stage, found [llength $first_stage]"
}

# STRIPS AND ORDER
set by_x [lsort -integer -index 1 $flops]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$base + ($chain < $extra ? 1 : 0)}]
    set strip [lrange $by_x $start [expr {$start + $size - 1}]]
    incr start $size

    # West half up, east half down, each in rows of bin_um walked alternately.
    set half [expr {$size / 2}]
    set west [lrange $strip 0 [expr {$half - 1}]]
    set east [lrange $strip $half end]
    set order {}
    foreach part [list $west $east] direction {up down} {
        set rows [dict create]
        foreach item $part {
            set row [expr {int([lindex $item 2] / ($bin_um * $dbu))}]
            dict lappend rows $row $item
        }
        set row_keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set row_keys [lreverse $row_keys] }
        set flip 0
        foreach row $row_keys {
            set cells [lsort -integer -index 1 [dict get $rows $row]]
            if {$flip} { set cells [lreverse $cells] }
            set flip [expr {!$flip}]
            foreach item $cells { lappend order [lindex $item 0] }
        }
    }

    if {[lindex $order end] eq [lindex $first_stage 0]} {
        set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
    lappend orders $order
}

# STITCH
# Port buffering ran before the chains existed, so every scan port gets its own buffer here.
proc ::scan_port_buffer {block name location} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::scan_pin_location {block port} {
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 5000)}]
    return [list $x $y]
}

proc ::scan_output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_q_[string map {/ _ . _} [$inst getName]]"]
        $q connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan_stitch.tcl: scan ports of chain $chain missing" }

    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
        $in_port connect $port_net
    }
    set buffer [::scan_port_buffer $block scan_in_buffer_$chain [::scan_pin_location $block $in_port]]
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $previous
    foreach inst [lindex $orders $chain] {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [::scan_output_net $block $inst]
    }

    # The RTL ties scan_out low. Its tie cell is removed with the net it drove.
    set old [$out_port getNet]
    $out_port disconnect
    set buffer [::scan_port_buffer $block scan_out_buffer_$chain [::scan_pin_location $block $out_port]]
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $out_port connect $port_net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] ne "sg13g2_tielo"} {
                error "scan_stitch.tcl: scan_out\[$chain\] was driven by [$driver getName], not a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
    puts "scan_stitch.tcl: chain $chain has [llength [lindex $orders $chain]] flops, last [[lindex [lindex $orders $chain] end] getName]"
}

# The chain order goes beside the results for the shift simulation.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set position 0
    foreach inst [lindex $orders $chain] {
        puts $listing "$chain $position [$inst getName]"
        incr position
    }
}
close $listing

source $::env(KRANJI_FLOW)/supplies.tcl
