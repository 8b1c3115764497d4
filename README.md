# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, at 1.1 GHz, with
seven 256x128 SRAMs for the model-set table.

![routed layout](runs/route_r12.png)

Run r12, `make signoff` from a fresh clone (commits f105487 to a73c500, see
runs/index.rst, section 13), passed every sign-off group in both modes at
SS, TT and FF. Its sign-off run left only the run record open. A second
whole run on the same databases, `signoff run signoff/felis_ppe.toml
--record`, printed SIGNOFF PASS and wrote runs/signoff.csv, a file that the
command generates and later runs compare against. The memory figures rest on
the typical-only fakeram model and are estimates.

| Target | Specification | Run r5 (commit 7a34c15) | Run r12 (commit a73c500) |
|---|---|---|---|
| clk_core setup slack, SS, extracted, func | >= 0 at 909 ps | -7.4 ps | +4.0 ps |
| Hold slack, FF, extracted | >= 0 | +2.6 ps | +3.7 ps |
| Port registers from the mean arrival | <= 45.45 ps | 46.5 ps | 28.5 ps |
| Clock slew at register pins, TT | <= 60 ps | 44.2 ps | 42.8 ps |
| Accumulate loop, single cycle | >= 0, no exception | +225.9 ps | +236.3 ps |
| Throughput | 1 sample per cycle | 1.0 | 1.0 |
| Probe to trigger latency | <= 15, constant | 9, constant | 9, constant |
| Starting utilization | 48% | 48.7% routed | 48.7% routed |
| SLVT share | <= 28% | 7.8% | 7.8% |
| Cells | about 50,000 | 50,545 synthesized | 50,545 synthesized |
| Static drop per rail | <= 3% | 0.51% | 0.48% |
| Power (workload, TT) | none set | 57.8 mW | 57.9 mW |
| DRC and LVS | clean | clean | clean |
| Line and branch coverage | 90% | 100%, 100% | 100%, 100% |

Figures come from the run records in runs/index.rst. Throughput, latency and
coverage come from the bench at the same commits. Four changes to the flow
closed the misses of r5: after the tree, the P0 port registers get a clock
branch of their own along the probe strip, leaves of other late port
registers get a bridge buffer, and registers far out on trunk nets get a
leaf buffer; an ECO stage on the routed database then swaps clock buffers
and cells of failing paths to SLVT cells of the same footprint, which needs
no new routing. Commit ce9d17a, after r12, only restructures the clock
hook and ECO scripts: the tree stage rerun on r12's placed database gave a
byte-identical database, and the ECO on r12's routed database an identical
report. Closed: every sign-off group and the run record. Open: the
four-state reset simulation's power-up case, an own check that still fails
(signoff/pending).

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

From a clean checkout it builds every stage to GDS, with the ECO stage
(`make eco`, flow/felis_ppe/eco.tcl) between detailed routing and fill, writes the hand-off views
(GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC), runs the whole
`signoff run signoff/felis_ppe.toml` in both modes, and then the project's own
checks. Run r12 took about 100 minutes to GDS on 8 threads, 50 of them in
detailed routing, with 23 GB at its peak. The own checks cover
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
