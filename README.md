# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, with seven 256x128
SRAMs for the model-set table. Release 1.3 closed it at 1.1 GHz. Release 1.4
closes the same block at a clk_core period of 800 ps, the 1.25 GHz grade, and
signs one layout off twice: against the specification's limits at 1.1 GHz and
against the grade's own limits.

![Routed layout of release 1.3, run r36](runs/route_r36.png)

*Routed layout of release 1.3, run r36.*

## Targets

The block is built to the targets below (FELIS-PPE Specification, section 2).
Setup is checked at SS and hold at FF, with 27 ps of setup and 8 ps of hold
uncertainty on clk_core at both grades. Release 1.3's figures are those of its
release run r36 at 909 ps (FELIS-PPE Release Notes, section 1.2).

| Target | Specification (1.1 GHz) | 1.25 GHz grade | Release 1.3 (r36) | Release 1.4 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | PASS, 29 groups, and with --release | not yet built |
| clk_core period; setup slack, SS, extracted, func | 909 ps; >= 0 | 800 ps; >= 0 | 909 ps; +15.1 ps | not yet built |
| Hold slack, FF, extracted, func and shift | >= 0 | >= 0 | +8.4 ps | not yet built |
| Port registers from the mean clock arrival | <= 45.45 ps (5% of the period) | <= 40.0 ps (5% of the period) | 25.0 ps | not yet built |
| Clock slew at register pins, TT | <= 60 ps | <= 60 ps | 44.3 ps | not yet built |
| Crossings and asynchronous inputs, max delay | 909 ps | 800 ps | met | not yet built |
| Accumulate loop, single cycle, no exception | >= 0 | >= 0 at 800 ps | +257.7 ps | not yet built |
| Power of each fakeram_256x128 in the drop | 3.5 mW | 3.98 mW (3.5 mW scaled to 1.25 GHz) | 3.5 mW | not yet built |
| Static IR drop per rail | <= 3% | <= 3% | 0.47% | not yet built |
| Layers | signals M1 to M7, power M8 and M9 | signals M1 to M7, power M8 and M9 | met | not yet built |
| Outline (locked goal) | <= 35,404 um2 | <= 35,404 um2 | 35,403 um2 | not yet built |
| SLVT share | <= 28% of cells | <= 28% of cells | 13.9% | not yet built |
| Probe to trigger latency | <= 15 cycles, constant | <= 15 cycles, constant | 9, constant | not yet built |
| Throughput | 1 sample per cycle | 1 sample per cycle | 1.0 | not yet built |
| Line and branch coverage, mutants (all, control) | 90%, 85% and 70% | 90%, 85% and 70% | 100%, 100%, 96.7% and 95% | not yet built |
| DRC and LVS | clean | clean | clean | not yet built |

Release 1.4's aims are sign-off goals of both configurations: hold at FF of at
least +8.0 ps in func and shift, port skew of at most 30 ps and cell area of
at most 7,200 um2, and at 1.1 GHz power of at most 61.0 mW. The project's
clock check judges the accumulate loop at 800 ps.

## Closed and open

Closed: release 1.3 (commit d8885aa), signed off at 1.1 GHz. Its release run
r36, `make signoff` from a fresh clone, printed SIGNOFF PASS (29 groups passed)
and passed every own check, and `signoff run signoff/felis_ppe.toml --release`
on its build printed SIGNOFF PASS with nothing open (FELIS-PPE Release Notes,
section 1; releases 1.0 to 1.2 in sections 2 to 4).

Open: release 1.4, the 1.25 GHz grade, is being planned and built and is not
signed off. The grade's locked limits, the constraints of both grades and both
sign-off configurations are in place, and CI runs the lock, design, bench and
early sign-off of both.

Release 1.3's weaknesses, not misses (FELIS-PPE Release Notes, section 1.4):

- The locked bench writes no CTRL bit 1 while STATUS.core_in_reset is 1 (FELIS-PPE Design Review, row E-5).
- Mutants survive the locked bench, which cannot be changed for them.
- The second workload seed counts for coverage and mutants except at a release.
- Memory M2's clock buffer hangs 117.2 um from its driver, pin to pin; the ECO offsets it with two SLVT swaps.
- The memory figures rest on the typical-only fakeram model and are estimates.

## Building a release

The repository keeps no tags, so each release is built from its commit:

    make signoff                              # release 1.4, on main
    git checkout d8885aa && make signoff      # release 1.3
    git checkout d70e321 && make signoff      # release 1.2
    git checkout 01f568d && make signoff      # release 1.1

Release 1.4's `make signoff` builds the one layout, closed at 800 ps, once,
and is to sign it off in both configurations. At this commit its sign-off step
runs the 1.1 GHz configuration only, so the grade's is run on the same build
with `signoff run signoff/felis_ppe_1g25.toml`. Release 1.0 and each
release's run times are in FELIS-PPE Release Notes, sections 1 to 4.

## Tools

The `signoff` command installed on the machine is the project's sign-off; only
SIGNOFF PASS is signed off. The build also needs the installed ASAP7 kit,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end
(`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, make, and python3 with pytest and docutils.

## Test command

    make ci

CI runs it through `bash .ci/run`, which installs make, pytest and docutils
and gives an empty HOME a folder of its own. After staging the bench's cases,
`make ci` runs two phases whose steps run side by side: the model tests, the
lock, design and bench of both configurations (with coverage and mutants at
1.1 GHz) and the flow through detailed placement at 800 ps; then the checks of
the placed database (constraints of both grades, floorplan, SLVT, planted
faults) and `signoff run --early` of both configurations. Each step's log is
under build/steps/ci. The locked bench and release 1.3's CI times are in
FELIS-PPE Release Notes, sections 1.6 and 1.7.

## Sign-off

    make signoff
    signoff run signoff/felis_ppe.toml
    signoff run signoff/felis_ppe_1g25.toml

From a clean checkout `make signoff` builds every stage to GDS, with the ECO
stage (`make eco`, `flow/felis_ppe/eco.tcl`) between detailed routing and
fill, writes the hand-off views (`make views`: GDS, LEF, late and early
Liberty at SS and FF, netlist, SPEF, and SDC of each mode at SS and FF), runs
the whole sign-off of the 1.1 GHz configuration in both modes, then the
project's own checks (FELIS-PPE Release Notes, section 1.5) and the
clock-group and power-group reports, one step after another, each step's log
under build/steps/signoff. The two `signoff run` lines judge a build against
the limits at 1.1 GHz and at the grade; with `--release`, nothing may be open.
Every whole sign-off run checks that the build gives the LEF abstract and the
four timing models kept under views/ again. Flat timing across a hierarchy
does not apply, because the block is one flat level. Open items, with their
figures, stand in sign-off's pending list, which is empty.
