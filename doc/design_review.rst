=======================
FELIS-PPE Design Review
=======================

The table lists the failing cases found in two reviews of the architecture,
each with its severity, the fix or the reason for none, and the test or run
that covers it. Rows DR-01 to DR-14 come from the review of the plan, and rows
R2-1 to R2-5 from the review of the fixed design. Testbench runs are named by
their plusarg, and the physical checks are those of the flow and of sign-off.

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
