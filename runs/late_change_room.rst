Room for the late change
========================

The late change adds a few cells and one flop beside the canceller's a-priori read registers (``word``
and ``window_values`` in ``u_trellis.u_canceller``) and the register file (``u_regs``). Placement must
leave the 40 um bins that hold those cells below 60% cell area. The floorplan check measures it on the
legalized placement.

The first legalized placement, at a placement density of 0.62, had 76.2% in the worst of those bins. Three
ways of making room locally were tried on the same floorplan:

- Partial blockages at 50%, then 35%, over the places where a quick placement put the three groups. The
  groups moved out of the blockages in the full placement and the worst bin stayed at 71%.
- Instance padding of four sites during detailed placement. The worst bin stayed at 76.2%.
- An exclusive region for each group at three times its cell area. Global placement counted every fixed
  instance of the die against each region and diverged (``GPL-0304``).

A lower placement density for the whole design holds the bins down only part of the way. Timing-driven
placement raises its own target after each of its repairs (0.50 became 0.577), and the register file sits
in the narrow gap between the forward-metric and a-priori macros where the APB pins are, so the full flow
stayed above 60% down to a density of 0.40, with a slower loop.

The flow now places at 0.60 and clears the room before legalization (``eco_room.tcl``). Other cells are
moved out of the bins that hold the kept cells and out of their neighbours, to the nearest bin within
240 um that stays under 45%, larger cells first. Kept cells that crowd a bin alone move to a neighbouring
bin. The detailed placement improver is skipped, since it packed the cleared bins back to 80%.

=========================  ===========================  ==============================
placement density          run                          worst bin at the late change
=========================  ===========================  ==============================
0.62                       full flow                    76.2%
0.50                       quick placement              57.5%
0.42                       quick placement              50.1%
0.50                       full flow                    67.7%
0.44                       full flow                    62.1%
0.40                       full flow                    61.6%
0.60                       full flow                    80.2%
0.60, room cleared         full flow, eight states      54.8% (541 cells moved)
0.60, room cleared         full flow, four states       58.1% (523 cells moved)
=========================  ===========================  ==============================

The margin under 60% is small.

After the clock tree
--------------------

The room does not survive the clock tree. On the build of commit 023485e (release 1.1) the bins that
hold the kept cells were measured at each stage by an OpenROAD session that sums the cell area of each
40 um bin as the floorplan check does, with filler and decap cells left out:

==========================  ===============  ============================  ==============================
layout                      register file    a-priori word (``word``)      symbol window (``window_values``)
==========================  ===============  ============================  ==============================
placement (``3_place``)     57.4%            50.6%                         57.5%
clock tree (``4_cts``)      75.3%            68.2%                         83.0%
first revision, final       75.8%            68.6%                         83.8%
second revision, final      80.9%            73.0%                         83.7%
==========================  ===============  ============================  ==============================

In the worst bin, which holds symbol-window registers, the clock tree put nine ``sg13g2_buf_16`` cells of
45 um2 each (seven of the subtree of ``u_trellis.u_canceller.u_window_gate``, whose registers fill the
room, and two of other subtrees) and a clock gate with its driver, about 460 um2 or 29 points of the bin.
The tree builder places each buffer at the centre of its sinks and legalization ignores the room, so the
cleared bins fill again. The change itself still fits: the second revision moves 18 existing cells of
the 400 allowed. The plan's local density below 60% around the read point is not met on the final layout,
and the item stays open.

Two fixes were tried at the tree stage (runs 46 and 47), each from the placement of the build of commit
023485e and with six threads, and judged on the tree stage's database with placement parasitics:

- Run 46 moved the tree's buffers out of the room right after the tree was built and before the branches
  were balanced (``eco_room.tcl`` once more, for buffers that drive a clock net, at most 120 um away and
  into bins below 70%, each at the side of its new bin nearest its old place). It moved 91 buffers. Two
  earlier settings of the same trial were stopped at the balance: bins below 45% left 28 buffers to move
  and the worst room bin at 81.1%, and a fixed point in each new bin gave a latest register at 3.057 ns. The
  room held, but the window gate's subtree, five buffer levels deep, got longer wires at each level. Its
  registers became the latest of the core clock, and balancing takes every branch to the latest register::

     Clock tree: balancing the core clock to its latest register at 2.889 ns    (2.710 ns before)
     Clock tree: 1478 balance buffers, latest register at 3.009 ns              (1,126 and 2.822 ns before)

- Run 47 cleared the room at placement to 35% in place of 50%, to leave space for the tree. The placement
  moved 1,103 cells in place of 414 and could not clear every bin, since the bins around were full. The
  tree's balance was unchanged, but the loop lost 0.4 ns.

====================================  ================  ================  ================
tree stage (4_cts), placement RC      build of 023485e  run 46            run 47
====================================  ================  ================  ================
worst room bin: register file         75.3%             59.1%             65.3%
worst room bin: ``word``              68.2%             61.0%             56.0%
worst room bin: ``window_values``     83.0%             60.7%             67.7%
clock latency, min to max             2.28 to 2.92 ns   2.46 to 3.13 ns   2.27 to 2.92 ns
setup, hold (worst slack)             -1.64, +0.02 ns   -1.41, -0.01 ns   -2.05, -0.04 ns
====================================  ================  ================  ================

Run 46 would leave about 40 ps of the 3.0 ns insertion limit, judged by the 0.17 ns by which the
build's extracted insertion (2.751 ns) lay under its estimate at this stage, and run 47 costs the loop.
Neither was adopted, and neither went past the tree stage.
