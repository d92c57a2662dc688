Clean run 70: one make to SIGNOFF PASS at both levels
=====================================================

Clean run 62 built both levels on the flow of commit 8dac102, but its own
``make signoff`` ended with SIGNOFF FAIL at the top, only because
``signoff/pending`` still named two markers of run 55 (see
:doc:`clean_run_62`). Commit 7f92c81 removed those rows. Run 70 is the
clean run of the commit that followed, 8aacf19, whose flow files equal
those of 8dac102 and 7f92c81.

The run
-------

``make -j2 signoff THREADS=14`` in a fresh clone of 8aacf19, with
``build/`` linked to an empty folder, with no other run of the project beside it. It
started at 13:26:32 and make ended at 16:35:58 with exit 0, after 189.4
minutes (run 62: 229.2 minutes, with the partition's record and release
runs sharing the cores during the top's first route).

.. code-block:: text

   stage                                   ended     minutes
   rx_port synthesis to detailed route     14:22:15  55.7
   rx_port fill, final and views           14:24:21  2.1
   rx_port sign-off                        14:32:49  8.5
   sgu_top floorplan to clock tree         14:41:24  beside the partition
   sgu_top global and detailed route       15:23:48  42.4
   sgu_top timing ECO with its route       16:08:34  44.8
   sgu_top routing ECO, fill and final     16:12:23  3.8
   sgu_top views                           16:14:25  2.0
   sgu_top project checks                  16:24:44  10.3, beside its sign-off
   sgu_top sign-off                        16:35:53  21.5

The times are those of the logs and views that each stage wrote.

Its verdicts, from the make log:

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   == rx_port sign-off: pass
   SIGNOFF PASS sgu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   == sgu_top sign-off: pass
   12 passed, 0 failed

The twelve are the project checks of ``scripts/signoff.sh``: both levels'
sign-off and scan shift, the partition's timing models against the routed
partition, the four-state reset simulation, the FIFO output to link latency,
the lane report, flat timing, clock insertion and skew through the
hierarchy, the SLVT share, and utilization and outline.

Against run 62
--------------

Run 70 repeated run 62 exactly at the same thread count. The final netlists
(``8_final.v``) and DEF files of both levels are byte for byte the same as
run 62's, and so are the hand-off views (LEF, Liberty at SS, TT and FF,
and the constraints of both modes). The SPEF files differ only in their
``*DATE`` line. The GDS files, compared record by record, differ only in the
dates of their library and structure headers. Every STAGE line of the flow
gives the same figures, and so does each router iteration:

.. code-block:: text

   route                        markers after each iteration
   rx_port detailed route       8,672, 1,746, 1,343, 133, 43, 6, 6, 1, 1, 1, 1, 0
   sgu_top first route          18,155, 2,831, 2,219, 128, 6, 6, 0
   sgu_top timing-ECO route     17,706, 2,653, 1,925, 70, 6, 6, 0

The partition's line first gave only its last eight iterations (4 to 11).
The full list is that of run 55, whose first three iterations run 75 gave
again.

The timing ECO inserted the same four pin buffers and made the same repair
(137 new cells, 552 moved or resized, setup +5.1 ps and hold +2.0 ps), the
routing ECO had no marker to reroute, and the final swap moved 1,412 cells
to SLVT and slowed 17 for hold, as in run 62.

Sign-off figures of run 70 (row 70p for the partition, 70t for the top):

.. code-block:: text

   figure                rx_port      sgu_top
   setup at SS           +88.0 ps     +12.5 ps
   hold at FF            +4.1 ps      +3.2 ps
   IR drop               0.16%        1.47%
   power                 2.944 mW     94.06 mW (four partitions included)
   clock skew            27.5 ps      66.2 ps
   routing, DRC, LVS     pass         pass

The project checks gave the figures of run 62: flat timing met in both
modes at SS and FF, core_clk skew through the hierarchy 83.8 ps at SS
(limit 100 ps), lanes -15.3 to +8.4 ps from the top's pins with a spread of
at most 1.1 ps (the lane report's table is the same file), SLVT 5.1% of the
top's cells and 2.8% overall, utilization 58.0% and 52.0% at the floorplan.

Record and release runs
-----------------------

Each ran on run 70's build folder with an output folder of its own, side by
side from 16:40: the records in run 70's checkout (partition) and in a
second clone of 8aacf19 (top), the release runs in a third clone.

- Run 71: ``signoff run --record`` of the partition (``-j 2``, 16:40 to
  17:05). SIGNOFF PASS with 26 passed.
- Run 72: ``--record`` of the top (``-j 5``, 16:40 to 17:16). SIGNOFF PASS
  with 28 passed. Neither record changed ``runs/signoff.csv``, since every
  figure it keeps is the same as in runs 65 and 67.
- Run 73: ``--release`` of the partition (``-j 2``, 16:40 to 17:05).
  SIGNOFF PASS with 27 passed.
- Run 74: ``--release`` of the top (``-j 5``, 16:40 to 17:16):

  .. code-block:: text

     SIGNOFF PASS sgu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

What is still open is listed in the README; run 70 changes none of it.
