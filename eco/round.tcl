source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set prefix [expr {[info exists ::env(ECO_NAME_PREFIX)] ? $::env(ECO_NAME_PREFIX) : "eco144"}]

# NAMES
# The tree builder escaped the slashes in the names of its buffers and nets under kept modules,
# and sign-off writes its parasitics with plain names. The names are made plain for this session,
# so that the parasitics annotate, and are restored before the database is written.
set escaped {inst {} net {}}
foreach kind {inst net} objects [list [$block getInsts] [$block getNets]] {
    foreach object $objects {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            dict set escaped $kind $plain [$object getName]
            $object rename $plain
        }
    }
}

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# A net is routed again when any of its pins belongs to another cell, master or place.
proc net_pins {block places} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [[$iterm getInst] getName]
            lappend terms "$inst/[[$iterm getMTerm] getName] [dict get $places $inst]"
        }
        foreach bterm [$net getBTerms] { lappend terms [$bterm getName] }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# FILL
# Filler cells and metal fill go now and come back after routing.
remove_fillers
foreach fill [$block getFills] { odb::dbFill_destroy $fill }
set start [cell_places $block]
set start_pins [net_pins $block $start]

# PARASITICS
# Nets that the edits change are estimated from the incremental global route. Every other net
# carries sign-off's own extraction of the previous round at its corner.
global_route -start_incremental
estimate_parasitics -global_routing
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    sta::set_path_divider |
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
    sta::set_path_divider /
}

# CONSTRAINTS
# The func mode at the 144 MHz period; the make target sets SIGNOFF_MODE and KRANJI_PERIOD_NS.
set ::clock_tree_built 1
read_sdc $::env(KRANJI_SDC)

puts "ROUND $round START"
set start_slack [sta::worst_slack -max]
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -violators

# SETUP
# Sizing and buffering only. Pin swaps and cloned gates are outside the allowed edits, and the
# kit has one threshold voltage.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_pin_swap -skip_gate_cloning -skip_vt_swap -skip_crit_vt_swap \
    -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose

# HOLD
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(ECO_BUFFER_PERCENT) -verbose

# OWN EDITS
# A revision may name a script of further edits in ECO_EDITS, which runs here after the repairs.
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
}

# ELECTRICAL
# repair_design is not used, because OpenSTA counts the antenna diodes as fanout and it then
# buffers nets that sign-off finds within the limit of 8. The driver of a net over the slew limit
# is upsized instead, and a driver over the capacitance limit (0.3 pF at every size) gets a buffer
# that takes its loads. These edits come after the repair commands, which stop on a net changed
# outside them (EST-0104).
proc limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set found {capacitance {} slew {}}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} { dict lappend found $kind $kind $pin }
    }
    # Buffers first: insert_buffer also stops once a cell has been resized outside it.
    return [concat [dict get $found capacitance] [dict get $found slew]]
}

proc net_driver {pin_name} {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        return $driver
    }
    return ""
}

set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : {}}]
set fixed {}
set buffer_index 0
foreach {kind pin} [limit_violators] {
    set driver [net_driver $pin]
    if {$driver eq ""} { puts "ROUND $round LIMIT $kind $pin has no cell driver"; continue }
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {$name in $fixed} continue
    lappend fixed $name
    set master [get_property $inst ref_name]
    if {$kind eq "capacitance"} {
        set place [lmap value [[sta::sta_to_db_inst $inst] getLocation] { ord::dbu_to_microns $value }]
        insert_buffer -net [get_nets -of_objects $driver] -buffer_cell sg13g2_buf_4 -location $place \
            -buffer_name ${prefix}_cap_$buffer_index -net_name ${prefix}_cap_net_$buffer_index
        puts "ROUND $round LIMIT capacitance $name gets buffer ${prefix}_cap_$buffer_index"
        incr buffer_index
        continue
    }
    regexp {^(.*)_(\d+)$} $master -> family size
    set larger {}
    foreach cell [get_lib_cells -quiet ${family}_*] {
        set candidate [get_name $cell]
        if {[regexp "^${family}_(\\d+)\$" $candidate -> other] && $other > $size && $candidate ni $dont_use} {
            lappend larger [list $other $candidate]
        }
    }
    if {![llength $larger]} { puts "ROUND $round LIMIT slew $name ($master) has no larger size"; continue }
    set upsized [lindex [lsort -integer -index 0 $larger] 0 1]
    replace_cell $inst [lindex [get_lib_cells $upsized] 0]
    puts "ROUND $round LIMIT slew $name $master to $upsized"
}

puts "ROUND $round EDITED"
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -violators

# A round that gains nothing on the worst path is stopped before it is routed.
if {[sta::worst_slack -max] <= $start_slack && $start_slack < 0} {
    error "round.tcl: round $round does not converge, worst setup slack [sta::worst_slack -max] ns from $start_slack ns"
}

# LEGALIZATION
# Every cell that the edits left alone is locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
        && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set final [cell_places $block]
set touched 0
dict for {name place} $final {
    if {![dict exists $start $name] || [dict get $start $name] ne $place} { incr touched }
}
dict for {name place} $start {
    if {![dict exists $final $name]} { incr touched }
}
puts "ROUND $round CELLS $touched touched"

# WIRES
set rerouted 0
dict for {name terms} [net_pins $block $final] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "ROUND $round NETS $rerouted rerouted"
global_route -end_incremental -congestion_report_file $::env(ECO_REPORTS)/round${round}_congestion.rpt

# ROUTING
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(ECO_REPORTS)/round${round}_drc.rpt -or_seed $::env(OR_SEED) \
    -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
set antennas [check_antennas -report_file $::env(ECO_REPORTS)/round${round}_antennas.rpt]
puts "ROUND $round ANTENNAS $antennas"
if {![design_is_routed]} { error "round.tcl: round $round left unrouted nets" }
set report [open $::env(ECO_REPORTS)/round${round}_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "ROUND $round DRC $markers"

# FINISHING
filler_placement $::env(FILL_CELLS)
density_fill -rules $::env(FILL_CONFIG)
global_connect
check_placement -verbose

# OUTPUT
dict for {plain name} [dict get $escaped inst] {
    set inst [$block findInst $plain]
    if {$inst ne "NULL"} { $inst rename $name }
}
dict for {plain name} [dict get $escaped net] {
    set net [$block findNet $plain]
    if {$net ne "NULL"} { $net rename $name }
}
write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
puts "ECO-DONE"
