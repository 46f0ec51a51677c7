# DESIGN
export DESIGN_NAME     = kranji_npd
export DESIGN_NICKNAME = kranji_npd
export PLATFORM        = ihp-sg13g2

# The root Makefile passes KRANJI_ROOT and the RTL list from design.json.
KRANJI_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KRANJI_FLOW  = $(KRANJI_ROOT)/flow
export KRANJI_ROOT
export KRANJI_FLOW

export VERILOG_FILES      = $(KRANJI_RTL)
export SDC_FILE           = $(KRANJI_FLOW)/kranji_npd.sdc
export SYNTH_HDL_FRONTEND = slang

# ORFS unsets SDC_FILE after synthesis, so the POST_CTS_TCL hook finds the source here.
export KRANJI_SDC = $(SDC_FILE)

# SRAM VIEWS
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Slow for setup, fast for hold, macros in both.
export CORNERS = slow fast

# STAGES
include $(KRANJI_FLOW)/synth.mk
include $(KRANJI_FLOW)/floorplan.mk
include $(KRANJI_FLOW)/place.mk
include $(KRANJI_FLOW)/cts.mk
include $(KRANJI_FLOW)/route.mk

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISHING
# Decap cells break Metal1 spacing beside the rails.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL   = 1

# RUN
export NUM_CORES ?= 8
export OR_SEED    = 7
