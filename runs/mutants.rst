Mutants
=======

``signoff run signoff/aegirine_eq.toml --only lock,design,bench,coverage,mutants``
on commit 33676bb (the kept 4-state trellis) passed: 29 of 30 mutants over all
modules and 19 of 20 in control logic were caught, and coverage reached 99.8%
of lines and 98.4% of branches. Two mutants survived.

==========================================  ==================================================
survivor                                    why no bench run can see it
==========================================  ==================================================
``eq_trellis``: ``!token_backward`` stuck   It only opens the decision registers' clock gate in
at 1 in the enable of ``u_decision_gate``   the backward pass as well. Those registers are
                                            loaded from the forward memory there, and no
                                            output depends on the extra loads. Only power
                                            changes.
``eq_loader``: ``head_valid`` stuck at 1    It writes the tap word of the current header beat
in ``tap_write``                            while no beat is waiting. The real beat writes the
                                            same half-word before the engine can read it, and
                                            a reset in between is followed by a new radio
                                            block that writes every tap word again.
==========================================  ==================================================

signoff's own proofs did not settle either survivor. The equivalence proof of
the first did not finish within its time. For the second, its analysis found
that the change reaches the tap memory's pins (a write while no beat waits), so
it was not set aside. The reasoning in the table was done by reading the RTL;
no proof of it was run. The first survivor would show only in a power figure.

Eight-state trellis
-------------------

The block is built with ``STATES = 4``, so the 8-state branch of
``eq_compare_select`` is not elaborated in any run of ``make bench``, and a
fault there changes no output that those runs see. The fault below, at line
144 of ``rtl/eq_compare_select.sv``, passed every test in CI at commit 330761f:

.. code-block:: systemverilog

   if (!(!rst_n)) begin

It clears the path metric registers at every clock edge outside reset.
``make bench8`` now builds the bench with the top at ``STATES = 8``
(``+define+BENCH_STATES=8``) and runs the twelve bench runs of design.json
against the model's eight-state cases (``make cases8``, 14 cases written to
build/model/cases8). ``make test`` runs it, so CI does.

On the unchanged RTL every run of ``make bench8`` passed. On a copy with the
fault above, 11 of the 12 runs failed on the first extrinsic beat:

.. code-block:: text

   bench: test=workload              FAIL    0.1 s  see build/bench8/run.test=workload.log
   ...
   bench: test=ties                  pass    0.2 s
   bench: some runs failed

   error: 38196.7 ns: extrinsic beat 0 (slot 0 of iteration 1, word 0): expected 04a119f7ce85f854, seen 0000000000000000

The ``ties`` run alone does not show this fault. The engine's unit bench
(``STATES=8 tb/unit/run_trellis_unit.sh``) also failed on the copy, from
forward word 0 of its first burst. It stopped with exit status 141, since its
list of errors filled the ``head`` that it pipes them through, and not with its
own FAIL line. That bench is not part of ``make test``.
signoff's mutant draw takes the design as built, at four states, and was not
run at eight.
