=====================
FELIS-PPE Run Records
=====================

1. Runs
=======

The table lists each run that decided something. Slack is at SS with 5% OCV
and the locked uncertainties, with ideal clocks before the tree and propagated
clocks after it. Runs r2a and r2b have no summary, so their figures come from
the flow's repair reports. The hold figure of r2b was taken before its repair,
which failed. Runs r6 to r8 were judged on port skew at global route alone
(section 10).

=====  =============================  ================  ==========  ========  ===========  ========  =========  =========
Run    Stage reached                  clk_core WNS ps   TNS ps      Hold      Overflow     DRC       Cells      Util. %
=====  =============================  ================  ==========  ========  ===========  ========  =========  =========
r1     detailed placement (3_place)   +80.3             0           -9.3      0            not run   48,356     47.4
r2a    clock tree (4_1_cts)           -129.6            not run     not run   not run      not run   not run    not run
r2b    clock tree (4_1_cts), failed   not run           not run     -116.1    0            not run   not run    not run
r2c    global route (5_1_grt)         +72.9             0           -63.9     0            not run   51,377     48.4
r2     GDS and sign-off (6_final)     +85.9             0           +3.0      0            0         51,377     48.4
r3     make signoff, clean checkout   +67.5             0           +0.3      0            0         52,117     48.6
r4     make signoff, clean checkout   +2.5              0           -2.9      0            0         52,460     48.7
r5     make signoff, clean checkout   -7.4              -7.4        +2.6      0            0         52,405     48.7
r9     GDS, ECO and sign-off          +7.1              0           -1.4      0            0         52,553     48.7
r12    make signoff, fresh clone      +4.0              0           +3.7      0            0         52,523     48.7
r13    global placement, failed       not run           not run     not run   not run      not run   not run    not run
r14    global route (5_1_grt)         +1.6 (flow)       0           +15.0     0            not run   not run    not run
r15    detailed placement (3_place)   not run           not run     not run   0 (pl.)      not run   48,883     47.5
r16    detailed placement (3_place)   not run           not run     not run   0 (pl.)      not run   48,858     47.5
r17    make signoff, fresh clone      +12.7             0           +6.2      0            0         52,567     48.8
r18    global placement, failed       not run           not run     not run   not run      not run   not run    not run
=====  =============================  ================  ==========  ========  ===========  ========  =========  =========

2. Run r1: first full-size placement
====================================

Synthesis at FEATURES = 24 gave 50,461 cells (45,058 logic cells, 3,948 flops,
13 clock gates, 7 memories), so FEATURES stays at 24. The outline of 230.445 x
153.630 um follows from 48% utilization of the netlist with scan flops.

Placed clk_core setup WNS at SS is +80.3 ps, TNS 0, hclk +770.9 ps. The
accumulate loop's own worst slack is +294 ps. Global route estimate: 15.1%
usage, no overflow. SLVT share 12.9%. Hold at FF is -9.3 ps on 7 endpoints,
left for repair after the clock tree.

The crossing from the hresetn port into the clk_core reset synchronizer misses
its 909 ps bound by 138 ps, because the port's 1,000 ps hclk input delay is
counted inside the bound. The port is now registered once in hclk ahead of
the synchronizer (commit 659e9e1), and the crossing starts at that register.

The figures are in place_r1_summary.txt and the layout in place_r1.png. The
clock tree, routing and sign-off were not run.

3. Run r2a: first clock tree
============================

The first clock tree was built on the RTL of commit 659e9e1, in which hresetn
is registered in hclk ahead of its synchronizer and the energy register is
reset. The tree uses the M5 wire estimate for clock nets (``set_wire_rc -clock
-layer M5``) and the LVT buffers BUFx4, BUFx8 and BUFx12f. The memories' clock
pins were taken off the macro tree before the tree was built, and the 48
energy registers were moved onto one leaf (BUFx16f). Repair followed the tree,
with the port budgets read again from the built tree.

The repair after the tree ended with these lines::

    [INFO RSZ-0094] Found 1433 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -129.62
    [INFO RSZ-0032] Inserted 1829 hold buffers.

The skew report shows the memory clock arriving well after that of the read
registers::

     589.01 source latency u_set_table.g_macro[2].u_sram.u_ram/clk ^
    -293.54 target latency u_set_table.g_pair_group.pair_read[271]$_DFF_P_/CLK ^

Path reports at SS with placement parasitics show three causes.

The clock gate of the P0 input registers (``u_probe_in.u_p0_gate.u_icg``)
failed its clock gating check at ENA by 103.7 ps. Its enable comes from the
probe_valid port, which has 410 ps of input delay, through an AND4. The gate
sits ahead of the 520 registers it clocks, so its clock arrives at 198.6 ps
against a launch reference of 355.4 ps. Commit ca06412 removes the gate. The
P0 registers now sample the port in every cycle, and only the samples that
P0's valid bit marks go further. The testbench passes all nine runs after the
change.

scan_en reaches the SE pins of the hclk registers at 964.3 ps against a
required time of 866.8 ps (slack -97.5 ps). The flow's own constraints leave
the scan controls free so that shift paths get hold repair, and they therefore
time this path at the functional period. Sign-off never times it, because func
holds scan_en at 0 and shift runs at 10 ns. The flow's constraints now drop
setup checks from scan_en and scan_mode. Hold checks from both are kept.

The memories had been hung on the leaf nets of the nearest ungated registers.
Four of them shared one leaf net along the memory row, which put their clock
at 589 ps against about 294 ps at the read registers. Each memory now gets its
own clock buffer (BUFx12f) beside the nearest free leaf buffer of the ungated
tree. The buffer is fed from the tree level, up to three levels up, that
brings the memory nearest the mean clock arrival of the registers.

The three paths in r2a and in r2b, the next run with the fixes, are compared
below (SS, placement parasitics).

========================================  ======================  ==================
Path                                      r2a                     r2b
========================================  ======================  ==================
P0 clock gate enable, slack ps            -103.7                  no gate
scan_en to hclk SE pins, setup slack ps   -97.5                   not timed
Memory clock arrival, ps                  589.0                   339.1 to 401.1
Register clock arrival, ps                293.5 (read register)   357.0 (mean)
========================================  ======================  ==================

Global route, routing and sign-off were not run on r2a.

4. Run r2b: clock tree on the new RTL
=====================================

Global placement of the new RTL stopped with this error::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The divergence was in the east column region, whose overflow rose from 0.199
to 0.241 while the main overflow was 0.92. With MAX_PLACE_STEP_COEF set to
1.02 (default 1.05) placement completed. The global route estimate after
placement shows 15.06% usage and no overflow.

The memory clocks of r2b arrive at 350.4, 339.1, 352.1, 345.2, 401.1, 371.3
and 366.6 ps at SS with placement parasitics, against a register mean of
357.0 ps. The clock arrival of each register group at SS before repair is
given below.

===========================  ========  =========  =========  =========  =========
Group                        Clock     Registers  Least ps   Mean ps    Most ps
===========================  ========  =========  =========  =========  =========
``u_probe_in.p0_*``          clk_core  520        379.2      392.3      441.4
``u_probe_in.p1_*``          clk_core  512        335.6      342.5      354.9
``u_set_table.*``            clk_core  1083       166.0      355.8      421.7
``u_mac.*``                  clk_core  330        216.0      361.7      385.9
``u_window.*``               clk_core  145        275.0      374.6      391.2
``u_ahb_regs.*``             hclk      467        168.2      174.8      202.8
===========================  ========  =========  =========  =========  =========

Hold repair after the tree failed in detailed placement::

    [INFO RSZ-0046] Found 1507 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5326 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

The worst hold slack before repair was -116.1 ps at
``u_probe_in.p0_count[70]$_DFF_P_/D``. Nine instances were left unplaced,
all of them P1 and P2 count registers next to the probe strip.

The probe inputs have no minimum input delay. The 5% early and late derates on
either side of an insertion delay near 400 ps leave about 40 ps of hold to fix
at every P0 register before any skew, and the P0 registers also arrive 35 ps
after the mean on average. A plain BUFx2 hold buffer gives about 20 ps, so
each register took about five and the probe strip ran out of room. The delay
cells HB1xp67 to HB4xp67 (LVT) are barred by the platform's ``*xp*`` pattern.
They are now freed for the repair after the tree.

Timing after repair, global route and sign-off were not run on r2b.

5. Run r2c: hold repair with delay cells
========================================

Run r2c repeats r2b with the delay cells freed. The repair after the tree
ended with these lines::

    [INFO RSZ-0046] Found 1507 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1975 hold buffers.
    worst slack max 95.68
    worst slack min 10.01
    tns max 0.00

These are the flow's own figures over both corners with placement parasitics.
The hold slack is counted against a margin of 10 ps. The hold repair of r2b
and r2c is compared below.

=================================  ===========  ===========
Item                               r2b          r2c
=================================  ===========  ===========
Hold endpoints found               1507         1507
Hold buffers inserted              5326         1975
Detailed placement                 failed       passed
Setup slack after repair, ps       not run      +95.68
Hold slack after repair, ps        not run      +10.01
=================================  ===========  ===========

The clock check (``checks/clock_tree.tcl``) was run on 4_1_cts with placement
parasitics and the platform's clock wire estimate. Its figures are given
below.

=================================  ===============  ===============
Figure                             SS               FF
=================================  ===============  ===============
clk_core insertion, ps             347.9 to 485.9   223.5 to 344.3
clk_core mean insertion, ps        402.2            270.0
clk_core skew, ps                  137.9            120.8
hclk skew, ps                      58.6             49.9
=================================  ===============  ===============

hclk insertion at SS is 196.3 to 254.9 ps. Memory 4, at 458.8 ps at SS, is the
one memory more than 45 ps off the mean. The 48 energy registers share one
leaf net, and the accumulate loop's worst slack at SS is +239.1 ps.

Global route finished with no overflow at 15.99% usage. The repair after
global route found no setup violations and 114 hold endpoints::

    [INFO RSZ-0032] Inserted 116 hold buffers.

The summary at global route (``scripts/place_summary.tcl``) uses the sign-off
func constraints with propagated clocks and placement parasitics. Its figures
are given below.

=================================  ================  =================
Check                              Worst slack, ps   Failing endpoints
=================================  ================  =================
clk_core setup, SS                 +72.9             0
hclk setup                         +635.9            0
Crossings (max delay)              +433.4            0
Accumulate loop                    +239.1            0
Hold, FF                           -63.9             597
Hold, SS                           -57.9             73
=================================  ================  =================

Nearly all the failing hold endpoints are P0 registers, on paths from the
probe and scan inputs. Note that the summary applies the platform's single
clock wire estimate (51 ohm/um) to placement parasitics. This lengthens the
clock paths to the P0 leaves (one leaf buffer shows 92 ps into 6.5 fF), so its
hold figures are pessimistic against the flow's own view at global route.
Extracted figures follow from the routed run.

At global route r2c has 51,377 cells (45,288 logic cells, 6,084 buffers, 3,949
flops, 12 clock gates, 7 memories). The LVT share is 92.1% and the SLVT share
7.9%, and utilization is 48.4%.

The figures of r2c stop at global route. Detailed routing, DRC, extraction and
sign-off are not covered by this record.

6. Run r2: routing, GDS and the first whole sign-off run
========================================================

Run r2 continues r2c through detailed routing, fill, extraction and GDS, with
the flow of commit d5b5f48 and the RTL of commit ca06412. Detailed routing
took 40 minutes on 8 threads with a peak of 22 GB, and ended with no
violation after 19,889 in its first pass. The layout is in route_r2.png.

The whole run ``signoff run signoff/felis_ppe.toml`` gave these lines.

::

    FAIL  electrical   6 of 13 items passed, 88 s
            fail slew/func/SS: 78 pins over; worst _51863_/A 0.3369 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[4], scan_out[5], scan_out[6], scan_out[7]
    FAIL  slack        36 of 37 items passed, 89 s
            fail pending/*: nothing fails under the pending row felis_ppe:slack: remove the row
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL felis_ppe (not signed off): 26 passed; failed: slack, electrical, record

Every other group passed, in both modes at SS, TT and FF, among them slack,
clocks, drc (no marker beyond the stock classes), lvs, routing, ir, power,
equiv, rtl, gatesim, crossings and mutants. The whole output is in
signoff_r2.txt. Its main figures are given below.

===============================  ==================
Figure                           Run r2
===============================  ==================
Setup slack, func, SS            +85.9 ps
Setup slack, shift, SS           +407.3 ps
Hold slack, FF                   +3.0 ps
Clock skew (sign-off)            79.7 ps
Clock slew                       42.2 ps
Port skew                        41.2 ps
Power (workload, TT)             57.6 mW, 46.2 mW of it in the memories
Static drop                      0.49% (3.4 mV)
Utilization                      48.4%
Wire length                      377,680 um
===============================  ==================

The slack failure is the stale pending row of r1, whose crossing was fixed in
commit 659e9e1. The slew misses sit on high-fanout nets, such as a BUFx10
that drives 100 loads, that the global route estimate had kept under the
320 ps Liberty limit. scan_out[4] to [7] were driven straight from their last
flops, because the stitching replaced a tie cell that no port buffer stood
behind. The worst hold paths are shift paths (``coef_delay`` to
``pair_read``), which extraction left 3 ps above zero after a 10 ps repair
margin.

The fixes of commit 1a374cd follow. Repair keeps a 15% slew and 10%
capacitance margin, stitching puts a BUFx2 ahead of any scan output port
without one, and the hold margin of repair goes to 15 ps.

The project's own checks on this database are in clock_r2.txt. At SS with
extraction the clk_core insertion is 297.0 to 380.3 ps with 83.3 ps of skew,
hclk 145.5 to 170.6 ps with 25.1 ps, every memory is within 45 ps of the
register mean, the 48 energy registers share one leaf, and the loop's worst
slack is +237.5 ps. At FF memory 4 lies 47.1 ps after the mean, against
45 ps, which stays open. The scan shift simulation passed on all 8 chains of
the final netlist, and the SLVT share is 7.9%.

``make review`` reports the output ports and the stages across regions on the
same database, at SS with extraction (review_r2.txt). The trigger port keeps
+199.7 ps, the prediction and energy ports +308.1 and +288.2 ps, and the probe
inputs into P0 +141.8 ps. The MAC array reaches the east column with
+237.0 ps, and the memories reach their read registers with +514.5 ps.

7. Run r3: make signoff from a clean checkout
=============================================

Run r3 is ``make signoff`` in a fresh clone at commit 1a374cd, which carries
the fixes of section 6. It rebuilt every stage to GDS in about 70 minutes,
wrote the hand-off views, ran the whole sign-off run in both modes and then
the project's own checks. Detailed routing ended with no violation. The
sign-off lines and the step summary are in signoff_r3.txt.

::

    FAIL  electrical   7 of 13 items passed, 87 s
            fail slew/func/SS: 77 pins over; worst _55337_/A 0.3478 ns (at most 0.32), _55340_/A1 0.3478 ns (at most 0.32)
    FAIL  clocks       15 of 16 items passed, 280 s
            fail port_skew/func/SS/clk_core: 0.04804 ns (at most 0.04545), u_probe_in.p0_count[50]$_DFF_P_/CLK at 0.3595, mean 0.3115; 21 of 610 port registers over
    SIGNOFF FAIL felis_ppe (not signed off): 25 passed; failed: clocks, electrical; open: record
    failed steps: signoff-run check-reset-x
    signoff: 10 passed, 2 failed

The scan output ports now have their buffers, and every other group passed
in both modes at SS, TT and FF. The run's figures are compared with run r2
below.

===============================  ==========  ==========
Figure                           Run r2      Run r3
===============================  ==========  ==========
Setup slack, func, SS            +85.9 ps    +67.5 ps
Setup slack, shift, SS           +407.3 ps   +431.8 ps
Hold slack, FF                   +3.0 ps     +0.3 ps
Clock skew (sign-off)            79.7 ps     92.0 ps
Port skew, clk_core              41.2 ps     48.0 ps
Power (workload, TT)             57.6 mW     57.9 mW
Static drop                      0.49%       0.45%
Placed cells                     51,377      52,117
Utilization                      48.4%       48.6%
===============================  ==========  ==========

The slew misses sit on one select net of 106 loads, driven by a BUFx10 that
placement inserted. The 15% slew margin of repair did not reach it, because
the repair's estimate kept the net under its limit. The port skew misses are
P0 registers along the west edge, the farthest leaves from the clock pin.
The worst hold path is now a shift path between two P0 registers on
different leaves.

The own checks passed but the four-state reset simulation, whose power-up
case stays open as before. At SS the clk_core insertion was 284.8 to
384.0 ps with 99.3 ps of skew, every memory was within 45 ps of the
register mean at both corners, and the loop's worst slack was +210.1 ps
(clock_r3.txt). The scan shift simulation passed on all 8 chains, and each
planted fault was caught.

The fixes of commit d74abc0 follow. After the tree, the leaf buffers of port
registers that lie more than 20 ps after the mean are fed from the net one
level up while that brings them closer; on the r3 tree this took the latest
P0 register from 63 to 29 ps after the mean (placement estimate). The flow's
own constraints set a fanout limit of 40, so that repair splits wide nets.

8. Run r4: make signoff with the leaf pull and the fanout limit
===============================================================

Run r4 is ``make signoff`` in a fresh clone at commit afc2166. A first
attempt at commit d74abc0 stopped in global placement with GPL-0307, because
the fanout limit in the flow's constraints changed the placer's
timing-driven repair. The limit now applies in the repair after placement
buffering, where it split 335 nets with 496 buffers, and global placement was
the same as in r3. After the tree, the leaf pull moved 7, 7 and 5 P0 leaves
up in its three passes. The lines of the sign-off run follow (signoff_r4.txt).

::

    FAIL  slack        34 of 36 items passed, 94 s
            fail hold/func/FF: -0.00288 ns (at least 0), scan_in[0] to u_probe_in.p0_count[5]$_DFF_P_/SI; 1 of 7966 endpoints miss, by 0.00288 ns in all
    FAIL  clocks       13 of 16 items passed, 301 s
            fail port_skew/func/SS/clk_core: 0.066271 ns (at most 0.04545), u_probe_in.p0_count[5]$_DFF_P_/CLK at 0.3886, mean 0.3223; 49 of 610 port registers over
    SIGNOFF FAIL felis_ppe (not signed off): 25 passed; failed: slack, clocks; open: record
    failed steps: signoff-run check-reset-x
    signoff: 10 passed, 2 failed

The fanout limit cleared the slew misses, and electrical passed. The leaf
pull made the port skew worse instead of better: the latest P0 register
came 66.3 ps after the mean at SS, against 48.0 ps in r3, and 49 port
registers were over the limit. The pull judged each move on placement
estimates, which do not see the longer wire from the higher net to the
leaf once it is routed. The same register also closes the one hold miss, a
shift path from scan_in[0], and setup slack fell to +2.5 ps.

===============================  ==========  ==========
Figure                           Run r3      Run r4
===============================  ==========  ==========
Setup slack, func, SS            +67.5 ps    +2.5 ps
Hold slack, FF                   +0.3 ps     -2.9 ps
Port skew, clk_core, SS          48.0 ps     66.3 ps
Slew over the limit, SS          77 pins     none
Placed cells                     52,117      52,460
Power (workload, TT)             57.9 mW     57.8 mW
Static drop                      0.45%       0.49%
===============================  ==========  ==========

The own clock check passed at both corners (clock_r4.txt), with clk_core
insertion 305.0 to 413.9 ps and 108.9 ps of skew at SS and the loop's worst
slack at +219.2 ps.

The leaf pull is taken out again, and the fanout limit stays. The flow at the
head of the repository is therefore r3's with the fanout limit, and has not
been run as a whole. The P0 port skew needs a fix judged on extracted
clock arrivals, such as the P0 leaves placed at the middle of the probe strip
or a leaf level of their own.

9. Run r5: make signoff of the head flow
========================================

Run r5 is ``make signoff`` in a fresh clone at commit 7a34c15, the flow of r3
with the fanout limit of r4. It rebuilt every stage to GDS in about 75
minutes on 8 threads. The lines of the sign-off run follow (signoff_r5.txt).

::

    OPEN  slack        35 of 36 items passed, 141 s
            fail setup/func/SS: -0.007354 ns (at least 0), u_set_table.select_read[1]$_DFF_P_/QN to u_gather.features[2]$_DFF_P_/D; 1 of 8873 endpoints miss, by 0.007354 ns in all
    OPEN  clocks       15 of 16 items passed, 440 s
            fail port_skew/func/SS/clk_core: 0.046515 ns (at most 0.04545), u_probe_in.p0_count[5]$_DFF_P_/CLK at 0.3694, mean 0.3229; 27 of 610 port registers over
    SIGNOFF OPEN felis_ppe (not signed off): 26 passed; open: slack, clocks, record

Both misses stood under their pending rows, so the verdict was OPEN. Hold,
slew and every other group passed in both modes at SS, TT and FF. The own
checks passed but the four-state reset simulation, whose power-up case stays
open. At SS the clk_core insertion was 305.8 to 396.2 ps with 90.4 ps of
skew, and the loop's worst slack was +225.9 ps.

The clock paths of the tree (4_1_cts, placement parasitics) show the cause of
the P0 port skew. The tree builder hangs the P0 leaf buffers along the west
edge on the nearest tips of its third level, some of them 100 um away across
the memory row, so the P0 registers came 383 to 441 ps against a mean of
364 ps. The same measure at global route gave 58.5 ps after the mean for the
latest P0 register, and extraction 46.5 ps: the estimates before routing
read long clock wires on this floorplan as slower than extraction does.

10. Runs r6 to r8: a clock branch for the port registers
========================================================

These runs restart the flow of r5 at the clock tree, with the databases of r5
up to placement, whose inputs are unchanged. Each was judged at global route,
on ``estimate_parasitics -global_routing`` with the sign-off func
constraints, by the deviation of the registers on port paths from the mean
clock arrival.

In r6, four branch buffers along the probe strip feed the P0 leaf buffers,
and a root buffer beside the driver of the chosen tree net feeds the
branches (``port_branch`` in flow/lib/clock.tcl). Of the nets above a
nearby register's leaf, the root takes the one that brings the P0 registers
nearest the mean. The P0 registers came 8 to 18 ps before the mean at global
route. The latest port registers were then elsewhere: two chain-end
registers in the channels between the memories at +42 ps, and the window
outputs on the east edge at +42 ps, each at the end of a long leaf wire.

In r7, leaf buffers of port registers more than 20 ps after the mean get a
bridge buffer beside the driver of a net higher up, which drives the long
wire to the leaf alone (``bridge_late_leaves``). One leaf was bridged at the
tree. At global route the chain-end register in the memory channel came at
+55 ps, where the placement estimate had had it within 20 ps.

r8 lowered the limit to 10 ps and was stopped during the tree: the bridges of
the leaves behind the accumulate gate were fed from the gate's own output,
and each one slowed the gate's other leaves, up to 87 ps after the mean. A
feed net is now driven by a buffer, so no bridge loads a gate's output.

===========================================  =============  =============
Figure, global route                         r6             r7
===========================================  =============  =============
P0 registers from the mean, ps               -18 to -8      -20 to -10
Latest port register from the mean, ps       +42.3          +55.0
Window outputs (pred_valid) from the mean    +42.1          +36.3
===========================================  =============  =============

11. Run r9: the port branch, bridges and the ECO, routed
========================================================

Run r9 is r8 with the bridge fix, from the clock tree to GDS (the flow of
commit fd38570; the stages before the tree are r5's, whose inputs are
unchanged). At the tree the P0 branch took its root from the net
``clk_core_regs`` and two leaves were bridged. Detailed routing took 58
minutes on 8 threads and ended with no violation.

The ECO stage (flow/felis_ppe/eco.tcl) read the routed database with the
flow's own extraction. Before it, the latest port register was the
chain-end register ``u_set_table.g_macro[3].g_chain.g_p2.p2_set[6]`` at
40.7 ps after the mean, and the ECO swapped its leaf buffer to SLVT, which
brought the latest to 33.4 ps. Setup was +7.12 ps. Hold at FF was -4.37 ps
on ``rst_core_n`` to ``u_ctrl.reset_request``, which that version of the ECO
only reported. The sign-off run gave these lines (signoff_r9.txt).

::

    OPEN  slack        34 of 36 items passed, 144 s
            fail hold/func/FF: -0.001394 ns (at least 0), rst_core_n to u_ctrl.reset_request$_DFF_P_/D; 1 of 7966 endpoints miss, by 0.001394 ns in all
    OPEN  clocks       14 of 16 items passed, 481 s
            fail slew/func/TT: 87.722 ps (at most 60), u_table_load.refused$_DFFE_PP_/CLK; 1 of 3949 pins over
    SIGNOFF OPEN felis_ppe (not signed off): 26 passed; open: slack, clocks, record

Port skew passed at 31.6 ps, against 46.5 ps in r5, and setup at +7.1 ps.
Two new misses remained. The hold miss is the reset input into its register,
whose leaf is 31 ps after the mean at global route. The clock slew miss is
one register that the tree builder left on a third-level trunk net, 60 um
from its driver and 55 um from the nearest leaf buffer; the memory buffer
that the tree hook hung on the same net in r9 added load there.

Two fixes follow. The ECO now mends hold on paths from input ports by
swapping the capturing register's leaf buffer, and the buffers up to three
levels above it, to SLVT, each swap kept only where hold rises and setup,
port skew and the other limits hold (commit d143748); on r9's routed
database four swaps took its hold figure from -4.37 to +4.25 ps. At the tree,
registers left on a trunk net more than 25 um from its driver get a leaf
buffer of their own (``buffer_trunk_sinks``).

===============================  ==========  ==========
Figure                           Run r5      Run r9
===============================  ==========  ==========
Setup slack, func, SS            -7.4 ps     +7.1 ps
Hold slack, FF                   +2.6 ps     -1.4 ps
Port skew, clk_core, SS          46.5 ps     31.6 ps
Clock skew (sign-off)            84.2 ps     82.2 ps
Clock slew, TT                   44.2 ps     87.7 ps
Placed cells                     52,405      52,553
Utilization                      48.7%       48.7%
Power (workload, TT)             57.8 mW     57.9 mW
Static drop                      0.51%       0.49%
===============================  ==========  ==========

12. Runs r10 and r11
====================

Run r10, ``make signoff`` in a fresh clone at commit fd38570, was stopped in
detailed routing once r9 had shown the clock slew miss, which its flow
would have repeated.

Run r11 restarts r9 at the tree with the leaf buffer for registers far out
on trunk nets (commit 4df1dd1), and stops at global route. The tree hook
gave ``u_table_load.refused`` its own BUFx4. With that register off the
third-level net, the chain-end register that r9's ECO had to mend no longer
led the port registers: at global route they lay from 27.1 ps before to
36.5 ps after the mean (``u_ctrl.budget[45]``, a chain end), against 57.4 ps
after it in r9 at the same stage.

13. Run r12: make signoff, every sign-off group passed
======================================================

Run r12 is ``make signoff`` in a fresh clone made at commit f105487. Two
commits reached the clone by ``git pull`` while it ran, and neither touched
an input of a stage that had already run: ef3278c (the pending list) during
placement, and a73c500 (the ECO script) after the first ECO attempt had
stopped. That attempt aborted in OpenSTA (``Path::prevArc`` assertion) when
the hold pass read a path object after a swap had retimed the design; the
fix reads the paths out first. ``make signoff`` was then run again in the
same clone: it kept every database up to detailed routing (taken as
``5_2_route_noeco.odb``), ran the ECO, fill, the final report, the views,
the whole sign-off run and the own checks. The flow took about 85 minutes
to the routed database on 8 threads, 50 of them in detailed routing (peak
23 GB). The database up to the tree was byte-identical to that of run r11.

The ECO found setup at +4.01 ps, the latest port register
(``u_ctrl.budget[45]``) 32.9 ps after the mean, and hold at FF at -3.84 ps on
the reset input. Four swaps to SLVT on the clock path of
``u_ctrl.reset_request`` brought hold to +3.74 ps, with setup unchanged.

::

    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 282 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN felis_ppe (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed in both modes at SS, TT and FF; the run record was open,
as no figures had been recorded. The own checks passed but the four-state
reset simulation, whose power-up case stays open (signoff/pending); every
planted fault was caught. A second whole run, ``signoff run
signoff/felis_ppe.toml --record``, on the same databases with the record row
taken out of the pending list, printed ``SIGNOFF PASS felis_ppe: 28 passed``
and wrote runs/signoff.csv (19 figures, generated by that command). The
lines of both are in signoff_r12.txt, and the layout is in route_r12.png.

===============================  ==========  ==========
Figure                           Run r9      Run r12
===============================  ==========  ==========
Setup slack, func, SS            +7.1 ps     +4.0 ps
Setup slack, shift, SS           +338.6 ps   +340.6 ps
Hold slack, FF                   -1.4 ps     +3.7 ps
Port skew, clk_core, SS          31.6 ps     28.5 ps
Clock skew (sign-off)            82.2 ps     83.2 ps
Clock slew, TT                   87.7 ps     42.8 ps
Placed cells                     52,553      52,523
Utilization                      48.7%       48.7%
Power (workload, TT)             57.9 mW     57.9 mW
Static drop                      0.49%       0.48%
SLVT share                       not run     7.8%
Accumulate loop slack, SS        not run     +236.3 ps
===============================  ==========  ==========

Commit ce9d17a, made after r12, shares two helpers in flow/lib/clock.tcl and
one in the ECO script. The tree stage rerun from r12's placed database gave
a 4_1_cts.odb with the same sha1 (b60a9a8f...) as r12's, and the ECO on r12's
routed database wrote the same report, so r12's figures stand for it.

14. Runs r13 and r14: the reset change to global route
======================================================

Run r13 is ``make grt`` of the reset change (commit 8174cb4 without its last
term, the arm of the start) with the monitor corridor on M3 only, in a build
of its own. It stopped in global placement::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The routability loop had run its nine rounds, each reverting to the snapshot
of iteration 5, as it did in r12, where the weighted congestion stayed at
1.04 against its target in every round and 1.1% of inflation was kept in the
end. In r13 the last run from that snapshot diverged after 5,800 iterations.
The loop gave r12 almost nothing and costs about six minutes, so it is off
(commit 4ed5de2), and global route judges congestion.

Run r14 restarts r13 with the loop off. Global placement took 3.4 minutes
and converged at an overflow of 0.10, with a wirelength 4% below r12's.
Global route had no overflow (M2 26.7%, M3 23.6%). The tree took 25 minutes
against r12's 5, because 40 port-register leaves were more than 10 ps late
at the estimate, against 3 in r12, and ``bridge_late_leaves`` tries three
feeds for each; it bridged 30 of them.

Item 4 of the closure work asks whether the crossbar select paths keep their
margin. They were judged at global route, on the placement estimate at SS
with the flow's constraints, the same way on both databases:

===============================================  ==========  ==========
Worst setup slack, placement estimate, SS         Run r12     Run r14
===============================================  ==========  ==========
``u_gather.features`` (crossbar select)          +29.9 ps    +37.4 ps
``u_pair.products``                              +28.4 ps    +25.2 ps
``u_window``                                     +73.9 ps    +21.3 ps
Whole design                                     +28.4 ps    +21.3 ps
Flow's own figure after repair (both corners)    +0.4 ps     +1.6 ps
===============================================  ==========  ==========

The select paths kept their margin, so the RTL stays as it is on that
count. Their cause is unchanged: each feature's select LSB has 513 loads and
bit 1 130 in the netlist, and the flow's fanout limit of 40 splits them into
chains of BUFx2 with slews up to 230 ps, which take about half the period.
The window paths lost most: ``u_window.open`` drives 66 loads through two
BUFx2 of the same kind. Sign-off reads on extraction, which cost r12's
select paths about 26 ps, so the margin is thin and the closing run
decides.

15. Hold at input ports before routing
======================================

Run r12's only hold miss, ``rst_core_n`` to ``u_ctrl.reset_request`` at
-3.84 ps (FF), was mended by the ECO swapping four clock buffers above the
capturing register to SLVT. That moves the register's setup and port skew,
and the next tree undoes it. The cause is the gap between the placement
estimate, which the flow repairs to a 15 ps margin, and extraction.
scripts/hold_extraction.tcl times every input-port path for hold at FF on a
routed database, once at the placement estimate and once with the
extraction, with sign-off's constraints. The routed databases of r5, r9 and
r12 are the ones still at hand; those of r2 to r4 and r6 to r8 are not. The
worst difference (extracted less estimated) of each group follows, in ps.

============  ======  ========  ========  ========  ========================
Port group    Paths   r5        r9        r12       Worst extracted, r12
============  ======  ========  ========  ========  ========================
rst_core_n    2       -16.6     -14.5     -15.2     -1.8
hresetn       103     -21.3     -15.5     -17.6     +34.9
scan_in       8       -19.7     -19.2     -18.0     +16.7
probe_count   512     -15.9     +18.9     +22.3     +38.4
probe_set     8       -9.0      +27.2     +27.9     +64.5
ahb_hsel      6       +2.7      +9.3      +7.3      +31.2
ahb_haddr     4       -42.6     -44.3     -45.5     +52.1
ahb_hwdata    208     -35.1     -33.2     -33.9     +36.0
ahb_hwrite    1       -25.2     -32.3     -38.7     +59.7
ahb_hsize     1       -23.6     -20.8     -23.3     +59.5
============  ======  ========  ========  ========  ========================

The probe ports read higher extracted since r9, when the P0 registers got
their own clock branch; r5 predates it. The flow's own constraints now lower
each group's minimum input delay so that repair adds data-path delay on
these paths before routing: by the group's worst drop plus 5 ps, less the 15
ps of the repair margin, plus another 5 ps because the global-route
estimate, which the last repair reads, gave ``rst_core_n`` to
``u_ctrl.stage_valid[0]`` 3.4 ps more than the placement estimate in r14.
The margins are 12 ps for ``rst_core_n``, 17 ps for ``hresetn``, 15 ps for
the scan inputs and 41 ps for the AHB inputs other than ``ahb_hsel``; the
probe ports and ``ahb_hsel`` get none (commit 703f964). Sign-off's modes do
not see them, and the ECO sets them to 0. In r14, which had the first
margins of 7, 12, 10 and 36 ps, the flow's repair left every input-port
path at 15 ps or more in its own view, and the worst at the placement
estimate was ``rst_core_n`` to ``u_ctrl.stage_valid[0]`` at +18.7 ps. The
ECO's clock swap stays as a last resort, and the closing run's record says
which mechanism mended each input-port hold path.

16. Runs r15 and r16: the corridor on M2 and M3 to placement
============================================================

Runs r15 and r16 build the reset change with its last term and the corridor
of commit 7569a1e through detailed placement (``make place``), with the
placement-stage global route for congestion, which had no overflow (M2
25.9%, M3 23.3%). In r15 the rows were cut at the corridor snapped to the
site grid, and the floorplan check failed::

    FAIL corridor_wires: 272 shapes: 136 special wire on M2 (VDD, VSS); 136 special via via1_2_43416_18_1_1206_36_36 on M2 (VDD, VSS)

The rails east of the corridor began at 185.004 um, inside the band of one
minimum spacing that the abstract opens beside the corridor (to 185.013 um).
The rows are now cut one spacing wider and snapped outward, to 185.058 um.
In r16 every floorplan target passed, all 24 floorplan faults and the SLVT
fault failed their targets, ci-checks and ``signoff run --early`` passed on
its databases, and the abstract written from its placed database passed
``check-abstract``, whose eight faults failed their checks. The north AHB
pins stand from 179.152 um to 186.444 um around the corridor (180.675 to
184.995 um).

17. Run r17: make signoff of the closure changes
================================================

Run r17 is ``make signoff`` in a fresh clone of commit a9f8ac3, with no
commit pulled in while it ran: the reset change, the port hold margins, the
corridor on M2 and M3, the placer without its routability loop, and the
hand-off checks. It took 74 minutes to the routed database on 8 threads (51
in detailed routing, 22.9 GB at the peak), and 97 minutes to the end of the
sign-off run. The sign-off run's lines are in signoff_r17.txt::

    PASS  slack        36 of 36 items passed, 131 s
    PASS  clocks       16 of 16 items passed, 488 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS felis_ppe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every group passed in both modes, the outline goal included (35,403 um2).
One own check failed, the clock check at FF::

    FAIL memory_clocks: 7 memories, 2 more than 45 ps off the register mean u_set_table.g_macro[3].u_sram.u_ram at 247.845657, u_set_table.g_macro[4].u_sram.u_ram at 248.175339

Memories 3 and 4 stand in the middle of the memory row, and the tree hook
found no free leaf buffer nearer than 100 and 111 um to their clock pins, so
each memory's own buffer drives a long wire from beside that leaf. At SS
they lay within the window. At FF the mean was 202.4 ps, and they came 45.4
and 45.8 ps after it.

The ECO found setup at -6.64 ps on the crossbar select paths
(``u_set_table.select_read[14]`` to ``u_gather.features[11]``), the
loss that run r14's record warned of, and swapped two of their BUFx2 fanout
buffers to SLVT, which gave +12.67 ps. It found hold at +1.59 ps on
``probe_count[1]`` to ``u_probe_in.p0_count[1]``, and swapped four leaf
buffers and two branch buffers of the probe registers' clock to SLVT, which
gave +5.49 ps. The input-port hold paths of the reset, fabric, scan and AHB
groups, which carry the new margins, needed nothing: at global route the
worst of them stood above 30 ps at the placement estimate. The probe ports
carry no margin, and this was the case that the margin rule did not cover.
scripts/hold_extraction.tcl on r17's database before the ECO gives the
probe ports a drop of up to 24.0 ps, where r9 and r12 read them at least
18.9 and 22.3 ps higher extracted. The probe branch therefore does not keep
the probe paths above their estimate in every tree, and by the same rule
they need a margin of 19 ps.

The mutant run inside r17's sign-off run caught 29 of 30 mutants over all
modules and 19 of 20 in control logic, and left two survivors, both
equivalent. The same two survived the mutant runs of the select-copy RTL.

- Survivor 22, ``u_window.energy[44]`` stuck at 0 (rtl/ppe_window.sv, line
  75): the largest energy of a window is 65,536 samples of 100,299,787 at
  most, 6.57e12, below 2^43, so bits 43 to 47 are 0 in every reachable
  state. The proof from zeros cannot show it without the window count as an
  invariant.
- Survivor 97, ``u_fabric_reset_sync.first_stage`` stuck at 1, so that
  ``fabric_reset_core`` never asserts (rtl/ppe_reset_sync.sv, line 26):
  ``hresetn`` already clears ``trig_clear_req`` and the commit request in
  hclk, and these reach ``trig_clear_ack`` and the compute side's
  acknowledge through two-flop synchronizers in the same clk_core cycle as
  the reset level would. The one other difference, ``armed`` held at 0, ends
  before a new request can cross. A lock-step Verilator run of the RTL
  against this mutant over 8 million clk_core cycles (about 19,000
  ``hresetn`` pulses and 48,000 commits and trigger clears) showed no
  difference at any port, while the opposite fault showed one within 400
  ns.

Of the first mutant run's three survivors, the energy bit is survivor 22
above and the reset synchronizer's first stage is survivor 97. The third,
``core_reset`` taken out of the accept term (rtl/ppe_ctrl.sv), was not drawn
again, so it was planted by hand in a copy of the RTL, and the whole bench
passed on it (16 of 16 runs). It is equivalent: the term matters only in
the cycle in which ``core_reset`` is 1, and the valid pipeline is cleared at
the edge that ends that cycle, with the reset first, so a sample admitted
then never reaches ``stage_valid`` and no output changes.

=============================================  ==========  ==========
Figure                                         Run r12     Run r17
=============================================  ==========  ==========
Setup slack, func, SS                          +4.0 ps     +12.7 ps
Setup slack, shift, SS                         +340.6 ps   +354.1 ps
Hold slack, FF                                 +3.7 ps     +6.2 ps
Port skew, clk_core, SS                        28.5 ps     32.4 ps
Clock skew (sign-off)                          83.2 ps     90.8 ps
Clock slew, TT                                 42.8 ps     43.7 ps
Placed cells                                   52,523      52,567
Utilization                                    48.7%       48.8%
Power (workload, TT)                           57.9 mW     58.2 mW
Static drop                                    0.48%       0.42%
Accumulate loop slack, SS                      +236.3 ps   +213.4 ps
Memory clocks off the mean, FF (own, 45 ps)    within      45.8 ps
Input-port hold mended by the ECO              1 path      probe ports
=============================================  ==========  ==========

18. Run r18: global placement diverged
======================================

Run r18 is ``make signoff`` in a fresh clone of commit 20553eb, which adds
the copies of the low select bits to r17's design. A build of the same
change to global route (the build that commit's message names) had put the
select paths at +64.2 ps on the placement estimate, against +16.3 ps in
r17. r18 stopped in global placement at iteration 500::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    Divergence occured in 1 regions.
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The netlist differed from that build only in how the selector is written
(one-bit channel vectors, which Icarus needs). Five retries of r18's
placement on 4 threads followed:

=========================================  ============  ==============
Setting                                    Iterations    Result
=========================================  ============  ==============
MAX_PLACE_STEP_COEF 1.01                   1,000         GPL-0307
MAX_PLACE_STEP_COEF 1.00                   1,000         GPL-0307
-disable_revert_if_diverge                 500           GPL-0307
GPL_KEEP_OVERFLOW 0                        1,060         converged
GPL_TIMING_DRIVEN 0                        1,063         converged
=========================================  ============  ==============

The step limits gave the same iterations to the digit, so the step was not
the cause. The timing-driven mode had now diverged in five of eleven
placements since the reset change, always with one region's overflow low
from the start, and the retry without it converged, so the flow places
without it (commit 021e12f). Repair after placement and after the tree
still takes the timing.

