Decision gate mutant proof
==========================

The sign-off mutation check leaves a survivor in ``rtl/eq_trellis.sv``: in
the enable of ``u_decision_gate`` the term ``!token_backward[LOOP_STAGE]`` is
held at 1. ``make trellis-gate-proof`` proves that this mutant and the
original trellis give the same outputs in every cycle from reset, under the
assumptions below. The proof closes on ``smtbmc yices`` only. On ``smtbmc
z3`` the induction step stays undecided.

Method
------

``tb/formal/trellis_decision_gate.sh`` copies ``rtl/eq_trellis.sv`` into
``build/formal/trellis_decision_gate/`` with sed, renames the module to
``eq_trellis_mutant`` and replaces the mutated expression, found by its text.
The copy must differ in exactly those two lines. The miter
(``tb/formal/trellis_decision_gate.sv``) drives both copies, with
``STATES=4`` as in the top, from the same free inputs.

Each clock gate is read through ``tb/formal/trellis_clock_gate_cell.sv``
(latch and AND, as the cell), and ``formalff -declockgate`` turns every gated
flop into a flop on ``clk`` with the gate input as its enable. The pass runs
twice, since the window, word and group gates sit behind the unit gate. The
script fails if a latch with a reader or a flop on another clock remains.
``opt_expr`` runs after ``memory_map`` so that the read and write
multiplexers of ``decision_delay``, whose selects are constant, fold away.

``tb/formal/trellis_decision_gate_pair.py`` pairs every flop bit of the two
copies by name and fails on any bit without a partner. Both copies start
from the same unknown state.

=====================  ======  ======================================================
flop bits              pairs   treatment
=====================  ======  ======================================================
all other registers    3,539   asserted equal in every cycle, one assertion per
                               register (133 registers)
decision registers     148     free, the mutant reads the original's bits while
                               ``token_valid[LOOP_STAGE]`` is high
``decision_delay[0]``  24      free, the mutant reads the original's bits while
                               ``token_valid[LOOP_STAGE+1]`` is high
``decision_delay[1]``  24      free, read only by the output comparison
=====================  ======  ======================================================

Where the logic of either copy reads a bit that is asserted equal, it reads
the mutant's bit, so that both copies share that logic. For a free group the
mutant reads ``condition ? original : mutant``. The mux is built as its
Shannon expansion: the 8,344 cells of the mutant behind the decision
registers are copied with the original's bits as inputs, which makes the
copy identical to the original's logic, and the 480 flop inputs that the
mutant takes from that logic select between the copy and its own logic.
This is sound because the miter asserts that each group is equal under its
condition, the same induction proves those assertions, and every assertion
of the miter reads the mutant's own flops, not the muxed bits.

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

The survivor is PROVED equivalent to the original on ``smtbmc yices`` and on
``smtbmc z3`` at depth 1, under the assumptions above. Every run is ``mode prove``
(k-induction). Runs 1 and 2 are on an earlier RTL state and pairing. Run 5
checks the parts of the equality one at a time, with the rest assumed, to
find where the time goes, and proves nothing on its own.

===  ==================================  ======  =====  ========  ===========================================
run  model                               solver  depth  run time  result
===  ==================================  ======  =====  ========  ===========================================
1    logic not shared, one equality      z3      3      20 min    base case passed, step undecided, stopped
2    logic shared, one equality          z3      2      600 s     base case passed, step undecided, stopped
3    read mux, one equality              z3      1      15 min    base case passed, step undecided, stopped
4    Shannon expansion, one equality     z3      1      5 min     base case passed, step undecided, stopped
5    as 4, five parts in turn            yices   1      1-2 min   each part PASS, the tables (``branch``,
                                                                  ``survivor``) slowest
6    Shannon expansion, one assertion    z3      1      15 min    base case passed, step undecided, time-out
     per register
7    as 6                                yices   1      307 s     PASS (successful proof by k-induction)
8    ``make trellis-gate-proof``         yices   1      317 s     PASS, PROVED
9    ``make trellis-gate-proof`` with    z3      1      1538 s    PASS, PROVED
     ``TRELLIS_PROOF_SOLVER=z3``,
     limit 5400 s
===  ==================================  ======  =====  ========  ===========================================

A single comparison of all 3,539 held bits stalled both solvers, although
each register's next value comes from the same cells in both copies. The
pairing script now asserts one register at a time. Yices then closes the
step in about 5 minutes, and z3 in about 26 (run 9).

Run 8 ends with::

    engine_0.induction: ##   0:05:00  Temporal induction successful.
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    trellis gate proof (survivor): PROVED: original and mutant give the same outputs in every cycle from reset (sby PASS, 317 s)

Yices is the default only because the model has no sum of 64 bits or more
(the widest is 32 bits), and the script refuses it otherwise. Run 9 repeated
the proof on z3 with ``TRELLIS_PROOF_SOLVER=z3`` and a limit of 5,400 s, and
z3 proved it as well::

    summary: engine_0 (smtbmc z3) returned pass for basecase
    summary: engine_0 (smtbmc z3) returned pass for induction
    summary: successful proof by k-induction.
    trellis gate proof (survivor): PROVED: original and mutant give the same outputs in every cycle from reset (sby PASS, 1538 s)

The PDR engine (``abc pdr``) was tried on the model of run 3 and did not
start: the AIGER export stops with ``ERROR: Design contains 'x' or 'z'
bits``. It was not tried again.

Bad input
---------

``make trellis-gate-proof-killed`` runs the same script on a copy with
``count + 9'd1 >= TAP_FIRST`` held at 0 in the request for ``tap_rd``, so no
tap word is ever read. The target passes only if the script reports a
counterexample. The first mismatch comes two cycles after the reset, so this
mode runs at depth 3, which the base case covers. On ``smtbmc z3`` the run
gave::

    engine_0.basecase: ##   0:00:35  Assert failed in trellis_decision_gate: tb/formal/trellis_decision_gate.sv:127.5-127.55 (_witness_.assert_53394)
    summary:   failed assertion trellis_decision_gate._witness_.assert_53394 at tb/formal/trellis_decision_gate.sv:127.5-127.55 step 2
    trellis gate proof (killed): FAILED: counterexample after 57 s, trace build/formal/trellis_decision_gate/killed/proof/engine_0/trace.vcd
    trellis gate proof (killed): the changed mutant gives a counterexample, as it must

With the default solver, ``smtbmc yices``, the target also passes, with the
same failed assertion at step 2 and ``FAILED: counterexample after 96 s``.

Line 127 of the miter compares ``tap_rd``. The earlier demonstration mutant,
``token_step[TABLE_STAGE] == 8'd0`` held at 0 in the decision gate enable,
first differs near step 13 and gave no counterexample within 720 s at depth
16. It is too deep for the base case on this model and is no longer used.

The refusal of Yices on a wide sum was seen to fail once: its lines of the
script, run on a copy of the paired model in which one ``$add`` cell was
widened to 64 bits, stopped with::

    guard: widest sum 64 bits
    FAILED: a sum of 64 bits needs z3, set TRELLIS_PROOF_SOLVER=z3

On the unchanged model the same lines read 32 bits and passed.

Not checked
-----------

Both solvers proved it at depth 1, and PDR did not run.
``STATES=8`` was not run, and scan mode was not covered. The Shannon expansion of the
mutant's reads is built by ``trellis_decision_gate_pair.py``, which checks
that every bit is paired and that no cell reads two free groups, but the
rewiring itself is not checked by a solver. Both copies start from the same
unknown state, and the proof was not tried without that assumption.
