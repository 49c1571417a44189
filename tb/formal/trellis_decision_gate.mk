# Decision gate mutant proof

TRELLIS_PROOF_RTL := rtl/eq_clock_gate.sv rtl/eq_canceller.sv rtl/eq_correlator.sv rtl/eq_branch_metric.sv \
	rtl/eq_compare_select.sv rtl/eq_relative_metric.sv rtl/eq_soft_output.sv rtl/eq_trellis.sv
export TRELLIS_PROOF_RTL

.PHONY: trellis-gate-proof trellis-gate-proof-killed

# prove the decision gate survivor equivalent to the original trellis
trellis-gate-proof:
	@tb/formal/trellis_decision_gate.sh survivor

# check that the same proof gives a counterexample for a mutant that changes an output
trellis-gate-proof-killed:
	@mkdir -p build/formal
	@tb/formal/trellis_decision_gate.sh killed | tee build/formal/trellis_gate_killed.log; \
	if grep -q 'FAILED: counterexample' build/formal/trellis_gate_killed.log; then \
		echo "trellis gate proof (killed): the changed mutant gives a counterexample, as it must"; \
	else \
		echo "trellis gate proof (killed): FAILED, no counterexample for the changed mutant"; exit 1; \
	fi
