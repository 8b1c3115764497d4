=======================
FELIS-PPE Design Review
=======================

The table lists the failing cases found in two reviews of the architecture,
each with its severity, the fix or the reason for none, and the test or run
that covers it. Rows DR-01 to DR-14 come from the review of the plan, and rows
R2-1 to R2-5 from the review of the fixed design. Rows R3-1 and R3-2 come from
the four-state reset simulation and the testbench's power-up runs after RTL
freeze, rows C-1 onward from the review of the monitor corridor, rows P-1 to
P-3 from the review of the wider probe channel of release 1.1, rows E-1
to E-11 from the review of release 1.2's trigger mask ECO (FELIS-PPE
Specification, section 12), which worked concrete cases through the interface,
the RTL patch and the ECO script, rows T-1 to T-5 from the review of
release 1.3's probe pipeline tree (FELIS-PPE Specification, section 10.4),
which worked hold, setup and skew cases through its first version with the
ASAP7 libraries' delays, rows T-6 to T-11 from the review of its revised
version, rows GR-1 to GR-5 from the first review of the 1.25 GHz grade's plan
(FELIS-PPE Specification, section 13), which recomputed the grade's budgets
from the requirements and both limits, and rows G-1 to G-6 from the review of
the changed plan, which worked a stage's worst path, the probe and trigger
ports, hold at FF, the loop and scan shift through it with the placed
trial's figures. Testbench runs are named by
their plusarg, and the physical checks are those of the flow and of
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - With toggle request and acknowledge, ``hresetn`` alone looked like a
       new commit and wrote reset data into set 0, and ``rst_core_n`` alone
       repeated the last write.
     - serious
     - Four-phase level handshake cleared by both resets. The compute side
       serves only a request that rose after its own reset.
     - ``+test=reset_core``, ``+test=reset_fabric``
   * - DR-02
     - A commit right after a disable was taken while the enable synchronizer
       still admitted a sample, which read old selects and new coefficients.
     - serious
     - The compute side writes only in IDLE and otherwise refuses, which sets
       the sticky error.
     - ``+test=table_commit``
   * - DR-03
     - After a pause the valid-gated clocks were off, so ``rst_core_n`` left
       the energy and outputs unchanged, and unknown at power-up.
     - serious
     - Every clock gate is open while its domain's reset is asserted.
     - ``+test=reset_core``, four-state reset simulation
   * - DR-04
     - A reset synchronizer held the fabric in reset at the first edge after
       release, so a write there completed OKAY and was lost.
     - serious
     - Each reset is used directly as its own domain's synchronous reset and
       synchronized into the other, with a stated delay to the first sample.
     - ``+test=reset_core``, ``+test=reset_fabric``
   * - DR-05
     - Disable, budget write and enable back to back reloaded the shadows
       with up to three old samples in flight, which met the new budget.
     - serious
     - The engine starts (shadow load, window restart) only with the pipeline
       empty.
     - ``+test=enable``
   * - DR-06
     - Triggers in consecutive cycles made a toggle one clk_core period long,
       which hclk missed most of the time.
     - serious
     - The sticky trigger is a level in clk_core, cleared by a handshake.
     - ``+test=window``
   * - DR-07
     - Latency counted from the P0 capture was one cycle short, so the spare
       cycles offered would have broken the 15-cycle bound.
     - serious
     - Latency is defined from port to port, with 6 cycles spare.
     - the testbench's trigger-latency figure against the locked goals
   * - DR-08
     - A commit that stalled the bus left no cycle in which STATUS busy could
       be read.
     - minor
     - Posted commit with STATUS busy, and ERROR on a table write while busy.
     - ``+test=table_commit``
   * - DR-09
     - The MAC array lay beyond the keep-out, so 288 bits crossed 60 to 110 um
       every cycle.
     - minor
     - MAC array over the coefficient memories, west of the keep-out. Only the
       prediction crosses.
     - placed and routed layout pictures (runs r1, r2), floorplan check
       (run r2)
   * - DR-10
     - The memory's pins lie on one side edge, so no orientation faces them
       north as planned.
     - minor
     - Upright ``FS`` and ``S`` memories, read data at the north end, pairs
       facing shared channels.
     - floorplan check of orientations (run r2)
   * - DR-11
     - The memory row reached the east edge, so the trigger pin lay beside a
       memory.
     - minor
     - A memory-free east column holds the accumulator and output registers.
     - output port timing, extracted (run r2: worst +199.7 ps at
       ``trig_over_budget``)
   * - DR-12
     - The ``clk_core`` pin on the south edge ran 84 um over a memory before
       reaching a row.
     - minor
     - ``clk_core`` on the north edge, between crossbar and MAC array.
     - floorplan check of pin sides, clock tree insertion report (run r2:
       297 to 380 ps at SS)
   * - DR-13
     - 840 ps holds only on a shared clock path. Across regions the derate
       costs about 25 ps more, and port registers lie 30 to 45 ps off.
     - minor
     - 800 ps for stages across regions, and one leaf group for the loop.
     - timing of stages across regions and the loop's own slack report,
       extracted (run r2: loop +237.5 ps, MAC array to the east column
       +237.0 ps)
   * - DR-14
     - The block was to take a share of the chip's 3%, since the drops of the
       levels add.
     - not adopted
     - The block is one flat level with 3% per rail of its own, stated as the
       drop from its M9 pins.
     - sign-off drop check
   * - R2-1
     - Window length and budget could change while clk_core copied them, so
       the shadows took a mix of old and new bits.
     - serious
     - Fabric hold registers, loaded by the enable write and not reset by
       ``hresetn``, feed the shadows.
     - ``+test=enable``, ``+test=reset_fabric``
   * - R2-2
     - ``hresetn`` during a commit cleared index and data while clk_core
       wrote them, overwriting an unrelated word.
     - serious
     - Commit hold registers, loaded only by an accepted commit and not reset
       by ``hresetn``.
     - ``+test=reset_fabric``
   * - R2-3
     - A short ``rst_core_n`` pulse, unseen by hclk, cleared the compute side
       of a commit and left busy stuck at 1.
     - serious
     - A reset-seen level is held until the fabric acknowledges it.
     - ``+test=reset_core``
   * - R2-4
     - A commit cancelled by ``rst_core_n`` looked successful although the
       word was missing.
     - serious
     - STATUS error is set when a compute reset finds a commit busy.
     - ``+test=reset_core``
   * - R2-5
     - With zero-wait transfers the access right after a commit missed busy,
       so STATUS showed it done and a table write was taken. The word itself
       stayed intact in the hold registers.
     - minor
     - One wait state on every transfer.
     - ``+test=table_commit``
   * - R3-1
     - After a power-up ``rst_core_n`` shorter than 3 clk_core cycles the
       enable synchronizer, which has no reset, still held power-up values,
       so the compute state was unknown for 2 cycles and the engine could
       start once without an enable write.
     - serious
     - The fabric holds the enable at 0 while it sees the compute reset, and
       the compute side admits no start until the reset-seen level has
       fallen.
     - four-state reset simulation (one-cycle ``rst_core_n``, ``hresetn``
       before, with and after it), ``+test=power_up``
   * - R3-2
     - With the fix of R3-1 alone, a stale acknowledge of the reset-seen
       handshake at power-up let the level fall at once, and a stale 1 in the
       enable synchronizer then started the engine and a sample was accepted
       (10 of 40 random starts, and the all-ones start).
     - serious
     - A start needs an enable seen at 0 since the compute reset began,
       counted once the synchronizer holds no older level.
     - ``+test=power_up +power_up=after``, ``+test=reset_fabric
       +power_up=with``, ``+test=reset_core +power_up=before``, from random
       and all-ones starts
   * - C-1
     - With M2 and M4 blocked over the corridor, OpenROAD's global router at
       the top took the corridor's M3 as blocked too and found no capacity
       there (overflow 2,739 for 40 monitor nets in a test).
     - serious
     - M2 is kept open over the corridor as well, with a routing blockage in
       the block and a window in the abstract. The test then routed 110 nets
       without overflow.
     - floorplan check ``corridor`` (blockage on M2 and M3, fault
       ``corridor_m2_open``), ``corridor_wires``
   * - C-2
     - The 120 tracks line up with the chip's M3 grid only for a suitable
       origin of the block, and the router fitted about 110 nets.
     - minor
     - The integration notes give the tracks from the block's origin, the
       placement grid and the routed figure.
     - integration notes, section 3
   * - C-3
     - Four AHB pins stood on the north edge over the corridor, and in run r12
       the router reached ``ahb_hready`` through V2 and V3 inside it.
     - minor
     - The north pins are spread with a gap over the corridor, 1 um clear of
       each edge.
     - ``corridor_wires`` (pin shapes, fault ``corridor_pin``)
   * - C-4
     - The notes gave no width rule or current for the monitor's supply wires.
     - minor
     - The notes give the M3 widths and the resistance, and leave the sizing
       to the chip, which knows the monitor's current.
     - integration notes, section 3
   * - C-5
     - The corridor faults were planted in the global-placement database,
       where ``corridor_cells`` already failed on clean input, and the fault
       test passed because the count changed.
     - minor
     - Floorplan faults are planted in the placed database, and each target
       must pass on the clean database.
     - ``make check-faults``
   * - C-6
     - No check reads the written abstract's windows, and the abstract script
       finds the keep-out by size.
     - minor
     - checks/abstract.tcl reads the written LEF against the database:
       windows on M1 to M4 and on the corridor's M2 and M3, nothing open
       elsewhere on M1 to M9, M4 to M9 closed over the corridor. The abstract
       script finds the keep-out by its planned position.
     - ``make check-abstract``, 8 planted faults (``check-abstract-fault``)
   * - C-7
     - ``corridor_wires`` looked at net wires only, so a pin over the
       corridor passed.
     - minor
     - Pin shapes are checked too.
     - fault ``corridor_pin``
   * - C-8
     - The hand-off parasitics and models do not hold the coupling of the
       chip's corridor wires to the block's wires.
     - note
     - Stated in the integration notes.
     - none
   * - C-9
     - No routed database or drop analysis with the corridor existed.
     - note
     - The closing run routes it, and sign-off's routing, DRC and drop checks
       and the floorplan check run on it.
     - closing run (runs/index.rst)
   * - C-10
     - The proposed notes left M7 out of the layers that cross the keep-out.
     - note
     - The notes name M5 to M9.
     - integration notes, section 3
   * - C-11
     - The kit has no overlap layer, so the abstract cannot show a notched
       outline, and a top's placement check may flag the monitor.
     - note
     - The notes say how the monitor is placed.
     - integration notes, section 3
   * - C-12
     - The kit has no antenna rules and its DRC deck no density rules.
     - note
     - None needed.
     - none
   * - P-1
     - The channel's derivation counted the 31 um2 of probe input buffers
       that now lie in the strip and left out the leaf clock buffers of the
       P1 and P2 registers (about 26 um2), took its hold buffers from a trial
       with the row 1.62 um east, and named no source for its 62% density.
       Its 8.51 um left 1.4 um2 of margin against the planned 8.53 um.
     - serious
     - The derivation drops the input buffers, adds release 1.0's clock
       buffers in the channel and names ``PLACE_DENSITY``: 8.43 um, 0.10 um
       under the plan. The channel is measured after the tree at the planned
       position.
     - floorplan check ``probe_channel`` (10.43 um, fault
       ``probe_channel_narrow``), probe channel report of run r26
   * - P-2
     - Ordering a chain by leaf could end it on a synchronizer's first stage
       (A on L1, S on L2, B on L1 becomes A, B, S), and a shift simulation
       that reads the order of the stitch would expect the wrong bits.
     - serious
     - The order by leaf applies the stitch's end rule again and writes its
       order to a file of its own, which the scan shift simulation reads. The
       floorplan check's chain targets run on the final database.
     - ``scan_chain_ends`` in ``make final-floorplan`` (fault
       ``scan_end_sync``), scan shift simulation of ``make signoff``
   * - P-3
     - The count of release 1.0's hold buffers in the channel was given as
       2,227 in the plan and 2,231 elsewhere.
     - minor
     - 2,231 was run r21's, counted at the cells' origins from x = 7.3 um.
       The plan gives run r25's count, by the cells' centres between the
       strip and the row cut.
     - probe channel report (flow/lib/channel.tcl)
   * - E-1
     - The patched copy had no bench or model change, so ``+test=ahb_errors``
       read CTRL after writing 0xFFFF_FFFE and expected 0, and no run loaded
       a mask of 1.
     - serious
     - The bench and model patches (``eco/tb.patch``, ``eco/model.patch``)
       model the mask and add its runs.
     - ``+test=trigger_mask`` and ``+test=ahb_errors`` of the patched bench
   * - E-2
     - The compute copy took its scan enable from the nearest flop of chain
       0, 210 um away in the probe strip.
     - minor
     - Each new register takes the scan enable net of its anchor.
     - ECO report (section 12.2 net list), scan shift simulation of the ECO
   * - E-3
     - The compute copy hung on the trigger register's leaf, which also
       clocks the loop's trigger, window-count and open registers, and that
       leaf is routed again.
     - minor
     - The compute copy hangs on ``u_ctrl.state_active``'s leaf. The port
       register must share the trigger register's leaf to stay near the mean
       arrival, so that leaf is still routed again, and the plan says so.
     - own clock check (loop slack) and sign-off slack and clocks on the ECO
   * - E-4
     - The tap of ``hresetn`` counted the driver among a net's pins and
       stopped at the hold buffer's output ahead of the input buffer.
     - minor
     - Only loads are counted, so the ECO taps the buffered ``hresetn``.
     - ECO report (net ``net64``)
   * - E-5
     - A CTRL write of 0x3 while STATUS.core_in_reset is 1 writes bit 1,
       which the interface called no effect.
     - minor
     - FELIS-PPE Interface, sections 5.3, 7.1 and case 16, say that bit 1
       is written and read back.
     - none: the patched bench writes no CTRL bit 1 while core_in_reset is
       1, and the RTL patch and the ECO's read-back were read, not run, for it
   * - E-6
     - The trigger port was the trigger register gated by the mask, so it
       was no longer a register output as the interface requires.
     - serious
     - A port register ``u_window.trig_out`` beside the trigger register
       loads the trigger's next value and not the mask.
     - sign-off ``rtl`` and ``equiv`` on the ECO, ECO report
   * - E-7
     - The ECO judged hold on new paths only at the placement estimate.
     - minor
     - The ECO extracts after routing and times the new endpoints again.
       Sign-off times hold at FF on the extracted ECO.
     - ECO report, sign-off ``slack`` on the ECO
   * - E-8
     - The plan said that the later leaf of the compute copy adds to the
       hold slack of its scan path, which is backwards.
     - note
     - Corrected. The path runs about 200 um through repeaters and has over
       100 ps of hold slack.
     - ECO report
   * - E-9
     - The plan's counts were one short (25 cells and 25 new nets).
     - note
     - The counts follow the ECO's cell and net lists: 27 cells, 27 new and
       40 changed nets with the port register.
     - sign-off ``goals`` and ``frozen`` figures
   * - E-10
     - The integration notes still described release 1.1's chains and
       trigger path.
     - minor
     - The notes describe release 1.2's chains, bit and pins.
     - integration notes, section 9
   * - E-11
     - Software cannot tell release 1.2 from 1.1 by a register, and a few
       sentences of the interface were loose.
     - note
     - FELIS-PPE Interface, section 5.2, gives the detection by read-back,
       and sections 3.1 and 5.3 are reworded.
     - none
   * - T-1
     - The clock gate heading P1 and P2 is slower than P0's BUFx12f head and
       hands its root a slow edge, so P1 and P2 land about 15 ps after P0 at
       SS and 6.5 ps at FF. With 19 ps of slack before repair against the
       15 ps margin, about 350 of the 512 P0 to P1 pairs would take a hold
       buffer, not 100.
     - moderate
     - Each group has a trunk buffer of its own, whose feed and size place
       P0 5 ps before the register mean, P1 16 ps before P0 and P2 12 ps
       before P1. The tree stage's first trial, with equal branches, put P1
       7.6 ps after P0 and took 2,441 hold buffers.
     - runs r33a to r33c, ``clock-groups`` report
   * - T-2
     - The heads, roots and branch buffers belong to no placement group,
       and a branch buffer 2 um east of the easternmost leaf of its quarter
       would stand on M0's halo beside the two southern quarters.
     - moderate
     - Only the probe strip is a region, and the P0 head stands among P0's
       leaf buffers in the channel. Each branch buffer stands at the mean x
       of its quarter's leaves. Legalization's moves of the tree stage are
       listed in its channel report.
     - ``probe_channel.txt`` of each tree stage run
   * - T-3
     - The general rule for memory clocks would hang M0 and M1 on the
       register tree, about 18 ps after P0 at FF, against the new
       subsection.
     - minor
     - The general paragraph names the select-group memories as the
       exception. They hang on a branch buffer of their own below P0's root.
     - ``clock-groups`` report, sign-off ``slack``
   * - T-4
     - The skew from the probe stages to X1 was given as 21 ps, mixing the
       corners.
     - minor
     - The boundary is given at each corner.
     - none
   * - T-5
     - The clock gates lead their registers by about 80 ps at FF and 140 ps
       at SS, not 60 ps, and the gate's enable setup is 45 to 50 ps at SS.
     - minor
     - Corrected. The enable keeps about 600 ps at SS.
     - sign-off ``slack`` (gating checks)
   * - T-6
     - The FF column of the arrival table gave P1 to P2 a lead of 8 ps where
       the text gave 11 to 14 ps, and did not centre on the mean, so either
       P1 to P2 takes about 216 buffers or P2 to X1 sees 48 ps of skew.
     - moderate
     - The table gives the tree stage's measured arrivals of run r33g at SS
       and FF (P1 to P2 11.1 ps at FF, 39 buffers) and the expected
       extracted figures at SS.
     - run r33g, ``clock-groups`` report of run r34
   * - T-7
     - The select-group memories are clocked 15 to 22 ps after P0 although
       the text said there was no skew, so each address bit and both chip
       enables need about two hold buffers, not one.
     - moderate
     - The text gives the measured 22 ps at FF and the buffers. The memories
       stay within their 45 ps window. Clocking them level with P0, from
       P0's head net, has not been tried.
     - ``clock-groups`` report, sign-off ``slack`` and ``clocks``
   * - T-8
     - The output side's port skew was worked with the FF figure (+16 ps)
       where SS gives +24 ps, up to 38 ps with the spread, and the
       ungated trigger registers and P0's valid were left out.
     - minor
     - Gated output leaves are bridged by their gates, ungated port leaves
       by the leaf bridges, each where its latest port register lies over
       10 ps after the mean. Port skew is a sign-off goal of 30 ps.
     - sign-off ``clocks`` and ``goals`` of run r34
   * - T-9
     - The probe inputs' hold estimate ignored P0's spread, so the latest P0
       register could lose up to 9 ps against release 1.2.
     - minor
     - Measured instead: the tree stage of r33g took 1,013 input hold
       buffers, against 1,045 in release 1.2.
     - run r33g
   * - T-10
     - The paths from the probe stages to the register tree lose about 14 ps
       of hold between the tree stage and extraction, so global route's
       repair could add about 104 buffers on P2 to X1 and the set copies.
     - minor
     - Measured: global route's repair in r33g added 47 buffers, 6 of them
       on P2 to X1. What extraction adds beyond global route is seen in the
       sign-off hold slack.
     - run r33g, ``clock-groups`` report of run r34
   * - T-11
     - Section 4 placed P0's valid in the west strip, while the tree's
       subsection put it in the control unit on the register tree.
     - minor
     - Section 4 gives the valid in the control unit, where it is built.
     - none
   * - GR-1
     - With the goals in one shared file, the grade's run would judge the
       61.0 mW power aim at 1.25 GHz, where release 1.3's 57.66 mW scales to
       about 65.5 mW. With the goals held apart, a loop aim placed with the
       1.1 GHz configuration would pass a loop that fails at 800 ps.
     - moderate
     - Each goal sits with the grade that it is measured at. The power aim
       is a goal of the 1.1 GHz configuration only, the loop aim is judged
       by the project's clock check at the grade, and hold, port skew and
       cell area, which do not depend on the period, are goals of both
       through their shared settings.
     - ``goals`` of both configurations, ``check-clock`` at the grade
   * - GR-2
     - The crossing bound has no mode in the limits, and the shared
       constraints set 909 ps in every mode, so the grade's shift mode would
       carry 909 ps against its limit of 800 ps.
     - moderate
     - The grade sets the crossing bound in every mode from its name, and
       the shift periods stay at 10 ns.
     - sign-off ``sdc`` and ``constrained`` of the grade in shift
   * - GR-3
     - A stage has 735 ps only where launch and capture share their clock
       path. P2 to X1, the coefficient read registers to M1 and M3 to AC hang
       on separate branches and lose about 25 ps more to the derate.
     - moderate
     - Section 13.2 budgets such stages at 695 ps and judges the placed
       trial's slack by stage against it.
     - placed trial r37, stage table of the placed summary
   * - GR-4
     - The plan let port registers lie up to 45 ps off the mean clock
       arrival, while the grade's limit is 40 ps, so a trigger register
       42 ps late would pass at 1.1 GHz and fail the grade.
     - minor
     - At most 40 ps at the grade, with an aim of 30 ps, a goal of both
       configurations.
     - sign-off ``clocks`` and ``goals`` of both configurations
   * - GR-5
     - A memory's clock buffer is fed from a net shared with sibling leaf
       buffers, so a cap on that net's routed length would fail a
       well-placed buffer. Release 1.3's 157 um was a distance to the
       driver.
     - minor
     - The aim is the Manhattan distance from each memory's clock buffer to
       its driver (at most 60 um) and to the memory's clock pin (at most
       20 um), measured between the pins.
     - ``clock-groups`` report on the tree and final databases
   * - G-1
     - The loop figure counted only the paths from the energy registers,
       while the window clear from ``open`` is part of the same cycle. At
       placement the clear had +71.7 ps against +162.8 ps for the energy
       paths, because ``open`` reaches the 48 AND gates through about
       250 ps of buffers.
     - moderate
     - The placed summary and the clock check count the clear and the masked
       trigger in the loop. ``open`` is kept in four copies, each driving
       12 bits of the clear (section 13.3).
     - run r37's placed summary, ``check-clock`` at the grade
   * - G-2
     - PU launches behind the set table's pair gate and captures behind the
       pair unit's gate on another branch, so it needs the 695 ps budget,
       not 735 ps, and was 43 ps over rather than 3 ps. M2 and M3 also run
       between gates of their own.
     - moderate
     - Section 13.2 budgets PU, M2 and M3 at 695 ps. The pair selects are
       predecoded in X1 (section 13.3).
     - run r37's stage table, the placed trial of the changed RTL
   * - G-3
     - The clock check read the 1.1 GHz constraints and held release 1.3's
       200 ps loop aim, which is 9 ps looser than +100 ps at 800 ps.
     - minor
     - The clock check runs at both grades, and the 100 ps aim is judged at
       800 ps.
     - ``check-clock`` at both grades
   * - G-4
     - Section 13.4 gave no figure for the probe inputs. The constraints
       count from the reference register's late arrival, 23 ps after the
       mean, so the probe path keeps only about +33 ps at 800 ps.
     - minor
     - Section 13.4 gives the probe inputs' figure and warns against hold
       buffers on them that FF does not need.
     - sign-off ``slack`` of the grade, hand-off timing at the grade
   * - G-5
     - Section 13.3 said that no unit changes size, while the decoded
       selects add several hundred registers, with their area, power and
       scan length.
     - minor
     - Section 13.3 states that every unit keeps its full size and that
       registers are added; the run records count them with the run that
       places them.
     - the placed trial of the changed RTL
   * - G-6
     - The stage table's P0 and P2 rows were scan shift paths, and rows for
       the probe inputs, the memory reads and the clock-gate enables were
       missing.
     - minor
     - The placed summary gives scan inputs, gate enables, memory paths and
       ports rows of their own, and the table in section 13.2 follows it.
     - run r37's placed summary
