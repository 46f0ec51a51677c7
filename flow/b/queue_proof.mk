# ==== STEPPING B: REPORT QUEUE PROOF =========================================
# u_report is cut out of the synthesized netlist and proved equal to rtl/npd_report_b.sv from reset
# with ABC. Sign-off's RTL comparison starts from matched free states instead. It failed on B's
# first queue, whose newest_hot[k] synthesis merged into the equal write_hot[k+1], and this proof
# stood in for it until the queue decoded newest_hot from write_hot. It stays as a check from reset.

B_QUEUE_WORK = $(B_ABS)/queue_proof

.PHONY: b-queue-proof b-queue-proof-selftest

b-queue-proof:
	$(PYTHON) flow/b/queue_proof.py $(B_RESULTS)/1_2_yosys.v --work $(B_QUEUE_WORK)

# A NAND2 in front of an entry flop becomes a NOR2, and the proof must fail on it.
b-queue-proof-selftest:
	$(PYTHON) tests/cases/queue_proof/mutate.py $(B_RESULTS)/1_2_yosys.v $(B_QUEUE_WORK)/selftest
