Release builds
==============

Each build below is ``make signoff`` in a fresh clone of the repository, with its build folder empty at
the start, but for the build of commit 1777998, whose start is given in its section. The run rebuilds the first revision from synthesis to GDS, runs the closure ECO on it, builds
the hand-off views, and lays out the second revision on that layout, then runs both sign-off
configurations and every own check of both revisions. Release 1.0 is the first of them, the build of
commit 0e0dcad the first that did all of this in one invocation at one commit, the build of commit
023485e is release 1.1, and the build of commit 87c5e8f is release 1.2. The build of commit 7ec324b
repeated release 1.2 with two script fixes. Release 1.3 is the build of commit 1777998, which took its
routed base layout from the build of commit 7ec324b. Release 1.4 is the build of commit c7fae91, which
started with an empty build folder on a new machine.

Build of commit c7fae91 (release 1.4)
-------------------------------------

The build of commit c7fae91 adds the closure's buffering of slow nets on failing setup paths (run 58,
runs/closure_setup_repair.rst). ``make signoff`` ran in a fresh clone from 08:12 with its build folder
empty, on a machine that held no earlier build. The routed base layout was written at 09:22, and its final
DEF has the MD5 sum 2165b1227ef27fc76aeecb12f1df6837, which no earlier record states for comparison. The
closure was written at 09:56, and ``make signoff`` ended at 12:15 with exit status 0, 4 hours 3 minutes
after it started, since both verdicts are OPEN with every miss listed in signoff/pending. The CI run of the
same commit shared the machine for its first 15 minutes. No file of the clone was changed during the run but
runs/signoff.csv, which ``signoff run --record`` writes.

First revision
~~~~~~~~~~~~~~

The closure's first pass repeats run 58 line for line::

   Closure ECO: 235 buffers of 92 chains on failing paths removed, 0 chains held for hold, setup -1.822 ns (155 s)
   Closure ECO: 187 buffers of 62 chains on failing paths removed, 1 chains held for hold, setup -1.602 ns (296 s)
   Closure ECO: 83 slow nets on failing setup paths, 71 drivers buffered, 9 buffers resized, setup -1.418 ns (299 s)
   Closure ECO: 82 cells added, 2012 nets rerouted (1098 s)

The second pass added 9 cells and rerouted 53 nets. ``signoff run signoff/aegirine_eq.toml -j 8 --record``
gave SIGNOFF OPEN, with 28 checks passed and setup the only open item::

   fail setup/func/slow_1p08V_125C: -1.4631 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 243 of 10955 endpoints miss, by 219.1 ns in all
   SIGNOFF OPEN aegirine_eq (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup misses by 1.463 ns at the slow corner, 0.084 ns less than release 1.3, as in run 58. Of the 243
failing endpoints, 196 are registers of the compare-select array and 46 the relative metrics behind it
(up to -0.780 ns). The only other one is the branch metric ``branch[274]`` at -0.054 ns, where release 1.3
had four at up to -0.238 ns. The worst path passes 17 buffers (3.0 ns) and 42 gates (5.5 ns) between the
two registers. Hold is met with 0.054 ns at the fast corner. Electrical, routing, antennas, DRC (42
minutes, density not checked, SRAM macros as black boxes), LVS, IR drop (0.10% on VDD and 0.13% on VSS)
and the rest passed. The own checks passed: the clock report (insertion 2.746 ns, skew 0.507 ns and SRAM
lead 0.101 to 0.266 ns at the slow corner; insertion 1.852 and 1.346 ns, skew 0.399 and 0.322 ns at the
typical and fast corners), scan shift through chains of 611, 611, 610, 611, 611, 610, 611, 610 and 52
flops, idle standard-cell power at 5.5% of full load, and the four-state simulation.

Second revision
~~~~~~~~~~~~~~~

The late change copied and placed 428 new cells on the new first revision, with the worst 40 um bin around
them at 83.7%, as before. The first repair pass took the flow's setup from -2.493 ns to -1.528 ns, buffered
two slow drivers on paths through the patch and added 43 cells, and the second added 15 and found no slow
net. ``signoff run signoff/aegirine_eq_eco.toml -j 6 --record``, from the patched copy, gave SIGNOFF OPEN
with 28 checks passed::

   fail setup/func/slow_1p08V_125C: -1.5095 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 261 of 10961 endpoints miss, by 228.9 ns in all
   SIGNOFF OPEN aegirine_eq_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record

Setup misses by 1.510 ns, 0.060 ns less than release 1.3 and 0.046 ns more than the first revision. Of the
261 failing endpoints, 243 are the loop's and its relative metrics', and ``branch[274]`` is at -0.073 ns.
The other 17 are registers of the canceller's symbol window at up to -0.676 ns, where release 1.3 had 8 at
up to -0.259 ns. Thirteen of them start at ``u_trellis.enter_group[1]`` and four at ``apr_select[1]``.
The worst of them, read again in OpenROAD with sign-off's slow-corner extraction, runs from the a-priori
bank select beside the a-priori pair (``_235909_``, a ``sg13g2_nand2b_2`` near x = 1817 um, y = 1349 um)
south through buffers at y = 1062 um and 805 um to the patch's cells and the window registers at about
y = 480 to 620 um. The select gate drives 160 fF at a 0.786 ns slew (0.666 ns), and the patch adds 2.6 ns
of gates and buffers after the 900 um of wire. Read the same way on the first pass's result with the
extraction that the second pass started from, the path missed by 1.144 ns, with the select gate at a
0.808 ns slew and two buffers ahead of it (``rebuffer48916``, a ``sg13g2_buf_2``, and ``place38596``, a
``sg13g2_buf_1``) at 0.691 and 0.771 ns. The second pass's setup repair resized those two and put a
``sg13g2_buf_8`` (``rebuffer48931``) beside the gate, which took the path to -0.676 ns, and the pass then
found no slow net on failing paths through the patch. It judges the nets that it changes on the placement
estimate, while the routed nets of the gate and of that buffer carry 160 and 155 fF. Why the estimate saw
no slow net there was not traced, and no third pass was tried. The change moved 22
existing cells (limit 400), and hold (0.054 ns at the fast corner), electrical, frozen, equivalence with the
resynthesized patched RTL, routing, antennas, DRC (44 minutes), LVS, the netlist against the RTL and IR
drop (0.10% on VDD, 0.14% on VSS) passed. The own checks passed: the clock report (insertion 2.753 ns, skew
0.513 ns and SRAM lead 0.080 to 0.273 ns at the slow corner), scan shift through chains of 611, 611, 610,
613, 611, 610, 611, 610 and 53 flops, idle standard-cell power at 5.4% of full load, and the four-state
simulation.

==========================================  ========================  ========================
figure                                      build of 1777998          build of c7fae91
                                            (release 1.3)             (release 1.4)
==========================================  ========================  ========================
first revision: setup, slow, func           -1.547 ns, 248 endpoints  -1.463 ns, 243 endpoints
first revision: total negative slack        -239.9 ns                 -219.1 ns
first revision: endpoints outside the loop  4, worst -0.238 ns        1, worst -0.054 ns
first revision: verdict                     OPEN, 28 passed           OPEN, 28 passed
second revision: setup, slow, func          -1.570 ns, 259 endpoints  -1.510 ns, 261 endpoints
second revision: total negative slack       -245.3 ns                 -228.9 ns
second revision: window endpoints           8, worst -0.259 ns        17, worst -0.676 ns
second revision: verdict                    OPEN, 28 passed           OPEN, 28 passed
existing cells moved by the late change     23                        22
clock insertion, skew, first revision       2.760, 0.521 ns           2.746, 0.507 ns
==========================================  ========================  ========================

Build of commit 1777998 (release 1.3)
-------------------------------------

The build of commit 1777998 adds the closure's removal of buffer chains on failing setup paths (run 52,
runs/closure_setup_repair.rst). ``make signoff`` ran in a fresh clone from 03:51. Its build folder held
only the routed base layout of the build of commit 7ec324b (results, logs, reports and objects of the
``base`` variant), copied in before the run, since no input of synthesis, placement, the clock tree or
routing differs between the two commits. The flow therefore found the base up to date and only wrote its
merged GDS again, and everything from the closure on was built in this run. The closure was written at
04:19.

First revision
~~~~~~~~~~~~~~

The first closure pass removed 235 chain buffers ahead of its setup repair and 187 after it, and the flow's
setup on sign-off's parasitics went from -1.757 ns to -1.602 ns. It added 12 cells and 20 diodes and
rerouted 1,870 nets, and routed one net again that had been left without guides. The second pass added 6
cells and rerouted 47 nets. The result repeats run 52 to the digit, which ran on six threads where the
build ran on eight. ``signoff run signoff/aegirine_eq.toml -j 8 --record`` gave SIGNOFF OPEN, with 28
checks passed and setup the only open item::

   fail setup/func/slow_1p08V_125C: -1.5473 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[11]$_DFF_P_/D; 248 of 10955 endpoints miss, by 239.9 ns in all
   SIGNOFF OPEN aegirine_eq (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

Setup misses by 1.547 ns at the slow corner, 0.236 ns less than release 1.2. Of the 248 failing endpoints,
196 are registers of the compare-select array and 48 the relative metrics behind it, and 4 lie outside
them (the correlator sums ``correlation[153]`` and ``correlation[171]`` at -0.238 and -0.048 ns, and the
branch metrics ``branch[318]`` and ``branch[274]`` at -0.205 and -0.169 ns), as in release 1.2.
Hold is met with 0.053 ns at the fast corner. Electrical, routing, antennas, DRC (39 minutes), LVS, IR
drop (0.10% on VDD and 0.13% on VSS) and the rest passed. The own checks passed: the clock report
(insertion 2.760 ns, skew 0.521 ns and SRAM lead 0.095 to 0.269 ns at the slow corner; insertion 1.867
and 1.360 ns, skew 0.413 and 0.336 ns at the typical and fast corners), scan shift through chains of 611,
611, 610, 611, 611, 610, 611, 610 and 52 flops, idle standard-cell power at 5.5% of full load, and the
four-state simulation.

Second revision
~~~~~~~~~~~~~~~

The late change copied and placed 428 new cells on the new first revision, with the worst 40 um bin around
them at 83.7%, as before. The first repair pass took the flow's setup from -2.656 ns to -1.580 ns and
added 49 cells, and the second added 5. ``signoff run signoff/aegirine_eq_eco.toml -j 6 --record``, from
the patched copy, gave SIGNOFF OPEN with 28 checks passed::

   fail setup/func/slow_1p08V_125C: -1.5696 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[11]$_DFF_P_/D; 259 of 10961 endpoints miss, by 245.3 ns in all
   SIGNOFF OPEN aegirine_eq_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record

Setup misses by 1.570 ns, 0.022 ns more than the first revision. Of the 259 failing endpoints, 246 are
the loop's and its relative metrics'. Eight are registers of the canceller's symbol window at up to
-0.259 ns, six of them on paths from ``u_trellis.enter_group[1]`` and two from
``u_trellis.word_pending[1]``. Five are the first revision's four correlator and branch-metric sums (up to
-0.281 ns) and the loader's ``in_ready`` (-0.012 ns). The change moved 23 existing cells (limit 400), and
hold (0.053 ns at the fast corner), electrical, frozen, equivalence with the resynthesized patched RTL,
routing, antennas, DRC (40 minutes), LVS, the netlist against the RTL and IR drop (0.10% on VDD, 0.14% on
VSS) passed. The own checks passed: the clock report (insertion 2.760 ns, skew 0.521 ns and SRAM lead
0.086 to 0.274 ns at the slow corner), scan shift through chains of 611, 611, 610, 613, 611, 610, 611, 610
and 53 flops, idle standard-cell power at 5.4% of full load, and the four-state simulation.

==========================================  ========================  ========================
figure                                      build of 87c5e8f          build of 1777998
                                            (release 1.2)             (release 1.3)
==========================================  ========================  ========================
first revision: setup, slow, func           -1.783 ns, 256 endpoints  -1.547 ns, 248 endpoints
first revision: total negative slack        -287.9 ns                 -239.9 ns
first revision: slew pins over the limit    1 (1.002 ns)              0
first revision: verdict                     FAIL, 27 passed           OPEN, 28 passed
second revision: setup, slow, func          -1.788 ns, 268 endpoints  -1.570 ns, 259 endpoints
second revision: window endpoints           13, worst -0.736 ns       8, worst -0.259 ns
second revision: verdict                    FAIL, 27 passed           OPEN, 28 passed
existing cells moved by the late change     17                        23
clock insertion, skew, first revision       2.763, 0.524 ns           2.760, 0.521 ns
==========================================  ========================  ========================

Run 57 tried the late change's repair with the nets of first-revision registers on failing paths through
the patch freed as well, the registers themselves held with dont_touch, on this build's routed change
with its extraction and six threads. The repair freed one such register's net and changed nothing, and
sign-off's timing was the same to the digit (-1.5696 ns, 259 endpoints, the same window endpoints), so the
change was not kept.

Build of commit 7ec324b
-----------------------

The build of commit 7ec324b has the closure's resizing of weak buffers near the slew limit (commit 6581dbc,
run 48) and the late change's repair that frees first-revision nets on failing paths through the patch
(commit 64ccb62, run 51). ``make signoff`` started at 01:49 in a fresh clone with its build folder empty.
The routed base layout was written at 02:48 and has the same MD5 sum as the builds of commits 87c5e8f,
023485e and 0e0dcad. The closure was written at 03:19 and the second revision's repair at 04:08. Trials
of the closure ran beside it on up to six more threads, and the build of commit 1777998 started beside
it at 03:51. No file of the clone was changed during the run.

The first revision repeats release 1.2 to the digit in setup (-1.783 ns, 256 endpoints, -287.9 ns in
all), hold, the clock report (insertion 2.763 ns, skew 0.524 ns, SRAM lead 0.092 to 0.269 ns at the slow
corner) and the scan chains. The slew pin of release 1.2 is gone, since the second pass now resizes the
``sg13g2_buf_1`` that drove it, and setup is the only open item::

   Closure ECO: net net48267 of sg13g2_buf_1 fanout48277 resized to sg13g2_buf_4
   PASS  electrical   19 of 19 items passed, 176 s
   SIGNOFF OPEN aegirine_eq (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record

The second revision is open on setup alone as well::

   Closure ECO: 431 cells of the patch, 595 nets free for setup repair, 26 of them on failing paths through the patch (160 s)
   fail setup/func/slow_1p08V_125C: -1.8038 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[20]$_DFF_P_/D; 264 of 10961 endpoints miss, by 292.3 ns in all
   SIGNOFF OPEN aegirine_eq_eco (not signed off): 28 passed; open: slack; not applicable: lock, rebuilt, levels, faults, record

Of its 264 failing endpoints, 252 are the loop's and its relative metrics', 9 are registers of the
canceller's symbol window at up to -0.208 ns, where release 1.2 had 13 at up to -0.736 ns, and 3 are
correlator and branch-metric sums at up to -0.301 ns. Four window paths start at
``u_trellis.word_pending[1]`` (up to -0.208 ns) and five at ``u_trellis.enter_group[1]`` (up to
-0.069 ns), both first-revision registers whose nets the repair still holds. Run 51, on
release 1.2's routed change, had left 5 window endpoints at up to -0.158 ns. The build's change starts
from its own first revision, whose layout differs from release 1.2's in the resized buffer, so the repair
met different paths. The change moved 22 existing cells (limit 400), and hold (0.052 ns at the fast corner),
electrical, frozen, equivalence, routing, antennas, DRC, LVS and IR drop (0.14%) passed. The own checks of
both revisions passed, with the second revision's clock report at 2.757 ns insertion, 0.518 ns skew and
0.080 to 0.274 ns of SRAM lead, and idle power at 5.4% of full load in both.

Build of commit 87c5e8f (release 1.2)
-------------------------------------

The build of commit 87c5e8f is the first with the closure ECO in two passes for both revisions and the
setup repair in the first revision's first pass (runs/closure_setup_repair.rst). ``make signoff`` started
at 21:08 in a fresh clone with its build folder empty and ended at 00:15 with exit status 1, 3 hours 7
minutes later. The routed base layout took 58 minutes on eight threads, and its final DEF has the same
MD5 sum as the builds of commits 023485e and 0e0dcad. The two closure passes took 29 minutes. The second
revision's layout took 11 minutes and its two repair passes 30, on six threads, beside the first
revision's views and sign-off run. Trials of the room for the late change and of the closure's slew step
ran beside the build on up to six more threads, and no file of the clone was changed during the run.

First revision
~~~~~~~~~~~~~~

The first closure pass added 425 cells and 22 diodes and rerouted 2,323 nets, and its setup repair took
the flow's figure on sign-off's parasitics from -1.757 ns to -1.605 ns. The second pass added 7 cells
and rerouted 47 nets. ``signoff run signoff/aegirine_eq.toml -j 8 --record`` gave SIGNOFF FAIL, with 27
checks passed::

   SIGNOFF FAIL aegirine_eq (not signed off): 27 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_trellis.decision_delay[0][22]$_DFF_P_/D 1.002 ns (at most 1)
   fail setup/func/slow_1p08V_125C: -1.783 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[20]$_DFF_P_/D; 256 of 10955 endpoints miss, by 287.9 ns in all

Setup misses by 1.783 ns at the slow corner, 0.09 ns less than release 1.1. Of the 256 failing endpoints,
197 are registers of the compare-select array and 55 the relative metrics behind it. Four lie outside
them (two branch metrics at up to -0.22 ns and two correlator sums at up to -0.23 ns), where release 1.1
had 45. The slew miss is the pin that run 42 left 2 ps over the limit, with the same figures.
It is the only item that fails, and run 48 (runs/closure_setup_repair.rst) shows its fix, which commit
6581dbc adds. Hold is met with 0.053 ns at the fast corner. IR drop is 0.10% on VDD and 0.13% on VSS.
DRC passed in 36 minutes (density not checked, SRAM macros as black boxes). Everything else passed.

The own checks passed: the clock report (insertion 2.763 ns, skew 0.524 ns and SRAM lead 0.092 to 0.269 ns
at the slow corner; insertion 1.868 and 1.362 ns, skew 0.415 and 0.338 ns at the typical and fast
corners), scan shift through chains of 611, 611, 610, 611, 611, 610, 611, 610 and 52 flops, idle
standard-cell power at 5.4% of full load, and the four-state simulation.

Second revision
~~~~~~~~~~~~~~~

The late change copied 307 cells and swept 144, added 121 repair cells and resized 31 cells of the first
revision, with the worst 40 um bin around the new cells at 83.7%. The first repair pass took the flow's
setup from -2.681 ns to -1.789 ns, added 68 cells and 24 diodes and rerouted 203 nets, and the second
added 12 cells and rerouted 64 nets. ``signoff run signoff/aegirine_eq_eco.toml -j 6 --record``, from
the patched copy, gave SIGNOFF FAIL with 27 checks passed::

   SIGNOFF FAIL aegirine_eq_eco (not signed off): 27 passed; failed: electrical; open: slack; not applicable: lock, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row aegirine_eq_eco:electrical: remove the row
   fail setup/func/slow_1p08V_125C: -1.7877 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[20]$_DFF_P_/D; 268 of 10961 endpoints miss, by 296 ns in all

Electrical fails only on its pending row, since no slew, capacitance or fanout item misses any more. The
row was removed after the run. Setup misses by 1.788 ns on the loop, 5 ps more than the first
revision. Of the 268 failing endpoints, 252 are the loop's and its metrics', and 13 are registers of
the canceller's symbol window behind the weight, at up to -0.736 ns::

   Startpoint: apr_select[1]$_DFF_P_
   Endpoint: u_trellis.u_canceller.window_values[5][14]$_DFF_P_
     0.593    3.307 ^ apr_select[1]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     0.699    4.006 ^ place42879/X (sg13g2_buf_1)
     0.563    4.569 ^ place42878/X (sg13g2_buf_1)
     0.464    5.032 ^ place42877/X (sg13g2_buf_1)
     0.811    5.843 ^ _232676_/X (sg13g2_mux2_1)
     ...
     0.277   11.115 ^ eco_cell_289/Y (sg13g2_o21ai_1)
                     -0.736   slack (VIOLATED)

The path runs from the a-priori bank select through three ``sg13g2_buf_1`` of the first revision and the
lane select into the weight's cells (``eco_cell_*``), which take about 3 ns. The repair frees only the
nets of the patch's own cells, so the buffer chain in front of it stays. Release 1.1 had the same misses
at up to -0.87 ns (27 window registers and 4 of the weight), although its record below said that the
patch's paths passed.

Frozen, the goal on moved cells (17 of 400), equivalence with the resynthesized patched RTL, routing,
antennas, DRC (38 minutes), LVS, IR drop (0.10% on VDD, 0.14% on VSS), the netlist against the RTL, the
bench on both netlists and mutants passed. The own checks passed: the clock report (insertion 2.752 ns,
skew 0.513 ns and SRAM lead 0.081 to 0.271 ns at the slow corner), scan shift through chains of 611, 611,
610, 613, 611, 610, 611, 610 and 53 flops, idle standard-cell power at 5.4% of full load, and the
four-state simulation.

==========================================  ========================  ========================
figure                                      build of 023485e          build of 87c5e8f
==========================================  ========================  ========================
first revision: setup, slow, func           -1.871 ns, 296 endpoints  -1.783 ns, 256 endpoints
first revision: endpoints outside the       45                        4
loop and its metrics
first revision: slew pins over the limit    0                         1 (1.002 ns)
first revision: verdict                     OPEN, 28 passed           FAIL, 27 passed
second revision: setup, slow, func          -1.966 ns, 321 endpoints  -1.788 ns, 268 endpoints
second revision: endpoints outside the      70, worst -0.867 ns       16, worst -0.736 ns
loop and its metrics
second revision: slew pins over the limit   14                        0
second revision: cells moved (limit 400)    18                        17
second revision: verdict                    FAIL, 27 passed           FAIL, 27 passed
hold, worst corner, both revisions          met                       met
clock skew, slow, first and second [1]      0.512 and 0.513 ns        0.524 and 0.513 ns
==========================================  ========================  ========================

[1] ``make check-clocks``, on the layout and the flow's extracted parasitics.

The hand-off views of both revisions were built (``make views``, ``make views-eco``): GDS, LEF, the
netlist, Liberty and SPEF at the slow, typical and fast corners, and the SDC of each mode.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

DRC did not check density and treated the SRAM macros as black boxes. The trials beside the build shared
the machine, so its stage times are not those of an idle machine. Commit 6581dbc, which resizes the weak
buffer behind the slew miss (run 48), and commit 64ccb62, which frees the nets ahead of the patch for the
late change's repair (run 51), were not part of this build.

Build of commit 023485e (release 1.1)
-------------------------------------

The build of commit 023485e has the late change's repair on sign-off's parasitics after routing, one
pass of it, the weight after the lane select and nets taken by value (runs/late_change_repair.rst).
``make signoff`` started at 17:18 in a fresh clone with its build folder empty. The routed base layout
took 60 minutes on eight threads, with trials on up to ten more threads beside it, and its final DEF has
the same MD5 sum as the build of commit 0e0dcad. The closure ECO took 17 minutes. The second revision's
layout took 15 minutes and its repair 18, on six threads, beside the first revision's views and sign-off
run. Both sign-off runs and every own check ran in that one invocation, and no file of the clone was
changed during the run.

First revision
~~~~~~~~~~~~~~

The closure ECO added 79 cells and rerouted 305 nets, as in the build of commit 0e0dcad, and every
figure of the first revision is that build's. ``signoff run signoff/aegirine_eq.toml -j 8 --record``
gave SIGNOFF OPEN, with 28 checks passed and only setup open::

   SIGNOFF OPEN aegirine_eq (not signed off): 28 passed; open: slack; not applicable: frozen, rebuilt, levels, faults, record
   fail setup/func/slow_1p08V_125C: -1.8707 ns (at least 0), u_trellis.token_backward[10]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 296 of 10955 endpoints miss, by 291.3 ns in all

DRC passed in 38 minutes (density not checked, SRAM macros as black boxes). The own checks passed: the
clock report (insertion 2.751 ns, skew 0.512 ns and SRAM lead 0.271 ns at the slow corner), scan shift
through chains of 611, 611, 610, 611, 611, 610, 611, 610 and 52 flops, idle standard-cell power at 5.5%
of full load, and the four-state simulation.

Second revision
~~~~~~~~~~~~~~~

The late change copied 307 cells and swept 144, added 121 repair cells and resized 31 cells of the first
revision, with the worst 40 um bin around the new cells at 83.3%. The repair stage's figures are those of
run 39 in runs/late_change_repair.rst. ``signoff run signoff/aegirine_eq_eco.toml -j 6 --record``, from
the patched copy, gave SIGNOFF FAIL with 27 checks passed::

   SIGNOFF FAIL aegirine_eq_eco (not signed off): 27 passed; failed: slack; open: electrical; not applicable: lock, rebuilt, levels, faults, record
   fail pending/hold/*: nothing fails under the pending row aegirine_eq_eco:slack:hold/*: remove the row
   fail setup/func/slow_1p08V_125C: -1.9656 ns (at least 0), u_trellis.token_backward[10]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 321 of 10961 endpoints miss, by 315.2 ns in all
   fail slew/func/slow_1p08V_125C: 14 pins over; worst place38936/A 1.515 ns (at most 1), closure_diode_12/A 1.514 ns (at most 1)

Slack fails on the add-compare-select loop and on the hold row, which nothing fails under any more, so
the row was removed after the run. The worst path is the loop's, but the patch's own paths also miss
(31 endpoints of the canceller's window and weight at up to -0.87 ns, as the build of commit 87c5e8f
above found). Equivalence with the resynthesized patched
RTL, frozen, the goal on moved cells, routing, antennas, DRC (37 minutes), LVS, IR drop, the netlist
against the RTL, the bench on both netlists and mutants passed. The own checks gave: the clock report
passed (insertion 2.752 ns, skew 0.513 ns and SRAM lead 0.277 ns at the slow corner), scan shift passed
through chains of 611, 611, 610, 613, 611, 610, 611, 610 and 53 flops, idle standard-cell power is 5.4%
of full load, and the four-state simulation passed.

==========================================  ========================  ========================
figure, second revision                     build of 0e0dcad          build of 023485e
==========================================  ========================  ========================
setup, slow, func                           -18.86 ns, 445 endpoints  -1.97 ns, 321 endpoints
worst setup path                            the patch, from the a-    the loop
                                            priori bank select
hold, worst corner                          -0.041 ns, 7 endpoints    met
slew and capacitance misses, slow           742 and 30                14 and 0
cells moved (limit 400)                     30                        18
clock skew and SRAM lead, slow [1]          0.638 and 0.317 ns        0.513 and 0.277 ns
sign-off verdict                            FAIL, 25 checks passed    FAIL, 27 checks passed
==========================================  ========================  ========================

[1] ``make check-clocks``, on the layout and the flow's extracted parasitics.

The second pass of the repair, which commit aa6a840 adds, cleared the 14 slew misses on the same layout
(run 40). The hand-off views of both revisions were built (``make views``, ``make views-eco``).
``make signoff`` ended at 20:10 with exit status 1, since neither verdict is a pass, 2 hours 52 minutes
after it started.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

DRC did not check density and treated the SRAM macros as black boxes. The trials beside the build shared
the machine, so its stage times are not those of an idle machine.


Build of commit 0e0dcad
-----------------------

The build of commit 0e0dcad is the first in which one ``make signoff`` built and signed off both
revisions at one commit. It has the closure ECO's buffering of nets near the slew limit (run 32 in
runs/closure_trunk.rst) and the late change's spread of new cells over 20 um bins
(runs/late_change_read.rst).

How the run went
~~~~~~~~~~~~~~~~

``make signoff`` started at 10:47 in a fresh clone at commit 0e0dcad, with its build folder empty.
Synthesis to the routed base layout took 82 minutes on eight threads, with a late-change trial on six
threads beside it, and the closure ECO 17 minutes. The first revision's views, sign-off run and own
checks then ran beside the second revision's layout, views, sign-off run and own checks, all in that one
invocation. No file of the clone was changed during the run.

First revision
~~~~~~~~~~~~~~

The closure ECO shortened 13 balance chains by 30 buffers, moved 3 clock leaf buffers and copied 4,
buffered 4 ports, and gave 6 drivers of nets near the slew limit a ``sg13g2_buf_4``, among them
``move_write_data[11]``. It added 79 cells and rerouted 305 nets. ``signoff run
signoff/aegirine_eq.toml -j 8 --record`` gave SIGNOFF FAIL, with 27 checks passed::

   FAIL  electrical   19 of 20 items passed, 193 s
        fail pending/*: nothing fails under the pending row aegirine_eq:electrical: remove the row
   OPEN  slack        38 of 39 items passed, 196 s
        fail setup/func/slow_1p08V_125C: -1.8707 ns (at least 0), u_trellis.token_backward[10]$_DFF_P_/Q
          to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 296 of 10955
          endpoints miss, by 291.3 ns in all

Electrical fails only on its stale pending row: slew, capacitance, fanout and port buffers pass at every
corner, so the row was removed after the run. Setup at the slow corner (the add-compare-select loop) is
the layout's only miss. Hold (+0.030 ns at the fast corner), DRC (43 minutes, density not checked, SRAM
macros as black boxes), LVS, routing, antennas, IR drop (0.10% VDD, 0.13% VSS), the netlist against the
RTL and equivalence passed. The own checks passed: the clock report with insertion 2.751 ns and skew
0.512 ns at the slow corner, scan shift through the nine chains, idle standard-cell power at 5.5% of full
load, and the four-state simulation.

======================================  ========================  ========================
figure                                  build of 395a9a1          build of 0e0dcad
======================================  ========================  ========================
setup, slow, func                       -1.89 ns, 310 endpoints   -1.87 ns, 296 endpoints
hold, worst corner                      +0.030 ns                 +0.030 ns
slew misses, slow                       3 (1.011 ns)              0
clock insertion, slow [1]               2.745 ns                  2.751 ns
clock skew, slow / typical / fast [1]   0.506 / 0.40 / 0.33 ns    0.512 / 0.41 / 0.33 ns
IR drop, VDD / VSS                      0.10% / 0.13%             0.10% / 0.13%
power at the workload                   104.8 mW                  104.8 mW
======================================  ========================  ========================

[1] ``make check-clocks``, on the layout and the flow's extracted parasitics.

Second revision
~~~~~~~~~~~~~~~

The late change copied 951 cells and swept 444, spread the copied cells over 20 um bins up to 65% cell
area, added 380 repair cells and spread them too, and resized 144 cells of the first revision. The worst
40 um bin around the new cells was at 86.1%. Detailed routing ended with no violation, and the antenna
stage (33 nets, the clock trunk routed anew) took 39 minutes. ``signoff run
signoff/aegirine_eq_eco.toml -j 6 --record``, from the patched copy, passed equivalence with the
resynthesized patched RTL, frozen, antennas, clocks, IR drop, the netlist against the RTL, the bench on
both netlists and mutants, and gave::

   fail setup/func/slow_1p08V_125C: -18.862 ns (at least 0), apr_select[1]$_DFF_P_/Q to
     u_trellis.u_canceller.window_values[5][6]$_DFF_P_/D; 445 of 10961 endpoints miss, by 951.1 ns in all
   fail hold/func/fast_1p32V_m40C: -0.041076 ns (at least 0), u_interleave.u_ext_out.u_buffer.out_data[5]$_DFF_PN0_/Q
     to u_interleave.u_apr_in.u_buffer.in_ready$_DFF_PN0_/SCD; 7 of 10954 endpoints miss
   fail slew/func/slow_1p08V_125C: 742 pins over; worst u_trellis.u_canceller.window_values[5][9]$_DFF_P_/D
     6.357 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 30 pins over; worst u_trellis.u_canceller.word[20]$_DFF_P_/Q
     540.2 fF (at most 300)
   fail pending/*: nothing fails under the pending row aegirine_eq_eco:routing: remove the row
   fail pending/*: nothing fails under the pending row aegirine_eq_eco:lvs: remove the row

Routing and LVS pass, and fail only on their stale pending rows. The spread cleared the routing, but
ruined the patch's timing: the search by rings placed cells of one cone on opposite sides of a ring, and
the spread of the repair cells after repair undid the buffering of the nets that repair had judged long.
Cells on the worst path drive 230 to 300 fF each (runs/late_change_read.rst). This second revision is
worse than that of release 1.0 on setup, slew and capacitance.

DRC passed in 41 minutes (density not checked, SRAM macros as black boxes), and the goal on moved cells
held with 30. The verdict was SIGNOFF FAIL, with 25 checks passed, routing and LVS failed on their stale
pending rows alone, slack and electrical open. The own checks on this second revision gave: the clock
report failed on skew at the slow corner (0.638 ns, insertion 2.912 ns) and on the SRAM lead (0.317 ns
against 0.3 ns), scan shift passed through the nine chains of 611, 611, 610, 613, 611, 610, 611, 610 and
53 flops, idle standard-cell power is 5.4% of full load, and the four-state simulation passed. The
hand-off views of both revisions were built (``make views``, ``make views-eco``). ``make signoff`` ended
at 14:47 with exit status 1, four hours after it started.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

DRC did not check density and treated the SRAM macros as black boxes. The base layout took 16 minutes
longer than in the build of 395a9a1 because a trial shared the machine. Its final DEF has the same MD5
sum as that build's, since the two commits differ only after the base layout.

Build of commit 395a9a1
-----------------------

The build of commit 395a9a1 was made the same way, with the closure ECO's trim of two-buffer balance
chains and the patch that weights each a-priori word as it is read (runs/late_change_read.rst).

How the run went
~~~~~~~~~~~~~~~~

``make signoff`` started at 05:35 in a fresh clone at commit 395a9a1. Synthesis to the routed base
layout took 66 minutes on eight threads, and the closure ECO 18 minutes. The first revision's views,
sign-off run and own checks then ran at that commit, and the whole first revision comes from that one
invocation.

The second revision did not. A routing trial of the late change was still at 176 violations after
twelve rounds of detailed routing, so the late change's background job was stopped, the clone was moved
to commit 7e98765, which adds only the spreading of new cells to the late-change script and its
setting, and ``make signoff-eco`` was run by hand in the same build at 07:11. ``make signoff`` itself
ended with a failure status after the first revision's checks, its late-change job killed.

First revision
~~~~~~~~~~~~~~

The closure ECO shortened 13 balance chains by 30 buffers (one more than the release 1.0 build, the
chain of two in front of ``u_gate_x3y1``), buffered 4 ports and added 77 cells, with 291 nets rerouted.
``signoff run signoff/aegirine_eq.toml -j 8 --record`` gave SIGNOFF FAIL, with 27 checks passed::

   FAIL  electrical   17 of 19 items passed, 144 s
        fail slew/func/slow_1p08V_125C: 3 pins over; worst place42767/A 1.011 ns (at most 1),
          place42765/A 1.01 ns (at most 1)
   OPEN  slack        38 of 39 items passed, 149 s
        fail setup/func/slow_1p08V_125C: -1.8867 ns (at least 0), u_trellis.token_backward[10]$_DFF_P_/Q
          to u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 310 of 10955
          endpoints miss, by 299.5 ns in all

The three slew pins are the loads of one net, ``move_write_data[11]``, which ``u_interleave.write_value[5]``
drives over 330 um with 287 fF of wire, 11 ps over the limit. Hold (+0.030 ns at the fast corner), DRC
(36 minutes), LVS, routing, antennas, IR drop (0.10% VDD, 0.13% VSS), the netlist against the RTL and
equivalence passed. The own checks passed: the clock report with insertion 2.745 ns and skew 0.506 ns at
the slow corner, scan shift through the nine chains, idle standard-cell power at 5.5% of full load, and
the four-state simulation.

======================================  ========================  ========================
figure                                  release 1.0 build         build of 395a9a1
======================================  ========================  ========================
setup, slow, func                       -1.87 ns, 307 endpoints   -1.89 ns, 310 endpoints
hold, worst corner                      +0.039 ns                 +0.030 ns
slew misses, slow                       0                         3 (1.011 ns)
clock insertion, slow [1]               2.84 ns                   2.745 ns
clock skew, slow / typical / fast [1]   0.601 / 0.46 / 0.37 ns    0.506 / 0.40 / 0.33 ns
IR drop, VDD / VSS                      0.10% / 0.13%             0.10% / 0.13%
power at the workload                   104.8 mW                  104.8 mW
======================================  ========================  ========================

Second revision
~~~~~~~~~~~~~~~

The late change of commit 7e98765 copied 951 cells, swept 444, spread the new cells along their nets and
added 229 repair cells, with 31 cells of the first revision resized. The worst 40 um bin around the new
cells was at 102.6%. Detailed routing ended its 30 rounds with 18 violations, 16 of them shorts to the
supply pins of the a-priori memories, and the antenna round (35 diodes, 9 cells of the first revision
moved) left one. ``signoff run signoff/aegirine_eq_eco.toml -j 6 --record``, from the patched copy,
passed equivalence with the resynthesized patched RTL, frozen, antennas, clocks, IR drop, the netlist
against the RTL, the bench on both netlists and mutants, and failed::

   fail shorts: 1 shorts: VDD to net48380 on Via4 at 1772.178 1447.740 um
   fail setup/func/slow_1p08V_125C: -9.9553 ns (at least 0), u_apr_mem1.rdata[31]$_DFF_P_/Q to
     u_trellis.u_canceller.window_values[5][12]$_DFF_P_/D; 419 of 10961 endpoints miss, by 786.4 ns in all
   fail hold/func/fast_1p32V_m40C: -0.029364 ns (at least 0), 5 of 10954 endpoints miss
   fail slew/func/slow_1p08V_125C: 1063 pins over; worst eco_cell_694/A2 5.633 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 81 pins over; worst u_trellis.u_canceller.word[15]$_DFF_P_/Q
     816 fF (at most 300)

LVS failed on the same short. Spreading put cells on the far side of ``u_apr_mem1`` from the registers
that they serve, and their wires ran across and around the macro, which the placement estimate of the
late change's repair did not see. This second revision is worse than that of the release 1.0 build on
every timing and electrical figure. Spreading was taken out again in commit f6e757b, and the late
change of the current tree was not routed to the end in this session.

DRC passed in 38 minutes (density not checked, SRAM macros as black boxes). The goal on moved cells held
with 9 (1183 cells added, 432 removed, 31 resized). The verdict was SIGNOFF FAIL, with 25 checks passed,
routing and LVS failed, slack and electrical open. The lock check had nothing to compare inside the
patched copy. The own checks on this second revision gave: the clock report failed on skew at the slow
corner (0.647 ns, insertion 2.928 ns), scan shift passed through the nine chains of 611, 611, 610, 613,
611, 610, 611, 610 and 53 flops, idle standard-cell power is 5.4% of full load, and the four-state simulation passed. The
hand-off views of both revisions were built (``make views``, ``make views-eco``).

Release 1.0 build
-----------------

How the run went
~~~~~~~~~~~~~~~~

The clone was taken at commit f9464b7. Synthesis, placement, the clock tree and routing took 89 minutes
on eight threads. The closure ECO then stopped on its own guard against a loss of setup::

   Closure ECO: after clock and port edits slow: setup -1.757 ns, hold 0.000 ns
   Closure ECO: after repair slow: setup -1.866 ns, hold 0.085 ns
   Error: closure_eco.tcl, 263 Closure ECO: setup fell from -1.757 to -1.866 ns in repair

Its worst path was no longer the add-compare-select loop, and repair to the slew limits had cost it
0.11 ns. Commit 2a02162 lets the stage go on below a loss of 0.2 ns, and brings in the closure ECO of
run 25. It changes nothing ahead of the closure stage, so the clone was moved to that commit and
``make signoff`` was run again in it: the flow's stages were up to date, and the closure, the views, the
second revision and both sign-off runs were built anew. The figures below are from that second
invocation, on the base layout of the first.

First revision
~~~~~~~~~~~~~~

The closure ECO shortened 12 balance chains by 29 buffers, copied or moved 7 clock leaves, buffered 4
ports and added 83 cells in all, with 296 nets rerouted. ``signoff run signoff/aegirine_eq.toml -j 8
--record`` gave SIGNOFF FAIL, with 26 checks passed::

   fail setup/func/slow_1p08V_125C: -1.8696 ns (at least 0), u_trellis.token_backward[10]$_DFF_P_/Q to
     u_trellis.u_compare_select.g_four_state.previous_rotate[44]$_DFF_P_/D; 307 of 10955 endpoints miss,
     by 295 ns in all
   fail pending/hold/*: nothing fails under the pending row aegirine_eq:slack:hold/*: remove the row
   fail pending/*: nothing fails under the pending row aegirine_eq:electrical: remove the row
   fail pending/slew/*: nothing fails under the pending row aegirine_eq:clocks:slew/*: remove the row

Setup at the slow corner is the only miss of the layout. Hold, slew, capacitance, fanout, port buffers,
clock slew and port skew pass at every corner, so their pending rows were removed after the run. DRC
passed in 43 minutes (density not checked, SRAM macros as black boxes), and LVS, routing, antennas, IR
drop (0.10% VDD, 0.13% VSS), the netlist against the RTL and equivalence passed.

======================================  ========================  ========================
figure                                  run 20 (base)             release, first revision
======================================  ========================  ========================
setup, slow, func                       -1.99 ns, 304 endpoints   -1.87 ns, 307 endpoints
hold, worst corner                      -0.11 ns, 74 endpoints    +0.039 ns
slew misses, slow                       50                        0
ports without a buffer                  5                         0
clock slew, typical                     230 ps, 17 pins           100 ps
clock insertion, slow [1]               3.03 ns                   2.84 ns
clock skew, slow / typical / fast [1]   0.76 / 0.52 / 0.41 ns     0.601 / 0.46 / 0.37 ns
IR drop, VDD / VSS                      0.10% / 0.14%             0.10% / 0.13%
power at the workload                   105.1 mW                  104.8 mW
======================================  ========================  ========================

[1] ``make check-clocks``, on the layout and the flow's extracted parasitics.

Of the own checks, the clock report failed on skew at the slow corner, 0.601 ns against 0.6 ns, from
the earliest SRAM clock pin (``u_smp_mem2``, 2.24 ns) to the latest register (2.84 ns). Insertion and
the SRAM lead pass at every corner. Scan shift through all nine chains passed, idle standard-cell power
is 5.5% of full load, and the four-state simulation passed with both start values.

Second revision
~~~~~~~~~~~~~~~

``make eco-layout`` patched the closure layout in the same build: 604 new cells, the worst 40 um bin
around them at 90.2% cell area (the plan keeps that room below 60%), 173 repair cells, 57 cells of the
first revision resized, then 31 diodes in the antenna rounds. Its antenna stage took 57 minutes on six
threads, with the first revision's sign-off running beside it. ``signoff run
signoff/aegirine_eq_eco.toml -j 6 --record``, from the patched copy, passed equivalence with the
resynthesized patched RTL, frozen (macros, clock tree, pins and outline), routing, antennas, clocks, the
bench on both netlists and power, and failed::

   fail setup/func/slow_1p08V_125C: -4.1601 ns (at least 0), u_trellis.enter_group[1]$_DFF_P_/Q to
     u_trellis.u_canceller.window_values[0][0]$_DFF_P_/D; 344 of 10961 endpoints miss, by 353.7 ns in all
   fail hold/func/fast_1p32V_m40C: -0.038817 ns (at least 0), u_interleave.u_ext_out.u_buffer.out_data[5]$_DFF_PN0_/Q
     to u_interleave.u_apr_in.u_buffer.in_ready$_DFF_PN0_/SCD; 3 of 10954 endpoints miss
   fail slew/func/slow_1p08V_125C: 81 pins over; worst eco_cell_116/A1 1.837 ns (at most 1)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwdata[11]

The setup miss is the one seen on run 20 (Closure ECO with the clock trunk routed anew): the patch
weights each value after the read register, in the canceller's lane, so its logic adds to the window
path. Hold and slew were repaired by the late change on placement parasitics, and the new control bit's
port reaches its register with no buffer.

DRC (43 minutes, density not checked, SRAM macros as black boxes), LVS, IR drop (0.10% VDD, 0.14% VSS),
the netlist against the RTL and mutants passed too, and the goal on moved cells held with 23 (607 cells
added, 272 removed, 57 resized). The verdict was SIGNOFF FAIL, with 27 checks passed. Its lock check had
nothing to compare, since the patched copy lies inside the build folder. The own checks on the second
revision gave: the clock report failed on skew at the slow corner (0.685 ns), scan shift passed through
the nine chains of 611, 611, 610, 613, 611, 610, 611, 610 and 53 flops, idle standard-cell power is 5.5% of full load,
and the four-state simulation passed. ``make signoff`` ended with exit status 1.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The base layout of the release was built from commit f9464b7 and its closure and everything after it
from 2a02162, whose difference lies only in the closure stage. No single invocation covered the whole
build. DRC did not check density and treated the SRAM macros as black boxes.
