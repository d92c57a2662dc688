Routing closure, runs 26 to 31
==============================

Runs 26 to 31 address the router's markers at their cause and bring in the
fixes of the setup, hold, port-buffer, clock-skew and IR misses of runs 20 and
24. Runs 26 and 31 are full flow runs of ``rx_port`` in ``build/`` (THREADS=8,
commits 56c5fc8 and 9d17818). Runs 27, 28 and 30 are trials in scratch
folders, kept out of the run table's figures of record. Run 27 (commit
56c5fc8, THREADS=5) and run 30 (commit 7331cef, THREADS=7) read the partition
views of run 15 and keep earlier stages by ``make -o``. Run 28 (THREADS=6)
differs from run 26 in its cell padding alone. Run 29 is a sign-off run of power and IR
drop on the run 18 layout.

Cause of the markers
--------------------

Both levels had been placed well above their cells' density. The partition's
cells fill 57.5% of its core before the tree, and a target density of 0.72
packed them into the middle of the core and left empty bands along its north
and south edges. The cells of the top fill about a fifth of the area left
free by the macros, and a target of 0.62 packed the read logic into a blob in
the middle of the read region. All markers of run 18 lay in that blob:

.. code-block:: text

   markers per 20 um bin, run 18, x from 120 to 200 um
   y 140 to 160:   174  1114   377   234
   y 160 to 180:   262   964   394    49

Most markers were end-of-line keep-out on M2 at the access to cell pins
(``Lef58EolKeepOut`` on M2: 618 of 1,875 in the partition, 3,138 of 9,642 at
the top). Because the global router counts no pin access, a flat 15%
adjustment promised the detailed router more M2 and M3 than it found, while
M5 of the partition stayed 9% used.

Fixes
-----

- Placement density just above the share of the cells, 0.65 in the
  partition and 0.40 at the top, with routability-driven global placement.
- One free site to the right of each movable cell. Fixed cells (the lanes'
  delay lines, the clock spines) are legalized unpadded, since they abut by
  design.
- Global-route adjustments of 0.5 on M2, 0.35 on M3 and 0.15 above.
- Repair with 15% of slew and capacitance margin, and a fanout limit of 24,
  at placement, after the tree and after global routing.

In run 26 the global routing of the partition moved demand up (M2 54.4%, M3 51.2%,
M4 38.5%, M5 13.6% of the adjusted capacity, no overflow). At the top, run 27
spread the read logic to about 35% in each 10 um bin of the read region.

Detailed routing
----------------

==========================  =======================  =======================
Router iteration            Run 15 (6 threads)       Run 26 (8 threads)
==========================  =======================  =======================
0                           11,398 (37.9 min)        8,672 (22.9 min)
1                           2,383 (59.3 min)         1,746 (36.5 min)
2                           capped                   1,343 (29.6 min)
3                                                    133 (18.1 min)
4                                                    43 (8.2 min)
5, guide tiles                                       6 (5.9 min)
6, guide tiles                                       6 (2.6 min)
7, stubborn tiles                                    1 (38.3 min)
8 to 11                                              1, stopped
==========================  =======================  =======================

Run 26 converged to a single marker (M4 metal spacing) after 162 minutes,
and then held it through four more iterations, the stubborn-tile ones taking
20 to 30 minutes each. It was stopped with no routed database written. The
router now stops after its seventh iteration (index 6), and a scripted ECO
stage (``flow/lib/route_eco.tcl``) destroys the wires of the nets at the
remaining markers and routes them again, up to three rounds. Run 31 repeats
run 26's routing with that bound and is the first to reach the ECO stage. Its
result is not yet recorded.

Run 28 padded each cell by one site on both sides. Its first iteration left
8,387 markers (27.4 min at 6 threads) against 8,672 in run 26. Padding on the
left too gains little, and the run was stopped.

At the top, the first iteration of run 27 left 17,085 markers in 56.6 minutes at 5
threads, against 34,619 in run 18. Run 27 was stopped in its second
iteration, to give its threads to the partition.

Timing and clocks in run 26
---------------------------

=========  =========  ======  =======  ======  ========
Stage      WNS SS ps  TNS ps  Hold ps  Cells   Area um2
=========  =========  ======  =======  ======  ========
place      -29.9      -913.3  -58.3    11,721  2,769.1
cts        +90.4      0       +4.7     13,561  3,084.4
grepair    +85.3      0       +5.1     13,594  3,086.8
=========  =========  ======  =======  ======  ========

The hold figure at placement includes the new budget of the scan inputs,
which lets a scan bit arrive 50 ps before the mean clock arrival. The hold
repair of the partition now delays its scan inputs. After the tree, ``core_clk`` has
insertion 199.5 to 224.7 ps at SS (skew 25.3 ps) and ``rx_clk`` 191.2 to
212.1 ps (skew 20.9 ps), and the lanes lie from -20.9 to -14.5 ps at SS
(spread 6.4 ps).

Top clock tree
--------------

Balanced clock levels (``-balance_levels``) gave all sinks of the top tree
the same number of buffers. After the tree in run 27, the top flops spread
over 30.7 ps at SS (88.2 ps in run 18), and the hierarchy's ``core_clk``
insertion lay between 493.6 and 552.5 ps (skew 58.9 ps, 88.2 ps in run 18),
within the 600 ps limit, with the SRAMs latest. After global routing and its
repair the top flops spread over 61.4 ps at SS. Setup at global route after
repair was +0.2 ps and hold +0.7 ps (run 27, old RTL and views).

IR drop at the specified feed points
------------------------------------

Sign-off had fed the grid of the top at each M7 strap. Run 29 took the supplies
at the 133 points of each net where the assumed chip grid crosses the M7
straps, as the specification places them (every 40 um in y from 20 um above
the south core edge):

.. code-block:: text

   fail drop/VDD: 4.1309 % (at most 2), 28.9 mV at u_difference.g_reference[1].u_reference.u_sram
   fail drop/VSS: 3.9769 % (at most 2), 27.8 mV at u_difference.g_reference[1].u_reference.u_sram

The drop is local. It is about 7 mV over the logic, 10 to 14 mV at the bank
SRAMs and 23 to 29 mV at the time-difference SRAMs, whose M4 supply bars meet
one M5 strap each. Each SRAM now has a separate grid of M5 straps every
1.08 um. No layout with them has been analysed yet.

Run 30 takes the top through the flow with the new completion clock gates
(one for each slot and bank, 96 in all) and all fixes above, on the partition
views of run 15. After the tree the ``core_clk`` insertion through the hierarchy lies
between 491.1 and 555.8 ps at SS (skew 64.8 ps) and between 307.7 and
362.7 ps at FF (skew 55.0 ps), setup is +5.2 ps and hold +2.2 ps. After
global routing and its repair, setup is -4.3 ps (TNS -8.4 ps) and hold
+1.4 ps, within the route floor of -20 ps, and the top flops spread over
62.4 ps at SS. Its first router iteration left 16,659 markers in 49.9
minutes at 7 threads, 6,282 of them end-of-line keep-out on M2, although the
logic now stands at about 35% density. Those markers come from the access to
cell pins on M2 rather than from crowding, and run 26 shows the router
clearing such markers over its later iterations. Run 30 was still routing at
the last reading.

Run 31 repeats the routing of the partition from run 26 with the router
stopped after its seventh iteration. Its first iteration left 8,672 markers,
as in run 26, which shows that the routing repeats at 8 threads. Its second
iteration left 1,746 markers, again as in run 26. The run ended with the
session during the third iteration, 71 minutes into detailed routing. It
wrote no routed database, and the ECO stage did not run.

Not run
-------

Because no layout of these runs has reached the fill stage, no sign-off of
timing, electrical rules, DRC or LVS was run on them, and neither were the
lane report, the timing model check, flat timing and the clock-hierarchy
check.
The per-iteration marker maps were not written.
