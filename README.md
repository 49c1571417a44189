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
layout. Release 1.0 holds both revisions. The block is not signed off: the
add-compare-select loop misses the core clock at the slow corner, and the
tables below say what else is met and what is open.

![Routed block](runs/layout.png)

*Final layout of the first revision from the release build (runs/release.rst):
sample memories in the west column, forward-metric memories on the north
edge, a-priori and extrinsic pairs in the east corners, the trellis engine in
the middle. The TopMetal1 and Metal5 supply straps and the clock nets are
drawn, signal wiring is hidden.*

## Targets and results

The RTL is frozen at commit 121e604, with the outline that the specification
derives from it (RTL freeze). The block is flat, so the sign-off timing is the
flat timing of the block. Layout figures are from the release build
(runs/release.rst): `make signoff` in a fresh clone, with the base layout
built at commit f9464b7 and the closure ECO, the second revision, the views
and both sign-off runs at commit 2a02162.

### First revision

Sign-off figures are from `signoff run signoff/aegirine_eq.toml -j 8 --record`
in that build, whose main figures are in runs/signoff.csv. Its verdict was
SIGNOFF FAIL, on setup alone once three pending rows with nothing left under
them are set aside.

| target (specification) | limit | measured, release build | check |
|---|---|---|---|
| core clock, slow corner | 8.547 ns, setup slack >= 0 | -1.87 ns in func, 307 endpoints (the add-compare-select loop); met in shift | signoff slack |
| core clock, typical and fast corners | setup slack >= 0 | met | signoff slack |
| hold, every corner and mode | >= 0 | met, 0.039 ns at the fast corner | signoff slack |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met | signoff electrical |
| clock slew, port registers near the clock mean | 150 ps; 0.5 ns | 100 ps at the typical corner; 0.17 ns | signoff clocks |
| throughput `burst_cycles` | <= 800 | 441 | signoff bench (workload) |
| core clock insertion delay | <= 3.0 ns | 2.84 ns slow, 1.91 ns typical, 1.39 ns fast | make check-clocks, extracted parasitics |
| core clock skew, all sinks | <= 0.6 ns | 0.601 ns slow, 0.46 ns typical, 0.37 ns fast | make check-clocks |
| SRAM clock lead, slow corner | at most 0.3 ns early | 0.10 to 0.27 ns early | make check-clocks |
| outline | 3:2 at 50% | 2472.48 x 1648.08 um, 50.4% at the floorplan | locked goal, floorplan check |
| routing | no overflow, no violation | 0 overflow, 0 violations, no open | flow, signoff routing |
| DRC, LVS | no violation | both pass (the kit's deck; density not checked, SRAM macros as black boxes) | signoff drc, lvs |
| antennas | no violation | none | signoff antenna |
| static IR drop | 2% a rail | 0.10% VDD, 0.13% VSS | signoff ir |
| idle power | <= 15% of full load | 5.5% | make check-idle-power, extracted parasitics |
| scan shift, nine chains | every chain shifts | pass | make check-scan |
| no unknown control output after reset | none | pass (Icarus, flops without reset started at 0 and at 1) | make check-four-state |
| bench, coverage, mutants, netlist bench | signoff bars | pass | signoff bench, coverage, mutants, gatesim |
| equivalence, netlist against the RTL, crossings | signoff bars | pass | signoff equiv, rtl, crossings |
| logic cells (requirements' estimate about 32,000; locked planned size 64,000) | 1.5 x 64,000 | passes (62,757 logic cells; runs/cell_count.rst gives why it is twice the estimate) | signoff size |
| lockstep against the first verified RTL | no mismatch | 12 runs, no mismatch | make lockstep on e012426 (runs/lockstep.rst) |

### Second revision

Sign-off figures are from `signoff run signoff/aegirine_eq_eco.toml -j 6
--record`, run from the patched copy in the same build on the layout that
`make eco-layout` wrote from the first revision's final layout. Its verdict
was SIGNOFF FAIL, with 27 checks passed and slack and electrical failed.

| target | limit | measured, release build | check |
|---|---|---|---|
| RTL: bench, mutants | signoff bars | 12 runs pass; 29/30 and 19/20 caught | make eco-bench, eco-function (runs/late_change.rst) |
| RTL with the bit clear against the first verified RTL | no mismatch | 12 runs, no mismatch | make eco-lockstep on e012426 (runs/lockstep.rst) |
| existing cells moved | <= 400 | 23 (607 cells added, 272 removed, 57 resized) | signoff goals |
| macros, clock tree, pins, outline | unchanged | unchanged but for the three new flops on existing leaves | signoff frozen |
| core clock, slow corner | setup slack >= 0 | -4.16 ns in func, 344 endpoints (the canceller's window path through the weighting) | signoff slack |
| hold, every corner and mode | >= 0 | -0.039 ns at the fast corner, 3 endpoints | signoff slack |
| slew and port buffers | Liberty and SDC limits | 81 slew misses at the slow corner (worst 1.84 ns, a cell of the patch); `apb_pwdata[11]` without a buffer | signoff electrical |
| clock slew, port registers near the clock mean | 150 ps; 0.5 ns | met | signoff clocks |
| antennas | no violation | none | signoff antenna |
| equivalence with the resynthesized patched RTL | proved | pass | signoff equiv |
| routing, DRC, LVS | no violation | routing and LVS pass, DRC passes (density not checked, SRAM macros as black boxes) | signoff routing, drc, lvs |
| static IR drop | 2% a rail | 0.10% VDD, 0.14% VSS | signoff ir |
| own checks (clock report, scan shift, idle power, four-state) | as the first revision | clock report fails on skew (0.685 ns at the slow corner, insertion 2.96 ns passes); scan shift through nine chains, idle power (5.5%) and four-state pass | make signoff-eco |

Every open item stands in signoff/pending with its figure. The records in
runs/ give the tool's own lines for each figure.

## Release 1.0

Release 1.0 is the state of commit 2a02162: the frozen RTL of commit 121e604
for the first revision, eco/late_change.patch for the second, and the flow,
closure and late-change scripts that built both. Its figures come from the
release build described above (runs/release.rst), whose base layout was built
at commit f9464b7, which differs only in the closure stage. Later commits add
only records and the pending list.

| revision | sign-off verdict | listed misses (signoff/pending) |
|---|---|---|
| first | SIGNOFF FAIL, 26 checks passed; setup alone fails once the three stale pending rows are removed | setup -1.87 ns at the slow corner (the add-compare-select loop); clock skew 0.601 ns at the slow corner (make check-clocks) |
| second | SIGNOFF FAIL, 27 checks passed; slack and electrical fail | setup -4.16 ns at the slow corner (the patch's weighting on the canceller's window path); hold -0.039 ns on 3 endpoints; 81 slew misses and one port without a buffer; clock skew 0.685 ns at the slow corner (make check-clocks) |

The hand-off views of both revisions (GDS, LEF, Liberty at the slow, typical
and fast corners, the netlist, SPEF at each corner and the SDC of each mode)
were built in that run by `make views` and `make views-eco`, and are build
results, not committed.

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

Closed in the release build of the first revision: hold, slew, capacitance,
fanout and port buffers, clock slew and port skew at every corner; clock
insertion delay and the SRAM lead; the power grid with Metal5 core straps and
its IR drop on both rails; antennas, routing, DRC and LVS; the netlist against
the RTL, equivalence, crossings, the bench on both netlists, scan shift, the
four-state check and idle power. The closure ECO (make closure) repairs hold,
slew, bare ports and clock leaves on sign-off's parasitics, shortens the
balance chains in front of late clock sinks, and routes the clock trunk anew
in its own session (runs/closure_trunk.rst). The late change is delivered as
a patch to a copy of the RTL and testbench (eco/late_change.patch, CTRL bit
11) with its model, cases, bench runs and lockstep run, and as a script on
the routed layout (make eco-layout).

Open, each in signoff/pending with its figure and cause: the add-compare-select
loop misses the core clock by 1.87 ns at the slow corner, and the
restructurings of the RTL and the repairs tried so far did not close it
(runs/loop_timing.rst); clock skew over all sinks is 0.601 ns at the slow
corner, 1 ps over its limit. The second revision misses setup by 4.16 ns,
because the patch weights each a-priori value after the read register, on the
canceller's window path; moving the weighting ahead of that register is the
next change to it. Its hold, slew and one port buffer are open too, and the
room kept beside the read point was 90% full, not below 60%. The block is not
signed off.

The project's own checks that stand beside sign-off are `make check-clocks`
(insertion delay and skew over all sinks at every corner and mode),
`make check-scan` (a shift through every chain of the final netlist),
`make check-idle-power` (idle against full-load standard-cell power) and
`make check-four-state` (no unknown control output after reset, Icarus).
`make signoff` runs them after the sign-off run.
