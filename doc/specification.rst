=======================
FELIS-PPE Specification
=======================

1. Design
=========

FELIS-PPE is the power-prediction engine of the emulator compute chip, which
carries eight instances of it, one for each emulation cluster. In every
clk_core cycle it can take one probe sample of 128 four-bit toggle counts with
an 8-bit model-set index. It reads the entry of that set from the set table,
evaluates a linear and pairwise model of the counts in integer arithmetic,
clamps the prediction at zero and adds it into the energy of a programmable
window. It raises a trigger on the sample at which the energy of the current
window first exceeds a programmed budget.

Throughput is one sample per cycle, sustained, with no back-pressure. The delay
from a sample on the probe port to its results on the output ports is the same
for every sample (section 4), because the chip's stop logic counts on it.
Configuration and table loading use an AHB-Lite slave on the fabric clock hclk.
What is seen at the ports and registers is specified in FELIS-PPE Interface.

The block is one flat ASAP7 hard macro, closed at 1.1 GHz at the SS corner. It
contains about 50,000 standard cells (an estimate until the first synthesis)
and seven ``fakeram_256x128`` memories of 256 words by 128 bits, single port.

The RTL is divided into the units below, one module in each file.

======================  ==========================================================
Module                  Function
======================  ==========================================================
``felis_ppe``           top level, instances only
``ppe_pkg``             FEATURES and every width and field position derived from it
``ppe_probe_in``        probe input registers and probe count delay
``ppe_set_table``       memories, address chains, read registers, delay flops
``ppe_gather``          channel gather crossbar
``ppe_pair``            pair selects and pair products
``ppe_mac``             multipliers, carry-save tree, final adder and clamp
``ppe_window``          window counter, accumulator, budget compare, output registers
``ppe_ctrl``            state machine, enable crossing, shadows, valid pipeline
``ppe_ahb_regs``        AHB-Lite slave, registers and hold registers
``ppe_table_load``      table commit and reset-seen handshakes
``ppe_sram``            memory wrapper
``ppe_clock_gate``      clock gate wrapper (``ICGx1_ASAP7_75t_L``)
``ppe_sync``            two-flop level synchronizer
``ppe_reset_sync``      reset synchronizer into the other domain
======================  ==========================================================

2. Targets
==========

The block is built to the targets below. Setup is checked at the SS corner
(0.63 V, 100 C) with on-chip variation, and hold at SS and at FF.

=========================================  ======================================================  =======
Target                                     Value                                                   Section
=========================================  ======================================================  =======
clk_core                                   909 ps (1.1 GHz), uncertainty 27 ps setup, 8 ps hold    8
hclk                                       2.5 ns (400 MHz), asynchronous to clk_core,             8
                                           uncertainty 75 ps setup, 8 ps hold
Modes                                      functional, and scan shift at 100 MHz on both clocks    8
Probe input delay                          410 ps                                                  11
Prediction and energy output delay         365 ps                                                  11
Trigger output delay                       455 ps                                                  11
AHB input and output delay                 1.25 ns                                                 11
Probe in to trigger out                    at most 15 cycles, constant                             4
Throughput                                 one sample per clk_core cycle, sustained                4
Window accumulate, clear, budget compare   one clk_core cycle with no exception, worst slack       7
                                           reported on its own
Starting utilization                       48%                                                     10.1
SLVT share                                 at most 28% of cells, LVT unrestricted                  10.4
Static IR drop                             at most 3% per rail, 3.5 mW for each memory             10.3
=========================================  ======================================================  =======

3. Sizing
=========

The design has one sizing parameter, FEATURES, the number of linear features.
It is 24, and any even value from 16 to 32 is accepted after trial synthesis.
The number of pair terms PAIRS is FEATURES/2. Every width and field position is
derived from FEATURES in ``ppe_pkg``, and throughput and latency do not depend
on it.

An entry of the set table holds FEATURES channel selects of 7 bits (one of 128
channels), 2 x PAIRS pair selects of w = ceil(log2 FEATURES) bits, FEATURES +
PAIRS signed 16-bit coefficients and a signed 16-bit bias. With F = FEATURES
and 2 x PAIRS = F, the entry holds::

    ENTRY_BITS = 7F + F w + 16 (F + F/2) + 16 = F (31 + w) + 16
    MACROS     = ceil(ENTRY_BITS / 128)

The table below gives the result at the two ends of the range and at the
planned size.

========  ===============  ============  ============  ====  ==========  ======
FEATURES  Channel selects  Pair selects  Coefficients  Bias  ENTRY_BITS  MACROS
========  ===============  ============  ============  ====  ==========  ======
16        112              64            384           16    576         5
24        168              120           576           16    880         7
32        224              160           768           16    1,168       10
========  ===============  ============  ============  ====  ==========  ======

At 24 features the last 16 bits of the seventh memory word (entry bits 880 to
895) are written and never read. The crossbar has FEATURES selectors, the pair
unit PAIRS multipliers, and the memory row of the floorplan MACROS memories.
Each selector is built as four one-bit slices, one for each count bit, and
each slice takes the two low bits of its channel select as four one-hot
lines, decoded ahead of the select register and loaded into a copy of its
own. The slice's first level is then an AND-OR over groups of four channels,
in which each line drives 32 gates, where the encoded low bit drove 513 with
one copy. At 24 features the decoded copies hold 384 flip-flops.

4. Pipeline
===========

A sample is on the port in cycle c when ``probe_valid`` is 1 at the rising
clk_core edge that ends cycle c. It moves one stage per cycle with a valid bit
beside it, and no stage stalls or is bypassed. The table gives the edge at which
the registers of each stage load, and the work done before that edge.

=====  ======  ================================================  ==============================
Stage  Edge    Work before the edge                              Registers loaded
=====  ======  ================================================  ==============================
P0     c + 1   none                                              set and counts (west strip),
                                                                 valid (control unit)
P1     c + 2   set index to the select-group memories, which     count delay 1
               are clocked at this edge
P2     c + 3   select-group read                                 count delay 2, select read
                                                                 registers
X1     c + 4   gather of FEATURES channels, pair-group read      gathered features, pair-group
                                                                 read registers
PU     c + 5   pair selects and 4 x 4 bit products,              pair products, features
               coefficient-group read                            delayed, coefficient read
                                                                 registers
M1     c + 6   partial products, first carry-save levels         partial sums
M2     c + 7   carry-save reduction to two rows                  two rows
M3     c + 8   final adder and clamp                             prediction
AC     c + 9   48-bit add, clear, budget compare, window count   output registers
=====  ======  ================================================  ==============================

The output registers of the sample load at edge c + 9, so its results are on
the output ports in cycle c + 9. The latency L is therefore 9 cycles from port
to port, and 6 cycles of the 15-cycle bound are left spare. L is fixed by the
stage count and never depends on data, set, window, gaps in the input or the
fabric clock.

Wide pipeline registers are clock gated by the valid of the sample they take,
through ``ppe_clock_gate``. A gate is open while its domain's reset is asserted
and in test mode. The P0 input registers are not gated and sample the port in
every cycle, because a gate's enable from ``probe_valid`` would have to settle
ahead of the gate's clock, which runs ahead of the registers by the depth of
the tree behind the gate. Only samples that P0's valid marks go further.

5. Arithmetic
=============

All arithmetic is integer, without rounding. With s_i the channel select i,
a_j and b_j the pair selects 2j and 2j + 1, and coefficients taken as two's
complement, the prediction of a sample is::

    feature_i    = probe_count[4 s_i + 3 : 4 s_i]                 unsigned, 0 to 15
    operand(k)   = feature_k if k < FEATURES, else 0
    product_j    = operand(a_j) x operand(b_j)                    unsigned, 0 to 225
    sum          = bias + SUM_i coef_i x feature_i + SUM_j pcoef_j x product_j
    prediction   = sum if sum > 0, else 0

A pair select code of FEATURES or more selects a zero operand. At 16 and 32
features every code names a feature, so the zero code exists only at sizes
that are not a power of two.

The sum is exact in 32 bits at every size. A linear term is at most 2^15 x 15 =
491,520 in magnitude and a pair term at most 2^15 x 225 = 7,372,800. At 24
features::

    |sum| <= 24 x 491,520 + 12 x 7,372,800 + 32,768 = 100,302,848 < 2^27

At 32 features the same bound is 133,726,208, still below 2^27 = 134,217,728.
The sum therefore fits in 28 bits of two's complement, and the prediction,
which is never negative, is zero-extended to 32 bits.

The window energy fits in 48 bits without wrapping. A prediction is at most
32,767 x (15 F + 225 F/2 + 1), which is 100,299,787 at 24 features and below
2^27 at every size. A window holds at most 2^16 samples (FELIS-PPE Interface,
section 3.2), so its energy stays below 2^27 x 2^16 = 2^43. The budget compare
is unsigned over 48 bits.

6. Set table
============

The set table holds one entry for each of the 256 model sets and is addressed
by the set index of the sample. Memory m holds entry bits 128m + 127 to 128m
in its word at that address. Fields are packed in the order of use, as the
table below gives, with F = FEATURES and w = ceil(log2 F).

====================  ===========  ==========================  ==========
Field                 Index        Low bit, width              At 24
====================  ===========  ==========================  ==========
channel select i      0 to F-1     7i, 7 bits                  0 to 167
pair select k         0 to F-1     PSEL_BASE + w k, w bits     168 to 287
linear coefficient i  0 to F-1     COEF_BASE + 16i, 16 bits    288 to 671
pair coefficient j    0 to F/2-1   PCOEF_BASE + 16j, 16 bits   672 to 863
bias                               BIAS_BASE, 16 bits          864 to 879
====================  ===========  ==========================  ==========

The bases are PSEL_BASE = 7F, COEF_BASE = PSEL_BASE + F w, PCOEF_BASE =
COEF_BASE + 16F and BIAS_BASE = PCOEF_BASE + 8F. Pair j takes pair select 2j as
its first operand and 2j + 1 as its second.

Each memory is read in the cycle in which its first field is needed. A memory
whose lowest entry bit lies below PSEL_BASE is in the select group, one whose
lowest bit lies below COEF_BASE in the pair group, and every other memory in
the coefficient group. The read timing of the groups is given below.

===========  ====================  ===========  ==============  ===========
Group        Memories at 24        Clocked at   Read registers  Used in
===========  ====================  ===========  ==============  ===========
select       M0, M1                c + 2        c + 3           X1
pair         M2                    c + 3        c + 4           PU
coefficient  M3 to M6              c + 4        c + 5           M1
===========  ====================  ===========  ==============  ===========

Each memory has its own chain of address registers, which delays the set index
to the edge at which the memory is clocked. The chip enable of a memory is the
valid of the stage whose register holds its address, and its read registers
load only at the edge after a valid read. An idle memory output, which is
unknown in the memory model, therefore never reaches the datapath.

A field that shares a memory with an earlier group is read early and delayed in
flip-flops until its stage. At 24 features the pair selects in M1 (entry bits
168 to 255) and the coefficients in M2 (bits 288 to 383, 96 bits) wait one
cycle each. Every pair select is loaded at edge c + 4 predecoded, as four
lines for its two low bits and six for its high bits, so the 24 selects take
240 flip-flops and the operand select in PU is an AND-OR of those lines. A
select of FEATURES or more sets no high line and selects zero. Reading all
seven memories at edge c + 2 would cost 2 x 592 flip-flops more for the
coefficients and bias.

The table is written one 128-bit memory word at a time, and only in the IDLE
state (section 9). No sample is in flight then, so a write never meets a read
on the memory's single port, and no entry is read while it changes. Every
memory is instanced through ``ppe_sram``.

7. Window accumulator
=====================

The accumulate stage AC is a loop of one clk_core cycle, and it sets the
frequency. It cannot be split, because the energy feeds back every cycle and
the trigger must name the exact sample. Its structure is as follows.

- The energy register feeds a 48-bit adder whose other input is the prediction
  register of M3.
- The window clear is applied as a zero on the feedback input of the adder,
  not as a multiplexer after it.
- The budget compare is formed from the same operands (energy, prediction and
  budget) alongside the add, not from the adder's output. It reads a copy of
  the energy register, loaded with it, so that the energy bits drive only the
  clear's AND level, and it is formed for both states of the window, the
  window's state selecting at the end.
- The window's state is held in four copies, each of which applies the clear
  to 12 bits of the feedback input, and in ``open`` itself, kept apart from
  them in synthesis, which selects the compare.
- The window count is compared with the window length in parallel.

The rule that the loop implements is specified in FELIS-PPE Interface, section
3.2. Window length and budget come from shadow registers in clk_core, loaded as
the state machine starts (section 9). No multicycle path or other timing
exception is allowed on the loop. The loop's registers hang below one
clock trunk of their own (section 10.4): the 48 energy registers, which
launch and capture the accumulate, on one leaf buffer behind the accumulate
clock gate; the compare copy (``compare_energy``, 48 registers), which
captures the same sum and launches the compare, on a second leaf of the same
size beside it; and the window state (``open`` and its four copies) and the
trigger registers, which are clocked every cycle, on a leaf below three head
buffers that stand in for the gate. Every clock path of the loop parts from
the others at the trunk's net, at most four cells above its register, so
the loop's skew comes from those cells and not from where the tree builder
had placed the registers. Each leaf buffer stands at the centroid of its
clock pins, since the registers lie in a column beside the adder and a
buffer at one end leaves the far pins above the slew limit at TT. The loop's worst slack is
reported on its own, over every path from the energy, compare copy and
window-state registers to the energy, compare copy and trigger registers.

8. Clocks, resets and modes
===========================

clk_core and hclk are unrelated. Every path between them starts at a
synchronized level or at a register that is held while the other side reads it,
and each is constrained to a maximum delay of one clk_core period. Hold checks
between the two clocks are removed, because the clocks have no phase relation.

Each reset is active low, released by the chip's reset controller on an edge of
its own clock, and timed as an input of that clock. No flop has an asynchronous
reset, because no ASAP7 scan flop has one. hresetn is used directly as the
synchronous reset of the fabric domain, with no synchronizer in front of it, so
the fabric works from the first cycle after release. rst_core_n is registered
once for fanout, and the registered reset is the synchronous reset of every
clk_core register that has one. Every clock gate is open while its domain's
reset is asserted, so that registers behind a closed gate are reset too. What
each reset does alone is specified in FELIS-PPE Interface, section 7.

Each reset reaches the other domain through a synchronizer. hresetn enters
clk_core through ``ppe_reset_sync`` and clears the compute ends of the commit
and trigger-clear handshakes. A compute reset sets a reset-seen level in
clk_core that is held until the fabric acknowledges it through a four-phase
handshake, so that even a reset of one cycle is seen in hclk. The fabric holds
the enable at 0 while it sees the level, and the compute side admits no start
until the level has fallen. The compute side also starts only on an enable
that it has seen at 0 since the reset began, taken from the third cycle, once
the synchronizer holds no level from before the reset. The engine therefore
starts again only with an enable write made after the reset, even when a
register of either domain holds a stale value at power-up, and the compute
state is known after a single-cycle ``rst_core_n`` at power-up, whatever the
order of the two resets and before ``hresetn`` has acted.

The crossings are listed below.

===========================  ===============  =================================================
Signal                       Direction        Scheme
===========================  ===============  =================================================
enable                       hclk to core     ``ppe_sync``
window length and budget     hclk to core     hold registers loaded by the enable write, copied
                                              to the shadows as the state machine starts
commit request               hclk to core     four-phase handshake, ``ppe_sync``
commit word and address      hclk to core     hold registers loaded by an accepted commit,
                                              stable until the acknowledge has fallen
commit acknowledge           core to hclk     ``ppe_sync``, outcome held while it is high
compute state                core to hclk     ``ppe_sync`` on each of two state bits
trigger level                core to hclk     ``ppe_sync``
trigger clear                both             four-phase handshake, ``ppe_sync`` each way
reset-seen level             both             four-phase handshake, ``ppe_sync`` each way
hresetn                      hclk to core     ``ppe_reset_sync``
===========================  ===============  =================================================

The block has two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, and both clocks run at the shift frequency of section
2 (Targets). ``scan_mode`` holds both internal resets (the registered compute
reset and the synchronized fabric reset) inactive and turns every clock gate on
through its test enable.

9. Control state machine
========================

The compute domain has one state machine, in ``ppe_ctrl``, with the states
IDLE, RUNNING and DRAINING. Its transitions are given below. Empty means that
no valid sample is held in the stages P0 to M3.

==========  ==========  ====================================  ==========================================
From        To          Condition                             Action
==========  ==========  ====================================  ==========================================
IDLE        RUNNING     synchronized enable is 1, empty, and  shadows load window length and budget from
                        no table write in this cycle          the hold registers, window restarts, P0
                                                              opens
RUNNING     DRAINING    synchronized enable is 0              P0 closes
DRAINING    IDLE        empty                                 none
any         IDLE        compute reset                         pipeline and window state cleared
==========  ==========  ====================================  ==========================================

P0 accepts samples only in RUNNING. In DRAINING the samples already accepted
complete with the normal latency, through the accumulator. Table commits are
served only in IDLE, with the outcomes of FELIS-PPE Interface, section 6, and
the state is readable in STATUS.

10. Physical plan
=================

10.1 Outline
------------

The die is a rectangle with a width to height ratio of 3:2. Its size follows
from 48% utilization (cells, taps and memories over the core area) of the
synthesized netlist with scan flops. The core margin is small, so the core is
close to 3:2 as well. With the plan's estimate of about 6,000 um2 of standard
cells, and 7 x 16.72 x 84 um = 9,831 um2 of memory::

    core area = (6,000 + 9,831) / 0.48  = about 33,000 um2
    width     = sqrt(1.5 x 33,000)      = about 222 um
    height    = 222 / 1.5               = about 148 um

These figures are the plan's estimate. The first synthesis gives the cell area,
the same derivation then sets the outline, and the floorplan records the
synthesized size. The outline is fixed at RTL freeze. The keep-out starts at 62%
of the die height, about 92 um at the estimate, and must stay clear of the
84 um memory row with its halo. A core much smaller than the estimate needs
that check again.

10.2 Floorplan
--------------

The floorplan follows the data flow from west to east. The wide buses (the 512
probe bits, the select fields and the coefficients) stay west of the keep-out,
and only the prediction with its valid (33 bits) crosses it. The sketch shows
the regions at 24 features. The column marked ``probe`` is the strip of probe
input registers, and each ``:`` in the memory row is a shared pin channel.

::

                north: clk_core (west part), AHB pins and hclk (east part)
   +----------------------------------------------------------------------+
   |p | crossbar        | pair unit, MAC array      | keep-out |  acc,     |
   |r |                 |                           |          |  output   |
   |o |-----------------+---------------------------+----------+  regs     |
   |b | M0  M1 : M2  M3 : M4  M5 : M6               | AHB slave|           |
   |e |                                             |          |           |
   +----------------------------------------------------------------------+
   west: probe pins          south: resets, scan            east: outputs

The placement of each item is given below.

==============================  ===========================================================
Item                            Placement
==============================  ===========================================================
Probe pins (521)                west edge, spread over its whole length on M4 and M6
Output pins (83)                east edge, ``trig_over_budget`` at its middle with its
                                register next to the pin
AHB pins and hclk (87)          north edge, east part
``clk_core``                    north edge, over the boundary between crossbar and MAC
                                array, so that the root buffer stands in the logic
Resets and scan pins (20)       south edge, east of the memory row
Probe input registers           a strip 5.4 um wide along the whole west edge, with the
                                input and hold buffers between the probe pins and them
Probe pipeline (P1, P2)         the channel between the probe strip and M0
Crossbar                        over the select-group memories, next to the west strip
Pair unit and MAC array         over the pair and coefficient memories
Memories                        one row along the south edge, M0 at the west end
Accumulator, output registers   east column over the full height, free of memories
AHB slave and registers         east of the memory row, under the keep-out
Keep-out                        20 x 20 um, lower-left corner at 75% of the die width and
                                62% of its height
Monitor corridor                4.32 um wide on M2 and M3, from the keep-out's north
                                edge to the north edge of the die, centred on the keep-out
==============================  ===========================================================

Every signal pin of ``fakeram_256x128`` lies on one 84 um side edge, with the
read data at one end. The memories stand upright, and memory m is placed ``FS``
for even m and ``S`` for odd m. In ``FS`` the pin edge faces west and in ``S``
it faces east, and in both the read data lies at the north end, next to the
logic above the row. M0 faces the probe strip under the west end of the
crossbar. The others form ``S`` and ``FS`` pairs (M1 and M2, M3 and M4, M5 and
M6) whose pin edges face a shared channel holding the read registers and
address chains of both.

The memory row starts 15.984 um east of the core's west edge (x = 17.982 um
on the die) and ends at x = 180.382 um. ``clk_core`` stands at x = 58.13 um,
over the channel between M1 and M2 (x = 53.58 to 66.54 um), and the reset and
scan pins start at x = 182.44 um. Both pin positions are those of release
1.0, which the top level has placed against, and the flow checks that they
still lie over that channel and clear of the memory row's 2 um halo.

The probe strip holds the P0 registers, and with them the input buffers and
hold buffers of the paths from the probe pins. Detailed placement keeps every
cell that is not in a region's group out of the region, so these buffers join
the strip's group once the clock tree's hold repair has made them. The channel
east of the strip, up to the row cut in front of M0, holds the P1 and P2
registers with their inverters, their leaf clock buffers and the hold buffers
of their own paths, next to crossbar cells. The probe pipeline lies over 105
um of the core height (y = 32 to 137 um). The channel's width is derived from
the cell area measured there in release 1.0, at the 62% density that global
placement aims at (``PLACE_DENSITY``), as given below.

==========================================================  ============
Item                                                        Value
==========================================================  ============
Cells in the channel after placement, release 1.0           455 um2
Less the probe input buffers, which now lie in the strip    31 um2
Clock buffers in the channel after the tree, release 1.0    26 um2
Hold buffers left in the channel after the tree's repair    99 um2
Channel width, (455 - 31 + 26 + 99) / (105 x 0.62)          8.43 um
Channel of release 1.0, strip to row cut                    6.59 um
Memory row moved east, 36 sites of 0.054 um                 1.944 um
Channel now, strip to row cut (x = 7.40 to 15.93 um)        8.53 um
Strip to M0, at least 8.43 um plus the 2 um halo            10.43 um
==========================================================  ============

The hold buffers were measured in a trial of the clock tree stage with the row
1.62 um east, the input paths in the strip and the scan chains ordered by
clock leaf (section 10.5). Release 1.0 put 227 um2 of hold buffers into its
channel, 2,227 buffers of which 1,529 lay on the probe input paths. The row
was first moved on an estimate that counted the input buffers and left out the
clock buffers (8.51 um). The corrected figure leaves 0.10 um spare.

Measured at this position after the clock tree, in run r26 (FELIS-PPE Run
Records, section 28), the channel holds 628 um2 over the same height, or 70%.
Of that, the P1 and P2 registers take 344 um2, clock buffers 29 um2 and hold
buffers 64 um2. Placement used the extra width for 80 um2 more of other logic
than release 1.0 had there after the tree, and the densest 4.2 x 15 um bin is
at 86.6%.

The keep-out holds the cluster's process and thermal monitor. It gets a hard
placement blockage and routing blockages on M1 to M4, and rails and straps on
M1 to M4 stop at its edges. M5 to M7 may cross it.

The monitor's signals and supply leave the keep-out through a corridor on M3
that runs north from the keep-out's north edge to the north edge of the die,
where the chip connects them. The corridor goes north because the east column
holds the accumulator and output registers over the full height of the die,
and a corridor to the east edge would split it. M3 is the lowest vertical
layer above the cells' M1, so the monitor reaches the corridor from its own
M1 to M4 without a via into a layer that the block routes on. M2 is kept open
over the corridor as well, because OpenROAD's global router takes a layer of
a block as blocked where the layers on both sides of it are blocked, and then
finds no capacity on the corridor's M3. The AHB pins on the north edge are
spread with a gap over the corridor, so that each stands at least 1 um clear
of it.

The corridor is 120 M3 tracks wide (4.32 um at the 36 nm pitch) and centred on
the keep-out. Its edges lie half a pitch outside its outermost tracks, so that
it holds 120 whole tracks. Its geometry is given below.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Layers kept free of the block      M2 and M3
Corridor, x                        180.675 to 184.995 um (4.320 um)
Corridor, y                        115.251 to 153.630 um (38.379 um)
Tracks                             120 on M3, at x = 180.693 + 0.036 n um
                                   (n = 0 to 119)
Rows cut, x                        180.630 to 185.058 um, from 115.290 um to the
                                   top row
=================================  ===========================================

Inside the corridor the block has no cells or taps, and its rows are cut as at
the keep-out, so that the M1 and M2 rails end at the cut. A hard placement
blockage covers the cut, and routing blockages on M2 and M3 cover the
corridor, so that no M2 or M3 wire of the block runs there and no V1, V2 or V3
lands there. Because the router keeps the minimum spacing from those
blockages, the block's own M2 and M3 wires also stay at least 0.018 um clear
of the corridor's edges, and the rows are cut one such spacing wider, so that
the M2 rails end outside that band. No supply strap or via of the block lies on M1 to M4 in the
corridor. Horizontal M4 signal wires of the block may cross it, and the M5
straps and the M6 to M9 grid cross it as they cross the rest of the die. The
cut costs 161 um2 of rows (4.428 by 36.45 um), or 0.5% of the core.

10.3 Power grid
---------------

Signals use M1 to M7, and M8 and M9 carry power only. The layers of the grid
are given below.

=========  ===============================================================
Layers     Use
=========  ===============================================================
M1, M2     rails along the standard cell rows
M5, M6     straps, with the M5 straps joined to the memories' M4 supply pins
M8, M9     mesh, whose M9 straps are the block's VDD and VSS pins
=========  ===============================================================

Static drop is at most 3% of the supply on each of VDD and VSS, at the power of
the simulated workload with 3.5 mW added for each memory (24.5 mW for seven).
The figure is the block's own drop from its M9 pins, which are its feed points,
and this flat level takes the whole limit. At the typical corner's 0.70 V it is
21 mV. Strap widths and pitches are set in the grid script, and the drop check
shows whether they meet the limit.

10.4 Clock tree and Vt
----------------------

LVT is the main flavour, so flops and clock buffers are LVT. SLVT is used on
critical paths only and stays at 28% of cells or less. The memories' clock
pins are taken off the macro tree and hung on the register tree. Each memory
has a clock buffer of its own at its clock pin, fed from the input of the
nearest leaf buffer of the ungated tree or a tree level above it, whichever
brings the memory nearest the registers' mean arrival. The select-group
memories are the exception: they hang below P0's root (probe pipeline tree,
below), and their buffers take no feed of the register tree. The memory's
25 fF pin
then sits on a short wire, and the long wire from the tree carries only the
buffer's input. Wide pipeline registers are gated through ``ppe_clock_gate``
(section 4). The accumulate loop's registers hang below a trunk of their own (section 7),
and port registers are kept near the mean clock arrival. The tree is built with
the parasitics of the layers that its wires use.

The tree's targets are given below. The gated branches start at their clock
gates, ahead of the registers, so the skew over all registers of a clock is
wider than the skew between neighbours that section 11 budgets for.

=========================================  ======  ======
Figure (ps)                                SS      FF
=========================================  ======  ======
clk_core insertion delay, latest register  500     350
clk_core skew over all registers           150     130
hclk insertion delay, latest register      350     250
hclk skew over all registers               90      70
Memory clock pin from the register mean    45      45
Accumulate loop registers, spread          15      15
=========================================  ======  ======

Probe pipeline tree
~~~~~~~~~~~~~~~~~~~

From release 1.3 the probe pipeline has a tree of its own below the register
tree. The count moves from P0 to P1 and from P1 to P2 with no logic between
(section 4), so no stage may be clocked later than the stage that launches
into it. In releases 1.1 and 1.2 the builder's tree clocked P1 after P0.
Measured with ``scripts/clock_groups.tcl`` on release 1.2's final database
(run r32, extracted), P0 was 34.0 ps before the register mean at SS and 11.9
ps before it at FF, and P1 was 19.2 ps and 11.6 ps after it. The paths from
P0 to P1 held 888 hold buffers and those from P1 to P2 455, of 2,846 in
all, and global route's repair added 472 (411 of them from P0 to P1).

Each stage hangs on the branch given below. A branch is a trunk buffer, a
head, one root buffer beside the head and four BUFx12f branch buffers, each
at the middle of a quarter of the group's leaf buffers. The leaf buffers are
the tree builder's. Any register of the group that the builder left
elsewhere, on a trunk net or on another group's leaf, moves to the group's
nearest leaf, and the builder's buffers and dummy loads between the head and
the leaves are removed. The channel is no placement region, so the heads,
roots and branch buffers stand where the branch puts them, and only
legalization moves them.

=============================  ===============  ==========================================
Registers or memories          Count            Branch
=============================  ===============  ==========================================
P0: ``p0_count``, ``p0_set``   520 registers    P0 branch; its head is a BUFx12f among
                                                P0's leaf buffers
P1: ``p1_count``               512 registers    P1 branch; its head is the clock gate
                                                ``u_p1_gate``
P2: ``p2_count``               512 registers    P2 branch; its head is the clock gate
                                                ``u_p2_gate``
Select-group memories (M0,     2 memories       their own clock buffers, on a BUFx12f of
M1), clocked at P1's edge                       their own below P0's root, level with
                                                P0's branch buffers
P1 and P2 set copies           8 + 8 registers  register tree
Select read registers (P2)     400 registers    register tree, behind the select gate
X1: features, pair read and    312 registers    register tree, behind the feature and
pair delay                                      pair gates
Other memories                 5 memories       register tree, or a probe branch where
                                                that lands nearer the register mean
=============================  ===============  ==========================================

Each trunk buffer stands beside the driver of the register tree net that
feeds it, so that the long wire from the core to the strip belongs to the
trunk and loads no net of the register tree. The feeds are the nets above
the leaf of the register outside the three stages that lies nearest the
strip's middle. The clock gate is slower than a BUFx12f (its output slew
at SS is about 36 ps against 10 ps), so equal branches do not give equal
arrivals. Each trunk therefore takes the feed and the size (BUFx4 to
BUFx24) that bring its group nearest a target, with placement estimates
and the wire of M5 at the tree stage:

- P0's mean lies 5 ps before the mean of all registers;
- P1's mean lies 16 ps before P0's;
- P2's mean lies 12 ps before P1's.

The clock gate is slower than P0's head at FF against targets set at SS,
so 12 ps at SS gave P0 to P1 only 8 ps at FF, and P1 to P2 14 ps (run
r33f): P1's lead is therefore the larger.

P0, P1 and P2 hold 1,544 of the 3,622 clk_core registers, so the mean moves
with them. P0's target is therefore set against the other registers' mean:
with P1 and P2 16 and 28 ps before it, P0 lies 5 ps before the mean of all
where it lies 20 ps before the others'. The arrivals against the mean of
all registers are given below, as the tree stage measured them in run r33g
with placement estimates, and as expected after extraction at SS. In release
1.2 the wire from the probe root to the strip read slower at the tree stage
than after extraction: P0 lay 15.3 ps before the mean at the tree stage and
34.0 ps before it extracted. The three stages now share that kind of wire
and hold 43% of the registers, so they are expected to move about 57% of
the 22 ps that the wire lost, 13 ps at SS, and the other registers 9 ps the
other way. The select-group memories hang below P0's root, but their own
buffer and 25 fF pin put them 23 ps after P0 at SS and 22 ps at FF.

=============================================  ==========  ==========  ===========
Mean arrival from the register mean (ps)       Tree, SS    Tree, FF    Expected SS
=============================================  ==========  ==========  ===========
P0                                             -0.6        +1.2        -13
P1 count                                       -16.6       -9.9        -29
P2 count                                       -26.7       -21.0       -39
Select-group memories                          +22.3       +22.8       +10
X1                                             +6.7        +4.7        +16
Other registers                                +10.8       +7.9        +20
Spread of P0, P1, P2                           18.7, 6.4,  16.5, 4.6,  as tree
                                               11.3        8.5
=============================================  ==========  ==========  ===========

The count's pairs see their capture register 10 to 16 ps earlier than
their launch register on the mean (11 ps at FF, measured), and the spread
within a group decides how many still need a buffer. At FF, a P0 to P1 or P1 to P2 pair
has about 34 ps of clock-to-output and inverter against 8 ps of
uncertainty, about 5 ps of hold time and 10% of the 105 ps of clock path
below the feed, where the two trunks part. With no lead its slack before
repair is about 10 ps against the flow's margin of 15 ps. The tree stage's
trials measured this: with a lead of 4.6 ps at FF on the median pair, 388
of the 512 P1 to P2 pairs took a buffer, with 8 ps 216 of the P0 to P1
pairs, and with 14 ps 4 of the P1 to P2 pairs.

The skew between the early probe stages and the later registers falls at
the boundaries below.

- P2's count to X1's features: each feature bit is one of 128 count bits,
  picked by a 7-bit index, a mux tree of at least seven levels. At FF it
  takes about as long as the 43 ps of skew and the hold margins, so some of
  the 96 feature bits may take a buffer, where their earliest count bits
  are nearest. X1's setup gains the skew (69 ps at SS).
- P0's set to the P1 set copy (8 registers): no logic and 24 ps of skew at
  FF, about one hold buffer each.
- The select read registers (P2) read the select-group memories, which are
  clocked with P0. A memory's 218 ps clock-to-output, 240 ps derated, is far
  more than any skew, and the read gains the skew for setup.
- P0's set to the select-group memories' address: the memories lie 22 ps
  after P0 at FF, and their 55 ps of derated hold is not met by the write
  mux alone, so the 16 address bits and the two chip enables take about two
  hold buffers each.
- The P1 set copies to the pair-group memory M2's address: in release 1.3
  M2 was clocked with P2 from a buffer beside it, whose driver, a
  register-tree buffer, stood 117.2 um away pin to pin; that wire put M2
  22 ps after the mean at FF after extraction (run r34), where the flow's
  estimate had it nearer. From release 1.4 the tree stage keeps each
  memory's buffer within 60 um of its driver (section 13.5). The flow's hold repair
  with its 15 ps margin left +2.1 ps there, and the ECO on the routed
  database swaps M2's clock buffer and the one above it to SLVT, which
  takes M2 to 16 ps after the mean and the path to +8.4 ps (FELIS-PPE Run
  Records, section 38).
- P0's valid and the gates' enables come from ``u_ctrl``, on the register
  tree. Each gate is the first cell below its trunk, about 80 ps before its
  registers at FF and 140 ps at SS, and about 160 ps before the register
  tree at SS. The enable's setup, 45 to 50 ps at SS in the clock gate, leaves
  it about 600 ps of the 882 ps cycle.

With the probe stages before the mean, the other port registers lie later
after it, by up to 30 ps at the tree stage (r33g). Most output registers sit
behind the window's clock gates, and the trigger registers and P0's valid
on ungated leaves. A gate whose latest port register lies more than 10 ps
after the mean is fed from up to three levels higher, through a bridge
buffer beside the upper net's driver, at the level that brings that
register nearest the mean, and so is an ungated leaf (section 10.4, above).

Probe inputs are budgeted from the register mean (section 11). P0 at 17 ps
before the mean at SS, against 34.0 ps in release 1.2, leaves the input
paths 17 ps less of setup of the 472 ps left inside, where a probe input
takes about 100 ps. Their hold at FF grows by about 2 ps (10 ps before the
mean, against 11.9 ps), under a tenth of a hold buffer's delay, so the input
hold buffers stay near release 1.2's 1,045. The P0 registers are port
registers. At 17 ps before the mean with a spread of 15 ps, the earliest
lies about 25 ps from the mean at SS, against 36.0 ps in release 1.2, and
the output registers about 16 ps plus their spread after it, so the port
skew is planned at 25 to 30 ps against the 45.45 ps limit.

The hold buffers are estimated below from release 1.2's counts and the
trials of the tree stage.

===============================  ============  =============
Hold buffers                     Release 1.2   Planned
===============================  ============  =============
Probe inputs                     1,045         1,050
P0 to P1                         888           100
P1 to P2                         455           100
P2 to X1                         56            100
Scan inputs                      244           250
Other paths and ports            158           180
Total                            2,846         1,780
Added by global route's repair   472           at most 100
===============================  ============  =============

Accumulate loop tree
~~~~~~~~~~~~~~~~~~~~

The accumulate loop (section 7) launches and captures at the energy
registers, the compare copy and the window state, and its compare is
captured by the trigger registers. Any skew between their leaves goes
straight into the loop, so the tree stage builds the loop's clock itself,
below one trunk buffer, whatever leaves the tree builder had given those
registers:

=====================================  ===========  =====================================
Registers                              Count        Clock path below the trunk's net
=====================================  ===========  =====================================
``energy``                             48           accumulate gate, its root buffer
                                                    (BUFx12f), a BUFx16f leaf
``compare_energy``                     48           the same gate and root, a second
                                                    BUFx16f leaf
The gate's other registers             27           the same gate and root, a third
(``pred_value``)                                    BUFx16f leaf
``open``, its four copies,             7            three head buffers beside the gate,
``trig_over_budget``, ``trig_out``                  a leaf
=====================================  ===========  =====================================

Each leaf stands at the centroid of its clock pins. The builder's buffers
and dummy loads that are left without a load are removed. The gate, its
root and a leaf with 48 registers take about as long as three heads and a
small leaf. The tree stage tries each head master from BUFx2 to BUFx12f
(the three heads alike) with each state leaf master from BUFx2 to BUFx8,
and keeps the pair that brings the state registers' mean arrival nearest
that of the gated loop registers. The trunk then takes the feed and size
that land the loop on the mean of the other clk_core registers, with
placement estimates and the wire of M5. Later would take time from the
paths out of the loop (to ``win_energy``) and earlier from those into it
(from M3), and the trigger registers are port registers. The feeds are the
nets above the gate's former clock net and above the leaf of the register
nearest the gate. Of the feeds that land the loop within 5 ps, the one whose
driver stands nearest the gate is taken, since the trunk stands beside that
driver and drives the wire to the gate.

Every clock path of the loop therefore parts from the others at the trunk's
net, at most four cells above its register, and the clock check holds the
spread of the loop's registers to 15 ps at SS and at FF (the table above).
What the tree builder does elsewhere moves the loop's arrival as a whole,
through the trunk's feed, and not its skew.

10.5 Scan
---------

Mux-D scan flops are swapped in after synthesis, and the chains are stitched by
location after global placement. Once the clock tree is built, each chain is
ordered again by clock leaf. The flops of one leaf follow each other, and the
leaves come in the order in which the chain first reached them, so that most
shift paths run between flops of one leaf and need no hold buffer. A chain
keeps its flops and ports, the rule on chain ends below is applied again, and
the new order, which the scan shift simulation reads, goes to a file of its
own, so that the stitch's order stays the input when the tree is built again.
There
are eight chains. Chains 0 to 6 are on
clk_core and chain 7 is on hclk, so no chain crosses clocks. Reset
synchronizers are not on a chain, and no chain ends on the first stage of a
synchronizer. The memories are not scanned.

11. Timing budgets
==================

Port budgets count from the mean clock arrival at the registers. The time left
inside the block is the period less the setup uncertainty and the external
delay, before the 5% OCV derate on the inside path.

===============================  ======  ===========  ========  ===========
Path                             Period  Uncertainty  External  Left inside
===============================  ======  ===========  ========  ===========
Probe inputs to P0               909     27           410       472
``pred_*`` and ``win_*``         909     27           365       517
``trig_over_budget``             909     27           455       427
AHB inputs and outputs           2,500   75           1,250     1,175
===============================  ======  ===========  ========  ===========

All figures are in ps. The trigger port is loaded with 8 fF and every other
output with 4 fF. The resets and the scan ports in ``func``, and every port in
``shift``, have 40% of their clock's period outside the block.
Port registers may lie 30 to 45 ps off the mean clock arrival, which comes off
the figures above, so the trigger path keeps at least 382 ps.

A register-to-register path in clk_core has 909 - 27 = 882 ps after
uncertainty. With the 5% late derate on the data path it may take 882 / 1.05 =
840 ps, clock-to-output and setup included, when launch and capture share their
clock path. Where the two registers lie in different regions, the derate on the
separate clock branches costs about 25 ps more (5% on each side of about 250 ps
of unshared clock path), so such stages are budgeted at 800 ps.

The memory has only a typical view, so its timing is derated by 10%. Its 218 ps
clock-to-output counts as 240 ps, which leaves about 600 ps of the 840 ps for
the wire to the read registers and their setup. Its inputs need 50 ps of setup
and of hold in that view, 55 ps with the derate.

12. Trigger mask ECO
====================

12.1 Change
-----------

From release 1.3 on, the RTL, bench, model and cases carry the trigger mask
themselves, and the block is built from them like any other function. This
section records how release 1.2 added it to release 1.1; the patches, the ECO
script and the ECO's sign-off configuration named below are in release 1.2's
commit and left the repository with release 1.3.

Release 1.2 adds the trigger mask of FELIS-PPE Interface, sections 3.2 and
5.3, to release 1.1 as a functional ECO on release 1.1's routed database.
Release 1.1's RTL, constraints, flow scripts and views stay as they are, so
make still rebuilds release 1.1. The RTL, bench and model changes are patches
in ``eco/``, which make applies to a copy under ``build/eco/src``. The ECO is a
script (``eco/eco.tcl``) on the database, and it has a sign-off configuration
of its own with the specification's limits and a frozen layout.

The change adds four registers and the logic around them.

==================================  ========  =================================================
Register                            Clock     Function
==================================  ========  =================================================
``u_ahb_regs.trig_mask``            hclk      CTRL bit 1, written by every CTRL write, 0 after
                                              ``hresetn``, read back in CTRL
``u_ahb_regs.hold_trig_mask``       hclk      hold copy, loaded with write data bit 1 by the
                                              CTRL write that sets the enable from 0
``u_ctrl.trig_mask``                clk_core  compute copy, loaded from the hold copy at the
                                              start, with the window length and budget shadows
``u_window.trig_out``               clk_core  port register, loaded with the trigger
                                              register's next value and not the compute copy
==================================  ========  =================================================

The trigger register keeps its name and still sets the sticky trigger. The
port register beside it takes the same next value, gated by the mask, so
``trig_over_budget`` stays a register output and its latency is unchanged.

12.2 Cells and placement
------------------------

The ECO's logic reads only register outputs and buffered port nets, found by
name, so it does not depend on the gates that synthesis chose. The one
exception is the port register's input, which takes the trigger register's
own input net, so that both registers load the same value. Every register of
the ECO is an ``SDFHx1``, which has only QN, so the logic is written for
inverted register outputs. The cells are listed below with the existing cell
that each is placed beside. Each new cell is placed at its anchor, and the
detailed placer then moves it to the nearest free site with release 1.1's
cells locked, so that no cell of release 1.1 moves. The ECO starts from the
routed database before fill, where those sites are still empty, and the
fill stage then fills around the new cells.

========================================  ===========  ======================================
Function                                  Cells        Anchor
========================================  ===========  ======================================
CTRL address (10 bits of ``address``),    3 AND5x1     ``u_ahb_regs.ctrl_enable``, and
data phase, no size or alignment error                 ``address[7]`` for bits 5 to 9
CTRL write, and its inverse               AND2x2,      ``u_ahb_regs.ctrl_enable``
                                          2 INVx1
CTRL.trig_mask register and next state    SDFHx1,      ``u_ahb_regs.ctrl_enable``
                                          AO22x1,
                                          AND2x2,
                                          INVx1
Hold copy and its load                    SDFHx1,      ``u_ahb_regs.hold_win_len_m1[0]``
                                          AND3x1,      (load: ``ctrl_enable``)
                                          AO22x1,
                                          2 INVx1
CTRL read-back of bit 1                   AND4x1,      ``u_ahb_regs.ahb_hrdata[1]``
                                          OR2x2
Start, from the state, enable and         AND4x1,      ``u_ctrl.state_active``
table-load registers                      OR3x1,
                                          NOR2x1,
                                          2 INVx1
Compute copy and its load                 SDFHx1,      ``u_ctrl.state_active``
                                          AOI22x1
Port register, its input and output       SDFHx1,      ``u_window.trig_over_budget``, and
                                          AND2x2,      the port buffer for the inverter
                                          INVx1
========================================  ===========  ======================================

The ECO adds 27 cells (4 registers and 23 gates), and up to four hold
buffers where a new path misses the hold margin of section 12.4, so the
estimate is 31 cells. The nets rerouted are the 27 new nets and the 40
existing nets whose pins change. These are the 10 ``address`` outputs and
those of ``write``, ``ahb_hreadyout``, ``ahb_hresp``, ``size_or_align_bad``
and ``ctrl_enable``, the buffered ``ahb_hwdata[0]``, ``ahb_hwdata[1]`` and
``hresetn``, the outputs of the seven registers that form the start, the
trigger register's input, the port buffer's old input and the read-back's
old data input. Four clock leaves, the four scan enable nets of the anchors
and the four scan nets that a new register splits complete them. The
incremental detailed router also rips up and routes again the neighbouring
nets that the new wires meet. In run r31, the first ECO run with this
logic, 67 nets with changed pins took 71 neighbours with them, so the plan
counts about one neighbour for each changed net, and the estimate is 140
nets.

12.3 Crossing and scan
----------------------

The hold copy and the compute copy join the qualified crossing of the hold
registers (section 8). The hold copy changes only at the CTRL write that
sets the enable from 0, and the compute copy loads it at the start, which
follows that write through both stages of the enable synchronizer, exactly
as the window length and budget shadows do. No synchronizer is added, and
the path from the hold copy is held to one clk_core period as the other
hold registers are.

Each new register hangs on the clock leaf of its anchor. The port register
shares the trigger register's ungated leaf, so it lies as near the mean
clock arrival as the trigger register (section 11). Each register joins a
shortest chain of its clock, at the place that adds the least scan wire,
where a neighbour on another clock leaf counts 50 um more. It takes the
scan enable net of its anchor. The two fabric registers join chain 7, the
only hclk chain (474 to 476 flops). The compute copy joins chain 0, the one
clk_core chain with 516 flops, at its end ahead of the ``scan_out[0]``
buffer, because every flop of chain 0 lies in the probe strip. The port
register then joins chain 6 ahead of the trigger register, on the same
leaf. The clk_core chains then hold 517 flops, and chain 6 518. The new
order is written to the ECO's own scan order file, which the scan shift
simulation reads.

12.4 Timing
-----------

Every new path is timed at the placement estimate before routing, and a
hold buffer is added in front of any new endpoint with less hold slack than
the flow's 15 ps margin (``HOLD_SLACK_MARGIN``). After routing, the ECO
extracts the database and times the new endpoints again. The new fabric
paths have the 2.5 ns hclk period and a few gates. The compute copy's load
path starts at the start's registers and has the whole clk_core period, and
the path from the hold copy is a crossing, held to 909 ps. The new scan
paths run between neighbours on one leaf, except the path from the last
flop of chain 0 in the probe strip to the compute copy. That path runs
about 200 um through repeaters and has over 100 ps of hold slack at the
placement estimate.

The trigger port keeps a register, an inverter and the port buffer, as in
release 1.1, so its path keeps its slack (249 ps after release 1.1's
extraction). The accumulate loop gets one more load on the trigger
register's input net, the port register's AND gate, and the port register's
path through that gate is the loop's path with one gate more. Routing the
trigger register's clock leaf again moves the clock arrival at the loop's
trigger, window-count and open registers by a few ps. Section 12.5 gives
the figures of the ECO run.

12.5 Figures of the ECO run
---------------------------

The figures of run r31 (FELIS-PPE Run Records, section 34), the first run of
the ECO as planned here, are given below. The figures before the ECO are
those of release 1.1's release run.

===========================================  ==============  ==============
Figure                                       Release 1.1     Release 1.2
===========================================  ==============  ==============
Cells added, removed, resized, moved         none            27, 0, 0, 0
Hold buffers on new paths                    none            0
Nets rerouted (sign-off, frozen)             none            138
Worst new endpoint, setup (port register)    none            +63.2 ps
Worst new endpoint, hold (hold copy, SI)     none            +16.0 ps
``trig_over_budget`` output, SS, flow        +249.1 ps       +282.0 ps
Accumulate loop, SS                          +242.6 ps       +242.6 ps
Sign-off setup, SS                           +15.4 ps        +15.2 ps
Sign-off hold, FF                            +4.8 ps         +4.6 ps
===========================================  ==============  ==============

The new endpoints and the trigger output are timed by the ECO with the
flow's extraction, and the other figures are those of sign-off and of the
own clock check.

13. The 1.25 GHz grade
======================

13.1 Limits
-----------

The 1.25 GHz grade is the same block closed at a clk_core period of 800 ps.
The function, the latency of 9 cycles, the pins, the outline, the keep-out
and its corridor, the seven ``fakeram_256x128`` memories and the LEF abstract
stay as they are, so a top level can take either grade without change. One
layout is closed at 800 ps and signed off twice, against the specification's
limits at 1.1 GHz and against the grade's limits. The grade's limits differ
from the specification's in three values, given below.

==============================================  ========  =================
Limit                                           1.1 GHz   1.25 GHz grade
==============================================  ========  =================
clk_core period in ``func``                     909 ps    800 ps
Crossings and asynchronous inputs, max delay    909 ps    800 ps
Power of each memory, reading every cycle       3.5 mW    3.98 mW
==============================================  ========  =================

hclk, the shift mode, the uncertainties, the derates, the port drivers and
loads, the drop, the layers and the outline goal are those of sections 2, 8
and 11. The crossing bound has no mode, so the grade's shift constraints bound
the crossings at 800 ps as well, while the shift periods stay at 10 ns. Each
grade's constraints set the clk_core period in ``func`` and the crossing bound
in every mode from the grade's name, and the flow's own constraints are the
grade's.

13.2 Stage budgets
------------------

A register-to-register stage has 800 - 27 = 773 ps after the setup
uncertainty. With the 5% late derate on the data path it may take
773 / 1.05 = 736 ps, clock-to-output and setup included, when launch and
capture share their clock path. Where the two registers hang on separate
branches, the derate on about 250 ps of unshared clock path on each side costs
about 25 ps more, which leaves about 710 ps. Such a stage is budgeted at
695 ps, so that 15 ps remain for the skew between the branches. The memory's
derated clock-to-output of 240 ps leaves 496 ps of the 736 ps for the wire to
the read registers and their setup, against 600 ps at 1.1 GHz.

The table gives each stage's budget and the worst slack at SS of release 1.3's
RTL placed with the grade's constraints, ideal clocks and placement
parasitics (FELIS-PPE Run Records, run r37). A placed slack S carries the
late data derate already, so the path takes (773 - S) / 1.05 ps, and a stage
budgeted at B needs S of at least 773 - 1.05 B at placement: +1 ps at 735 ps
and +43 ps at 695 ps. A stage over its budget there needs a change of logic,
because the tree adds the branch derate and extraction adds wire. PU, M2 and
M3 launch and capture behind clock gates of their own on separate branches,
so they are budgeted at 695 ps like the stages that cross regions.

=====  ============================================  ======  ======  ======  ===========
Stage  Launch and capture                            Budget  Slack   Path    Over by
=====  ============================================  ======  ======  ======  ===========
P1     P0 to P1, set copies to memory addresses      735     +583    181     no
P2     P1 to P2 (probe pipeline branches)            735     +575    189     no
X1     P2 and select read to the crossbar            695     +11     726     31
PU     pair selects and features to products         695     -2      738     43
M1     coefficient read to the MAC array             695     +79     661     no
M2     carry-save rows, between MAC gates            695     +176    568     no
M3     final adder and clamp, between MAC gates      695     +109    633     no
AC     window open to the trigger register           735     +5      732     no, 3 left
AC     M3 prediction to the east column              695     +161    583     no
=====  ============================================  ======  ======  ======  ===========

All figures are in ps. P0 loads from the probe ports only (section 13.4),
and its scan shift paths are left out of the table. The memory reads into
their read registers have +425 ps at placement, the clock gates' enables
+363 ps and the paths into the memories +213 ps. The window clear, from
``open`` to the energy registers, has +72 ps: ``open`` drives all 48 bits of
the clear's AND level through a buffer tree, which takes about 250 ps.

13.3 Stage logic
----------------

The two stages over their budget give logic to the stages ahead of them,
which have slack, and AC reorders its compare and shortens its clear. The
latency stays exactly 9 cycles, no register moves across a stage edge that
the outputs can see, every unit keeps its full size and FEATURES stays 24.
The decoded and predecoded lines and the copies of ``open`` add registers,
which are counted in FELIS-PPE Run Records with the run that places them.

=====  ====================================================================
Stage  Change
=====  ====================================================================
P2     The low bits of each channel select are decoded to one-hot lines in
       the select-group read path, and the read registers load the decoded
       lines, one copy for each count bit of the feature.
X1     The crossbar's first level is an AND-OR of the one-hot lines in
       place of a multiplexer on encoded bits. The pair select codes are
       predecoded in the X1 read path and loaded predecoded.
PU     Each pair operand is an AND-OR of the predecoded lines. A code of
       FEATURES or more selects no feature, which gives the zero operand.
AC     The trigger compare is formed for both states of the window's
       ``open`` register (energy plus prediction against the budget with
       the energy not already above it, and the prediction alone against
       the budget), and ``open`` selects between them at the end. The
       compares read a copy of the energy register. ``open`` is kept in
       four copies loaded alike, each driving the clear's AND level for 12
       energy bits, so that the clear reaches the adder through no buffer
       tree, and ``open`` itself is kept apart from them. The accumulate
       loop keeps its AND level and adder.
=====  ====================================================================

The stages P0 to P2, M1 to M3 and the memory reads keep their logic. The
accumulate loop holds the accumulate, the clear and the compare of one cycle,
so its slack is the worst of the paths from the energy, compare copy and
``open`` registers to the energy, compare copy and trigger registers (section
7). The accumulate path alone,
+258 ps at 909 ps in release 1.3, keeps about +150 ps at 800 ps. The loop
must keep at least +100 ps.

13.4 Ports
----------

The external port delays stay in picoseconds, because they are wire and
logic outside the block and do not shrink with the clock. The time left
inside the block therefore falls by 109 ps on every clk_core port, as the
table shows.

===============================  ======  ===========  ========  ===========
Path                             Period  Uncertainty  External  Left inside
===============================  ======  ===========  ========  ===========
Probe inputs to P0               800     27           410       363
``pred_*`` and ``win_*``         800     27           365       408
``trig_over_budget``             800     27           455       318
AHB inputs and outputs           2,500   75           1,250     1,175
===============================  ======  ===========  ========  ===========

All figures are in ps. Port registers must lie within 40 ps of the mean clock
arrival at the grade, 5% of its period, against 45.45 ps at 1.1 GHz, and the
aim is 30 ps. The trigger path then keeps at least 288 ps at the aim and
278 ps at the limit.

The constraints count the port delays from the late arrival of the register
nearest the mean, which lay 23 ps after the mean at SS in release 1.3. An
input loses that time and an output gains it, and the capturing register's
early derate costs an input about 15 ps more. The probe inputs therefore
keep about 325 ps at the mean, 295 ps with P0's earliest register at the
aim and 285 ps at the limit. Release 1.3's probe path, with its hold buffers
and wire, leaves about +33 ps of setup at 800 ps. Each hold buffer on a probe
input costs 30 to 45 ps at SS, so the probe inputs' hold margin in the flow
must not add buffers there that hold at FF does not need.

13.5 Clock tree
---------------

The tree of section 10.4 stays. Each memory's clock buffer stands within
20 um of the memory's clock pin and within 60 um of the cell that drives it,
both by Manhattan distance between the pins. The buffer's input net is shared
with sibling leaf buffers, so the aim is a distance and not a wire length.
A buffer far from its driver puts a long wire on the memory's clock, which the
placement estimate does not see and which shows as a hold miss at FF into the
memory's address.

13.6 Power
----------

Each memory is charged 3.98 mW when read every cycle at 1.25 GHz, 3.5 mW
scaled by 1.25 / 1.1, so the seven memories take 27.9 mW in place of
24.5 mW. Power is reported at each grade's own clock. Release 1.3's 57.66 mW
at 1.1 GHz would be about 65.5 mW at 1.25 GHz, so a power aim belongs to one
grade: the aim of at most 61.0 mW is judged at 1.1 GHz only.

13.7 Aims
---------

Release 1.4's aims are measured on its release run. They are listed below
with the grade that each is judged at.

=======================================================  =================  ============
Aim                                                      Bound              Judged at
=======================================================  =================  ============
Sign-off of both configurations on one build             SIGNOFF PASS       both
Hold slack at FF, func and shift                         at least +8.0 ps   both
Port registers from the mean clock arrival               at most 30 ps      both
Accumulate loop below its own trunk                      at least +100 ps   1.25 GHz
Hold buffers in the final database                       at most 2,000      both
Hold buffers from global route's repair                  at most 100        both
Memory clock buffer to its driver, and to the clock pin  60 um and 20 um    both
SLVT share of the cells                                  at most 28%        both
Cell area                                                at most 7,200 um2  both
Power, workload, TT                                      at most 61.0 mW    1.1 GHz
=======================================================  =================  ============

Hold, port skew, hold buffers and cell area do not depend on the period, so
they are the same figure at both grades.
