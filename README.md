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
layout. Release 1.1 holds both revisions. The block is not signed off: the
add-compare-select loop misses the core clock at the slow corner, and the
tables below say what else is met and what is open.

![Routed block](runs/layout.png)

*Final layout of the first revision from the build of commit 023485e (runs/release.rst),
drawn by `make pictures`:
sample memories in the west column, forward-metric memories on the north
edge, a-priori and extrinsic pairs in the east corners, the trellis engine in
the middle. The TopMetal1 and Metal5 supply straps and the clock nets are
drawn, signal wiring is hidden.*

## Targets and results

The RTL is frozen at commit 121e604, with the outline that the specification
derives from it (RTL freeze). The block is flat, so the sign-off timing is the
flat timing of the block. The figures of both revisions are from the build of
commit 023485e (runs/release.rst): `make signoff` in a fresh clone, with its
build folder empty at the start, which rebuilt the first revision from
synthesis to GDS, ran the closure ECO, laid out the second revision on it,
and built the views and ran both sign-off runs and every own check at that
one commit, in one invocation. Later commits add a second pass to the closure
ECO of each revision and a setup repair to the first revision's closure,
which trials on the same layouts measured but no such build has run yet
(the last rows of each table).

### First revision

Sign-off figures are from `signoff run signoff/aegirine_eq.toml -j 8 --record`
in that build, whose main figures are in runs/signoff.csv. Its verdict was
SIGNOFF FAIL, with every check passed but setup, which is open. The first
revision is the same layout as in the build of commit 0e0dcad, to the
figure.

| target (specification) | limit | measured, build of 023485e | check |
|---|---|---|---|
| core clock, slow corner | 8.547 ns, setup slack >= 0 | -1.87 ns in func, 296 endpoints (the add-compare-select loop); met in shift | signoff slack |
| core clock, typical and fast corners | setup slack >= 0 | met | signoff slack |
| hold, every corner and mode | >= 0 | met, 0.030 ns at the fast corner | signoff slack |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met | signoff electrical |
| clock slew, port registers near the clock mean | 150 ps; 0.5 ns | met | signoff clocks |
| throughput `burst_cycles` | <= 800 | 441 | signoff bench (workload) |
| core clock insertion delay | <= 3.0 ns | 2.751 ns slow, 1.859 ns typical, 1.355 ns fast | make check-clocks, extracted parasitics |
| core clock skew, all sinks | <= 0.6 ns | 0.512 ns slow, 0.406 ns typical, 0.331 ns fast | make check-clocks |
| SRAM clock lead, slow corner | at most 0.3 ns early | 0.09 to 0.27 ns early | make check-clocks |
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
| core clock, slow corner, with the two-pass closure of commit aa6a840 | setup slack >= 0 | -1.74 ns, 256 endpoints, 4 of them outside the loop and its metrics; electrical, routing, antennas and the clock report pass (trial runs 37 and 41 on this build's base); -1.78 ns with one pin 2 ps over the slew limit when `make closure` ran at four threads (run 42, runs/closure_setup_repair.rst) | signoff slack, electrical, routing, antenna; make check-clocks |

### Second revision

The second revision is laid out by `make eco-layout` on the first revision's
final layout and signed off with `signoff run signoff/aegirine_eq_eco.toml
--record` from the patched copy. The table gives two builds: the release 1.0
build (commit 2a02162, the first patch, which weights the three entering
values after the lane select) and the build of commit 0e0dcad (the current
patch, which weights each a-priori word as it is read, with the new cells
spread over 20 um bins). Both verdicts were SIGNOFF FAIL. The spread let the
layout route clean, but put the cells of one cone far apart and moved the
repair's buffers, so the patch's paths are far slower than in release 1.0
(runs/late_change_read.rst).

| target | limit | release 1.0 build | build of 0e0dcad | check |
|---|---|---|---|---|
| RTL: bench, mutants of the changed code | signoff bars | pass | pass (12 runs; 16 of 16 items) | make eco-bench, eco-mutants (runs/late_change_read.rst) |
| RTL with the bit clear against the first verified RTL | no mismatch | 12 runs, no mismatch | 12 runs, no mismatch | make eco-lockstep on e012426 |
| existing cells moved | <= 400 | 23 | 30 | signoff goals |
| macros, clock tree, pins, outline | unchanged | unchanged but for the new flops on existing leaves | same | signoff frozen |
| core clock, slow corner | setup slack >= 0 | -4.16 ns, 344 endpoints | -18.86 ns, 445 endpoints (the patch's cells spread apart) | signoff slack |
| hold, every corner and mode | >= 0 | -0.039 ns, 3 endpoints | -0.041 ns, 7 endpoints | signoff slack |
| slew, capacitance and port buffers | Liberty and SDC limits | 81 slew misses; `apb_pwdata[11]` without a buffer | 742 slew and 30 capacitance misses; every port buffered | signoff electrical |
| routing, LVS | no violation | pass | pass (both checks failed only on their stale pending rows, since removed) | signoff routing, lvs |
| DRC, antennas | no violation | pass | pass | signoff drc, antenna |
| equivalence with the resynthesized patched RTL | proved | pass | pass | signoff equiv |
| static IR drop | 2% a rail | 0.10% VDD, 0.14% VSS | 0.10% VDD, 0.14% VSS | signoff ir |
| clock skew, insertion, SRAM lead (own check) | 0.6 ns, 3.0 ns, 0.3 ns | 0.685 ns fails, 2.96 ns | 0.638 ns and SRAM lead 0.317 ns fail, 2.912 ns | make check-clocks |
| scan shift, idle power, four-state (own checks) | as the first revision | pass, 5.5%, pass | pass, 5.4%, pass | make check-scan, check-idle-power, check-four-state |

Every open item stands in signoff/pending with its figure. The records in
runs/ give the tool's own lines for each figure.

## Release 1.0

Release 1.0 is the state of commit 2a02162: the frozen RTL of commit 121e604
for the first revision, the first patch (eco/late_change.patch as it stood
at that commit) for the second, and the flow, closure and late-change scripts that built both. Its
figures come from the release 1.0 build (runs/release.rst), whose base layout
was built at commit f9464b7, which differs only in the closure stage.

| revision | sign-off verdict | listed misses |
|---|---|---|
| first | SIGNOFF FAIL, 26 checks passed; setup alone fails once the three stale pending rows are removed | setup -1.87 ns at the slow corner (the add-compare-select loop); clock skew 0.601 ns at the slow corner (make check-clocks) |
| second | SIGNOFF FAIL, 27 checks passed; slack and electrical fail | setup -4.16 ns at the slow corner (the first patch's weighting on the canceller's window path); hold -0.039 ns on 3 endpoints; 81 slew misses and one port without a buffer; clock skew 0.685 ns at the slow corner (make check-clocks) |

The hand-off views of both revisions (GDS, LEF, Liberty at the slow, typical
and fast corners, the netlist, SPEF at each corner and the SDC of each mode)
were built in that run by `make views` and `make views-eco`, and are build
results, not committed.

The build of commit 0e0dcad is not a release, although it is the
first in which one `make signoff` built and signed off both revisions at one
commit, with the views of both. Its first revision is the best so far: only
the loop's setup miss is left, and the clock report passes. Its second
revision routes clean but misses setup by 18.86 ns, with 742 slew misses,
which is worse than the second revision of release 1.0. The earlier build of
commit 395a9a1 is not a release, since its second revision was laid out at
another commit.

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

Closed in the build of commit 0e0dcad for the first revision: hold, slew,
capacitance, fanout, port buffers, clock slew and port skew at every corner;
clock insertion delay, skew over all sinks and the SRAM lead; the power grid
with Metal5 core straps and its IR drop on both rails; antennas, routing, DRC
and LVS; the netlist against the RTL, equivalence, crossings, the bench on
both netlists, scan shift, the four-state check and idle power. The closure
ECO (make closure) repairs hold, slew, nets near the slew limit, bare ports
and clock leaves on sign-off's parasitics, shortens the balance chains in
front of late clock sinks, and routes the clock trunk anew in its own session
(runs/closure_trunk.rst). The late change is delivered as a patch to a copy
of the RTL and testbench (eco/late_change.patch, CTRL bit 11) with its model,
cases, bench runs and lockstep run, and as a script on the routed layout
(make eco-layout), whose second revision now routes clean.

Open, each in signoff/pending with its figure and cause: the add-compare-select
loop misses the core clock by 1.87 ns at the slow corner, and the
restructurings of the RTL and the repairs tried so far did not close it
(runs/loop_timing.rst); about 60 other endpoints fail setup and the closure
ECO repairs no setup. In the second revision, the spread of the patch's new
cells over 20 um bins cleared the room beside the read point enough to route
(86.1% in the worst 40 um bin, against 98.5% with the cells in place and the
plan's 60%), but it placed cells of one cone far apart and moved the repair's
buffers, which leaves setup at -18.86 ns, 742 slew and 30 capacitance misses,
hold at -0.041 ns on 7 endpoints, and a clock skew of 0.638 ns with the SRAM
lead at 0.317 ns, since the antenna stage routes the clock trunk anew through
the patch's region. Four trials that placed the cells by their neighbours did
not route, and one that took adjacent bins routed clean with setup at
-13.5 ns (runs/late_change_read.rst). The late change repairs on placement
parasitics, and the routed wires out of the channel between the a-priori
memories are far longer than that estimate, so the next step is a repair of
the second revision on sign-off's parasitics after routing. The block is not
signed off.

The project's own checks that stand beside sign-off are `make check-clocks`
(insertion delay and skew over all sinks at every corner and mode),
`make check-scan` (a shift through every chain of the final netlist),
`make check-idle-power` (idle against full-load standard-cell power) and
`make check-four-state` (no unknown control output after reset, Icarus).
`make signoff` runs them after the sign-off run.
