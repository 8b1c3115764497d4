# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, at 1.1 GHz, with
seven 256x128 SRAMs for the model-set table.

![routed layout](runs/route_r22.png)

Run r21, `make signoff` from a fresh clone of commit 84ef725 with no
commit pulled in (runs/index.rst, section 22), met timing in both modes at
SS, TT and FF, with setup at +12.1 ps and hold at +7.9 ps, and brought the
final utilization back to 49.17% by placing timing-driven again. It is not
signed off: 21 pins break the slew limit and one the capacitance limit, all
in the probe pipeline between the probe strip and memory 0, where the
tree's legalization moved cells up to 31.9 um; the own clock check found
the accumulate loop on 6 leaf nets, now fixed in the tree stage (commit
d412bb3); and the rebuilt views and run record were r20's, now renewed
from r21. Release 1.0 has not been made.

Run r22, `make signoff` from a fresh clone of commit d412bb3 (section 23),
passed every electrical item and every own check, with setup at +14.3 ps,
hold at +7.7 ps and the loop on one leaf. Its sign-off run failed only
on bookkeeping: the pending row for r21's pins, and the views, which were
r21's. Its views, run record (`--record`) and an empty signoff/pending are
now committed, so that a run of the head, which rebuilds r22's databases,
can print SIGNOFF PASS; that run has not been made. The slew pins went
without a fix aimed at them, and the probe channel is as full as in r21.

| Target | Specification | Run r12 (commit a73c500) | Run r20 (commit 01d85f4) | Run r21 (commit 84ef725) | Run r22 (commit d412bb3) |
|---|---|---|---|---|---|
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | +4.0 ps | +19.2 ps | +12.1 ps | +14.3 ps |
| Hold slack, FF, extracted | >= 0 | +3.7 ps | +10.2 ps | +7.9 ps | +7.7 ps |
| Port registers from the mean arrival | <= 45.45 ps | 28.5 ps | 30.8 ps | 29.6 ps | 28.4 ps |
| Clock slew at register pins, TT | <= 60 ps | 42.8 ps | 46.5 ps | 40.7 ps | 34.1 ps |
| Memory clock pins from the register mean | <= 45 ps at SS and FF | within | within | within | within |
| Accumulate loop, single cycle | >= 0, no exception | +236.3 ps | +244.5 ps | +216.8 ps | +248.8 ps |
| Accumulate loop on one clock leaf (own check) | one leaf | one | one | 6 leaves | one |
| Slew and capacitance limits (sign-off) | none over | none over | 1 pin over | 22 pins over | none over |
| Throughput | 1 sample per cycle | 1.0 | 1.0 | 1.0 | 1.0 |
| Probe to trigger latency | <= 15, constant | 9, constant | 9, constant | 9, constant | 9, constant |
| Outline | <= 35,404 um2 (locked goal) | 35,403 um2 | 35,403 um2 | 35,403 um2 | 35,403 um2 |
| Starting utilization | 48% | 48.7% routed | 50.8% routed | 49.2% routed | 49.2% routed |
| SLVT share | <= 28% | 7.8% | 15.6% | 14.9% | 14.9% |
| Cells | about 50,000 | 50,545 synthesized | 50,622 synthesized | 50,622 synthesized | 50,622 synthesized |
| Static drop per rail | <= 3% | 0.48% | 0.39% | 0.45% | 0.44% |
| Power (workload, TT) | none set | 57.9 mW | 59.1 mW | 58.9 mW | 58.8 mW |
| DRC and LVS | clean | clean | clean | clean | clean |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |

Figures come from the run records in runs/index.rst, and throughput, latency
and coverage from the bench of the same run. The memory figures rest on the
typical-only fakeram model and are estimates. Since r12 the closure work
changed the design in these ways, each judged on a run: a compute reset
holds the enable at 0 and the engine starts only on a fresh enable write, so
that a single-cycle power-up reset leaves no compute state unknown; each
count bit of a crossbar selector has its own copy of the low select bits;
the flow's constraints give input-port paths a hold margin from measured
extraction drops; each memory's clock buffer stands at the memory; the
placer runs timing-driven with its net weight limit at 1.5 and without its
routability loop; the accumulate loop gets a leaf buffer of its own where
the tree left it on a trunk; the monitor keep-out has a corridor to the
north edge on M2 and M3, in the layout and in the abstract; and the
hand-off views gained resolved SDC files and early timing models, each with
its own check.

Closed since r12: the four-state reset simulation with a one-cycle
power-up reset in every order with `hresetn`; hold on input-port paths by
data-path delay before routing; the crossbar select paths' margin at its
cause; the memory clocks within their window; the final utilization, at
its cause (the repair after an untimed placement); the monitor corridor in
the layout and the abstract, with its review and checks; resolved hand-off
SDC and checked timing models. Open: signoff/pending is empty, but no
run of the head has printed SIGNOFF PASS yet. The probe channel between
the probe strip and memory 0 is too narrow for the probe pipeline and its
hold cells, which gave r21's 22 pins; r22 had none, without a fix aimed at
them (a trial with the memory row 6.48 um further east cut the largest
move to 11.7 um, and is not yet reviewed or run whole). Release 1.0 needs
a run that signs off, then its repeat from the release commit.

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

It runs the model tests, `signoff run signoff/felis_ppe.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with
its constraint, macro and supply checks, the floorplan, scan and SLVT checks
with their bad-input tests, and `signoff run --early` on the placed database.

## Sign-off

    make signoff

From a clean checkout it builds every stage to GDS, with the ECO stage
(`make eco`, flow/felis_ppe/eco.tcl) between detailed routing and fill,
writes the hand-off views (`make views`: GDS, LEF, late and early Liberty
at SS and FF, netlist, SPEF, and SDC of each mode at SS and FF), runs the
whole `signoff run signoff/felis_ppe.toml` in both modes, and then the
project's own checks. Run r22 took about 58 minutes to the routed database on 8 threads, 41
of them in detailed routing, with 22.5 GB at its peak, and 77 minutes to
the end of the sign-off run. The LEF abstract and the four timing
models are kept under views/, and every whole sign-off run checks that the
build gives them again. The own checks cover what the command does not
measure:

| Check | Target | Bad input it was seen to fail on |
|---|---|---|
| checks/floorplan.tcl | outline, keep-out, corridor, pin sides, memory orientation, scan chains, routing layers | 24 planted faults (make check-faults) |
| checks/vt_share.tcl | SLVT share | every cell in SLVT |
| checks/clock_tree.tcl | insertion, skew, memory clocks, loop leaf, loop slack at SS and FF | register off the loop leaf, loop captured early, memory on the port |
| checks/abstract.tcl | the LEF abstract's keep-out and corridor windows against the database | 8 planted faults (make check-abstract-fault) |
| checks/sim (scan shift) | every bit through all 8 chains of the final netlist | two chains swapped, one chain cut |
| checks/sim (four-state reset) | no compute state or output unknown after a one-cycle power-up reset, in every order with hresetn | energy reset removed, start guards removed |
| checks/handoff_timing.tcl | hand-off netlist, SPEF and SDC give sign-off's slacks within 1 ps | a budget dropped from the SDC |
| checks/timing_models.tcl | late and early models against the flat block within 1 ps | one arc moved 5 ps, the late model used as the early one |

Flat timing across a hierarchy does not apply, because the block is one flat
level. Open items, with their figures, are in signoff/pending.
