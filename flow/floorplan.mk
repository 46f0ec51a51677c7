# DIE_AREA and CORE_AREA come from the frozen plan, which flow/floorplan.py writes.
-include $(KRANJI_PLAN_MK)

# ABC's buffers go at the floorplan, and repair_design places its own.
export REMOVE_ABC_BUFFERS = 1

export MAKE_TRACKS         = $(KRANJI_FLOW)/tracks.tcl
export FASTROUTE_TCL       = $(KRANJI_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(KRANJI_FLOW)/scan.tcl
export IO_CONSTRAINTS      = $(KRANJI_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(KRANJI_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(KRANJI_FLOW)/tapcell.tcl
export PDN_TCL             = $(KRANJI_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(KRANJI_FLOW)/pdn_check.tcl
