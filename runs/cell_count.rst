Trellis size decision
=====================

The plan counts logic cells at the first synthesis with ``STATES = 8`` and
builds the 4-state variant when that count exceeds 40,000. The variant nearer
32,000 is kept.

Both engines were synthesized by the same script (Yosys ``read_slang -G
STATES=N``, ``synth``, ``abc -D 6700`` with the slow Liberty, hierarchy kept)
on the RTL of commit 8ab499b. The control units, wrappers and top add about
5,400 cells (the same script on commit cff8b41, engine as a black box).

==================  ==============  ==============
unit                ``STATES = 8``  ``STATES = 4``
==================  ==============  ==============
compare-select      18,656          12,709
correlator          13,017          13,040
branch metric       11,068          9,122
canceller           5,184           5,184
relative metric     1,950           1,950
soft output         1,221           1,176
engine control      1,545           1,572
engine, flattened   51,404          43,377
whole block         about 56,800    about 48,800
==================  ==============  ==============

With the flow's own synthesis settings (the platform's adder map and the
area script of ABC) the compare-select alone came to 39,025 cells with eight
states and 21,095 with four, so the gap is larger in the flow.

The 4-state variant is kept, since 48,800 is nearer 32,000 than 56,800. It is
still over the 40,000 threshold. The correlator, the branch-metric tables and
the canceller, which both variants share, take about 27,000 cells, and the
trellis states do not change them. The limits' planned size of 64,000 cells is
met by both.

Loop timing after a quick sizing at the slow corner, without placement
(compare-select synthesized alone, OpenROAD ``repair_design`` and
``repair_timing``): 6.34 ns of logic with eight states and 6.48 ns with four,
both inside the loop budget of 7.0 ns.

Bit error rate of the model's cases, decisions on the a-posteriori value, per
iteration (``make_cases.py`` output, first and last iteration):

==============  =================  =================
case            8 states           4 states
==============  =================  =================
workload        0.087 to 0.058     0.088 to 0.059
interference    0.201 to 0.146     0.214 to 0.155
saturated       0.243 to 0.233     0.277 to 0.274
low_snr         0.195 to 0.184     0.225 to 0.217
==============  =================  =================

The cost of the reduced trellis is small at the workload's signal-to-noise
ratio and larger in the saturated and low-SNR cases. Both variants stay in the
RTL under the parameter, and the engine's unit bench runs both against the
model (tb/unit/run_trellis_unit.sh with ``STATES=4`` and ``STATES=8``).

A known weakness of both variants, seen in the model: the clip of the
correlation and cross terms at 64 limits the metric resolution, so a burst
with three strong taps and no noise still gives about 2.4% bit errors in the
first iteration. A finer scale would need wider modulo path metrics.

Cells of the frozen RTL in the flow
-----------------------------------

Sign-off's size check on run 18 counts 62,757 logic cells in the flow's
synthesized netlist of the frozen RTL (121e604), buffers and ties aside, and
129,007 cells in all. The other 66,250 are buffers and ties, most of them
ABC's, which global placement removes before it starts. The routed netlist of
run 18 holds 88,688 cells, 25,593 of them buffers, ties and hold delay cells.

The requirements estimate about 32,000 cells. The logic count is about twice
that, for three reasons.

- The flow's synthesis settings (the platform's Kogge-Stone adder map and
  ABC's area script, ``ABC_AREA = 1``) gave the compare-select 21,095 cells
  where the script above gave 12,709. Which of the two settings makes the
  difference was not measured. An earlier version of this record said that
  the flow maps for delay. It does not: the area script holds no ``{D}``
  placeholder, so the delay target from ``ABC_CLOCK_PERIOD_IN_PS`` reaches
  no ABC command, and a target of 4,500 ps in place of 6,700 ps gave a
  byte-identical netlist (runs/loop_timing.rst, run 70).
- The changes that brought the loop from -3.02 to -2.05 ns at placement
  (runs/loop_timing.rst, runs A to E) added about 15,000 cells: 132 copies of
  the survivor registers, the registered candidates and winners, the pairwise
  relative distances and the W select in each group.
- The correlator, the branch-metric tables and the canceller take about
  27,000 cells whatever the number of states.

The locked planned size is 64,000 cells, and the size check passes against it.
