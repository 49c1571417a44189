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
layout. Release 1.7 (commit 50a083e) is the current release. It sends the
training symbols of 3GPP TS 45.002, which earlier releases had inverted, and
does the first APB access after `presetn` normally whichever edge each reset
synchronizer takes the release on. The block is not signed off. Setup at the
slow corner is the only open item of either revision's sign-off run, missed
mostly in the add-compare-select loop, and the clock skew, now judged on
sign-off's extraction with the 5% derates that the targets name, is 0.65 ns
against 0.6 ns. The tables below say what is met.

![Routed block](runs/layout.png)

*Final layout of the first revision from the release 1.7 build of commit 50a083e (runs/release.rst),
drawn by `make pictures`:
sample memories in the west column, forward-metric memories on the north
edge, a-priori and extrinsic pairs in the east corners, the trellis engine in
the middle. The TopMetal1 and Metal5 supply straps and the clock nets are
drawn, signal wiring is hidden.*

## Targets and results

The RTL of release 1.7 is that of commit b0e8023, and the RTL of release 1.5
that of commit 121e604, both with the outline that the specification derived
at the first freeze (commit 121e604, RTL freeze). The block is flat, so the
sign-off timing is the flat timing of the block. Each release's figures come
from one `make signoff` in a fresh clone with an empty build folder, which
built the first revision from synthesis to GDS, ran the closure ECO in two
passes on it, laid out the second revision on that layout, and built the
views and ran both sign-off runs and every own check: the build of commit
77a0e4b for release 1.5, and the build of commit 50a083e for release 1.7,
which started at commit b0e8023 and moved forward three times before the
stages that the moves changed (runs/release.rst). Release 1.5's clock figures
were taken on the flow's extraction with the derates removed. Release 1.7's
are on sign-off's extraction of each corner with the derates, and the same
layout reads 0.383 ns of skew and 2.630 ns of insertion the old way.

### First revision

Sign-off figures are from `signoff run signoff/aegirine_eq.toml -j 8 --record`
in each build. Both verdicts were SIGNOFF OPEN, with setup open (its miss
listed in signoff/pending), 28 checks passed for release 1.5 and 27 for
release 1.7, whose lock check was not applicable in the build's clone and
passes in CI. OPEN is not a pass, and the block is not signed off.
runs/signoff.csv holds the main figures of the release 1.7 build.

| target (specification) | limit | release 1.5, build of 77a0e4b | release 1.7, build of 50a083e | check |
|---|---|---|---|---|
| core clock, slow corner | 8.547 ns, setup slack >= 0 | -1.46 ns in func, 243 endpoints (242 in the loop and its relative metrics, `branch[274]` at -0.05 ns); met in shift | -1.34 ns in func, 259 endpoints (227 in the loop and its relative metrics, 20 in the correlator at up to -0.85 ns, 10 in the canceller at up to -0.14 ns, 2 in the soft output); met in shift | signoff slack |
| core clock, typical and fast corners | setup slack >= 0 | met | met | signoff slack |
| hold, every corner and mode | >= 0 | met, 0.054 ns at the fast corner | met, 0.051 ns at the fast corner | signoff slack |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits | met | met | signoff electrical |
| clock slew, port registers near the clock mean | 150 ps; 0.5 ns | met | met | signoff clocks |
| throughput `burst_cycles` | <= 800 | 441 | 441 | signoff bench (workload) |
| core clock insertion delay | <= 3.0 ns | 2.746 ns slow, 1.852 ns typical, 1.346 ns fast | 2.861 ns slow, 1.865 ns typical, 1.302 ns fast | make check-clocks |
| core clock skew, all sinks | <= 0.6 ns | 0.507 ns slow, 0.399 ns typical, 0.322 ns fast | **0.651 ns slow (fails)**, 0.456 ns typical, 0.331 ns fast | make check-clocks |
| SRAM clock lead, slow corner | at most 0.3 ns early | 0.10 to 0.27 ns early | 0.12 to 0.21 ns early | make check-clocks |
| outline | 3:2 at 50% | 2472.48 x 1648.08 um, 50.4% at the floorplan | the same | locked goal, floorplan check |
| routing | no overflow, no violation | 0 overflow, 0 violations, no open | 0 violations, no open; one overflow in each of about twelve gcells at global routing, which detailed routing cleared | flow, signoff routing |
| DRC, LVS | no violation | both pass (the kit's deck; density not checked, SRAM macros as black boxes) | both pass, with the same notes | signoff drc, lvs |
| antennas | no violation | none | none | signoff antenna |
| static IR drop | 2% a rail | 0.10% VDD, 0.13% VSS | 0.14% VDD, 0.17% VSS | signoff ir |
| idle power | <= 15% of full load | 5.5% | 5.4% | make check-idle-power, extracted parasitics |
| scan shift, nine chains | every chain shifts | pass | pass, with the shift-mode resets | make check-scan |
| no unknown control output after reset | none | pass (Icarus, flops without reset started at 0 and at 1) | pass | make check-four-state |
| bench, coverage, mutants, netlist bench | signoff bars | pass | pass, the bench with bursts of the standard's training symbols | signoff bench, coverage, mutants, gatesim |
| first APB access after `presetn` | done normally | not tested | pass, 72 accesses with a first stage held back | make check-first-access |
| equivalence, netlist against the RTL, crossings | signoff bars | pass | pass, every rtl point proved | signoff equiv, rtl, crossings |
| logic cells (requirements' estimate about 32,000; locked planned size 64,000) | 1.5 x 64,000 | passes (63,627 logic cells; runs/cell_count.rst gives why it is twice the estimate) | passes (63,553) | signoff size |
| lockstep against the first verified RTL | no mismatch | 12 runs, no mismatch (e012426) | 12 runs, no mismatch, with both mends in the reference (c9aece7) | make lockstep (runs/lockstep.rst) |

### Second revision

The second revision is laid out by `make eco-layout` on the first revision's
final layout, repaired on sign-off's extracted parasitics by `make
eco-repair`, and signed off with `signoff run signoff/aegirine_eq_eco.toml
--record` from the patched copy. The patch weights the three entering
a-priori values after the lane select, and applies to both RTLs with no
offset and no fuzz. Both verdicts were SIGNOFF OPEN with setup open, with 28 checks passed in each, the lock check of release 1.7 not applicable in the build's clone. Earlier releases are in runs/release.rst.

| target | limit | release 1.5, build of 77a0e4b | release 1.7, build of 50a083e | check |
|---|---|---|---|---|
| RTL: bench, mutants of the changed code | signoff bars | pass (12 runs; 16 of 16 items) | pass in the sign-off run (bench, coverage, mutants) | make eco-bench, eco-mutants (runs/late_change_repair.rst) |
| RTL with the bit clear against the first verified RTL | no mismatch | 12 runs, no mismatch | 12 runs, no mismatch | make eco-lockstep |
| existing cells moved | <= 400 | 31 | 28 | signoff goals |
| clock tree, pins, pin order, outline, TopMetal1 and TopVia1 | unchanged | unchanged but for the new flops on existing leaves (no grid layers held) | unchanged but for the new flops on existing leaves, with the TopVia1 and TopMetal1 layers held too | signoff frozen |
| macros, supply shapes and vias | unchanged | not checked | unchanged: 12 macros, 10,363 supply shapes and 60,766 vias | make check-frozen |
| core clock, slow corner | setup slack >= 0 | -1.52 ns, 244 endpoints (the loop; none in the canceller's window; `branch[274]` at -0.06 ns) | -1.36 ns, 260 endpoints (228 in the loop; 32 in the correlator, canceller and soft output at up to -0.88 ns; none in the canceller's window) | signoff slack |
| hold, every corner and mode | >= 0 | met, 0.054 ns | met, 0.051 ns | signoff slack |
| slew, capacitance and port buffers | Liberty and SDC limits | met | met | signoff electrical |
| routing, antennas, DRC, LVS | no violation | pass | pass | signoff routing, antenna, drc, lvs |
| equivalence with the resynthesized patched RTL | proved | pass | pass | signoff equiv |
| static IR drop | 2% a rail | 0.10% VDD, 0.14% VSS | 0.14% VDD, 0.17% VSS | signoff ir |
| clock skew, insertion, SRAM lead (own check) | 0.6 ns, 3.0 ns, 0.3 ns | 0.540 ns, 2.779 ns, 0.273 ns, pass | **0.648 ns (fails)**, 2.858 ns, 0.214 ns | make check-clocks |
| scan shift, idle power, four-state (own checks) | as the first revision | pass, 5.4%, pass | pass, 5.4%, pass | make check-scan, check-idle-power, check-four-state |

Every open item stands in signoff/pending with its figure. The records in
runs/ give the tool's own lines for each figure.

## Release 1.7

Release 1.7 is the state of commit 50a083e and its build (runs/release.rst).
Its RTL (commit b0e8023) takes a training bit of 0 as symbol 0 and a bit of 1
as symbol 4, as 3GPP TS 45.002 sends them, and the APB side's view of the
core reset has no reset of its own, so that it has settled whenever the APB
slave leaves reset. The bench runs bursts built from the standard's training
symbols and counts wrong decisions against the sent bits, and `make
check-first-access` holds one synchronizer's first stage back by a cycle
after each release of `presetn`. Both tests fail on the RTL before the mends
(runs/release.rst, Tests of the two mends). The clock report judges the
targets on sign-off's extraction of each corner with the 5% derates, and
removes the common path's pessimism for each pair of sinks. The closure's
balance-chain trim counts for that, at 0.30 ns after the earliest late
arrival. Antenna repair keeps the routing's overflow.

| revision | sign-off verdict | listed misses |
|---|---|---|
| first | SIGNOFF OPEN, 27 checks passed, setup open | setup -1.34 ns at the slow corner, 259 endpoints (the loop and its relative metrics, and 32 in the correlator, canceller and soft output); clock skew 0.651 ns at the slow corner (make check-clocks) |
| second | SIGNOFF OPEN, 28 checks passed, setup open | setup -1.36 ns at the slow corner, 260 endpoints (the loop and its relative metrics, and 32 in the correlator, canceller and soft output); clock skew 0.648 ns at the slow corner |

`make signoff` exited with status 1 on this build, since the clock report
of each revision failed on skew. The skew runs from a soft-output register
behind two cascaded clock gates of tap cell x3y1, with no balance chain in
front of it, to the clock pin of `u_smp_mem2` on another branch of the trunk,
and 0.23 ns of it is the derates' difference between late and early
arrivals. The hand-off views of both revisions were built, and are build
results, not committed.

## Release 1.5 and the release 1.6 build

Release 1.5 is the state of commit 77a0e4b and its build (runs/release.rst):
the frozen RTL of commit 121e604 for the first revision, the patch with the
weight after the lane select for the second, and the flow, two-pass closure,
late-change and two-pass repair scripts. Both verdicts were SIGNOFF OPEN,
with setup missed by 1.46 ns in the first revision and by 1.52 ns in the
second, and every own check passed as the checks were then written. Its RTL
inverts the training symbols, and its first APB access after `presetn` can
end with an error.

The release 1.6 build (commit 86190c8, RTL frozen at commit 58a4a7a) was not
adopted: both revisions missed setup by 1.27 and 1.29 ns, and the clock report
of that time failed skew at 0.678 and 0.680 ns. Releases 1.4 (commit
c7fae91), 1.3 (commit 1777998), 1.2 (commit 87c5e8f), 1.1 (commit 023485e)
and 1.0 (commit 2a02162) are superseded (runs/release.rst). The builds of
commits 395a9a1, 0e0dcad, 7ec324b and b0903aa were not releases.

## Required tools

The project needs the machine's `signoff` command, which is the sign-off of
this block, and OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT`), Yosys with `read_slang`, Verilator, Icarus Verilog, OpenROAD,
KLayout and Python 3 with NumPy.

## Test command

`make test` runs the landing checks, and `.ci/run` calls it: signoff's lock,
design, bench and coverage checks and its mutants on the RTL, every bench
run with the top built at eight states against the model's eight-state cases
(`make bench8`), the model's regeneration of the test cases, the first-access bench (`make
check-first-access`, which holds one synchronizer's first stage back by a
cycle at each release of `presetn` and requires every first access after it
to be done normally), the flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check on the
placed design, and `signoff run --early` on it.

Other targets: `make bench` (the bench alone), `make lockstep` (current RTL
against the first verified RTL over every bench run), `make cases` (the
model's test cases), `make synth floorplan place cts route final` (the flow),
`make place-probe` (the placed design's timing before and after setup repair
over every endpoint, by which changes to the loop are judged),
`make mutant-proof-loader` and `make trellis-gate-proof` (the proofs that the
two mutants which survive the bench change no output, runs/mutant_proof_loader.rst
and runs/mutant_proof.rst), with `make mutant-proof-loader-demo` and
`make trellis-gate-proof-killed` (the same proofs on a changed copy, which must
give a counterexample),
`make closure` (the closure ECO on the routed layout in two passes, which
gives the first revision's final layout), `make check-clocks check-scan check-idle-power
check-four-state` (the project's own checks on a database), `make
check-frozen` (the second revision's macros and supply shapes against the
first revision's final layout), `make eco-tree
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
| tb/ | top-level testbench, engine unit bench, lockstep harness and reference, scan bench, mutant proofs |
| tests/cases/ | generated test cases (model/make_cases.py) |
| flow/ | constraints by mode, flow settings and hook scripts |
| signoff/ | sign-off configuration, locked limits, open items |
| scripts/ | own checks and helper scripts |
| runs/ | run table and run records |

## Status

Closed in the release 1.7 build for both revisions: every sign-off check but
setup, and of the own checks the clock insertion, the SRAM lead, scan shift,
idle power, the four-state check and the first-access bench. The closure ECO
(make closure) runs in two passes on sign-off's parasitics. The first removes
single-load buffer chains on failing setup paths, repairs setup with the
clock tree held and buffers the weak drivers of slow nets on the paths still
failing, and both repair hold, slew, nets near the slew limit, bare ports and
clock leaves. It shortens the balance chains in front of late clock sinks,
and routes the clock trunk anew in its own session (runs/closure_trunk.rst,
runs/closure_setup_repair.rst). The late change is delivered as a patch to a
copy of the RTL and testbench (eco/late_change.patch, CTRL bit 11) with its
model, cases, bench runs and lockstep run, and as scripts on the routed
layout (make eco-layout, make eco-repair). In the second revision hold, slew, capacitance, moved cells, the frozen tree and grid layers, routing, DRC, LVS, equivalence and IR drop pass in the release 1.7 build (runs/release.rst).

Open, each in signoff/pending with its figure and cause:

- Setup in the add-compare-select loop: -1.34 ns at the slow corner in the
  first revision and -1.36 ns in the second on the release 1.7 build, where
  release 1.5 read -1.46 and -1.52 ns. The restructurings of the RTL and the
  closure steps tried so far did not close it (runs/loop_timing.rst,
  runs/closure_setup_repair.rst). Read with ideal clocks on release 1.5's
  parasitics, the loop still missed by 1.22 ns, and its worst path carried
  3.2 ns of buffers against 5.5 ns of logic, so most of the miss is the wiring
  across the array, and the clock tree's skew added 0.25 ns (run 69). Four
  later attempts missed as well (runs 70 to 73). Forming the
  survivor-dependent branch terms a step ahead took 0.75 ns of logic out of
  the loop but gained nothing at placement and added 31 to 36% of cell area,
  so it was not adopted. Registering the a-priori sums a stage ahead of the
  branch tables (commit 58a4a7a) met `branch[274]` and gained 0.19 ns on the
  loop at sign-off (runs 75, 76 and 80, runs/table_stage.rst).
- Setup outside the loop on the release 1.7 build: 20 correlator endpoints at
  up to -0.85 ns, most of them from `scaled[0][1]` on a path of 51 cells and
  8.2 ns, ten canceller endpoints at up to -0.14 ns and two of the soft
  output at -0.02 ns in the first revision. The second revision misses the same classes (32 endpoints, up to -0.88 ns), and none of the canceller's window behind the patch. The release 1.6 build
  missed six such endpoints by up to 0.19 ns, and the longer correlator path
  of this layout was not examined further.
- Clock skew at the slow corner with the 5% derates on sign-off's
  extraction: 0.651 ns in the first revision and 0.648 ns in the second, against 0.6 ns.
  The latest sink sits behind two cascaded clock gates with no balance chain
  to shorten, the earliest is an SRAM clock pin on another branch of the
  trunk, and the derates alone put 0.23 ns between late and early arrivals.
  About 0.05 ns is missing. A later clock on the earliest SRAM pins (they now
  lead the register mean by up to 0.21 ns, where the plan allows 0.3 ns) or
  fewer stages behind the cascaded gates would give it, and neither was
  tried.
- The room around the late change's new cells: 84.7% in the worst 40 um
  bin on the release 1.7 build (83.7% on release 1.5), above the plan's 60%,
  since the first revision's clock tree already fills the room that
  placement clears (runs/late_change_room.rst).
- The macros and the lower layers of the power grid of the second revision,
  which the [frozen] table of signoff cannot hold apart from the cells and
  signal wires that the change moves. `make check-frozen` stands in for them
  and found every macro and supply shape and via unchanged in the release 1.7 build.

The block is not signed off.

Sign-off checks pass with the notes below on the release 1.7 build, which
limit what they show. Each names what stands in for the part left out.

| check | note | what stands in |
|---|---|---|
| mutants | two survivors: the decision gate's enable with `!token_backward[LOOP_STAGE]` held at 1 (rtl/eq_trellis.sv), and the loader's `tap_write` with `head_valid` held at 1 (rtl/eq_loader.sv) | `make trellis-gate-proof` proves the first gives the same outputs in every cycle from reset (smtbmc yices, 306 s, and z3, 1,538 s, k-induction at depth 1, runs/mutant_proof.rst). `make mutant-proof-loader` proves the second gives the same loader outputs and the same tap fields in every half that the current load has written (smtbmc z3, 13 s); that the engine reads no other half is argued from the RTL and not proved (runs/mutant_proof_loader.rst). Both proofs assume that the two copies power up in the same unknown state. |
| equiv, rtl | compared only with `scan_en` and `test_mode` low; `scan_out` not compared | `make check-scan` shifts every chain of the final netlist and drives each reset in shift mode |
| crossings | the shift mode was not searched, and the shift-mode entry for `rst_n` and `presetn` is listed with its reason and not verified; structure only | `make check-scan` drives each reset from its port in shift mode, alone and together, and reads every chain against the reset values (runs/scan_reset.rst); recovery and removal at shift speed and a reset with the clocks running are not checked; the bench drives traffic and resets across both clocks |
| drc, lvs | SRAM macros as black boxes; density not checked | the kit's macros are taken as delivered; density is not checked by any own script |
| ir | static, with ideal supplies at the feed points of power.sources | none; dynamic drop is not analyzed |
| power | activity from a run without cell delays, so no glitch power | none |
| corners | the kit's extraction rules are nominal only; maximum and minimum RC are scaled | none |
| routing | some LEF58_ENCLOSURE rules skipped by the router's checker; non-default-rule nets held to the LEF's spacing | signoff drc on the GDS |
| coverage | 49 points in constant functions or in code that constants switch off are not counted | none |
| constrained | `rst_n` and `presetn` are timed by set_max_delay alone | the bench's reset tests at the specified lengths, and `make check-first-access` for a release that the two synchronizers take on different edges |
| lock | not applicable in the release build, whose clone had no locked limits beside it | `make test` in CI runs it on the same files |
| frozen (second revision) | holds the clock tree, pins, outline and the TopVia1 and TopMetal1 layers, not the macros or the lower grid layers | `make check-frozen` compares every macro's place and every supply shape and via with the start layout |

The project's own checks that stand beside sign-off are `make check-clocks`
(insertion delay and skew over all sinks at every corner and mode, on
sign-off's extraction of each corner with the constraints' 5% early and late
derates, skew taken pair by pair with the common path's late and early
difference removed), `make check-frozen` (every macro's place and every
supply shape and via of the second revision against its start layout, for
what the [frozen] table of signoff cannot hold),
`make check-scan` (a shift through every chain of the final netlist),
`make check-idle-power` (idle against full-load standard-cell power) and
`make check-four-state` (no unknown control output after reset, Icarus).
`make signoff` runs them after the sign-off run.
