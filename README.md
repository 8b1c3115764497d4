# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, at 1.1 GHz, with
seven 256x128 SRAMs for the model-set table.

![routed layout](runs/route_r2.png)

The design is not signed off. The last whole sign-off run (run r2) failed on
slew, scan output buffers and the run record, and the fixes are in the flow
(see runs/index.rst). The memory figures rest on the typical-only fakeram
model and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | +85.9 ps | r2 |
| Hold slack, FF, extracted | >= 0 | +3.0 ps | r2 |
| Accumulate loop, single cycle | >= 0, no exception | +237.5 ps | r2 |
| Throughput | 1 sample per cycle | 1.0 | bench, test=workload |
| Probe to trigger latency | <= 15, constant | 9, constant | bench |
| Starting utilization | 48% | 47.9% (synthesized netlist), 48.4% routed | r2 |
| SLVT share | <= 28% | 7.9% | r2 |
| Cells | about 50,000 | 50,545 synthesized | r2 |
| Static drop per rail | <= 3% | 0.49% | r2, sign-off |
| clk_core insertion and skew, SS | 500 ps, 150 ps | 380.3 ps, 83.3 ps | r2 |
| Memory clock from register mean | 45 ps | 47.1 ps at FF (memory 4) | r2 |
| Line and branch coverage | 90% | 100%, 100% | bench |

Figures come from the run records in runs/index.rst.

## RTL freeze

The RTL is frozen at commit ca06412. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline follows from 48% starting utilization of the synthesized netlist
with scan flops (6,213 um2 of cells, 194 um2 of taps, 9,831 um2 of
memories) at 3:2: a die of 230.445 x 153.630 um (35,403 um2) around a core
of 226.422 x 149.850 um (33,929 um2). The floorplan is built on it.

## Tools

The build needs the installed ASAP7 kit, OpenROAD-flow-scripts, Yosys,
OpenROAD, Icarus Verilog, Verilator and the `signoff` command, which is the
project's sign-off. Only SIGNOFF PASS is signed off.

## Test command

    make ci

It runs the model tests, `signoff run signoff/felis_ppe.toml --only
lock,design,bench,coverage,mutants`, the flow through detailed placement with
its constraint, macro and supply checks, the floorplan, scan and SLVT checks
with their bad-input tests, and `signoff run --early` on the placed database.

## Sign-off

    make signoff

From a clean checkout it builds every stage to GDS, writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC), runs the whole
`signoff run signoff/felis_ppe.toml` in both modes, and then the project's own
checks. It takes about two hours on 8 threads and 22 GB. The own checks cover
what the command does not measure:

| Check | Target | Bad input it was seen to fail on |
|---|---|---|
| checks/floorplan.tcl | outline, keep-out, pin sides, memory orientation, scan chains, routing layers | 13 planted faults (make check-faults) |
| checks/vt_share.tcl | SLVT share | every cell in SLVT |
| checks/clock_tree.tcl | insertion, skew, memory clocks, loop leaf, loop slack at SS and FF | register off the loop leaf, loop captured early, memory on the port |
| checks/sim (scan shift) | every bit through all 8 chains of the final netlist | two chains swapped, one chain cut |
| checks/sim (four-state reset) | no output unknown after reset, energy, pred_value and win_energy known | energy reset removed |

Flat timing across a hierarchy does not apply, because the block is one flat
level. Open items, with their figures, are in signoff/pending.
