=======================
FELIS-PPE Release Notes
=======================

These notes record the releases of ``felis_ppe``, newest first: what each
release changed, its release run and figures, what it closed and what it
left open, and how it is built. The repository keeps no tags, so each
release is named by its commit, and ``make signoff`` from a checkout of that
commit builds it. A release run is ``make signoff`` from a fresh clone of
the release's commit with no commit pulled in, followed by ``signoff run``
with ``--release`` on its build.

Figures come from the run records (FELIS-PPE Run Records), and throughput,
latency and coverage from the bench of the same run. The memory figures rest
on the typical-only ``fakeram_256x128`` model and are estimates. The figures
of earlier runs, from r1 on, are in the run records' table (FELIS-PPE Run
Records, section 1).

The releases and their release runs are listed below.

=======  =======  ===========  ===========  ============
Release  Commit   Release run  Run records  Section here
=======  =======  ===========  ===========  ============
1.3      d8885aa  r36          section 39   1
1.2      d70e321  r32          section 35   2
1.1      01f568d  r29          section 32   3
1.0      6fb659c  r24          section 25   4
=======  =======  ===========  ===========  ============

1. Release 1.3
==============

1.1 Changes
-----------

Release 1.3 of ``felis_ppe`` is commit d8885aa. It takes release 1.2's
function into the source and rebuilds the block with a clock tree of its own
for the probe pipeline. ``rtl/``, ``tb/``, the model, the cases and
``design.json`` carry the trigger mask, and the block is built from them
like any other function; ``eco/`` and the ECO's sign-off configuration left
the repository and stay in release 1.2's commit. P0, P1 and P2 each hang on
a branch of one shape below a head and a trunk buffer of their own, placed
so that no stage of the count is clocked later than the stage that launches
into it (FELIS-PPE Specification, section 10.4; FELIS-PPE Design Review,
rows T-1 to T-11). The ECO on the routed database now also mends hold misses
inside the block by swapping the capturing clock buffer to SLVT (FELIS-PPE
Run Records, section 38).

1.2 Release run
---------------

The release run, r36 (FELIS-PPE Run Records, section 39), is
``make signoff`` from a fresh clone of commit d8885aa with no commit pulled
in, which printed SIGNOFF PASS (29 groups passed, with rebuilt, goals and
record) and passed every own check, and then
``signoff run signoff/felis_ppe.toml --release`` on its build, which printed
SIGNOFF PASS with nothing open. A run of its own with ``--record`` on r36's
build wrote ``runs/signoff.csv`` unchanged. Release 1.3 builds with:

::

    git checkout d8885aa && make signoff

The figures of run r36 against the specification are given below.

================================================  ============================  ==================================
Target                                            Specification                 Release run r36 (commit d8885aa)
================================================  ============================  ==================================
Sign-off verdict                                  SIGNOFF PASS                  PASS, 29 groups passed, in
                                                                                ``make signoff`` and with
                                                                                --release
clk_core setup slack, SS, extracted, func         >= 0 at 909 ps                +15.1 ps
Hold slack, FF, extracted, func and shift         >= 0                          +8.4 ps
Port registers from the mean arrival              <= 45.45 ps                   25.0 ps
Clock slew at register pins, TT                   <= 60 ps                      44.3 ps
Accumulate loop, single cycle, one leaf           >= 0, no exception            +257.7 ps
Throughput                                        1 sample per cycle            1.0
Probe to trigger latency                          <= 15, constant               9, constant
Outline                                           <= 35,404 um2 (locked goal)   35,403 um2
LEF abstract                                      the locked one                byte-identical
SLVT share                                        <= 28%                        13.9%
Cells                                             about 50,000                  50,685 synthesized, 51,807 placed
Utilization                                       48% at the start              48.70% routed
Static drop per rail                              <= 3%                         0.47%
Power (workload, TT)                              none set                      57.66 mW (upper bound)
DRC and LVS                                       clean                         clean
Line and branch coverage, mutants (all, control)  90%, 85% and 70%              100%, 100%, 96.7% and 95%
Own checks                                        all pass                      every step of ``make signoff``
================================================  ============================  ==================================

1.3 Aims
--------

Release 1.3's aims are given below against release 1.2's release run r32 and
the first full build r34 (FELIS-PPE Run Records, sections 37 to 39). In
release 1.3's commit they were sign-off goals in ``signoff/felis_ppe.toml``
(port skew, hold at FF in both modes, setup at SS, cell area and power
against release 1.2's) and verdicts of the own checks of section 1.5 (hold
buffers, SLVT share, loop slack).

==============================================================  =================  ==============  =================  ==============
Aim                                                             Release 1.2 (r32)  Run r34         Release 1.3 (r36)  Met
==============================================================  =================  ==============  =================  ==============
Every P0, P1, P2 register on its stage's branch (clock check)   no (P0, P1 fail)   yes             yes                yes
Hold buffers in the final database                              2,846              1,514           1,514              yes (<= 2,000)
Hold buffers from global route's repair                         472                47              47                 yes (<= 100)
Hold slack at FF, func and shift                                +4.6 ps            +2.1 ps         +8.4 ps            yes (>= +8.0)
Port skew at the port registers, SS                             36.0 ps            29.1 ps         25.0 ps            yes (<= 30)
Setup slack at SS                                               +15.2 ps           +15.1 ps        +15.1 ps           yes (>= +10)
Accumulate loop, one leaf                                       +242.6 ps          +257.7 ps       +257.7 ps          yes (>= +200)
SLVT share                                                      15.0%              13.9%           13.9%              yes (<= 15.0%)
Cell area                                                       6,673.6 um2        6,539.6 um2     6,539.6 um2        yes (below)
Power, workload, TT                                             58.33 mW           57.65 mW        57.66 mW           yes (below)
LEF abstract                                                    release 1.0's      byte-identical  byte-identical     yes
==============================================================  =================  ==============  =================  ==============

1.4 Closed and open
-------------------

Closed: the source with release 1.2's function and every bench run of
releases 1.1 and 1.2 (the second workload seed as an ``[[extra_bench]]``,
section 1.7); the probe pipeline's tree planned, reviewed, built and
measured; every aim of section 1.3, the hold aim at the second of its
attempts (the first, r34, left +2.1 ps); power by group (FELIS-PPE Run
Records, sections 37 and 38; FELIS-PPE Integration Notes, section 10); the
timing models under ``views/`` and the integration notes, with the pin
changes from release 1.2; CI in two phases. ``signoff/pending`` is empty.

Open in release 1.3: nothing that sign-off or the own checks judge. The
weaknesses below are not misses.

- The locked bench writes no CTRL bit 1 while STATUS.core_in_reset is 1
  (FELIS-PPE Design Review, row E-5).
- Mutants survive the locked bench, and the locked bench cannot be changed
  for them. In r36 they were ``u_window.energy[44]`` stuck at 0 and the
  fabric reset synchronizer's first stage stuck at 1; CI's draw has also
  left ``u_gather.u_feature_gate.scan_mode`` inverted at the probe P2 gate's
  test enable.
- The second workload seed counts for coverage and mutants except at a
  release, where the bench's twelve runs are taken alone (section 1.7).
- Memory M2's clock buffer hangs 117.2 um, pin to pin, from its
  register-tree driver, which the ECO offsets with two SLVT swaps rather
  than the tree stage placing it nearer. The figure of 157 um given for it
  before was the distance from the leaf buffer that the tree stage chose to
  the memory's clock pin.
- The memory figures rest on the typical-only fakeram model.
- STATUS.error can read 1 after power-up, or after a commit met by both
  resets, with no commit accepted since ``hresetn``. Releases 1.0 to 1.3
  share the fault, which the source after them mends (FELIS-PPE Run
  Records, section 46).

1.5 Sign-off, own checks and run times
--------------------------------------

In release 1.3, ``make signoff`` runs the whole
``signoff run signoff/felis_ppe.toml`` in both modes after the build and the
views, and then the project's own checks and the clock-group and power-group
reports. The own checks cover what the sign-off command does not measure.
Each is listed below with its target and the bad input it was seen to fail
on.

==================================  ========================================  ========================================
Check                               Target                                    Bad input it was seen to fail on
==================================  ========================================  ========================================
``checks/floorplan.tcl``            outline, keep-out, corridor, pin sides,   25 planted faults
                                    memory orientation, probe channel width,  (``make check-faults``)
                                    scan chains, routing layers
``checks/vt_share.tcl``             SLVT share, and release 1.3's aim of      every cell in SLVT
                                    15.0%
``checks/clock_tree.tcl``           insertion, skew, memory clocks, loop      register off the loop leaf, loop
                                    leaf, loop slack at SS and FF and         captured early, memory on the port, a P0
                                    release 1.3's aim of +200 ps, every       register on a branch net; release 1.2's
                                    register of P0, P1 and P2 on its stage's  final database (a P0 register under
                                    branch                                    another root, a P1 register on a trunk
                                                                              net)
``scripts/clock_groups.tcl``        (``make clock-groups``) mean clock        release 1.2's final database (2,846)
                                    arrival by register group at SS and FF,
                                    hold buffers by path, and release 1.3's
                                    aims of at most 2,000 hold buffers and
                                    100 added after the tree
``scripts/power_groups.tcl``        (``make power-groups``) power of the      a table line with a field run together
                                    sign-off run's table by group (memories,
                                    clock network, registers,
                                    combinational), internal, switching and
                                    leakage
``scripts/pin_table.py``            pin timing of two sets of timing models   a table value that is no number
``checks/abstract.tcl``             the LEF abstract's keep-out and corridor  8 planted faults
                                    windows against the database              (``make check-abstract-fault``)
``checks/sim`` (scan shift)         every bit through all 8 chains of the     two chains swapped, one chain cut
                                    final netlist
``checks/sim`` (four-state reset)   no compute state or output unknown after  energy reset removed, start guards
                                    a one-cycle power-up reset, in every      removed
                                    order with hresetn
``checks/handoff_timing.tcl``       hand-off netlist, SPEF and SDC give       a budget dropped from the SDC
                                    sign-off's slacks within 1 ps
``checks/timing_models.tcl``        late and early models against the flat    one arc moved 5 ps, the late model used
                                    block within 1 ps                         as the early one
==================================  ========================================  ========================================

Run r34 of release 1.3 reached the routed and reported database at 143.5
minutes, 24.9 of them in the tree stage (about 10 in the probe trunks'
search) and 89.8 in detailed routing, and its sign-off run took 17 minutes.
Run r36, release 1.3's release run, reached it at 131.6 minutes, 80.0 of
them in detailed routing, and its whole ``make signoff`` took 181.6 minutes.

1.6 Continuous integration
--------------------------

In release 1.3, ``make ci`` runs, in two phases whose steps run side by
side, the model tests,
``signoff run signoff/felis_ppe.toml --only lock,design,bench,coverage,mutants``
and the flow through detailed placement, then the constraint, macro and
supply checks of the placed database, the floorplan, scan and SLVT checks,
their bad-input tests and ``signoff run --early`` on it. Each step writes
its log to ``build/steps/ci``, and the closing lines give each step's time.

On a fresh clone of cadcacd (the run records of release 1.3 after its
release commit) with an empty HOME and nothing else running,
``bash .ci/run`` passed 8 of 8 steps in 880 s (14.7 minutes; ``make ci`` 877
s): the flow to detailed placement took 786 s beside the bench's 278 s, and
the second phase 91 s (ci-checks 91 s, check-faults 68 s, test-early 69 s).
On a fresh clone of 72c2801 it took 1,040 s the same way. Release 1.2's CI
took 37 minutes on a fresh clone with nothing else running, with every step
in one line. The difference is the side-by-side phases, the parallel
constraint and fault checks (336 s and 385 s in one line beside other runs),
and the patched copy's model and bench steps, which left with ``eco/``.

1.7 Bench
---------

The bench is release 1.2's, locked. It reads its cases from
``build/eco/src/tests/cases/``, the folder of release 1.2's patched copy, so
``make bench-cases`` stages a copy of ``tests/cases`` there before any run
of the bench, and ``design.json`` names both folders as the bench's data.
The bench may hold twelve runs, and releases 1.1 and 1.2 ran thirteen
between them, so the second workload seed runs as an ``[[extra_bench]]`` of
the same bench files, which coverage and mutants count except at a release.

2. Release 1.2
==============

2.1 Change
----------

Release 1.2 of ``felis_ppe`` adds the trigger mask, CTRL bit 1 (FELIS-PPE
Interface, sections 3.2 and 5.3): with the mask taken at a start at 1,
``trig_over_budget`` stays 0 while STATUS.trigger still records every
trigger, so software can watch the window energy against its budget without
the trigger pin stopping the emulator. It is a functional ECO on release
1.1's routed database (FELIS-PPE Specification, section 12).

Release 1.2 is commit d70e321. In that commit the RTL, bench and model
changes are patches in ``eco/``, which ``make eco-src`` applies to a copy
under ``build/eco/src``, the ECO is the scripted stage ``eco/eco.tcl``, and
``signoff/felis_ppe_eco.toml`` signs it off with the same locked limits, a
frozen layout and goals for cells added and nets rerouted. Release 1.1
(commit 01f568d) still builds with ``make signoff`` from its own checkout,
and ``make signoff`` on release 1.2's commit builds it first. Release 1.2
builds with:

::

    git checkout d70e321 && make signoff

2.2 Release run
---------------

The release run, r32 (FELIS-PPE Run Records, section 35), is
``make signoff`` from a fresh clone of commit d70e321 with no commit pulled
in, which built release 1.1 again (its final database byte-identical to
release 1.1's release run), printed SIGNOFF PASS for release 1.1's
configuration and for the ECO's, and passed every own check on both (31 of
31 steps of ``make signoff``), and then
``signoff run signoff/felis_ppe_eco.toml --release`` on its build, which
printed SIGNOFF PASS with nothing open. Run r32 took 326 minutes, building
release 1.1 and then the ECO with its own checks, with detailed routing 2.8
times slower than r29's on the same inputs.

The figures of run r32 against the specification are given below.

====================================================  ========================  ====================================
Target                                                Specification             Release run r32 (commit d70e321)
====================================================  ========================  ====================================
Sign-off verdict                                      SIGNOFF PASS              PASS, 31 groups passed, 3 not
                                                                                applicable, in ``make signoff`` and
                                                                                with --release
Frozen: ports, pins, pin order, outline, placement    unchanged                 unchanged (5 of 5)
Cells added, removed, resized, moved                  goal <= 62 added          27, 0, 0, 0
Nets rerouted                                         goal <= 280               138
ECO stage time, 8 threads                             none set                  2,984 s (1,298 s in run r31, on the
                                                                                same inputs)
clk_core setup slack, SS, extracted, func             >= 0 at 909 ps            +15.2 ps
Hold slack, FF, extracted                             >= 0                      +4.6 ps
Port registers from the mean arrival                  <= 45.45 ps               36.0 ps
Clock slew at register pins, TT                       <= 60 ps                  41.5 ps
Accumulate loop, single cycle                         >= 0, no exception        +242.6 ps
trig_over_budget output path (ECO's extraction)       >= 0                      +282.0 ps
Probe to trigger latency                              <= 15, constant           9, constant
LEF abstract                                          equal to release 1.1's    byte-identical
SLVT share                                            <= 28%                    15.0%
Line and branch coverage, mutants                     90%, 85% and 70%          100%, 100%, 96.7% and 95%
Own checks on the ECO                                 all pass                  13 of 13 steps, with release 1.1's
                                                                                18
====================================================  ========================  ====================================

2.3 Closed and open
-------------------

Closed: the trigger mask as specified, planned and reviewed (FELIS-PPE
Design Review, rows E-1 to E-11), tested in the patched bench
(``+test=trigger_mask`` and the updated ``+test=ahb_errors``), and built as
a scripted stage on release 1.1's routed database, with the ECO's views
under ``eco/views``; both configurations and every own check on both in one
``make signoff``; the release run. ``signoff/pending`` is empty.

Open in release 1.2: nothing that sign-off or the own checks judge. The
weaknesses below are not misses.

- The patched bench writes no CTRL bit 1 while STATUS.core_in_reset is 1
  (FELIS-PPE Design Review, row E-5), which only equiv and rtl against the
  patched RTL cover.
- The ECO's repair loop has a hold-buffer branch that no run has needed, so
  it is untested.
- Incremental detailed routing treats the whole die and routed 71
  neighbouring nets again.
- The compute copy ``u_ctrl.trig_mask`` ends chain 0 with 113.7 um more scan
  wire.

3. Release 1.1
==============

3.1 Changes
-----------

Release 1.1 of ``felis_ppe`` is commit 01f568d. It gives the probe pipeline
and its hold cells room beside the probe strip, at their cause, and keeps
the function, outline, pins, keep-out, corridor, testbench and every locked
limit of release 1.0. What changed from release 1.0 is listed below.

- The memory row stands 1.944 um further east, so the channel between the
  probe strip and memory 0 is 8.53 um wide, against 8.43 um derived from the
  measured cells, clock buffers and hold buffers at the placement density
  (FELIS-PPE Specification, section 10.2). The plan's review found three
  faults, which are answered (FELIS-PPE Design Review, rows P-1 to P-3), and
  the floorplan check holds the channel's width. clk_core and the south pins
  keep their positions, so the LEF abstract is byte-identical to release
  1.0's.
- The input and hold buffers of the probe inputs join the probe strip's
  group, which detailed placement had kept them out of.
- The scan chains are ordered again by clock leaf once the tree is built,
  which took the hold buffers on scan inputs from 664 to 160 at the tree
  (FELIS-PPE Run Records, section 27).
- Every scan_in pin drives a buffer beside it.
- The timing models under ``views/`` and the integration notes' figures are
  renewed; the integration notes list what changed at the pins.

3.2 Release run
---------------

The release run, r29 (FELIS-PPE Run Records, section 32), is
``make signoff`` from a fresh clone of commit 01f568d with no commit pulled
in, which printed SIGNOFF PASS with the locked outline goal and passed every
own check (18 of 18 steps), and then
``signoff run signoff/felis_ppe.toml --release`` on its build, which printed
SIGNOFF PASS with nothing open. Its final database is byte-identical to that
of run r28, the closing run of commit 2861434 (FELIS-PPE Run Records,
section 31). Run r28 took 58 minutes to the routed database on 8 threads, 41
of them in detailed routing, with 22.3 GB at its peak, 76 minutes to the end
of the sign-off run and 88 minutes to the end of the own checks. Release 1.1
builds with:

::

    git checkout 01f568d && make signoff

The figures of runs r28 and r29 against the specification are given below.

==============================================  ============================  ==================================
Target                                          Specification                 Release run r29 (commit 01f568d)
==============================================  ============================  ==================================
Sign-off verdict                                SIGNOFF PASS                  PASS, 30 groups passed, 4 not
                                                                              applicable
clk_core setup slack, SS, extracted, func       >= 0 at 909 ps                +15.4 ps
Hold slack, FF, extracted                       >= 0                          +4.8 ps
Port registers from the mean arrival            <= 45.45 ps                   36.1 ps
Clock slew at register pins, TT                 <= 60 ps                      41.5 ps
Memory clock pins from the register mean        <= 45 ps at SS and FF         within
Accumulate loop, single cycle                   >= 0, no exception            +242.6 ps
Accumulate loop on one clock leaf (own check)   one leaf                      one
Slew and capacitance limits                     none over                     none over, none before the ECO
Throughput                                      1 sample per cycle            1.0
Probe to trigger latency                        <= 15, constant               9, constant
Outline                                         <= 35,404 um2 (locked goal)   35,403 um2
Probe channel (own check)                       >= 10.43 um from the probe    10.584 um
                                                strip to memory 0
Starting utilization                            48%                           49.1% routed
SLVT share                                      <= 28%                        15.0%
Cells                                           about 50,000                  50,622 synthesized, 53,234 placed
Static drop per rail                            <= 3%                         0.54%
Power (workload, TT)                            none set                      58.3 mW (upper bound)
DRC and LVS                                     clean                         clean
Line and branch coverage                        90%                           100%, 100%
Own checks                                      all pass                      18 of 18 steps
==============================================  ============================  ==================================

3.3 Against release 1.0
-----------------------

Release 1.1 is compared with release 1.0 below (FELIS-PPE Run Records,
sections 27, 30 and 31). Release 1.0's column was measured on run r25, which
rebuilt release 1.0's final database byte for byte. The channel, hold-buffer
and move figures of release 1.1 were measured on run r27's databases, which
r28 built again (the placed and tree databases byte-identical, the final
DEF, netlist and extraction identical).

====================================================  ============================  ==================================
Figure                                                Release 1.0 (r25)             Release 1.1 (r28, r29)
====================================================  ============================  ==================================
Hold buffers, final database                          3,063 (310.7 um2)             2,846 (276.7 um2)
Hold buffers in the probe channel, final              2,251                         1,463
Hold buffers after the tree                           2,999                         2,374
Densest channel bin after the tree's hold repair      98.2%                         93.0% (97.2% before legalization)
Cells the tree's legalization moved over 5 um         940                           11 (clock tree)
Largest legalization move outside the clock tree      31.9 um                       2.8 um
Slew or capacitance pins before the ECO, at sign-off  0, 0                          0, 0
Setup, hold (sign-off)                                +14.3 ps, +7.7 ps             +15.4 ps, +4.8 ps
Port skew (limit 45.45 ps)                            28.4 ps                       36.1 ps
Cells, cell area, utilization                         53,456, 6,698.1 um2, 49.16%   53,234, 6,670.3 um2, 49.08%
Power, wire length                                    58.8 mW, 411.4 mm             58.3 mW, 394.9 mm
====================================================  ============================  ==================================

3.4 Closed and open
-------------------

Closed: every target of section 3.2; the release's four aims (no channel bin
over 100% after the tree's hold repair, no legalization move over 15 um, no
slew or capacitance pin left for the ECO, fewer hold cells than release
1.0); the locked testbench equal to ``tb/``; the channel's width derived,
reviewed and checked; the views renewed with the LEF abstract unchanged; the
closing run and the release run. ``signoff/pending`` is empty.

Open in release 1.1: nothing that sign-off or the own checks judge. The
weaknesses below are not misses.

- The P0 clock branch arrives about 15 ps before the register mean and the
  P1 registers after it, so the paths from P0 to P1 take about 1,100 hold
  buffers.
- Global route's repair added 472 hold buffers against 65 in release 1.0.
- Hold slack fell from +7.7 to +4.8 ps and port skew rose from 28.4 to 36.1
  ps of 45.45 ps.
- One P0 register, ``u_probe_in.p0_count[511]``, hangs on a trunk net
  outside the probe branch, which stopped a trial that fed the P0 branch
  from a later level.
- The probe inputs' buffers join the strip only after the tree; they could
  join it at placement, which needs a run.

4. Release 1.0
==============

4.1 Release run
---------------

Release 1.0 of ``felis_ppe`` is commit 6fb659c. Its release run, r24
(FELIS-PPE Run Records, section 25), is ``make signoff`` from a fresh clone
of that commit with no commit pulled in, which printed SIGNOFF PASS with the
locked outline goal and passed every own check (18 of 18 steps), and then
``signoff run signoff/felis_ppe.toml --release`` on its build, which printed
SIGNOFF PASS with nothing open. Its final database is byte-identical to that
of run r23, the closing run of commit 9231ba3 (FELIS-PPE Run Records,
section 24). Run r24 took 144 minutes, with stages up to 2.4 times slower
than r23's on the same inputs. Run r25 rebuilt the same final database from
commit 6fb659c (FELIS-PPE Run Records, section 26), which still builds from
its own checkout:

::

    git checkout 6fb659c && make signoff

The figures of run r24 against the specification are given below.

==============================================  ============================  ==================================
Target                                          Specification                 Release run r24 (commit 6fb659c)
==============================================  ============================  ==================================
Sign-off verdict                                SIGNOFF PASS                  PASS, 30 groups passed, 4 not
                                                                              applicable
clk_core setup slack, SS, extracted, func       >= 0 at 909 ps                +14.3 ps
Hold slack, FF, extracted                       >= 0                          +7.7 ps
Port registers from the mean arrival            <= 45.45 ps                   28.4 ps
Clock slew at register pins, TT                 <= 60 ps                      34.1 ps
Memory clock pins from the register mean        <= 45 ps at SS and FF         within
Accumulate loop, single cycle                   >= 0, no exception            +248.8 ps
Accumulate loop on one clock leaf (own check)   one leaf                      one
Slew and capacitance limits                     none over                     none over
Throughput                                      1 sample per cycle            1.0
Probe to trigger latency                        <= 15, constant               9, constant
Outline                                         <= 35,404 um2 (locked goal)   35,403 um2
Starting utilization                            48%                           49.2% routed
SLVT share                                      <= 28%                        14.9%
Cells                                           about 50,000                  50,622 synthesized, 53,456 placed
Static drop per rail                            <= 3%                         0.44%
Power (workload, TT)                            none set                      58.8 mW (upper bound)
DRC and LVS                                     clean                         clean
Line and branch coverage                        90%                           100%, 100%
Own checks                                      all pass                      18 of 18 steps
==============================================  ============================  ==================================

4.2 Closed and open
-------------------

Closed: every target of section 4.1; the four-state reset simulation with a
one-cycle power-up reset in every order with ``hresetn``; hold on input-port
paths by data-path delay before routing; the crossbar select paths' margin
at its cause; the memory clocks within their window; the final utilization
at its cause; the monitor corridor in the layout and the abstract, with its
review and checks; the hand-off SDC resolved per mode and corner and the
timing models checked against the flat block; the release views under
``views/``, which every whole sign-off run rebuilds and compares; the
release run. ``signoff/pending`` is empty.

Open in release 1.0: nothing that sign-off or the own checks judge. A
weakness stays: the channel between the probe strip and memory 0 is too
narrow for the probe pipeline and its hold cells, which gave run r21's 22
pins over the slew and capacitance limits; r22 to r24 have none, without a
fix aimed at them. Release 1.1 removes it at its cause (section 3.1).

5. RTL freeze
=============

The RTL was frozen at commit ca06412. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit:
8174cb4 (the power-up reset, from the failing four-state reset simulation)
and 20553eb (the crossbar select copies, from the select paths' lost
margin).

The outline follows from 48% starting utilization of the synthesized netlist
with scan flops (6,213 um2 of cells, 194 um2 of taps, 9,831 um2 of memories)
at 3:2: a die of 230.445 x 153.630 um (35,403 um2) around a core of 226.422
x 149.850 um (33,929 um2). The floorplan is built on it, and the outline is
a locked goal.
