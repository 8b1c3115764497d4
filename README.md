# FELIS-PPE

FELIS-PPE is the power-prediction engine of the emulator compute chip: a flat
ASAP7 hard macro that turns 128 probe toggle counts per clk_core cycle into a
clamped 32-bit power prediction, accumulates it over a programmable window and
raises an over-budget trigger 9 cycles after the sample, with seven 256x128
SRAMs for the model-set table. Release 1.3 closed it at 1.1 GHz. The source
on main is release 1.4's, which closes the same block at 800 ps, the 1.25 GHz
grade, and signs one layout off against the specification's limits at 1.1 GHz
and against the grade's. It also mends STATUS.error, which releases 1.0 to
1.3 could set after `hresetn` with no commit accepted since, and hangs the
accumulate loop's registers below one clock trunk of their own. Release 1.4
is not released.

![Routed layout of run r41, the current source at 800 ps](runs/route_r41.png)

*Routed layout of run r41, the current source closed at 800 ps (`make image`).*

## Targets

The block is built to the targets below (FELIS-PPE Specification, sections 2
and 13). Setup is checked at SS and hold at FF, with 27 ps of setup and 8 ps
of hold uncertainty on clk_core at both grades. Release 1.3's figures are
those of its release run r36 (commit d8885aa) at 909 ps. Run r41 is
`make signoff` of commit 9b1ba56 from a fresh clone, with checks/faults.tcl
of 66f3ad3 pulled in before its sign-off steps, and then `signoff run` of
both configurations on its build with the views, figures and pending list
of commit a4d8ea8. It is the layout of the current source and not a
release run (FELIS-PPE Run Records, section 47).

| Target | Specification (1.1 GHz) | 1.25 GHz grade | Release 1.3 (r36, d8885aa) | Run r41 (9b1ba56) |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | PASS, and with --release | PASS at both, with a4d8ea8's views and figures |
| clk_core period; setup slack, SS, extracted | 909 ps; >= 0 | 800 ps; >= 0 | 909 ps; +15.1 ps | +112.6 ps at 909, +3.6 ps at 800 |
| Hold slack, FF, func and shift | >= 0 | >= 0 | +8.4 ps | +9.4 ps |
| Port registers from the mean clock arrival | <= 45.45 ps | <= 40 ps | 25.0 ps | clk_core 28.5 ps, hclk 19.1 ps |
| Clock slew at register pins, TT | <= 60 ps | <= 60 ps | 44.3 ps | 45.0 ps |
| Crossings and asynchronous inputs, max delay | 909 ps | 800 ps | met | met |
| Accumulate loop with the clear and the compare copy | >= 0 | >= 0 | +79.8 ps without the copy | +197.7 ps at 909, +88.7 ps at 800 |
| Power of each fakeram_256x128 | 3.5 mW | 3.98 mW | 3.5 mW | both |
| Static IR drop per rail | <= 3% | <= 3% | 0.47% | 0.40%, 0.45% at 800 |
| Outline (locked goal) | <= 35,404 um2 | <= 35,404 um2 | 35,403 um2 | 35,403 um2 |
| SLVT share | <= 28% of cells | <= 28% of cells | 13.9% | 10.6% |
| Probe to trigger latency | <= 15 cycles, constant | <= 15 cycles, constant | 9, constant | 9, constant |
| Coverage and mutants | 90%, 85%, 70% | 90%, 85%, 70% | 100%, 100%, 96.7% | 100%, 100%, 93.3% |
| DRC and LVS | clean | clean | clean | clean |

Release 1.4's aims, on r41: hold at FF at least +8.0 ps (+9.4), port skew
at most 30 ps (28.5), each memory's clock within 45 ps of the register mean
(all seven), SLVT within 28% (10.6%), cell area at most 7,200 um2 (6,221.1),
power at most 61.0 mW at 1.1 GHz (56.97; 64.00 mW at 1.25 GHz), and the loop
at 800 ps at least +100 ps (+88.7, missed; at 909 ps +197.7). The loop figure
is the own clock check's, over every path from the energy registers, their
compare copy `compare_energy` and the window state to the energy registers,
the compare copy and the trigger registers. Those 103 registers hang below
one clock trunk, part from each other at most four cells above their pins
and lie within 12.2 ps of each other at SS (at most 15).

## Closed and open

Closed: release 1.3 (d8885aa), signed off at 1.1 GHz by its release run r36
(FELIS-PPE Release Notes, section 1; releases 1.0 to 1.2 in sections 2 to 4).
On the current source: STATUS.error reads 0 from the `hresetn` reset edge
until a commit accepted after it is refused or cancelled, which three bench
runs check at power-up and on a commit met by both resets; the loop check
counts the compare copy; the scan controls' exception states its true
reason; the accumulate loop's registers hang below one clock trunk built by
the tree stage, so their skew no longer follows where the tree builder put
them, and the clock check holds that shape and their spread. Run r41 signs
its layout off at both configurations.

Open: release 1.4 is not released. The loop aim at 800 ps stands in
signoff/pending with its figure and cause; the own clock check fails on it
at the grade. The release run, `make signoff` of a release commit from a
fresh clone with `--release` on both configurations, is not made. views/ and
runs/signoff.csv hold run r41's timing models and figures. The tree stage's
trial change r39t_tree.patch, which no build or CI step uses, applies to
commit 46ff12b (FELIS-PPE Run Records, section 45).

Known weaknesses (Release Notes, section 1.4; Run Records, sections 41 to 47):

- The bench writes no CTRL bit 1 while STATUS.core_in_reset is 1 (FELIS-PPE Design Review, row E-5).
- Mutants survive the bench (`u_window.energy[44]` stuck at 0, the fabric reset synchronizer's first stage, a clock gate's `scan_mode`). The lock no longer holds the bench, and no test has been added for them yet.
- The power-up runs build the handshake's power-up state through the ports (a commit and a one-cycle `rst_core_n`), since the bench starts its registers at zero; they vary no other register.
- A commit request still inside its synchronizer when `rst_core_n` ends is served after the reset, while the fabric reports it cancelled; Interface case 6 allows this (written completely or not at all), but the comment in `ppe_table_load` and Design Review row DR-01 say that such a request is never served.
- The second workload seed counts for coverage and mutants except at a release; the memory figures rest on the typical-only fakeram model.
- Setup at 800 ps keeps only +3.6 ps (r41) on the M1 paths, and hold at FF +9.4 ps against the aim of +8.0.
- The loop's registers lie 12.2 ps apart at SS and 13.1 ps at FF after extraction (r41), against 6.3 ps at the tree stage's estimate and a limit of 15 ps; the compare copy's BUFx16f leaf with 48 pins sets the clock slew, 45.0 ps at TT.

## Building a release

The repository keeps no tags, so each release is built from its commit:

    make signoff                              # the current source, on main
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
On a fresh clone of a35ecf5, with an empty HOME and nothing else running,
it passed 11 steps in 677 s.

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
