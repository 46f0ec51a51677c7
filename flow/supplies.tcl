# Cells added since the power grid (port buffers, repair buffers, ties) join VDD and VSS by the
# global connection rules that pdn.tcl stored in the database.
global_connect
