# ==== SIMULATION =============================================================
# Kit cell and SRAM models are read from the PDK at run time and never copied.

PYTHON      ?= python3
DESIGN_JSON ?= design.json
SIM_WORK    ?= build/tb
SIM_BENCH    = $(SIM_WORK)/verilator/kranji_npd_tb

SIM_JSON     = $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print($(1))' $(DESIGN_JSON)
SIM_RTL      = $(shell $(call SIM_JSON," ".join(d["files"])))
SIM_TB       = $(shell $(call SIM_JSON," ".join(d["bench"]["files"])))
SIM_PERIOD   = $(shell $(call SIM_JSON,d["clocks"][0]["period_ns"]))

KIT_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS   = $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
               $(KIT_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(KIT_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: sim-bench sim-xcheck sim-long sim-queue sim-queue-selftest

# ---- Verilator bench --------------------------------------------------------
$(SIM_BENCH): $(DESIGN_JSON) $(SIM_RTL) $(wildcard rtl/*.sv) $(SIM_TB)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(SIM_WORK)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL -Irtl --top-module kranji_npd_tb --Mdir $(SIM_WORK)/verilator \
		-o kranji_npd_tb $(SIM_TB) $(SIM_RTL) $(SIM_MODELS) > $(SIM_WORK)/verilator.log 2>&1 || \
		{ grep -m 20 '%Error' $(SIM_WORK)/verilator.log; exit 1; }

# One line a run: verdict, simulated cycles and wall time. A run without a last line of
# BENCH PASS, or with any BENCH FAIL, fails the target.
sim-bench: $(SIM_BENCH)
	@mkdir -p $(SIM_WORK)/runs
	@$(call SIM_JSON,"\n".join(d["bench"]["plusargs"])) > $(SIM_WORK)/runs/plusargs.txt
	@failed=0; total=0; \
	printf '%-32s %-6s %10s %8s\n' run result cycles seconds; \
	while IFS= read -r args; do \
		name=$$(echo $$args | sed 's/+//g; s/ /,/g'); \
		log=$(SIM_WORK)/runs/$$(echo $$name | tr / _).log; \
		start=$$(date +%s.%N); \
		$(SIM_BENCH) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		cycles=$$(sed -n 's/^FIGURE cycles //p' $$log | tail -1); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
		else result=FAIL; failed=1; fi; \
		printf '%-32s %-6s %10s %8.1f\n' $$name $$result "$${cycles:--}" $$seconds; \
	done < $(SIM_WORK)/runs/plusargs.txt; \
	printf '%-32s %-6s %10s %8.1f\n' all "" "" $$total; \
	exit $$failed

# ---- four-state reset check -------------------------------------------------
# Icarus declines the kit's ifnone timing paths with a 'sorry' and goes on, so those lines are
# left out of what is shown. The RTL's concurrent assertions are Verilator's to check.
$(SIM_WORK)/xcheck/reset_x_tb.vvp: $(DESIGN_JSON) $(SIM_RTL) $(wildcard rtl/*.sv) tb/reset_x_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(dir $@)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -y rtl -Y .sv -s reset_x_tb -o $@ tb/reset_x_tb.sv \
		$(SIM_RTL) $(SIM_MODELS) > $(dir $@)iverilog.log 2>&1 || \
		{ grep -v 'sorry: ifnone' $(dir $@)iverilog.log | head -20; exit 1; }

sim-xcheck: $(SIM_WORK)/xcheck/reset_x_tb.vvp
	vvp -n $< > $(SIM_WORK)/xcheck/reset_x_tb.log 2>&1 || true
	grep -E 'XCHECK' $(SIM_WORK)/xcheck/reset_x_tb.log
	grep -q '^XCHECK PASS' $(SIM_WORK)/xcheck/reset_x_tb.log && ! grep -q 'XCHECK FAIL' $(SIM_WORK)/xcheck/reset_x_tb.log

# ---- long run ----------------------------------------------------------------
# 128 repetitions in one period, about 105 million cycles, so it stays out of CI.
sim-long: $(SIM_BENCH)
	$(PYTHON) model/gen_cases.py --long build/long
	$(SIM_BENCH) +test=long +dir=build/long +period_ns=$(SIM_PERIOD) > $(SIM_WORK)/long.log 2>&1 || true
	grep -E '^(case|replay|longest|BENCH)' $(SIM_WORK)/long.log
	test "$$(grep -v '^- ' $(SIM_WORK)/long.log | tail -1)" = "BENCH PASS"

# ---- report queue -------------------------------------------------------------
QUEUE_BENCH   = $(SIM_WORK)/queue/verilator/kranji_npd_queue_tb
QUEUE_FAULTY  = $(SIM_WORK)/queue_selftest
QUEUE_VERILATOR = verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL --top-module kranji_npd_queue_tb -o kranji_npd_queue_tb

$(QUEUE_BENCH): $(DESIGN_JSON) $(SIM_RTL) $(wildcard rtl/*.sv) tb/kranji_npd_queue_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(SIM_WORK)/queue
	$(QUEUE_VERILATOR) -Irtl --Mdir $(SIM_WORK)/queue/verilator tb/kranji_npd_queue_tb.sv \
		$(SIM_RTL) $(SIM_MODELS) > $(SIM_WORK)/queue/verilator.log 2>&1 || \
		{ grep -m 20 '%Error' $(SIM_WORK)/queue/verilator.log; exit 1; }

# A run passes with a last line of QUEUE PASS and no QUEUE FAIL.
sim-queue: $(QUEUE_BENCH)
	@log=$(SIM_WORK)/queue/run.log; \
	start=$$(date +%s.%N); \
	$(QUEUE_BENCH) +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $$log | tail -1); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep '^QUEUE FAIL' $$log | head -20 || true; \
	if [ "$$last" = "QUEUE PASS" ] && ! grep -q 'QUEUE FAIL' $$log; then result=pass; else result=FAIL; fi; \
	printf '%-32s %-6s %10s %8s\n' run result cycles seconds; \
	printf '%-32s %-6s %10s %8.1f\n' queue $$result "$${cycles:--}" $$seconds; \
	test $$result = pass

# The self-test plants a fault in a copy of the RTL, a tail select that shifts the wrong way,
# and passes only if the queue bench then fails.
$(QUEUE_FAULTY)/verilator/kranji_npd_queue_tb: $(DESIGN_JSON) $(SIM_RTL) $(wildcard rtl/*.sv) tb/kranji_npd_queue_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	rm -rf $(QUEUE_FAULTY)
	mkdir -p $(QUEUE_FAULTY)
	cp -r rtl $(QUEUE_FAULTY)/rtl
	sed -i "s/\(newest_hot *<= *16'(1) \)<</\1>>/" $(QUEUE_FAULTY)/rtl/npd_report.sv
	! cmp -s rtl/npd_report.sv $(QUEUE_FAULTY)/rtl/npd_report.sv || \
		{ echo "npd_report.sv has no tail select to change"; exit 1; }
	$(QUEUE_VERILATOR) -I$(QUEUE_FAULTY)/rtl --Mdir $(QUEUE_FAULTY)/verilator tb/kranji_npd_queue_tb.sv \
		$(addprefix $(QUEUE_FAULTY)/,$(SIM_RTL)) $(SIM_MODELS) > $(QUEUE_FAULTY)/verilator.log 2>&1 || \
		{ grep -m 20 '%Error' $(QUEUE_FAULTY)/verilator.log; exit 1; }

sim-queue-selftest: $(QUEUE_FAULTY)/verilator/kranji_npd_queue_tb
	@log=$(QUEUE_FAULTY)/run.log; \
	$< +period_ns=$(SIM_PERIOD) > $$log 2>&1 || true; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep -m 3 '^QUEUE FAIL cycle' $$log || true; \
	case "$$last" in \
	"QUEUE FAIL "*) echo "queue self-test pass: the bench fails with the planted fault ($$last)";; \
	*) echo "queue self-test FAIL: the bench ends in '$$last' with the planted fault"; exit 1;; \
	esac
