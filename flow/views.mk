# ==== HAND-OFF VIEWS =========================================================
# 'make views-138' and 'make views-144' build the views of one revision from its routed database
# and GDS into $(VIEWS_WORK)/REVISION, and 'make views' builds both. Another database is given with
# VIEWS_138_ODB=... (or FLOW_WORK=...), and the ECO revision's folder with ECO144_RESULTS=...

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT          ?= $(CURDIR)
PYTHON        ?= python3
FLOW_HOME     ?= /opt/orfs/flow
FLOW_WORK     ?= build/flow
DESIGN_JSON   ?= design.json
VIEWS_WORK    ?= build/views
VIEWS_THREADS ?= 2

# REVISIONS
VIEWS_138_ODB    ?= $(FLOW_WORK)/results/ihp-sg13g2/kranji_npd/base/6_final.odb
VIEWS_138_GDS    ?= $(FLOW_WORK)/results/ihp-sg13g2/kranji_npd/base/6_final.gds
VIEWS_138_PERIOD ?= 7.2338

ECO144_RESULTS   ?= build/eco144/results/ihp-sg13g2/kranji_npd/eco144
VIEWS_144_ODB    ?= $(ECO144_RESULTS)/6_final.odb
VIEWS_144_GDS    ?= $(ECO144_RESULTS)/6_final.gds
VIEWS_144_PERIOD ?= 6.9444

# The frozen outline, in um
VIEWS_DIE = $(shell sed -n 's/^export DIE_AREA *= *[0-9.]* [0-9.]* //p' flow/plan/outline.mk)

# KIT VIEWS BY CORNER
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_MACROS   = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' $(DESIGN_JSON)))

VIEWS_LIBS_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
VIEWS_LIBS_typ  = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)

# Capacitance factor on the platform's nominal extraction rules, as sign-off's maximum, nominal
# and minimum RC corners take it.
VIEWS_RC_slow = 1.12
VIEWS_RC_typ  = 1.0
VIEWS_RC_fast = 0.88

VIEWS_REVISIONS = 138 144
VIEWS_CORNERS  = slow typ fast
VIEWS_MODES    = func scan_shift
VIEWS_RULES    = $(VIEWS_PLATFORM)/rcx_patterns.rules
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# One OpenROAD step: its log must show no tool error and end on its marker line.
# $(1) is the log's name, $(2) the environment and $(3) the script.
VIEWS_LOGS = $(VIEWS_WORK)/$*/logs

define views_step
mkdir -p $(VIEWS_LOGS)
env $(2) $(VIEWS_OPENROAD) $(ROOT)/flow/$(3) > $(VIEWS_LOGS)/$(1).log 2>&1 || \
	{ tail -20 $(VIEWS_LOGS)/$(1).log; echo "views: $(3) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }
$(PYTHON) $(ROOT)/flow/check_flow_log.py $(VIEWS_LOGS)/$(1).log > /dev/null || \
	{ $(PYTHON) $(ROOT)/flow/check_flow_log.py $(VIEWS_LOGS)/$(1).log | head -20; exit 1; }
grep -q '^VIEWS-DONE$$' $(VIEWS_LOGS)/$(1).log
endef

.PHONY: views views-selftest FORCE
FORCE:

views: views-138 views-144

views-%: $(VIEWS_WORK)/%/check.txt
	@cat $<

# INPUTS BY CONTENT
# The stamp is rewritten only when the database, the GDS or the period changes, so a later
# 'make views-138' redoes only what they or the scripts changed.
$(VIEWS_WORK)/%/inputs.sha: FORCE
	@test -n "$(VIEWS_$*_ODB)" || { echo "views: no revision $*"; exit 1; }
	@test -f "$(VIEWS_$*_ODB)" || { echo "views-$*: no database $(VIEWS_$*_ODB)"; exit 1; }
	@test -f "$(VIEWS_$*_GDS)" || { echo "views-$*: no GDS $(VIEWS_$*_GDS)"; exit 1; }
	@test -n "$(VIEWS_MACROS)" || { echo "views-$*: no macro list in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(@D)
	@sum="$$(cat $(VIEWS_$*_ODB) $(VIEWS_$*_GDS) | sha1sum | cut -d' ' -f1) $(VIEWS_$*_PERIOD)"; \
	test -f $@ && test "$$(cat $@)" = "$$sum" || echo "$$sum" > $@

# LAYOUT, ABSTRACT, NETLIST
$(VIEWS_WORK)/%/kranji_npd.gds: $(VIEWS_WORK)/%/inputs.sha
	cp $(VIEWS_$*_GDS) $@

$(VIEWS_WORK)/%/kranji_npd.lef: $(VIEWS_WORK)/%/inputs.sha flow/views_abstract.tcl flow/views_lef.py
	$(call views_step,abstract,VIEWS_ODB=$(VIEWS_$*_ODB) VIEWS_LEF=$(VIEWS_LOGS)/abstract_raw.lef,views_abstract.tcl)
	$(PYTHON) flow/views_lef.py $(VIEWS_LOGS)/abstract_raw.lef --tech-lef $(VIEWS_TECH_LEF) --out $@

$(VIEWS_WORK)/%/kranji_npd.v $(VIEWS_WORK)/%/kranji_npd_pg.v: $(VIEWS_WORK)/%/inputs.sha flow/views_netlist.tcl
	$(call views_step,netlist,VIEWS_ODB=$(VIEWS_$*_ODB) VIEWS_NETLIST=$(@D)/kranji_npd.v \
		VIEWS_NETLIST_PG=$(@D)/kranji_npd_pg.v,views_netlist.tcl)
	test -s $(@D)/kranji_npd.v && test -s $(@D)/kranji_npd_pg.v

# PARASITICS AND TIMING MODELS
# Each corner is extracted and modelled in sessions of its own. With several corners loaded, the
# fast model would get the slow corner's delays.
define views_corner
$(VIEWS_WORK)/%/kranji_npd_$(1).spef: $(VIEWS_WORK)/%/inputs.sha flow/views_spef.tcl
	$$(call views_step,spef_$(1),VIEWS_ODB=$$(VIEWS_$$*_ODB) VIEWS_SPEF=$$@ VIEWS_CORNER=$(1) \
		VIEWS_RC_FACTOR=$(VIEWS_RC_$(1)) VIEWS_RCX_RULES=$(VIEWS_RULES),views_spef.tcl)
	test -s $$@

$(VIEWS_WORK)/%/kranji_npd_$(1).lib: $(VIEWS_WORK)/%/kranji_npd_$(1).spef flow/views_liberty.tcl flow/kranji_npd.sdc
	$$(call views_step,liberty_$(1),VIEWS_ODB=$$(VIEWS_$$*_ODB) VIEWS_SPEF=$$< VIEWS_CORNER=$(1) \
		VIEWS_LIBS="$(VIEWS_LIBS_$(1))" VIEWS_SDC=$(ROOT)/flow/kranji_npd.sdc \
		VIEWS_SESSION_SDC=$$(VIEWS_LOGS)/liberty_$(1).sdc VIEWS_LIB=$$@ KRANJI_PERIOD_NS=$$(VIEWS_$$*_PERIOD),views_liberty.tcl)
	test -s $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# CONSTRAINTS BY MODE
# The shift period is the SDC's own. KRANJI_PERIOD_NS only ever shortens the functional one.
define views_mode
$(VIEWS_WORK)/%/kranji_npd_$(1).sdc: $(VIEWS_WORK)/%/kranji_npd_slow.spef flow/views_sdc.tcl flow/kranji_npd.sdc
	$$(call views_step,sdc_$(1),VIEWS_ODB=$$(VIEWS_$$*_ODB) VIEWS_SPEF=$$< VIEWS_MODE=$(1) \
		VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_SDC=$(ROOT)/flow/kranji_npd.sdc VIEWS_MODE_SDC=$$@ \
		KRANJI_PERIOD_NS=$(if $(filter func,$(1)),$$(VIEWS_$$*_PERIOD)),views_sdc.tcl)
	test -s $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode))))

# FLAT TIMING OF THE NETLIST
# Setup at the slow corner, hold at the fast corner and in shift, from the views alone.
VIEWS_FLAT_RUNS = func:slow func:fast scan_shift:fast
VIEWS_FLAT_FILES = $(foreach run,$(VIEWS_FLAT_RUNS),flat_$(subst :,_,$(run)).txt)
VIEWS_CELL_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAM)/lef/$(macro).lef)

define views_flat
$(VIEWS_WORK)/%/flat_$(1)_$(2).txt: $(VIEWS_WORK)/%/kranji_npd.v $(VIEWS_WORK)/%/kranji_npd_$(2).spef \
		$(VIEWS_WORK)/%/kranji_npd_$(1).sdc flow/views_flat.tcl
	$$(call views_step,flat_$(1)_$(2),VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" \
		VIEWS_LIBS="$(VIEWS_LIBS_$(2))" VIEWS_NETLIST=$$(@D)/kranji_npd.v VIEWS_SPEF=$$(@D)/kranji_npd_$(2).spef \
		VIEWS_MODE_SDC=$$(@D)/kranji_npd_$(1).sdc VIEWS_MODE=$(1) VIEWS_CORNER=$(2),views_flat.tcl)
	grep -E '^(FLAT|worst slack) ' $$(VIEWS_LOGS)/flat_$(1)_$(2).log > $$@
endef
$(foreach run,$(VIEWS_FLAT_RUNS),$(eval $(call views_flat,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

# READ-BACK AND CHECK
VIEWS_FILES = kranji_npd.gds kranji_npd.lef kranji_npd.v kranji_npd_pg.v \
              $(foreach corner,$(VIEWS_CORNERS),kranji_npd_$(corner).spef kranji_npd_$(corner).lib) \
              $(foreach mode,$(VIEWS_MODES),kranji_npd_$(mode).sdc)

$(VIEWS_WORK)/%/readback.txt: $(addprefix $(VIEWS_WORK)/%/,$(VIEWS_FILES)) flow/views_readback.tcl
	$(call views_step,readback,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
		VIEWS_CELL_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_CELL_LIBS="$(VIEWS_LIBS_typ)" VIEWS_NETLIST=$(@D)/kranji_npd.v \
		VIEWS_SPEFS="$(foreach corner,$(VIEWS_CORNERS),$(@D)/kranji_npd_$(corner).spef)" VIEWS_LEF=$(@D)/kranji_npd.lef \
		VIEWS_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(@D)/kranji_npd_$(corner).lib)",views_readback.tcl)
	grep -E '^(netlist|open outputs|parasitics|Found|abstract|model) ' $(VIEWS_LOGS)/readback.log > $@

$(VIEWS_WORK)/%/check.txt: $(VIEWS_WORK)/%/readback.txt $(addprefix $(VIEWS_WORK)/%/,$(VIEWS_FLAT_FILES)) flow/views_check.py
	$(PYTHON) flow/views_check.py --dir $(@D) --die $(VIEWS_DIE) --period $(VIEWS_$*_PERIOD) \
		--gds-source $(VIEWS_$*_GDS) --rc $(VIEWS_RC_slow) $(VIEWS_RC_typ) $(VIEWS_RC_fast) > $(VIEWS_LOGS)/check.log || \
		{ cat $(VIEWS_LOGS)/check.log; exit 1; }
	mv $(VIEWS_LOGS)/check.log $@

# Chained views are kept, not removed as intermediate files.
.SECONDARY: $(foreach revision,$(VIEWS_REVISIONS),$(addprefix $(VIEWS_WORK)/$(revision)/,$(VIEWS_FILES) \
	$(VIEWS_FLAT_FILES) inputs.sha readback.txt check.txt))

# Each bad view in tests/cases/views must fail the check with its own finding.
views-selftest:
	bash tests/cases/views/selftest.sh $(abspath $(VIEWS_WORK))/selftest
