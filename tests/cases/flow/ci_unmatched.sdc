# The block's constraints plus one that names a port the block does not have.
source $::env(KRANJI_ROOT)/flow/kranji_npd.sdc
set_false_path -hold -from [get_ports smp_strobe]
