Run 20: grid, clock trunk and repair from placement on
======================================================

Run 20 rebuilt the frozen RTL (121e604) from synthesis with every change that the records of run 18
called for, and run 21 took its placement through routing with the stock clock tree for comparison.

- Synthesis maps the register arrays to word registers first (Netlist against the RTL).
- The power grid has Metal5 core straps and a macro-grid halo that keeps the rails' via stacks (Power
  grid with Metal5 core straps).
- Design repair at placement works to half the slew and capacitance limits (Loop timing at placement,
  run L).
- The clock tree is the trunk, cloned gates and balancing of Clock tree built from the floorplan, with
  its buffers named apart from their nets.
- Setup repair after the tree runs over every endpoint.

The run took 20 minutes to placement on four threads, then 25 to the tree and its repair, 19 to global
routing with its repair, 41 to detailed routing with two antenna rounds, and 5 to the GDS on six.

Results
-------

Sign-off figures are from ``signoff run signoff/aegirine_eq.toml -j 8 --record`` on the final layout of
run 20, with parasitics extracted by sign-off. Clock figures are from ``make check-clocks`` with the
flow's extracted parasitics.

==========================================  ==========================  ==========================
figure                                      run 18                      run 20
==========================================  ==========================  ==========================
setup, slow corner, func                    -2.23 ns, 391 endpoints     -1.99 ns, 304 endpoints
hold, slow / typical / fast                 -0.28 / \- / -0.24 ns       -0.08 / -0.09 / -0.11 ns
slew misses, slow corner                    96                          50
capacitance misses                          2                           0
clock slew over 150 ps, typical corner      50 pins, 314 ps             17 pins, 230 ps
antenna nets                                1                           0
static IR drop, VDD / VSS                   3.85% / 0.39%               0.10% / 0.14%
netlist against the RTL                     937 registers off           pass
clock insertion, slow corner [1]            3.82 ns                     3.03 ns
clock skew, slow / typical / fast [1]       0.96 / 0.61 / 0.49 ns       0.76 / 0.52 / 0.41 ns
SRAM clock lead, slow corner [1]            0.23 early to 0.11 late     0.29 early to 0.25 late
idle power                                  5.0%                        5.6%
==========================================  ==========================  ==========================

[1] ``make check-clocks`` on 6_final.odb and 6_final.spef of run 20, run again after run 24. This record
first gave 2.53 ns of insertion and 0.56 / 0.43 / 0.35 ns of skew from the same check, which could not
be reproduced on the same files. Sign-off's own clock arrivals agree with the new figures (the latest
port register at 3.02 ns at the slow corner, against a mean of 2.62 ns).

Sign-off's own lines for the misses of run 20::

   fail setup/func/slow_1p08V_125C: -1.9916 ns (at least 0), u_trellis.u_compare_select.g_four_state.
     previous_rotate[39]$_DFF_P_/Q to u_trellis.u_compare_select.g_four_state.high_held[27]$_DFF_PN0_/D;
     304 of 10955 endpoints miss, by 303.5 ns in all
   fail hold/func/fast_1p32V_m40C: -0.10726 ns (at least 0), u_trellis.enter_symbol[2]$_SDFF_PN0_/Q to
     u_interleave.write_value[0]$_DFFE_PP_/SCD; 74 of 10948 endpoints miss, by 1.395 ns in all
   fail slew/func/slow_1p08V_125C: 50 pins over; worst wire47554/A 1.506 ns (at most 1)
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[1], scan_in[6],
     scan_out[2], scan_out[3], scan_out[4]
   fail slew/func/typ_1p20V_25C: 230.4 ps (at most 150),
     u_interleave.u_ext_out.u_buffer.queue_tail[1]$_DFFE_PN0P_/CLK; 17 of 4937 pins over

Every other check of the run passed: lock, design, size, placement, structure, antenna, bench, crossings,
grid, equiv, parasitics, corners, coverage, macros, constrained, exceptions, sdc, gatesim, power, mutants,
routing, IR drop, the netlist against the RTL, LVS and DRC (46 minutes for the deck; density was not checked and the SRAM macros were black boxes). The run wrote its
main figures to runs/signoff.csv. Its verdict was SIGNOFF FAIL: the misses above stand as open rows,
and four pending rows (rtl, antenna, ir and record) had nothing left under them and were removed.

Cause of what is left
---------------------

The add-compare-select loop is the worst path at -1.99 ns, from ``previous_rotate[39]`` to
``high_held[27]``, 0.24 ns better than run 18's worst path. The loop's own logic is unchanged (runs K to
O of Loop timing at placement). The path from the a-priori bank select, run 18's worst, is no longer
among the failing paths. The canceller's window is still reached late from ``enter_group[1]``, at
-1.96 ns, through a fanout tree of four ``buf_1`` of 0.6 to 0.7 ns each that setup repair left in place,
and a ``nor3_1`` and a ``nand3b_1`` that each drive about 50 fF in 1.0 ns.

Hold misses at the slow and typical corners are three and twelve SRAM data inputs of the a-priori pair,
and at the fast corner 74 scan inputs behind the interleave unit, by up to 0.11 ns. The flow repaired
them on the global-route estimate.

The clock tree meets insertion, skew and the SRAM lead at the typical and fast corners on the extracted
layout. At the slow corner the latest sink (``u_ext_mem1.read_issued``) is reached at 3.03 ns and the
earliest SRAM clock pin (``u_smp_mem3``) at 2.27 ns, so insertion misses by 0.03 ns and skew by 0.16 ns.
Clock slew is over 150 ps at the typical corner on a few leaf pins of the extrinsic output queue.

Closure ECO on run 20
---------------------

``make closure`` ran on run 20 (23 minutes on eight threads): 115 cells added, 344 nets rerouted, hold
met at every corner, and six slew misses left. Sign-off then found six of the clock trunk's nets open
after the router's rounds, for example::

   fail opens: 6 of 91309 signal nets open: clock_trunk_0 (clock_trunk_buffer_1/A on Metal1 at
   692.450 859.745 um does not reach clock_trunk_buffer_0/X), ...
   fail rules/Min_Area/Metal3: 7 in .../routing/violations.txt: clock_trunk_0 at 1093.920 871.500 um, ...

The trunk nets carry a non-default rule of double width and spacing. The detailed router's own check
reported no violation, and the clock report read the slow-corner skew at 0.71 ns, since the open trunk
nets were extracted in part. The closure variant is therefore not the design's layout. The base layout
of run 20 is, with its hold misses, until the closure stage keeps the trunk's wiring (by leaving the
trunk nets out of the nets it reroutes and of antenna repair) and is run again.

Not run or not checked
----------------------

Run 21 (the stock tree on run 20's placement) was routed with no routing violation but not finished or
signed off. Its tree missed insertion (3.83 ns) and skew (0.66 ns) at the slow corner at the tree stage,
with the same repair. The closure variant's sign-off run was stopped after the routing check, so DRC,
LVS and IR drop were not run on it.
