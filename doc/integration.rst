=============================
FELIS-PPE Integration Notes
=============================

1. Hand-off views
=================

FELIS-PPE is placed as one flat hard macro, ``felis_ppe``, once in each of the
eight emulation clusters. The views below are handed to the chip integration.
The Makefile builds each of them from a clean checkout with the installed
tools, and none of them is kept in the repository.

=======================  ============================================================
View                     Content
=======================  ============================================================
GDS                      layout of the routed block
LEF abstract             outline, pins on their sides and layers, obstructions, with
                         the keep-out open on M1 to M4
Liberty, SS and FF       timing models of the block at the slow and fast corners
Netlist                  sign-off Verilog netlist, with the scan chains stitched
Constraints              SDC of the ``func`` and ``shift`` modes
SPEF                     parasitics extracted from the final layout
=======================  ============================================================

The memory has only a typical view, and its timing is derated as FELIS-PPE
Specification, section 11 states. Figures of paths through a memory in the SS
and FF models are therefore estimates.

2. Clocks and resets
====================

The chip provides clk_core and hclk as two unrelated clocks, with the periods
and uncertainties of FELIS-PPE Specification, section 2. The block is timed
with a ``BUFx8_ASAP7_75t_L`` driving each clock pin and a ``BUFx2_ASAP7_75t_L``
driving every other input. Both clock pins are on the north edge, and the
insertion delay of the block's trees is in its timing models. In the ``shift``
mode both clocks run at 10 ns.

Each reset is asserted and released synchronously to its own clock, on an edge
of that clock, as AHB releases HRESETn. ``rst_core_n`` belongs to clk_core and
``hresetn`` to hclk, and the two can be asserted and released in any order.
Neither needs a minimum width for correctness. A single-cycle ``rst_core_n`` is
held in the block until the fabric side has acknowledged it, and a
single-cycle ``hresetn`` lasts longer than the two clk_core cycles that its
synchronizer needs. The first sample accepted after ``rst_core_n`` is given in
FELIS-PPE Interface, section 7.1. An AHB transfer in the first cycle after
``hresetn`` is served.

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
FELIS-PPE Specification, section 11.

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
M8 and M9 carry its supply. The block's own static drop, from its M9 pins, is
held to the whole 3% per rail of FELIS-PPE Specification, section 10.3, with
3.5 mW added for each memory. The chip's drop down to those pins adds to it,
and is the chip's to budget.

5. Scan
=======

The block has eight scan chains, from ``scan_in[n]`` to ``scan_out[n]``.
Chains 0 to 6 are clocked by clk_core and chain 7 by hclk. In test mode
``scan_mode`` is 1 throughout, and ``scan_en`` is 1 to shift and 0 to capture,
with both clocks at 10 ns in shift. ``scan_mode`` holds both internal resets
inactive and opens every clock gate. ``hresetn`` still acts directly on the
hclk registers, so the tester keeps it at 1 unless a pattern drives it. The
length of each chain follows from the stitched netlist. In functional operation
``scan_mode`` and ``scan_en`` are held at 0.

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

7. Build
========

The Makefile at the top of the repository drives every step with the installed
tools: synthesis with scan flops, floorplan, placement, clock tree, routing, the
hand-off views and the sign-off run. Outputs are written under ``build/``,
which is not part of the repository. A whole run to GDS and sign-off takes
hours.
