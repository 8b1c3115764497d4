=============================
FELIS-PPE Integration Notes
=============================

1. Hand-off views
=================

FELIS-PPE is placed as one flat hard macro, ``felis_ppe``, once in each of the
eight emulation clusters. The views below are handed to the chip integration.
``make views`` builds each of them from the routed database into
``build/felis_ppe/views``, and the LEF abstract and the four timing models are
also kept in the repository under ``views/``, where every whole sign-off run
checks that the build gives them again. The LEF abstract is that of releases
1.0 to 1.3, byte for byte. The timing models under ``views/`` are those of
run r41, the build of the current source (FELIS-PPE Run Records, section
47), which is not a release run, and the figures of sections 2 and 3 are
r41's. Release 1.3's models are those of its commit, d8885aa (section 10).

===================  ======================  =================================  ==========================================
View                 Target                  File                               Content
===================  ======================  =================================  ==========================================
GDS                  ``make views-gds``      felis_ppe.gds                      layout of the routed block
LEF abstract         ``make views-lef``      felis_ppe.lef                      outline, pins, obstructions, with the
                                                                                monitor's windows open (section 3)
Liberty, SS, late    ``make views-lib``      felis_ppe_ss.lib                   timing model at SS for setup
Liberty, SS, early   ``make views-lib``      felis_ppe_ss_min.lib               timing model at SS for hold
Liberty, FF, late    ``make views-lib``      felis_ppe_ff.lib                   timing model at FF for setup
Liberty, FF, early   ``make views-lib``      felis_ppe_ff_min.lib               timing model at FF for hold
Netlist              ``make views-netlist``  felis_ppe.v                        sign-off Verilog netlist, scan stitched
SPEF, SS and FF      ``make views-spef``     felis_ppe_ss.spef,                 parasitics extracted from the final layout
                                             felis_ppe_ff.spef
SDC, func            ``make views-sdc``      felis_ppe_func_ss.sdc,             functional mode at 1.1 GHz, budgets
                                             felis_ppe_func_ff.sdc              resolved at SS and at FF
SDC, shift           ``make views-sdc``      felis_ppe_shift_ss.sdc,            scan shift mode, crossings bounded at
                                             felis_ppe_shift_ff.sdc             909 ps, budgets resolved at SS and FF
SDC, func, grade     ``make views-sdc``      felis_ppe_1g25_func_ss.sdc,        functional mode at 1.25 GHz, budgets
                                             felis_ppe_1g25_func_ff.sdc         resolved at SS and at FF
SDC, shift, grade    ``make views-sdc``      felis_ppe_1g25_shift_ss.sdc,       scan shift mode, crossings bounded at
                                             felis_ppe_1g25_shift_ff.sdc        800 ps, budgets resolved at SS and FF
===================  ======================  =================================  ==========================================

Each corner has two timing models. The late model carries the latest
clock-to-output delay of every output and the early model the earliest,
because a Liberty arc holds one delay. The two have the same pins, checks and
clock insertion, and differ only in their clock-to-output tables. In OpenSTA
the late model is read with ``read_liberty -max`` and the early one with
``read_liberty -min``, each with its ``-corner`` in a session of both corners.
Read without these flags, the later file replaces the earlier for setup and
hold alike, and the late model read for hold makes hold at the trace unit and
the stop logic optimistic by up to 20.3 ps. The late tables match the
block at the loads of FELIS-PPE Specification, section 11, and the early
tables with no load on the pin, so that each model errs only on its safe side
between the two.

The project's constraints count the port budgets from the block's clock tree
with a helper of the sign-off installation. The hand-off SDC files source
nothing: every budget is resolved to a number on the routed database, and
each file says which database it was resolved on. A resolved budget holds at
one corner only, so each mode has one file for SS and one for FF. The netlist,
the SPEF and those files in a plain timing session give the worst setup and
hold of sign-off within 1 ps in each mode and corner (FELIS-PPE Run Records,
section 20).

2. Clocks and resets
====================

The chip provides clk_core and hclk as two unrelated clocks, with the periods
and uncertainties of FELIS-PPE Specification, section 2. In functional mode
clk_core runs at 909 ps (800 ps in the grade) and hclk at 2.5 ns. The
interface is not specified at other periods. hclk may stop while the engine
runs. Results and their timing do not change, and STATUS and the handshakes
complete when it runs again. The block is timed
with a ``BUFx8_ASAP7_75t_L`` driving each clock pin and a ``BUFx2_ASAP7_75t_L``
driving every other input. Both clock pins are on the north edge, and the
insertion delay of the block's trees is in its timing models. In the ``shift``
mode both clocks run at 10 ns. The insertion delays of run r41, which built
the views under ``views/``, are given below, in ps from the clock pin without
derates, for the top's balancing: the earliest and latest from the timing
models, and the mean of the registers' late arrivals from the hand-off SDC
files, which the port budgets count from (section 3).

=========  ======  ===============  ===============  ==========
Clock      Corner  Earliest, rise   Latest, rise     Mean
=========  ======  ===============  ===============  ==========
clk_core   SS      265.2            343.0            308.6
clk_core   FF      164.2            211.3            187.9
hclk       SS      128.8            160.8            142.9
hclk       FF      84.8             108.8            91.4
=========  ======  ===============  ===============  ==========

Each reset is asserted and released synchronously to its own clock, on an edge
of that clock, as AHB releases HRESETn. ``rst_core_n`` belongs to clk_core and
``hresetn`` to hclk, and the two can be asserted and released in any order.
Neither needs a minimum width for correctness. A single-cycle ``rst_core_n`` is
held in the block until the fabric side has acknowledged it, and a
single-cycle ``hresetn`` lasts longer than the two clk_core cycles that its
synchronizer needs. The first sample accepted after ``rst_core_n`` is given in
FELIS-PPE Interface, section 7.1. An AHB transfer in the first cycle after
``hresetn`` is served.

The reset sequence of the block is given below, for power-up and for any
later reset.

====  ==========================================================================
Step  Action
====  ==========================================================================
1     Assert ``rst_core_n`` and ``hresetn``, each for one cycle of its own
      clock or longer, in any order, with both clocks running.
2     Release both, each on an edge of its own clock.
3     Wait at least 6 hclk cycles after the clk_core edge that first samples
      ``rst_core_n`` at 0, then read STATUS until core_in_reset is 0. A CTRL
      write that sets the enable before that has no effect.
4     Write WIN_LEN, BUDGET_LO and BUDGET_HI, and the table if it has not been
      written since power-up (FELIS-PPE Interface, section 6).
5     Write CTRL with the enable set. The engine starts within 4 clk_core
      cycles and admits no sample before that.
====  ==========================================================================

Power-up needs no special sequence. A single-cycle ``rst_core_n`` leaves every
compute register known, in any order with ``hresetn``, and the engine stays
idle until software writes the enable after STATUS.core_in_reset has returned
to 0 (FELIS-PPE Interface, section 7.1). The fabric registers are unknown until
``hresetn`` has been sampled low once, so software must not access the block
before that.

3. Pins and keep-out
====================

The pins are placed by side, as FELIS-PPE Specification, section 10.2 gives.
The probe port is on the west edge, facing the probe network two tiles away.
The prediction and window outputs are on the east edge, facing the trace unit,
with ``trig_over_budget`` at the middle of that edge. The AHB pins, hclk and
clk_core are on the north edge, and the resets and scan pins on the south edge.
The port budgets that the chip must meet outside the block are those of
FELIS-PPE Specification, section 11. Each counts from the mean clock arrival
at the block's registers, which sign-off takes at the register nearest that
mean. The hand-off SDC writes each budget as a delay from the clock edge at
the block's clock pin: at an input the budget plus that register's late
arrival (-max) or early arrival (-min), at an output the budget less them.
The budgets of the ``func`` mode at 1.1 GHz and
the delays they resolve to in run r41 are given below, in ps.
An input delay is the latest (-max) or earliest (-min) arrival at the pin after the
clock edge at the clock pin, and an output delay the time that the chip's
path from the pin takes beyond that edge. In ``shift`` every budget is 4,000
ps (-max) and 0 (-min), against the same registers.

=======================  ========  ===  ======  ======  ========  ========  ========  ========
Ports                    Clock     Dir  Budget  Budget  SS -max   SS -min   FF -max   FF -min
                                        -max    -min
=======================  ========  ===  ======  ======  ========  ========  ========  ========
``probe_*``              clk_core  in   410     0       739.2     288.0     609.6     176.1
``pred_*``, ``win_*``    clk_core  out  365     0       35.8      -288.0    165.4     -176.1
``trig_over_budget``     clk_core  out  455     0       125.8     -288.0    255.4     -176.1
``rst_core_n``           clk_core  in   363.6   0       692.8     288.0     563.2     176.1
``scan_in[0..6]``        clk_core  in   363.6   0       692.8     288.0     563.2     176.1
``scan_out[0..6]``       clk_core  out  363.6   0       34.4      -288.0    164.0     -176.1
AHB inputs               hclk      in   1250    0       1404.3    131.6     1348.0    84.8
AHB outputs              hclk      out  1250    0       1095.7    -131.6    1152.0    -84.8
``hresetn``              hclk      in   1000    0       1154.3    131.6     1098.0    84.8
=======================  ========  ===  ======  ======  ========  ========  ========  ========

The reference registers of run r41 are given below, with their late and
early arrivals in ps, from which the table's delays follow.

========  ======  ====================================================  =====  =====
Clock     Corner  Reference register                                    Late   Early
========  ======  ====================================================  =====  =====
clk_core  SS      ``u_probe_in.p0_count[101]$_DFF_P_/CLK``              329.2  288.0
clk_core  FF      ``u_table_load.u_request_sync.data_out$_DFF_P_/CLK``  199.6  176.1
hclk      SS      ``u_ahb_regs.commit_data[100]$_DFFE_PP_/CLK``         154.3  131.6
hclk      FF      ``u_ahb_regs.table_data[14]$_SDFFE_PN0P_/CLK``        98.0   84.8
========  ======  ====================================================  =====  =====

The pins, their sides and positions and the abstract are those of release
1.0 (commit 6fb659c). The floorplan inside changed, so the timing models
changed. The table below compares the models of release 1.0 with those of
run r27, release 1.1's, in ps at the clock pin: the worst setup at SS and the
worst hold at FF of each group of inputs, the latest clock-to-output at SS
(late model, at the loads of FELIS-PPE Specification, section 11) and the
earliest at FF (early model), and the clock insertion. Sections 9 and 10 give
the changes of releases 1.2 and 1.3.

=====================================  ===================  =============  =============
Pins                                   Figure               Release 1.0    Run r27
=====================================  ===================  =============  =============
``probe_*``                            setup, SS            99.5           30.8
``probe_*``                            hold, FF             142.4          131.9
AHB inputs                             setup, SS            314.4          319.7
AHB inputs                             hold, FF             45.8           49.6
``rst_core_n``                         setup, SS            -66.6          -58.1
``rst_core_n``                         hold, FF             151.6          133.2
``hresetn``                            setup, SS            385.0          354.7
``hresetn``                            hold, FF             23.6           21.0
``pred_*``, ``win_*``                  output, latest SS    486.5          495.6
``pred_*``, ``win_*``                  output, earliest FF  276.0          289.9
``trig_over_budget``                   output, latest SS    482.6          478.1
``trig_over_budget``                   output, earliest FF  271.5          266.7
AHB outputs                            output, latest SS    304.3          284.9
AHB outputs                            output, earliest FF  168.7          170.0
clk_core insertion, SS                 earliest, latest     292.6, 361.1   277.0, 361.7
clk_core insertion, FF                 earliest, latest     180.7, 237.1   178.2, 226.1
hclk insertion, SS                     earliest, latest     129.7, 164.3   123.0, 163.6
hclk insertion, FF                     earliest, latest     85.0, 111.4    80.6, 112.6
=====================================  ===================  =============  =============

The latest insertion of each clock moved by less than 12 ps, so the top's
clock balancing need not change. The top must time its paths again with the
new models: the prediction and window outputs leave up to 9 ps later at SS,
and the probe inputs need 69 ps less setup and 10 ps less hold.

The keep-out of FELIS-PPE Specification, section 10.2 (20 x 20 um, in the
northeast quadrant) is reserved for the cluster's process and thermal monitor.
The block has no cells inside it and no wires or supply rails on M1 to M4. The
block's own signal wires on M5 to M7, and its straps and mesh on M5 to M9, may
cross it, and the LEF abstract shows them as obstructions. The abstract has a
plain rectangular outline, because the kit defines no overlap layer, so the
monitor is placed as an instance inside the block's outline, on the block's
site grid, where a top-level placement check must allow the overlap.

The monitor's signals and supply leave through a corridor on M2 and M3, 4.32
um wide with 120 M3 tracks, that runs from the keep-out's north edge to the
block's north edge. The chip connects every monitor signal at the north edge
on a corridor track, and it brings VDD and VSS of the monitor down corridor
tracks from the chip's own grid at the north edge. The monitor has no
connection to the block's grid. The block keeps M2 open over the corridor as
well as M3, because OpenROAD's global router takes a layer of a block as
blocked where the layers on both sides of it are blocked. With M2 and M4
blocked it found no capacity on the corridor's M3 in a test at the top, and
with M2 open it routed 110 nets through the corridor without overflow. The
block's M4 wires cross the corridor, so the chip's wires there stay on M2 and
M3, and no V3 of the chip can land there. The table gives the corridor.

=================================  =========================================
Item                               Value
=================================  =========================================
Layers open to the chip            M2 and M3, M4 to M9 blocked
Corridor, x                        180.675 to 184.995 um (4.320 um)
Corridor, y                        115.251 to 153.630 um (38.379 um)
M3 tracks                          120, at x = 180.693 + 0.036 n um from the
                                   block's origin (n = 0 to 119)
Routable nets, global route        about 110, signals and supply together
M3 wire width                      0.018 to 0.378 um, on the track grid
Supply tracks                      sized by the chip from the monitor's
                                   current
=================================  =========================================

The 120 tracks line up with the chip's M3 grid only when the block's origin
lies on a multiple of 0.036 um of that grid, and the block's M5 and M7 pins
need a multiple of 0.576 um. A minimum-width M3 wire has about 1.4 kOhm over
the corridor's 38.4 um (36 Ohm per um, the flow's estimate for M3), so the
chip sizes the number and width of the supply wires from the monitor's
current and its own drop budget. The block knows neither. The hand-off
parasitics and timing models do not include the coupling between the chip's
wires in the corridor and the block's M3 next to it or its M4 above, so the
chip must add it where the monitor's signals are sensitive to it.

The AHB pins on the north edge stand at least 1 um clear of the corridor, so
that their access inside the block never crosses it. The monitor's windows in
the LEF abstract are given below, in um from the block's lower-left corner.

=================================  =========================================
Layers                             Open in the abstract
=================================  =========================================
LVTN, LVTP, SLVTN, SLVTP           172.800 95.040 to 192.834 115.290
M1, M2, M3, M4                     172.834 95.251 to 192.834 115.251
M2 and M3 (corridor)               180.657 115.251 to 185.013 153.630
=================================  =========================================

Each corridor window is one minimum spacing (0.018 um) wider than the
corridor on either side, and the block keeps that band clear of its wires,
vias and pins, so that a wire on each of the 120 tracks is legal against the
abstract.

4. Power
========

VDD and VSS are the M9 straps of the block's mesh, which are its supply pins,
and the chip grid joins them there. Signals of the block use M1 to M7 only, and
M8 and M9 carry its supply. The power of run r41 at 1.1 GHz on the
testbench's sustained workload at TT is given below (FELIS-PPE Run Records,
section 47, splits it by group, and section 11 gives it at the grade). Each
memory counts
what its Liberty model gives plus the specification's 3.5 mW, so the total is
an upper bound.

==========================================  ==========
Item                                        Power
==========================================  ==========
Memories, seven, each with 3.5 mW added     46.2 mW
Logic, registers and clock trees            10.7 mW
Total                                       57.0 mW
==========================================  ==========

The block's own static drop, from its M9 pins, is held to 3% per rail by
FELIS-PPE Specification, section 10.3. Run r41 gives the
figures below, and the rest of the 3% is the share that the block leaves to the chip's drop
down to those pins.

===========================  ==========
Item                         Value
===========================  ==========
Worst drop of the block      2.8 mV, 0.40%
Left to the chip             2.60% of the supply
===========================  ==========

5. Scan
=======

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 are clocked by clk_core and chain 7 by hclk. In test mode
``scan_mode`` is 1 throughout, and ``scan_en`` is 1 to shift and 0 to capture,
with both clocks at 10 ns in shift. ``scan_mode`` holds both internal resets
inactive and opens every clock gate. ``hresetn`` still acts directly on the
hclk registers, so the tester keeps it at 1 unless a pattern drives it. In
functional operation ``scan_mode`` and ``scan_en`` are held at 0. The chains
of run r41 are given below. Each chain is ordered by clock leaf after the
clock tree is built, so the order of its flops is that of the file
``scan_chains_leaf.txt`` that the build writes beside its databases, and it
changes with any new layout.

=====  ==============  ===============  ========  ======
Chain  Input           Output           Clock     Length
=====  ==============  ===============  ========  ======
0      ``scan_in[0]``  ``scan_out[0]``  clk_core  569
1      ``scan_in[1]``  ``scan_out[1]``  clk_core  569
2      ``scan_in[2]``  ``scan_out[2]``  clk_core  569
3      ``scan_in[3]``  ``scan_out[3]``  clk_core  569
4      ``scan_in[4]``  ``scan_out[4]``  clk_core  569
5      ``scan_in[5]``  ``scan_out[5]``  clk_core  569
6      ``scan_in[6]``  ``scan_out[6]``  clk_core  570
7      ``scan_in[7]``  ``scan_out[7]``  hclk      477
=====  ==============  ===============  ========  ======

The scan flop of the kit has only an inverted output, so the chains invert. A
bit is complemented by every flop that it passes, and a bit that passes through
a chain of n flops leaves it complemented when n is odd. Test patterns must
account for the inversion at each flop.

6. Trigger route
================

``trig_over_budget`` leaves from a register next to its pin at the middle of
the east edge and crosses the die to the chip's central stop logic. The block is
timed with 455 ps outside it, counted from the mean clock arrival of clk_core,
and with an 8 fF load on the pin. The chip's route, its repeaters and the setup
of the capturing flop in the stop logic must fit within the 455 ps, and the pin
must see no more than 8 fF, so a repeater is placed close to the pin. The stop
logic counts on the constant latency from probe to trigger of FELIS-PPE
Interface, section 3.1, which PARAMS also reads.

7. Estimates
============

The memory has only a typical view, which the SS and FF analyses derate by
10% either way (FELIS-PPE Specification, section 11). The figures below rest
on it and are estimates: the timing of every path into or out of a memory in
the SS and FF models and in the hand-off SDC's sessions, the memories' share
of the power in section 4 and the drop that follows from it, and the clock
insertion of the memories' clock pins, which the earliest insertion of
clk_core in section 2 can be.

8. Build
========

The Makefile at the top of the repository drives every step with the installed
tools: synthesis with scan flops, floorplan, placement, clock tree, routing, the
hand-off views and the sign-off run. Outputs are written under ``build/``,
which is not part of the repository. A whole run to GDS and sign-off takes
hours.

9. Release 1.2
==============

Release 1.2 adds the trigger mask, CTRL bit 1 (FELIS-PPE Interface,
sections 3.2 and 5.3). With the mask taken at a start at 1,
``trig_over_budget`` stays 0 while STATUS.trigger still records every
trigger, so software can watch the window energy against its budget
without stopping the emulator. With the mask at 0 the block behaves as
release 1.1, whose CTRL reads bit 1 as 0 and ignores writes to it. The
change is an ECO on release 1.1's routed database (FELIS-PPE Specification,
section 12), which keeps the outline, the pins and their order, the LEF
abstract (byte-identical to release 1.1's) and the place of every cell of
release 1.1. ``make eco-views`` builds release 1.2's views into
``build/felis_ppe_eco/views``, with the names and targets of section 1, and
the LEF abstract and the four timing models are kept under ``eco/views``.

The ECO's figures from run r31 are given below. Run r32, release 1.2's
release run (commit d70e321), built release 1.1's final database and the
ECO again: its ECO report equals r31's line for line apart from the stage's
time, and its LEF abstract and four timing models equal those under
``eco/views`` byte for byte, so the figures and the table of pin changes
below stand for the release.

===========================================  ===================  ===================
Figure                                       Release 1.1 (r29)    Release 1.2 (r31)
===========================================  ===================  ===================
Cells added, removed, resized, moved         none                 27, 0, 0, 0
Nets routed again                            none                 138
Cells                                        53,234               53,261
clk_core setup slack, SS, extracted          +15.4 ps             +15.2 ps
Hold slack, FF, extracted                    +4.8 ps              +4.6 ps
Port registers from the mean arrival         36.1 ps              36.0 ps
Accumulate loop slack, SS                    +242.6 ps            +242.6 ps
Power, workload                              58.3 mW              58.3 mW
Static drop                                  0.54%                0.54%
===========================================  ===================  ===================

The table below compares the timing models of release 1.1 (``views/``) with
those of release 1.2 (``eco/views``), in ps at the clock pin, by the figures
of section 3. The earliest clock-to-output is the smallest entry of the
early FF model's tables.

=====================================  ===================  =============  =============
Pins                                   Figure               Release 1.1    Release 1.2
=====================================  ===================  =============  =============
``probe_*``                            setup, SS            30.8           30.6
``probe_*``                            hold, FF             131.9          132.1
AHB inputs                             setup, SS            319.7          319.2
AHB inputs                             hold, FF             49.6           50.0
``rst_core_n``                         setup, SS            -58.1          -58.2
``rst_core_n``                         hold, FF             133.2          133.6
``hresetn``                            setup, SS            354.7          358.5
``hresetn``                            hold, FF             21.0           23.8
``pred_*``, ``win_*``                  output, latest SS    495.6          495.7
``pred_*``, ``win_*``                  output, earliest FF  249.3          249.5
``trig_over_budget``                   output, latest SS    478.1          446.2
``trig_over_budget``                   output, earliest FF  258.2          244.8
AHB outputs                            output, latest SS    284.9          288.6
AHB outputs                            output, earliest FF  136.2          136.6
clk_core insertion, SS                 earliest, latest     277.0, 361.7   277.2, 361.7
clk_core insertion, FF                 earliest, latest     178.2, 226.1   178.2, 226.1
hclk insertion, SS                     earliest, latest     123.0, 163.6   123.5, 164.1
hclk insertion, FF                     earliest, latest     80.6, 112.6    80.9, 112.9
=====================================  ===================  =============  =============

The clock insertion moved by less than 1 ps, so the top's clock balancing
need not change. ``trig_over_budget`` now leaves from the port register
beside the trigger register, 32 ps earlier at SS and 13 ps earlier at FF,
so the top must time its hold to the stop logic again with the new early
model. The AHB outputs leave up to 4 ps later, and the other pins moved by
less than 4 ps.

The ECO adds one flop to chain 0, one to chain 6 and two to chain 7, so
release 1.1's chains of 516, 517, 517, 517, 517, 517, 517 and 474 flops hold
517, 517, 517, 517, 517, 517, 518 and 476 flops in release 1.2, as section 5
gives for release 1.3. A bit leaving chain 0 or 6 is therefore complemented once more
than in release 1.1, and one leaving chain 7 passes two more flops. Test
patterns must be generated again from the ECO's ``scan_chains_leaf.txt``.

10. Release 1.3
===============

Release 1.3 carries release 1.2's function in its source and is built again
from it, with a clock tree of its own for the probe pipeline (FELIS-PPE
Specification, section 10.4). Its pins, their order, the outline and the LEF
abstract are those of releases 1.0 to 1.2 (the abstract byte-identical),
its chains hold 517, 517, 517, 517, 517, 517, 518 and 476 flops as in
release 1.2, and software sees release 1.2's registers. Its timing models,
under ``views/`` at its commit, are those of run r35, the ECO of the release's flow on the
routed database of run r34 (``make signoff`` of the release's flow before
the ECO mended hold inside the block), and the release run r36 (commit
d8885aa) built them again byte for byte (FELIS-PPE Run Records, sections 37
to 39). The figures below compare release 1.2's release run with r34 and
r35, whose sign-off runs of their own judged the final database's slack,
clocks, parasitics, placement and power; r36's are r35's.

===========================================  ===================  ===================  ===================
Figure                                       Release 1.2 (r32)    Run r34              Run r35
===========================================  ===================  ===================  ===================
Hold buffers                                 2,846                1,514                1,514
Cells, cell area                             53,261, 6,673.6 um2  51,807, 6,539.6 um2  51,807, 6,539.6 um2
clk_core setup slack, SS, extracted          +15.2 ps             +15.1 ps             +15.1 ps
Hold slack, FF, extracted                    +4.6 ps              +2.1 ps              +8.4 ps
Port registers from the mean arrival         36.0 ps              29.1 ps              25.0 ps
Accumulate loop slack, SS                    +242.6 ps            +257.7 ps            +257.7 ps (r36)
Power, workload, TT                          58.33 mW             57.65 mW             57.66 mW
===========================================  ===================  ===================  ===================

The power of each final database at the workload's activity at TT is given
below by group, in mW as internal, switching and leakage power and their
total, from sign-off's power table (``make power-groups``). The memory rows
rest on the typical-only memory model and are estimates, and sign-off adds
3.5 mW for each memory (24.5 mW) to the total, which gives 58.33 mW for
release 1.2 and 57.65 mW for run r34. Run r35's ECO changed only the clock
network's row, to 1.275, 1.105, 0.004 and 2.384 mW, for 57.66 mW.

=================  ==========================  ==========================
Group              Release 1.2 (r32), mW       Run r34, mW
                   internal, switching,        internal, switching,
                   leakage, total              leakage, total
=================  ==========================  ==========================
Memories (7)       20.694, 0.118, 0.902,       20.694, 0.118, 0.902,
                   21.714                      21.714
Clock network      1.431, 1.128, 0.004, 2.564  1.264, 1.105, 0.003, 2.372
                   (979 cells)                 (846 cells)
Registers (4,099)  2.925, 0.558, 0.012, 3.495  2.926, 0.537, 0.012, 3.474
Combinational      2.605, 3.282, 0.169, 6.055  2.362, 3.064, 0.162, 5.587
                   (48,183 cells)              (46,862 cells)
Total              27.655, 5.086, 1.087,       27.245, 4.824, 1.079,
                   33.828                      33.148
Sign-off's power   58.33                       57.65
=================  ==========================  ==========================

The table below compares the timing models of release 1.2 with those of run
r35, release 1.3's, in ps at the clock pin (``scripts/pin_table.py``): the worst setup at SS
and hold at FF of each group of inputs, the latest clock-to-output at SS and
the earliest at FF of each group of outputs at its load (8 fF for the
trigger, 4 fF for the others), the earlier of rise and fall, and the
insertion of each clock's rising edge. Its release 1.2 column therefore
differs from section 9's in the earliest outputs, which section 9 took from
the smallest entry of each table.

=====================================  ===================  =============  =============
Pins                                   Figure               Release 1.2    Run r35
=====================================  ===================  =============  =============
``probe_*``                            setup, SS            30.6           -11.0
``probe_*``                            hold, FF             132.1          133.2
AHB inputs                             setup, SS            319.2          337.2
AHB inputs                             hold, FF             50.0           45.2
``rst_core_n``                         setup, SS            -58.2          -118.7
``rst_core_n``                         hold, FF             133.6          146.9
``hresetn``                            setup, SS            358.5          425.9
``hresetn``                            hold, FF             23.8           36.3
``pred_*``, ``win_*``                  output, latest SS    495.7          443.5
``pred_*``, ``win_*``                  output, earliest FF  252.9          233.4
``trig_over_budget``                   output, latest SS    446.2          476.3
``trig_over_budget``                   output, earliest FF  253.0          269.1
AHB outputs                            output, latest SS    288.6          279.1
AHB outputs                            output, earliest FF  140.0          140.9
clk_core insertion, SS                 earliest, latest     277.2, 361.7   280.5, 354.5
clk_core insertion, FF                 earliest, latest     178.2, 226.1   168.7, 226.0
hclk insertion, SS                     earliest, latest     123.5, 164.1   124.3, 165.3
hclk insertion, FF                     earliest, latest     80.9, 112.9    81.1, 112.9
=====================================  ===================  =============  =============

The latest insertion of each clock moved by less than 8 ps, so the top's
clock balancing need not change. The top must time its paths to the block
again with the new models. The probe inputs need 42 ps less setup at SS, the
prediction and window outputs leave 52 ps earlier at SS and 20 ps earlier at
FF, and the trigger leaves 30 ps later at SS and 16 ps later at FF, which
costs setup toward the stop logic and gives hold. The resets' and AHB
inputs' setup moved by up to 67 ps, in both directions, and their hold by up
to 13 ps. Against run r34's models, r35's ECO moved only ``rst_core_n`` (6.5
ps less setup at SS, 2.4 ps less hold at FF) and ``trig_over_budget`` (7.3
ps earlier at SS, 2.1 ps at FF).

11. Release 1.4
===============

Release 1.4 is the same block closed at a clk_core period of 800 ps, the
1.25 GHz grade (FELIS-PPE Specification, section 13), and one layout serves
both grades. Its pins, their order, the outline and the LEF abstract are
those of releases 1.0 to 1.3, the abstract byte-identical, so a top level
takes either grade without change. Release 1.4 is not released. The timing
models under ``views/`` and the figures of sections 2 and 3 are those of
run r41 (section 1).

The external port budgets are the same in picoseconds at both grades, and
the reference registers and their arrivals are those of section 3 at both.
The resolved ``func`` budgets of the two grades therefore differ only on the
scan ports, ``scan_en``, ``scan_mode`` and ``rst_core_n``, which take 40% of
the period. Their values at the grade are given below in ps.

=======================  ===  ========  ========  ========  ========
Ports                    Dir  SS -max   SS -min   FF -max   FF -min
=======================  ===  ========  ========  ========  ========
``scan_in``, resets      in   649.2     288.0     519.6     176.1
``scan_out[0..6]``       out  -9.2      -288.0    120.4     -176.1
=======================  ===  ========  ========  ========  ========

The crossings are bounded at 909 ps in both modes at 1.1 GHz and at 800 ps
in both modes at the grade, and the hand-off SDC files of each grade carry
their own bound. Power on the workload at TT is 56.97 mW at 1.1 GHz and
64.00 mW at 1.25 GHz, each with sign-off's charge for the memories (3.5 and
3.98 mW each), and the memory rows rest on the typical-only model. The
block's worst static drop is 0.40% (2.79 mV) at 1.1 GHz.

The table below compares release 1.3's timing models with run r41's, in ps
at the clock pin (``scripts/pin_table.py``), as section 10's table does.

=====================================  ===================  =============  =============
Pins                                   Figure               Release 1.3    Run r41
=====================================  ===================  =============  =============
``probe_*``                            setup, SS            -11.0          19.5
``probe_*``                            hold, FF             133.2          130.1
AHB inputs                             setup, SS            337.2          315.5
AHB inputs                             hold, FF             45.2           47.6
``rst_core_n``                         setup, SS            -118.7         59.8
``rst_core_n``                         hold, FF             146.9          96.8
``hresetn``                            setup, SS            425.9          376.9
``hresetn``                            hold, FF             36.3           36.3
``pred_*``, ``win_*``                  output, latest SS    443.5          503.4
``pred_*``, ``win_*``                  output, earliest FF  233.4          218.5
``trig_over_budget``                   output, latest SS    476.3          461.6
``trig_over_budget``                   output, earliest FF  269.1          255.1
AHB outputs                            output, latest SS    279.1          282.8
AHB outputs                            output, earliest FF  140.9          144.2
clk_core insertion, SS                 earliest, latest     280.5, 354.5   265.2, 343.0
clk_core insertion, FF                 earliest, latest     168.7, 226.0   164.2, 211.3
hclk insertion, SS                     earliest, latest     124.3, 165.3   128.8, 160.8
hclk insertion, FF                     earliest, latest     81.1, 112.9    84.8, 108.8
=====================================  ===================  =============  =============

The clk_core insertion fell by 11 to 15 ps at SS and by 4 to 15 ps at FF,
so a top balanced to release 1.3 sees the block's registers slightly
earlier. The probe inputs need 30.5 ps more setup at SS, the prediction and
window outputs leave 60 ps later at SS and 15 ps earlier at FF, and the
trigger 15 ps earlier at SS and 14 ps earlier at FF. ``rst_core_n`` needs
179 ps more setup at SS and 50 ps less hold at FF, the other reset and AHB
inputs moved by up to 49 ps of setup and 2.4 ps of hold.
