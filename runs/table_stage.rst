Table stage and known symbols (run 75)
======================================

Release 1.5's sign-off run left two items outside the add-compare-select loop
that the RTL could fix at their cause. Both changes went into the RTL frozen
at commit 58a4a7a, and runs 75 and 76 judged them at placement.

A-priori sums ahead of the tables
---------------------------------

One endpoint outside the loop missed setup at the slow corner in every build
since release 1.3. Release 1.5's sign-off timing (func, slow corner) gives it
as::

   slack  max  setup  0  -0.053723  u_trellis.u_branch_metric.branch[274]$_DFF_P_/D  u_trellis.info_apriori[9][1]$_DFF_P_/Q

The path starts at the a-priori values of the table stage. The table stage
added up to three 6-bit values into ``A_n(t)``, added the correlation term,
oriented the result for the pass and then formed ``B_n(s, t)`` with one more
three-input addition, so two adder levels sat in front of the table additions.

The sums for the symbols with two or three zero bits (2, 3, 4 and 6) are now
registered in ``eq_branch_metric`` on the unit clock from
``info_apriori[TABLE_STAGE-1]``, the same values one register earlier. Since
``info_apriori`` shifts on every unit clock edge, each registered sum equals
the old combinational sum in every cycle, so no latency changes and no memory
read moves. The sums take 7 bits (two values) or 8 bits (three values), 29
flops in all. Symbols with one or no zero bit keep their value from the table
stage, with no adder.

Known symbols as one bit
------------------------

Release 1.5's rtl check passed with this note::

   not a full proof: 38 of 18429 compare points rest on 20000 random cycles (u_trellis.forced_hot[1], u_trellis.forced_hot[2], u_trellis.forced_hot[3] and 35 more)

The 38 points are bits 1 and 0 of ``window_symbol``, ``info_symbol`` and
``info_start`` and the hot bits ``forced_hot[1]`` to ``[3]`` and ``[5]`` to
``[7]``. Every known symbol is 0 or 4, so these registers only ever held 0.
Synthesis replaced them by constants, and without a reset an induction cannot
exclude another value before their first write. The canceller's window and
the engine now carry bit 2 of a known symbol alone (``window_high``,
``info_high``), ``forced_hot`` is built from two registers (``forced_zero``,
``forced_four``) and constant zeros, and the four-state start mask from one
register (``start_open``), since the start state of a known symbol is always 0.

Tests
-----

Both changes passed, on the RTL of commit 58a4a7a:

- the engine's unit bench at 4 and at 8 states (``tb/unit/run_trellis_unit.sh``),
- ``make bench`` and ``make lockstep`` (12 runs against the first verified RTL,
  no mismatch),
- ``make check-function`` (design, bench and coverage) and ``make check-mutants``,
  with the same two survivors as release 1.5 and no new one,
- ``make eco-bench eco-lockstep`` with the late change's patch refreshed for the
  moved hunk.

Run 75 synthesized and placed that RTL (``make place-probe`` on four threads).
A first start of the release 1.6 build, stopped for the room fix below,
placed the same RTL on eight threads, and its probe printed the same lines,
so the placement does not depend on the thread count.
Sign-off's rtl check on run 75's placed netlist (``signoff run --only rtl``
with the placed database as ``files.odb``) decided every point::

   PASS  rtl          6 of 6 items passed, 340 s
   registers: 5227 of 5227 registers' next states proved equal to the RTL

Placement
---------

Run 75 is the flow as it stood. Its placement failed the CI floorplan check,
since the room for the late change was not cleared::

   Floorplan check: 467 late-change cells, worst local density 64.9% in 40.0 um bin 30 15
   Floorplan check: FAIL local density around the late-change cells is over 60%

On this RTL the a-priori read registers are placed inside the engine array,
whose bins are near 60%. ``flow/scripts/eco_room.tcl`` moves other cells out
of the bins around the kept cells into bins within six bins that stay at or
below a receiving limit, which was 45%. No bin near the array met it, so the
room stayed at up to 69.1% before legalization. Run 76 raised the receiving
limit to 55%, which is still below the plan's 60%, with the same search
distance. It moved 327 cells in place of 302, and the room came to 55.2%
after legalization, where the check passes. Run 76 is the placement of the
release 1.6 build.

``make place-probe`` reads the legalized placement at the slow corner with
ideal clocks, runs unbounded setup repair and reports the worst slack of each
start class. The table stage (``info_apriori``) no longer fails, and the loop
lost nothing.

============================================  =====================  ================  ================
figure                                        release 1.5's build    run 75            run 76
============================================  =====================  ================  ================
logic cells from synthesis, with buffers      130,743                128,468           128,468
placed WNS                                    -2.983 ns              -6.200 ns         -7.323 ns
placed failing endpoints                      685                    947               998
WNS after repair                              -1.027 ns              -0.799 ns         -0.799 ns
TNS after repair                              -233.9 ns              -120.1 ns         -154.8 ns
failing endpoints after repair                592                    392               569
``previous_rotate``, after repair             -1.027 ns              -0.777 ns         -0.777 ns
``previous_survivor``, after repair           -1.017 ns              -0.799 ns         -0.799 ns
``info_apriori`` (table stage), after repair  -0.065 ns              met               met
``window_values``, after repair               met                    -0.719 ns         -0.442 ns
``cross_term``, after repair                  met                    -0.577 ns         -0.577 ns
``cross_valid``, after repair                 -0.239 ns              -0.323 ns         -0.354 ns
============================================  =====================  ================  ================

The table stage is met in both runs. The loop's 0.23 ns lies inside what different placements of the same loop
gave before (runs 70 to 73), so it is not counted as a gain of the change.

Two start classes outside the loop are new. Before repair their worst paths
run from ``u_canceller.window_values`` into the canceller's ``weight``
registers (-1.27 ns) and from ``cross_valid`` into the correlator's
``product`` registers (-6.20 ns). Both paths have single-drive gates driving
up to 0.09 pF of wire, about 1 ns a stage, so the placement spread these
units, and the cause is not their logic. After repair they stay at -0.72 and
-0.32 ns in run 75, and at -0.44 and -0.35 ns in run 76. Whether the flow's repair after the tree meets them is
read from the release 1.6 build (runs/release.rst).
