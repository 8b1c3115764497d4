# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, at 1.1 GHz, with
seven 256x128 SRAMs for the model-set table.

![routed layout](runs/route_r4.png)

The design is not signed off. The last whole sign-off runs from a clean
checkout (runs r3 and r4) passed every group but two: the skew of the P0
port registers against the clock's mean arrival (48.0 ps in r3, 66.3 ps in
r4, against 45.45 ps) and one hold path at FF in r4 (-2.9 ps). The flow at
the head is r3's with the fanout fix of r4 and has not been run as a whole.
The memory figures rest on the typical-only fakeram model and are estimates.

| Target | Specification | Run r3 (commit 1a374cd) | Run r4 (commit afc2166) |
|---|---|---|---|
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | +67.5 ps | +2.5 ps |
| Hold slack, FF, extracted | >= 0 | +0.3 ps | -2.9 ps |
| Port registers from the mean arrival | <= 45.45 ps | 48.0 ps | 66.3 ps |
| Slew | <= 320 ps | 77 pins over | met |
| Accumulate loop, single cycle | >= 0, no exception | +210.1 ps | +219.2 ps |
| Throughput | 1 sample per cycle | 1.0 | 1.0 |
| Probe to trigger latency | <= 15, constant | 9, constant | 9, constant |
| Starting utilization | 48% | 47.9% (netlist), 48.6% routed | 48.7% routed |
| SLVT share | <= 28% | 7.9% | 7.9% |
| Cells | about 50,000 | 50,545 synthesized | 50,545 synthesized |
| Static drop per rail | <= 3% | 0.45% | 0.49% |
| DRC and LVS | clean | clean | clean |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% |

Figures come from the run records in runs/index.rst. Throughput, latency and
coverage come from the bench at the same commits. Closed: the routed layout
is DRC and LVS clean, and setup, slew (r4), drop and power pass sign-off.
Open: port skew, one hold path (r4) and the run record, as listed in
signoff/pending.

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
checks. It took about 80 minutes on 8 threads, with 22 GB at its peak (run r4). The own checks cover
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
