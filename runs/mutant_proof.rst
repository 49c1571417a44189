Decision gate mutant proof
==========================

The sign-off mutation check leaves a survivor in ``rtl/eq_trellis.sv``: in
the enable of ``u_decision_gate`` the term ``!token_backward[LOOP_STAGE]`` is
held at 1. ``make trellis-gate-proof`` tries to prove that this mutant and the
original trellis give the same outputs in every cycle from reset. The proof
did not finish, so the survivor stays listed.

Method
------

``tb/formal/trellis_decision_gate.sh`` copies ``rtl/eq_trellis.sv`` into
``build/formal/trellis_decision_gate/`` with sed, renames the module to
``eq_trellis_mutant`` and replaces the enable expression, found by its text.
The copy must differ in exactly those two lines. The miter
(``tb/formal/trellis_decision_gate.sv``) drives both copies, with
``STATES=4`` as in the top, from the same free inputs.

Each clock gate is read through ``tb/formal/trellis_clock_gate_cell.sv``
(latch and AND, as the cell), and ``formalff -declockgate`` turns every gated
flop into a flop on ``clk`` with the gate input as its enable. The pass runs
twice, since the window, word and group gates sit behind the unit gate. The
script fails if a latch with a reader or a flop on another clock remains.

``tb/formal/trellis_decision_gate_pair.py`` pairs every flop bit of the two
copies by name (3,928 pairs) and fails on any bit without a partner. Both
copies start from the same unknown state, and 3,732 pairs are asserted equal
in every cycle. The 196 bits of the decision registers and of
``decision_delay`` are left free. Wherever the mutant reads a bit that is
asserted equal, it reads the original's bit, which keeps the equality
proved but lets both copies share their logic.

The miter asserts, beside the outputs:

=====================================================  ===============================================
invariant                                              purpose
=====================================================  ===============================================
``count`` <= 312                                       the count returns to 0 only from the last cycle
an empty stage 0 or a backward token there keeps       a run of tokens starts only with forward step
``count`` outside 2 to 148                             0 or a backward step
stage k is empty for ``count`` >= 303 + k, and         the pipeline is empty in front of the loop
stages 0 to 10 are empty for ``count`` = 0             stage while the unit clock is stopped
a token behind an empty or backward stage is           the first token after a gap or after the
backward or forward step 0                             backward pass loads the decisions
decision registers differ only while the loop          no metric or decision is formed from them
stage is empty
``decision_delay[0]`` differs only while stage 11      the delay line is refilled before a forward
is empty, ``decision_delay[1]`` only while             write
``fwd_wr`` is low
=====================================================  ===============================================

Assumptions
-----------

=============================  =====================================================================
assumption                     reason
=============================  =====================================================================
``scan_en`` low                The Interface specification's port table gives ``scan_en`` as static
                               and 0 in functional use. A scan shift replaces every flop's content.
``rst_n`` low in cycle 0       The proof starts from a reset. Later cycles leave ``rst_n`` free, so
                               any later reset is covered.
same start state               Flops without reset start from the same unknown values in both
                               copies, which is how one chip with either netlist powers up.
=============================  =====================================================================

No rule is assumed for ``burst_start``, ``burst_index``, ``use_apriori`` or
the memory read data, since both copies see the same values. Every output is
compared in every cycle, with one exception given by the forward memory's
interface: it takes ``fwd_wdata`` only while ``fwd_wr`` is high, so
``fwd_wdata[95:72]`` (the decisions) is compared only in those cycles, and
``fwd_wdata[71:0]`` in every cycle.

Results
-------

The engine is ``smtbmc z3`` in prove mode (k-induction).

=======================  =================  =====  ========  ==========================================
command                  copies             depth  run time  result
=======================  =================  =====  ========  ==========================================
``make`` (see below)     logic not shared   3      20 min    base case passed in 38 s, induction step
                                                             not decided, run stopped
``make`` (see below)     logic shared       2      600 s     base case passed in 24 s, induction step
                                                             not decided, script FAILED
=======================  =================  =====  ========  ==========================================

The first run was ``TRELLIS_PROOF_DEPTH=3 make trellis-gate-proof`` on an
earlier state of the pairing script that did not share the logic. The second
was ``TRELLIS_PROOF_TIMEOUT=600 make trellis-gate-proof`` on the committed
script.

The script ends with::

    trellis gate proof (survivor): FAILED: sby ran out of its 600 s after 600 s, undecided

The survivor is therefore not proved equivalent. The induction step still
has to show that the two copies' candidate sums agree whenever the loop stage
holds a token, and those sums are formed from the free decision registers
through the 12-bit add-compare-select logic, which z3 did not settle in the
time given. Holding the decision registers equal by substitution while the
loop stage is full would remove that logic from the query. This was not
tried.

Bad input
---------

``make trellis-gate-proof-killed`` runs the same script on a copy with
``token_step[TABLE_STAGE] == 8'd0`` held at 0 in the same enable, so forward
step 0 no longer loads the cleared decisions. The target passes only if the
script reports a counterexample.

It was run as ``TRELLIS_PROOF_DEPTH=16 TRELLIS_PROOF_TIMEOUT=720 make
trellis-gate-proof-killed``, on a target that still accepted any failure of
the script. The copy was made and the miter prepared, but the base case took
more than 3 minutes for step 4 alone, and the first mismatch is expected near
step 13 (forward step 0 reaches the loop stage 12 cycles after
``burst_start``). No counterexample was produced within the limit, so the
check has not yet been seen to fail on a bad input.

Not checked
-----------

The bad-input demonstration gave no counterexample. ``STATES=8`` was not
run, and scan mode was not covered.
