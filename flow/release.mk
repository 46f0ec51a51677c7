# ==== RELEASE ================================================================
# 'make release' builds and signs off the three revisions from this checkout in two lanes side by
# side. The first builds release 1.0 on THREADS (8) and then, one after the other, signs off the
# 138.24 MHz database and takes a copy of it to 144 MHz, with sign-off on as many cores. The second
# builds stepping B on B_THREADS (6) and signs it off on those. A lane stops at its first failing
# step, because every later step reads what the earlier ones wrote.
#
# Each step runs under scripts/run_step.py, which adds its time and the peak resident memory of
# all its processes to $(RELEASE_OUT)/steps.tsv. The schedule keeps at most two sign-off runs on
# the machine at once: each took up to 10 GB in run r12, where a third one and B's setup ECO ran
# out of the machine's 47 GB. A step that is killed or passes its time-out fails the command.
#
# As in 'make eco' and 'make b-eco', the finish step runs again after the routed hold ECO. The
# command passes only if every step passes and all three verdicts read SIGNOFF PASS.

RELEASE_OUT     ?= build/release
RELEASE_FLAGS   ?= --record
RELEASE_TIMEOUT ?= 240
RELEASE_STEP     = $(PYTHON) -u scripts/run_step.py --log $(RELEASE_OUT)/steps.tsv --timeout-min $(RELEASE_TIMEOUT)

RELEASE_FLOW_138 = synth floorplan place cts grt route finish eco
RELEASE_FLOW_B   = b-synth b-floorplan b-place b-cts b-grt b-route b-finish b-eco-hold b-finish b-eco-setup

RELEASE_LANE_138 = $(RELEASE_FLOW_138) \
	$(SIGNOFF_STEPS_138) \
	$(SIGNOFF_STEPS_144)
RELEASE_LANE_B   = $(RELEASE_FLOW_B) \
	$(B_SIGNOFF_STEPS)

RELEASE_VERDICTS = $(SIGNOFF_OUT) $(ECO_SIGNOFF)/final $(B_SIGNOFF_OUT)

.PHONY: release

# No .PHONY here, or make skips the pattern rule.
release-lane-%:
	@for step in $(RELEASE_LANE_$*); do \
		echo "==== $$step"; \
		name=$$(echo "$$step" | sed -E "s#[^ =]*/##g"); \
		$(RELEASE_STEP) --name "$$name" -- $(MAKE) --no-print-directory $$step \
			SIGNOFF_FLAGS="$(RELEASE_FLAGS)" B_SIGNOFF_FLAGS="$(RELEASE_FLAGS)" \
			|| { echo "lane $*: failed at [$$step]"; exit 1; }; \
	done; \
	echo "lane $*: every step passed"

release:
	@rm -rf $(RELEASE_OUT)
	@mkdir -p $(RELEASE_OUT)
	@printf 'step\toutcome\tminutes\tpeak_rss_gb\tlargest programs (GB)\n' > $(RELEASE_OUT)/steps.tsv
	@failed=""; \
	for lane in 138 B; do \
		( $(MAKE) --no-print-directory release-lane-$$lane SIGNOFF_JOBS=$(THREADS) 2>&1 \
			| sed -u "s/^/[$$lane] /" ) & \
		eval pid_$$lane=$$!; \
	done; \
	wait $$pid_138 || failed="$$failed [lane 138]"; \
	wait $$pid_B || failed="$$failed [lane B]"; \
	for config in $(RELEASE_VERDICTS); do \
		verdict=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			$$config/report.json) || verdict="no report"; \
		echo "$$config: $$verdict"; \
		test "$$verdict" = PASS || failed="$$failed [$$config]"; \
	done; \
	if [ -n "$$failed" ]; then echo "make release: failed:$$failed"; exit 1; fi; \
	echo "make release: every step passed and every revision is signed off"
