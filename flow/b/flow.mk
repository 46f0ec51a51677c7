# ==== STEPPING B =============================================================
# kranji_npd_b runs the stages of 1.0 with its own settings (flow/b/config.mk) in build/flow_b
# (B_FLOW_WORK), at 144 MHz. Its design description is designs/kranji_npd_b.json (B_DESIGN_JSON).
# The targets match the 1.0 ones with a b- prefix, and none of them reads or writes a 1.0 path.

B_FLOW_WORK   ?= build/flow_b
B_DESIGN_JSON ?= designs/kranji_npd_b.json
B_THREADS     ?= 6
B_PERIOD       = 6.9444
B_CONFIG       = flow/b/config.mk

include flow/b/grt.mk

B_ABS     = $(abspath $(B_FLOW_WORK))
B_RESULTS = $(B_ABS)/results/ihp-sg13g2/kranji_npd_b/base
B_REPORTS = $(B_ABS)/reports/ihp-sg13g2/kranji_npd_b/base
B_LOGS    = $(B_ABS)/logs/ihp-sg13g2/kranji_npd_b/base
B_PLAN    = $(B_ABS)/plan

# The reports and checks below read the flow variant B_VARIANT: base for the stages of the flow,
# eco for the routed setup ECO and its GDS.
B_VARIANT  ?= base
B_VRESULTS  = $(B_ABS)/results/ihp-sg13g2/kranji_npd_b/$(B_VARIANT)
B_VLOGS     = $(B_ABS)/logs/ihp-sg13g2/kranji_npd_b/$(B_VARIANT)

B_JSON = $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print($(1))' $(B_DESIGN_JSON)
B_RTL  = $(if $(wildcard $(B_DESIGN_JSON)),$(shell $(call B_JSON," ".join(d["files"]))))
B_TOP  = $(if $(wildcard $(B_DESIGN_JSON)),$(shell $(call B_JSON,d["top"])))

# The period comes from flow/b/config.mk, so a stray KRANJI_PERIOD_NS in the caller's environment
# is dropped. A scan_shift session passes KRANJI_PERIOD_NS= on the command line to keep 40 ns.
ORFS_B = env -u MAKEFLAGS -u MFLAGS -u KRANJI_PERIOD_NS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(B_CONFIG) \
	WORK_HOME=$(B_ABS) \
	KRANJI_ROOT=$(ROOT) \
	KRANJI_RTL="$(abspath $(B_RTL))" \
	KRANJI_PLAN_MK=$(B_PLAN)/outline.mk \
	KRANJI_PLAN_TCL=$(B_PLAN)/plan.tcl \
	NUM_CORES=$(B_THREADS)

OPENROAD_B = openroad -no_init -no_splash -threads $(B_THREADS) -exit

# Period of each mode, for the command line of a session in that mode
B_PERIOD_flow       = $(B_PERIOD)
B_PERIOD_func       = $(B_PERIOD)
B_PERIOD_scan_shift =

# STAGE INPUTS BY CONTENT
# As for 1.0. Synthesis hashes the top and the RTL list rather than the whole design description,
# whose bench part changes on its own.
B_STAMPS = $(B_ABS)/stamps

B_STAMP_INPUTS_synth     = $(B_RTL) $(FLOW_COMMON) flow/synth.mk $(B_CONFIG)
B_STAMP_EXTRA_synth      = $(B_TOP) $(B_RTL)
B_STAMP_INPUTS_plan      = flow/b/floorplan.py flow/floorplan.py scripts/cell_report.py flow/b/cell_report.py
B_STAMP_INPUTS_floorplan = $(FLOOR_HOOKS) flow/b/pdn.tcl
B_STAMP_INPUTS_place     = $(PLACE_SETTINGS)
B_STAMP_INPUTS_cts       = $(CTS_SETTINGS) $(B_CTS_HOOKS)
B_STAMP_INPUTS_grt       = $(ROUTE_SETTINGS) flow/b/grt.mk

$(B_STAMPS)/%.sha: FORCE
	@mkdir -p $(B_STAMPS)
	@sum=$$( { cat $(B_STAMP_INPUTS_$*); echo "$(B_STAMP_EXTRA_$*)"; } | sha1sum | cut -d' ' -f1); \
	test -f $@ && test "$$(cat $@)" = "$$sum" || echo $$sum > $@

.PHONY: b-help b-synth b-cell-report b-floorplan b-place b-place-repair b-cts b-grt b-route b-finish \
	b-slack b-sram-paths b-density

b-help:
	@echo "flow:     b-synth b-cell-report b-floorplan b-place b-place-repair b-cts b-grt b-route b-finish b-eco"
	@echo "ECO:      b-eco-setup b-eco-base b-eco-round N=... b-eco-gds"
	@echo "reports:  b-slack b-sram-paths b-density b-clock-report"
	@echo "checks:   b-flow-ci b-ci-flow b-check-floorplan b-check-floorplan-selftest b-early"
	@echo "signoff:  b-signoff b-signoff-run b-scan-sim b-xcheck"

# ---- synthesis --------------------------------------------------------------
b-synth: $(B_RESULTS)/1_synth.odb b-cell-report

$(B_RESULTS)/1_synth.odb: $(B_STAMPS)/synth.sha
	@test -n "$(B_RTL)" || { echo "no RTL: $(B_DESIGN_JSON) is missing or lists no files"; exit 1; }
	$(ORFS_B) do-yosys-canonicalize do-yosys do-1_synth

b-cell-report: $(B_REPORTS)/cells_by_unit.txt
	cat $<

$(B_REPORTS)/cells_by_unit.txt: $(B_RESULTS)/1_synth.odb $(B_STAMPS)/plan.sha
	$(PYTHON) flow/b/cell_report.py $(B_REPORTS)/synth_stat.txt > $@

# ---- floorplan --------------------------------------------------------------
$(B_PLAN)/outline.mk: $(B_REPORTS)/cells_by_unit.txt $(B_STAMPS)/plan.sha
	mkdir -p $(B_PLAN)
	$(PYTHON) flow/b/floorplan.py --stat $(B_REPORTS)/synth_stat.txt \
		--lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
		--mk $(B_PLAN)/outline.mk --tcl $(B_PLAN)/plan.tcl | tee $(B_PLAN)/plan.txt

b-floorplan: $(B_RESULTS)/2_floorplan.odb

# The written SDC must carry the 144 MHz period, or the config did not reach the SDC.
$(B_RESULTS)/2_floorplan.odb: $(B_RESULTS)/1_synth.odb $(B_PLAN)/outline.mk $(B_STAMPS)/floorplan.sha
	cp flow/kranji_npd.sdc $(B_RESULTS)/1_synth.sdc
	$(ORFS_B) do-floorplan
	grep -Eq '^create_clock .*-period $(B_PERIOD)0* ' $(B_RESULTS)/2_floorplan.sdc || \
		{ echo "b-floorplan: 2_floorplan.sdc does not time core_clk at $(B_PERIOD) ns:"; \
		  grep create_clock $(B_RESULTS)/2_floorplan.sdc; exit 1; }

# ---- placement --------------------------------------------------------------
b-place: $(B_RESULTS)/3_place.odb

$(B_RESULTS)/3_place.odb: $(B_RESULTS)/2_floorplan.odb $(B_STAMPS)/place.sha
	$(ORFS_B) do-place

b-place-repair: $(B_RESULTS)/3_place.odb
	$(ORFS_B) do-3_6_place_repair_timing

# ---- clock tree and routing -------------------------------------------------
b-cts: $(B_RESULTS)/4_cts.odb

# Regional copies of the wide clock gates and regional roots for the ungated registers before the
# tree, and the branches balanced after it (doc/floorplan.rst, clock tree of stepping B).
B_CTS_HOOKS = flow/b/clock_gates.tcl flow/b/cts.tcl flow/b/clock_balance.tcl

$(B_RESULTS)/4_cts.odb: $(B_RESULTS)/3_place.odb $(B_STAMPS)/cts.sha
	$(ORFS_B) do-cts PRE_CTS_TCL=$(ROOT)/flow/b/clock_gates.tcl POST_CTS_TCL=$(ROOT)/flow/b/cts.tcl

b-grt: $(B_RESULTS)/5_1_grt.odb

$(B_RESULTS)/5_1_grt.odb: $(B_RESULTS)/4_cts.odb $(B_STAMPS)/grt.sha
	$(ORFS_B) do-5_1_grt HOLD_SLACK_MARGIN=$(B_GRT_HOLD_MARGIN)

b-route: $(B_RESULTS)/5_route.odb

$(B_RESULTS)/5_route.odb: $(B_RESULTS)/5_1_grt.odb
	$(ORFS_B) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

b-finish: $(B_RESULTS)/6_final.gds

$(B_RESULTS)/6_final.gds: $(B_RESULTS)/5_route.odb
	$(ORFS_B) do-finish
	$(ORFS_B) do-gds

# ---- hold ECO on the routed database ----------------------------------------
# The routed hold ECO of 1.0 (flow/hold_endpoints.tcl, flow/eco_hold.tcl), with each mode at its
# own period.
B_HOLD_PINS  = $(B_RESULTS)/eco_hold_pins.txt
B_DRIVE_PINS = $(B_RESULTS)/eco_drive_pins.txt

.PHONY: b-eco b-eco-hold

b-eco-hold: $(B_RESULTS)/5_route.odb
	rm -f $(B_HOLD_PINS) $(B_DRIVE_PINS) $(foreach run,$(HOLD_RUNS),$(B_REPORTS)/eco_hold_$(run).txt $(B_REPORTS)/eco_drive_$(run).txt)
	for run in $(HOLD_RUNS); do \
		mode=$${run%_*}; \
		log=$(B_LOGS)/eco_hold_$$run.log; \
		status=0; \
		period=$(B_PERIOD); test $$mode = scan_shift && period=; \
		SIGNOFF_MODE=$$mode $(ORFS_B) run CORNERS=$${run##*_} KRANJI_PERIOD_NS=$$period \
			RUN_SCRIPT=$(ROOT)/flow/hold_endpoints.tcl RUN_LOG_NAME_STEM=eco_hold_$$run > /dev/null || status=1; \
		$(PYTHON) flow/check_flow_log.py $$log || status=1; \
		if [ $$status != 0 ]; then echo "b-eco-hold: timing $$run failed, see $$log"; exit 1; fi; \
		grep -E '^(HOLD|HOLD-PORT|DRIVE|DRIVE-PORT) ' $$log; \
	done
	cat $(foreach run,$(HOLD_RUNS),$(B_REPORTS)/eco_hold_$(run).txt) | cut -d' ' -f1 | sort -u > $(B_HOLD_PINS)
	cat $(foreach run,$(HOLD_RUNS),$(B_REPORTS)/eco_drive_$(run).txt) | sort -u > $(B_DRIVE_PINS)
	if [ ! -s $(B_HOLD_PINS) ] && [ ! -s $(B_DRIVE_PINS) ]; then echo "b-eco-hold: nothing within the margins, nothing to patch"; exit 0; fi; \
	KRANJI_ECO_PINS=$(B_HOLD_PINS) KRANJI_ECO_DRIVERS=$(B_DRIVE_PINS) $(ORFS_B) run RUN_SCRIPT=$(ROOT)/flow/eco_hold.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_hold > /dev/null; \
	$(PYTHON) flow/check_flow_log.py $(B_LOGS)/5_4_eco_hold.log; \
	grep -E '^eco_hold.tcl' $(B_LOGS)/5_4_eco_hold.log

b-eco: b-finish
	$(MAKE) --no-print-directory b-eco-hold
	$(MAKE) --no-print-directory b-finish
	$(MAKE) --no-print-directory b-eco-setup

# ---- reports ----------------------------------------------------------------
# Slack at the slow corner and 6.9444 ns in the functional mode and in the flow's own mode (test
# controls free), then every SRAM read path with the clock's period as read. B_SLACK_ODB names
# another database, B_SLACK_SPEF its parasitics.
B_SLACK_RUNS = func flow
B_SLACK_ODB  ?= 3_place.odb
B_SLACK_SPEF ?=

b-slack:
	for mode in $(B_SLACK_RUNS); do \
		stem=slack_$${mode}_$(basename $(B_SLACK_ODB)); \
		SIGNOFF_MODE=$$mode KRANJI_ODB=$(B_SLACK_ODB) KRANJI_SPEF=$(B_SLACK_SPEF) $(ORFS_B) run \
			FLOW_VARIANT=$(B_VARIANT) RUN_SCRIPT=$(ROOT)/flow/report_slack.tcl RUN_LOG_NAME_STEM=$$stem > /dev/null; \
		$(PYTHON) flow/check_flow_log.py $(B_VLOGS)/$$stem.log > /dev/null || \
			{ echo "b-slack: $$mode failed, see $(B_VLOGS)/$$stem.log"; exit 1; }; \
		grep -E "^MODE|^worst slack|^tns" $(B_VLOGS)/$$stem.log | paste -sd ' '; \
	done
	$(MAKE) --no-print-directory b-sram-paths

b-sram-paths:
	stem=sram_paths_$(basename $(B_SLACK_ODB)); \
	SIGNOFF_MODE=func KRANJI_ODB=$(B_SLACK_ODB) KRANJI_SPEF=$(B_SLACK_SPEF) $(ORFS_B) run \
		FLOW_VARIANT=$(B_VARIANT) RUN_SCRIPT=$(ROOT)/flow/b/sram_paths.tcl RUN_LOG_NAME_STEM=$$stem > /dev/null || true; \
	$(PYTHON) flow/check_flow_log.py $(B_VLOGS)/$$stem.log > /dev/null || \
		{ grep -E '^SRAM-FAIL|Error' $(B_VLOGS)/$$stem.log; echo "b-sram-paths: failed, see $(B_VLOGS)/$$stem.log"; exit 1; }; \
	grep -E '^(PERIOD|SRAM) ' $(B_VLOGS)/$$stem.log

# Density by 50 um bin and the placement coloured by unit, beside the reports
B_DENSITY_ODB ?= 3_place.odb

b-density:
	$(OPENROAD_B) -python flow/b/density_map.py --odb $(B_RESULTS)/$(B_DENSITY_ODB) \
		--png $(B_REPORTS)/density_$(basename $(B_DENSITY_ODB)).png | tee $(B_REPORTS)/density_$(basename $(B_DENSITY_ODB)).txt
	$(OPENROAD_B) -python scripts/placement_picture.py --odb $(B_RESULTS)/$(B_DENSITY_ODB) \
		--png $(B_REPORTS)/placement_$(basename $(B_DENSITY_ODB)).png


# ==== STEPPING B: CHECKS =====================================================

.PHONY: b-flow-ci b-ci-flow b-check-floorplan b-check-floorplan-selftest b-early

# Through global placement, then the checks of 1.0's flow-ci in each mode at its own period, and
# the period that each mode's session reads.
b-flow-ci: $(B_RESULTS)/2_floorplan.odb
	$(ORFS_B) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in flow func scan_shift; do \
		period=$(B_PERIOD); test $$mode = scan_shift && period=; \
		SIGNOFF_MODE=$$mode $(ORFS_B) run KRANJI_ODB=3_3_place_gp.odb KRANJI_PERIOD_NS=$$period \
			RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode > /dev/null; \
		SIGNOFF_MODE=$$mode $(ORFS_B) run KRANJI_ODB=3_3_place_gp.odb KRANJI_PERIOD_NS=$$period \
			RUN_SCRIPT=$(ROOT)/flow/b/clock_period.tcl RUN_LOG_NAME_STEM=clock_period_$$mode > /dev/null; \
	done
	$(PYTHON) flow/check_flow_log.py $(addprefix $(B_LOGS)/,2_1_floorplan.log 2_2_floorplan_macro.log \
		2_4_floorplan_pdn.log 3_3_place_gp.log ci_checks_flow.log ci_checks_func.log ci_checks_scan_shift.log \
		clock_period_flow.log clock_period_func.log clock_period_scan_shift.log)
	grep -h '^PERIOD ' $(addprefix $(B_LOGS)/clock_period_,flow.log func.log scan_shift.log)

B_CHECK_ODB   ?= 3_place.odb
B_CHECK_STAGE ?= placed

b-check-floorplan:
	$(OPENROAD_B) -python scripts/check_floorplan.py --odb $(B_VRESULTS)/$(B_CHECK_ODB) --config $(B_CONFIG) \
		--stage $(B_CHECK_STAGE) --design kranji_npd_b

# Each fault planted in a copy of B's placed database or settings must be caught.
b-check-floorplan-selftest:
	$(PYTHON) tests/cases/flow_b/floorplan_faults.py $(B_RESULTS)/3_place.odb

B_EARLY_ODB ?= 3_place.odb

b-early:
	signoff run signoff/kranji_npd_b.toml --early $(B_FLOW_WORK)/results/ihp-sg13g2/kranji_npd_b/base/$(B_EARLY_ODB) \
		-D flow_work=$(B_FLOW_WORK) --out $(B_FLOW_WORK)/signoff_early

# The keep-outs hold only after legalization, so the floorplan check reads the detailed placement.
b-ci-flow:
	$(MAKE) b-flow-ci
	$(ORFS_B) do-3_4_place_resized do-3_5_place_dp do-3_place
	$(MAKE) b-check-floorplan
	$(MAKE) b-early


# ==== STEPPING B: SIGN-OFF ===================================================
# 'make b-signoff' builds B from this checkout up to GDS with the hold and setup ECOs, then runs sign-off and
# the project's own checks on it. Every step runs even when an earlier one fails, and the target
# fails if any did.

B_SIGNOFF_OUT  ?= build/signoff/kranji_npd_b
B_SIGNOFF_JOBS ?= $(B_THREADS)
B_FINAL_SPEF    = $(B_ECO_RESULTS)/6_final.spef
B_CLOCK_ODB    ?= 4_cts.odb
B_CLOCK_SPEF   ?=
B_SIGNOFF_FLAGS ?=

.PHONY: b-signoff b-signoff-run b-clock-report b-scan-sim b-xcheck

b-signoff-run:
	signoff run signoff/kranji_npd_b.toml -j $(B_SIGNOFF_JOBS) -D flow_work=$(B_FLOW_WORK) \
		--out $(B_SIGNOFF_OUT) $(B_SIGNOFF_FLAGS)

b-clock-report:
	$(call clock_report,$(ORFS_B) FLOW_VARIANT=$(B_VARIANT),$(B_VLOGS),$(B_CLOCK_ODB),$(B_CLOCK_SPEF),$(B_PERIOD))

# The bench of tests/scan with B's top and memories, on the final netlist. The ECOs add no flop,
# so the chain listing of the flow serves it.
B_SCAN_WORK ?= build/flow_b/scan_sim

b-scan-sim:
	mkdir -p $(B_SCAN_WORK)
	$(PYTHON) -u flow/b/scan_sim.py --netlist $(B_ECO_RESULTS)/6_final.v --work $(B_SCAN_WORK)/shift \
		--chains $(B_RESULTS)/scan_chains.txt | tee $(B_SCAN_WORK)/scan_sim.log

# The four-state reset check of B's bench
B_SIM_MK ?= tb/sim_b.mk
B_XCHECK ?= sim-xcheck-b

b-xcheck:
	@test -f $(B_SIM_MK) || { echo "b-xcheck: $(B_SIM_MK) is missing, so B has no four-state reset check"; exit 1; }
	$(MAKE) --no-print-directory -f $(B_SIM_MK) $(B_XCHECK)

B_SIGNOFF_STEPS = b-signoff-run \
	b-queue-proof \
	b-scan-sim \
	b-xcheck \
	b-check-floorplan \
	"b-check-floorplan B_VARIANT=eco B_CHECK_ODB=6_final.odb B_CHECK_STAGE=routed" \
	"b-clock-report B_VARIANT=eco B_CLOCK_ODB=6_final.odb B_CLOCK_SPEF=$(B_FINAL_SPEF)" \
	"b-slack B_VARIANT=eco B_SLACK_ODB=6_final.odb B_SLACK_SPEF=$(B_FINAL_SPEF)" \
	b-views

b-signoff: b-eco
	@failed=""; \
	for step in $(B_SIGNOFF_STEPS); do \
		echo "==== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	$(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[1], r.get("verdict"))' \
		$(B_SIGNOFF_OUT)/report.json || failed="$$failed [verdict]"; \
	if [ -n "$$failed" ]; then echo "make b-signoff: failed:$$failed"; exit 1; fi; \
	echo "make b-signoff: every step passed"
include flow/b/eco.mk
include flow/b/queue_proof.mk
include flow/b/views.mk
