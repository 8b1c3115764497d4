# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, at 1.1 GHz, with
seven 256x128 SRAMs for the model-set table.

![routed layout of release 1.3, run r36](runs/route_r36.png)

## Release 1.3

Release 1.3 of `felis_ppe` is commit d8885aa. It takes release 1.2's
function into the source and rebuilds the block with a clock tree of its
own for the probe pipeline. rtl/, tb/, the model, the cases and design.json
carry the trigger mask, and the block is built from them like any other
function; eco/ and the ECO's sign-off configuration left the repository and
stay in release 1.2's commit. P0, P1 and P2 each hang on a branch of one
shape below a head and a trunk buffer of their own, placed so that no stage
of the count is clocked later than the stage that launches into it
(FELIS-PPE Specification, section 10.4; FELIS-PPE Design Review, rows T-1 to
T-11). The ECO on the routed database now also mends hold misses inside the
block by swapping the capturing clock buffer to SLVT (FELIS-PPE Run Records,
section 38).

Its release run, r36 (FELIS-PPE Run Records, section 39), is `make signoff`
from a fresh clone of that commit with no commit pulled in, which printed
SIGNOFF PASS (29 groups passed, with rebuilt, goals and record) and passed
every own check, and then `signoff run signoff/felis_ppe.toml --release` on
its build, which printed SIGNOFF PASS with nothing open. A run of its own
with `--record` on r36's build wrote runs/signoff.csv unchanged. The figures
below are r36's. The repository keeps no tags, so the release is named by
its commit:

    git checkout d8885aa && make signoff

Releases 1.2 and 1.1 build from their own commits:

    git checkout d70e321 && make signoff    # release 1.2
    git checkout 01f568d && make signoff    # release 1.1

| Target | Specification | Release run r36 (commit d8885aa) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 29 groups passed, in `make signoff` and with --release |
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | +15.1 ps |
| Hold slack, FF, extracted, func and shift | >= 0 | +8.4 ps |
| Port registers from the mean arrival | <= 45.45 ps | 25.0 ps |
| Clock slew at register pins, TT | <= 60 ps | 44.3 ps |
| Accumulate loop, single cycle, one leaf | >= 0, no exception | +257.7 ps |
| Throughput | 1 sample per cycle | 1.0 |
| Probe to trigger latency | <= 15, constant | 9, constant |
| Outline | <= 35,404 um2 (locked goal) | 35,403 um2 |
| LEF abstract | the locked one | byte-identical |
| SLVT share | <= 28% | 13.9% |
| Cells | about 50,000 | 50,685 synthesized, 51,807 placed |
| Utilization | 48% at the start | 48.70% routed |
| Static drop per rail | <= 3% | 0.47% |
| Power (workload, TT) | none set | 57.66 mW (upper bound) |
| DRC and LVS | clean | clean |
| Line and branch coverage, mutants (all, control) | 90%, 85% and 70% | 100%, 100%, 96.7% and 95% |
| Own checks | all pass | every step of `make signoff` |

Release 1.3's aims, against release 1.2's release run r32 and the first
full build r34 (FELIS-PPE Run Records, sections 37 to 39):

| Aim | Release 1.2 (r32) | Run r34 | Release 1.3 (r36) | Met |
|---|---|---|---|---|
| Every P0, P1, P2 register on its stage's branch (clock check) | no (P0, P1 fail) | yes | yes | yes |
| Hold buffers in the final database | 2,846 | 1,514 | 1,514 | yes (<= 2,000) |
| Hold buffers from global route's repair | 472 | 47 | 47 | yes (<= 100) |
| Hold slack at FF, func and shift | +4.6 ps | +2.1 ps | +8.4 ps | yes (>= +8.0) |
| Port skew at the port registers, SS | 36.0 ps | 29.1 ps | 25.0 ps | yes (<= 30) |
| Setup slack at SS | +15.2 ps | +15.1 ps | +15.1 ps | yes (>= +10) |
| Accumulate loop, one leaf | +242.6 ps | +257.7 ps | +257.7 ps | yes (>= +200) |
| SLVT share | 15.0% | 13.9% | 13.9% | yes (<= 15.0%) |
| Cell area | 6,673.6 um2 | 6,539.6 um2 | 6,539.6 um2 | yes (below) |
| Power, workload, TT | 58.33 mW | 57.65 mW | 57.66 mW | yes (below) |
| LEF abstract | release 1.0's | byte-identical | byte-identical | yes |

Closed: the source with release 1.2's function and every bench run of
releases 1.1 and 1.2 (the second workload seed as an `[[extra_bench]]`,
see the test command); the probe pipeline's tree planned, reviewed, built
and measured; every aim above, the hold aim at the second of its attempts
(the first, r34, left +2.1 ps); power by group (run records, sections 37
and 38; integration notes, section 10); the timing models under views/
and the integration notes, with the pin changes from release 1.2; CI in
two phases. signoff/pending is empty.

Open in release 1.3: nothing that sign-off or the own checks judge.
Weaknesses, not misses: the locked bench writes no CTRL bit 1 while
STATUS.core_in_reset is 1 (row E-5); mutants survive the locked bench
(in r36, `u_window.energy[44]` stuck at 0 and the fabric reset
synchronizer's first stage stuck at 1; CI's draw has also left
`u_gather.u_feature_gate.scan_mode` inverted at the probe P2 gate's test
enable), and the locked bench cannot be changed for them; the
second workload seed counts for coverage and mutants except at a release,
where the bench's twelve runs are taken alone; memory M2's clock buffer
hangs 157 um from its register-tree driver, which the ECO offsets with two
SLVT swaps rather than the tree stage placing it nearer; the memory figures
rest on the typical-only fakeram model.

## Release 1.2

Release 1.2 of `felis_ppe` adds the trigger mask, CTRL bit 1 (FELIS-PPE
Interface, sections 3.2 and 5.3): with the mask taken at a start at 1,
`trig_over_budget` stays 0 while STATUS.trigger still records every trigger,
so software can watch the window energy against its budget without the
trigger pin stopping the emulator. It is a functional ECO on release 1.1's
routed database (FELIS-PPE Specification, section 12). It is built from
its own commit, d70e321, where the RTL, bench and model changes are
patches in eco/, which `make eco-src` applies to a copy under
build/eco/src, the ECO is the scripted stage eco/eco.tcl, and
signoff/felis_ppe_eco.toml signs it off with the same locked limits, a
frozen layout and goals for cells added and nets rerouted:

    git checkout d70e321 && make signoff

Release 1.2 of `felis_ppe` is commit d70e321. Its release run, r32
(FELIS-PPE Run Records, section 35), is `make signoff` from a fresh clone
of that commit with no commit pulled in, which built release 1.1 again
(its final database byte-identical to release 1.1's release run), printed
SIGNOFF PASS for release 1.1's configuration and for the ECO's, and
passed every own check on both (31 of 31 steps of `make signoff`), and
then `signoff run signoff/felis_ppe_eco.toml --release` on its build,
which printed SIGNOFF PASS with nothing open. The figures below are r32's.
Release 1.1 (commit 01f568d) still builds with `make signoff` from its own
checkout, and `make signoff` on release 1.2's commit builds it first.

| Target | Specification | Release run r32 (commit d70e321) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 31 groups passed, 3 not applicable, in `make signoff` and with --release |
| Frozen: ports, pins, pin order, outline, placement | unchanged | unchanged (5 of 5) |
| Cells added, removed, resized, moved | goal <= 62 added | 27, 0, 0, 0 |
| Nets rerouted | goal <= 280 | 138 |
| ECO stage time, 8 threads | none set | 2,984 s (1,298 s in run r31, on the same inputs) |
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | +15.2 ps |
| Hold slack, FF, extracted | >= 0 | +4.6 ps |
| Port registers from the mean arrival | <= 45.45 ps | 36.0 ps |
| Clock slew at register pins, TT | <= 60 ps | 41.5 ps |
| Accumulate loop, single cycle | >= 0, no exception | +242.6 ps |
| trig_over_budget output path (ECO's extraction) | >= 0 | +282.0 ps |
| Probe to trigger latency | <= 15, constant | 9, constant |
| LEF abstract | equal to release 1.1's | byte-identical |
| SLVT share | <= 28% | 15.0% |
| Line and branch coverage, mutants | 90%, 85% and 70% | 100%, 100%, 96.7% and 95% |
| Own checks on the ECO | all pass | 13 of 13 steps, with release 1.1's 18 |

Closed: the trigger mask as specified, planned and reviewed (FELIS-PPE
Design Review, rows E-1 to E-11), tested in the patched bench
(`+test=trigger_mask` and the updated `+test=ahb_errors`), and built as a
scripted stage on release 1.1's routed database, with the ECO's views
under eco/views; both configurations and every own check on both in one
`make signoff`; the release run. signoff/pending is empty.

Open in release 1.2: nothing that sign-off or the own checks judge.
Weaknesses, not misses: the patched bench writes no CTRL bit 1 while
STATUS.core_in_reset is 1 (row E-5), which only equiv and rtl against the
patched RTL cover; the ECO's repair loop has a hold-buffer branch that no
run has needed, so it is untested; incremental detailed routing treats
the whole die and routed 71 neighbouring nets again; the compute copy
`u_ctrl.trig_mask` ends chain 0 with 113.7 um more scan wire.

## Release 1.1

Release 1.1 of `felis_ppe` is commit 01f568d. It gives the probe pipeline
and its hold cells room beside the probe strip, at their cause, and keeps
the function, outline, pins, keep-out, corridor, testbench and every locked
limit of release 1.0. Its release run, r29 (FELIS-PPE Run Records, section
32), is `make signoff` from a fresh clone of that commit with no commit
pulled in, which printed SIGNOFF PASS with the locked outline goal and
passed every own check (18 of 18 steps), and then `signoff run
signoff/felis_ppe.toml --release` on its build, which printed SIGNOFF PASS
with nothing open. Its final database is byte-identical to that of run
r28, the closing run of commit 2861434 (section 31), and the figures below
are r28's and r29's. The repository keeps no tags, so the release is named
by its commit. It builds from that commit:

    git checkout 01f568d && make signoff

What changed from release 1.0:

- The memory row stands 1.944 um further east, so the channel between the
  probe strip and memory 0 is 8.53 um wide, against 8.43 um derived from
  the measured cells, clock buffers and hold buffers at the placement
  density (FELIS-PPE Specification, section 10.2). The plan's review found
  three faults, which are answered (FELIS-PPE Design Review, rows P-1 to P-3),
  and the floorplan check holds the channel's width. clk_core and the
  south pins keep their positions, so the LEF abstract is byte-identical to
  release 1.0's.
- The input and hold buffers of the probe inputs join the probe strip's
  group, which detailed placement had kept them out of.
- The scan chains are ordered again by clock leaf once the tree is built,
  which took the hold buffers on scan inputs from 664 to 160 at the tree
  (FELIS-PPE Run Records, section 27).
- Every scan_in pin drives a buffer beside it.
- The timing models under views/ and the integration notes' figures are
  renewed; the integration notes list what changed at the pins.

| Target | Specification | Release run r29 (commit 01f568d) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 groups passed, 4 not applicable |
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | +15.4 ps |
| Hold slack, FF, extracted | >= 0 | +4.8 ps |
| Port registers from the mean arrival | <= 45.45 ps | 36.1 ps |
| Clock slew at register pins, TT | <= 60 ps | 41.5 ps |
| Memory clock pins from the register mean | <= 45 ps at SS and FF | within |
| Accumulate loop, single cycle | >= 0, no exception | +242.6 ps |
| Accumulate loop on one clock leaf (own check) | one leaf | one |
| Slew and capacitance limits | none over | none over, none before the ECO |
| Throughput | 1 sample per cycle | 1.0 |
| Probe to trigger latency | <= 15, constant | 9, constant |
| Outline | <= 35,404 um2 (locked goal) | 35,403 um2 |
| Probe channel (own check) | >= 10.43 um from the probe strip to memory 0 | 10.584 um |
| Starting utilization | 48% | 49.1% routed |
| SLVT share | <= 28% | 15.0% |
| Cells | about 50,000 | 50,622 synthesized, 53,234 placed |
| Static drop per rail | <= 3% | 0.54% |
| Power (workload, TT) | none set | 58.3 mW (upper bound) |
| DRC and LVS | clean | clean |
| Line and branch coverage | 90% | 100%, 100% |
| Own checks | all pass | 18 of 18 steps |

Figures come from the run records, and throughput, latency and coverage
from the bench of the same run. The memory figures rest on the
typical-only fakeram model and are estimates. The figures of earlier runs
are in the run records' table (section 1).

Before and after (FELIS-PPE Run Records, sections 27, 30 and 31). Release
1.0's column was measured on run r25, which rebuilt release 1.0's final
database byte for byte. The channel, hold-buffer and move figures of
release 1.1 were measured on run r27's databases, which r28 built again
(the placed and tree databases byte-identical, the final DEF, netlist and
extraction identical).

| Figure | Release 1.0 (r25) | Release 1.1 (r28, r29) |
|---|---|---|
| Hold buffers, final database | 3,063 (310.7 um2) | 2,846 (276.7 um2) |
| Hold buffers in the probe channel, final | 2,251 | 1,463 |
| Hold buffers after the tree | 2,999 | 2,374 |
| Densest channel bin after the tree's hold repair | 98.2% | 93.0% (97.2% before legalization) |
| Cells the tree's legalization moved over 5 um | 940 | 11 (clock tree) |
| Largest legalization move outside the clock tree | 31.9 um | 2.8 um |
| Slew or capacitance pins before the ECO, at sign-off | 0, 0 | 0, 0 |
| Setup, hold (sign-off) | +14.3 ps, +7.7 ps | +15.4 ps, +4.8 ps |
| Port skew (limit 45.45 ps) | 28.4 ps | 36.1 ps |
| Cells, cell area, utilization | 53,456, 6,698.1 um2, 49.16% | 53,234, 6,670.3 um2, 49.08% |
| Power, wire length | 58.8 mW, 411.4 mm | 58.3 mW, 394.9 mm |

Closed: every target above; the release's four aims (no channel bin over
100% after the tree's hold repair, no legalization move over 15 um, no
slew or capacitance pin left for the ECO, fewer hold cells than release
1.0); the locked testbench equal to tb/; the channel's width derived,
reviewed and checked; the views renewed with the LEF abstract unchanged;
the closing run and the release run. signoff/pending is empty.

Open in release 1.1: nothing that sign-off or the own checks judge.
Weaknesses, not misses: the P0 clock branch now arrives about 15 ps
before the register mean and the P1 registers after it, so the paths from P0 to P1 take about
1,100 hold buffers, global route's repair added 472 hold buffers against
65 in release 1.0, hold slack fell from +7.7 to +4.8 ps and port skew rose
from 28.4 to 36.1 ps of 45.45 ps. One P0 register,
`u_probe_in.p0_count[511]`, hangs on a trunk net outside the probe branch,
which stopped a trial that fed the P0 branch from a later level. The probe
inputs' buffers join the strip only after the tree; they could join it at
placement, which needs a run.

## Release 1.0

Release 1.0 of `felis_ppe` is commit 6fb659c. Its release
run, r24 (FELIS-PPE Run Records, section 25), is `make signoff` from a
fresh clone of that commit with no commit pulled in, which printed SIGNOFF
PASS with the locked outline goal and passed every own check (18 of 18
steps), and then `signoff run signoff/felis_ppe.toml --release` on its
build, which printed SIGNOFF PASS with nothing open. Its final database is
byte-identical to that of run r23, the closing run of commit 9231ba3
(section 24), and the figures below are r24's. Run r25 rebuilt the same
final database from that commit (section 26), which still builds with
`make signoff` from its own checkout.

| Target | Specification | Release run r24 (commit 6fb659c) |
|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 30 groups passed, 4 not applicable |
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | +14.3 ps |
| Hold slack, FF, extracted | >= 0 | +7.7 ps |
| Port registers from the mean arrival | <= 45.45 ps | 28.4 ps |
| Clock slew at register pins, TT | <= 60 ps | 34.1 ps |
| Memory clock pins from the register mean | <= 45 ps at SS and FF | within |
| Accumulate loop, single cycle | >= 0, no exception | +248.8 ps |
| Accumulate loop on one clock leaf (own check) | one leaf | one |
| Slew and capacitance limits | none over | none over |
| Throughput | 1 sample per cycle | 1.0 |
| Probe to trigger latency | <= 15, constant | 9, constant |
| Outline | <= 35,404 um2 (locked goal) | 35,403 um2 |
| Starting utilization | 48% | 49.2% routed |
| SLVT share | <= 28% | 14.9% |
| Cells | about 50,000 | 50,622 synthesized, 53,456 placed |
| Static drop per rail | <= 3% | 0.44% |
| Power (workload, TT) | none set | 58.8 mW (upper bound) |
| DRC and LVS | clean | clean |
| Line and branch coverage | 90% | 100%, 100% |
| Own checks | all pass | 18 of 18 steps |

Figures come from the run records, and throughput, latency and coverage
from the bench of the same run. The memory figures rest on the
typical-only fakeram model and are estimates. The figures of earlier runs,
r1 to r23, are in the run records' table (section 1).

Closed: every target above; the four-state reset simulation with a
one-cycle power-up reset in every order with `hresetn`; hold on
input-port paths by data-path delay before routing; the crossbar select
paths' margin at its cause; the memory clocks within their window; the
final utilization at its cause; the monitor corridor in the layout and the
abstract, with its review and checks; the hand-off SDC resolved per mode
and corner and the timing models checked against the flat block; the
release views under views/, which every whole sign-off run rebuilds and
compares; the release run. signoff/pending is empty.

Open in release 1.0: nothing that sign-off or the own checks judge. A
weakness stays: the channel between the probe strip and memory 0 is too
narrow for the probe pipeline and its hold cells, which gave run r21's 22
pins over the slew and capacitance limits; r22 to r24 have none, without a
fix aimed at them. Release 1.1 removes it at its cause (above).

## RTL freeze

The RTL was frozen at commit ca06412. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit:
8174cb4 (the power-up reset, from the failing four-state reset simulation)
and 20553eb (the crossbar select copies, from the select paths' lost
margin). The outline follows from 48% starting utilization of the
synthesized netlist with scan flops (6,213 um2 of cells, 194 um2 of taps,
9,831 um2 of memories) at 3:2: a die of 230.445 x 153.630 um (35,403 um2)
around a core of 226.422 x 149.850 um (33,929 um2). The floorplan is built
on it, and the outline is a locked goal.

## Tools

The build needs the installed ASAP7 kit, OpenROAD-flow-scripts, Yosys,
OpenROAD, OpenSTA, Icarus Verilog, Verilator and the `signoff` command,
which is the project's sign-off. Only SIGNOFF PASS is signed off.

## Test command

    make ci

It runs, in two phases whose steps run side by side, the model tests,
`signoff run signoff/felis_ppe.toml --only
lock,design,bench,coverage,mutants` and the flow through detailed
placement, then the constraint, macro and supply checks of the placed
database, the floorplan, scan and SLVT checks, their bad-input tests and
`signoff run --early` on it. Each step writes its log to build/steps/ci,
and the closing lines give each step's time. On a fresh clone of cadcacd
(the run records of release 1.3 after its release commit) with an empty
HOME and nothing else running, `bash .ci/run` passed 8 of 8 steps in 880 s
(14.7 minutes; `make ci` 877 s): the flow to detailed placement took 786 s
beside the bench's 278 s, and the second phase 91 s (ci-checks 91 s,
check-faults 68 s, test-early 69 s). On a fresh clone of 72c2801 it took
1,040 s the same way. Release 1.2's CI took 37 minutes on a fresh clone
with nothing else running, with every step in one line. The difference is
the side-by-side phases, the parallel constraint and fault checks (336 s
and 385 s in one line beside other runs), and the patched copy's model and
bench steps, which left with eco/.

The bench is release 1.2's, locked. It reads its cases from
build/eco/src/tests/cases/, the folder of release 1.2's patched copy, so
`make bench-cases` stages a copy of tests/cases there before any run of
the bench, and design.json names both folders as the bench's data. The
bench may hold twelve runs, and releases 1.1 and 1.2 ran thirteen between
them, so the second workload seed runs as an `[[extra_bench]]` of the same
bench files, which coverage and mutants count except at a release.

## Sign-off

    make signoff

From a clean checkout it builds every stage to GDS, with the ECO stage
(`make eco`, flow/felis_ppe/eco.tcl) between detailed routing and fill,
writes the hand-off views (`make views`: GDS, LEF, late and early Liberty
at SS and FF, netlist, SPEF, and SDC of each mode at SS and FF), runs the
whole `signoff run signoff/felis_ppe.toml` in both modes, and then the
project's own checks and the clock-group and power-group reports, one step
after another, each step's log under build/steps/signoff. Release 1.3's
aims are sign-off goals in signoff/felis_ppe.toml (port skew, hold at FF in
both modes, setup at SS, cell area and power against release 1.2's) and
verdicts of the own checks (hold buffers, SLVT share, loop slack). Run r28 took 58 minutes to the routed database on
8 threads, 41 of them in detailed routing, with 22.3 GB at its peak, 76
minutes to the end of the sign-off run and 88 minutes to the end of the own
checks; run r24, release 1.0's release run, took 144 minutes, with
stages up to 2.4 times slower than r23's on the same inputs. Run r32,
release 1.2's release run, which builds release 1.1 and then the ECO with
its own checks, took 326 minutes, with detailed routing 2.8 times slower
than r29's on the same inputs. Run r34 of release 1.3 reached the routed
and reported database at 143.5 minutes, 24.9 of them in the tree stage
(about 10 in the probe trunks' search) and 89.8 in detailed routing, and
its sign-off run took 17 minutes. Run r36, release 1.3's release run,
reached it at 131.6 minutes, 80.0 of them in detailed routing, and its
whole `make signoff` took 181.6 minutes. The LEF abstract and the four timing models
are kept under views/, and every whole sign-off run checks that the build
gives them again. The own checks cover what the command does not
measure:

| Check | Target | Bad input it was seen to fail on |
|---|---|---|
| checks/floorplan.tcl | outline, keep-out, corridor, pin sides, memory orientation, probe channel width, scan chains, routing layers | 25 planted faults (make check-faults) |
| checks/vt_share.tcl | SLVT share, and release 1.3's aim of 15.0% | every cell in SLVT |
| checks/clock_tree.tcl | insertion, skew, memory clocks, loop leaf, loop slack at SS and FF and release 1.3's aim of +200 ps, every register of P0, P1 and P2 on its stage's branch | register off the loop leaf, loop captured early, memory on the port, a P0 register on a branch net; release 1.2's final database (a P0 register under another root, a P1 register on a trunk net) |
| scripts/clock_groups.tcl (make clock-groups) | mean clock arrival by register group at SS and FF, hold buffers by path, and release 1.3's aims of at most 2,000 hold buffers and 100 added after the tree | release 1.2's final database (2,846) |
| scripts/power_groups.tcl (make power-groups) | power of the sign-off run's table by group (memories, clock network, registers, combinational), internal, switching and leakage | a table line with a field run together |
| scripts/pin_table.py | pin timing of two sets of timing models | a table value that is no number |
| checks/abstract.tcl | the LEF abstract's keep-out and corridor windows against the database | 8 planted faults (make check-abstract-fault) |
| checks/sim (scan shift) | every bit through all 8 chains of the final netlist | two chains swapped, one chain cut |
| checks/sim (four-state reset) | no compute state or output unknown after a one-cycle power-up reset, in every order with hresetn | energy reset removed, start guards removed |
| checks/handoff_timing.tcl | hand-off netlist, SPEF and SDC give sign-off's slacks within 1 ps | a budget dropped from the SDC |
| checks/timing_models.tcl | late and early models against the flat block within 1 ps | one arc moved 5 ps, the late model used as the early one |

Flat timing across a hierarchy does not apply, because the block is one flat
level. Open items, with their figures, are in signoff/pending.
