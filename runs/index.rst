=====================
FELIS-PPE Run Records
=====================

1. Runs
=======

The table lists each run that decided something. Slack is at SS with 5% OCV and the locked uncertainties, clocks ideal before the tree.

=====  =============================  ================  ==========  =====  ===========  ========  =========  =========
Run    Stage reached                  clk_core WNS ps   TNS ps      Hold   Overflow     DRC       Cells      Util. %
=====  =============================  ================  ==========  =====  ===========  ========  =========  =========
r1     detailed placement (3_place)   +80.3             0           -9.3   0            not run   48,356     47.4
=====  =============================  ================  ==========  =====  ===========  ========  =========  =========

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
counted inside the bound. This is open (signoff/pending).

The figures are in place_r1_summary.txt and the layout in place_r1.png. The
clock tree, routing and sign-off were not run.
