Release 1.0 build
=================

Release 1.0 was built by ``make signoff`` in a fresh clone of the repository, with its build folder empty
at the start. The run rebuilt the first revision from synthesis to GDS, ran the closure ECO on it, built
the hand-off views, and laid out the second revision on that layout, then ran both sign-off
configurations and every own check of both revisions.

How the run went
----------------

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
--------------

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
---------------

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
----------------------

The base layout of the release was built from commit f9464b7 and its closure and everything after it
from 2a02162, whose difference lies only in the closure stage. No single invocation covered the whole
build. DRC did not check density and treated the SRAM macros as black boxes.
