# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(KRANJI_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# From the clock tree on, clocks are propagated and the port budgets follow the tree.
if {[regexp {^[456]_} $::env(KRANJI_ODB)]} { set ::clock_tree_built 1 }
if {[info exists ::env(KRANJI_SPEF)] && $::env(KRANJI_SPEF) ne ""} {
    read_sdc $::env(KRANJI_SDC)
    foreach corner {slow fast} { read_spef -corner $corner $::env(KRANJI_SPEF) }
    set parasitics "extracted"
} else {
    read_sdc $::env(KRANJI_SDC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

puts "MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}] PERIOD $::env(KRANJI_PERIOD_NS) ns ($::env(KRANJI_ODB), slow corner, $parasitics)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3

# WORST PATH INTO EACH UNIT
set units {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(u_\w+)/} [$inst getName] -> unit] && $unit ni $units} { lappend units $unit }
}
puts "WORST PATHS"
foreach unit [lsort $units] {
    report_checks -path_delay max -scenes slow -path_group core_clk -to [get_cells $unit/*] -format summary -digits 3
}
report_checks -path_delay max -scenes slow -path_group core_clk -to [all_outputs] -format summary -digits 3
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 3 -format full \
    -fields {fanout} -digits 3
puts "SLACK-DONE"
