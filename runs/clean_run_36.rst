Clean run 36 and the first sign-off of the top
==============================================

Run 36 is ``make -j2 signoff THREADS=14`` in a fresh clone with an empty
build folder, on a new host, started at commit 4e196c5 at 00:31. It was
restarted at stage boundaries with the commits below. Each restart kept the
stages whose input content had not changed, as the stamps decide, and redid
the rest. The partition stages give the same results as run 32 at 14
threads, and the partition therefore signed off again in the same run.

========  ==================================================================
Commit    Change, and where make went on
========  ==================================================================
531f048   Sign-off in two parts, so that the partition sign-off runs beside
          the top flow under ``make -j2`` (from the partition placement).
5ae8c4d   ``SIGNOFF_RECORD``, with which the first sign-off of the top runs
          with ``--record``.
1205f5c   Timing ECO stage at the top, with the ECO routing procedures shared
          (from the partition routing ECO).
69c0861   Timing ECO repairs and routes the whole top again (from the timing
          ECO of the top, after its first form crashed the router).
18b3649   Routing settings of the top back to their content at 1205f5c, so
          that the detailed routing of the top was kept (see below).
9dfebea   Timing ECO drops the wires of the nets on changed cells.
42f1ba8   Timing ECO drops all routed wires and routes the top from
          scratch.
67d36a8   Timing ECO renames the cells that share a name with a net before
          extraction (from the timing ECO of the top, which then finished).
4a161b7   Fill renames the lane buffers. Pulled while the timing ECO ran, it
          was used by the fill of the top. The partition fill had run on the
          previous fill script. Because the partition has no cell that the
          new rule renames, a make at 4a161b7 would redo its fill to the same
          database. That was not run.
7d1d160   Pending rows for the top, pulled before its sign-off started.
========  ==================================================================

Commit 1205f5c had added the margin of the timing ECO to the routing
settings of the top, which its detailed routing read, before the top reached
routing. 69c0861 then changed those settings, and make began to route the
top again although 7_route.odb had been built from them. Make was stopped
during global routing, the settings went back to their content at 1205f5c
(18b3649), the stamp was rewritten with the hashes of that content, and
7_route.odb was touched so that make kept it. Because its input content is
the content that built it, a clean build at 4a161b7 routes the top the same
way at 14 threads. The stages of run 36 cover about 4 hours 42 minutes, from
00:31 to 05:13, with five attempts at the timing ECO of the top.

Partition
---------

The partition stages gave the figures of run 32: 11,870 cells at synthesis,
setup +90.4 ps and hold +4.7 ps after the tree, +85.3 ps and +5.0 ps after
global routing and its repair, and 13,585 cells routed. The detailed router
ran much faster on this host than in run 32:

.. code-block:: text

   iteration   0      1      2      3     4     5     6
   markers     8,410  1,610  1,290  82    10    5     5
   minutes     4.5    6.6    6.0    4.7   8.0   2.4   1.7

The routing ECO rerouted the three nets at the last five markers while it
held 13,200 nets, and left no marker. After fill and extraction setup was
+88.6 ps and hold +1.1 ps, as in run 32. The partition part of
``scripts/signoff.sh`` then ran beside the top flow:

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   == rx_port scan shift: pass
   == partition timing models against the routed partition: pass

The ``record`` check passed, because all figures lie within 2% of those of
sign-off run 34 in ``runs/signoff.csv``. The partition part ran again at each
restart of make, with the same verdicts.

Top through detailed routing
----------------------------

The stages of the top up to global routing gave the figures of run 32:
38,105 cells at synthesis, setup +5.1 ps and hold +4.9 ps after the tree, the
top flops at 467.2 to 557.4 ps of core_clk insertion at SS (90.2 ps), and setup
+3.3 ps and hold +2.0 ps after global routing and its repair, with 45,566
cells. The detailed router took about 36 minutes:

.. code-block:: text

   iteration   0       1      2      3    4    5    6
   markers     17,055  2,782  2,019  67   22   21   21
   minutes     8.3     10.9   6.7

The routing ECO rerouted the 12 nets at the last 21 markers while it held
45,752 nets, and left no marker.

Extracted timing of the routed top
----------------------------------

The top had not been extracted after detailed routing with the current
scripts before. Extraction found setup at -74.4 ps (TNS -6,604 ps) and hold at
-16.2 ps, where the estimate of the global router had +3.3 ps and +2.0 ps.
The top flops now spread from 470.6 to 587.4 ps of core_clk insertion at
SS (116.8 ps) and 299.9 to 377.9 ps at FF (78.0 ps). The worst setup path
runs from ``release_slot[16]_reg`` to ``pending[165]_reg``, launched about
80 ps later than it is captured. The worst hold paths run from
``scan_in[3]`` and ``scan_in[5]`` into the scan inputs of the partitions.

The timing ECO stage (``flow/lib/timing_eco.tcl``) was added to repair this
on the extracted wires. Its first forms failed, each at a stage that had not
run before:

1. Rerouting only the nets on new, moved or resized cells, with all other
   nets held as the routing ECO holds them. The router crashed while it wrote
   back the access points of the new cells (signal 11 in
   ``dbITerm::setAccessPoint``). Two trials on the routed database of the
   partition gave the same crash, or DRT-0300 when a second round read access
   points that the first had not kept, and a third, with the access points
   computed by ``pin_access`` before the hold, left 21 markers that did not
   fall.
2. Repair, a new global route and detailed routing with all wires kept. The
   router stopped on DRT-0206 (connectivity), because wires on moved cells no
   longer reached their pins.
3. The same with those wires dropped. The router stopped on DRT-1231 (no
   access point) at pins of untouched scan flops.
4. The stage read the SPEF back without renaming the cells that share a name
   with a net, as fill does, and so timed a partly annotated block, with hold
   at -40.3 ps and core_clk insertion at 384.0 to 459.0 ps. Its repair of 764 cells
   rested on those figures and was stopped.

The stage now renames those cells before extraction, repairs slew, setup to
the 5 ps margin of the flow and hold to 2 ps on the extracted wires, drops all
routed wires and routes the top again from its repaired placement. The
routing ECO then follows on the router's last markers.

Timing ECO and the final top
----------------------------

The timing ECO of 4a161b7 timed the extracted top at setup -74.4 ps (TNS
-6,604 ps) and hold -16.2 ps, in agreement with the fill figures on the same
routing. Its repair added 57 cells and moved or resized 408, for setup
+5.0 ps and hold +2.0 ps on the extracted wires of the old routes of the
repaired nets. The router then routed all 45,764 nets again:

.. code-block:: text

   iteration   0       1      2      3    4    5    6
   markers     16,791  2,626  1,848  48   5    5    0
   minutes     12.5    15.7   10.1   5.6  1.0  0.4  2.4

The router iterations ran beside the trial sign-off below, which took
some of its threads. With no marker left, the routing ECO had nothing to
reroute. After fill and extraction the new wires gave setup -39.2 ps (TNS
-1,533 ps) and hold -6.1 ps, and the top flops spread from 462.3 to
583.3 ps of core_clk insertion at SS (121.0 ps) and from 292.8 to 373.6 ps
at FF (80.8 ps). The final stage swapped 745 cells on 138 failing setup
endpoints to SLVT, for setup +0.5 ps, and left hold at -7.4 ps:

.. code-block:: text

   release_slot[71]_reg            -> u_completion.g_slot[3].g_bank[6].column[6]_reg   -7.40
   u_scheduler.candidate[25]_reg   -> beat[99]_reg                                      -6.08
   scan_in[2]                      -> u_port0 (its scan input)                          -3.83
   g_link[0].u_link.skid[215]_reg  -> u_completion.g_slot[0].g_bank[8].column[30]_reg  -3.02

These are flop-to-flop paths inside the top between branches of its tree
whose insertion differs by up to 121 ps, and one scan input. The repair of
the timing ECO held on the old wires, and the second routing moved the wires
of all nets. The margins that it left therefore did not survive. The cause is
the clock tree of the top, on which the spread of the flops grew from 90.2 ps
in the estimate of the global router to 121.0 ps on extracted wires. Both the
setup and the hold misses follow it.

The final layout (``runs/sgu_top_final.png``, 600 pixels wide) shows the
four partitions on the west edge, the SRAM column beside them and the logic
of the top to the east.

Trial sign-off of the run-36 top without the timing ECO
-------------------------------------------------------

While the timing ECO ran, the top of run 36 as routed (routing ECO, fill and
the final threshold swap, which took setup from -74.4 ps to +0.1 ps with
1,237 cells swapped) was signed off in a scratch folder, to find the other
misses early. It is a trial, not a run of record. Its findings:

- LVS, electrical rules and clocks passed. The pending rows for them
  therefore no longer have anything under them.
- The testbench passed on the synthesized and final netlists (``gatesim``,
  24 of 24), the first gate-level runs of the top with the current lane
  driver.
- The ``parasitics`` check found 128 lane nets partly annotated. The pins of the 64
  data-lane buffers, named ``rx_dataN_buffer[i]``, were not found in the
  SPEF, since a name that ends in a bracketed index reads as a bit of a
  cell array. ``power`` and ``ir`` stopped on the same names. Fill now
  renames them ``rx_dataN_buffer_i`` (4a161b7).
- The ``routing`` check found 9 corner-spacing markers on M2 and M3 that the
  router had not reported, each between a net that the routing ECO rerouted and a net that
  it held as special wiring. The router does not check corner spacing
  against the held wiring.
- The ``slack`` check found hold at FF of -16.2 ps from ``scan_in[3]`` into
  ``u_port0/scan_in[1]`` (21 endpoints), which the timing ECO repairs.

Sign-off of run 36
------------------

``scripts/signoff.sh`` ran the partition part beside the top flow and the
top part after the views of the top, with ``SIGNOFF_RECORD=sgu_top``. The
sign-off of the top (run 39) ran for about 27 minutes beside the project
checks of the top:

.. code-block:: text

   SIGNOFF OPEN sgu_top (not signed off): 26 passed; open: ir, slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
   missed: flat timing
   missed: clock insertion and skew through the hierarchy
   missed: sgu_top sign-off
   9 passed, 3 failed

=================================  =========================================
Check                              Run 39 on the run 36 top
=================================  =========================================
routing, DRC, LVS                  pass, with the deck on 131 of 651
                                   windows and 54,960 markers in 14 rules
                                   that stock blocks break too, not judged
parasitics, electrical, clocks     pass (after the fill stage renamed the
                                   lane buffers)
bench, gate-level runs, coverage   pass, gate-level runs 24 of 24
mutants                            27 of 30 and 19 of 20 caught, survivors
                                   5, 9 and 27 in the first set
levels                             pass (the partition run 38 on this GDS)
setup                              +0.5 ps (func, SS)
hold                               -6.5 ps at FF at 13 of 14,666 endpoints,
                                   both modes (open)
IR drop                            2.80% VDD, 2.84% VSS at
                                   ``u_difference.g_reference[1]`` (open)
power                              92.4 mW on the workload
wire length                        638,190 um
=================================  =========================================

Eight of the 13 hold misses end at scan inputs of chain 0 of the top,
which is stitched after the clock tree and so joins flops of branches whose
insertion differs by up to 84 ps at FF.

The project checks on run 36 gave these results:

- ``scripts/scan_shift``: both levels pass (partition 2 chains, 5,628
  flops; top 10 chains, 29,376 flops).
- ``scripts/lane_report``: pass. From the pins of the top, the pin-to-D minus
  pin-to-CK of each lane lies between -15.8 and +7.8 ps, the spread over the
  lanes of a port is at most 1.2 ps, and the capture flops keep at least 66.9 ps of
  setup and 57.9 ps of hold slack with OCV. The table is
  ``runs/lane_report.txt``.
- ``scripts/model_check``, ``scripts/reset_xcheck``, ``scripts/latency``,
  ``scripts/slvt_share`` (4.3% of the top cells, 2.4% overall) and
  ``scripts/utilization`` (53.6% routed at the top): pass.
- ``scripts/clock_hierarchy``: core_clk skew 121.0 ps at SS against 100 ps
  (insertion 462.3 to 583.3 ps) and 83.9 ps at FF, with all other clock
  targets met.
- ``scripts/flat_timing``: setup in ``func`` at SS misses by 61.6 ps at 17
  endpoints from ``scan_in[9]`` into the capture chain of ``u_port3``, and
  hold at FF by 6.5 ps as in sign-off. ``shift`` meets both.

Hold swap in the final stage (sign-off runs 40 and 41)
------------------------------------------------------

Eight of the 13 hold misses of run 39 are paths from the output of one
register to the scan input of the next, on which the launching register is
the only cell, and the rest pass hold buffers that are already RVT. Commit 938d1a8
adds a pass to the final stage that slows the cells of failing hold paths by
one threshold step (SLVT to LVT, LVT to RVT), the launching register
included, where the cell's output keeps at least 25 ps of setup slack, and
undoes a pass that leaves setup failing. Because the flavours share
footprints and pins, no wire changes. A probe on the final database of run 36
showed that the first form found no cell whose name has escaped brackets,
such as ``u_scheduler.candidate[25]_reg``. The pass now looks such names up
with their escapes. A later pass at a 20 ps guard took setup to -17.3 ps and was
undone.

Run 36 went on at 938d1a8. The fill (on the fill script of 4a161b7) and
final stage of the partition ran again and gave the same figures and the
same views, and the top was therefore not rebuilt. The partition has no
failing hold path, and no cell was slowed. At the top the pass slowed 34 cells:

.. code-block:: text

   SWAP hold pass 1, guard 25 ps: 20 failing endpoints, 34 cells slowed, hold -0.9 ps, setup 0.5 ps
   SWAP hold pass 2 undone: setup would fall to -17.3 ps
   STAGE sgu_top final wns_ps 0.5 tns_ps 0.0 hold_wns_ps -0.9 cells 186335 area_um2 56091.3 slvt_pct 2.3

Sign-off run 41 on that top meets all timing items in both modes, with setup
+0.5 ps at SS and hold +0.5 ps at FF (the -0.9 ps endpoint of the flow meets
hold in the sign-off timing). Its ``slack`` check failed only because the
pending row for the slack of the top, written before the run, had nothing
under it. The row is removed after the run.

Like run 39, run 41 ran with ``--record``, and ``runs/signoff.csv`` holds
its figures (hold +0.5 ps, power 92.4 mW):

.. code-block:: text

   SIGNOFF FAIL sgu_top (not signed off): 26 passed; failed: slack; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   missed: flat timing
   missed: clock insertion and skew through the hierarchy
   missed: sgu_top sign-off
   9 passed, 3 failed

All other checks passed as in run 39: DRC, LVS, routing, parasitics,
electrical rules, clocks, bench, gate-level runs, coverage, mutants (27 of
30 and 19 of 20), equivalence, power and levels. IR stays open at 2.80%
(VDD) and 2.84% (VSS). With the slack row removed, the same layout would
give SIGNOFF OPEN on IR alone. That run was not made.

Not done
--------

- The clock tree of the top, the cause of its thin setup and hold margins,
  was not changed. Both margins are +0.5 ps in sign-off run 41.
- The IR drop at the time-difference SRAM was measured but not analysed.
- ``signoff run --release`` was not run, since rows stay open.
- *Design of hailstone-sgu* was not brought to the figures of run 36.
- The trial of run 37 and the partition trials of the timing ECO ran in
  scratch folders and are not runs of record.
