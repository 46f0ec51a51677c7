# ==== STEPPING B: HAND-OFF VIEWS =============================================
# 'make b-views' builds B's views from its final database and GDS into B_VIEWS_WORK, with the
# steps of flow/views.mk and B's top name (flow/b/views_run.tcl, flow/b/views_check.py).

B_VIEWS_WORK ?= build/flow_b/views
B_VIEWS_ODB  ?= $(B_ECO_RESULTS)/6_final.odb
B_VIEWS_GDS  ?= $(B_ECO_RESULTS)/6_final.gds
B_VIEWS_LOGS  = $(B_VIEWS_WORK)/logs

B_VIEWS_MACROS = $(if $(wildcard $(B_DESIGN_JSON)),$(shell $(call B_JSON," ".join(d["macros"]))))
B_VIEWS_LIBS_slow = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(foreach macro,$(B_VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
B_VIEWS_LIBS_typ  = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(foreach macro,$(B_VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_typ_1p20V_25C.lib)
B_VIEWS_LIBS_fast = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(foreach macro,$(B_VIEWS_MACROS),$(VIEWS_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
B_VIEWS_CELL_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(B_VIEWS_MACROS),$(VIEWS_SRAM)/lef/$(macro).lef)

# The outline of B's plan, in um
B_VIEWS_DIE = $(if $(wildcard $(B_PLAN)/outline.mk),$(shell sed -n 's/^export DIE_AREA *= *[0-9.]* [0-9.]* //p' $(B_PLAN)/outline.mk))

# One OpenROAD step, as in flow/views.mk. $(1) is the log's name, $(2) the environment and $(3)
# the script. A 1.0 script that names the top goes through flow/b/views_run.tcl, with its path in
# VIEWS_SCRIPT.
define b_views_step
mkdir -p $(B_VIEWS_LOGS)
env $(2) $(VIEWS_OPENROAD) $(3) > $(B_VIEWS_LOGS)/$(1).log 2>&1 || \
	{ tail -20 $(B_VIEWS_LOGS)/$(1).log; echo "b-views: $(3) failed, see $(B_VIEWS_LOGS)/$(1).log"; exit 1; }
$(PYTHON) $(ROOT)/flow/check_flow_log.py $(B_VIEWS_LOGS)/$(1).log > /dev/null || \
	{ $(PYTHON) $(ROOT)/flow/check_flow_log.py $(B_VIEWS_LOGS)/$(1).log | head -20; exit 1; }
grep -q '^VIEWS-DONE$$' $(B_VIEWS_LOGS)/$(1).log
endef
B_VIEWS_RUN = $(ROOT)/flow/b/views_run.tcl

.PHONY: b-views

b-views: $(B_VIEWS_WORK)/check.txt
	@cat $<

$(B_VIEWS_WORK)/inputs.sha: FORCE
	@test -f "$(B_VIEWS_ODB)" || { echo "b-views: no database $(B_VIEWS_ODB)"; exit 1; }
	@test -f "$(B_VIEWS_GDS)" || { echo "b-views: no GDS $(B_VIEWS_GDS)"; exit 1; }
	@test -n "$(B_VIEWS_MACROS)" || { echo "b-views: no macro list in $(B_DESIGN_JSON)"; exit 1; }
	@test -n "$(B_VIEWS_DIE)" || { echo "b-views: no outline in $(B_PLAN)/outline.mk"; exit 1; }
	@mkdir -p $(@D)
	@sum="$$(cat $(B_VIEWS_ODB) $(B_VIEWS_GDS) | sha1sum | cut -d' ' -f1) $(B_PERIOD)"; \
	test -f $@ && test "$$(cat $@)" = "$$sum" || echo "$$sum" > $@

# LAYOUT, ABSTRACT, NETLIST
$(B_VIEWS_WORK)/kranji_npd_b.gds: $(B_VIEWS_WORK)/inputs.sha
	cp $(B_VIEWS_GDS) $@

$(B_VIEWS_WORK)/kranji_npd_b.lef: $(B_VIEWS_WORK)/inputs.sha flow/views_abstract.tcl flow/views_lef.py
	$(call b_views_step,abstract,VIEWS_ODB=$(B_VIEWS_ODB) VIEWS_LEF=$(B_VIEWS_LOGS)/abstract_raw.lef,$(ROOT)/flow/views_abstract.tcl)
	$(PYTHON) flow/views_lef.py $(B_VIEWS_LOGS)/abstract_raw.lef --tech-lef $(VIEWS_TECH_LEF) --out $@

$(B_VIEWS_WORK)/kranji_npd_b.v $(B_VIEWS_WORK)/kranji_npd_b_pg.v: $(B_VIEWS_WORK)/inputs.sha flow/views_netlist.tcl
	$(call b_views_step,netlist,VIEWS_ODB=$(B_VIEWS_ODB) VIEWS_NETLIST=$(@D)/kranji_npd_b.v \
		VIEWS_NETLIST_PG=$(@D)/kranji_npd_b_pg.v,$(ROOT)/flow/views_netlist.tcl)
	test -s $(@D)/kranji_npd_b.v && test -s $(@D)/kranji_npd_b_pg.v

# PARASITICS AND TIMING MODELS, one session a corner
define b_views_corner
$(B_VIEWS_WORK)/kranji_npd_b_$(1).spef: $(B_VIEWS_WORK)/inputs.sha flow/views_spef.tcl
	$$(call b_views_step,spef_$(1),VIEWS_ODB=$(B_VIEWS_ODB) VIEWS_SPEF=$$@ VIEWS_CORNER=$(1) \
		VIEWS_RC_FACTOR=$(VIEWS_RC_$(1)) VIEWS_RCX_RULES=$(VIEWS_RULES),$(ROOT)/flow/views_spef.tcl)
	test -s $$@

$(B_VIEWS_WORK)/kranji_npd_b_$(1).lib: $(B_VIEWS_WORK)/kranji_npd_b_$(1).spef flow/views_liberty.tcl flow/kranji_npd.sdc
	$$(call b_views_step,liberty_$(1),VIEWS_ODB=$(B_VIEWS_ODB) VIEWS_SPEF=$$< VIEWS_CORNER=$(1) \
		VIEWS_LIBS="$(B_VIEWS_LIBS_$(1))" VIEWS_SDC=$(ROOT)/flow/kranji_npd.sdc \
		VIEWS_SESSION_SDC=$(B_VIEWS_LOGS)/liberty_$(1).sdc VIEWS_LIB=$$@ KRANJI_PERIOD_NS=$(B_PERIOD) \
		VIEWS_SCRIPT=$(ROOT)/flow/views_liberty.tcl,$(B_VIEWS_RUN))
	test -s $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call b_views_corner,$(corner))))

# CONSTRAINTS BY MODE
define b_views_mode
$(B_VIEWS_WORK)/kranji_npd_b_$(1).sdc: $(B_VIEWS_WORK)/kranji_npd_b_slow.spef flow/views_sdc.tcl flow/kranji_npd.sdc
	$$(call b_views_step,sdc_$(1),VIEWS_ODB=$(B_VIEWS_ODB) VIEWS_SPEF=$$< VIEWS_MODE=$(1) \
		VIEWS_LIBS="$(B_VIEWS_LIBS_slow)" VIEWS_SDC=$(ROOT)/flow/kranji_npd.sdc VIEWS_MODE_SDC=$$@ \
		KRANJI_PERIOD_NS=$(B_PERIOD_$(1)),$(ROOT)/flow/views_sdc.tcl)
	test -s $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call b_views_mode,$(mode))))

# FLAT TIMING OF THE NETLIST
define b_views_flat
$(B_VIEWS_WORK)/flat_$(1)_$(2).txt: $(B_VIEWS_WORK)/kranji_npd_b.v $(B_VIEWS_WORK)/kranji_npd_b_$(2).spef \
		$(B_VIEWS_WORK)/kranji_npd_b_$(1).sdc flow/views_flat.tcl
	$$(call b_views_step,flat_$(1)_$(2),VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_CELL_LEFS="$(B_VIEWS_CELL_LEFS)" \
		VIEWS_LIBS="$(B_VIEWS_LIBS_$(2))" VIEWS_NETLIST=$$(@D)/kranji_npd_b.v VIEWS_SPEF=$$(@D)/kranji_npd_b_$(2).spef \
		VIEWS_MODE_SDC=$$(@D)/kranji_npd_b_$(1).sdc VIEWS_MODE=$(1) VIEWS_CORNER=$(2) \
		VIEWS_SCRIPT=$(ROOT)/flow/views_flat.tcl,$(B_VIEWS_RUN))
	grep -E '^(FLAT|worst slack) ' $(B_VIEWS_LOGS)/flat_$(1)_$(2).log > $$@
endef
$(foreach run,$(VIEWS_FLAT_RUNS),$(eval $(call b_views_flat,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))))))

# READ-BACK AND CHECK
B_VIEWS_FILES = $(subst kranji_npd,kranji_npd_b,$(VIEWS_FILES))

$(B_VIEWS_WORK)/readback.txt: $(addprefix $(B_VIEWS_WORK)/,$(B_VIEWS_FILES)) flow/views_readback.tcl
	$(call b_views_step,readback,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
		VIEWS_CELL_LEFS="$(B_VIEWS_CELL_LEFS)" VIEWS_CELL_LIBS="$(B_VIEWS_LIBS_typ)" VIEWS_NETLIST=$(@D)/kranji_npd_b.v \
		VIEWS_SPEFS="$(foreach corner,$(VIEWS_CORNERS),$(@D)/kranji_npd_b_$(corner).spef)" VIEWS_LEF=$(@D)/kranji_npd_b.lef \
		VIEWS_MODELS="$(foreach corner,$(VIEWS_CORNERS),$(@D)/kranji_npd_b_$(corner).lib)" \
		VIEWS_SCRIPT=$(ROOT)/flow/views_readback.tcl,$(B_VIEWS_RUN))
	grep -E '^(netlist|open outputs|parasitics|Found|abstract|model) ' $(B_VIEWS_LOGS)/readback.log > $@

$(B_VIEWS_WORK)/check.txt: $(B_VIEWS_WORK)/readback.txt $(addprefix $(B_VIEWS_WORK)/,$(VIEWS_FLAT_FILES)) \
		flow/views_check.py flow/b/views_check.py
	$(PYTHON) flow/b/views_check.py --dir $(@D) --die $(B_VIEWS_DIE) --period $(B_PERIOD) \
		--gds-source $(B_VIEWS_GDS) --rc $(VIEWS_RC_slow) $(VIEWS_RC_typ) $(VIEWS_RC_fast) > $(B_VIEWS_LOGS)/check.log || \
		{ cat $(B_VIEWS_LOGS)/check.log; exit 1; }
	mv $(B_VIEWS_LOGS)/check.log $@

.SECONDARY: $(addprefix $(B_VIEWS_WORK)/,$(B_VIEWS_FILES) $(VIEWS_FLAT_FILES) inputs.sha readback.txt check.txt)
