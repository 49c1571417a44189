Late change: weight at the word read
=====================================

The second revision of the release build missed setup by 4.16 ns, on the canceller's path from the group
select ``u_trellis.enter_group`` into ``window_values`` (runs/release.rst). The first patch weighted the
three entering values after the lane select, so the weight's adders came after the group select, and
the late change copied the whole lane select and clamp from the new netlist as unsized cells. Its setup
repair then worked only on the worst endpoint, which is the first revision's add-compare-select loop,
where the held nets left it nothing to do::

   [INFO RSZ-0099] Repairing 1 out of 1034 (0.00%) violating endpoints...
   ECO: repair added 173 cells on the patch (115 s)

Paths of the first revision
---------------------------

The paths into the symbol window were read with OpenSTA on the release build's first revision and the
sign-off parasitics at the slow corner (5% derate, propagated clocks):

=================================================  ===========
path into ``window_values``                        setup slack
=================================================  ===========
from ``enter_group``, group select                 -1.106 ns
from the a-priori read registers at the memories   +1.017 ns
from the held word ``word``                        +1.547 ns
=================================================  ===========

The group select already missed by 1.1 ns in the first revision, behind a chain of four ``buf_1``
placement buffers, and any logic added after the lane select lands on that path. The read registers had
1 ns to spare.

Change
------

The patch now weights each a-priori word as it arrives, on all nine values, ahead of the held word and
the lane select. The function is that of the first patch, value for value, since the lane select only
picks one of the weighted values. The weight lies on the read registers' path and stays off the group
select's. It costs nine weights instead of three.

The late change's repair was changed with it:

- Setup repair works through every failing endpoint (``-repair_tns 100``). Nets that the patch did not
  touch stay held. A first trial with only the nets held resized 605 cells of the first revision along
  the loop and moved 602 of them, over the limit of 400. For setup repair the cells of the first
  revision are now held too, except those that drive a net that is not held. Design repair runs ahead
  of that, since it stops where a load is held (``RSZ-3006``).
- ``apb_pwdata[11]``, which the first revision did not read, gets a port buffer (``sg13g2_buf_4``) beside
  its pin.
- The sweep of the old cones takes nets by name. The larger cone of the new patch reached a net that an
  earlier branch of the sweep had destroyed, and OpenROAD stopped with ``double free or corruption
  (fasttop)``.

Checks of the patched RTL
-------------------------

On the patched copy: ``make eco-bench`` passed its 12 runs, ``make eco-lockstep`` compared the 12 runs
with the bit clear against the first verified RTL with no mismatch, and ``make eco-mutants`` passed
(16 of 16 items, with the two known survivors in the top level's SRAM enables). The engine's unit bench
(``tb/unit/run_trellis_unit.sh``) passed with ``STATES=4`` and ``STATES=8``, the weighted bursts
included. With the correction for negative values made 1 in place of 3 in a scratch copy, the unit
bench failed on the three weighted bursts (117, 85 and 176 errors), as it did for the first patch.

Trial at placement
------------------

The late change was run up to its placement and repair (``ECO_STOP_AFTER_PATCH=1``) on the release
build's first revision, and the result was timed with placement parasitics:

=====================================  ============================  ============================
figure                                 first patch (release build)   this patch (trial)
=====================================  ============================  ============================
cells copied from the new netlist      431                           951
cells swept from the old cones         280                           444
repair buffers                         173                           340
cells of the first revision moved      56                            142
worst 40 um bin around new cells       90.2%                         98.5%
worst path of the patch, placement     not read                      -0.19 ns (``apr_select[1]``
                                                                     to ``window_values``)
``enter_group`` to ``window_values``   not read                      +2.66 ns
=====================================  ============================  ============================

Synthesis folds the bank select of the a-priori memories into the weight, so the patch's worst path
starts at the bank select register ``apr_select[1]`` and runs through about 18 cells. The room around the
read point is fuller than before, and that row of signoff/pending stays.

Routing trial and the spread of new cells
-----------------------------------------

The same trial, routed, reached detailed routing with the worst bins full. The router's rounds went
from 12,411 violations to 1,201 after four rounds and 176 after twelve, about five minutes a round, and
the trial was stopped there. The copied cells had all started on the registers that they feed, and the
legalizer had packed them into the nearest free sites around the read point.

The late change now spreads the new cells before it legalizes them: in each of ten rounds every new
cell moves to the middle of the pins that it connects, other new cells counted at their places of the
round before. Port buffers stay beside their pins. On the same start:

==========================================  ======================  ======================
figure                                      copied cells in place   spread (commit 7e98765)
==========================================  ======================  ======================
bins of 40 um that hold new cells           not read                71 (10 over 90%)
worst bin around new cells                  98.5%                   102.5%
repair buffers, first-revision cells moved  340, 142                208, 31
patch path at placement                     -0.19 ns                -0.67 ns
global routing                              670 s                   341 s
detailed routing, violations by round       12411, 2921, 2731,      9912, 2207, 2076, 72,
                                            1201, 834, 632, ...     13, 7, 7, 7, 7, 7, 7
==========================================  ======================  ======================

The worst bins now lie where the first revision was already dense, and fewer new cells sit in each.
Spreading lengthened the patch path at placement, since cells of the bank select moved toward the
memories. Seven violations were left after ten rounds when this trial was stopped to free the cores for
the release build.

Spread cells in the release build (run 30)
------------------------------------------

Commit 7e98765 laid out the second revision of the release build with the spread cells
(runs/release.rst). Detailed routing stopped after its 30 rounds with 18 violations, 16 of them shorts
between three signal nets and the supply pins of ``u_apr_mem1`` and ``u_apr_mem0`` on Metal4 and Metal5::

   srcs: net:net48509 net:VSS
   bbox = (1755.7400, 1256.4950) - (1755.9400, 1259.7250) on Layer Metal4

Spreading had put cells on the far side of ``u_apr_mem1`` from the registers that they serve, so their
nets ran across the macro. The antenna round cleared all but one net, and sign-off's routing check
failed on it::

   fail shorts: 1 shorts: VDD to net48380 on Via4 at 1772.178 1447.740 um

Timing was far worse than the placement figures said, because the placement estimate does not see the
detours round the macros::

   fail setup/func/slow_1p08V_125C: -9.9553 ns (at least 0), u_apr_mem1.rdata[31]$_DFF_P_/Q to
     u_trellis.u_canceller.window_values[5][12]$_DFF_P_/D; 419 of 10961 endpoints miss
   fail slew/func/slow_1p08V_125C: 1063 pins over; worst eco_cell_694/A2 5.633 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 81 pins over; worst u_trellis.u_canceller.word[15]$_DFF_P_/Q
     816 fF (at most 300)

A bounded spread was tried next on the release build's first revision: each cell within 100 um of its
start, and no move that ends within 20 um of a macro. Its detailed routing started at 13,059 violations
and stood at 225 after seven rounds, about as slow as the copied cells in place, and it was stopped.

Spreading was taken out again in commit f6e757b, so the late change places the copied cells on the
registers that they feed, as in commit 395a9a1. That layout was routed again on the release 1.0 build's
first revision after the build (below).

Cells in place, routed again
----------------------------

The late change of commit f6e757b (the copied cells in place) was run again on the release 1.0 build's
first revision, through detailed routing. It repeated the first trial exactly up to the point where that
trial had been stopped. Its detailed routing went by rounds from 12,411 violations to 2,921, 2,731,
1,201, 834, 632, 560, 398, 375, 281, 216, 176, 176, 147, 130 and 111, at about five minutes a round, and
it had not ended when this record was written, after 16 of its 30 rounds. The session's end stopped it.

Cells spread over 20 um bins (commit 0e0dcad)
----------------------------------------------

All trials below ran on the first revision of the build of commit 395a9a1, whose base layout is the
same as that of the build of commit 0e0dcad (runs/release.rst). Commit 0e0dcad moves each copied cell,
in the order of copying, to the nearest 20 um bin whose cell area stays under 65% with it
(``ECO_BIN_DENSITY``), searched outward in rings from the cell's register, around the memories and their
10 um halos. The repair cells are spread the same way after repair.

=========================================  ======================  ======================
figure                                     copied cells in place   spread over bins
=========================================  ======================  ======================
copied cells in another bin                \-                      915 of 951
repair cells, moved by the spread          340, \-                 380, 329
first-revision cells resized and moved     142                     144
worst 40 um bin around new cells           98.5%                   85.8%
global routing                             670 s                   301 s
detailed routing, violations by round      12411, 2921, 2731,      13603, 2069, 1929,
                                           ..., 111 after 16       180, 16, 0
antenna stage                              not reached             33 nets, 51 diodes, 51 min
=========================================  ======================  ======================

The layout routed clean, but ``signoff run signoff/aegirine_eq_eco.toml --only
slack,electrical,routing,frozen`` on the trial found the patch's paths far too slow::

   fail setup/func/slow_1p08V_125C: -17.566 ns (at least 0), apr_select[1]$_DFF_P_/Q to
     u_trellis.u_canceller.window_values[5][6]$_DFF_P_/D; 440 of 10961 endpoints miss
   fail slew/func/slow_1p08V_125C: 718 pins over; worst u_trellis.u_canceller.window_values[5][4]$_DFF_P_/D
     5.81 ns (at most 1)

On the worst path single cells drive 230 to 300 fF (``fanout48489``, a ``buf_1`` with 260 fF;
``eco_cell_852``, a ``nor2_1`` with 229 fF). The ring search fills one bin and then takes the next bin of
the ring, which can lie on the other side of the ring, so cells of one cone end up hundreds of um apart.
The spread of the repair cells after repair then moved the buffers that repair had placed on long nets.
Routing, frozen and hold (-0.019 ns on 2 endpoints) were nearer their limits. The build of commit 0e0dcad
repeated this with -18.86 ns and 742 slew pins.

The clock skew of the trial was 0.606 ns at the slow corner (2.880 ns latest, 2.274 ns earliest). The
antenna stage routes the clock trunk anew, and the trunk nets ``clock_trunk_4`` and ``clock_trunk_6``,
which run north through the patch's region near x = 1760 um, came out slower: their wire delays to the
next trunk buffer grew from 0.034 and 0.049 ns to 0.071 and 0.070 ns, and every leaf behind them, the
group gate of ``u_soft_output`` and ``u_apr_mem1`` among them, is about 0.13 ns later than in the first
revision.

Cells placed by their neighbours (trials)
-----------------------------------------

Four trials followed on the same start, none adopted. Each copied cell aimed at the middle of the pins
that it connects to and that were placed already, on nets of at most 16 pins, and took the nearest bin
under 65% from there. Repair cells stayed where repair put them.

- Neighbours alone: 574 cells left their aimed bin, 47 um from it on average, repair added 216 cells
  and resized 3 of the first revision, and the worst 40 um bin was at 86.8%. Detailed routing ended its
  30 rounds with 35 violations, shorts of four nets to the supply pins of ``u_apr_mem1`` on Metal4 and
  to its strap grid on Metal5 at y = 1236 to 1280 um, in the memory's pin band. The nets run from
  repair's long-wire buffers in the channel between the a-priori memories to cells placed just below
  ``u_apr_mem1``, whose aim lay inside the memory.
- A Metal4 obstruction over every memory did not change the router's course (35 violations after 12
  rounds), and was stopped.
- Cells aimed at a corner of a memory that a wire to a neighbour would cross (144 cells), and no new
  cell in the channels between facing memories: 380 violations after 27 rounds, shorts on Metal5 and
  Metal4 over both a-priori memories on nets of the first revision that the patch rerouted
  (``word[53]``, ``apr_mem_rdata[113]``).
- The same with the global router's capacity over the memories set to zero on Metal2 to Metal5: 2,473
  violations after eight rounds, since every net out of the channel then takes its west mouth. It was
  stopped.

The router fails where the patch's nets reach the a-priori memories' pin bands, and succeeds when the new
cells lie together near the window registers, as in the spread of commit 0e0dcad.

Bins taken round each ring (trial)
----------------------------------

A last trial kept the spread of commit 0e0dcad, but walked each ring of bins round its start, so that
the next bin taken adjoins the last, and moved only those repair cells that lay on a memory or its halo
(128 of 388). Detailed routing ended with no violation after five rounds (13,087, 1,927, 1,935, 104, 0),
and the antenna stage added 34 diodes. A partial sign-off run on the trial gave::

   fail setup/func/slow_1p08V_125C: -13.517 ns (at least 0), apr_select[1]$_DFF_P_/Q to
     u_trellis.u_canceller.window_values[5][6]$_DFF_P_/D; 437 of 10961 endpoints miss
   fail slew/func/slow_1p08V_125C: 790 pins over; worst eco_cell_856/A 5.26 ns (at most 1)
   fail hold/func/fast_1p32V_m40C: -0.054235 ns (at least 0), 6 of 10954 endpoints miss

The clock report gave a skew of 0.669 ns and an SRAM lead of 0.321 ns at the slow corner. The trial was
not adopted. Its patch path read -0.55 ns with placement parasitics on the routed layout, and that of
commit 0e0dcad's spread -2.45 ns, against -13.5 and -17.6 ns signed off: the wires from the read
registers in the channel to the cells near the window registers run far longer than the placement
estimate, on which the late change repairs. The next step is a repair of the second revision on
sign-off's parasitics after routing, as the closure ECO does for the first revision, with incremental
routing after it.

Not run or not checked
----------------------

The trials were judged by detailed routing, and the first and the last by a partial sign-off run on
slack, electrical, routing and frozen. None of the trials of placement by neighbours reached timing or
sign-off. The patch's setup, slew and capacitance
misses and the clock skew of the second revision are open (signoff/pending).
