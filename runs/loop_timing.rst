Loop timing at placement
========================

The add-compare-select loop of the four-state engine must close at 117 MHz at the slow corner. This
record follows it from the first placed run to the committed RTL. Every figure is from the project flow
(``flow/config.mk``) run from synthesis to global placement, and in three cases on to detailed placement,
with the timing read by the placed-design check (``flow/scripts/ci_place_check.tcl``) in the func mode.
Clocks are ideal, parasitics are the placement estimates, and no setup repair has run, so the figures
show the RTL and the placement's own repair_design buffers.

The loop has 7.0 ns for its logic. The period of 8.547 ns loses 0.26 ns of uncertainty and 0.37 ns of
scan-flop setup, so a register-to-register path must arrive by about 7.91 ns.

Worst path before
-----------------

On the first placed run the loop missed by 3.02 ns. The tool reported this path:

.. code-block:: text

   Startpoint: u_trellis.u_compare_select.g_four_state.previous_symbol[0][2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_trellis.u_compare_select.metric[45]$_DFF_PN0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                      0.000    0.000    0.000   clock clk (rise edge)
                               0.000    0.000   clock network delay (ideal)
                      0.000    0.000    0.000 ^ u_trellis.u_compare_select.g_four_state.previous_symbol[0][2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3    0.023    0.166    0.400    0.400 ^ u_trellis.u_compare_select.g_four_state.previous_symbol[0][2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        2    0.161    0.061    0.192    0.592 ^ place40234/X (sg13g2_buf_16)
        8    0.095    0.098    0.367    0.959 ^ place40233/X (sg13g2_buf_8)
        6    0.128    0.412    0.425    1.385 ^ place40225/X (sg13g2_buf_2)
        8    0.107    0.346    0.519    1.903 ^ place40223/X (sg13g2_buf_2)
        7    0.042    0.275    0.439    2.342 ^ place40221/X (sg13g2_buf_1)
        8    0.045    0.290    0.392    2.734 ^ place40220/X (sg13g2_buf_1)
        7    0.027    0.178    0.316    3.050 ^ place40218/X (sg13g2_buf_1)
        6    0.024    0.160    0.263    3.313 ^ place40217/X (sg13g2_buf_1)
        1    0.004    0.071    0.133    3.446 v _159531_/Y (sg13g2_nand2b_1)
        1    0.006    0.099    0.095    3.541 ^ _159533_/Y (sg13g2_nand3_1)
        1    0.007    0.176    0.191    3.732 v _159535_/Y (sg13g2_nand3_1)
        1    0.004    0.124    0.124    3.856 ^ _159537_/Y (sg13g2_nand3_1)
        1    0.007    0.098    0.134    3.990 v _159583_/Y (sg13g2_nand2_1)
        2    0.062    0.201    0.205    4.195 ^ _159585_/Y (sg13g2_inv_2)
        2    0.007    0.079    0.150    4.345 v _173320_/Y (sg13g2_nor2_1)
        3    0.017    0.244    0.245    4.589 ^ _186885_/Y (sg13g2_nor2_1)
        2    0.006    0.058    0.197    4.786 ^ place33561/X (sg13g2_buf_1)
        2    0.007    0.129    0.162    4.948 v _186890_/Y (sg13g2_nand3_1)
        1    0.006    0.072    0.110    5.058 ^ _186892_/Y (sg13g2_nand2_1)
        1    0.019    0.289    0.278    5.336 ^ _186894_/Y (sg13g2_xnor2_1)
        2    0.025    0.052    0.226    5.562 ^ place29882/X (sg13g2_buf_8)
        2    0.009    0.151    0.214    5.776 ^ _187149_/X (sg13g2_xor2_1)
        1    0.004    0.114    0.114    5.890 v _187151_/Y (sg13g2_nand2_2)
        1    0.015    0.264    0.163    6.053 ^ _187152_/Y (sg13g2_o21ai_1)
        2    0.058    0.071    0.234    6.287 ^ place27467/X (sg13g2_buf_8)
        1    0.006    0.052    0.154    6.441 ^ place27466/X (sg13g2_buf_1)
        1    0.034    0.469    0.450    6.891 ^ _187248_/X (sg13g2_xor2_1)
        2    0.092    0.099    0.312    7.203 ^ place27320/X (sg13g2_buf_8)
        3    0.017    0.049    0.124    7.327 v _187250_/Y (sg13g2_inv_4)
        7    0.037    0.113    0.194    7.521 v place27201/X (sg13g2_buf_2)
        1    0.004    0.113    0.176    7.696 ^ _190836_/Y (sg13g2_o21ai_1)
        1    0.010    0.133    0.155    7.851 v _190838_/Y (sg13g2_o21ai_1)
        1    0.005    0.107    0.162    8.013 ^ _190847_/Y (sg13g2_a21oi_1)
        1    0.008    0.105    0.149    8.162 v _190851_/Y (sg13g2_o21ai_1)
        2    0.015    0.178    0.261    8.422 v _190853_/Y (sg13g2_xnor2_1)
        4    0.031    0.099    0.245    8.667 v place26637/X (sg13g2_buf_2)
        1    0.003    0.091    0.093    8.760 ^ _190856_/Y (sg13g2_nor2_2)
        1    0.008    0.131    0.112    8.872 v _190959_/Y (sg13g2_nor4_1)
        1    0.013    0.075    0.113    8.984 ^ _190961_/Y (sg13g2_nand2_2)
        2    0.034    0.047    0.142    9.126 ^ place26133/X (sg13g2_buf_8)
        1    0.009    0.034    0.058    9.184 v _190963_/Y (sg13g2_inv_2)
        7    0.051    0.053    0.135    9.319 v place26047/X (sg13g2_buf_8)
        1    0.003    0.048    0.062    9.381 ^ _191964_/Y (sg13g2_nand2_1)
        1    0.010    0.133    0.126    9.507 v _191965_/Y (sg13g2_o21ai_1)
        1    0.004    0.105    0.132    9.639 ^ _191967_/Y (sg13g2_nor3_2)
        1    0.055    1.016    0.874   10.512 v _191984_/Y (sg13g2_nand4_1)
        1    0.027    0.092    0.418   10.930 v place25779/X (sg13g2_buf_4)
                      0.092    0.005   10.935 v u_trellis.u_compare_select.metric[45]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                       10.935   data arrival time

                      0.000    8.547    8.547   clock clk (rise edge)
                               0.000    8.547   clock network delay (ideal)
                              -0.260    8.287   clock uncertainty
                               0.000    8.287   clock reconvergence pessimism
                                        8.287 ^ u_trellis.u_compare_select.metric[45]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                              -0.373    7.914   library setup time
                                        7.914   data required time
   ---------------------------------------------------------------------------------
                                        7.914   data required time
                                      -10.935   data arrival time
   ---------------------------------------------------------------------------------
                                       -3.021   slack (VIOLATED)

Diagnosis
---------

The path has four parts.

- The survivor symbol register pi (``previous_symbol``) drove the W and Q selects of every branch of the
  array. Placement built a buffer tree eight levels deep on it, and the first select gate was reached
  at 3.31 ns.
- The select took 0.9 ns, and the carry-save sum of the four terms with the 12-bit sum 2.7 ns.
- The pairwise compare and the one-hot pick of the winner took 2.1 ns with the buffers between them.
- The AND-OR select of the winning metric ended in a nand4_1 that drove the long net to the metric
  register, 1.3 ns with the buffer behind it.

The paths that end at the sigma and pi registers had the same parts and were 0.9 ns behind.

Changes
-------

Four changes were kept. Each keeps every output of the engine in every cycle.

======================================  ==================================================================
change                                  effect on the loop
======================================  ==================================================================
copies of sigma and pi                  One register set for each group of selects (the cross-term
                                        rotation in four slices, W in each group, the branch selects in
                                        each group, the metric select). The copies carry the keep
                                        attribute, and the synthesized netlist holds all 132 of them.
register the candidates and winners     The 32 candidates and the one-hot winners of M[v] and M[v + 4]
                                        are registered in place of the selected metrics. The metric
                                        select runs at the start of the next step, beside the sigma and
                                        pi selects, and the end of the step has no wide select and no
                                        long net left.
relative distances from differences     The relative-metric unit, which now reads the metrics through
                                        that select, subtracts every pair of metrics beside its compares
                                        and selects the limited distance of the best state, in place of
                                        subtracting after the best-state select.
W in each group                         Each group selects W(sigma, pi) from its own copies, so that the
                                        selected terms do not cross the array.
======================================  ==================================================================

Results
-------

Cells are those of the flow's synthesis. Cell area is the standard-cell area at the start of global
placement, scan flops included. The gp columns are read after global placement and the dp columns after
detailed placement.

===  ========================================  ==========  ===========  ==========  ===========  =======  =========
run  RTL                                       WNS, gp     TNS, gp      WNS, dp     TNS, dp      cells    area
===  ========================================  ==========  ===========  ==========  ===========  =======  =========
A    committed before (075ea8c)                -3.02 ns    -298.8 ns    -2.98 ns    -322.6 ns    113,822  0.901 mm2
B    A with copies of sigma and pi [1]         -3.28 ns    -487.3 ns    \-          \-           116,408  0.916 mm2
C    B with candidates and winners registered  -2.89 ns    -427.3 ns    -2.87 ns    -426.2 ns    118,031  0.942 mm2
D    C with the relative distances (c0f9cac)   -2.36 ns    -332.7 ns    \-          \-           125,110  0.983 mm2
E    D with W in each group (121e604)          -2.05 ns    -358.6 ns    -2.04 ns    -388.5 ns    129,019  1.010 mm2
F    E with two units kept as modules [2]      -2.99 ns    -446.8 ns    \-          \-           121,210  1.105 mm2
G    E with W copies in three bit slices       -4.83 ns    -1171.5 ns   \-          \-           165,830  1.211 mm2
H    E with one-hot W selects [3]              -2.86 ns    -743.2 ns    \-          \-           129,485  1.023 mm2
I    E with the sums' prefix levels kept [4]   -2.30 ns    -288.2 ns    \-          \-           138,380  1.031 mm2
===  ========================================  ==========  ===========  ==========  ===========  =======  =========

[1] First run with all copies in the netlist. An earlier attempt held the copies in unpacked arrays,
which synthesis turns into memories that lose the keep attribute, and the copies were merged back into
the 16 registers of the original. It was stopped during global placement.

[2] The compare-select array and the relative-metric unit carry the keep_hierarchy attribute.

[3] Each group holds a one-hot register of 8 sigma + pi for each state in place of its pi copies.

[4] The 32 candidate sums of the four-state array build their carries in four prefix levels, and each
level's generate and propagate nets carry the keep attribute. This trial RTL was run after the RTL
freeze and is not committed.

The loop RTL of runs C and D is the same, so the 0.5 ns between them is the spread of timing-driven
placement and not an effect of the relative-metric change. Differences below about 0.5 ns between two
runs are within that spread.

Runs F, G and H were tried and dropped. With the compare-select array and the relative-metric unit kept
as their own modules (F), ABC mapped each module alone and still built its sums as carry chains, and
the loop got worse. Copies of sigma and pi for each three-bit slice of W (G) let synthesis build
36,000 more cells. The one-hot W selects of run H removed the buffer tree at the start of the step but
put 256 registers behind the end of it, and the loop got worse.

Run I is not better than run E in the worst slack, so run E stays the reference for the loop.

Detailed placement (dp) with its repair_design changed the loop by less than 0.05 ns in runs A, C
and E.

Survivor select after the sums
------------------------------

Moving the pi select behind the sums was estimated on the database of run E and not built. Each
candidate would form its sum for all eight values of pi and select the finished sum with the registered
pi. The 32 candidates then need 256 four-term sums in place of 32, which is 224 more pairs of
carry-save rows and 224 more 12-bit adders, about 200 cells each, plus a 12-bit 8:1 select for each
candidate. That is about 45,000 cells (35%) more, more than the 36,000 of run G.

The gain is bounded by the other inputs of the sums, which arrive almost as late as pi. The slack of
run E at the candidate registers, which hold the finished sums, is shown below for each start point:

==========================================  ====================
start point                                 slack at the sums
==========================================  ====================
pi copies of the W selects                  0.10 ns
sigma copies of the branch and W selects    0.54 ns
held winners                                0.54 ns
held candidates                             0.57 ns
pi copies of the cross-term rotation        0.89 ns
==========================================  ====================

With pi taken out of the front, the sums would end at most 0.44 ns earlier, and the select after them
adds two to three gate levels on every path. The sigma copies reach their first select gate at 3.21 ns,
later than the pi copies at 2.50 ns, so a partial form that keeps sigma in front of the sums gains
nothing. Taking sigma out as well doubles the sums again. Precomputing the pi-dependent term
W(sigma, k) - Q_02[(t - k) mod 8] for every candidate, every k and both values of sigma takes 512
subtractions in the loop or 5,120 flops in the table stage. None of these forms fits.

Prefix levels kept
------------------

On the held-candidate path of run E the 12-bit sum after the carry-save rows takes 13 gates and
3.0 ns, a carry chain. In run I each level of the prefix network of the 32 candidate sums is kept as
its own net, so that the area mapping cannot fold the levels together. The latest sum ends 0.43 ns
earlier than in run E (worst slack at the candidate registers 0.52 ns against 0.10 ns), and the total
negative slack falls by 70 ns. The worst path got 0.25 ns worse,
which is within the spread of placement. On it the last gate of a sum, an xnor2_1, drives the compares
of its group across 0.125 pF with a slew of 1.6 ns (1.24 ns), and a buffer behind it takes 0.56 ns.
No repair has resized this gate at global placement. The change costs 9,400 cells and 0.02 mm2.

Worst path after
----------------

On run E the worst path still starts at a copy of pi and ends at one:

.. code-block:: text

   Startpoint: u_trellis.u_compare_select.g_four_state.previous_survivor[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_trellis.u_compare_select.g_four_state.previous_survivor[38]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max

   Fanout      Cap     Slew    Delay     Time   Description
   ---------------------------------------------------------------------------------
                      0.000    0.000    0.000   clock clk (rise edge)
                               0.000    0.000   clock network delay (ideal)
                      0.000    0.000    0.000 ^ u_trellis.u_compare_select.g_four_state.previous_survivor[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        3    0.066    0.427    0.593    0.593 ^ u_trellis.u_compare_select.g_four_state.previous_survivor[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        5    0.146    0.073    0.283    0.877 ^ place44768/X (sg13g2_buf_16)
        8    0.034    0.081    0.348    1.225 ^ place44763/X (sg13g2_buf_4)
        2    0.043    0.282    0.308    1.533 ^ place44759/X (sg13g2_buf_1)
        8    0.040    0.143    0.309    1.843 ^ place44758/X (sg13g2_buf_2)
        4    0.037    0.241    0.311    2.153 ^ place44757/X (sg13g2_buf_1)
        8    0.037    0.245    0.346    2.500 ^ place44756/X (sg13g2_buf_1)
        1    0.004    0.114    0.180    2.679 v _199602_/Y (sg13g2_a21oi_1)
        1    0.004    0.135    0.094    2.773 ^ _199603_/Y (sg13g2_o21ai_1)
        1    0.010    0.196    0.230    3.004 v _199605_/Y (sg13g2_nand3_1)
        1    0.006    0.084    0.132    3.135 ^ _199607_/Y (sg13g2_nand2_1)
        1    0.037    0.204    0.215    3.351 v _199609_/Y (sg13g2_nand2_2)
        2    0.074    0.050    0.211    3.562 v place39301/X (sg13g2_buf_16)
        1    0.007    0.040    0.087    3.649 ^ _199611_/Y (sg13g2_inv_2)
        2    0.007    0.076    0.049    3.698 v _199612_/Y (sg13g2_nor2_2)
        1    0.009    0.148    0.170    3.868 ^ _201660_/Y (sg13g2_nor2_1)
        3    0.040    0.054    0.180    4.048 ^ place36945/X (sg13g2_buf_8)
        2    0.006    0.055    0.134    4.182 ^ place36944/X (sg13g2_buf_1)
        2    0.020    0.296    0.297    4.479 v _203679_/Y (sg13g2_nand3_1)
        1    0.006    0.107    0.167    4.646 ^ _203681_/Y (sg13g2_nand2_1)
        2    0.013    0.214    0.229    4.875 ^ _203683_/Y (sg13g2_xnor2_1)
        2    0.006    0.120    0.185    5.060 v _203685_/X (sg13g2_xor2_1)
        1    0.010    0.074    0.251    5.311 v _203689_/X (sg13g2_a21o_1)
        2    0.049    0.052    0.154    5.465 v place31397/X (sg13g2_buf_8)
        1    0.004    0.060    0.077    5.541 ^ _203726_/Y (sg13g2_nand2_1)
        2    0.045    0.424    0.377    5.919 v _203730_/Y (sg13g2_nand2_1)
        2    0.022    0.345    0.459    6.378 ^ _203785_/X (sg13g2_xor2_1)
        4    0.016    0.164    0.235    6.613 v _205196_/Y (sg13g2_inv_1)
        3    0.016    0.096    0.214    6.827 v place30680/X (sg13g2_buf_1)
        4    0.022    0.038    0.153    6.980 v place30679/X (sg13g2_buf_8)
        1    0.004    0.088    0.103    7.083 ^ _206273_/Y (sg13g2_a21oi_2)
        1    0.008    0.065    0.095    7.178 v _206275_/Y (sg13g2_nor2_1)
        1    0.004    0.046    0.053    7.231 ^ _206279_/Y (sg13g2_nand2_2)
        1    0.010    0.111    0.124    7.355 v _206288_/Y (sg13g2_nand2_1)
        1    0.007    0.053    0.078    7.433 ^ _206292_/Y (sg13g2_nand2_2)
        1    0.019    0.287    0.293    7.725 v _206296_/Y (sg13g2_nand3b_1)
        2    0.019    0.056    0.241    7.966 v place29714/X (sg13g2_buf_4)
        1    0.004    0.055    0.051    8.017 ^ _206300_/Y (sg13g2_nand2_2)
        2    0.010    0.112    0.139    8.156 v _206302_/Y (sg13g2_nand2b_1)
        2    0.021    0.174    0.181    8.337 ^ _206306_/Y (sg13g2_nand2_1)
        1    0.004    0.087    0.130    8.467 v _206311_/Y (sg13g2_a21oi_2)
        1    0.005    0.068    0.100    8.567 ^ _206312_/Y (sg13g2_nand3_1)
        2    0.012    0.046    0.159    8.726 ^ place29137/X (sg13g2_buf_4)
        1    0.005    0.083    0.093    8.819 v _234159_/Y (sg13g2_a21oi_2)
        1    0.007    0.077    0.101    8.920 ^ _234161_/Y (sg13g2_nor2_2)
        1    0.047    0.241    0.243    9.163 v _234216_/Y (sg13g2_nand2_2)
        1    0.009    0.082    0.128    9.291 ^ _234218_/Y (sg13g2_nand2_2)
        1    0.009    0.080    0.100    9.391 v _234223_/Y (sg13g2_nand2_2)
        2    0.099    0.080    0.168    9.558 v place28974/X (sg13g2_buf_8)
        5    0.165    0.051    0.226    9.785 v place28973/X (sg13g2_buf_16)
                      0.243    0.124    9.909 v u_trellis.u_compare_select.g_four_state.previous_survivor[38]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                        9.909   data arrival time

                      0.000    8.547    8.547   clock clk (rise edge)
                               0.000    8.547   clock network delay (ideal)
                              -0.260    8.287   clock uncertainty
                               0.000    8.287   clock reconvergence pessimism
                                        8.287 ^ u_trellis.u_compare_select.g_four_state.previous_survivor[38]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.424    7.863   library setup time
                                        7.863   data required time
   ---------------------------------------------------------------------------------
                                        7.863   data required time
                                       -9.909   data arrival time
   ---------------------------------------------------------------------------------
                                       -2.046   slack (VIOLATED)

A copy of pi still reaches its selects through six buffers (2.50 ns). The W select, the carry-save sum
and the 12-bit sum follow up to 6.38 ns. The compare then takes eleven gates and three buffers up to
8.57 ns, where run A took eight gates. The pick of the winner, the encoding of
pi, its load multiplexer and the net to the copies take the last 1.34 ns.

Open
----

The loop is 2.05 ns short of its 7.91 ns at global placement, and the target of -0.43 ns is not met.
The worst start points after run E are these:

==========================================  ===========
start point                                 worst slack
==========================================  ===========
pi copies of the W selects                  -2.05 ns
held candidates and winners                 -1.72 ns
sigma copies of the branch and W selects    -1.53 ns
pi copies of the cross-term rotation        -1.32 ns
branch-metric tables                        -1.22 ns
==========================================  ===========

The path from the held candidates through the relative-metric unit to its register is at -1.25 ns and
the soft-output unit at -0.16 ns.

The largest remaining part is the mapping of the sums and compares. The RTL builds them as
parallel-prefix networks, but with the area script of ABC some of them come out as chains of gates.
The carry-save and 12-bit sums took 15 gates on the worst path of run C and 9 on run A, a subtraction in
the relative-metric unit took 15 on run D, and the compare took 11 on run E. That costs about 1 ns on the
worst path of run E. Mapping the engine for delay is a setting of the synthesis flow. The metric select
at the start of the step drives the candidates of all four groups and the relative-metric unit, and on
run E the path from the held candidates to that unit spends 1.56 ns in the buffers of this net.

The changes add about 15,000 cells and 0.11 mm2 (12%) of cell area.

Checks
------

Each committed state passed the engine's unit bench (``tb/unit/run_trellis_unit.sh``) with
``STATES = 4`` and ``STATES = 8``, ``make bench`` and ``make lockstep`` (every output in every cycle
against the frozen first verified RTL, 12 runs, no mismatch). The model's ``dump-burst --states 8``
stops with an index error in ``fwd_word``, since the model's default is now four states, so the eight-state unit bench was run on a private copy of the model with its default set back to
eight. The new relative-metric unit was proven equivalent to the previous one with Yosys
(``equiv_make``, ``equiv_simple -seq 1``, ``equiv_induct``, 232 of 232 points proven).

The RTL of run I passed the unit bench with ``STATES = 4``, ``make bench`` and ``make lockstep``
(12 runs, no mismatch). The eight-state unit bench was not run on it.

Not run: the clock tree, routing, hold, the other modes and the sign-off checks.

Engine fence and repair at placement
------------------------------------

Two measurements on the synthesized netlist and floorplan of run 18 (RTL 121e604).

Run J placed the loop in an exclusive fence. The fence held the 580 compare-select registers, their
fan-in back to registers and the 1,200 branch-metric registers that start the loop's paths: 21,472 cells
and 0.295 mm2, in a square of 608 um at a cell density of 0.80 below the forward-metric pins. Global
placement failed at once. The placer counted the macros and tap cells of the whole core against the
fence and then diverged:

.. code-block:: text

   [INFO GPL-0015] Region area:                370114.013 um^2
   [INFO GPL-0017] Fixed instances area:       1328654.275 um^2
   [INFO GPL-0019] Utilization:                   -34.792 %
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The installed placer's region support cannot hold a fence in a core with macros, so the fence was
dropped. At the global density of 0.60 the array already covers about 860 by 440 um, and a fence at
0.80 would have shortened its nets by about an eighth.

Run K took the legalized placement of run 18 (``3_place.odb``) and ran ``repair_timing -setup`` without
a pass or endpoint limit, slow corner, placement parasitics and ideal clocks, in 187 s on four threads.

Run L did the same after ``repair_design -slew_margin 50 -cap_margin 50``, in 537 s. Design repair at
the stock margins had left fanout trees of ``buf_1`` with slews near the 1 ns limit, which setup repair
did not rebuild. The paths from the a-priori bank select to the canceller's window, the routed worst
path of run 18, then met with 0.35 ns to spare under ideal clocks (-0.80 ns in run K).

=================================  ==========  ===========  ====================
state                              WNS         TNS          violating endpoints
=================================  ==========  ===========  ====================
run 18 placement                   -2.99 ns    -4110 ns     4,039
K: unbounded setup repair          -1.56 ns    -777 ns      2,025
L: design repair at half limits    -2.30 ns    -856 ns      1,714
L: then unbounded setup repair     -1.28 ns    -363 ns      \-
=================================  ==========  ===========  ====================

The worst path after repair runs from one survivor copy (``previous_survivor[45]``) to another
(``previous_survivor[23]``) in 9.40 ns. About 6.5 ns is logic. The rest is an ``o21ai_1`` select that
drives 51 fF with a 0.79 ns slew, four buffers, and the 0.2 pF net to the far copy. Repair at placement
therefore leaves the loop 1.56 ns short even before the clock tree adds its skew. The carry-save and
12-bit carry-propagate sums, from 3.16 to 6.33 ns on this path, are the largest part that the RTL can
still remove.

Carry-save candidates (runs M to O, not adopted)
------------------------------------------------

Runs M to O took the carry-propagate adders out of the loop on a trial copy of the RTL. Every candidate
was held in carry-save form (three rows of 3:2 compressors add the held metric pair, ``-Q_02``, the
branch term and ``W``; 32 pairs of 23 bits in place of 32 sums), two candidates were compared by the
sign of their difference compressed 4:2 to two vectors, and eight 12-bit adders behind the metric select
resolved the metrics for the relative-metric unit one cycle later. The compare stays exact while the
spread is below 2048, and the clip of the branch metric bounds it at 1908. Run N added a kept copy of
the pass direction for each candidate, and run O built the carry into bit 11 as a tree of kept nets,
since the area mapping had folded it into a chain of twelve gates. Each trial passed ``make bench`` and
``make lockstep`` (12 runs, no mismatch), and run O also passed the four-state unit bench and sign-off's
mutants check (29 of 30 and 19 of 20, the two known survivors).

The engine alone (``eq_trellis``, synthesized with the flow's settings, then ``repair_design`` and
``repair_timing`` in OpenROAD without placement, latest arrival at a compare-select register):

===================================  ==========  ==========  ==========
figure                               121e604     run M       run O
===================================  ==========  ==========  ==========
after repair_timing                  6.83 ns     6.39 ns     6.66 ns
gates on the worst path              41          35          32
cells after buffer removal           68,229      79,655      81,539
===================================  ==========  ==========  ==========

``repair_timing`` stopped after 1,200 moves with endpoints still below its margin, and one register
more or less moved the figure by 0.7 ns, so differences below that are not significant.

Global placement in the project flow (func mode, ``flow/scripts/ci_place_check.tcl``):

===  ==============================  ==========  ===========  =======  =========
run  RTL                             WNS         TNS          cells    area
===  ==============================  ==========  ===========  =======  =========
E    121e604                         -2.05 ns    -358.6 ns    129,019  1.010 mm2
M    carry-save candidates           -2.19 ns    -342.6 ns    \-       \-
N    M with pass direction copies    -2.70 ns    -514.1 ns    153,494  1.145 mm2
O    N with the kept carry tree      -2.66 ns    -488.1 ns    164,026  1.169 mm2
===  ==============================  ==========  ===========  =======  =========

The paths from the pi copies gained 0.5 to 0.8 ns, as the removed sum predicts, but the worst start
point moved to the held candidates, whose 8:1 select is now 23 bits wide and drives long nets with weak
cells. The resolving adders put 2.1 ns and 1.0 ns of buffers in front of the relative-metric unit's
own subtractions, and that path became the worst of run O at -2.66 ns. Cell area grew by 16%. The
change was therefore not adopted, and the RTL stays at 121e604. Two forms that would avoid the
resolving adders in front of the relative-metric unit were not built: subtracting the pairs there
through a 4:2 compressor, or registering resolved candidates beside the compares.

Not run on these trials: the eight-state unit bench, an equivalence proof, and any stage past detailed
placement.

Timing weights in global placement (runs 67 and 68)
---------------------------------------------------

The placer weights the nets of the worst paths more heavily than the others, from 1.0 at the edge of the
worst 10% of nets up to 1.9 at the worst slack. The loop's broadcast nets are among the worst, but at
1.9 the density force still spreads the array over about 1.1 by 0.39 mm (5 to 95% of its registers).
Runs 67 and 68 raised the largest weight to 4 (``-timing_driven_net_weight_max 4`` in
``GLOBAL_PLACEMENT_ARGS``) on the synthesized netlist of the build of commit 77a0e4b (run 65), whose
``1_2_yosys.v`` they reproduced exactly. Placement and the clock tree ran on eight threads, as in run 65,
and global routing on seven.

Run 67 kept 5 global routing overflows in the channel between ``u_smp_mem2`` and ``u_smp_mem3`` (Metal3
and Metal5, x = 360 um, y = 648 to 698 um), and the antenna repair's incremental routing then stopped the
stage::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The read logic of those macros is on timing-critical paths and was pulled into the channel's mouth,
which reached 87% cell area in a 20 um bin against 43% in run 65. Run 68 therefore added two partial
blockages for each sample channel at the pin bands' density of 50%: one over the middle strip that the
pin bands leave free, and one 40 um deep at the mouth. The mouth's worst bin fell to 41%, and global
routing had no overflow.

==========================================  ==========  ==========  ==========
figure (flow, slow corner)                  run 65      run 67      run 68
==========================================  ==========  ==========  ==========
clock tree, after repair                    -1.451 ns   -1.282 ns   -1.515 ns
clock tree, after legalization              -1.64 ns    -1.40 ns    -1.52 ns
global route, before repair                 -2.350 ns   -2.021 ns   -1.962 ns
global route, after repair                  -1.923 ns   -1.542 ns   -1.537 ns
global route, TNS after repair              -1106.3 ns  -839.7 ns   -1054.0 ns
global routing overflow                     0           5           0
==========================================  ==========  ==========  ==========

The flow's figures are read with both corners loaded and the global-route estimate. Both trials gained
0.3 to 0.4 ns at global routing, before and after its repair. The array's registers stayed as widely
spread as in run 65 (x from 573 to 1648 um and y from 951 to 1336 um in run 68), so the gain is in the
weighted nets themselves rather than in a smaller array. One netlist and one placement each do not show
how much of the gain is the spread of placement, which earlier runs put near 0.5 ns.

Run 68 was routed and taken through both closure passes (``make final closure`` on seven threads), and
sign-off's parasitics, slack, electrical, antenna, clocks and routing checks were run on its result:

==========================================  ====================  ====================
figure (sign-off, slow corner)              run 65 (release 1.5)  run 68
==========================================  ====================  ====================
routed base, read by the closure            -1.757 ns             -1.564 ns
after the first closure pass                -1.470 ns             -1.330 ns
setup slack, failing endpoints              -1.463 ns, 243        -1.330 ns, 260
total negative slack                        -219.1 ns             -208.4 ns
electrical                                  pass                  9 pins over the slew limit
clocks                                      pass                  1 clock pin at 175.6 ps, typical
==========================================  ====================  ====================

The first two rows are the closure stage's own figures on sign-off's extraction of its input. The gain
of about 0.4 ns at global routing shrank to 0.13 ns at sign-off::

   fail setup/func/slow_1p08V_125C: -1.3298 ns (at least 0), u_trellis.u_compare_select.g_four_state.previous_survivor[38]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.previous_rotate[38]$_DFF_P_/D; 260 of 10955 endpoints miss, by 208.4 ns in all
   fail slew/func/slow_1p08V_125C: 9 pins over; worst _233028_/A 1.119 ns (at most 1), place38584/A 1.115 ns (at most 1)
   fail slew/func/typ_1p20V_25C: 175.63 ps (at most 150), u_interleave.u_ext_out.pending[1]$_DFFE_PN0P_/CLK; 1 of 4937 pins over

Hold, antennas and routing passed. The nine slew misses are the loads of one net of the repair buffer
``fanout48522``. The first closure pass
needed three antenna rounds (46 minutes, against 20 in run 65), and its clock sinks reached 3.725 ns
before it shortened the balance chains, against 3.259 ns in run 65. Why the second pass left the slow
net and the slow clock pin was not traced. The change is therefore not adopted, and the flow keeps the
placer's own weights. Run 68 passed the CI's placement checks (``make ci-place check-floorplan
check-early``), and its floorplan check found the worst bin around the late change's cells at 54.3% at
placement, against 57.5%. Not run on runs 67 and 68: DRC, LVS, IR drop, the own checks and the late change.

Clock and data shares of the routed loop (run 69)
-------------------------------------------------

Run 69 read the first revision of release 1.5 (run 65, the build of commit 77a0e4b) again in OpenSTA, with
sign-off's database (``layout/final.odb``), its extraction at the slow corner and ``func.sdc``, once with
the propagated clock as in sign-off and once with ideal clocks (``unset_propagated_clock [all_clocks]``
after the SDC). The propagated reading reproduced sign-off's figures exactly. The ideal reading shows how
much of the miss is the clock tree's skew inside the array and how much is the data path itself:

===========================================  ====================  ====================
figure (slow corner, sign-off's parasitics)  propagated clock      ideal clock
===========================================  ====================  ====================
worst slack, clk group                       -1.463 ns             -1.218 ns
total negative slack, clk group              -219.1 ns             -160.2 ns
failing endpoints                            243                   229
worst start points                           ``previous_rotate``   ``token_backward``,
                                                                   ``previous_rotate``
worst path from a register to itself         \-                    -1.179 ns
===========================================  ====================  ====================

The clock costs the loop 0.25 ns. On the worst propagated path the launching copy of pi is clocked at
2.83 ns through the balance chain of its tap and the region's clone of the decision gate, and the capturing
copy at 2.35 ns through another region's clone. A tree that clocked every register of the array at one
instant would leave the loop at -1.22 ns. Useful skew cannot help a path that returns to its own register,
and such paths close through every copy of pi that feeds its own state's group. The worst of them, from
``previous_rotate[15]`` back to itself, misses by 1.18 ns with any clock.

The worst ideal path starts at a copy of the pass direction and ends at a copy of pi:

.. code-block:: text

   Startpoint: u_trellis.token_backward[10]$_DFF_P_
   Endpoint: u_trellis.u_compare_select.g_four_state.previous_survivor[23]$_DFF_P_
        3    0.01    0.10    0.35    0.35 v u_trellis.token_backward[10]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        ...
        8    0.04    0.28    0.34    1.62 ^ place39951/X (sg13g2_buf_1)
        ...
        6    0.16    0.08    0.15    9.10 ^ rebuffer46691/X (sg13g2_buf_16)
                     0.12    0.04    9.15 ^ u_trellis.u_compare_select.g_four_state.previous_survivor[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                     7.93   data required time
                                    -1.22   slack (VIOLATED)

Its 9.15 ns are 0.35 ns of clock-to-output, 34 logic gates in 5.51 ns and 17 buffers in 3.21 ns, six of
them in the fanout tree of the pass direction (1.17 ns). The worst path from a copy of pi reaches the same
slack. Without its buffers the path would arrive at 5.86 ns against 7.93 ns required, so the logic of the
loop fits its budget, and the miss is the wiring across the array, which repair can only buffer. A
closure of the loop must therefore remove about 1.2 ns of buffers and wire from every path of the array
on the routed layout, which the runs above (compaction by timing weights, a fence, copies of sigma and pi,
restructured sums) have not done.
