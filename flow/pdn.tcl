source $::env(KRANJI_PLAN_TCL)

# SUPPLY NETS
# The SRAM array supply VDDARRAY! runs at the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 PAIRS
# VDD and VSS straps go in pairs, 4 um apart, at an eighth of the macro column pitch, placed so that
# a pair runs down the middle of every channel between macros. The rows in a channel are then
# reached, which a uniform pitch would miss.
set core_x [lindex $::kranji_plan::core 0]
lassign [dict get $::kranji_plan::channels south_34] low high
set first_channel [expr {($low + $high) / 2.0}]
lassign [dict get $::kranji_plan::channels south_45] low high
set pair_pitch [expr {(($low + $high) / 2.0 - $first_channel) / 8.0}]
set strap_width 3.2
set strap_gap 4.0
set pair_offset [expr {fmod($first_channel - $strap_gap / 2.0 - $strap_width - $core_x, $pair_pitch)}]

# CORE GRID
# The TopMetal1 straps are the block's supply pins; TopMetal2 stays free for the chip. Metal5
# straps lie midway between two rails (offset is to the centre), since a wide strap over a rail
# blocks the rail's via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -spacing 35.8 -pitch 75.6 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_gap -pitch $pair_pitch \
    -offset $pair_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAM supply pins run upright on Metal4, VDD! over the periphery and VDDARRAY! over the array.
# Metal5 straps every 20 um cross both stretches in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
