Closure ECO with the clock trunk routed anew
============================================

The closure ECO of run 20 met hold but left six clock trunk nets open, and the late change stopped in
antenna repair on the same nets (Run 20, Late change on run 20). Runs 22 to 25 are closure ECOs on run
20's final layout that mend this and take on the clock slew, port buffer, insertion and skew misses. Each was judged by
``signoff run`` with ``--only routing,antenna,slack,clocks,electrical`` on a copy of the design's
configuration that reads the run's variant.

Cause
-----

Every open trunk net carries the non-default rule of double width and spacing. In the flow, the trunk is
routed in the same session as every other net, and later rounds of the detailed router in that session
rip up and repair it without harm. In an ECO session the router reads the trunk's wires from the
database, and once it rips them up to make room it leaves pieces behind. The late change's session
stopped on its own connectivity check::

   Error: clock_trunk_6 1 pin not visited #guides = 61
   Error: checkConnectivity break, net clock_trunk_6
   [ERROR DRT-0206] checkConnectivity error.

The closure ECO's session passed that check, and sign-off found the opens.

Fix
---

The closure and late-change stages now take out the wiring of every net with a non-default rule together
with the nets that they reroute, and route them anew in their own session, as the flow does. Cells and
pins of the trunk stay as they are. The late change's antenna stage routes the trunk again in its first
round for the same reason.

Run 22, the trunk routed anew
-----------------------------

Sign-off found no open and no routing violation, and no antenna miss. Hold is met at every corner in both
modes, with 0.031 ns at the fast corner.

Run 23, clock leaves and port buffers (the release's closure stage)
--------------------------------------------------------------------

Run 23 adds two edits ahead of the repairs. Clock pins over 0.18 ns at the slow corner (about 130 ps at the
typical corner) had their leaf split, where most sinks sat near the leaf buffer and a few 250 to 300 um
away, or had the leaf buffer moved to its sinks, where all of them were far. The cause was leaf nets of
up to 190 fF that ran to registers placed far from their leaf buffer, for example a port register of
the extrinsic output queue 300 um from the rest of its leaf. Ports that met logic with no buffer got one.

The clock slew and port buffer items passed, but the far sinks' new buffer sat in series with the leaf
buffer and made them later::

   fail port_skew/func/slow_1p08V_125C/clk: 0.54267 ns (at most 0.5),
     u_interleave.u_ext_out.u_buffer.queue_tail[1]$_DFFE_PN0P_/CLK at 3.158, mean 2.616
   fail hold/func/fast_1p32V_m40C: -0.050538 ns (at least 0), u_scheduler.move_pending$_DFFE_PN0P_/Q to
     u_interleave.slot[1]$_DFFE_PP_/SCD; 2 of 10948 endpoints miss

Thirteen pins on about seven nets that design repair judged on their placement estimate were over the slew
limit once routed,
the worst an ``o21ai_1`` that drives 100 fF of detoured wire in 1.5 ns.

Run 24, leaf copies and slew buffers
------------------------------------

Run 24 gives far sinks a copy of their leaf buffer, fed from the leaf buffer's own input net, so that they
keep their number of stages. After the repairs, each net that still misses the slew limit on the
extracted wires gets a buffer beside its logic driver.

Clock slew and port skew now pass. One hold endpoint of run 23 is left, by 8 ps::

   fail hold/func/fast_1p32V_m40C: -0.007919 ns (at least 0), u_scheduler.move_pending$_DFFE_PN0P_/Q to
     u_interleave.slot[1]$_DFFE_PP_/SCD; 1 of 10948 endpoints miss
   fail slew/func/slow_1p08V_125C: 16 pins over; worst _243251_/A 1.394 ns (at most 1)

The ``o21ai_1`` net of run 23 is mended, but 16 pins are over on nets that the closure's own timer saw
within the limit. They are driven by a repair buffer (``fanout48282``) and by a hold delay cell whose net
gained four antenna diodes in the antenna rounds after routing, and no repair looks at slew after those
rounds. The hold endpoint's clock is a leaf whose buffer was moved, so its latency on the placement
estimate differed from the extracted one by more than the hold margin.

Run 25, balance chains shortened
--------------------------------

``make check-clocks`` on run 20 read 3.03 ns of insertion and 0.76 ns of skew at the slow corner, and the
closure ECOs so far did not change that. The late sinks sit behind the balance chains that the tree
stage added to early branches. It sized them on placement parasitics, and on the extracted wires some
of those branches arrive last, for example the extrinsic output queue behind five ``buf_8`` that add
0.91 ns. Run 25 takes buffers out of the middle of such chains at the start of the closure ECO, on
sign-off's parasitics::

   Closure ECO: clock sinks from 2.429 to 3.261 ns, register mean 2.750 ns; chains shortened above
     2.920 ns, down to 2.500 ns
   Closure ECO: chain of 11 from clock_balance45493 shortened by 4 buffers, 0.443 ns, its sinks from
     3.016 to 3.261 ns before
   Closure ECO: 17 balance chains shortened by 34 buffers

Insertion now meets its limit, and skew misses by 0.05 ns at the slow corner. Sign-off's clock checks
pass, one hold endpoint is short by 1 ps, and nine slew pins are over by up to 0.05 ns::

   fail hold/func/fast_1p32V_m40C: -0.000999 ns (at least 0), u_scheduler.move_burst[2]$_DFFE_PN0P_/Q to
     u_interleave.move_addr[7]$_DFFE_PP_/SCD; 1 of 10948 endpoints miss
   fail slew/func/slow_1p08V_125C: 9 pins over; worst _243251_/A 1.049 ns (at most 1)

Results
-------

===========================================  ==================  ==================  ==================  ==================  ==================
item (sign-off)                              run 20 (base)       run 22              run 23              run 24              run 25
===========================================  ==================  ==================  ==================  ==================  ==================
routing, opens                               pass                pass                pass                pass                pass
antenna                                      pass                pass                pass                pass                pass
setup, slow, func                            -1.99 ns            -1.99 ns            -1.99 ns            -1.99 ns            -1.99 ns
hold, worst corner                           -0.11 ns, 74 ends   met (+0.031 ns)     -0.05 ns, 2 ends    -0.008 ns, 1 end    -0.001 ns, 1 end
slew misses, slow                            50                  6                   13                  16                  9
ports without a buffer                       5                   3                   0                   0                   0
clock pins over 150 ps, typical              17 (230 ps)         17 (229 ps)         0                   0                   0
port registers off the mean, slow            0 (0.40 ns)         0                   1 (0.54 ns)         0                   0
insertion, slow (make check-clocks)          3.03 ns             2.97 ns             3.11 ns             2.99 ns             2.92 ns
skew, slow / typical (make check-clocks)     0.76 / 0.52 ns      0.70 / 0.51 ns      0.84 / 0.63 ns      0.73 / 0.56 ns      0.65 / 0.49 ns
===========================================  ==================  ==================  ==================  ==================  ==================

The clock figures are from ``make check-clocks`` on each run's 6_final.odb and 6_final.spef. Insertion
and skew miss at the slow corner on run 20 already (the latest sink at 3.03 ns, the earliest SRAM clock
pin at 2.27 ns). Rerouting the trunk in run 22 took 0.05 ns off both. The leaf edits of run 24 leave
them within 0.03 ns of run 22, and those of run 23 added 0.14 ns, which is why run 24 replaced them. The
chain trim of run 25 brings insertion within its limit and skew to 0.05 ns over it.

Run 22 ran 22 minutes on eight threads, runs 23 to 25 about 22 on six. Run 23 is the closure stage of
commit f9464b7, and run 25 that of commit 2a02162, which the release run uses.

Balance chains of two (run 28)
------------------------------

The release build's first revision missed the skew limit by 1 ps (0.601 ns at the slow corner). Its
latest register, ``u_trellis.u_soft_output.g_group[1].held[0]`` at 2.840 ns, sits behind two clock
gates and a balance chain of two buffers (``clock_balance45090``, ``clock_balance45372``) in front of the
unit gate ``u_gate_x3y1``. The chain trim took buffers only from the middle of chains of three or more,
so this chain was never shortened. The trim now takes the chain's middle first and then its last buffer,
and keeps the first, so that the leaf driver keeps its load. It counts chains of two.

Run 28 is the closure stage of commit 395a9a1 on the release build's base layout and sign-off
parasitics. It shortened the same 12 chains as the release build, and one more::

   Closure ECO: chain of 2 from clock_balance45090 shortened by 1 buffers, 0.110 ns, its sinks from
     2.795 to 3.104 ns before
   Closure ECO: 13 balance chains shortened by 30 buffers (71 s)
   Closure ECO: after repair slow: setup -1.866 ns, hold 0.085 ns
   Closure ECO: after repair fast: setup 1.282 ns, hold 0.051 ns

=========================================  ==========================  ==========================
figure (make check-clocks)                 release build               run 28
=========================================  ==========================  ==========================
insertion, slow                            2.840 ns                    2.745 ns
skew, slow / typical / fast                0.601 / 0.46 / 0.37 ns      0.506 / 0.402 / 0.328 ns
earliest leaf, slow                        2.239 ns (``u_smp_mem2``)   2.239 ns (``u_smp_mem2``)
register mean, slow                        2.511 ns                    2.509 ns
=========================================  ==========================  ==========================

The clock report passed at every corner in both modes. The latest register is still ``held[0]``, now
0.095 ns earlier. Run 28 was not signed off: its setup and hold figures are the closure stage's own, on
the base layout's sign-off parasitics with estimates for the wires that it changed. The release build
of commit 395a9a1 signs it off (runs/release.rst).

Nets near the slew limit (run 32)
---------------------------------

On the build of commit 395a9a1 one net, ``move_write_data[11]``, came out 11 ps over the slew limit at
sign-off, at three of its loads. The closure ECO buffered only the drivers of nets that its own view
already put over the limit. It now also buffers a logic driver whose net has a load over
CLOSURE_SLEW_NEAR (0.9 ns) at the slow corner, and it does so ahead of hold repair: a first try that
buffered after hold repair left 13 hold endpoints 0.053 ns short at the fast corner in its own view.

Run 32 is that closure stage on the release 1.0 build's base layout and sign-off parasitics, with
sign-off's parasitics, electrical, slack, routing and antenna checks after it::

   Closure ECO: net move_write_data[11] of sg13g2_sdfrbpq_2 u_interleave.write_value\[5\]$_DFFE_PP_
     given a sg13g2_buf_4 at its driver
   Closure ECO: 7 nets over the slew limit, 6 drivers buffered (191 s)
   Closure ECO: after repair fast: setup 1.282 ns, hold 0.051 ns
   PASS  electrical   19 of 19 items passed, 166 s
   OPEN  slack        38 of 39 items passed, 168 s
        fail setup/func/slow_1p08V_125C: -1.8707 ns (at least 0), ... 296 of 10955 endpoints miss

=========================================  ==========================  ==========================
figure                                     build of 395a9a1            run 32
=========================================  ==========================  ==========================
slew misses, slow                          3 (1.011 ns)                0
hold, worst corner                         +0.030 ns                   +0.030 ns
setup, slow, func                          -1.887 ns, 310 endpoints    -1.871 ns, 296 endpoints
=========================================  ==========================  ==========================

Routing and antennas passed. Run 32 was not a whole sign-off run: DRC, LVS, IR drop and the own checks were not run on it, and
the second revision was not laid out on it.

Late change on run 20 with the trunk routed anew
------------------------------------------------

``make eco-layout`` on run 20's base layout now finishes: 609 new cells, 23 cells of the first revision
moved (at most 400), routed with no open. Its antenna stage took 30 minutes on four threads, half of it
in the first round, which routes the trunk again. The first try of that stage stopped in its second
round::

   [ERROR DRT-1231] Pin ANTENNA_3/A does not have access point

The diodes of the first revision had been renamed between two runs of the detailed router in one
session. They are now renamed once, before any routing of the session, and get their names back after
the last.

Sign-off's layout checks on that second revision (routing, antenna, frozen, goals, equiv, slack, clocks
and electrical, run from the patched copy with the base layout as the [frozen] start) passed routing
(no open), equivalence with the resynthesized patched RTL and frozen, with sign-off's own count of 23
cells moved, 612 added, 271 removed and 58 resized. The goals item could not judge the figures that a
partial run leaves out. The rest failed::

   fail nets: 1 nets break an antenna rule: net42881 on Metal3 at u_interleave.u_apr_in.u_gate.u_gate/SCE
     (ratio 251.87, at most 200.00)
   fail slew/func/slow_1p08V_125C: 128 pins over; worst wire48315/A 2.454 ns (at most 1)
   fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_apr_mem1.rdata[4]$_DFF_P_/Q 313 fF
   fail port_buffers: 6 ports meet logic with no buffer or pad between: apb_pwdata[11], scan_in[1], ...
   fail setup/func/slow_1p08V_125C: -3.6765 ns (at least 0), u_trellis.enter_group[1]$_DFF_P_/Q to
     u_trellis.u_canceller.window_values[0][0]$_DFF_P_/D; 338 of 10961 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.10954 ns (at least 0), 74 of 10954 endpoints miss
   fail slew/func/typ_1p20V_25C: 223.04 ps (at most 150), ...queue_tail[1]$_DFFE_PN0P_/CLK; 24 of 4940
     pins over

Hold and clock slew are those of the base layout that it started from.

The worst path is the canceller's window path of the first revision (-1.96 ns) with 13 cells of the
patch's weighting in series, 4.9 ns of them, behind an ``nand3_1`` that now drives 119 fF to the room
beside the a-priori read register. The patch weights the value after the read register, in the
canceller's lane, so its logic adds to a path that already failed. Weighting the value ahead of the
read register would give the logic a cycle of its own with the same outputs.

Not run or not checked
----------------------

DRC, LVS, IR drop and the own checks other than the clock report were not run on runs 22 to 25 or on
this late-change layout. The late change here started from the base layout, not from a closure layout.
