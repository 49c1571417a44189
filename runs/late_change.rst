Late change, second revision RTL
================================

The second revision adds ``CTRL.apriori_weight`` (bit 11) and weights the
a-priori values by 3/4 at the canceller's symbol window from the second
iteration on. It is the patch ``eco/late_change.patch`` on the frozen RTL and
testbench. Every run below was made on the copy that ``make eco-tree`` patches
(build/eco/tree), with two threads. No layout of the second revision exists
yet.

Bit 11 was taken because the specification reserves it for the change, and it
lies next to ``iterations``, so the write data held for the APB crossing grows
by one flop only. Any higher bit would need the same flop and leave a gap.

Bench
-----

``make eco-bench`` runs the twelve runs of the first revision, with these
additions:

==============  ==================================================================
run             added blocks, all checked beat by beat against the model
==============  ==================================================================
workload        ``workload_weighted`` (four slots, six iterations, weight set)
                after ``workload``, so the bit changes between the two blocks
saturated       ``saturated_weighted`` (gain 8, values mostly at 31 and -31) and
                ``edges_weighted`` (gain 1, with -31 sent as -32 at random)
one_slot        ``one_slot_2_weighted`` and then ``one_slot_2`` again, so the bit
                is set and cleared between blocks
registers       bit 11 read and written, set during an unweighted block and
                cleared during a weighted one
reset_core      ``rst_n`` during a weighted block, then ``CTRL`` reads 0x6F0
==============  ==================================================================

Every weighted case has an unweighted twin drawn from the same seed. The case
generator checks that the two have equal extrinsic beats in iteration 1 and
different ones later, so a pass of both shows the first iteration unweighted.
For ``workload_weighted`` 2795 of the 2800 later beats differ. The stored
values that ``edges_weighted`` reads with the weight include -31, -3, -1, 1
and 31 (1791, 12, 32, 40 and 1785 of them). A stored -32 cannot come from the
stream, so the weight of -32 is only reached by the engine's unit bench with
``dump-burst --codes`` (see Engine unit bench).

.. code-block:: text

   bench: test=workload              pass    3.3 s
       FIGURE burst_cycles 441
   bench: test=registers             pass    0.4 s
   bench: test=one_slot              pass    0.5 s
   bench: test=saturated             pass    4.0 s
   bench: every run passed

``burst_cycles`` is 441 with and without the weight.

Lockstep with the first revision
--------------------------------

``make eco-lockstep`` runs every bench run on the patched RTL and the first
verified RTL side by side, with ``+apriori_weight=0``. The bench then never
sets bit 11 and runs each weighted case's twin instead. All twelve runs
matched, 428,890 clock edges in all:

.. code-block:: text

   lockstep: reference from commit 33676bb71881 with +apriori_weight=0 on every run
   lockstep: test=workload              pass  compared 107644 clock edges, 0 mismatches
   lockstep: test=registers             pass  compared 22237 clock edges, 0 mismatches
   lockstep: test=saturated             pass  compared 127395 clock edges, 0 mismatches
   lockstep: every run matched

Without the plusarg the same program fails, as it must. In the run
``registers`` ``CTRL`` reads differ, and in ``workload`` the first extrinsic
beat that differs is in iteration 2 of ``workload_weighted`` (404.8 us, after
iteration 1 streamed out at 393.9 us):

.. code-block:: text

   LOCKSTEP MISMATCH 1388000 apb_prdata current 00000ff2 reference 000007f2
   LOCKSTEP compared 22237 clock edges, 2790 mismatches
   LOCKSTEP MISMATCH 404791000 ext_data current 00cc24b0ab7f62a1 reference 00cb18c0a47f62a1
   LOCKSTEP compared 107644 clock edges, 24633 mismatches

Sign-off function checks and mutants
------------------------------------

``make eco-function`` runs ``signoff run signoff/aegirine_eq_eco.toml --only
lock,design,bench,mutants -j 2 --out build/signoff_eco`` inside the copy.

.. code-block:: text

   N/A   lock         (the patched copy has no locked limits beside it, so nothing was compared)
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 147 s
   PASS  mutants      2 of 2 items passed, 522 s
   SIGNOFF PARTIAL aegirine_eq_eco (not signed off): 3 passed

The draw over all modules caught 29 of 30 and 19 of 20 in control logic. The
two survivors are those of the first revision (runs/mutants.rst). One mutant
fell in the changed code, ``u_regs.apriori_weight`` stuck at 0 in the
``CTRL`` read, and the run ``registers`` caught it. The lock check has nothing
to compare inside the copy. Its limits file is the repository's, which
``signoff lock`` compares at the repository's root.

The first attempt failed with ``the RTL does not elaborate ...
RM_IHPSG13_1P_256x48_c2_bm_bist``, because the configuration had no
``[[macro]]`` entries. They were copied from the first revision's
configuration.

``make eco-mutants`` draws the mutants in the modules that the patch touches
and in the units that cannot be kept whole (``eco/changed_code.toml`` keeps
the others free of mutants):

.. code-block:: text

   PASS  mutants      16 of 16 items passed, 101 s

It caught 28 of 30 and 20 of 20 (2 equivalent), and again only the ``CTRL``
read of the new field fell in the changed lines. The two survivors are SRAM
enables in the top level.

Six more draws of that configuration were made for a review, with
``--seed 2`` to ``--seed 7``. They put four mutants on the changed logic,
and the bench caught each: the ``CTRL`` field's write enable stuck at 0 and
inverted, ``start`` stuck at 1 at ``u_regs.apr_weight``, and a bit inverted in
the select after ``lane = tripled[7:2]``. No draw reached the adders of the weight
itself. Seed 6 missed the bars (24 of 30, 13 of 20), with survivors in
first-revision logic only (the top level's SRAM selects, the a-priori intake,
the APB slave's refuse term, ``u_regs.irq_level`` without reset). Seed 3 left
a survivor next to the change: ``lane == 6'b100000`` compared with -31
instead of -32. No port can reach it, because the intake stores -32 as -31
and the write-back saturates to 31, so the read's own clamp of -32 is
redundant in both revisions. None of the survivors of these review draws has
a new test yet.

The adders of the weight were checked by hand in a scratch copy instead: the
correction for negative values was made 1 in place of 3. The engine's unit
bench then failed on the three weighted bursts (117, 85 and 176 errors), and
``make bench`` failed in the runs ``workload``, ``registers``, ``one_slot``
and ``saturated``:

.. code-block:: text

   error: 404803.4 ns: extrinsic beat 561 (slot 0 of iteration 2, word 1): expected 0f80ff3cce22333a, seen 0e80ff3cce22333a
   bench: test=saturated             FAIL    3.7 s  see build/bench/run.test=saturated.log
   bench: some runs failed

``saturated_weighted`` alone passed with that fault, since the values of 31
and -31 that it reads are weighted alike either way. ``edges_weighted``
catches it.

Engine unit bench
-----------------

``STATES=4 tb/unit/run_trellis_unit.sh`` and ``STATES=8`` on the patched copy
passed every burst, the five added ones included. Two of them fill the
a-priori words with every 6-bit code (``aeq_model.py dump-burst --codes``),
once with the weight and once without, so a stored -32 is read as -24 and as
-31 there.

Cells
-----

Yosys (``synth -flatten``, ``abc -D 6700`` on the slow-corner library) was run
on the canceller and on the register file alone, before and after the patch,
and on one value's weight by itself.

=============================  ============  ===========  ============
module                         cells before  cells after  flops added
=============================  ============  ===========  ============
``eq_canceller``               5177          5317         0
``eq_regs`` with the APB side  315           320          3
one value's weight and select  -             44           0
=============================  ============  ===========  ============

The three values of the entering symbol need about 132 cells. The flow's own
synthesis of the patched RTL was not run.

Not run
-------

Coverage, the gate-level bench and every layout check were not run on the
second revision. The eight-state variant was run only in the engine's unit
bench.
