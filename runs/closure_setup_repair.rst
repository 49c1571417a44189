Closure ECO with setup repair
=============================

The closure ECO repairs hold, slew and capacitance on sign-off's parasitics, but no setup. On the build of
commit 0e0dcad the first revision missed setup by 1.87 ns at the slow corner with 296 endpoints, about 100
of them outside the add-compare-select loop (the canceller's symbol window at -0.38 ns, the a-priori
address, branch metric and soft output). Run 37 tried a setup repair in the closure stage on the same base
layout and parasitics.

Change in the trial
-------------------

After the slew buffers and before hold repair, ``repair_timing -setup`` ran on the extracted parasitics for
five passes (the flow's bound after global routing), with every driver of a clock net held with
dont_touch and buffer removal off, so that the tree and the port and slew buffers stayed. Hold repair, the
setup-loss check, legalization and routing followed as before. The stage ran with eight threads.

Result
------

::

   [INFO RSZ-0094] Found 460 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 343 buffers.
   [INFO RSZ-0051] Resized 339 instances: 339 up, 0 up match, 0 down, 0 VT
   Closure ECO: setup -1.757 ns before repair, -1.605 ns after setup repair, -1.605 ns after hold repair (323 s)
   fail setup/func/slow_1p08V_125C: -1.7492 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[20]$_DFF_P_/D; 256 of 10955 endpoints miss, by 285.5 ns in all
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _243309_/B1 1.352 ns (at most 1), rebuffer48644/X 1.341 ns (at most 1)

=============================================  ======================  ======================
figure (sign-off, slow corner, func)           closure of 0e0dcad      with setup repair
=============================================  ======================  ======================
setup slack                                    -1.871 ns               -1.749 ns
failing endpoints                              296                     256
endpoints in the loop, their total             196, -256.2 ns          197, -261.1 ns
endpoints outside the loop and its metrics     45, worst -0.455 ns     4, worst -0.230 ns
canceller's worst endpoint                     -0.378 ns               +0.052 ns
hold slack, fast corner                        +0.030 ns               +0.031 ns
slew misses                                    0                       2 pins on one net
routing                                        pass                    pass
cells added, resized                           79, 39                  424, 288
nets rerouted                                  305                     2,323
=============================================  ======================  ======================

The repair clears almost every endpoint outside the loop, but not the loop, whose worst endpoint moved
from ``previous_rotate[44]`` to ``previous_rotate[20]``. The flow's own figure after repair (-1.605 ns)
was 0.14 ns better than sign-off's, because the nets that the repair changed are judged on the placement
estimate until they are routed.

The slew miss is the repair's: it put a ``sg13g2_buf_1`` in front of a far load of
``u_interleave.returned_valid``, a net that the router had taken 1,072 um where its pins span 250 um. The
new net was routed over 1,028 um again, where the estimate saw a short one. The loop itself needs more
than repair (runs/loop_timing.rst).

Second pass
-----------

Run 41 ran the closure stage again on run 37, with sign-off's extraction of run 37, the clock edits and
setup repair off. It resized 10 cells (``rebuffer48644`` to ``sg13g2_buf_2`` among them), added 7 (four
delay cells and three buffers), rerouted 49 nets and added no diode, in 585 s::

   Closure ECO: before: 0 hold and 424 setup endpoints miss; 2 slew, 0 capacitance, 3 fanout misses
   PASS  electrical   19 of 19 items passed, 157 s
   fail setup/func/slow_1p08V_125C: -1.7435 ns ... 256 of 10955 endpoints miss, by 285.2 ns in all

===========================================  ==================  ==================
figure (sign-off, slow corner unless noted)  run 37, one pass    run 41, two passes
===========================================  ==================  ==================
setup slack, failing endpoints               -1.749 ns, 256      -1.744 ns, 256
hold slack, fast corner                      +0.031 ns           +0.051 ns
slew misses                                  2 pins              0
routing, antennas                            pass, not run       pass, pass
clock skew, insertion, SRAM lead             0.526, 2.766,       0.520, 2.760,
(make check-clocks)                          0.269 ns            0.268 ns
===========================================  ==================  ==================

Run 42 ran the two-pass ``make closure`` on the same base with four threads in place of the release
builds' eight, to try the target. It reached -1.783 ns with 256 failing endpoints, and left one pin 2 ps
over the slew limit, on a net that the second pass had routed::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_trellis.decision_delay[0][22]$_DFF_P_/D 1.002 ns (at most 1)
   fail setup/func/slow_1p08V_125C: -1.783 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[20]$_DFF_P_/D; 256 of 10955 endpoints miss, by 287.9 ns

A second pass therefore does not by itself ensure that no new net misses the limit, since the nets that it
makes are judged on the estimate too.

``make closure`` now runs both passes: the first with setup repair and the clock edits as the variant
``closure_first``, the second as ``closure``, whose layout is the first revision's final layout. The
setup repair holds every driver of a clock net with dont_touch, keeps buffer removal off and takes the
flow's five passes per endpoint. The check that stops the stage on a loss of setup now measures hold
repair's loss from the figure ahead of it, since setup repair works on any loss of the slew repair.

Weak buffers near the slew limit
--------------------------------

The build of commit 87c5e8f ran the two-pass ``make closure`` at eight threads and reproduced run 42 to
the digit: setup -1.783 ns with 256 endpoints, and one pin 2 ps over the slew limit::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_trellis.decision_delay[0][22]$_DFF_P_/D 1.002 ns (at most 1)

Run 42 was therefore not a matter of the thread count. The net is ``net48267``, driven by ``fanout48277``,
a ``sg13g2_buf_1`` that the first pass's repair added. It drives five gates of the array and two diodes
within 120 um, and the decision register about 770 um away along the axes, 157 fF in all (139 fF of
wire), with 0.994 ns at its output. The first pass left it at 1.002 ns at the register, and the second
pass read that figure and did not repair it. Design repair to the limits left the net as it was, for a
reason that was not found. The margin pass holds every net on a failing setup path, and this net carries
a survivor register's value into the loop. The stage's own buffering of nets over 0.9 ns skipped every
net that a buffer drives, since a second buffer behind the first would only add a stage.

Such a buffer is now resized to the slew buffer (``CLOSURE_SLEW_BUFFER``, ``sg13g2_buf_4``) where it is
weaker, and clock nets are left alone. Run 48 ran the second pass with this change on the first pass of
the build of commit 87c5e8f, with that build's extraction of it and four threads::

   Closure ECO: net net48267 of sg13g2_buf_1 fanout48277 resized to sg13g2_buf_4
   Closure ECO: 1 nets over the slew limit, 0 drivers buffered, 1 buffers resized (146 s)
   PASS  electrical   19 of 19 items passed, 190 s
   fail setup/func/slow_1p08V_125C: -1.7831 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[20]$_DFF_P_/D; 256 of 10955 endpoints miss, by 287.9 ns

====================================  ======================  ======================
figure (sign-off, slow corner)        build of 87c5e8f        run 48
====================================  ======================  ======================
setup slack, failing endpoints        -1.783 ns, 256          -1.783 ns, 256
slew misses                           1 pin, 1.002 ns         none
routing, antennas                     pass, pass              pass, pass
clock skew, insertion, SRAM lead      0.524, 2.763,           0.524, 2.763,
(make check-clocks)                   0.269 ns                0.269 ns
====================================  ======================  ======================

Not checked
-----------

Only sign-off's slack, electrical, routing and (on runs 41 and 48) antenna checks and the clock report
ran. DRC, LVS, equivalence and IR drop were not run on the trials. No ``make signoff`` has run with the
buffer resizing of run 48, and the second revision was not laid out on run 48. Runs 37 and 41 were run
stage by stage with the same settings as the two-pass target, which was first run afterwards. Other OpenROAD jobs shared the
machine during the trials, so their run times are not comparable.

Buffer chains
-------------

The worst path of the build of commit 87c5e8f (``previous_rotate[15]`` to ``previous_rotate[20]``,
-1.783 ns) passes nine ``sg13g2_buf_1`` in a row, each with a single load, from ``rebuffer48446`` to
``place32884``. They lie within 20 um of each other and of the gates at both ends, so they carry no wire
and drive no other load, and they take 1.07 ns::

     2   11.3730    0.2079    0.2677    6.5315 ^ _200288_/Y (sg13g2_xnor2_1)
     1    3.5599    0.0449    0.1753    6.7068 ^ rebuffer48446/X (sg13g2_buf_1)
     ...
     1    5.3884    0.0489    0.1108    7.6005 ^ place32884/X (sg13g2_buf_1)
     1   17.0189    0.2525    0.2865    7.8870 ^ _200671_/X (sg13g2_xor2_1)

The first pass's setup repair made these eight ``rebuffer`` cells (the names above 48,146 are the
closure's). The base layout has 918 ``rebuffer`` cells, 191 of them in such chains, and the first pass
left 1,261 and 347. Setup repair cannot take them out, since it runs with buffer removal off to keep the
port and slew buffers.

The closure stage now removes chains on failing setup paths, once ahead of the setup repair and once after
it. A buffer goes where it drives a single buffer that is no stronger and at most 30 um away
(``CLOSURE_CHAIN_SPAN``), so that a chain that steps up towards a large load keeps its steps, and the
last buffer of every chain stays. A chain is held where the hold slack at its end is less than 0.07 ns a
removed buffer plus 0.05 ns (``CLOSURE_CHAIN_HOLD``). Ports' buffers, clock nets and dont_touch cells
are left alone.

Two trials failed first. Removing whole chains, the last buffer too, left an ``xnor2_1`` driving a
``buf_16`` through 156 fF and took the estimate from -1.76 to -2.79 ns. Removing all but the last buffer
ended at the same figure, since the removed buffers stepped up in strength. The rule above came from these.
A net that setup repair had made and the second removal then changed got no global-route guides, so the
detailed router skipped it and sign-off's parasitics check found it open (``net48497``). Reconnecting its
pins in another incremental round did not bring it back, so the stage now moves the pins of such a net to a
new net of the same name before that round, and stops if any net is still without guides.

Run 52 ran both closure passes with these changes on the base layout of the build of commit 87c5e8f, with
that build's extraction of the base, sign-off's extraction of the first pass for the second, and six
threads::

   Closure ECO: 235 buffers of 92 chains on failing paths removed, 0 chains held for hold, setup -1.822 ns (147 s)
   Closure ECO: 187 buffers of 62 chains on failing paths removed, 1 chains held for hold, setup -1.602 ns (281 s)
   Closure ECO: 1 nets without guides routed again (303 s)
   PASS  electrical   19 of 19 items passed, 108 s
   FAIL  slack        38 of 39 items passed, 109 s
           fail setup/func/slow_1p08V_125C: -1.5473 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_rotate[15]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[11]$_DFF_P_/D; 248 of 10955 endpoints miss, by 239.9 ns in all
   PASS  clocks       16 of 16 items passed, 199 s
   PASS  routing      6 of 6 items passed, 300 s

=============================================  ======================  ======================
figure (sign-off, slow corner)                 build of 87c5e8f        run 52
=============================================  ======================  ======================
setup slack, failing endpoints                 -1.783 ns, 256          -1.547 ns, 248
total negative slack                           -287.9 ns               -239.9 ns
compare-select endpoints, worst                197, -1.783 ns          196, -1.547 ns
relative-metric endpoints, worst               55, -0.800 ns           48, -0.815 ns
other endpoints, worst                         4, -0.229 ns            4, -0.238 ns
hold, electrical, routing, antennas, clocks    pass                    pass
clock skew, insertion, SRAM lead [1]           0.585, 2.863,           0.582, 2.860,
                                               0.290 ns                0.289 ns
=============================================  ======================  ======================

[1] ``make check-clocks`` on sign-off's extraction of each layout. The release builds read the flow's own
extraction, on which the build of commit 87c5e8f gave 0.524, 2.763 and 0.269 ns.

The new worst path has no chain. Its 9.04 ns from the clock pin are the loop's logic, with single
isolating buffers of repair along it. Run 52 was judged by sign-off's slack, electrical, routing, antenna,
clocks and parasitics checks and the clock report alone. DRC, LVS, equivalence and IR drop were not run,
and the second revision was not laid out on it.

The build of commit 1777998 (release 1.3, runs/release.rst) ran the same two passes on eight threads
and repeated run 52's sign-off figures to the digit. In that build every sign-off check of the first
revision but setup passed, DRC, LVS, equivalence and IR drop included, and the second revision was laid
out on it and missed setup by 1.570 ns.

Slow nets on failing paths
--------------------------

After run 52 the worst paths outside the loop ended in gates of one strength driving long wires. Read with
sign-off's slow-corner extraction of the build of commit 1777998 (release 1.3), the path to the correlator
sum ``correlation[153]`` ends in a ``sg13g2_nor3_2`` that drives 57 fF at a 0.584 ns slew, which takes
0.548 ns in the gate and leaves 0.492 ns of setup at the flop. The path to ``branch[318]`` passes
``sg13g2_o21ai_1`` gates into 38 to 40 fF at 0.35 ns each. In the second revision, the worst window path
passes the first-revision cell ``_235909_`` (``sg13g2_nand2b_2``) into 180 fF at a 0.877 ns slew
(0.74 ns), and the ``word_pending[1]`` path a ``sg13g2_buf_1`` (``place38955``) into 76 fF (0.59 ns).
Setup repair had left these drivers as they were.

The closure stage now buffers such nets after its setup repair. Every input pin on a failing setup path
whose slew exceeds 0.3 ns (``CLOSURE_SETUP_SLEW``) marks its net. A logic driver of that net gets a
``sg13g2_buf_4`` beside it that takes all its loads, or a ``sg13g2_buf_8`` where the slew is over 0.6 ns,
and a weaker buffer driving it is resized to that buffer. Flops, macros, dont_touch cells and ports are left
alone. In the late change's repair the same step runs on the failing paths through the patch's cells,
after their setup repair.

Run 58 ran both closure passes with this step on the routed base layout of the build of commit 7ec324b,
with that build's sign-off extraction of the base, on eight threads. The first pass found 83 slow nets,
buffered 71 drivers and resized 9 buffers, and the stage's own setup on the extracted parasitics ended at
-1.418 ns, where release 1.3's first pass ended at -1.602 ns. Sign-off's slack, electrical, routing,
antenna, clocks and parasitics checks were run on the result.

Two trials on the same base added the removal of lone buffers: a buffer with a single load, within 30 um
(``CLOSURE_CHAIN_SPAN``) of its driver and its load and with at least 0.12 ns of hold slack at the end of
its path. Run 59 removed 2,220 such buffers on failing paths ahead of setup repair, which took the stage's
setup from -1.822 to -1.945 ns, and it was stopped in its first pass. Run 60 removed 2,168 after setup
repair and then buffered the slow nets. It ended 0.010 ns short of run 58, so the removal was not kept.

=============================================  ======================  ======================  ======================
figure (sign-off, slow corner)                 build of 1777998        run 58                  run 60
=============================================  ======================  ======================  ======================
setup slack, failing endpoints                 -1.547 ns, 248          -1.463 ns, 243          -1.473 ns, 240
total negative slack                           -239.9 ns               -219.1 ns               -223.2 ns
compare-select endpoints                       196                     196                     196
relative-metric endpoints                      48                      46                      43
other endpoints, worst                         4, -0.238 ns            1, -0.054 ns            1, -0.065 ns
hold, fast corner                              0.053 ns                0.054 ns                not noted
electrical, routing, antennas, clocks          pass                    pass                    not noted
clock insertion, skew, SRAM lead [1]           2.760, 0.521,           2.844, 0.566,           not run
                                               0.269 ns                0.286 ns
=============================================  ======================  ======================  ======================

[1] ``make check-clocks`` at the slow corner, on the flow's extraction in the release build and on
sign-off's extraction in run 58. Run 52 gave 2.860, 0.582 and 0.289 ns on sign-off's extraction.

The one endpoint left outside the loop and its metrics in run 58 is ``branch[274]`` at -0.054 ns. Its path
ends in the step's own ``sg13g2_buf_4`` (``setup_slew48724``), which drives a ``sg13g2_buf_2`` and a
``sg13g2_buf_4`` of the first repair in a row. In the loop the step gains little, since its paths are mostly
buffers and gates with short wires.

Run 61 laid out the late change on run 58 and ran its two repair passes with the step. In the first pass
the patch had 431 cells, the step buffered two drivers (``_235353_``, a ``sg13g2_nand3_1`` at a 0.642 ns
slew, given a ``sg13g2_buf_8``, and ``_235343_``, a ``sg13g2_nand2b_1``), and the stage's own setup was
-1.528 ns. The machine that ran it was lost during the second pass, with runs 58 to 61's build folders and
logs, so run 61 has no sign-off figure and the figures of runs 58 to 60 above are those read at the time.
Runs 58 to 61 ran neither DRC, LVS, equivalence nor IR drop.

The build of commit c7fae91 (release 1.4, runs/release.rst) ran the step in both passes from an empty
build folder on eight threads. Its first revision repeated run 58's closure lines and sign-off figures to
the digit, and every other sign-off check passed, DRC, LVS, equivalence and IR drop included. Its second
revision repeated run 61's first pass and then missed setup by 1.510 ns, with 17 endpoints of the
canceller's window at up to -0.676 ns behind the patch, where release 1.3 had 8 at up to -0.259 ns.
