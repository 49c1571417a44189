# Aegirine-EQ

Aegirine-EQ is the receive equalizer of an EGPRS modem for battery-powered
telemetry modules, built as one hard block in IHP SG13G2 at 117 MHz. It
holds a four-slot radio block of 8-PSK bursts in twelve SRAMs, equalizes each
burst with a max-log soft-in soft-out trellis (4 states, set-partitioned, with
per-survivor feedback of taps h1 and h2 and soft cancellation of taps h3 to
h5), and trades 6-bit soft values with the channel decoder for up to six
iterations. It is delivered in two revisions: the first, and a second that
adds the late change (a-priori values weighted by 3/4 from the second
iteration, under CTRL bit 11) as a script on the first revision's routed
layout. The block is not signed off: the tables below say what is met and
what is open, and release 1.0 is not declared.

![Routed block](runs/layout.png)

*Routed layout of run 20 (runs/closure_run.rst): sample memories in the west
column, forward-metric memories on the north edge, a-priori and extrinsic
pairs in the east corners, the trellis engine in the middle. The TopMetal1
and Metal5 supply straps and the clock nets are drawn, signal wiring is
hidden.*

## Targets and results

The RTL is frozen at commit 121e604, with the outline that the specification
derives from it (RTL freeze). The block is flat, so the sign-off timing is the
flat timing of the block.

### First revision

Figures are from run 20, built from synthesis by the flow of commit 3ae3ba9
(its sixteen clock trunk buffers were renamed after routing to the names that
commit gives them), and from its sign-off run, `signoff run
signoff/aegirine_eq.toml -j 8 --record`, on commit 897b772, whose figures are in
runs/signoff.csv.

| target (specification) | limit | measured on run 20 | check |
|---|---|---|---|
| core clock, slow corner | 8.547 ns, setup slack >= 0 | -1.99 ns in func, 304 endpoints (the add-compare-select loop; -2.23 ns on run 18); met in shift | signoff slack |
| core clock, typical and fast corners | setup slack >= 0 | met | signoff slack |
| hold, every corner and mode | >= 0 | -0.08 ns slow, -0.09 ns typical, -0.11 ns fast (3, 12 and 74 endpoints) | signoff slack |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | 50 slew misses at the slow corner (worst 1.51 ns); 5 scan ports without a buffer | signoff electrical |
| throughput `burst_cycles` | <= 800 | 441 | signoff bench (workload) |
| core clock insertion delay | <= 3.0 ns | 2.53 ns slow, 1.68 ns typical, 1.21 ns fast (3.82 ns slow on run 18) | make check-clocks, extracted parasitics |
| core clock skew, all sinks | <= 0.6 ns | 0.56 ns slow, 0.43 ns typical, 0.35 ns fast | make check-clocks |
| SRAM clock lead, slow corner | 0 to 0.3 ns early | 0.02 to 0.22 ns early | make check-clocks |
| clock slew | <= 150 ps | 230 ps at the typical corner on 17 pins of the extrinsic output queue | signoff clocks |
| outline | 3:2 at 50% | 2472.48 x 1648.08 um, 50.4% at the floorplan | locked goal, floorplan check |
| global and detailed routing | no overflow, no violation | 0 overflow, 0 violations, no open | flow, signoff routing |
| DRC, LVS | no violation | both pass (the kit's deck; density not checked, SRAM macros as black boxes) | signoff drc, lvs |
| antennas | no violation | none | signoff antenna |
| static IR drop | 2% a rail | 0.10% VDD, 0.14% VSS (3.85% VDD on run 18) | signoff ir |
| idle power | <= 15% of full load | 5.6% | make check-idle-power, extracted parasitics |
| scan shift, nine chains | every chain shifts | pass | make check-scan |
| no unknown control output after reset | none | pass (Icarus, flops without reset started at 0 and at 1) | make check-four-state |
| bench, coverage, mutants, netlist bench | signoff bars | pass | signoff bench, coverage, mutants, gatesim |
| equivalence, netlist against the RTL, crossings | signoff bars | pass (38 of 18,429 points of the RTL comparison rest on random cycles) | signoff equiv, rtl, crossings |
| logic cells (requirements' estimate about 32,000; locked planned size 64,000) | 1.5 x 64,000 | passes (62,757 logic cells on run 18; runs/cell_count.rst gives why it is twice the estimate) | signoff size |
| lockstep against the first verified RTL | no mismatch | 12 runs, no mismatch | make lockstep on e012426 (runs/lockstep.rst) |

### Second revision

| target | limit | measured | check |
|---|---|---|---|
| RTL: bench, mutants | signoff bars | 12 runs pass; 29/30 and 19/20 caught | make eco-bench, eco-function (runs/late_change.rst) |
| RTL with the bit clear against the first verified RTL | no mismatch | 12 runs, no mismatch | make eco-lockstep on e012426 (runs/lockstep.rst) |
| layout ECO: cells moved | <= 400 | 58 on run 20; the trial on run 18 passed equiv, LVS, routing and frozen | make eco-layout (runs/late_change_eco.rst) |
| layout ECO: sign-off against the same targets | as the first revision | not reached on run 20, where antenna repair left a clock trunk net open (DRT-0206); on run 18 the trial added setup, slew and antenna misses | runs/late_change_eco.rst |

Every open item stands in signoff/pending with its figure. The records in
runs/ give the tool's own lines for each figure.

## Required tools

The project needs the machine's `signoff` command, which is the sign-off of
this block, and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD,
KLayout and Python 3 with NumPy.

## Test command

`make test` runs the landing checks, and `.ci/run` calls it: signoff's lock,
design, bench and coverage checks and its mutants on the RTL, the model's
regeneration of the test cases, the flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check on the
placed design, and `signoff run --early` on it.

Other targets: `make bench` (the bench alone), `make lockstep` (current RTL
against the first verified RTL over every bench run), `make cases` (the
model's test cases), `make synth floorplan place cts route final` (the flow),
`make closure` (the closure ECO on the routed layout, which gives the first
revision's final layout), `make check-clocks check-scan check-idle-power
check-four-state` (the project's own checks on a database), `make eco-tree
eco-bench eco-lockstep eco-function eco-mutants` (the second revision,
patched into build/eco/tree), `make eco-layout` (the second revision's
layout from the first's), `make views views-eco` (the hand-off views of each
revision), `make signoff-eco` (the second revision's layout, views, sign-off
run and own checks) and `make signoff` (both revisions from a clean checkout
to GDS, their views, both sign-off runs and every own check). Build results
go to build/, which you can make a link to a cache folder.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review table, integration notes |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | bit-exact reference model and the case generator |
| tb/ | top-level testbench, engine unit bench, lockstep harness and reference |
| tests/cases/ | generated test cases (model/make_cases.py) |
| flow/ | constraints by mode, flow settings and hook scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | own checks and helper scripts |
| runs/ | run table and run records |

## Status

Closed on run 20: the clock tree (a trunk from the clock pin to eight
region taps, the coarse gates cloned per region) meets insertion delay, skew
and the SRAM lead at every corner; the power grid with Metal5 core straps
meets the IR-drop limit on both rails; antennas, routing, LVS, the netlist
against the RTL, equivalence, crossings, the bench on both netlists, scan
shift, the four-state check and idle power pass. The late change is delivered
as a patch to a copy of the RTL and testbench (eco/late_change.patch, CTRL
bit 11) with its model, cases, bench runs and lockstep run, and as a script
on the routed layout (make eco-layout).

Open, each in signoff/pending with its figure and cause: the add-compare-select
loop misses the core clock by 1.99 ns at the slow corner, and the
restructurings of the RTL and the repairs tried so far did not close it
(runs/loop_timing.rst); the canceller's window misses by 1.96 ns through a
fanout tree of weak buffers; hold misses by up to 0.11 ns on 74 endpoints at
the fast corner; 50 slew misses and 5 unbuffered scan ports; clock slew of
230 ps at the typical corner on 17 pins. The closure ECO on the routed layout
(make closure) meets hold but left six clock trunk nets open, so it is not
part of the design's flow until that is mended (runs/closure_run.rst). The
second revision's layout was not signed off. `make signoff` from a clean
checkout was not run in one piece: run 20 was built stage by stage from the
same committed scripts. The block is not signed off, and release 1.0 is not
declared.

The project's own checks that stand beside sign-off are `make check-clocks`
(insertion delay and skew over all sinks at every corner and mode),
`make check-scan` (a shift through every chain of the final netlist),
`make check-idle-power` (idle against full-load standard-cell power) and
`make check-four-state` (no unknown control output after reset, Icarus).
`make signoff` runs them after the sign-off run.
