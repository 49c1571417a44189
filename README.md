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
layout. Release 1.2 holds both revisions. The block is not signed off: the
add-compare-select loop misses the core clock at the slow corner, and the
tables below say what else is met and what is open.

![Routed block](runs/layout.png)

*Final layout of the first revision from the build of commit 87c5e8f (runs/release.rst),
drawn by `make pictures`:
sample memories in the west column, forward-metric memories on the north
edge, a-priori and extrinsic pairs in the east corners, the trellis engine in
the middle. The TopMetal1 and Metal5 supply straps and the clock nets are
drawn, signal wiring is hidden.*

## Targets and results

The RTL is frozen at commit 121e604, with the outline that the specification
derives from it (RTL freeze). The block is flat, so the sign-off timing is the
flat timing of the block. The figures of both revisions are from the build of
commit 87c5e8f (runs/release.rst): `make signoff` in a fresh clone, with its
build folder empty at the start, which rebuilt the first revision from
synthesis to GDS, ran the closure ECO in two passes, laid out the second
revision on it, and built the views and ran both sign-off runs and every own
check at that one commit, in one invocation. Later commits change the
closure ECO's slew step and the late change's repair, which trials on the
same layouts measured but no such build has run yet (the last row of the
first table, and Release 1.2 below).

### First revision

Sign-off figures are from `signoff run signoff/aegirine_eq.toml -j 8 --record`
in that build, whose main figures are in runs/signoff.csv. Its verdict was
SIGNOFF FAIL, with 27 checks passed, setup open (its miss listed in
signoff/pending) and electrical failed on one slew pin 2 ps over the limit.

| target (specification) | limit | measured, build of 87c5e8f | check |
|---|---|---|---|
| core clock, slow corner | 8.547 ns, setup slack >= 0 | -1.78 ns in func, 256 endpoints (252 in the add-compare-select loop and its relative metrics, 4 outside at up to -0.23 ns); met in shift | signoff slack |
| core clock, typical and fast corners | setup slack >= 0 | met | signoff slack |
| hold, every corner and mode | >= 0 | met, 0.053 ns at the fast corner | signoff slack |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | fails on one pin, `u_trellis.decision_delay[0][22]` at 1.002 ns behind a `sg13g2_buf_1`; the rest met | signoff electrical |
| clock slew, port registers near the clock mean | 150 ps; 0.5 ns | met | signoff clocks |
| throughput `burst_cycles` | <= 800 | 441 | signoff bench (workload) |
| core clock insertion delay | <= 3.0 ns | 2.763 ns slow, 1.868 ns typical, 1.362 ns fast | make check-clocks, extracted parasitics |
| core clock skew, all sinks | <= 0.6 ns | 0.524 ns slow, 0.415 ns typical, 0.338 ns fast | make check-clocks |
| SRAM clock lead, slow corner | at most 0.3 ns early | 0.09 to 0.27 ns early | make check-clocks |
| outline | 3:2 at 50% | 2472.48 x 1648.08 um, 50.4% at the floorplan | locked goal, floorplan check |
| routing | no overflow, no violation | 0 overflow, 0 violations, no open | flow, signoff routing |
| DRC, LVS | no violation | both pass (the kit's deck; density not checked, SRAM macros as black boxes) | signoff drc, lvs |
| antennas | no violation | none | signoff antenna |
| static IR drop | 2% a rail | 0.10% VDD, 0.13% VSS | signoff ir |
| idle power | <= 15% of full load | 5.4% | make check-idle-power, extracted parasitics |
| scan shift, nine chains | every chain shifts | pass | make check-scan |
| no unknown control output after reset | none | pass (Icarus, flops without reset started at 0 and at 1) | make check-four-state |
| bench, coverage, mutants, netlist bench | signoff bars | pass | signoff bench, coverage, mutants, gatesim |
| equivalence, netlist against the RTL, crossings | signoff bars | pass | signoff equiv, rtl, crossings |
| logic cells (requirements' estimate about 32,000; locked planned size 64,000) | 1.5 x 64,000 | passes (62,757 logic cells; runs/cell_count.rst gives why it is twice the estimate) | signoff size |
| lockstep against the first verified RTL | no mismatch | 12 runs, no mismatch | make lockstep on e012426 (runs/lockstep.rst) |
| slew, with the weak buffer resized (commit 6581dbc) | Liberty and SDC limits | met; setup unchanged at -1.78 ns, routing, antennas and the clock report pass (run 48, the second closure pass run again on this build's first pass, runs/closure_setup_repair.rst) | signoff electrical, slack, routing, antenna; make check-clocks |

### Second revision

The second revision is laid out by `make eco-layout` on the first revision's
final layout, repaired on sign-off's extracted parasitics by `make
eco-repair`, and signed off with `signoff run signoff/aegirine_eq_eco.toml
--record` from the patched copy. The patch weights the three entering
a-priori values after the lane select. The table gives the release 1.0 build
(commit 2a02162), the build of commit 023485e (release 1.1), whose repair ran
one pass, and the build of commit 87c5e8f (release 1.2), whose repair ran two.

| target | limit | release 1.0 build | build of 023485e | build of 87c5e8f | check |
|---|---|---|---|---|---|
| RTL: bench, mutants of the changed code | signoff bars | pass | pass (12 runs; 16 of 16 items) | same RTL, pass | make eco-bench, eco-mutants (runs/late_change_repair.rst) |
| RTL with the bit clear against the first verified RTL | no mismatch | 12 runs, no mismatch | 12 runs, no mismatch | same RTL | make eco-lockstep |
| existing cells moved | <= 400 | 23 | 18 | 17 | signoff goals |
| macros, clock tree, pins, outline | unchanged | unchanged but for the new flops on existing leaves | same | same | signoff frozen |
| core clock, slow corner | setup slack >= 0 | -4.16 ns, 344 endpoints | -1.97 ns, 321 endpoints (the add-compare-select loop; 31 endpoints of the canceller's window and weight behind the patch at up to -0.87 ns) | -1.79 ns, 268 endpoints (the loop; 13 endpoints of the canceller's window behind the patch at up to -0.74 ns) | signoff slack |
| hold, every corner and mode | >= 0 | -0.039 ns, 3 endpoints | met | met, 0.052 ns | signoff slack |
| slew, capacitance and port buffers | Liberty and SDC limits | 81 slew misses; `apb_pwdata[11]` without a buffer | 14 slew pins on four nets; capacitance and ports met | met | signoff electrical |
| routing, antennas, DRC, LVS | no violation | pass | pass | pass | signoff routing, antenna, drc, lvs |
| equivalence with the resynthesized patched RTL | proved | pass | pass | pass | signoff equiv |
| static IR drop | 2% a rail | 0.10% VDD, 0.14% VSS | 0.10% VDD, 0.14% VSS | 0.10% VDD, 0.14% VSS | signoff ir |
| clock skew, insertion, SRAM lead (own check) | 0.6 ns, 3.0 ns, 0.3 ns | 0.685 ns fails, 2.96 ns | 0.513 ns, 2.752 ns, 0.277 ns, pass | 0.513 ns, 2.752 ns, 0.271 ns, pass | make check-clocks |
| scan shift, idle power, four-state (own checks) | as the first revision | pass, 5.5%, pass | pass, 5.4%, pass | pass, 5.4%, pass | make check-scan, check-idle-power, check-four-state |

Every open item stands in signoff/pending with its figure. The records in
runs/ give the tool's own lines for each figure.

## Release 1.2

Release 1.2 is the state of commit 87c5e8f and its build (runs/release.rst):
the frozen RTL of commit 121e604 for the first revision, the patch with the
weight after the lane select for the second, and the flow, two-pass closure,
late-change and two-pass repair scripts that built both in one `make signoff`
of 3 hours 7 minutes.

| revision | sign-off verdict | listed misses |
|---|---|---|
| first | SIGNOFF FAIL, 27 checks passed, setup open, electrical failed | setup -1.78 ns at the slow corner, 256 endpoints (the add-compare-select loop and its relative metrics, and 4 endpoints outside them); one slew pin at 1.002 ns against 1 ns |
| second | SIGNOFF FAIL, 27 checks passed, setup open; electrical fails only on its stale pending row, since removed | setup -1.79 ns at the slow corner, 268 endpoints (the loop, and 13 endpoints of the canceller's window behind the patch at up to -0.74 ns) |

The hand-off views of both revisions (GDS, LEF, Liberty at the slow, typical
and fast corners, the netlist, SPEF at each corner and the SDC of each mode)
were built in that run by `make views` and `make views-eco`, and are build
results, not committed. Every own check of both revisions passed.

Two later commits change the closure script, and no `make signoff` has run
with them yet. Commit 6581dbc resizes the weak buffer behind the first
revision's slew miss. Run 48, the second closure pass run again with it on
this build's first pass, passed electrical with setup unchanged. The commit
after it lets the late change's repair free the first revision's nets on
failing paths through the patch. Run 51, both repair passes run again on
this build's routed change, cut the canceller's failing window endpoints
from 13 to 5 and their worst slack from -0.74 to -0.16 ns, with 24 cells
moved (runs/late_change_repair.rst).

Release 1.1 (commit 023485e) and release 1.0 (commit 2a02162) are
superseded (runs/release.rst). Release 1.1 missed setup by 1.87 ns in the
first revision and 1.97 ns in the second, whose 14 slew pins also failed.
Release 1.0's second revision missed setup by 4.16 ns and hold by 0.039 ns,
and both its revisions failed the clock report on skew. The builds of
commits 395a9a1 and 0e0dcad were not releases.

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
`make closure` (the closure ECO on the routed layout in two passes, which
gives the first revision's final layout), `make check-clocks check-scan check-idle-power
check-four-state` (the project's own checks on a database), `make eco-tree
eco-bench eco-lockstep eco-function eco-mutants` (the second revision,
patched into build/eco/tree), `make eco-layout` (the second revision's
routed layout from the first's), `make eco-repair` (its two repair passes on
sign-off's parasitics, antennas and fill, which give its final layout), `make views views-eco` (the hand-off views of each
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

Closed in the release 1.2 build for the first revision: every sign-off check
but setup and one slew pin, and every own check (clock insertion, skew over
all sinks and the SRAM lead, scan shift, idle power, the four-state check).
The closure ECO (make closure) runs in two passes on sign-off's parasitics.
The first repairs setup with the clock tree held, and both repair hold, slew,
nets near the slew limit, bare ports and clock leaves. It shortens the
balance chains in front of late clock sinks, and routes the clock trunk anew
in its own session (runs/closure_trunk.rst, runs/closure_setup_repair.rst).
The late change is delivered as a patch to a copy of the RTL and testbench
(eco/late_change.patch, CTRL bit 11) with its model, cases, bench runs and
lockstep run, and as scripts on the routed layout (make eco-layout, make
eco-repair). In the second revision hold, slew, capacitance, moved cells,
the frozen tree, routing, DRC, LVS, equivalence, IR drop and every own check
pass (runs/release.rst).

Open, each in signoff/pending with its figure and cause: the add-compare-select
loop misses the core clock by 1.78 ns at the slow corner in the first
revision and 1.79 ns in the second, and the restructurings of the RTL and the
repairs tried so far did not close it (runs/loop_timing.rst). In the second
revision 13 endpoints of the canceller's window miss setup by up to 0.74 ns
behind the patch (5 at up to 0.16 ns in run 51). The room around the late change's new cells is at 83.7%
in the worst 40 um bin, above the plan's 60%, and the first revision's clock
tree already fills the room that placement clears (runs/late_change_room.rst).
The first revision's slew pin at 1.002 ns is fixed at commit 6581dbc in a
trial (run 48) and has no pending row. The block is not signed off.

The project's own checks that stand beside sign-off are `make check-clocks`
(insertion delay and skew over all sinks at every corner and mode),
`make check-scan` (a shift through every chain of the final netlist),
`make check-idle-power` (idle against full-load standard-cell power) and
`make check-four-state` (no unknown control output after reset, Icarus).
`make signoff` runs them after the sign-off run.
