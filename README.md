# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, at 1.1 GHz, with
seven 256x128 SRAMs for the model-set table.

![placed layout](runs/place_r1.png)

The design is not signed off. It has been placed; the clock tree, routing and
a whole sign-off run are not done.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core setup WNS at SS, placed, ideal clocks | >= -45 ps | +80.3 ps | r1 |
| Accumulate loop slack | single cycle, >= 0 | +294 ps | r1 |
| Throughput | 1 sample per cycle | 1.0 | bench, test=workload |
| Probe to trigger latency | <= 15, constant | 9, constant | bench |
| Starting utilization | 48% | 47.4% | r1 |
| SLVT share | <= 28% | 12.9% | r1 |
| Cells | about 50,000 | 50,461 synthesized | r1 |
| Static drop per rail | <= 3% | 2.41% / 2.58% (estimate, placed, default activity) | r1 |
| hresetn crossing bound | 0.909 ns | misses by 138 ps | r1 |

Figures come from commit eecfad6 and the run records in runs/index.rst.

## Tools

The build needs the installed ASAP7 kit, OpenROAD-flow-scripts, Yosys,
Verilator, OpenROAD and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS is signed off.

## Test command

    make ci

It runs the model tests, `signoff run signoff/felis_ppe.toml --only
lock,design,bench,mutants`, the flow through detailed placement with its
checks, the floorplan, scan and SLVT checks with their bad-input tests, and
`signoff run --early` on the placed database.
