SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT        := $(CURDIR)
PYTHON      ?= python3
THREADS     ?= 8
DESIGN_JSON ?= design.json

.PHONY: help
help:
	@echo "flow:     synth cell-report floorplan place place-repair cts grt route finish slack clock-report"
	@echo "checks:   flow-ci flow-ci-selftest check-floorplan check-floorplan-selftest early"
	@echo "scan:     scan-sim scan-sim-selftest scan-netlist"
	@echo "signoff:  release signoff signoff-run eco eco-hold eco-setup"
	@echo "eco144:   eco144 eco144-base eco144-round eco144-budget eco144-gds eco144-signoff eco144-selftest"
	@echo "views:    views views-138 views-144 views-selftest"
	@echo "bench:    sim-bench sim-xcheck sim-long model-check model-cases model-study model-branch tables-check"
	@echo "B:        b-synth b-floorplan b-place ... b-signoff b-ci-flow (make b-help lists them)"


# ==== PHYSICAL FLOW ==========================================================
# ORFS runs in build/flow (FLOW_WORK). Each stage keeps its database there, and a target reruns
# only the stages whose inputs changed. Another work folder is given with FLOW_WORK=... and
# another source list with DESIGN_JSON=...

FLOW_HOME   ?= /opt/orfs/flow
FLOW_WORK   ?= build/flow
FLOW_ABS     = $(abspath $(FLOW_WORK))
FLOW_RESULTS = $(FLOW_ABS)/results/ihp-sg13g2/kranji_npd/base
FLOW_REPORTS = $(FLOW_ABS)/reports/ihp-sg13g2/kranji_npd/base
FLOW_LOGS    = $(FLOW_ABS)/logs/ihp-sg13g2/kranji_npd/base

# The frozen plan: outline, macro places, keep-outs and pin channels, written by flow/floorplan.py
FLOW_PLAN    = $(ROOT)/flow/plan

RTL_FILES = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	WORK_HOME=$(FLOW_ABS) \
	KRANJI_ROOT=$(ROOT) \
	KRANJI_RTL="$(abspath $(RTL_FILES))" \
	KRANJI_PLAN_MK=$(FLOW_PLAN)/outline.mk \
	KRANJI_PLAN_TCL=$(FLOW_PLAN)/plan.tcl \
	NUM_CORES=$(THREADS)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

FLOW_COMMON    = flow/config.mk
FLOOR_HOOKS    = flow/plan/outline.mk flow/plan/plan.tcl flow/floorplan.mk flow/kranji_npd.sdc flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl \
                 flow/pins.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_SETTINGS = flow/place.mk flow/supplies.tcl flow/scan_stitch.tcl
CTS_SETTINGS   = flow/cts.mk flow/cts.tcl flow/sram_clock.tcl flow/clock_reach.tcl
ROUTE_SETTINGS = flow/route.mk flow/fastroute.tcl

# STAGE INPUTS BY CONTENT
# A new checkout gives every file a new date, so each stage depends on a stamp that holds a hash
# of its inputs' content and is rewritten only when that hash changes.
STAMPS = $(FLOW_ABS)/stamps

STAMP_INPUTS_synth     = $(DESIGN_JSON) $(RTL_FILES) $(FLOW_COMMON) flow/synth.mk
STAMP_INPUTS_report    = scripts/cell_report.py
STAMP_INPUTS_floorplan = $(FLOOR_HOOKS)
STAMP_INPUTS_place     = $(PLACE_SETTINGS)
STAMP_INPUTS_cts       = $(CTS_SETTINGS)
STAMP_INPUTS_grt       = $(ROUTE_SETTINGS)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@sum=$$(cat $(STAMP_INPUTS_$*) | sha1sum | cut -d' ' -f1); \
	test -f $@ && test "$$(cat $@)" = "$$sum" || echo $$sum > $@

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan place place-repair cell-report slack cts grt route finish

# ---- synthesis --------------------------------------------------------------
synth: $(FLOW_RESULTS)/1_synth.odb cell-report

$(FLOW_RESULTS)/1_synth.odb: $(STAMPS)/synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL: $(DESIGN_JSON) is missing or lists no files"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

cell-report: $(FLOW_REPORTS)/cells_by_unit.txt
	cat $<

$(FLOW_REPORTS)/cells_by_unit.txt: $(FLOW_RESULTS)/1_synth.odb $(STAMPS)/report.sha
	$(PYTHON) scripts/cell_report.py $(FLOW_REPORTS)/synth_stat.txt > $@

# ---- floorplan --------------------------------------------------------------
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# The SDC is copied in again, so a change of constraints reruns the floorplan and not synthesis.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_REPORTS)/cells_by_unit.txt $(STAMPS)/floorplan.sha
	cp flow/kranji_npd.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan

# ---- placement --------------------------------------------------------------
place: $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

# ---- clock tree -------------------------------------------------------------
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-cts

# ---- routing ----------------------------------------------------------------
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ---- hold ECO on the routed database --------------------------------------
# The routed database is timed in each sign-off mode at each corner, one session apiece with only
# that corner's Liberty and its own extraction. Every pin within the margin of
# flow/hold_endpoints.tcl gets a delay cell, and only the touched nets are routed again; 'make
# finish' then writes the GDS from the patched database. HOLD_SDC is replaced only by the self-test
# in tests/cases/eco_hold.
HOLD_SDC  ?= flow/kranji_npd.sdc
HOLD_PINS  = $(FLOW_RESULTS)/eco_hold_pins.txt
DRIVE_PINS = $(FLOW_RESULTS)/eco_drive_pins.txt
HOLD_RUNS  = func_slow scan_shift_slow func_fast scan_shift_fast

.PHONY: eco eco-hold

eco-hold: $(FLOW_RESULTS)/5_route.odb
	rm -f $(HOLD_PINS) $(DRIVE_PINS) $(foreach run,$(HOLD_RUNS),$(FLOW_REPORTS)/eco_hold_$(run).txt $(FLOW_REPORTS)/eco_drive_$(run).txt)
	for run in $(HOLD_RUNS); do \
		log=$(FLOW_LOGS)/eco_hold_$$run.log; \
		status=0; \
		SIGNOFF_MODE=$${run%_*} $(ORFS) run CORNERS=$${run##*_} KRANJI_SDC=$(abspath $(HOLD_SDC)) \
			RUN_SCRIPT=$(ROOT)/flow/hold_endpoints.tcl RUN_LOG_NAME_STEM=eco_hold_$$run > /dev/null || status=1; \
		$(PYTHON) flow/check_flow_log.py $$log || status=1; \
		if [ $$status != 0 ]; then echo "eco-hold: timing $$run failed, see $$log"; exit 1; fi; \
		grep -E '^(HOLD|HOLD-PORT|DRIVE|DRIVE-PORT) ' $$log; \
	done
	cat $(foreach run,$(HOLD_RUNS),$(FLOW_REPORTS)/eco_hold_$(run).txt) | cut -d' ' -f1 | sort -u > $(HOLD_PINS)
	cat $(foreach run,$(HOLD_RUNS),$(FLOW_REPORTS)/eco_drive_$(run).txt) | sort -u > $(DRIVE_PINS)
	if [ ! -s $(HOLD_PINS) ] && [ ! -s $(DRIVE_PINS) ]; then echo "eco-hold: nothing within the margins, nothing to patch"; exit 0; fi; \
	KRANJI_ECO_PINS=$(HOLD_PINS) KRANJI_ECO_DRIVERS=$(DRIVE_PINS) $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_hold.tcl \
		RUN_LOG_NAME_STEM=5_4_eco_hold > /dev/null; \
	$(PYTHON) flow/check_flow_log.py $(FLOW_LOGS)/5_4_eco_hold.log; \
	grep -E '^eco_hold.tcl' $(FLOW_LOGS)/5_4_eco_hold.log

# The routed design is patched with the flow's own timing and finished again. Sign-off judges the
# result afterwards. A delay cell sized from the flow's extraction can fall short of sign-off's, so
# each round patches what the one before left within the margin, until none is left or after
# ECO_HOLD_ROUNDS rounds.
ECO_HOLD_ROUNDS ?= 3

eco: finish
	for round in $$(seq $(ECO_HOLD_ROUNDS)); do \
		$(MAKE) --no-print-directory eco-hold | tee $(FLOW_REPORTS)/eco_hold_round$$round.txt; \
		if grep -q '^eco-hold: nothing within the margins' $(FLOW_REPORTS)/eco_hold_round$$round.txt; then break; fi; \
	done
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco-setup

# ---- setup ECO on the finished database ------------------------------------
# Sign-off's extraction reads the routed setup slack about 0.3 ns below the flow's own. Where
# sign-off's timing of the finished database misses setup at 7.2338 ns, one round of the 144 MHz
# ECO's recipe (eco/round.tcl) at that period, with sign-off's parasitics of the database, repairs
# it, and its result is finished again as the fill stage. Its new cells are named eco138_*.
SETUP_SIGNOFF = $(FLOW_WORK)/setup_signoff

.PHONY: eco-setup

eco-setup: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(SETUP_SIGNOFF)
	signoff run signoff/kranji_npd.toml -j $(SIGNOFF_JOBS) -D flow_work=$(FLOW_WORK) --only slack \
		--out $(SETUP_SIGNOFF)/round0 || test $$? -eq 1
	test -d $(SETUP_SIGNOFF)/round0/parasitics
	$(PYTHON) eco/slack_table.py $(SETUP_SIGNOFF)/round0 || true
	if $(PYTHON) -c 'import json,sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["slack"]["status"] != "pass")' \
		$(SETUP_SIGNOFF)/round0/report.json; then echo "eco-setup: setup met, nothing to repair"; exit 0; fi; \
	SIGNOFF_MODE=func KRANJI_PERIOD_NS=7.2338 ECO_ROUND=1 ECO_NAME_PREFIX=eco138 \
	ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_OUTPUT=$(FLOW_RESULTS)/eco_setup.odb \
	ECO_SPEF_DIR=$(abspath $(SETUP_SIGNOFF))/round0/parasitics ECO_REPORTS=$(FLOW_REPORTS) \
	ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.02 ECO_BUFFER_PERCENT=1 \
		$(ORFS) run RUN_SCRIPT=$(ROOT)/eco/round.tcl RUN_LOG_NAME_STEM=eco_setup > /dev/null && \
	$(PYTHON) flow/check_flow_log.py $(FLOW_LOGS)/eco_setup.log && \
	$(PYTHON) eco/check_round.py $(FLOW_LOGS)/eco_setup.log 1 --congestion $(FLOW_REPORTS)/round1_congestion.rpt && \
	cp $(FLOW_RESULTS)/eco_setup.odb $(FLOW_RESULTS)/6_1_fill.odb && \
	cp $(FLOW_RESULTS)/eco_setup.sdc $(FLOW_RESULTS)/6_1_fill.sdc && \
	cp $(FLOW_RESULTS)/eco_setup.sdc $(FLOW_RESULTS)/6_final.sdc && \
	$(ORFS) do-6_report && \
	$(ORFS) do-gds

# ---- finishing --------------------------------------------------------------
finish: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds

# A trial timing repair on the placed database (ORFS's optional step), to tell logic depth from
# buffering in the placed slack. The flow's own repair comes after the clock tree.
place-repair: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-3_6_place_repair_timing

# Placed slack at the slow corner, at the functional period and at the 144 MHz target, in the
# functional mode and in the flow's own mode (test controls free). SLACK_ODB=3_6_place_repair_timing.odb
# reports the trial repair instead.
SLACK_RUNS = func_7.2338 func_6.944 flow_7.2338 flow_6.944
SLACK_ODB ?= 3_place.odb
SLACK_SPEF ?=

slack:
	for run in $(SLACK_RUNS); do \
		SIGNOFF_MODE=$${run%_*} KRANJI_PERIOD_NS=$${run#*_} KRANJI_ODB=$(SLACK_ODB) KRANJI_SPEF=$(SLACK_SPEF) $(ORFS) run \
			RUN_SCRIPT=$(ROOT)/flow/report_slack.tcl RUN_LOG_NAME_STEM=slack_$${run}_$(basename $(SLACK_ODB)) > /dev/null; \
		log=$(FLOW_LOGS)/slack_$${run}_$(basename $(SLACK_ODB)).log; \
		$(PYTHON) flow/check_flow_log.py $$log > /dev/null || { echo "slack report $$run failed, see $$log"; exit 1; }; \
		grep -E "^MODE|^worst slack|^tns" $$log | paste -sd ' '; \
	done


# ==== FLOW CHECKS ============================================================
# The reports and checks judge the database that is there, and fail if it is missing; 'make place'
# brings it up to date.

.PHONY: flow-ci flow-ci-selftest check-floorplan check-floorplan-selftest plan-frozen early

# Through global placement, then fail on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
flow-ci: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	for mode in flow func scan_shift; do \
		SIGNOFF_MODE=$$mode $(ORFS) run KRANJI_ODB=3_3_place_gp.odb RUN_SCRIPT=$(ROOT)/flow/ci_checks.tcl \
			RUN_LOG_NAME_STEM=ci_checks_$$mode > /dev/null; \
	done
	$(PYTHON) flow/check_flow_log.py $(addprefix $(FLOW_LOGS)/,2_1_floorplan.log 2_2_floorplan_macro.log \
		2_4_floorplan_pdn.log 3_3_place_gp.log ci_checks_flow.log ci_checks_func.log ci_checks_scan_shift.log)

# Each bad case in tests/cases/flow must make the flow-ci checks fail.
flow-ci-selftest: $(FLOW_RESULTS)/2_floorplan.odb
	test -f $(FLOW_RESULTS)/3_3_place_gp.odb || $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	KRANJI_ROOT=$(ROOT) bash tests/cases/flow/ci_selftest.sh $(FLOW_LOGS) $(ORFS)

CHECK_RESULTS ?= $(FLOW_RESULTS)
CHECK_ODB     ?= 3_place.odb
CHECK_STAGE   ?= placed

check-floorplan:
	$(OPENROAD) -python scripts/check_floorplan.py --odb $(CHECK_RESULTS)/$(CHECK_ODB) --config flow/config.mk \
		--stage $(CHECK_STAGE) --plan $(FLOW_PLAN)

# The pin shapes and supply grid that check-floorplan holds the design to, from the floorplan of
# the frozen plan. Written again only when the plan itself is changed.
plan-frozen: $(FLOW_RESULTS)/2_floorplan.odb
	$(OPENROAD) -python scripts/plan_frozen.py --odb $< --plan $(FLOW_PLAN)

# Each fault planted in a copy of the placed database or of the settings must be caught.
check-floorplan-selftest:
	$(PYTHON) tests/cases/flow/floorplan_faults.py $(FLOW_RESULTS)/3_place.odb

EARLY_ODB ?= 3_place.odb

early:
	signoff run signoff/kranji_npd.toml --early $(FLOW_WORK)/results/ihp-sg13g2/kranji_npd/base/$(EARLY_ODB) \
		--out $(FLOW_WORK)/signoff_early


# ==== SIGN-OFF ===============================================================
# 'make signoff' builds the 138.24 MHz revision from this checkout up to GDS with the hold ECO,
# then judges it while the 144 MHz revision is made from a copy of its routed database and judged
# in turn. Each revision gets the sign-off command, the project's own checks and its views. Every
# step runs even when an earlier one fails, and the target fails if any did. The two lines of
# output are prefixed [138] and [144].

SIGNOFF_OUT  ?= build/signoff/kranji_npd
SIGNOFF_JOBS ?= 6
FINAL_SPEF    = $(FLOW_RESULTS)/6_final.spef
CLOCK_ODB    ?= 4_cts.odb
CLOCK_SPEF   ?=

.PHONY: signoff signoff-run clock-report

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a run that is to be
# committed as the record.
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/kranji_npd.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# Insertion delay, skew and the SRAM clock advance at both corners.
# $(1) is the ORFS command, $(2) its log folder, $(3) the database, $(4) its parasitics and $(5)
# the functional period, empty for the SDC's own.
define clock_report
SIGNOFF_MODE=func KRANJI_ODB=$(3) KRANJI_SPEF=$(4) KRANJI_PERIOD_NS=$(5) $(1) run RUN_SCRIPT=$(ROOT)/flow/clock_report.tcl \
	RUN_LOG_NAME_STEM=clock_report_$(basename $(3)) > /dev/null
$(PYTHON) flow/check_flow_log.py $(2)/clock_report_$(basename $(3)).log > /dev/null
grep -q '^CLOCKS-DONE' $(2)/clock_report_$(basename $(3)).log
grep -E '^(CLOCK|BRANCH|SRAM|TREE|ADVANCE) ' $(2)/clock_report_$(basename $(3)).log
endef

clock-report:
	$(call clock_report,$(ORFS),$(FLOW_LOGS),$(CLOCK_ODB),$(CLOCK_SPEF),)

# STEPS BY REVISION
# The ECO adds no flop, so the chain listing of the frozen flow serves its netlist too.
SIGNOFF_STEPS_138 = signoff-run \
	"scan-sim SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v" \
	sim-xcheck \
	check-floorplan \
	"check-floorplan CHECK_ODB=6_final.odb CHECK_STAGE=routed" \
	"clock-report CLOCK_ODB=6_final.odb CLOCK_SPEF=$(FINAL_SPEF)" \
	"slack SLACK_ODB=6_final.odb SLACK_SPEF=$(FINAL_SPEF)" \
	views-138

SIGNOFF_STEPS_144 = eco144 \
	"eco144-signoff ECO_THREADS=$(SIGNOFF_JOBS)" \
	"scan-sim SCAN_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt SCAN_WORK=build/scan_sim_144" \
	"check-floorplan CHECK_RESULTS=$(ECO_RESULTS) CHECK_ODB=6_final.odb CHECK_STAGE=routed" \
	eco144-clock-report \
	views-144

# No .PHONY here, or make skips the pattern rule.
signoff-steps-%:
	@failed=""; \
	for step in $(SIGNOFF_STEPS_$*); do \
		echo "==== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "revision $*: failed:$$failed"; exit 1; fi; \
	echo "revision $*: every step passed"

signoff: eco
	@failed=""; \
	for revision in 138 144; do \
		( $(MAKE) --no-print-directory signoff-steps-$$revision 2>&1 | sed -u "s/^/[$$revision] /" ) & \
		eval pid_$$revision=$$!; \
	done; \
	wait $$pid_138 || failed="$$failed 138"; \
	wait $$pid_144 || failed="$$failed 144"; \
	for config in $(SIGNOFF_OUT) $(ECO_SIGNOFF)/final; do \
		$(PYTHON) -c 'import json,sys; r=json.load(open(sys.argv[1])); print(sys.argv[1], r.get("verdict"))' \
			$$config/report.json || failed="$$failed $$config"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step of both revisions passed"


# ==== MODEL AND BENCH ========================================================

include tb/sim.mk
include tb/sim_b.mk
include tests/scan/scan.mk
include flow/views.mk
include eco/eco144.mk
include flow/b/flow.mk
include flow/release.mk

.PHONY: model-check model-cases model-study model-branch model-branch-selftest tables-check plan-check

model-check:
	$(PYTHON) model/test_model.py

# The committed cases must equal what the model writes.
model-cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat tests/cases

model-study:
	$(PYTHON) model/study.py all

# Paired low-SNR trials of release 1.0 against its tracker without the branch rule, about 13,000
# trial pairs, so they stay out of CI. The self-test runs the rule of commit 9aeab19 at -5 dB in
# format 0, which must fail.
STUDY_JOBS ?= 7

model-branch:
	$(PYTHON) model/study.py branch --jobs $(STUDY_JOBS)

model-branch-selftest:
	! $(PYTHON) model/study.py branch --jobs $(STUDY_JOBS) --tracker every --format 0 --points -5

# The generated tables must equal what their generators write.
tables-check:
	$(PYTHON) scripts/gen_lane_twiddle.py --check
	$(PYTHON) scripts/gen_tracker_tables.py
	git diff --exit-code --stat rtl/npd_cos_rom.sv

# The committed plan must equal what its generator writes.
plan-check:
	$(PYTHON) flow/floorplan.py --lef-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef \
		--mk $(FLOW_PLAN)/outline.mk --tcl $(FLOW_PLAN)/plan.tcl
	git diff --exit-code --stat $(FLOW_PLAN)


# ==== CONTINUOUS INTEGRATION =================================================
# The test command: the function checks of sign-off and the queue bench, then the flow through
# global placement with its own checks, detailed placement, the floorplan check and sign-off's
# early check.

.PHONY: ci ci-function ci-flow ci-function-b ci-flow-b

ci: ci-function ci-flow ci-function-b ci-flow-b

ci-function: model-check model-cases tables-check plan-check sim-queue sim-queue-selftest
	signoff run signoff/kranji_npd.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff/ci_function

# The keep-outs hold only after legalization, so the floorplan check reads the detailed placement.
ci-flow:
	$(MAKE) flow-ci
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place
	$(MAKE) check-floorplan
	$(MAKE) early

# Stepping B: its function checks from its RTL freeze on and its queue bench, then its flow
# through global placement with the same checks, detailed placement, the floorplan check and the
# early check, and the report queue's proof with its self-test on the synthesized netlist.
ci-function-b: sim-queue-b sim-queue-b-selftest
	signoff run signoff/kranji_npd_b.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff/ci_function_b

ci-flow-b:
	$(MAKE) b-ci-flow B_THREADS=$(THREADS)
	$(MAKE) b-queue-proof b-queue-proof-selftest
