Clean run 32 and the partition's sign-off
=========================================

Run 32 is ``make signoff THREADS=14`` in a fresh clone with an empty build
folder, started at commit bea2833. Three faults stopped it in the routing ECO
and fill stages of ``rx_port``. Each was fixed in the scripts of those stages
alone (commits 18ca5a6, 55ef65f, e587d4c and 1a21a0e), and ``make`` went on
from the saved databases, since no earlier stage's inputs had changed. The
testbench change of e6d99c7 touches no flow stage. The partition's layout of
run 32 is therefore the one that the scripts of commit 1a21a0e build from an
empty folder. Its sign-off (run 34) gives SIGNOFF PASS.

The top was still in detailed routing at the end of the session. Run 32 has
therefore not finished, and ``scripts/signoff.sh`` has not run.

Partition flow
--------------

======================  ========  =========  =======  =======
Stage                   Setup ps  Hold ps    Cells    Markers
======================  ========  =========  =======  =======
clock tree              +90.4     +4.7       13,561   n/a
global route, repaired  +85.3     +5.0       13,585   n/a
detailed route          n/a       n/a        13,585   5
routing ECO             n/a       n/a        13,585   0
fill, extracted         +88.6     +1.1       13,585   0
======================  ========  =========  =======  =======

Setup is at SS and hold at FF, as the flow reports them. The router's
iterations at 14 threads left these markers:

.. code-block:: text

   iteration   0      1      2      3     4     5     6
   markers     8,410  1,610  1,290  82    10    5     5
   minutes     13.0   19.0   17.4   14.3  22.4  7.5   4.9

Iteration 4 used 28 processor minutes in 22 minutes, since its few remaining
tiles ran one at a time. The five markers after iteration 6 lay on three
nets: M2 spacing between VDD and ``clknet_0_u_queues.g_bank[3]...``, M5
spacing and V4 cut spacing on ``clknet_0_u_fifo_storage.g_entry[26]...``, and
M3 spacing between VSS and ``net1492``.

Routing ECO
-----------

The ECO stage had not run on a routed database before. Four attempts were made on
run 32's routed partition:

1. It stopped at once, since the net names in the router's report keep their
   escaped brackets, which a Tcl list dropped. The names are now read as
   words (18ca5a6).
2. With the marker nets' wires destroyed, an incremental global route and a
   detailed route, the router retraced the whole partition and had 687
   markers at 90% of its first iteration. It was stopped.
3. Without the global router (55ef65f), the detailed router again retraced the
   whole partition, with 773 markers after its first iteration, 9 after the
   second and 1 after the fourth, in about 35 minutes. It was stopped.
4. All other nets are now held as fixed special wiring, with their wires
   detached, while the routers work (e587d4c). The global router then gives
   guides to the three marker nets alone, and the detailed router works only
   where they run. One round cleared all markers in 1.7 minutes at 14
   threads, and the stage checks that each of the 13,200 held nets gets its
   wire back with the same shape count.

.. code-block:: text

   STAGE rx_port eco nets 3 at the router's markers
   STAGE rx_port eco round 1 reroutes 3 nets and holds 13200
   STAGE rx_port eco round 1 leaves 0 nets at markers

The fill stage then stopped on the placement check (DPL-0011, 343 cells),
since the cell padding that the router needed was still set when the fillers
closed the gaps. Fill now drops the padding first (1a21a0e).

Partition sign-off
------------------

Run 33 was the first whole ``signoff run`` of the run 32 partition. All
checks of the design passed. The run failed only because four rows of
``signoff/pending`` (routing, DRC, LVS and electrical rules) had nothing left
under them, and because ``runs/signoff.csv`` still held run 20's figures.
With those rows removed, run 34 (``--record``) gave:

.. code-block:: text

   SIGNOFF PASS rx_port: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

=========================  =========================  =========================
Figure                     Run 20 (layout of run 15)  Run 34 (layout of run 32)
=========================  =========================  =========================
Router markers             1,826                      0
Deck DRC markers           138 in 7 rules             0
LVS                        107 shorts                 clean
Slew over 320 ps           21 to 29 pins              none
Setup at SS, func          +86.5 ps                   +88.6 ps
Hold at FF, func           +3.5 ps                    +2.8 ps
Static IR drop             0.19%                      0.16%
Power, workload            2.92 mW                    2.95 mW
Wire length                102,260 um                 108,976 um
=========================  =========================  =========================

The ``lock`` check was not applicable in the clone, which has no locked copy
of the limits beside it. ``signoff lock`` passes in the working checkout. The
project checks on the partition alone were run in the clone as well. ``scripts/scan_shift``
shifted both chains (5,628 flops) in 48 s, and ``scripts/model_check`` found
the SS, TT and FF models within 1.2 ps of the routed netlist.

Top
---

The stages of the top ran on the partition views of run 32. After the tree,
setup was +5.1 ps and hold +4.9 ps. The flops of the top spread from 467.2 to
557.4 ps at SS (90.2 ps, against 52.4 ps in trial run 30), with the partition
flops at 529.6 to 539.2 ps. The skew through the hierarchy is therefore
90.2 ps at SS and 68.4 ps at FF, inside the 100 ps limit but above the 80 ps
aim. After
global routing and its repair, setup was +3.3 ps and hold +2.0 ps with no
overflow (M3 38.0%, M5 26.9%, M2 25.2% used). The router's first iteration
left 17,055 markers in 21.9 minutes at 14 threads (against 16,659 in 49.9
minutes at 7 threads in trial run 30), 6,174 of them end-of-line keep-out on
M2 at the access to cell pins. The second left 2,782 in 30.9 minutes. The
run was then stopped at the end of the session, and the top has no routed
layout from run 32. Its peak memory was 29.9 GB.

Not run
-------

The lane report, flat timing and the clock-hierarchy check need the final
layout of the top, and were not run. The partition layout was not judged by
the ``levels`` check of the top. The continuous-integration script was not rehearsed on
a fresh clone after these changes.
