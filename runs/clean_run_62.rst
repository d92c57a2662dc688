Clean run 62 and the timing sessions of run 55
==============================================

Run 55 left the top with two timing misses that the flow had not seen: hold
at FF on ``dec_ready0`` in sign-off, and setup at SS on ``scan_in[4]`` in flat
timing. Trial 63 traced both on run 55's final top, trial 64 tried the repair
on its routed database, and clean run 62 rebuilt both levels with the fixes.

Trial 63: the hold miss at dec_ready0
-------------------------------------

The same path was timed on run 55's final top in four kinds of session, all
on the same database:

.. code-block:: text

   session                                  reference register           ref. ps   capture ps  slack ps
   flow, slow and fast, one SPEF read       bank_select[10]_reg          312.97    339.36      +3.50
   the same, with sign-off's SPEF           bank_select[10]_reg          312.97    339.36      +3.50
   fast corner alone                        dec_valid2_reg               308.75    344.69      -4.34
   slow and fast, SPEF read for each corner bank_select[10]_reg          318.38    344.69      +5.29
   sign-off (fast corner alone)             g_link[2].u_link.skid[47]    312.1     344.7       -0.95

Two causes add up:

- The flow read its SPEF once, without a corner, into a session with two
  corners. The fast corner then gave every clock buffer about 1% less delay
  than a session with the fast corner alone, and core_clk reached
  ``dec_valid0_reg`` 5.3 ps early. Sign-off's own SPEF gave the flow the same
  figures as the flow's SPEF, so the extraction is not the cause, as the
  record of run 55 had assumed. Read once for each corner, the flow's delays
  equal those of the single-corner session.
- The input delay of ``dec_ready0`` counts from the register that the
  constraints' ``at_mean_arrival`` picks as nearest the mean clock arrival.
  Each kind of session picks another register, and the three picks lie
  within 9.6 ps of each other at FF, timed with the SPEF read for each
  corner. Sign-off's lies 21 ps before the mean
  of the top's registers.

Commit 05ef9a5 reads the SPEF for each corner in the timing ECO, fill and
final stages, and the top's timing ECO repairs hold at ``dec_ready0`` to
``dec_ready3`` and ``round_strobe`` as if they came 30 ps before its
reference register, and at the register port's inputs 10 ps before (the
cfg_clk registers lie within 5.1 ps of each other).

Trial 63: the setup miss at scan_in[4]
--------------------------------------

Flat timing of run 55 read setup at SS on ``scan_in[4]`` into
``u_port1/u_fifo_read.g_publish_sync[5].u_sync.stage[0]_reg/SI`` at
-1.5 ps. The top, which times the partition through its model, had
+61.2 ps on the same path. The flat path shows where the difference lies:

.. code-block:: text

   29.21  195.21   70.05 1123.63 ^ input58/Y (BUFx2_ASAP7_75t_L)
    0.90   21.73  117.65 1241.29 ^ u_port1/hold2003/Y (BUFx2_ASAP7_75t_R)
    0.80   12.30   29.64 1270.93 ^ u_port1/hold1999/Y (BUFx2_ASAP7_75t_R)

The top's scan net is long (29 fF) and reaches the partition pin with a
195 ps slew. The partition's first buffer, one of seven hold buffers at the
pin, takes 117.7 ps with that edge against about 27 ps for each of the
other six. The model gives the pin one setup time (39.8 ps), written for a
sharp edge, so the top's view does not see the slow edge. Among the
partitions' inputs of run 55, slews reach 262 ps (``u_port0/scan_in[1]``),
246 ps (``core_rst_n``) and 229 ps (``wq_grant``); only the core_clk scan
inputs, with 500 ps of the 1000 ps period outside, missed in flat timing.

Trial 64: the timing ECO's repair
---------------------------------

Trial 64 ran the timing ECO up to its repair on run 55's routed top, in a
scratch folder at eight threads, without the route that follows it.

.. code-block:: text

   form                          hold buffers   setup ps   hold ps   scan_in[4] at u_port1
   05ef9a5                       123            +5.1       +2.0      slew 178.5 ps, +5.2 ps (570 ps budget)
   with the pin buffers          122            +5.1       +2.0      slew 19.9 ps, +13.0 ps (570 ps budget)

With the 570 ps budget alone, the repair only upsized the port buffer, and
the slew at the pin stayed near 180 ps. Commit 8dac102 adds a buffer next
to each partition's ``scan_in[0]`` pin before the repair. The first form of
that change crashed the session in ``insert_buffer`` (signal 11 in
``dbBlock::makeNewInstName``) when no buffer name was given; with names it
placed the four buffers at the pins, and the slew at ``u_port1/scan_in[0]``
fell to 19.9 ps. Hold at the four pins stayed at +7.2 ps or more. The
timing-ECO route was not run in the trial.

Commit 05ef9a5 also lets the timing ECO's route run to the router's last
iteration (64), since in run 55 its last marker had held through ten
iterations of about 6 seconds each when the stop after the 16th came.

Clean run 62
------------

Run 62 is ``make -j2 signoff THREADS=14`` in a fresh clone with an empty
build folder, started at commit 05ef9a5 at 08:40. Commit 8dac102 was pulled
at 09:08, during the partition's detailed routing. It changes only the
timing ECO and the top's routing settings, which no partition stage reads,
so every stage of run 62 ran on the content of 8dac102. Make ended at 12:29
after 229.2 minutes, with exit 2 from the top's sign-off (see below).

The partition repeated run 55 up to its final stage: 11,870 cells at
synthesis, setup +90.4 ps and hold +4.7 ps after the tree, and the same
detailed route to no marker (08:43 to 09:37, 53 minutes in the detailed
router). With the SPEF read for each corner, fill and the final stage read
hold at +4.1 ps, where run 55's flow had read +3.2 ps. Sign-off read +4.1 ps
both times. The partition's
part of ``scripts/signoff.sh``:

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   == rx_port scan shift: pass
   == partition timing models against the routed partition: pass

Setup +88.0 ps at SS, hold +4.1 ps at FF, IR drop 0.16%, 2.94 mW (row 62p).

The top's stages up to its first detailed route gave the figures of run 55
(38,105 cells at synthesis, setup +4.5 ps and hold +4.2 ps after the tree,
+4.6 ps and +0.6 ps after global routing and its repair). The first route
converged within its seven iterations again (09:59 to 10:56, slower than in
run 55 because the partition's record and release runs shared the cores).
The timing ECO inserted the four pin buffers, repaired setup and hold to
+5.1 ps and +2.0 ps with 137 new cells and 552 moved or resized, and routed
the top again (11:04 to 11:52):

.. code-block:: text

   iteration   0       1      2      3    4    5    6
   markers     17,706  2,653  1,925  70   6    6    0
   minutes     10.1    16.6   9.9    5.4  1.9  0.4  3.7

The route converged in the iteration that the router calls the 6th, so the
new bound of 64 iterations was not reached, and the routing ECO had no marker
to work on. After fill the flow read setup -41.9 ps and hold -3.7 ps at the
top; the final swap (1,412 cells to SLVT, 17 slowed for hold) left
+12.5 ps and +3.2 ps.

Sign-off of run 62
------------------

``scripts/signoff.sh sgu_top`` ran from 11:59 to 12:29. Every project check
passed, and the top's sign-off failed only on the two rows of
``signoff/pending`` that named run 55's markers:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 986 s
           fail pending/*: nothing fails under the pending row sgu_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 1769 s
           fail pending/*: nothing fails under the pending row sgu_top:drc: remove the row
   SIGNOFF FAIL sgu_top (not signed off): 27 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, faults

Row 62t: setup +12.5 ps at SS (func), hold +3.2 ps at FF in both modes
(``g_link[2].u_link.skid[56]_reg`` to ``g_link[2].u_link.credit[0]_reg``),
IR drop 1.47%, 94.1 mW, clock skew 66.2 ps, LVS clean, no routing or deck
marker. The project checks:

.. code-block:: text

   before and after      run 55                               run 62
   flat timing           FAIL, func SS setup -1.5 ps          pass, func SS setup +5.2 ps, FF hold +3.1 ps
   sign-off hold at FF   -0.95 ps (dec_ready0)                +3.2 ps
   routing, DRC          2 and 1 markers                      none
   lane report           -15.3 to +8.4 ps, spread 1.1 ps      the same
   SLVT share            4.8% of the top, 2.6% overall        5.1% of the top, 2.8% overall

Scan shift through all chains of both levels, the four-state reset
simulation, the FIFO latency, clock insertion through the hierarchy,
utilization and the partition's timing models passed as in run 55. Commit
7f92c81 removes the two stale rows, which leaves ``signoff/pending`` empty.

Record and release runs
-----------------------

Each ran with an output folder of its own, on run 62's build folder.

- Run 65: ``signoff run --record`` of the partition at 8dac102 (``-j 2``,
  09:54 to 10:22, beside the top's first route). SIGNOFF PASS with 26
  passed; ``runs/signoff.csv`` kept the same figures as run 59.
- Run 66: ``--release`` of the partition at 8dac102 (``-j 2``, 10:22 to
  10:53). SIGNOFF PASS with 27 passed.
- A ``--release`` run of the top at 8dac102, started at 12:01 beside the
  top's sign-off, was stopped at 12:25 once that sign-off had shown that the
  stale rows fail, since the release bars fail on them too.
- Run 67: ``--record`` of the top at 7f92c81, in run 62's checkout after
  it pulled that commit (``-j 6``, 12:30 to 13:01). SIGNOFF PASS with 28
  passed; it wrote the top's figures of run 62 to ``runs/signoff.csv``.
- Run 68: ``--release`` of the partition at 7f92c81, from a clean checkout
  of that commit with its build folder linked to run 62's (12:30 to
  12:50, ``-j 3``). SIGNOFF PASS with 27 passed.
- Run 69: ``--release`` of the top in the same checkout (``-j 6``, 12:30
  to 13:03):

  .. code-block:: text

     SIGNOFF PASS sgu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Commit 7f92c81 differs from 8dac102 only in ``signoff/pending``, which no
stage of the flow reads, so the flow of the release commit is that of run
62. No second clean run was made at 7f92c81.
