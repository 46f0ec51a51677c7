# ==== SIMULATION OF STEPPING B ===============================================
# Kit cell and SRAM models are read from the PDK at run time and never copied.

PYTHON        ?= python3
B_DESIGN_JSON ?= designs/kranji_npd_b.json
SIM_B_WORK    ?= build/tb_b
SIM_B_BENCH    = $(SIM_B_WORK)/verilator/kranji_npd_b_tb

SIM_B_JSON     = $(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print($(1))' $(B_DESIGN_JSON)
SIM_B_RTL      = $(shell $(call SIM_B_JSON," ".join(d["files"])))
SIM_B_TB       = $(shell $(call SIM_B_JSON," ".join(d["bench"]["files"])))
SIM_B_PERIOD   = $(shell $(call SIM_B_JSON,d["clocks"][0]["period_ns"]))

SIM_B_CELLS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_B_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_B_MODELS   = $(SIM_B_CELLS)/sg13g2_udp.v $(SIM_B_CELLS)/sg13g2_stdcell.v \
                 $(SIM_B_SRAMS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                 $(SIM_B_SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                 $(SIM_B_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(SIM_B_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: sim-bench-b sim-xcheck-b sim-long-b sim-queue-b sim-queue-b-selftest

# ---- Verilator bench --------------------------------------------------------
$(SIM_B_BENCH): $(B_DESIGN_JSON) $(SIM_B_RTL) $(wildcard rtl/*.sv) $(SIM_B_TB)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(SIM_B_WORK)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL -Irtl --top-module kranji_npd_b_tb --Mdir $(SIM_B_WORK)/verilator \
		-o kranji_npd_b_tb $(SIM_B_TB) $(SIM_B_RTL) $(SIM_B_MODELS) > $(SIM_B_WORK)/verilator.log 2>&1 || \
		{ grep -m 20 '%Error' $(SIM_B_WORK)/verilator.log; exit 1; }

# One line a run: verdict, simulated cycles and wall time. A run without a last line of
# BENCH PASS, or with any BENCH FAIL, fails the target. SIM_B_JOBS runs go at once (up to 4).
SIM_B_JOBS ?= 1

sim-bench-b: $(SIM_B_BENCH)
	@rm -rf $(SIM_B_WORK)/runs
	@mkdir -p $(SIM_B_WORK)/runs
	@$(call SIM_B_JSON,"\n".join(d["bench"]["plusargs"])) > $(SIM_B_WORK)/runs/plusargs.txt
	@number=0; while IFS= read -r args; do \
		number=$$((number + 1)); \
		printf '%s\n' "$$args" > $(SIM_B_WORK)/runs/$$number.args; \
	done < $(SIM_B_WORK)/runs/plusargs.txt
	@ls $(SIM_B_WORK)/runs/*.args | xargs -P $(SIM_B_JOBS) -I{} sh -c \
		'start=$$(date +%s.%N); $(SIM_B_BENCH) $$(cat {}) +period_ns=$(SIM_B_PERIOD) > {}.log 2>&1; \
		 echo "$$(date +%s.%N) - $$start" | bc > {}.seconds'
	@failed=0; total=0; \
	printf '%-40s %-6s %10s %8s\n' run result cycles seconds; \
	for number in $$(seq 1 $$(wc -l < $(SIM_B_WORK)/runs/plusargs.txt)); do \
		base=$(SIM_B_WORK)/runs/$$number.args; \
		name=$$(sed 's/+//g; s/ /,/g' $$base); \
		seconds=$$(cat $$base.seconds); \
		total=$$(echo "$$total + $$seconds" | bc); \
		cycles=$$(sed -n 's/^FIGURE cycles //p' $$base.log | tail -1); \
		last=$$(grep -v '^- ' $$base.log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$base.log; then result=pass; \
		else result=FAIL; failed=1; fi; \
		printf '%-40s %-6s %10s %8.1f\n' $$name $$result "$${cycles:--}" $$seconds; \
	done; \
	printf '%-40s %-6s %10s %8.1f\n' all "" "" $$total; \
	grep -h '^FIGURE [a-z_]*_cycles' $(SIM_B_WORK)/runs/*.log || true; \
	exit $$failed

# ---- four-state reset check -------------------------------------------------
# Icarus declines the kit's ifnone timing paths with a 'sorry' and goes on, so those lines are
# left out of what is shown.
$(SIM_B_WORK)/xcheck/reset_x_b_tb.vvp: $(B_DESIGN_JSON) $(SIM_B_RTL) $(wildcard rtl/*.sv) tb/reset_x_b_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(dir $@)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -y rtl -Y .sv -s reset_x_b_tb -o $@ tb/reset_x_b_tb.sv \
		$(SIM_B_RTL) $(SIM_B_MODELS) > $(dir $@)iverilog.log 2>&1 || \
		{ grep -v 'sorry: ifnone' $(dir $@)iverilog.log | head -20; exit 1; }

sim-xcheck-b: $(SIM_B_WORK)/xcheck/reset_x_b_tb.vvp
	vvp -n $< > $(SIM_B_WORK)/xcheck/reset_x_b_tb.log 2>&1 || true
	grep -E 'XCHECK' $(SIM_B_WORK)/xcheck/reset_x_b_tb.log
	grep -q '^XCHECK PASS' $(SIM_B_WORK)/xcheck/reset_x_b_tb.log && ! grep -q 'XCHECK FAIL' $(SIM_B_WORK)/xcheck/reset_x_b_tb.log

# ---- long run ----------------------------------------------------------------
# 128 repetitions at -5 dB group SNR per antenna in one period, about 105 million cycles, so it
# stays out of CI.
sim-long-b: $(SIM_B_BENCH)
	$(PYTHON) model/gen_cases.py --stepping b --long $(SIM_B_WORK)/long
	$(SIM_B_BENCH) +test=long +dir=$(SIM_B_WORK)/long +period_ns=$(SIM_B_PERIOD) > $(SIM_B_WORK)/long.log 2>&1 || true
	grep -E '^(case|replay|longest|BENCH)' $(SIM_B_WORK)/long.log
	test "$$(grep -v '^- ' $(SIM_B_WORK)/long.log | tail -1)" = "BENCH PASS"

# ---- report queue -------------------------------------------------------------
SIM_B_QUEUE_BENCH  = $(SIM_B_WORK)/queue/verilator/kranji_npd_queue_tb
SIM_B_QUEUE_FAULTY = $(SIM_B_WORK)/queue_selftest
SIM_B_QUEUE_VERILATOR = verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		+define+FUNCTIONAL +define+STEPPING_B --top-module kranji_npd_queue_tb -o kranji_npd_queue_tb

$(SIM_B_QUEUE_BENCH): $(B_DESIGN_JSON) $(SIM_B_RTL) $(wildcard rtl/*.sv) tb/kranji_npd_queue_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(SIM_B_WORK)/queue
	$(SIM_B_QUEUE_VERILATOR) -Irtl --Mdir $(SIM_B_WORK)/queue/verilator tb/kranji_npd_queue_tb.sv \
		$(SIM_B_RTL) $(SIM_B_MODELS) > $(SIM_B_WORK)/queue/verilator.log 2>&1 || \
		{ grep -m 20 '%Error' $(SIM_B_WORK)/queue/verilator.log; exit 1; }

# A run passes with a last line of QUEUE PASS and no QUEUE FAIL.
sim-queue-b: $(SIM_B_QUEUE_BENCH)
	@log=$(SIM_B_WORK)/queue/run.log; \
	start=$$(date +%s.%N); \
	$(SIM_B_QUEUE_BENCH) +period_ns=$(SIM_B_PERIOD) > $$log 2>&1 || true; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $$log | tail -1); \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep '^QUEUE FAIL' $$log | head -20 || true; \
	if [ "$$last" = "QUEUE PASS" ] && ! grep -q 'QUEUE FAIL' $$log; then result=pass; else result=FAIL; fi; \
	printf '%-40s %-6s %10s %8s\n' run result cycles seconds; \
	printf '%-40s %-6s %10s %8.1f\n' queue $$result "$${cycles:--}" $$seconds; \
	test $$result = pass

# The self-test plants a fault in a copy of the RTL, a tail select held at entry 0, and passes
# only if the queue bench then fails.
$(SIM_B_QUEUE_FAULTY)/verilator/kranji_npd_queue_tb: $(B_DESIGN_JSON) $(SIM_B_RTL) $(wildcard rtl/*.sv) tb/kranji_npd_queue_tb.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	rm -rf $(SIM_B_QUEUE_FAULTY)
	mkdir -p $(SIM_B_QUEUE_FAULTY)
	cp -r rtl $(SIM_B_QUEUE_FAULTY)/rtl
	sed -i 's/\(assign newest_hot *= *\){write_hot\[0\], write_hot\[15:1\]};/\116'"'"'h0001;/' \
		$(SIM_B_QUEUE_FAULTY)/rtl/npd_report_b.sv
	! cmp -s rtl/npd_report_b.sv $(SIM_B_QUEUE_FAULTY)/rtl/npd_report_b.sv || \
		{ echo "npd_report_b.sv has no tail select to change"; exit 1; }
	$(SIM_B_QUEUE_VERILATOR) -I$(SIM_B_QUEUE_FAULTY)/rtl --Mdir $(SIM_B_QUEUE_FAULTY)/verilator \
		tb/kranji_npd_queue_tb.sv $(addprefix $(SIM_B_QUEUE_FAULTY)/,$(SIM_B_RTL)) $(SIM_B_MODELS) \
		> $(SIM_B_QUEUE_FAULTY)/verilator.log 2>&1 || \
		{ grep -m 20 '%Error' $(SIM_B_QUEUE_FAULTY)/verilator.log; exit 1; }

sim-queue-b-selftest: $(SIM_B_QUEUE_FAULTY)/verilator/kranji_npd_queue_tb
	@log=$(SIM_B_QUEUE_FAULTY)/run.log; \
	$< +period_ns=$(SIM_B_PERIOD) > $$log 2>&1 || true; \
	last=$$(grep -v '^- ' $$log | tail -1); \
	grep -m 3 '^QUEUE FAIL cycle' $$log || true; \
	case "$$last" in \
	"QUEUE FAIL "*) echo "queue self-test pass: the bench fails with the planted fault ($$last)";; \
	*) echo "queue self-test FAIL: the bench ends in '$$last' with the planted fault"; exit 1;; \
	esac
