Late change: repair on the routed parasitics
============================================

The second revision of the build of commit 0e0dcad missed setup by 18.86 ns, with 742 slew and 30
capacitance misses, although the late change's own repair had seen -0.55 ns on placement parasitics. The
routed wires of the patch were far longer than placed. ``eco_cell_351`` (``sg13g2_o21ai_1``), for one,
drove 414 fF on a net whose pins span 171 um, and the incremental global routing of the change had ended
with congestion::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   ECO: 1642 nets routed globally (504 s)

The change copied 951 cells and added 380 repair cells, and spread them over 20 um bins around the symbol
window, where the first revision is already dense. Runs 38 to 40 changed three things, on the first
revision of the build of commit 0e0dcad.

Changes
-------

- Repair after routing. ``make eco-repair`` has sign-off extract the routed change, then runs the closure
  ECO's script on it with sign-off's parasitics, with the clock edits off (``CLOSURE_CLOCK_EDITS=0``) and
  setup repair held to the cells that the change's report lists as added. The script repairs slew,
  capacitance and hold, buffers the nets over the slew limit at their drivers, repairs antennas, fills and
  routes the touched nets. It replaces the change's own antenna and fill session, whose second routing of
  the clock trunk had made the skew fail on the build of commit 0e0dcad. The closure's clock edits moved to
  ``closure_clock.tcl``, which the first revision still runs.
- Nets taken by value. The change takes a net of the first revision whose simulated value matches a net of
  the new netlist (on 2,048 random patterns, where the value is neither nearly always 0 nor nearly always
  1), as it already did for a matching cone or name. The patched layout is simulated against the new
  netlist before routing, and sign-off's equivalence check proves the result.
- Weight after the lane select. The patch goes back to the first patch's weight of the three entering
  values, after the lane select. The function is the same value for value. With nets taken by value, only
  the logic after the lane select is copied.

The first try of the repair stage stopped in the antenna repair after its detailed routing::

   [INFO GRT-0012] Found 15 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...

The second revision holds diodes named ``ANTENNA_*`` from the first revision, with gaps where the change
swept some, and the change's own antenna session had met the same fault before it renamed them. The
closure script now renames the layout's diodes for the session, names its new ones after the flow
variant and gives the old ones their names back. Its setup repair keeps buffer removal off, as the
change's own repair does.

Trials
------

Run 38 repaired the routed second revision of the build of commit 0e0dcad (the weight of nine values,
copied cells spread over bins). The flow's timing on sign-off's parasitics went from -19.77 ns to
-2.32 ns, with 1,334 cells of the patch and 418 cells legalized. Detailed routing of the 802 touched nets
reached no violation after 881 s, but the antenna round then stopped::

   [ERROR DRT-0352] Input route guides are congested.

Run 39 laid out the weight after the lane select on the same first revision and repaired it (flow of
commit 023485e, six threads). The change's own antenna session of the previous flow ran first on the
same routed change, and was stopped when its rounds stalled at 800, 461, 463, 214, 174 and 165
violations after rerouting the clock trunk. Run 40 ran the repair stage a second time on run 39, with
sign-off's parasitics of run 39.

================================================  ==========================  ==========================
figure                                            run 34 (build 0e0dcad)      run 39
================================================  ==========================  ==========================
endpoints whose input changed                     100                         46
cells copied, nets taken from the layout          951, 30                     307, 85
cells swept from the old cones                    446                         144
repair cells at placement                         380                         121
worst 40 um bin around new cells                  86.1%                       83.3%
detailed routing of the change                    4 rounds to 0 violations,   4 rounds to 0 violations,
                                                  1,363 s                     634 s
flow's setup on sign-off's parasitics, before     \-                          -2.365 ns, 505 endpoints,
repair                                                                        54 slew misses
same after repair (new nets on the estimate)      \-                          -1.931 ns, 481 endpoints,
                                                                              0 slew misses
repair stage                                      \-                          149 cells legalized, 247
                                                                              nets rerouted, 35 diodes,
                                                                              1,036 s
setup, slow corner (sign-off)                     -18.86 ns, 445 endpoints    -1.966 ns, 321 endpoints,
                                                                              the loop
hold (sign-off)                                   -0.041 ns, 7 endpoints      +0.046 ns
slew and capacitance misses (sign-off)            742 and 30                  14 pins on four nets, and 0
cells moved, added, removed (sign-off)            30, 1,334, 434              18, 500, 136
routing, antennas, frozen (sign-off)              pass                        pass
clock skew, insertion, SRAM lead, slow corner     0.638 ns, 2.912 ns,         0.513 ns, 2.752 ns,
(make check-clocks)                               0.317 ns                    0.277 ns, pass
================================================  ==========================  ==========================

The worst path of run 39 is the add-compare-select loop, ``u_trellis.token_backward[10]`` to
``previous_rotate[44]``, which the first revision misses by 1.87 ns. The patch's own paths were taken to
pass from this line, but they do not: 31 endpoints of the canceller's window and weight miss by up to
0.87 ns, from the a-priori bank select through the weight (runs/release.rst, build of commit 87c5e8f)::

   fail setup/func/slow_1p08V_125C: -1.9656 ns (at least 0), u_trellis.token_backward[10]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 321 of 10961 endpoints miss, by 315.2 ns in all
   fail slew/func/slow_1p08V_125C: 14 pins over; worst place38936/A 1.515 ns (at most 1), ANTENNA_174/A 1.514 ns (at most 1)

The slew misses are on nets that the repair judged within the limit on its estimate. One of them,
``net48466``, is a ``sg13g2_buf_1`` that the change's repair at placement put in the a-priori channel,
driving eight loads over 344 um.

Second pass
-----------

Run 40 ran the same stage again on run 39, with sign-off's extraction of run 39. The flow's timing on
those parasitics matched sign-off's (-1.966 ns, 14 slew misses). The pass legalized 48 cells, rerouted 96
nets, added 29 cells and no diode, in 604 s::

   Closure ECO: after repair: 0 hold and 476 setup endpoints miss; 0 slew, 0 capacitance, 1 fanout misses
   PASS  electrical   19 of 19 items passed, 215 s
   fail setup/func/slow_1p08V_125C: -1.9652 ns (at least 0), u_trellis.token_backward[10]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 315 of 10961 endpoints miss, by 309.8 ns in all

=====================================  ====================  ====================
figure (sign-off, slow corner)         run 39, one pass      run 40, two passes
=====================================  ====================  ====================
setup slack, failing endpoints         -1.966 ns, 321        -1.965 ns, 315
hold slack                             +0.046 ns             +0.048 ns
slew and capacitance misses            14 pins, 0            0, 0
cells moved, added, removed            18, 500, 136          20, 529, 136
nets rerouted                          1,119                 1,168
routing, antennas, frozen              pass                  pass
clock skew, insertion, SRAM lead       0.513, 2.752,         0.509, 2.748,
(make check-clocks)                    0.277 ns              0.276 ns
=====================================  ====================  ====================

``make eco-repair`` now runs two passes, the first as the variant ``eco_repair_first`` and the second as
``eco_repair``, whose layout is the second revision. Run 45 ran that target on the routed change of run 39
with four threads in place of six. It gave the figures of run 40 to the digit: setup -1.965 ns with 315
endpoints (the loop), hold +0.048 ns, no slew or capacitance miss, 20 cells moved, routing, antennas and
frozen passing, and the clock report passing. With both, the second revision misses setup on the
add-compare-select loop, 0.1 ns further than the first revision, and on 64 endpoints outside it (20 of
the canceller's window among them, behind the weight), and meets every other target that these checks
cover.

Nets ahead of the patch
-----------------------

The release 1.2 build (commit 87c5e8f) showed that the patch's own paths miss setup: 13 registers of the
canceller's window at up to -0.736 ns, on paths from the a-priori bank select ``apr_select[1]`` through
three ``sg13g2_buf_1`` of the first revision (1.7 ns), the lane select and the weight's cells (about
3 ns). The repair freed only the nets that the patch's cells touch, so the buffer chain stayed as it was.

The repair now also frees every net on a failing path through a patch cell, except the nets that a
register or macro drives, so that no first-revision register is resized. Run 51 ran both repair passes
with this change on the routed change of that build, with its extraction of the change, six threads,
and sign-off's extraction of the first pass for the second. The script also had the buffer resizing of
run 48 (runs/closure_setup_repair.rst), which resized two buffers in the first pass. The passes freed 19
and 12 such nets::

   Closure ECO: 431 cells of the patch, 591 nets free for setup repair, 19 of them on failing paths through the patch (142 s)
   PASS  electrical   19 of 19 items passed, 114 s
   fail setup/func/slow_1p08V_125C: -1.8002 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[20]$_DFF_P_/D; 260 of 10961 endpoints miss, by 292.2 ns in all

==============================================  ======================  ======================
figure (sign-off, slow corner)                  build of 87c5e8f        run 51
==============================================  ======================  ======================
setup slack, failing endpoints                  -1.788 ns, 268          -1.800 ns, 260
canceller window endpoints that miss            13, worst -0.736 ns     5, worst -0.158 ns
total negative slack                            -296.0 ns               -292.2 ns
hold slack                                      +0.052 ns               +0.050 ns
electrical, routing, antennas, frozen           pass [1]                pass
existing cells moved (limit 400)                17                      24
==============================================  ======================  ======================

[1] electrical failed on its stale pending row only.

Four of the five window endpoints left start at ``enter_group[1]`` (-0.16 ns) and one at the bank select
(-0.015 ns). The loop's worst path is 12 ps longer, on nets that the repair did not free. Run 51 was
judged by sign-off's slack, electrical, routing, antenna, frozen and goals checks alone (goals measured
the moved cells only, since the run made no other figure). The clock report, DRC, LVS, equivalence and
IR drop were not run on it, and no ``make signoff`` has run with the change.

Checks of the patch
-------------------

On the patched copy with the weight after the lane select: ``make eco-bench`` passed its 12 runs,
``make eco-lockstep`` compared the 12 runs with the bit clear against the first verified RTL with no
mismatch, ``make eco-mutants`` passed 16 of 16 items (the two known survivors in the top level's SRAM
enables), and the engine's unit bench passed with ``STATES=8`` and ``STATES=4``.

Not checked
-----------

Runs 39 and 40 were judged by sign-off's slack, electrical, routing, antenna, frozen and goals checks
and by ``make check-clocks`` alone. The second pass in run 40 was invoked by hand with the stage's
settings, and the two-pass target was first run on the same start afterwards. Run 38 did not reach a
layout. The bins of the spread were not changed, and the room beside the read point stays above the plan's
60% (runs/late_change_room.rst).

The loop in the second revision
-------------------------------

The second revision misses the loop by 0.095 ns more than the first. The worst path of both sign-off runs
of the build of commit 023485e has the same cells, none of them moved. The difference lies in four nets
that the change's incremental routing rerouted. They run between x 1,420 and 1,720 um and y 980 and
1,370 um, over the patch, whose copied cells lie mostly between x 1,440 and 1,780 um and y 580 and
1,220 um (80% of the 342 ``eco_cell`` instances). Their total capacitance in sign-off's slow extraction:

==============================================  ==============  ==============  ==================
net (driver)                                    first revision  second          delay on the path
==============================================  ==============  ==============  ==================
``clock_tap_x2y1`` (``clock_tap_buffer_x2y1``)  35.2 fF         39.7 fF         launch +0.019 ns
``net48266`` (``fanout48276``)                  118.4 fF        126.9 fF        \
``net42173`` (``place42177``)                   92.3 fF         100.1 fF        +0.039 ns together
``_100140_`` (``_193030_``, ``o21ai_1``)        21.3 fF         23.5 fF         +0.028 ns, and slew
==============================================  ==============  ==============  ==================

The clock net is a tap of the frozen tree, whose cells are unchanged, so the frozen check passes. The
data nets carry the pass-direction token ``token_backward[10]`` to the selects of the array. The repair
holds setup repair to the patch's cells, so these loop nets keep their first-revision drivers on longer
wires. Letting setup repair resize the drivers of rerouted nets on failing paths would win back at most
the 0.1 ns and was not tried, since the loop misses by 1.87 ns either way. In the build of commit
87c5e8f, whose first revision has the closure's setup repair and whose worst loop path runs from
``previous_rotate[15]`` to ``previous_rotate[20]``, the second revision misses the loop by 5 ps more
than the first.

Third pass
----------

Release 1.4 (the build of commit c7fae91, runs/release.rst) left 17 endpoints of the canceller's window at
up to -0.676 ns behind the patch. Their worst path was at -1.144 ns after the first repair pass and the
second took it to -0.676 ns. Run 64 ran the same repair stage a third time on that build's second
revision, with sign-off's extraction of it, on six threads. Its setup repair inserted 2 buffers and
resized 8 cells, and the buffering of slow nets that follows it found none, as in the second pass::

   Closure ECO: 431 cells of the patch, 591 nets free for setup repair, 23 of them on failing paths through the patch (181 s)
   Closure ECO: 0 slow nets on failing setup paths, 0 drivers buffered, 0 buffers resized, setup -1.510 ns (188 s)
   fail setup/func/slow_1p08V_125C: -1.5091 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 252 of 10961 endpoints miss, by 225.5 ns in all

==========================================  ======================  ======================
figure (sign-off, slow corner)              release 1.4, 2 passes   run 64, 3 passes
==========================================  ======================  ======================
setup slack, failing endpoints              -1.510 ns, 261          -1.509 ns, 252
total negative slack                        -228.9 ns               -225.5 ns
window endpoints, worst                     17, -0.676 ns           8, -0.459 ns
hold                                        0.054 ns                0.048 ns
existing cells moved                        22                      26
electrical, routing, frozen                 pass                    pass
==========================================  ======================  ======================

A third pass gains on the window but does not close it, so it was not added to the flow. A likely cause,
not traced, is that each pass's setup repair changes the nets of the worst window paths, which the stage
then judges on the placement estimate until the next pass extracts them, so the buffering of slow nets
after the repair sees none of them. Running that buffering ahead of the repair, on the extracted nets, was
not tried. Run 64 was
judged by sign-off's parasitics, slack, electrical, routing, frozen and goals checks alone (goals reported
only the moved cells, since the run had no bench or design check), and DRC, LVS, equivalence and IR drop
were not run.

Slow nets ahead of the repair
-----------------------------

Run 64 left the question why the buffering of slow nets after the patch's setup repair found none on the
window paths. The repair changes those nets and then judges them on the placement estimate, while the
routed nets that it started from were at slews up to 0.8 ns. The buffering therefore also runs ahead of
the patch's repair now, on the failing paths through the patch as sign-off's extraction gives them
(commit 77a0e4b). It runs in both repair passes, and again after the repair as before.

Release 1.5, the build of commit 77a0e4b (run 66, runs/release.rst), is the first build with it. Its first
pass buffered 33 drivers and resized 6 buffers on failing paths through the patch before the repair, and
the second pass 5 and 7::

   Closure ECO: 43 slow nets on failing setup paths, 33 drivers buffered, 6 buffers resized, setup -1.528 ns (186 s)
   Closure ECO: 431 cells of the patch, 623 nets free for setup repair, 17 of them on failing paths through the patch (190 s)
   Closure ECO: 14 slow nets on failing setup paths, 5 drivers buffered, 7 buffers resized, setup -1.531 ns (173 s)
   Closure ECO: 431 cells of the patch, 601 nets free for setup repair, 5 of them on failing paths through the patch (177 s)

In the second pass, design repair also gave the a-priori bank select ``_235909_`` a ``sg13g2_buf_4`` for
its slew. Sign-off found no failing endpoint in the canceller's window::

   fail setup/func/slow_1p08V_125C: -1.5225 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 244 of 10961 endpoints miss, by 224.3 ns in all

==========================================  ======================  ======================
figure (sign-off, slow corner)              release 1.4             release 1.5
==========================================  ======================  ======================
setup slack, failing endpoints              -1.510 ns, 261          -1.523 ns, 244
total negative slack                        -228.9 ns               -224.3 ns
window endpoints, worst                     17, -0.676 ns           none
branch[274]                                 -0.073 ns               -0.062 ns
hold                                        0.054 ns                0.054 ns
cells added in the two passes               58                      80
existing cells moved                        22                      31
==========================================  ======================  ======================

The other 243 failing endpoints are the loop's 196 compare-select registers and 47 relative metrics. The
loop is 0.059 ns later than in the first revision, against 0.046 ns in release 1.4. Both builds start from
the same first revision, whose routed base layout has the same MD5 sum, so the difference is this change
alone. It was judged by the whole sign-off run of release 1.5.
