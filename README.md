# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, with seven 256x128
SRAMs for the model-set table. Release 1.3 closed it at 1.1 GHz. Release 1.4
closes the same block at a clk_core period of 800 ps, the 1.25 GHz grade, and
signs one layout off twice: against the specification's limits at 1.1 GHz and
against the grade's own limits.

![Routed layout of run r38, release 1.4's source at 800 ps](runs/route_r38.png)

*Routed layout of run r38, `make signoff` of release 1.4's source at 800 ps.*

## Targets

The block is built to the targets below (FELIS-PPE Specification, sections 2
and 13). Setup is checked at SS and hold at FF, with 27 ps of setup and 8 ps
of hold uncertainty on clk_core at both grades. Release 1.3's figures are
those of its release run r36 (commit d8885aa) at 909 ps, and run r38's those
of `make signoff` of commit 83a9caf from a fresh clone, the first whole build
of release 1.4's source, which is not a release run (FELIS-PPE Run Records,
sections 39 and 43).

| Target | Specification (1.1 GHz) | 1.25 GHz grade | Release 1.3 (r36, d8885aa) | Run r38 (83a9caf) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | PASS, and with --release | FAIL: clock slew (rebuilt and record since renewed) |
| clk_core period; setup slack, SS, extracted | 909 ps; >= 0 | 800 ps; >= 0 | 909 ps; +15.1 ps | +112.9 ps at 909, +3.9 ps at 800 |
| Hold slack, FF, func and shift | >= 0 | >= 0 | +8.4 ps | +9.3 ps |
| Port registers from the mean clock arrival | <= 45.45 ps | <= 40 ps | 25.0 ps | 24.5 ps |
| Clock slew at register pins, TT | <= 60 ps | <= 60 ps | 44.3 ps | 67.6 ps, missed |
| Crossings and asynchronous inputs, max delay | 909 ps | 800 ps | met | met |
| Accumulate loop with the clear, one leaf | >= 0 | >= 0 | +79.8 ps | +202.1 ps at 909, +93.1 ps at 800 |
| Power of each fakeram_256x128 | 3.5 mW | 3.98 mW | 3.5 mW | both |
| Static IR drop per rail | <= 3% | <= 3% | 0.47% | 0.39% |
| Outline (locked goal) | <= 35,404 um2 | <= 35,404 um2 | 35,403 um2 | 35,403 um2 |
| SLVT share | <= 28% of cells | <= 28% of cells | 13.9% | 8.5% |
| Probe to trigger latency | <= 15 cycles, constant | <= 15 cycles, constant | 9, constant | 9, constant |
| Throughput | 1 sample per cycle | 1 sample per cycle | 1.0 | 1.0 |
| Coverage and mutants | 90%, 85%, 70% | 90%, 85%, 70% | 100%, 100%, 96.7% | pass (sign-off run of r38) |
| DRC and LVS | clean | clean | clean | clean |

Release 1.4's aims, on r38: hold at FF at least +8.0 ps (+9.3), port skew at
most 30 ps (24.5), at most 2,000 hold buffers with at most 100 from global
route (1,549 and 53), each memory's clock buffer within 60 um of its driver
and 20 um of its clock pin (45.8 and 3.0 um), SLVT within 28% (8.5%), cell
area at most 7,200 um2 (6,224.2), power at most 61.0 mW at 1.1 GHz (56.95;
63.97 mW at 1.25 GHz), and the loop at 800 ps at least +100 ps (+93.1,
missed). The loop figure now counts the window clear from `open`, which
release 1.3's +257.7 ps left out.

## Closed and open

Closed: release 1.3 (commit d8885aa), signed off at 1.1 GHz by its release
run r36 (FELIS-PPE Release Notes, section 1; releases 1.0 to 1.2 in sections
2 to 4).

Open: release 1.4 is not released and not signed off. The grade is planned
(FELIS-PPE Specification, section 13) and reviewed (FELIS-PPE Design Review,
rows GR-1 to GR-5 and G-1 to G-6), the RTL is rebalanced within its nine
stages, and the tree stage places each memory's clock buffer near its
driver. Run r38, the first whole build, met setup at 800 ps and every aim
but the loop's, and its sign-off run failed the clock slew limit on the
accumulate loop's leaf (67.6 ps against 60 ps). Both misses stand in
signoff/pending with their figures and causes as first attempts. views/ and
runs/signoff.csv hold r38's timing models and figures. The release run,
`make signoff` of a release commit from a fresh clone with `--release` on
both configurations, is still to be made.

Known weaknesses (FELIS-PPE Release Notes, section 1.4, and Run Records,
sections 41 and 43):

- The locked bench writes no CTRL bit 1 while STATUS.core_in_reset is 1 (FELIS-PPE Design Review, row E-5).
- Mutants survive the locked bench (`u_window.energy[44]` stuck at 0, the fabric reset synchronizer's first stage, a clock gate's `scan_mode`), which cannot be changed for them.
- The second workload seed counts for coverage and mutants except at a release.
- The memory figures rest on the typical-only fakeram model and are estimates.
- Setup at 800 ps keeps +3.9 ps after the ECO's SLVT swaps on one M1 path.

## Building a release

The repository keeps no tags, so each release is built from its commit:

    make signoff                              # release 1.4, on main
    git checkout d8885aa && make signoff      # release 1.3
    git checkout d70e321 && make signoff      # release 1.2
    git checkout 01f568d && make signoff      # release 1.1

Release 1.4's `make signoff` builds the one layout, closed at 800 ps, once
and signs it off in both configurations. Each release's run times are in
FELIS-PPE Release Notes, sections 1 to 4, and run r38's in the run records.

## Tools

The `signoff` command installed on the machine is the project's sign-off; only
SIGNOFF PASS is signed off. The build also needs the installed ASAP7 kit,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with the slang front end
(`read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module, make, and python3 with pytest and docutils.

## Test command

    make ci

CI runs it through `bash .ci/run`, which installs make, pytest and docutils
and gives an empty HOME a folder of its own. It runs the model tests, the
lock, design and bench of both configurations (coverage and mutants at
1.1 GHz) beside the flow through detailed placement at 800 ps, then the
placed database's checks and `signoff run --early` of both configurations.
On a fresh clone of 0261df1, beside run r38's last steps, it passed 11 steps in
1,006 s.

## Sign-off

    make signoff
    signoff run signoff/felis_ppe.toml
    signoff run signoff/felis_ppe_1g25.toml

From a clean checkout `make signoff` builds every stage to GDS, with the ECO
stage (`flow/felis_ppe/eco.tcl`) between detailed routing and fill, writes
the hand-off views (GDS, LEF, late and early Liberty at SS and FF, netlist,
SPEF, and SDC of each grade and mode), runs the whole sign-off of both
configurations and the project's own checks, those that read timing at both
grades, in 22 steps. The LEF abstract and the four timing models under
views/ must come out of every build again. Flat timing across a hierarchy
does not apply to this one flat block. Open items stand in signoff/pending.
