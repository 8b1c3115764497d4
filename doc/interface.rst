===================
FELIS-PPE Interface
===================

1. Ports
========

FELIS-PPE has the ports below. Every functional port is a scalar or a packed
vector, and every output is driven by a register. A reset value is the value
that the reset of the port's own clock domain gives. This document describes
release 1.3, whose function is that of release 1.2: release 1.1 with the
trigger mask (section 3.2).

====================  ===  =====  ========  =====  ==============================================
Port                  Dir  Width  Clock     Reset  Description
====================  ===  =====  ========  =====  ==============================================
``clk_core``          in   1                       compute clock
``rst_core_n``        in   1      clk_core         compute domain reset, active low
``probe_valid``       in   1      clk_core         sample valid
``probe_set``         in   8      clk_core         model-set index
``probe_count``       in   512    clk_core         channel n in bits 4n + 3 to 4n, unsigned
``pred_valid``        out  1      clk_core  0      prediction valid
``pred_value``        out  32     clk_core  0      prediction, never negative
``win_valid``         out  1      clk_core  0      a window closed with this sample
``win_energy``        out  48     clk_core  0      energy of the last closed window
``trig_over_budget``  out  1      clk_core  0      over-budget trigger
``hclk``              in   1                       fabric clock
``hresetn``           in   1      hclk             fabric domain reset, active low
``ahb_hsel``          in   1      hclk             slave select
``ahb_haddr``         in   12     hclk             byte address
``ahb_htrans``        in   2      hclk             transfer type
``ahb_hwrite``        in   1      hclk             1 for a write
``ahb_hsize``         in   3      hclk             transfer size
``ahb_hwdata``        in   32     hclk             write data
``ahb_hready``        in   1      hclk             previous transfer complete
``ahb_hreadyout``     out  1      hclk      1      slave ready
``ahb_hresp``         out  1      hclk      0      1 for ERROR
``ahb_hrdata``        out  32     hclk      0      read data
``scan_en``           in   1      static           scan shift enable
``scan_mode``         in   1      static           test mode
``scan_in``           in   8      shift            scan chain inputs
``scan_out``          out  8      shift            scan chain outputs
====================  ===  =====  ========  =====  ==============================================

The slave reads no HBURST or HPROT, so the block has no such ports. In
functional operation ``scan_mode`` and ``scan_en`` are 0.

2. Probe port
=============

The probe port has a valid and no back-pressure. A sample is on the port in
cycle c when ``probe_valid`` is 1 at the clk_core edge that ends cycle c, and
``probe_set`` and ``probe_count`` are sampled at the same edge. The sample is
accepted when, in cycle c, ``rst_core_n`` is 1, the compute domain is out of
reset and its state is RUNNING (FELIS-PPE Specification, section 9). A sample
that is not accepted is dropped without any indication.

While the state is RUNNING every sample on the port is accepted. The accepted
samples of one run are therefore every sample from the first cycle in RUNNING
to the last. Each accepted sample gives exactly one cycle with ``pred_valid`` =
1 at the latency of section 3.1, and no other cycle has it, so a testbench can
tell the accepted samples from the outputs.

The state becomes RUNNING within 4 clk_core cycles after the write edge
(section 4) of the CTRL write that sets the enable, provided that the pipeline
is empty, no commit is being written and STATUS.core_in_reset is 0. It leaves
RUNNING within 4 clk_core cycles after the write edge of the CTRL write that
clears the enable, or after the hclk edge at which ``hresetn`` is first sampled
0. The state becomes RUNNING, and leaves it, at or before the fourth clk_core
edge after the write edge. After ``rst_core_n`` the engine stays in IDLE until the enable is written
again (section 7.1).

Every value of ``probe_set`` names a set. A sample whose set has not been
written since power-up gives unknown results. Neither reset changes the table.

3. Outputs
==========

3.1 Timing
----------

An accepted sample on the port in cycle c gives its outputs on the ports in
cycle c + L, with L the latency of FELIS-PPE Specification, section 4, which
PARAMS also reads. L is the same for every sample. In that cycle ``pred_valid``
is 1 and ``pred_value`` holds the prediction of FELIS-PPE Specification,
section 5. ``win_valid``, ``win_energy`` and ``trig_over_budget`` follow the
rule of section 3.2 in the same cycle.

In a cycle without the outputs of an accepted sample, ``pred_valid``,
``win_valid`` and ``trig_over_budget`` are 0. ``pred_value`` then holds the
last prediction and ``win_energy`` the energy of the last closed window. A
trigger is therefore high for one cycle, and two triggers can fall in
consecutive cycles. After ``rst_core_n`` every output is 0. Neither
``hresetn`` nor a stop of the engine clears ``pred_value`` or ``win_energy``.
While the trigger mask M of section 3.2 is 1, ``trig_over_budget`` stays 0.

3.2 Window and trigger rule
---------------------------

Windows count accepted samples, not cycles. The window length is n = WIN_LEN +
1 samples (1 to 65,536), and the budget B is the 48-bit value of BUDGET_HI and
BUDGET_LO, both as loaded at the last start of the engine (section 5.3). The
accumulator keeps an energy of 48 bits, a count of 16 bits and an open flag,
which is 0 when the next sample starts a new window. For the prediction p of
each accepted sample, in order::

    base   = energy if open = 1, else 0
    energy = base + p
    trig   = (base + p > B) and not (base > B)
    if count = n - 1:   win_valid = 1, win_energy = base + p, open = 0, count = 0
    else:               win_valid = 0, open = 1, count = count + 1

The comparisons are unsigned over 48 bits, and the energy never wraps. A window
therefore triggers at most once, on the first sample whose prediction takes its
energy above B, and that sample may be the one that closes the window. Each
start of the engine sets count and open to 0. A window that is still open when
the engine stops, or when ``rst_core_n`` is asserted, is never reported. With B
at its reset value no trigger can occur.

The trigger mask M is CTRL.trig_mask as loaded at the last start of the engine
(section 5.3). ``trig_over_budget`` is trig and not M, so with M at 1 software
can watch the window energy against its budget without the trigger port
stopping the emulator. STATUS.trigger is set by trig whatever M is, and the
predictions, windows, energy and the latency of every output are the same for
either value. With M at 0 the block behaves as release 1.1.

3.3 Example
-----------

The table below shows a window of three samples (WIN_LEN = 2) and a budget of
100, after ``rst_core_n``. Eight accepted samples and one gap are listed in
the cycles in which their outputs appear. The energy column is internal and
gives the energy after the sample.

=====  ==========  ==========  ======  ================  =========  ==========
Cycle  pred_valid  pred_value  Energy  trig_over_budget  win_valid  win_energy
=====  ==========  ==========  ======  ================  =========  ==========
t      1           40          40      0                 0          0
t + 1  1           50          90      0                 0          0
t + 2  1           20          110     1                 1          110
t + 3  0           20          110     0                 0          110
t + 4  1           70          70      0                 0          110
t + 5  1           60          130     1                 0          110
t + 6  1           30          160     0                 1          160
t + 7  1           120         120     1                 0          160
=====  ==========  ==========  ======  ================  =========  ==========

At t + 2 the energy first exceeds the budget on the sample that also closes the
window. The gap at t + 3 changes nothing. At t + 6 the energy was already above
the budget, so no second trigger is raised. At t + 7 a new window starts, and
its first sample alone exceeds the budget.

4. AHB-Lite slave
=================

The slave follows AHB-Lite on hclk, accepts 32-bit transfers only and decodes
``ahb_haddr[11:0]``. A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are 1 at the end of its address phase. IDLE
and BUSY transfers get a zero-wait OKAY and have no effect. Every transfer that
is taken gets exactly one wait state. With A the cycle of the address phase, an
OKAY transfer runs as follows.

=====  =============  =========  ================  ===========================================
Cycle  ahb_hreadyout  ahb_hresp  ahb_hrdata        Event
=====  =============  =========  ================  ===========================================
A      1              0          0                 address phase, sampled at the end of A
A + 1  0              0          0                 wait state, whose closing edge is the write
                                                   edge
A + 2  1              0          read data, or 0   transfer complete, next address phase
=====  =============  =========  ================  ===========================================

At the write edge a write is made, with ``ahb_hwdata`` as sampled there, and
the read data and the response are decided. The effect of the transfer before,
including the busy state of a commit, is in place by then. An ERROR response
takes three data-phase cycles and has no effect.

=====  =============  =========  ==========  ==========================================
Cycle  ahb_hreadyout  ahb_hresp  ahb_hrdata  Event
=====  =============  =========  ==========  ==========================================
A + 1  0              0          0           wait state, response decided at its end
A + 2  0              1          0           first ERROR cycle
A + 3  1              1          0           second ERROR cycle, transfer complete
=====  =============  =========  ==========  ==========================================

``ahb_hrdata`` is 0 except in the cycle that completes a read, and
back-to-back transfers take two cycles each. The response is ERROR in these
cases:

- ``ahb_hsize`` is not 3'b010 (32 bits), or ``ahb_haddr[1:0]`` is not 0,
- the address is not in the register map (0x030 to 0xFFC),
- a write to PARAMS,
- a write to TBL_INDEX with a macro number of MACROS or more,
- a write to TBL_INDEX, TBL_DATA0 to TBL_DATA3 or TBL_COMMIT while STATUS.busy
  is 1,
- a write to TBL_COMMIT while STATUS.core_in_reset is 1.

While ``hresetn`` is 0 no transfer is taken, and the outputs hold their reset
values. A transfer whose address phase is in the first cycle after ``hresetn``
rises is served normally.

5. Registers
============

5.1 Register map
----------------

The registers are listed below. Reset values are those after ``hresetn``.
Unused bits read 0, and writes to them are ignored.

======  ==========  ===========  ============  ====================================
Offset  Name        Access       Reset         Use
======  ==========  ===========  ============  ====================================
0x000   CTRL        RW           0x0000_0000   enable, trigger mask
0x004   STATUS      RO, W1C      section 5.2   compute state, commit, sticky flags
0x008   WIN_LEN     RW           0x0000_FFFF   window length minus one
0x00C   BUDGET_LO   RW           0xFFFF_FFFF   budget bits 31 to 0
0x010   BUDGET_HI   RW           0x0000_FFFF   budget bits 47 to 32
0x014   TBL_INDEX   RW           0x0000_0000   set index and macro number
0x018   TBL_DATA0   RW           0x0000_0000   word bits 31 to 0
0x01C   TBL_DATA1   RW           0x0000_0000   word bits 63 to 32
0x020   TBL_DATA2   RW           0x0000_0000   word bits 95 to 64
0x024   TBL_DATA3   RW           0x0000_0000   word bits 127 to 96
0x028   TBL_COMMIT  WO           none          starts a commit, reads 0
0x02C   PARAMS      RO           constant      sizes of the design
======  ==========  ===========  ============  ====================================

5.2 Bit fields
--------------

The fields of each register are given below.

==========  =====  =============  ======  ==================================================
Register    Bits   Field          Access  Description
==========  =====  =============  ======  ==================================================
CTRL        0      enable         RW      1 runs the engine, held at 0 while core_in_reset
                                          is 1
CTRL        1      trig_mask      RW      1 holds ``trig_over_budget`` at 0 (section 3.2),
                                          taken at the start of the engine
STATUS      0      running        RO      compute state is RUNNING
STATUS      1      active         RO      compute state is not IDLE
STATUS      2      busy           RO      a commit is in flight, 0 within 6 hclk cycles
                                          of ``hresetn`` (section 7.2)
STATUS      3      core_in_reset  RO      a compute reset is not yet acknowledged
STATUS      4      error          W1C     sticky, refused or cancelled commit, 0 after
                                          ``hresetn``
STATUS      5      trigger        W1C     sticky, set by every trigger
WIN_LEN     15:0   win_len_m1     RW      window length minus one
BUDGET_LO   31:0   budget_low     RW      budget bits 31 to 0
BUDGET_HI   15:0   budget_high    RW      budget bits 47 to 32
TBL_INDEX   7:0    set            RW      set index of the word to write
TBL_INDEX   11:8   macro          RW      memory number, 0 to MACROS - 1
TBL_DATAk   31:0   data           RW      word bits 32k + 31 to 32k
TBL_COMMIT  31:0   none           WO      any written value starts a commit
PARAMS      7:0    features       RO      FEATURES
PARAMS      15:8   macros         RO      MACROS
PARAMS      23:16  latency        RO      L, in clk_core cycles
==========  =====  =============  ======  ==================================================

CTRL.trig_mask was added in release 1.2, and releases 1.2 and 1.3 behave
alike at every register. Release 1.1 reads it as 0 and ignores writes to it,
so software written for release 1.1 runs unchanged. No
register holds a release number. Software tells the releases apart by writing
CTRL with bit 1 at 1 and bit 0 at 0 while the engine is stopped and reading
CTRL back, which gives 0x2 on releases 1.2 and 1.3 and 0x0 on release 1.1. On release
1.1 a write that sets both bits starts the engine with the trigger unmasked.
STATUS bits 0, 1, 3 and 5 show the compute domain and are not changed by
``hresetn``. A write to STATUS clears bit 4 or 5 where the written value has a
1, and ignores every other bit. FEATURES, MACROS and L are the values of
FELIS-PPE Specification, sections 3 and 4.

5.3 Window length, budget and trigger mask
------------------------------------------

WIN_LEN, BUDGET_LO and BUDGET_HI can be written at any time and read back. The
engine uses the values that they hold at the CTRL write that changes the enable
from 0 to 1. That write copies them into hold registers, and the compute domain
loads them from there when it next starts. A later write therefore takes effect
at the next 0 to 1 write of the enable, after a stop. A write of 1 while the
enable is already 1 copies nothing. Neither reset changes the hold registers.

The trigger mask follows the same rule, with the value written to CTRL bit 1
by the write that changes the enable from 0 to 1. Setting both bits in one
write therefore starts the engine with the mask set. A CTRL write that leaves
the enable at 1 changes only the value read back from CTRL.trig_mask, and the
engine keeps the mask that it started with until the next start. A CTRL write
while STATUS.core_in_reset is 1 writes bit 1 as well, although the enable
stays 0 (section 7.1).

6. Table loading
================

A set entry is written one memory word at a time, MACROS words for a whole
entry, while the engine is stopped. Word m of a set holds entry bits 128m + 127
to 128m of the bit map in FELIS-PPE Specification, section 6, and TBL_DATA0
holds bits 31 to 0 of the word. A word is loaded as follows.

1. Clear CTRL.enable, and wait until STATUS.active, busy and core_in_reset
   read 0. After a compute reset, first wait at least 6 hclk cycles after the
   clk_core edge that first samples ``rst_core_n`` at 0.
2. Write TBL_INDEX with the set and the memory number.
3. Write TBL_DATA0 to TBL_DATA3.
4. Write TBL_COMMIT.
5. Read STATUS until busy is 0, then check error.

The commit is posted. The TBL_COMMIT write completes OKAY, copies TBL_INDEX
and TBL_DATA0 to TBL_DATA3 into commit hold registers, sets busy and sends the
word to the compute domain. If the compute state is IDLE the word is written.
Otherwise the commit is refused, nothing is written and STATUS.error is set.
busy falls when the handshake has completed, and error is set no later than
that, so a STATUS read that finds busy at 0 also shows the outcome. An error
stays set until it is cleared, so it must be cleared before the next word is
checked. TBL_INDEX and TBL_DATA0 to TBL_DATA3 keep their values after a commit.

7. Resets
=========

7.1 rst_core_n alone
--------------------

Let cycle r be the first cycle in which ``rst_core_n`` is 0 at the edge that
ends it. Entering the reset has these effects.

- No sample on the port in cycle r or later is accepted while the reset lasts.
- The outputs can change once more at the edge that ends cycle r, for a sample
  already in flight. In cycle r + 1 the outputs are those of normal operation.
  From cycle r + 2 every output is 0, until new results arrive.
- The pipeline, the window, the state (IDLE), the compute side of the commit
  handshake and the sticky trigger are cleared, and samples in flight are lost.
- STATUS.core_in_reset becomes 1, and while it is 1 a TBL_COMMIT write gets
  ERROR. A commit that is busy is cancelled. busy falls and error is set, and
  the word is either written completely or not at all.
- While STATUS.core_in_reset is 1 the enable is held at 0, and a CTRL write
  that sets it does not start the engine. It still writes CTRL.trig_mask.
- The table, the other fabric registers and the hold registers are not
  changed.

STATUS.core_in_reset returns to 0 after the release (section 8). The engine
stays in IDLE, and no sample is accepted, until a CTRL write sets the enable
after that. The state then becomes RUNNING as section 2 gives, with the window
length, budget and trigger mask of that write (section 5.3). This holds for a reset of any
length, a single cycle at power-up included, and in any order with
``hresetn``. The compute state is known from the clk_core edge after the one
that first samples ``rst_core_n`` at 0, even before the fabric has been reset.

7.2 hresetn alone
-----------------

Let the reset edge be the hclk edge at which ``hresetn`` is first sampled 0.
It has these effects.

- From the reset edge every fabric register holds its reset value (section 5),
  so the enable and STATUS.error are 0, and the fabric sides of the handshakes
  are cleared. No transfer is taken while ``hresetn`` is 0.
- STATUS.busy is 0 within 6 hclk cycles of the reset edge. It can stay 1 that
  long when the compute domain had just acknowledged a commit, and a
  TBL_COMMIT write gets ERROR until it falls.
- The compute domain stops as if the enable had been written 0 at the reset
  edge. Samples already accepted complete with the normal latency, and the
  state returns to IDLE once the pipeline is empty. The window length and
  budget in use are not disturbed.
- CTRL.trig_mask reads 0, but the engine keeps the mask that it started with
  while it drains.
- The hold registers are not reset. A commit in flight writes its whole word,
  at its own set and memory, or nothing, and no other word is touched. A
  commit that ``hresetn`` cuts is never reported, even when ``rst_core_n``
  also meets it, in either order. STATUS.error stays 0 until a commit
  accepted after the reset edge is refused or cancelled.
- A W1C of trigger still in its handshake may clear the trigger or not.
- STATUS bits 0, 1, 3 and 5 keep following the compute domain.

WIN_LEN and BUDGET are at their reset values afterwards and must be written
again before the next start. A commit made while the engine still drains is
refused, which STATUS.active shows.

7.3 Test mode
-------------

With ``scan_mode`` at 1 both internal resets are held inactive and every clock
gate is open (FELIS-PPE Specification, section 8). Behaviour in test mode is
not part of the functional interface.

8. Status timing
================

The STATUS bits that show the compute domain pass through two-flop
synchronizers. The table gives bounds, not exact latencies, at the clock
periods of FELIS-PPE Specification, section 2. A testbench checks that a bit
has changed by the bound, and never that it changed in a given cycle. A bound
of b hclk cycles holds for every STATUS read decided at an hclk edge after the
b-th that follows the event.

====================================  =============  ===========================================
Event                                 Bit            Bound
====================================  =============  ===========================================
compute state changes                 running,       shows it within 4 hclk cycles
                                      active
accepted TBL_COMMIT write             busy           1 for the next transfer (exact), unless
                                                     core_in_reset already reads 1 then, when
                                                     error reads 1 too
accepted TBL_COMMIT write             busy           0 within 16 hclk cycles of the write edge,
                                                     unless a reset intervenes
refused or cancelled commit           error          1 no later than busy falls
``rst_core_n`` first sampled 0        busy           0 within 6 hclk cycles, for a commit
                                                     busy then
trigger rule met in cycle t           trigger        1 within 4 hclk cycles after cycle t, with
                                                     the mask at 0 or 1
W1C of trigger                        trigger        0 within 8 hclk cycles of the write edge,
                                                     or 16 if an earlier clear is still in
                                                     progress, unless a new trigger occurs
``rst_core_n`` first sampled 0        core_in_reset  1 within 6 hclk cycles
``rst_core_n`` released               core_in_reset  0 within 16 hclk cycles of the later of
                                                     this release and that of ``hresetn``
====================================  =============  ===========================================

9. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, either outcome can occur, and STATUS shows
which one did.

===  ===========================================  ===============================================
No.  Case                                         Outcome
===  ===========================================  ===============================================
1    TBL_COMMIT write while busy                  ERROR, no effect, and the commit in flight goes
                                                  on
2    commit while the compute state is IDLE       word written, error unchanged
3    commit while the state is RUNNING or         refused, nothing written, error set
     DRAINING
4    commit reaching the compute domain in the    word written, and the start follows one cycle
     cycle in which the engine would start        later
5    TBL_COMMIT write while core_in_reset is 1    ERROR, no effect
6    ``rst_core_n`` while busy                    cancelled, busy falls, error set, word written
                                                  completely or not at all
7    ``hresetn`` while busy                       error reset, busy falls (section 7.2), word
                                                  written completely or not at all, no other
                                                  word changed, outcome never reported, also
                                                  when ``rst_core_n`` meets it
8    TBL_INDEX or TBL_DATA write while busy       ERROR, no effect; reads are served
9    CTRL write setting the enable while a        order free: the word is written if the commit
     commit is in flight                          reaches the compute domain in IDLE, otherwise
                                                  refused with error
10   WIN_LEN or BUDGET write after the enable     stored and read back, used from the next start
     write                                        (section 5.3)
11   enable cleared and set again while samples   the start waits until the pipeline is empty,
     are in flight                                and the old samples keep the old window length
                                                  and budget. The state is RUNNING from the
                                                  second clk_core cycle after the cycle in which
                                                  the last old sample gives its outputs, or as
                                                  section 2 gives if that is later
12   STATUS read straight after a TBL_COMMIT      busy reads 1, unless core_in_reset already
     write                                        reads 1 then, when error reads 1 too
13   W1C of error in the hclk cycle of an error   error stays 1
     event
14   W1C of trigger near a trigger, with no       a trigger in the clk_core cycle of the clear is
     earlier clear in progress                    kept, and one in a cycle that starts at or
                                                  after the fourth clk_core edge after the write
                                                  edge is always kept; an earlier one is order
                                                  free
15   W1C of trigger while an earlier clear is     the second clear follows the first, so the
     in progress                                  level is cleared at least once after each W1C
16   CTRL write setting the enable while          the enable stays 0 (section 7.1), and bit 1
     core_in_reset is 1                           is written and read back
17   CTRL write changing trig_mask while the      read back at once, used from the next start
     enable is 1                                  (section 5.3)
===  ===========================================  ===============================================

Software that needs a word written waits for busy to read 0 before it sets the
enable (case 9).
