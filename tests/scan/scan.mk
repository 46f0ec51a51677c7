# ==== SCAN SHIFT SIMULATION ==================================================
# The gate-level netlist is shifted in Verilator with every chain length taken from a trace of the
# netlist itself. Another netlist is given with SCAN_NETLIST=..., and scan-netlist writes one from
# a database (SCAN_ODB=...) into SCAN_WORK.

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

ROOT         ?= $(CURDIR)
PYTHON       ?= python3
SCAN_WORK    ?= build/scan_sim
SCAN_RESULTS ?= $(or $(FLOW_RESULTS),build/flow/results/ihp-sg13g2/kranji_npd/base)
SCAN_NETLIST ?= $(SCAN_RESULTS)/6_final.v
SCAN_ODB     ?= $(SCAN_RESULTS)/3_place.odb

# The flow's listing is compared with the trace when it sits beside the netlist.
SCAN_CHAINS  ?= $(dir $(SCAN_NETLIST))scan_chains.txt

.PHONY: scan-sim scan-sim-selftest scan-netlist

scan-sim:
	mkdir -p $(SCAN_WORK)
	$(PYTHON) -u $(ROOT)/tests/scan/scan_sim.py --netlist $(SCAN_NETLIST) --work $(SCAN_WORK)/shift \
		$(if $(wildcard $(SCAN_CHAINS)),--chains $(SCAN_CHAINS)) | tee $(SCAN_WORK)/scan_sim.log

# A copy with one chain cut must fail, both in the trace and in the shift.
scan-sim-selftest:
	mkdir -p $(SCAN_WORK)
	$(PYTHON) -u $(ROOT)/tests/scan/scan_selftest.py --netlist $(SCAN_NETLIST) --work $(SCAN_WORK) \
		| tee $(SCAN_WORK)/scan_selftest.log

SCAN_ODB_NETLIST = $(SCAN_WORK)/$(basename $(notdir $(SCAN_ODB))).v

scan-netlist:
	@test -f $(SCAN_ODB) || { echo "no database $(SCAN_ODB)"; exit 1; }
	mkdir -p $(SCAN_WORK)
	rm -f $(SCAN_ODB_NETLIST)
	SCAN_ODB=$(SCAN_ODB) SCAN_VERILOG=$(SCAN_ODB_NETLIST) \
		openroad -no_init -no_splash -threads 4 -exit $(ROOT)/tests/scan/write_netlist.tcl
	test -s $(SCAN_ODB_NETLIST)
