# ==== STEPPING B: REPORT QUEUE PROOF =========================================
# Sign-off compares registers by name, and B's synthesis merges newest_hot[k] with write_hot[k+1]
# in npd_report, so its RTL check of u_report reports entries that differ. Until it can judge this
# unit, u_report is cut out of the synthesized netlist and proved equal to rtl/npd_report.sv from
# reset with ABC. Sign-off's equivalence check covers the final netlist against this one.

B_QUEUE_WORK = $(B_ABS)/queue_proof

.PHONY: b-queue-proof b-queue-proof-selftest

b-queue-proof:
	$(PYTHON) flow/b/queue_proof.py $(B_RESULTS)/1_2_yosys.v --work $(B_QUEUE_WORK)

# A NAND2 in front of an entry flop becomes a NOR2, and the proof must fail on it.
b-queue-proof-selftest:
	$(PYTHON) tests/cases/queue_proof/mutate.py $(B_RESULTS)/1_2_yosys.v $(B_QUEUE_WORK)/selftest
