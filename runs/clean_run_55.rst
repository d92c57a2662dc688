Clean run 55 and the routing ECO's retrace
==========================================

Run 55 is ``make -j2 signoff THREADS=14`` in a fresh clone with an empty
build folder, started at commit cc86a82 at 02:40. Commit 424594d was pulled
at 03:40, before the partition's routing ECO, the first stage that reads a
file it changed (``flow/lib/route_eco.tcl``, ``flow/lib/eco_routing.tcl``,
``flow/lib/timing_eco.tcl`` and the top's routing settings). Every stage of
run 55 therefore ran on the content of 424594d: the stages before it read
only files that 424594d leaves unchanged.

Partition
---------

Synthesis, placement and the clock tree gave the figures of runs 36 and 52:
11,870 cells at synthesis, setup +90.4 ps and hold +4.7 ps after the tree,
and +85.3 ps and +5.1 ps after global routing and its repair. With the
router allowed to converge (commit 04223a6), detailed routing took 64 minutes
(02:45 to 03:49) and ended with no marker, the same sequence as trial run 53:

.. code-block:: text

   iteration   0      1      2      3     4     5    6    7     8    9    10   11
   markers     8,672  1,746  1,343  133   43    6    6    1     1    1    1    0
   minutes     7.6    10.5   9.1    6.7   3.7   3.0  1.1  10.7  0.5  6.0  0.5  4.7

The routing ECO had no marker to work on. After fill and the final stage,
setup was +88.0 ps and hold +3.2 ps, with 13,594 cells before fill. The
partition part of ``scripts/signoff.sh`` ran beside the top flow:

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   == rx_port scan shift: pass
   == partition timing models against the routed partition: pass

Sign-off read setup +88.0 ps at SS and hold +4.1 ps at FF in both modes, IR
drop 0.16%, 2.94 mW, and no deck marker. This is row 55p of the run table.

Top through the timing ECO
--------------------------

The top's floorplan started at 03:51, once the partition's views were
written. Its stages gave 38,105 cells at synthesis, setup +4.5 ps and hold
+4.2 ps after the tree, core_clk at 485.7 to 542.9 ps at SS through the
hierarchy (57.1 ps of skew) and 305.1 to 338.7 ps at FF (33.6 ps), and setup
+4.6 ps and hold +0.6 ps after global routing and its repair, with 46,341
cells. The first detailed route converged within its seven iterations for
the first time at the top (04:16 to 04:54):

.. code-block:: text

   iteration   0       1      2      3    4    5    6
   markers     18,155  2,831  2,219  128  6    6    0
   minutes     9.3     12.9   7.9    4.3  1.3  0.2  1.2

The timing ECO read setup -68.0 ps and hold -113.9 ps on the extracted
wires, repaired them to +5.1 ps and +2.1 ps with 81 new cells and 510 moved
or resized, dropped every wire and routed the top again (04:54 to 05:41).
With the stop after the 16th iteration (424594d), it went on into the
stubborn-tile iterations, which did not clear the last marker:

.. code-block:: text

   iteration   0       1      2      3    4    5    6    7 to 16
   markers     18,478  2,566  1,927  42   9    9    1    1
   minutes     9.8     13.5   8.0    4.5  2.4  0.2  2.1  a few seconds each

The marker is a Metal Spacing on M4 between net ``_32224_`` and the SRAM
``u_difference.g_reference[0].u_sram`` at 129.39 165.41 um.

Trial 56: the routing ECO's check
---------------------------------

Sign-off runs 50 and 52p had found corner-spacing markers that the routing
ECO's router, which holds all other nets as special wiring, does not report.
Trial 56 ran the routing ECO on the timing ECO database of run 49 in a
scratch folder (four threads), with a check after each round:
``drt::check_drc`` on the routed database, in boxes 1 um around the wires of
the rerouted nets, keeping the markers between a rerouted net and another
net. A box of 20 um around the marker of run 50 took 14 seconds and 2.8 GB,
found both corner-spacing markers of sign-off run 50, and gave 26 markers on
single nets that sign-off found clean; those come from the box and are left
out.

.. code-block:: text

   round                         1    2    3
   nets rerouted                 7    17   84
   router's markers after it     2    0    0
   check's markers after it      3    16   98

The held rounds do not converge: each round's new wires meet held wires that
its router does not check. The first form of the trial ran the check in the
same session as the next round's route; that route reached 24 GB and 651
markers at 80% of its first iteration after 24 minutes and was stopped. In
a session of its own the same round took 6 GB and ended within 10 minutes.


Commit 424594d checks, after each held round, the rerouted nets against all
other nets in a session of its own (``drt::check_drc`` in boxes 1 um around
their wires). On the top of run 55 (05:41 to 05:50):

.. code-block:: text

   round                         1    2    3
   nets rerouted                 1    5    13
   router's markers after it     0    0    0
   check's markers after it      1    2    2

The rerouted net cleared its own marker, but each round left corner-spacing
markers against held nets, which the router does not see. The stage ended
with 2 markers, both corner spacing on M3: ``_03499_`` against ``_08673_`` at
141.90 133.53 um and ``_09391_`` against ``u_difference.events[9]`` at
148.23 140.20 um. Before the check, the stage would have reported none.

After fill and the final threshold swap (1,265 cells swapped, 33 slowed for
hold), the flow read setup +10.8 ps and hold +3.2 ps at the top.

Sign-off of run 55
------------------

``scripts/signoff.sh sgu_top`` ran from 05:54 to 06:18. Make ended with
exit 2 after 218.5 minutes (02:40 to 06:18), 10 project checks passed and 2
failed:

.. code-block:: text

   SIGNOFF FAIL sgu_top (not signed off): 26 passed; failed: slack; open: routing, drc; not applicable: lock, frozen, antenna, rebuilt, faults
   missed: flat timing
   missed: sgu_top sign-off
   10 passed, 2 failed

- Slack: hold at FF misses by 0.95 ps in both modes on one path, from the
  input ``dec_ready0`` to ``dec_valid0_reg/D``. The final stage read
  +3.5 ps on the same path. Sign-off extracts the top with its own settings
  and puts the capturing flop's clock 5.3 ps later than the flow's
  extraction does (344.7 ps against 339.4 ps at FF), while the launch
  reference and the data path differ by about 1 ps. The three cells of the
  data path are RVT already, so the final swap, which slows a path only by
  a threshold step, cannot slow it. Setup passes at +10.8 ps (func, SS).
  Trial 63 (see :doc:`clean_run_62`) later found that the extraction is
  not the cause: the flow's session read its SPEF once for two corners,
  and sign-off's reference register for the input differs from the flow's.
- Routing and DRC: the 2 corner-spacing markers that the routing ECO's check
  had reported, and 1 deck marker (M3.S.6) at the first of them. The
  pending rows name the markers of run 50, so both items stay open.
- Flat timing (``scripts/flat_timing``): setup in ``func`` at SS misses by
  1.5 ps from ``scan_in[4]`` to the scan input of
  ``u_port1/u_fifo_read.g_publish_sync[5].u_sync.stage[0]_reg``, a path that
  the top times through the partition's model. Hold in flat timing is
  +1.0 ps in ``func`` and +0.2 ps in ``shift`` at FF, the latter on
  ``dec_ready0`` as in sign-off.
- Passed: IR drop 1.47%, 94.0 mW, clock skew 63.5 ps, mutants 93.3% and
  100%, LVS, the lane report (-15.3 to +8.4 ps, spread at most 1.1 ps),
  clock insertion through the hierarchy, scan shift through 10 chains, SLVT
  share 4.8% of the top's cells, utilization and outline.

Trial 57: the retrace
---------------------

A detailed route on the routed database with only the marker nets' wires
dropped keeps all other wires as regular nets, so that the router checks
every pair of nets. Trial 57 ran it on the timing ECO database of run 55
(six threads), with ``global_route -start_incremental`` and
``-end_incremental`` around the drop. The router began from the kept wires:
263 markers at 30% of its first iteration, against 18,478 at the end of the
first iteration of a route from scratch. After 7.5 minutes and 25 GB the
kernel stopped it for lack of memory, while the top's sign-off of run 55 ran
beside it. Commit fd56f97 adds this retrace to the routing ECO, after its
held rounds, where markers remain.

Restart 55r: the retrace in the routing ECO
-------------------------------------------

Commit fd56f97 put the retrace of trial 57 into the routing ECO, after its
held rounds, where markers remain. Make went on in the folder of run 55 at
06:22, after the partition's routing ECO had been run alone at fd56f97 and
had written a database byte-identical to that of run 55, so that the
partition's later stages were kept. The top's held rounds repeated those of
run 55 and wrote the same database. The retrace then dropped the wires of
the 4 nets at their 2 markers:

.. code-block:: text

   iteration   0     1     2
   markers     636   608   stopped at 50% with DRT-1231

.. code-block:: text

   [ERROR DRT-1231] Pin u_scheduler.slot_previous\[18\]_reg/SI does not have access point

The pin's net was not one of the 4. The retrace ran with the pin access of
the routed block (``-no_pin_access``), as the held rounds do, and that pin
had none stored. Its session reached 30 GB, beside 16 GB of the three held
rounds' sessions, which wait for their children. Make stopped with exit 2 at
06:49, and the build folder kept the results of run 55 from the routing ECO
on. Commit 0f742c6 takes the retrace out, so that the flow is again that of
run 55.

Trial 58: the retrace with pin access
-------------------------------------

Trial 58 repeated the retrace of restart 55r on the same database (the held
rounds' output of run 55) in a scratch folder at 14 threads, with the
router's pin access instead of ``-no_pin_access``. Pin access took under a
minute, and the router then gave the same figures as restart 55r (636
markers after the first iteration, 608 after the second) and stopped at the
same point with the same error, after 23.5 minutes and 30 GB:

.. code-block:: text

   [ERROR DRT-1231] Pin u_scheduler.slot_previous\[18\]_reg/SI does not have access point

The database holds one preferred access point for that pin. Its cell stands
at 31.1 54.5 um, about 140 um from the two markers, and its net
``_07547_`` was not touched. The error therefore does not come from skipping
pin access. Dropping that net's wire as well and routing again is the next
form to try; it was not run.

Record runs 59 and 60
---------------------

``signoff run --record`` ran on the results of run 55 in the folder of run
55, each level with an output folder of its own, and wrote
``runs/signoff.csv``: the partition (run 59, ``-j 6``, 07:05 to 07:13) with
SIGNOFF PASS and 26 checks passed (``record`` does not apply while it
writes), and the top (run 60, ``-j 10``, 07:14 to 07:39) with SIGNOFF FAIL,
25 passed, failing slack and open on routing and DRC, with the figures of
row 55t.

Trial 61: the retrace with that net dropped too
-----------------------------------------------

Trial 61 repeated restart 55r's retrace on the same database at six threads,
with ``-no_pin_access`` as in the flow, and dropped the wire of ``_07547_``,
the net of the pin that DRT-1231 named, beside those of the 4 marker nets.
The router gave 636 markers after its first iteration and 608 after its
second, and stopped in its third on another pin of an untouched net after
42.3 minutes:

.. code-block:: text

   [ERROR DRT-1231] Pin u_completion.g_slot\[0\].g_bank\[9\].column\[23\]_reg/SE does not have access point

Dropping the named nets one at a time gives no bound: each try took 23 to
42 minutes, and the next pin is not known before the router stops on it. The retrace's first two iterations also leave
about 600 markers over the whole block, where the held rounds began from 1;
a retrace confined to the marker region, or one in which the router's
access points are computed afresh for every cell, are the forms left to
try.
