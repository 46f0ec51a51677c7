# REGIONAL CLOCK GATES
# The registers behind each tracker clock gate and the detector's gate lie over most of the core
# (up to 2,500 x 1,000 um), and the tree under one gate then spreads its arrivals by up to 0.72 ns
# at the slow corner. Each such gate is copied once for every region of its registers, placed at
# the region's centre and given that region's registers, so that each copy gets a compact tree.
# The copies share the gate's enable, test enable and clock, so the function is unchanged.
set gate_master sg13g2_slgcp_1
set regions_by_gate {
    u_tracker/u_clock_gate/u_icg 3
    u_tracker/g_slot_clock*.u_clock_gate/u_icg 3
    u_detector/u_clock_gate/u_icg 2
}
set block [ord::get_db_block]

proc ::region_labels {points count} {
    set sorted [lsort -real -index 0 $points]
    set size [llength $points]
    set centres {}
    for {set k 0} {$k < $count} {incr k} {
        lappend centres [lrange [lindex $sorted [expr {int(($k + 0.5) * $size / $count)}]] 0 1]
    }
    for {set pass 0} {$pass < 30} {incr pass} {
        set labels {}
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            for {set k 0} {$k < $count} {incr k} {
                lassign [lindex $centres $k] cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} { set best_distance $distance; set best $k }
            }
            lappend labels $best
            lassign [lindex $sums $best] sx sy sn
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
        }
        set centres [lmap sum $sums { lassign $sum sx sy sn; list [expr {$sx / max($sn, 1)}] [expr {$sy / max($sn, 1)}] }]
    }
    return [list $labels $centres]
}

set copies 0
foreach {pattern count} $regions_by_gate {
    set matched 0
    foreach gate [$block getInsts] {
        if {[[$gate getMaster] getName] ne $gate_master || ![string match $pattern [$gate getName]]} continue
        incr matched
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        set points {}
        foreach iterm [$gated getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks $iterm
            lappend points [list $x $y]
        }
        lassign [::region_labels $points $count] labels centres
        set nets [list $gated]
        for {set k 1} {$k < $count} {incr k} {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$k"]
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set net [odb::dbNet_create $block "[$gated getName]_region$k"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            lassign [lindex $centres $k] cx cy
            $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
            $copy setPlacementStatus PLACED
            lappend nets $net
            incr copies
        }
        lassign [lindex $centres 0] cx cy
        $gate setLocation [expr {int($cx)}] [expr {int($cy)}]
        foreach iterm $sinks label $labels {
            if {$label == 0} continue
            $iterm disconnect
            $iterm connect [lindex $nets $label]
        }
    }
    if {!$matched} { error "clock_gates.tcl: no clock gate matches $pattern" }
}
# UNGATED REGIONS
# The registers on the clock port's net span the core's whole width in the middle band, and one
# tree over them spreads by 0.5 ns. A clock buffer for each region takes that region's registers,
# so that the tree builder gives each its own tree as it does behind a gate.
set ungated_regions 3
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set port_net [[$block findBTerm clk] getNet]
set sinks {}
set points {}
foreach iterm [$port_net getITerms] {
    if {![[[$iterm getInst] getMaster] isSequential] || [[[$iterm getInst] getMaster] getName] eq $gate_master} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks $iterm
    lappend points [list $x $y]
}
if {![llength $sinks]} { error "clock_gates.tcl: no register on the clock port's net" }
lassign [::region_labels $points $ungated_regions] labels centres
set roots {}
for {set k 0} {$k < $ungated_regions} {incr k} {
    set root [odb::dbInst_create $block $root_master clock_region_$k]
    set net [odb::dbNet_create $block clock_region_net_$k]
    $net setSigType CLOCK
    [$root findITerm A] connect $port_net
    [$root findITerm X] connect $net
    lassign [lindex $centres $k] cx cy
    $root setLocation [expr {int($cx)}] [expr {int($cy)}]
    $root setPlacementStatus PLACED
    lappend roots $net
}
foreach iterm $sinks label $labels {
    $iterm disconnect
    $iterm connect [lindex $roots $label]
}

detailed_placement
puts "clock_gates.tcl: $copies regional copies of clock gates, $ungated_regions regional roots for [llength $sinks] ungated registers"
