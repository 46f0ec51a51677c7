# ==== STEPPING B: ROUTED SETUP ECO ===========================================
# Sign-off's extraction reads B's routed setup about 0.4 ns worse than the flow's own, more than
# the flow's 0.2 ns of margin covers at 6.9444 ns. Rounds of sizing and buffering on the routed
# database, each with sign-off's parasitics of the round before, close the rest. A round is
# eco/round.tcl of the 144 MHz ECO of release 1.0 (it also repairs antennas after its route, and
# hold at both corners), run in the flow variant 'eco' of B's work folder, with B's own edits
# (flow/b/eco_drive.tcl) after its repairs. Its capacitance buffers keep that script's eco144_cap_
# names.

# Run b03 closed in two rounds: the second found one more slow stage once the first had cleared
# the worse paths around it.
B_ECO_ROUNDS         ?= 2
B_ECO_SETUP_MARGIN   ?= 0.1
B_ECO_HOLD_MARGIN    ?= 0.02
B_ECO_BUFFER_PERCENT ?= 1

# A driver on a failing path with a slower output than this gets a buffer beside it. The slowest
# stage that repair_timing leaves has a slew of 1.9 ns, and a CORDIC stage that stays inside its
# own area has below 0.3 ns.
B_ECO_DRIVE_SLEW_NS ?= 0.6
# Anywhere, a driver slower than this gets one too. Run b04 ended 3 ps over the limit of 2.507 ns
# on a sg13g2_xor2_1, which has no larger size.
B_ECO_DRIVE_ANY_SLEW_NS ?= 2.0
B_ECO_DRIVE_CELL    ?= sg13g2_buf_4

B_ECO_RESULTS = $(B_ABS)/results/ihp-sg13g2/kranji_npd_b/eco
B_ECO_LOGS    = $(B_ABS)/logs/ihp-sg13g2/kranji_npd_b/eco
B_ECO_REPORTS = $(B_ABS)/reports/ihp-sg13g2/kranji_npd_b/eco
B_ECO_SIGNOFF = $(B_FLOW_WORK)/eco_signoff
B_ECO_LAST    = $(B_ECO_RESULTS)/round$(B_ECO_ROUNDS)

ORFS_B_ECO = $(ORFS_B) FLOW_VARIANT=eco

B_ECO_SIGNOFF_RUN = signoff run signoff/kranji_npd_b.toml -j $(B_SIGNOFF_JOBS) -D flow_work=$(B_FLOW_WORK)

# What sign-off judges after each round. The rest runs once, on the GDS, in b-signoff-run.
B_ECO_ROUND_CHECKS = timing,equiv,structure,placement,routing,antenna,grid

B_STAMP_INPUTS_eco = eco/round.tcl eco/check_round.py flow/b/eco.mk flow/b/eco_drive.tcl

.PHONY: b-eco-setup b-eco-base b-eco-round b-eco-gds

b-eco-setup: b-eco-gds
	$(PYTHON) eco/slack_table.py $(B_ECO_SIGNOFF)/round$(B_ECO_ROUNDS)

# ---- starting point ---------------------------------------------------------
# Sign-off's timing of the routed database after the hold ECO. Its parasitics feed round 1.
b-eco-base: $(B_ECO_SIGNOFF)/round0/report.json
	$(PYTHON) eco/slack_table.py $(B_ECO_SIGNOFF)/round0 || true

$(B_ECO_SIGNOFF)/round0/report.json: $(B_RESULTS)/6_final.odb
	$(B_ECO_SIGNOFF_RUN) -D stage=base/6_final --only slack --out $(B_ECO_SIGNOFF)/round0 || test $$? -eq 1
	test -d $(B_ECO_SIGNOFF)/round0/parasitics

# ---- rounds -----------------------------------------------------------------
# Round N starts from round N-1 (round 1 from the routed database) with the parasitics that
# sign-off extracted from it. Sign-off's exit code is 1 while anything fails, which does not stop
# the next round; a run that cannot start does.
define B_ECO_ROUND
$(B_ECO_RESULTS)/round$(1).odb: $(B_ECO_SIGNOFF)/round$(2)/report.json $(B_STAMPS)/eco.sha
	mkdir -p $(B_ECO_RESULTS) $(B_ECO_REPORTS)
	SIGNOFF_MODE=func KRANJI_PERIOD_NS=$(B_PERIOD) ECO_ROUND=$(1) \
	ECO_INPUT=$(if $(filter 0,$(2)),$(B_RESULTS)/6_final.odb,$(B_ECO_RESULTS)/round$(2).odb) \
	ECO_OUTPUT=$(B_ECO_RESULTS)/round$(1).odb ECO_SPEF_DIR=$(abspath $(B_ECO_SIGNOFF))/round$(2)/parasitics \
	ECO_REPORTS=$(B_ECO_REPORTS) ECO_SETUP_MARGIN=$(B_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(B_ECO_HOLD_MARGIN) \
	ECO_BUFFER_PERCENT=$(B_ECO_BUFFER_PERCENT) ECO_EDITS=$(ROOT)/flow/b/eco_drive.tcl \
	ECO_DRIVE_SLEW_NS=$(B_ECO_DRIVE_SLEW_NS) ECO_DRIVE_ANY_SLEW_NS=$(B_ECO_DRIVE_ANY_SLEW_NS) \
	ECO_DRIVE_CELL=$(B_ECO_DRIVE_CELL) \
		$(ORFS_B_ECO) run RUN_SCRIPT=$(ROOT)/eco/round.tcl RUN_LOG_NAME_STEM=round$(1) > /dev/null
	$(PYTHON) flow/check_flow_log.py $(B_ECO_LOGS)/round$(1).log
	$(PYTHON) eco/check_round.py $(B_ECO_LOGS)/round$(1).log $(1) --congestion $(B_ECO_REPORTS)/round$(1)_congestion.rpt

$(B_ECO_SIGNOFF)/round$(1)/report.json: $(B_ECO_RESULTS)/round$(1).odb
	$(B_ECO_SIGNOFF_RUN) -D stage=eco/round$(1) --only $(B_ECO_ROUND_CHECKS) --out $(B_ECO_SIGNOFF)/round$(1) \
		|| test $$$$? -eq 1
	test -d $(B_ECO_SIGNOFF)/round$(1)/parasitics
endef
$(foreach round,1 2 3,$(eval $(call B_ECO_ROUND,$(round),$(shell expr $(round) - 1))))

b-eco-round: $(if $(N),$(B_ECO_SIGNOFF)/round$(N)/report.json)
	@test -n "$(N)" || { echo "b-eco-round: give the round as N=1, 2 or 3"; exit 1; }
	$(PYTHON) eco/slack_table.py $(B_ECO_SIGNOFF)/round$(N) || true

# ---- GDS --------------------------------------------------------------------
# The last round's database becomes the fill stage of the variant, from which ORFS writes the
# final database, netlist, parasitics and GDS.
b-eco-gds: $(B_ECO_RESULTS)/6_final.gds

$(B_ECO_RESULTS)/6_final.gds: $(B_ECO_SIGNOFF)/round$(B_ECO_ROUNDS)/report.json
	cp $(B_ECO_LAST).odb $(B_ECO_RESULTS)/6_1_fill.odb
	cp $(B_ECO_LAST).sdc $(B_ECO_RESULTS)/6_1_fill.sdc
	cp $(B_ECO_LAST).sdc $(B_ECO_RESULTS)/6_final.sdc
	$(ORFS_B_ECO) do-6_report
	$(ORFS_B_ECO) do-gds
