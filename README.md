# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, with seven 256x128
SRAMs for the model-set table. Release 1.3 closed it at 1.1 GHz. Release 1.4
closes the same block at 800 ps, the 1.25 GHz grade, and signs one layout off
against the specification's limits at 1.1 GHz and against the grade's.

![Routed layout of run r39, release 1.4's source at 800 ps](runs/route_r39.png)

*Routed layout of run r39, release 1.4's source closed at 800 ps (`make image`).*

## Targets

The block is built to the targets below (FELIS-PPE Specification, sections 2
and 13). Setup is checked at SS and hold at FF, with 27 ps of setup and 8 ps
of hold uncertainty on clk_core at both grades. Release 1.3's figures are
those of its release run r36 (commit d8885aa) at 909 ps. Run r39 is
`make signoff` of commit 05b5b4f from a fresh clone, restarted at the tree
stage with 46ff12b, the latest whole build of release 1.4's source and not a
release run (FELIS-PPE Run Records, sections 39 and 44).

| Target | Specification (1.1 GHz) | 1.25 GHz grade | Release 1.3 (r36, d8885aa) | Run r39 (46ff12b) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | PASS, and with --release | FAIL: port skew aim; views and records are r38's |
| clk_core period; setup slack, SS, extracted | 909 ps; >= 0 | 800 ps; >= 0 | 909 ps; +15.1 ps | +115.6 ps at 909, +6.6 ps at 800 |
| Hold slack, FF, func and shift | >= 0 | >= 0 | +8.4 ps | +10.1 ps |
| Port registers from the mean clock arrival | <= 45.45 ps | <= 40 ps | 25.0 ps | clk_core 27.6 ps, hclk 32.5 ps |
| Clock slew at register pins, TT | <= 60 ps | <= 60 ps | 44.3 ps | 43.9 ps |
| Crossings and asynchronous inputs, max delay | 909 ps | 800 ps | met | met |
| Accumulate loop with the clear, one leaf | >= 0 | >= 0 | +79.8 ps | +154.6 ps at 909, +45.6 ps at 800 |
| Power of each fakeram_256x128 | 3.5 mW | 3.98 mW | 3.5 mW | both |
| Static IR drop per rail | <= 3% | <= 3% | 0.47% | 0.38% (0.43% at 1.25 GHz) |
| Outline (locked goal) | <= 35,404 um2 | <= 35,404 um2 | 35,403 um2 | 35,403 um2 |
| SLVT share | <= 28% of cells | <= 28% of cells | 13.9% | 14.2% |
| Probe to trigger latency | <= 15 cycles, constant | <= 15 cycles, constant | 9, constant | 9, constant |
| Coverage and mutants | 90%, 85%, 70% | 90%, 85%, 70% | 100%, 100%, 96.7% | 100%, 100%, 93.3% |
| DRC and LVS | clean | clean | clean | clean |

Release 1.4's aims, on r39: hold at FF at least +8.0 ps (+10.1), port skew
at most 30 ps (32.5 on an hclk port register, missed; r38: 24.5), each
memory's clock buffer within 60 um of its driver and 20 um of its clock pin
(41.7 and 3.0 um), SLVT within 28% (14.2%), cell area at most 7,200 um2
(6,210.3), power at most 61.0 mW at 1.1 GHz (57.04; 64.07 mW at 1.25 GHz),
and the loop at 800 ps at least +100 ps (+45.6, missed; best +93.1 in r38).
The loop figure counts the window clear from `open`, which release 1.3's
+257.7 ps left out. The clock check also finds memory M2 62 ps after the
register mean, outside its 45 ps window.

## Closed and open

Closed: release 1.3 (d8885aa), signed off at 1.1 GHz by its release run r36
(FELIS-PPE Release Notes, section 1; releases 1.0 to 1.2 in sections 2 to 4).

Open: release 1.4 is not released and not signed off. The grade is planned
(FELIS-PPE Specification, section 13) and reviewed (FELIS-PPE Design Review,
rows GR-1 to GR-5 and G-1 to G-6), the RTL is rebalanced within its nine
stages, and setup closes at 800 ps. Run r39 mended r38's clock slew miss by
moving the loop leaf's buffer to its registers' centroid. The loop aim (second
attempt), M2's clock window and the port skew aim (first attempts) stand in
signoff/pending with their figures and causes. views/ and runs/signoff.csv
hold run r38's timing models and figures. The release run, `make signoff` of
a release commit from a fresh clone with `--release` on both configurations,
is still to be made.

Known weaknesses (Release Notes, section 1.4; Run Records, sections 41 to 44):

- The locked bench writes no CTRL bit 1 while STATUS.core_in_reset is 1 (FELIS-PPE Design Review, row E-5).
- Mutants survive the locked bench (`u_window.energy[44]` stuck at 0, the fabric reset synchronizer's first stage, a clock gate's `scan_mode`), which cannot be changed for them.
- The second workload seed counts for coverage and mutants except at a release; the memory figures rest on the typical-only fakeram model.
- Setup at 800 ps keeps only +6.6 ps (r39) on the M1 paths.

## Building a release

The repository keeps no tags, so each release is built from its commit:

    make signoff                              # release 1.4, on main
    git checkout d8885aa && make signoff      # release 1.3
    git checkout d70e321 && make signoff      # release 1.2
    git checkout 01f568d && make signoff      # release 1.1

Release 1.4's `make signoff` builds the one layout, closed at 800 ps, once
and signs it off in both configurations. Run times are in the release notes
and the run records.

## Tools

The `signoff` command installed on the machine is the project's sign-off; only
SIGNOFF PASS is signed off. The build also needs the ASAP7 kit,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module, make, and
python3 with pytest and docutils.

## Test command

    make ci

CI runs it through `bash .ci/run`, which installs make, pytest and docutils
and gives an empty HOME a folder of its own. It runs the model tests, the
lock, design and bench of both configurations (coverage and mutants at
1.1 GHz) beside the flow through detailed placement at 800 ps, then the
placed database's checks and `signoff run --early` of both configurations.
On a fresh clone of 7265112, beside a tree-stage run, it passed 11 steps in
1,252 s.

## Sign-off

    make signoff
    signoff run signoff/felis_ppe.toml
    signoff run signoff/felis_ppe_1g25.toml

From a clean checkout `make signoff` builds every stage to GDS, with the ECO
stage (`flow/felis_ppe/eco.tcl`) between detailed routing and fill, writes
the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, and SDC of
each grade and mode), and runs the whole sign-off of both configurations and
the project's own checks, at both grades where they read timing, in 22
steps. The LEF and the four timing models under views/ must come out of
every build again. Open items stand in signoff/pending.
