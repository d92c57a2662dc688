rx_port clock tree and global routing
=====================================

Run 8 built the clock trees of ``rx_port`` from its placed database (run 3).
The 34 capture flops hang on a spine placed by script just east of the fixed
capture column: a BUFx4 root and three BUFx2 delay stages at the row of the
``rx_clk`` pin, and two BUFx4 taps, each driving the 17 flops of its half.
The tree tool builds the rest of ``rx_clk``, ``core_clk`` and the 128 clock
gate outputs, with the clock wires estimated on M5. The tree tool takes the
spine's first stage as a sink, so the spine starts at the end of the tree's
first branch rather than at the pin.

The four ``HB1xp67`` cells of each delay line gave about 113 ps at SS, which
is too little for this insertion. Each line was widened to the footprint of
four ``HB2xp67`` cells and sized by swapping masters in place, aiming at
-20 ps.

========  ======  =========  =========  =====  ================
Clock     Corner  Mean ps    Range ps   Skew   Budget
========  ======  =========  =========  =====  ================
core_clk  SS      215.9      198-226    27.2   250 insertion
core_clk  FF      121.9      114-128    14.3
rx_clk    SS      218.6      207-242    34.3   250 (limit 350)
rx_clk    FF      124.6      117-135    17.8
========  ======  =========  =========  =====  ================

The lane figure (pin-to-D minus pin-to-CK, placement parasitics, flow timing)
lies between -26.0 and -12.7 ps at SS (spread 13.4 ps) and between -33.0 and
-28.1 ps at FF (spread 4.9 ps), inside the specification's +/-50 ps and 40 ps.
The worst lane setup slack with OCV is 93.0 ps and the worst hold slack
31.8 ps, both at SS.

Hold repair needed 2,827 buffers for 2,784 endpoints, and stopped at the
tool's default cap on its first attempt:

.. code-block:: text

   [ERROR RSZ-0060] Max buffer count reached.

Most of those endpoints are scan paths between neighbouring flops under
different clock gates, whose gated branches are built as separate trees. The
first global route then stalled on ``scan_en``:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 5757 terminals.

Because repair skips nets under case analysis, ``scan_en`` had a single
driver for all scan flops. The clock stage now lifts the case analysis for one
``repair_design`` call, which inserted 252 buffers.

================  ==========  ======  =======  ======  ========
Stage             WNS SS ps   TNS ps  Hold ps  Cells   Area um2
================  ==========  ======  =======  ======  ========
placement, run 3  -29.9       -913    -9.1     11,451  2,755
tree, unrepaired  +81.1       0       -33.3    12,675  2,979
tree, repaired    +92.8       0       +2.5     15,754  3,266
================  ==========  ======  =======  ======  ========

Run 9, global routing at a layer adjustment of 0.15, ran over 100 extra
iterations (GRT-0101, GRT-0102) without clearing overflow, dropped the clock
non-default rules (GRT-0273) and was stopped after 29 minutes. No overflow
figure exists. After the tree the block holds 3,266 um2 of cells on a
4,790 um2 core, about 68%, most of it scan flops with five signal pins each
and the hold buffers. The next run should first remove the hold buffers by
balancing the gated branches and stitching chains within a branch, and judge
the route at global routing with its overflow by layer printed. Detailed
routing, filler and GDS were not reached, and sign-off was not run on these
databases.
