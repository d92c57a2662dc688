rx_port scan restitch, region and routing
=========================================

Runs 10 to 12 took ``rx_port`` from a new floorplan to a routed database
(commit 5b07987 and the routing changes after it, THREADS=6).

Hold buffers
------------

Run 8 needed 2,827 hold buffers. A probe of its tree database (before hold
repair, FF, placement parasitics) split the scan links by whether both flops
hang on one clock-tree leaf:

===================  =====  ==========================
Scan links           Count  Hold slack below +5 ps
===================  =====  ==========================
on one leaf          668    none (all +10 ps or more)
between leaves       4,960  2,764
===================  =====  ==========================

The chains had been stitched in bands across the core at global placement,
before any leaf existed. The clock stage now stitches them again leaf by
leaf right after ``clock_tree_synthesis`` (flops of one leaf in a row, the
leaves in placement order, falling-edge flops first, no chain ending on a
synchronizer's first stage). Hold repair then inserted 146 buffers
(RSZ-0032), and the block fell from 15,754 to 13,100 cells.

Global routing
--------------

Run 10 routed that tree database globally and stopped at once:

.. code-block:: text

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (42, 66) usage=2606 limit=2600

Gcell column 42 lies at x = 22.7 um, on the east edge of the ``rx_clk``
region, which held the FIFO storage while its read multiplexer stayed with
the ``core_clk`` logic outside. All 1,312 storage outputs crossed that edge.
The region now takes the multiplexer too (940 cells, found as the logic
between the storage flops and the next flops) and is sized to its cells'
share of the area (25.97 um of 85.32 um) in place of a fixed third, so that
both domains are placed at one density. Only the multiplexer's 41 outputs and
32 selects cross the edge.

Run 11 then routed globally without overflow, but the ``rx_clk`` insertion
rose from 235 ps to 321 ps at SS (skew 86 ps) and hold fell to -34.7 ps. The
legalizer had pushed the storage's clock buffers out of the region, which it
treats as a fence, away from their flops:

.. code-block:: text

   56.00  194.51 ^ clkbuf_2_0__f_u_fifo_storage.g_entry[20].entry_clk/Y (BUFx12_ASAP7_75t_L)

Each legalization now first lets the cells that lie inside a region join its
group, and global routing is followed by setup and hold repair with
incremental routing.

Run 12
------

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              118929         46049           38.72%             0 /  0 /  0
   M3              191256         76056           39.77%             0 /  0 /  0
   M4              148355         42186           28.44%             0 /  0 /  0
   M5              143016         12738            8.91%             0 /  0 /  0

==================  =========  ======  =======  ======  ========
Stage               WNS SS ps  TNS ps  Hold ps  Cells   Area um2
==================  =========  ======  =======  ======  ========
placement           -29.9      -913    -9.5     11,483  2,757
tree, repaired      +90.8      0       +3.3     13,066  3,072
global route        +86.2      0       +1.6     13,066  3,072
global route, fix   +86.2      0       +5.1     13,095  3,074
==================  =========  ======  =======  ======  ========

========  ======  =========  =========  =====
Clock     Corner  Mean ps    Range ps   Skew
========  ======  =========  =========  =====
core_clk  SS      221.3      205-230    25.5
core_clk  FF      124.7      118-131    12.7
rx_clk    SS      210.5      198-227    28.3
rx_clk    FF      120.3      112-129    16.7
========  ======  =========  =========  =====

The lane figure at global route lies between -22.5 and -11.2 ps at SS (spread
11.4 ps) and between -27.2 and -20.0 ps at FF (spread 7.3 ps). These are
flow figures with global-route parasitics. The routed figures come
from the lane report on the extracted netlist.

The detailed routing of run 12 (64 iterations allowed) took 28 minutes for its
first iteration and 37 for each of the next two, leaving 11,398, 2,383 and
2,132 markers, and was stopped in its fourth. For the first full pass the
partition's routing stops after its second iteration (the router counts from
0) and keeps its markers for sign-off to show.

Run 15
------

Run 15 repeated run 12 with detailed routing capped (commit e299b44, with
the earlier stages kept by ``make -o``). The final stage first stopped on
``[ERROR DPL-0050] No fillers found for LVTN``, because only RVT fillers were
listed, and was run again with fillers and decaps of all three flavours.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2383.
   STAGE rx_port final wns_ps 69.6 tns_ps 0.0 hold_wns_ps -22.6 cells 27447 area_um2 4770.3 slvt_pct 0.6

=======================  =====
Router marker            Count
=======================  =====
Lef58EolKeepOut          925
Metal Spacing            501
Short                    321
Recheck                  292
Lef58SpacingEndOfLine    216
Lef58CutSpacingTable     121
Cut Short                7
=======================  =====

The cell count and area of the final stage include fillers and decaps. On
extracted parasitics the clocks come out faster than the global-route
estimate:

========  ======  =========  =========  =====
Clock     Corner  Mean ps    Range ps   Skew
========  ======  =========  =========  =====
core_clk  SS      161.6      152-163    11.1
core_clk  FF      92.4       90-93      3.3
rx_clk    SS      161.1      158-187    29.2
rx_clk    FF      92.4       90-102     12.1
========  ======  =========  =========  =====

The lane figure (flow timing on the extracted parasitics) lies between +4.0
and +7.5 ps at SS (spread 3.4 ps) and between -12.9 and -7.7 ps at FF (spread
5.1 ps). The delay lines were sized at the tree against the estimated spine,
which the extraction made faster than the rest of ``rx_clk``. The lanes
therefore moved about 25 ps from the aimed -20 ps while staying inside the
+/-50 ps.

The worst hold paths at FF are from ports (``scan_in[1]`` to the first rx
chain flop, -16.5 ps; ``rx_rst_n`` to its synchronizer, -8.7 ps) and two
queue paths (-2.2 and -0.9 ps). They and the router markers are left for
an ECO on the routed database. No ECO was run.

.. image:: rx_port_final.png
   :width: 600

The final stage's timing in run 15 had no wire parasitics, because
``extract_parasitics`` writes to the database alone and timing reads nothing
until the SPEF is read back (found at the top, run 21). Read back from run
15's SPEF, the partition has +86.5 ps of setup at SS and +2.1 ps of hold,
and its clocks are close to the sign-off figures:

========  ======  =========  =============  =====
Clock     Corner  Mean ps    Range ps       Skew
========  ======  =========  =============  =====
core_clk  SS      207.3      191.3-215.8    24.6
core_clk  FF      113.8      108.0-118.6    10.6
rx_clk    SS      199.1      186.2-212.7    26.5
rx_clk    FF      110.8      103.4-117.5    14.1
========  ======  =========  =============  =====

The +69.6 ps, -22.6 ps, the clock table above and the lane figures of the
final stage are therefore figures without wires. The hold paths named above
were read from the same report and are not misses on the extracted layout.
The timing views are not affected, because they were written with the SPEF.

Run 19: ECO trial on the routed database
----------------------------------------

The sign-off slew check of run 15 found 21 to 29 pins above 320 ps, the worst
on a ``BUFx10`` (``place486``) that drives 59 ``NOR2x1`` inputs. Because the
check of the flow on its extraction found none above the library limit, the
trial repaired the routed database with a 25% slew margin on placement estimates,
legalized the new cells and started detailed routing again (3 threads).

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO DRT-0184] Done with 72839 vertical wires in 4 frboxes and 59882 horizontal wires in 3 frboxes.

The router assigned tracks to all wires again, which means that it was
routing the whole partition from its guides rather than the changed nets
alone. That costs the
full routing time (28 minutes and more per iteration at six threads, run 12),
and the trial was stopped before its first iteration ended. The slew misses
and the router's markers therefore stay open. The fix that follows from it
is a stronger slew margin in the repair after global routing, before
detailed routing starts, in the next full pass of the partition.

Run 20: full sign-off of run 15
-------------------------------

Run 20 is a whole ``signoff run signoff/rx_port.toml --record`` on the
layout of run 15, after three changes that touch no layout:

- The testbench holds the design assertions off until all reset pins have
  been released once, and judges the decoder links from the first release of the
  core reset. Gate-level runs start from random state (three seeds and all
  ones), and the reset synchronizers need three edges to clear it. Before the
  change every gate-level run stopped at 1 ns on an assertion in
  ``link_output``, and the RTL failed the same way when started from random
  state. The netlist was therefore not at fault.
- The scan multiplexers and chain outputs are declared as inserted at layout,
  held with ``scan_en`` at 0.
- The crossings have entries: the Gray-coded FIFO pointers, the clear
  handshake and the event toggles into three-stage synchronizers, the two
  reset pins, and the FIFO words as data qualified by the synchronized write
  pointer.

========================  ======================  ==========================
Check                     Run 15's sign-off       Run 20
========================  ======================  ==========================
gatesim                   0 of 24 runs            24 of 24 runs
equiv, rtl                5,628 registers differ  pass (scan_en held at 0)
crossings                 1,333 without entry     pass, 1,333 crossings
mutants                   96.7%, 90%              93.3%, 90%
routing                   1,826 markers           1,826 markers
drc                       138 markers, 7 rules    138 markers, 7 rules
lvs                       107 shorts              107 shorts
electrical                21 to 29 slew misses    21 to 29 slew misses
========================  ======================  ==========================

Everything else passes as in run 15: setup +86.5 ps at SS and hold +3.5 ps
at FF in both modes, power 2.92 mW, IR drop 0.19%, coverage 100% of lines
and 98.9% of branches. The run wrote the block's figures to
``runs/signoff.csv``. The surviving mutants are 6 and 19 of all (the clear
handshake's count and the reset synchronizer's test-mode bypass) and 96 of
control (``core_run``).
