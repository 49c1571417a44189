Late change on the routed layout
================================

The second revision adds CTRL bit 11 (``apriori_weight``), latched at an accepted start, and weights every
a-priori value by 3/4 toward zero at the canceller's read point while the latched bit is set. It is made
as a script on the first revision's final layout, so that macros, clock tree and power grid stay as they
are. ``make eco-layout`` applies ``eco/late_change.patch`` to a copy of the tree, synthesizes the patched
RTL with the flow's own settings (variant ``eco_synth``), and runs ``flow/scripts/eco_layout.tcl`` and
``flow/scripts/eco_finish.tcl`` on ``base/6_final.odb``. The result is the flow variant ``eco``, finished
by the stock report and GDS steps, and signed off with ``signoff/aegirine_eq_eco.toml`` from the patched
copy.

This record is of the trial on the routed layout of run 18.

How the patch is found
----------------------

Synthesis of the patched RTL maps the whole design again, and ABC gives a different netlist almost
everywhere (131,008 cells against 129,007, with different sizes and structures), so the two netlists
can't be compared cell by cell. The script simulates both synthesized netlists on 2,048 random patterns
of the register, macro and port values, with each cell's function read from Liberty, and compares every
register, macro and output input of the new netlist with the same input of the first revision.

Synthesis merges equal registers, and the one that stays differs between the two runs: eight
``u_trellis.u_branch_metric.branch`` bits carry other indices in each netlist. A register that only one
netlist has takes the name of a register of both with the same inputs, and the simulation is repeated
until no match is added. After that, exactly the expected inputs differ:

============================================  =====================================
register                                      inputs
============================================  =====================================
``u_trellis.u_canceller.window_values[0]``    D of 18 bits (entry of a forward step)
``u_trellis.u_canceller.window_values[5]``    D of 18 bits (entry of a backward step)
``u_regs.response_rdata[11]``                 D (CTRL read-back)
``u_regs.apriori_weight``                     new flop on ``u_regs.gclk``
``u_regs.apr_weight``                         new flop on ``u_regs.gclk``
``u_regs.u_apb.request_wdata[11]``            new flop on ``u_regs.u_apb.gclk``
============================================  =====================================

The cones of these inputs are copied from the new netlist into the layout as new cells (``eco_cell_*``)
and nets (``eco_net_*``). A net is taken from the layout in place of a copy where the first revision has a
net with the same cone of cells and leaves, or with the same RTL name and the same simulated value. The
old cones are then swept back from the disconnected inputs to the first net that still has a load.

The first trials took nets by their simulated value alone. Sign-off's equiv check then failed on 11
registers, then on ``u_regs.response_rdata[11]`` alone, because a decode of the 12-bit address is 1 on
too few patterns to tell two nets apart. Matching by cone shape made equiv pass. The script also
simulates each patched net against the new netlist and stops on any difference, which the failing
trials passed, so this screen is no proof.

Placement, clock and scan
-------------------------

Every cell of the first revision is LOCKED while ``detailed_placement`` places the new cells, and set
PLACED again after it. Each new cell starts at the register that it serves, and each new flop at the middle
of its module's registers. In the trial, the nets that new cells drive were then repaired
(``repair_design``, and ``repair_timing`` for setup and hold) with every other cell and net held by
dont_touch, and the repair's 25 cells were placed the same way.

Each new flop joins the nearest leaf of its own gated clock that has fewer than eight sinks, and is
stitched into the nearest scan chain of its clock, right after a flop whose chain successor does not
take that flop's output as data:

=====================================  ======================================  ======================  =====================================================
flop                                   clock leaf                              distance to its driver  scan position
=====================================  ======================================  ======================  =====================================================
``u_regs.apr_weight``                  ``clknet_2_1__leaf_u_regs.gclk``        32.2 um                 clk chain, after ``u_regs.response_rdata[14]``
``u_regs.apriori_weight``              ``clknet_2_0__leaf_u_regs.gclk``        61.6 um                 clk chain, after ``u_regs.response_rdata[14]``
``u_regs.u_apb.request_wdata[11]``     ``clknet_3_4__leaf_u_regs.u_apb.gclk``  21.4 um                 chain 8 (pclk), after ``u_regs.u_apb.request_wdata[6]``
=====================================  ======================================  ======================  =====================================================

Each of the three leaves now has eight sinks. The slew at the new clock pins was not measured on its own.

Routing
-------

The fill is removed and ``global_route -start_incremental`` is started before the edits. The wires of the
780 nets whose pins changed are destroyed, ``global_route -end_incremental`` routes them, and
``detailed_route`` runs on the whole layout, which ended with no violation. ``repair_antennas`` then
found 12 nets over the ratio and stopped with a segmentation fault. It names its diodes ``ANTENNA_0``
and up in every session, and the first revision's 217 diodes already hold those names. The antenna repair
therefore runs in a session of its own, with the old diodes renamed around it. One round inserted 19
diodes and left 3 nets. The trial ran one round (``MAX_REPAIR_ANTENNAS_ITER_DRT=1`` on the command line),
where the flow's setting is two. Since ``make eco-layout`` had stopped at the fault, the antenna session,
the final report and the GDS were run by hand with the commands of its recipe.

Results
-------

Sign-off of the trial (``signoff run signoff/aegirine_eq_eco.toml --only equiv,frozen,goals,structure,
placement,routing,antenna,slack,clocks,electrical,lvs,crossings,parasitics,constrained,grid``), against
run 18's own sign-off:

=============================================  ================  ==================
figure                                         run 18            second revision
=============================================  ================  ==================
equiv                                          pass              pass
LVS                                            pass              pass
cells added, removed, resized, moved           \-                511, 314, 0, 0
nets rerouted                                  \-                1,491
wire length                                    4,347 mm          4,482 mm
setup slack, slow corner                       -2.23 ns (391)    -8.27 ns (425)
setup slack, typical corner                    1.99 ns           -0.92 ns (24)
hold slack, slow corner                        -0.28 ns (29)     -0.27 ns (29)
slew misses, slow corner                       96                710
capacitance misses, slow corner                2                 64
fanout misses, slow corner                     0                 15
clock pins over the slew limit, typical        50                53
antenna nets                                   1                 3
routing, placement, crossings, structure       pass              pass
=============================================  ================  ==================

The patch is correct, but its timing is not. The copied cones hang on the first revision's nets at their
drivers, and the repair, which was held to nets that new cells drive, left those nets unbuffered:
``u_trellis.enter_group[1]`` now drives 477 fF and one decode net 40 loads. The slow corner's worst path
runs from ``u_trellis.enter_group[1]`` through the new lane select to
``u_trellis.u_canceller.window_values[0][12]``, and 38 endpoints miss setup at the slow corner that
passed on run 18 (window and word registers of the canceller, 11 ``candidate_held`` bits of the
compare-select). Hold at the fast corner has 7 new misses and 8 fewer.

The repair was therefore widened after this trial. It now works on every net whose pins the patch changed,
so that the first revision's nets that the patch loads are buffered too, and the drivers of those nets may
be resized. Resized cells are left unlocked in the second legalization. On the same start this gave 121
buffers and 41 resized cells, of which sign-off's frozen check counts 23 as moved. The flow's own setup
figure with placement parasitics went from -3.62 ns to -1.86 ns after repair, and equiv and frozen pass
on the placed patch. This version has not been routed or signed off yet.

The stage took 37 minutes to the routed layout (synthesis 2, patch and repair 2.5, detailed routing
about 30), 13 minutes for the antenna round and fill, and 5 for the final report and GDS, on 4 threads.

Not checked
-----------

The goal on ``bench_burst_cycles`` could not be judged, since the bench was left out of this run. The
detailed router rerouted 1,491 nets where 780 were touched, and the wire length grew by 3%, which was not
looked into. IR drop, power, DRC, gate simulation, the bench and the rtl check were not run.

The scan shift simulation passes on the second revision's netlist (``make check-scan
SCAN_NETLIST=build/flow/results/ihp-sg13g2/aegirine_eq/eco/6_final.v``). It traces the chains from the
netlist, so no length is kept elsewhere. Chain 4 now holds 613 flops, two more than the longest other
``clk`` chain, and chain 8 holds 53. The density of the room around the new cells was
measured only by a quick count of cell area in 40 um bins (18 of the 58 bins that hold new or kept cells
are over 60%, against 8 of 47 on run 18).

On run 20
---------

``make eco-layout ECO_LAYOUT_THREADS=4`` ran on the final layout of run 20 (the base variant), after the
widened repair. The patch was found and placed as on run 18, and the detailed routing of the patched
nets ended in 15 minutes:

.. code-block:: text

   ECO: 46 inputs of registers, macros and ports changed (100 s)
   ECO: 3 new registers: u_regs.apr_weight$_DFFE_PN0P_, u_regs.apriori_weight$_DFFE_PN0P_, u_regs.u_apb.request_wdata\[11\]$_DFFE_PP_ (102 s)
   ECO: 431 cells copied from the new netlist, 83 nets taken from the layout (109 s)
   ECO: 277 cells swept from the old cones (109 s)
   ECO: repair added 178 cells on the patch (150 s)
   ECO: 58 cells of the first revision resized, 58 moved (152 s)
   ECO: 609 new cells placed, worst 40 um bin around them at 90.5% cell area (154 s)
   ECO: detailed routing done (1056 s)

The antenna session then stopped in its first detailed routing, on a net of the clock trunk:

.. code-block:: text

   INSTTERM: (INST/CELL/TERM/NET) clock_tap_buffer_x3y1 sg13g2_buf_16 A clock_trunk_6
   [ERROR DRT-0206] checkConnectivity error.

The closure ECO on the same layout failed the same way (Run 20, Closure ECO on run 20): after a round of
antenna repair and detailed routing, trunk nets with the non-default rule of the clock tree were left
open. Both stages need to keep the trunk nets out of antenna repair and out of the router's work before
they are run again. The room beside the read point, at 90.5% in the worst bin around the new cells, is
also over the 60% that the plan keeps there. The second revision's layout was therefore not finished
and not signed off on run 20.
