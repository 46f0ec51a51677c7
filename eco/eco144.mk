# ==== 144 MHZ TIMING ECO =====================================================
# Rounds of sizing and buffering on a copy of the routed 138.24 MHz database, each judged by
# sign-off at 6.9444 ns. ECO_FROZEN_WORK is the flow folder that holds the frozen database,
# ECO_WORK the ECO's own folder, and ECO_ROUNDS the round whose database goes to GDS. One round
# has met the period with margin on the frozen database, so one is the default.

ECO_FROZEN_WORK ?= $(FLOW_WORK)
ECO_WORK        ?= build/eco144
ECO_ROUNDS      ?= 1
ECO_THREADS     ?= $(THREADS)
ECO_PERIOD       = 6.9444

# Repair margins, and the cap on new buffers in one repair call (percent of the instances).
ECO_SETUP_MARGIN   ?= 0.1
ECO_HOLD_MARGIN    ?= 0.02
ECO_BUFFER_PERCENT ?= 1

ECO_FROZEN_ABS = $(abspath $(ECO_FROZEN_WORK))
ECO_FROZEN     = $(ECO_FROZEN_ABS)/results/ihp-sg13g2/kranji_npd/base
ECO_ABS        = $(abspath $(ECO_WORK))
ECO_RESULTS    = $(ECO_ABS)/results/ihp-sg13g2/kranji_npd/eco144
ECO_LOGS       = $(ECO_ABS)/logs/ihp-sg13g2/kranji_npd/eco144
ECO_REPORTS    = $(ECO_ABS)/reports/ihp-sg13g2/kranji_npd/eco144
ECO_SIGNOFF    = $(ECO_WORK)/signoff
ECO_LAST       = $(ECO_WORK)/round$(ECO_ROUNDS)

ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_ABS) FLOW_VARIANT=eco144 NUM_CORES=$(ECO_THREADS) \
	KRANJI_PLAN_MK=$(FLOW_PLAN)/outline.mk KRANJI_PLAN_TCL=$(FLOW_PLAN)/plan.tcl

ECO_SIGNOFF_RUN = signoff run signoff/kranji_npd_eco144.toml -j $(ECO_THREADS) \
	-D frozen_work=$(ECO_FROZEN_WORK) -D eco_work=$(ECO_WORK)

# What sign-off judges after each round. The decks, power, IR drop and the function checks run
# once, on the GDS, in eco144-signoff.
ECO_ROUND_CHECKS = timing,equiv,structure,frozen,placement,routing,antenna,grid

.PHONY: eco144 eco144-base eco144-round eco144-budget eco144-selftest eco144-gds eco144-signoff eco144-clock-report

eco144: eco144-budget eco144-gds
	$(PYTHON) eco/slack_table.py $(ECO_SIGNOFF)/round$(ECO_ROUNDS)

# ---- starting point ---------------------------------------------------------
# Sign-off's timing of the frozen database at 6.9444 ns. Its parasitics feed round 1.
eco144-base: $(ECO_SIGNOFF)/round0/report.json
	$(PYTHON) eco/slack_table.py $(ECO_SIGNOFF)/round0 || true

$(ECO_SIGNOFF)/round0/report.json: $(ECO_FROZEN)/6_final.odb
	signoff run signoff/kranji_npd_eco144.toml -j $(ECO_THREADS) --only slack --out $(ECO_SIGNOFF)/round0 \
		-D frozen_work=$(ECO_FROZEN_WORK) -D eco_work=$(ECO_FROZEN_WORK) \
		-D eco_stage=results/ihp-sg13g2/kranji_npd/base/6_final || test $$? -eq 1
	test -d $(ECO_SIGNOFF)/round0/parasitics

# ---- rounds -----------------------------------------------------------------
# Round N starts from round N-1 (round 1 from the frozen database) with the parasitics that
# sign-off extracted from it, and is judged by sign-off in its own folder. Sign-off's exit code
# is 1 while anything fails, which does not stop the next round; a run that cannot start does.
define ECO_ROUND
$(ECO_WORK)/round$(1).odb: $(ECO_SIGNOFF)/round$(2)/report.json
	SIGNOFF_MODE=func KRANJI_PERIOD_NS=$(ECO_PERIOD) ECO_ROUND=$(1) \
	ECO_INPUT=$(if $(filter 0,$(2)),$(ECO_FROZEN)/6_final.odb,$(ECO_ABS)/round$(2).odb) \
	ECO_OUTPUT=$(ECO_ABS)/round$(1).odb ECO_SPEF_DIR=$(abspath $(ECO_SIGNOFF))/round$(2)/parasitics \
	ECO_REPORTS=$(ECO_REPORTS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_BUFFER_PERCENT=$(ECO_BUFFER_PERCENT) \
		$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/round.tcl RUN_LOG_NAME_STEM=round$(1) > /dev/null
	$(PYTHON) flow/check_flow_log.py $(ECO_LOGS)/round$(1).log
	$(PYTHON) eco/check_round.py $(ECO_LOGS)/round$(1).log $(1) --congestion $(ECO_REPORTS)/round$(1)_congestion.rpt

$(ECO_SIGNOFF)/round$(1)/report.json: $(ECO_WORK)/round$(1).odb
	$(ECO_SIGNOFF_RUN) -D eco_stage=round$(1) --only $(ECO_ROUND_CHECKS) --out $(ECO_SIGNOFF)/round$(1) \
		|| test $$$$? -eq 1
	test -d $(ECO_SIGNOFF)/round$(1)/parasitics
endef
$(foreach round,1 2 3 4 5 6,$(eval $(call ECO_ROUND,$(round),$(shell expr $(round) - 1))))

eco144-round: $(if $(N),$(ECO_SIGNOFF)/round$(N)/report.json)
	@test -n "$(N)" || { echo "eco144-round: give the round as N=1, 2, ..."; exit 1; }
	$(PYTHON) eco/slack_table.py $(ECO_SIGNOFF)/round$(N) || true

# ---- budget -----------------------------------------------------------------
$(ECO_WORK)/frozen_cells.tsv: $(ECO_FROZEN)/6_final.odb
	ECO_DUMP_ODB=$< ECO_DUMP_FILE=$(abspath $@) $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/dump.tcl \
		RUN_LOG_NAME_STEM=dump_frozen > /dev/null
	$(PYTHON) flow/check_flow_log.py $(ECO_LOGS)/dump_frozen.log

$(ECO_WORK)/round%_cells.tsv: $(ECO_WORK)/round%.odb
	ECO_DUMP_ODB=$(abspath $<) ECO_DUMP_FILE=$(abspath $@) $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/eco/dump.tcl \
		RUN_LOG_NAME_STEM=dump_round$* > /dev/null
	$(PYTHON) flow/check_flow_log.py $(ECO_LOGS)/dump_round$*.log

eco144-budget: $(ECO_WORK)/frozen_cells.tsv $(ECO_LAST)_cells.tsv $(ECO_SIGNOFF)/round$(ECO_ROUNDS)/report.json
	$(PYTHON) eco/budget.py $(ECO_WORK)/frozen_cells.tsv $(ECO_LAST)_cells.tsv \
		--signoff $(ECO_SIGNOFF)/round$(ECO_ROUNDS)/report.json

# Each bad case in tests/cases/eco must fail the budget, the slack table or the round check, and
# each good one pass.
eco144-selftest:
	bash tests/cases/eco/selftest.sh

# ---- GDS --------------------------------------------------------------------
# The last round's database becomes the fill stage of the flow variant eco144, from which ORFS
# writes the final database, netlist, parasitics and GDS.
eco144-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_LAST).odb
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_LAST).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_LAST).sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

# ---- sign-off ---------------------------------------------------------------
# ECO_SIGNOFF_ONLY=drc,lvs runs some checks alone, into a folder named after them.
ECO_SIGNOFF_ONLY ?=
ECO_COMMA := ,

eco144-signoff: $(ECO_RESULTS)/6_final.gds
	$(ECO_SIGNOFF_RUN) $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) \
		--out $(ECO_SIGNOFF)/$(if $(ECO_SIGNOFF_ONLY),$(subst $(ECO_COMMA),_,$(ECO_SIGNOFF_ONLY)),final) $(SIGNOFF_FLAGS)

# The clock report of the frozen flow, on the final database at 6.9444 ns
eco144-clock-report: $(ECO_RESULTS)/6_final.gds
	$(call clock_report,$(ECO_ORFS),$(ECO_LOGS),6_final.odb,$(ECO_RESULTS)/6_final.spef,$(ECO_PERIOD))
