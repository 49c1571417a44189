First routed layout
===================

Runs 15 to 18 took the frozen RTL (commit 121e604, recorded at the RTL freeze in the specification)
from synthesis to GDS on the fixed outline of 2472.48 x 1648.08 um, eight threads. Run 16 is the first
layout of the block with every net routed, and the first that went through a whole ``signoff run``.

Channels
--------

Runs 13 and 14 had stopped in global routing on 347 and 876 overflows in the channel of the a-priori pair,
which was 80 um wide. The specification's channel table asks for 117 um at the a-priori mouth and 129 um
at the extrinsic one, before the hold delay cells at the pins. The floorplan script now leaves 160 um and
170 um, about a third more than the estimate.

In run 15 (commit 9f73a8c) global routing with ten rounds left 108 overflows, all on Metal4 over
``u_ext_mem1``, where Metal4 has no capacity.

.. code-block:: text

   Metal4          515621         35627            6.91%             0 /  1 / 108
   Total          2453192        593878           24.21%             0 /  1 / 108
   violation type: Vertical congestion
           srcs: net:net38884
           comment: capacity:0 usage:1 overflow:1

Four nets made them. Each runs from a read register of ``u_ext_mem1`` at the east end of the extrinsic
channel to the output queue, which placement put above the macro beside the ``ext_*`` pins. Their only
legal path leaves the channel at its west mouth, about 1.5 mm round.

Run 16 (commit 1416c96) kept the placement and clock tree of run 15 and routed again with Metal2 and
Metal3 taken down to 35% and 50% of their tracks and Metal4 and Metal5 to 85%, and up to 50 rounds.
Long wires then moved up, and no overflow was left.

.. code-block:: text

   Metal2          253603        119142           46.98%             0 /  0 /  0
   Metal3          446736        225277           50.43%             0 /  0 /  0
   Metal4          624703         97107           15.54%             0 /  0 /  0
   Metal5          756340        159433           21.08%             0 /  0 /  0
   Total          2081382        600959           28.87%             0 /  0 /  0

Detailed routing ended with no violation in 16 minutes (9105 violations after the first pass, 3567 after
the second, 0 at the end). The stages from the clock tree to the GDS took 41 minutes.

========================  =============  =======
stage of run 16           elapsed        threads
========================  =============  =======
global placement          4 min 08 s     8
clock tree and repair     9 min 54 s     8
global routing, antennas  4 min 23 s     8
detailed routing          16 min 09 s    8
fill, GDS, report         3 min 37 s     8
========================  =============  =======

Sign-off of run 16
------------------

``signoff run signoff/aegirine_eq.toml`` ran on the database, GDS and netlists of run 16, with 8 jobs.
The lines below are the tool's own, shortened.

.. code-block:: text

   FAIL  slack        31 of 39 items passed
           fail hold/func/slow_1p08V_125C: -0.29097 ns (at least 0), u_trellis.u_soft_output.g_group[2].held[15]$_DFF_P_/Q to u_apr_mem1.u_macro/A_DIN[51]; 25 of 10915 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.23911 ns (at least 0), ...; 196 of 10915 endpoints miss, by 12.38 ns in all
           fail setup/func/slow_1p08V_125C: -6.5176 ns (at least 0), u_trellis.enter_group[0]$_DFF_P_/Q to u_trellis.u_canceller.window_values[0][0]$_SDFF_PN0_/D; 519 of 10922 endpoints miss, by 830.9 ns in all
           fail setup/func/typ_1p20V_25C: -0.142 ns (at least 0), ...; 1 of 10922 endpoints miss
   OPEN  electrical   0 of 19 items passed
           fail slew/func/slow_1p08V_125C: 662 pins over; worst u_loader.u_gate.u_gate/GATE 3.73 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 17 pins over; worst ...held[14]$_DFF_P_/Q 377.4 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_u_interleave.u_apr_in.u_buffer.g_entry[0].u_gate.gclk/X 16 (at most 8)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 349.21 ps (at most 150), u_ext_mem1.read_issued$_DFF_P_/CLK; 50 of 4937 pins over
   OPEN  antenna      0 of 1 items passed
           fail nets: 17 nets break an antenna rule: net41865 on Metal4 at u_trellis.decision_delay[0][5]$_DFF_P_/D (ratio 621.52, at most 200.00), ...
   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 3.9173 % (at most 2), 47 mV at clkbuf_4_15_0_u_interleave.move_clk (2290.8, 1088.13)
   OPEN  rtl          4 of 6 items passed
           fail registers: 937 of 5105 registers' next states differ from the RTL: u_trellis.info_symbol[3][2], ...
           fail macros: 4 of 2630 macro inputs differ from the RTL: u_fwd_mem1.u_macro/A_DIN[30], ...

These passed: lock, design, bench, coverage, mutants, gatesim (the bench on the synthesized and the
final netlist), size, equiv, crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, sdc, constrained, exceptions and goals. The whole run took 46 minutes with 8 jobs, 46 of
them in the DRC deck. Its verdict was SIGNOFF FAIL, since the pending list still held rows for checks
that now pass, and those rows are removed. The record check failed because runs/signoff.csv has no row
yet.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2775 s
           fail pending/*: nothing fails under the pending row aegirine_eq:drc: remove the row
           note: density was not checked
   figures: bench_burst_cycles=441 synth_cells=1.2901e+05 die_area_um2=4.0748e+06 core_area_um2=3.986e+06 cell_area_um2=1.1603e+06 wire_length_um=4.3443e+06 power_mw=102.32 period_ns=8.547 setup_slack_ns=-6.5176 hold_slack_ns=-0.29103 ...

The structure check failed only on 16 constant outputs and
28 unread inputs, which the register map and the streams leave unused by design. They are now listed
under ``[[allow]]`` with their reasons.

The setup miss of -6.52 ns is not the loop's. On the worst path a sg13g2_buf_1 drives 296 fF with a
1.87 ns slew and a nor2_1 drives 175 fF with 2.24 ns, 8.3 ns of the path in all. No repair had run on
the global routes (``SKIP_INCREMENTAL_REPAIR``), and the placement estimates had hidden these loads.
The same nets read 1.09 ns and 1.24 ns on the global-route estimate, about 0.6 of the extracted slews,
so repair at global routing with the stock margins would have missed most of them. The hold misses are
SRAM data inputs whose delay cells were sized on placement parasitics.

The project's own checks ran on the same layout:

========================================  ===================================================================
check                                     result on run 16
========================================  ===================================================================
make check-scan (6_final.v)               pass, eight chains of 610 to 611 flops on clk and 52 on pclk, 53 s
make check-four-state (6_final.v)         pass, 3778 output samples equal for both start values
make check-idle-power (6_final.spef)      pass, idle 4.05 mW against 79.61 mW of standard-cell power at the
                                          workload, 5.1%
make check-clocks (6_final.spef)          FAIL, slow corner: insertion 3.81 ns, skew 0.95 ns over 4885
                                          registers, 36 clock gates and 12 SRAM clock pins, SRAM pins from
                                          0.24 ns early to 0.13 ns late; typical: skew 0.62 ns; fast: pass
========================================  ===================================================================

``make views`` wrote the hand-off views of run 16 in 4 min 10 s: the GDS, the LEF abstract, the netlist,
Liberty and SPEF at the slow, typical and fast corners (one session each) and the SDC of each mode. Their
contents carry the misses above, and no view was read back by a chip-level flow.

Changes for run 18
------------------

- Design repair, hold repair and setup repair on the global routes, with slew and capacitance aimed
  40% below their limits there (``global_route_setup.tcl``). Setup repair is bounded to five passes
  over the worst tenth of the endpoints, as after the tree.
- Up to two rounds of antenna repair after detailed routing.

Run 17 was the first of these, with the stock margins. Its design repair found only 52 slew violations,
and it was stopped.

Run 18
------

Run 18 (commit 1f43c3d) continued the clock tree of run 15 with these changes. Design repair on the global
routes fixed 501 slew and 26 capacitance violations (245 cells resized, 364 buffers), bounded setup repair
took the estimated worst slack to -1.88 ns, and hold repair added 44 buffers. Detailed routing ended with
no violation, and the two rounds of antenna repair after it left one net. Global routing with its repair
took 20 min and detailed routing with the antenna rounds 32 min.

``signoff run`` ran on run 18 without the DRC deck and without the checks of the RTL alone (bench,
coverage, mutants), which run 16 had passed on the same RTL, so its verdict is partial.

.. code-block:: text

   OPEN  slack        32 of 39 items passed
           fail setup/func/slow_1p08V_125C: -2.2264 ns (at least 0), apr_select[0][1]$_DFF_P_/Q to u_trellis.u_canceller.window_values[0][16]$_SDFF_PN0_/D; 391 of 10922 endpoints miss, by 400.7 ns in all
           fail hold/func/slow_1p08V_125C: -0.28187 ns (at least 0), u_trellis.u_soft_output.g_group[2].held[15]$_DFF_P_/Q to u_apr_mem1.u_macro/A_DIN[51]; 29 of 10915 endpoints miss
           fail hold/func/fast_1p32V_m40C: -0.23692 ns (at least 0), ...; 185 of 10915 endpoints miss
   OPEN  electrical   6 of 19 items passed
           fail slew/func/slow_1p08V_125C: 96 pins over; worst place36302/A 1.277 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_apr_mem0.u_macro/A_DOUT[18] 77.1 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 6 pins over; worst clkbuf_0_u_interleave.u_apr_in.u_buffer.g_entry[0].u_gate.gclk/X 16 (at most 8)
   OPEN  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: clknet_2_2_1_clk_regs on Metal2 at u_core_reset_sync.chain[1]$_DFF_PN0_/CLK (ratio 212.36, at most 200.00)
   OPEN  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 313.67 ps (at most 150), u_interleave.word[33]$_DFFE_PP_/CLK; 50 of 4937 pins over

=========================================  =============  =============
figure, slow corner unless stated          run 16         run 18
=========================================  =============  =============
setup WNS                                  -6.52 ns       -2.23 ns
setup TNS                                  -830.9 ns      -400.7 ns
setup, typical corner                      -0.14 ns       met
hold WNS, slow / fast                      -0.29 / -0.24  -0.28 / -0.24
slew, capacitance, fanout misses           662, 17, 6     96, 2, 6
nets over the antenna ratio                17             1
static IR drop on VDD                      3.92%          3.85%
clock pins over the slew limit, typical    50             50
insertion, skew (make check-clocks)        3.81, 0.95 ns  3.82, 0.96 ns
standard-cell area                         1.160 mm2      1.171 mm2
=========================================  =============  =============

These passed on run 18: size, placement, structure, grid, crossings, equiv, parasitics, corners, macros,
constrained, exceptions, sdc, gatesim, power, routing and LVS. The rtl check gives the same 937
registers as on run 16. The own checks on run 18 gave: scan shift pass, four-state pass, idle power
5.0% of full load, and the clock report the figures in the table.

The worst setup path of run 18 is not the add-compare-select loop. It starts at the a-priori bank select
at the top level and crosses the die to the canceller's window registers through five sg13g2_buf_1 and
seven gates of 0.4 to 0.9 ns each, and its capture clock comes from the trellis unit gate 0.8 ns
earlier than its launch clock. The bounded setup repair spent its passes on the loop and did not reach it.
The hold misses remain at SRAM data inputs, where the repair on the global-route estimate saw them met.
The fanout misses are clock buffers that the tree builder gave 16 loads behind the a-priori intake's
clock gates.

Not changed: the clock tree (the insertion delay and the clock slew stay open), the power grid (the
IR drop stays open) and the RTL.
