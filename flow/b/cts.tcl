# BRANCH BALANCE
# The branches are balanced on the built tree before the SRAM clock advance and the far-register
# buffers of 1.0's tree step, which then read the balanced register mean.
set ::clock_tree_built 1
source $::env(KRANJI_SDC)
estimate_parasitics -placement
source $::env(KRANJI_B)/clock_balance.tcl

source $::env(KRANJI_FLOW)/cts.tcl
