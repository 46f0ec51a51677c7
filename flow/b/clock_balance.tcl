# BRANCH BALANCE
# The tree builder balances the gated trees against each other only coarsely, and their mean
# arrivals differ by up to 0.6 ns at the slow corner. Each gate whose registers arrive early on
# average gets a chain of buffers ahead of its clock pin, and each regional root of the ungated
# registers one ahead of its input, until every branch mean lies within half a buffer of the latest.
set ::balance_gate sg13g2_slgcp_1
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster sg13g2_buf_4]

proc ::balance_branch {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return [list ungated ""] }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::balance_gate} { return [list [$inst getName] [$inst findITerm CLK]] }
        if {[string match clock_region_* [$inst getName]]} { return [list [$inst getName] [$inst findITerm A]] }
        set next ""
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set next $iterm } }
        if {$next eq ""} { return [list ungated ""] }
        # An ungated tree's root is the last buffer below the clock port.
        if {[llength [[$next getNet] getBTerms]]} { return [list "ungated [$inst getName]" $next] }
        set net [$next getNet]
    }
}

set step 0.1  ;# one buffer stage at the slow corner, ns
set added 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set values {}
    set roots {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {[string match */u_mem/* [sta::get_full_name $pin]]} continue
            lassign [::balance_branch [[sta::sta_to_db_pin $pin] getNet]] branch root
            dict lappend values $branch [dict get $corners slow]
            if {$root ne ""} { dict set roots $branch $root }
        }
    }
    set means {}
    dict for {branch list} $values { dict set means $branch [expr {[tcl::mathop::+ {*}$list] / [llength $list] * 1e9}] }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set moved 0
    dict for {branch mean} $means {
        set stages [expr {int(round(($latest - $mean) / $step))}]
        if {$stages < 1 || ![dict exists $roots $branch]} continue
        for {set k 0} {$k < $stages} {incr k} {
            set root [dict get $roots $branch]
            set source [$root getNet]
            set buffer [odb::dbInst_create $block $balance_master clock_balance_$added]
            set delayed [odb::dbNet_create $block clock_balance_net_$added]
            $delayed setSigType CLOCK
            lassign [[$root getInst] getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $root disconnect
            $root connect $delayed
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $delayed
            incr added
        }
        puts [format "clock_balance.tcl: pass %d %s mean %.3f ns, %d buffers" $pass $branch $mean $stages]
        incr moved
    }
    if {!$moved} break
}
detailed_placement
estimate_parasitics -placement
puts "clock_balance.tcl: $added buffers"
