ECO 1: saturating error counters (release 1.1)
==============================================

Release 1.1 stops the 16 error and drop counters at 0xFFFF. The change is
made as an ECO on the final top database of release 1.0, as *Design of
hailstone-sgu*, section Release 1.1, describes. This record covers the
review of the change, its patch and tests, the cone comparison, and the ECO
stages as far as they ran in this session.

Review of the change
--------------------

The planned change was worked through before its RTL was written, case by
case, against the interface and the ECO steps. Every logic case held in a
simulation of ``event_counters`` alone (43 checks). Six faults were found in
the ECO steps and the documents, and are rows E1 to E6 of *Design review*.
The two serious ones concern the route: the forms that keep the other wires
in the final database have crashed the router (run 36) or stopped it on
DRT-1231 at untouched pins (restart 55r, trials 58 and 61). The ECO
therefore routes in a session that reads the patched block from its DEF.

Run 75: release 1.0 again
-------------------------

Release 1.0 is rebuilt on this host from an empty build folder by ``make
-j2 signoff THREADS=14`` in the main checkout (run 75), since the ECO starts
from its final top database. The partition repeated run 70: the same router
iterations (8,672, 1,746, 1,343, 133, 43, 6, 6, 1, 1, 1, 1, 0), setup
+88.0 ps and hold +4.1 ps after fill, and SIGNOFF PASS with 28 checks passed
(row 75p; the lock check of ``rtl/`` and ``tb/`` is new). Each router
iteration took about 1.6 times as long as in run 55 (12.0, 15.5 and 15.9
minutes for the first three, against 7.6, 10.5 and 9.1).

The top repeated run 70 up to its detailed route (global route after repair:
setup +4.6 ps, hold +0.6 ps, 46,341 cells; router markers 18,155 and 2,831
after the first two iterations). At 03:52 the out-of-memory killer stopped
the router in its third iteration, at 29.6 GB, while a CI rehearsal and two
ECO route trials on the partition ran beside it:

.. code-block:: text

   Out of memory: Killed process 11513 (openroad.bin) total-vm:30937604kB, anon-rss:29607464kB

Run 75b starts again from the top's route with nothing else beside it.

Patch and tests
---------------

``eco/eco1_saturating_counters.patch`` holds the RTL change (a 17-bit sum
for each counter, and 0xFFFF where a saturating counter's sum sets bit 16)
and the test change: the reference model counts as release 1.1 does, and the
``counting`` run of the testbench goes on, after its counting checks, into a
saturation program that the testbench builds itself. ``make eco1-src``
applies the patch to a copy of the sources in ``build/eco1/src``.

The ports can add at most 4 stale or duplicate records in one cycle (one
record per port in a write slot), so the crossing from 0xFFFD by 4 is the
largest that the bench can make there. ``LOST_PATCHES`` crosses 0xFFFF by
32, from 0xFFE0 and from 0xFFF0.

.. code-block:: text

   run                                      cycles     result
   counting, saturation length 64           34,869     pass; only LOST_PATCHES reaches 0xFFFF
   scripts/saturation, length 65,536        833,177    pass; all 16 reach 0xFFFF, both wrapping
                                                       counters wrap
   counting on the RTL of release 1.0                  fail: LOST_PATCHES read 00000000 after
                                                       65536 events, expected 0000ffff
   tests/saturation/run.sh                             pass: the script fails on the RTL of
                                                       release 1.0

The full case takes about 50 seconds of simulation and 1 minute 40 seconds
with its build, so CI runs it (``make saturation``), and so does
``scripts/signoff.sh``. The short length stays in the bench's runs, which
gate-level simulation and mutants repeat many times.

Run 75f is ``signoff run signoff/sgu_top_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` on the patched copy:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        20 of 20 items passed, 77 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 513 s

The planted fault of the configuration (``tests/faults/eco1_counter_wraps.patch``,
which makes ``LOST_PATCHES`` wrap again) is caught by the bench in
``signoff run --only faults`` (row 75f):

.. code-block:: text

   PASS  faults       1 of 1 items passed, 146 s
   caught by bench:run/test=counting,seed=12,verilator+quiet,cases=cases: BENCH FAIL 3 errors

Mutants: 28 of 30 caught (93.3%) and 20 of 20 in control logic. The two
survivors, 5 (the reset of the FIFO clear count) and 9 (the round-robin
pointer of the allocator), are survivors of release 1.0 too, and *Testbench and
mutants*
gives why no run at the pins reaches them.

Cone comparison
---------------

Synthesis of the patched RTL gives 38,128 cells (9,673.9 um2) against
38,105 (9,662.8 um2) for release 1.0. A structural comparison of the two
mapped netlists found 6,043 of the 6,869 registers with a different
next-state cone, because ABC maps the flat top as a whole. The ECO therefore
compares the generic netlists of both RTL versions, before mapping:

.. code-block:: text

   ECO registers 6869 compared, 313 with other next-state logic
   ECO registers proved equal 57, changed 256
   ECO cone cells 944, nets 944, boundary nets 305

The 57 proved equal are registers of the round scheduler (``candidate``,
``slot_expired``, ``slot_timer``), whose generic logic came out in another
form. z3 proves each next-state function equal and reports each of the 256
count flops of the 16 saturating counters as different, which is the
comparison failing where it must. The new cones start at register outputs,
at ``core_rst_n`` and ``test_mode`` (through the reset bypass of the
synchronizer) and at no macro pin.

Trial 75e: the ECO stages on the partition
------------------------------------------

The routed top of release 1.0 was not yet built, so the patch, route and
final stages ran first on the final partition of run 75, in a scratch
folder at four threads, with a synthetic patch: 20 new ``XOR2x2`` cells, each
driving the D pin of a FIFO entry register from the outputs of two others.

The first form held every other net and routed only the 61 nets of the
patch. The router went from 326 markers to 1 in six iterations and then kept
that one marker through the stubborn-tile iterations, which were stopped. A
held net whose wire crosses a new cell on M1 or M2 covers the cell's pins,
and the router cannot move it. The route stage therefore also reroutes every
held net with a wire on M1 or M2 over a new cell: 69 more nets here.

.. code-block:: text

   STAGE rx_port eco1 route reroutes 130 nets and holds 13102
   STAGE rx_port eco1 route leaves 0 markers on 0 nets
   STAGE rx_port eco1 route checks 130 rerouted nets in 1 boxes: 0 markers against other nets
   STAGE rx_port eco1 route drc 0
   STAGE rx_port eco1_route wns_ps 88.4 tns_ps 0.0 hold_wns_ps 3.6 cells 34070 area_um2 4724.0 slvt_pct 0.7
   STAGE rx_port eco1_final wns_ps 88.4 tns_ps 0.0 hold_wns_ps 3.6 cells 35083 area_um2 4770.3 slvt_pct 0.6

The router reached 0 markers in its seventh iteration (833, 88, 80, 13, 10,
10, 0), the check of the rerouted nets against the held ones found none,
and the block read from its DEF gave the router no crash and no DRT-1231.

``signoff run --only frozen,placement,routing,antenna`` on the trial's
database (a scratch configuration of the partition with a ``[frozen]``
table against the final partition of run 75) then gave:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 16 s
   PASS  frozen       6 of 6 items passed, 91 s
   FAIL  routing      5 of 11 items passed, 297 s
           fail rules/Min_Area/M2: 8011 ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The final stage had extracted before it wrote the database, which drops the
router's patches, as the fill stage of the flow already notes. The final
stage now chooses its swaps in one session and writes the database in a
second one, before extraction. Run again with the repair of the patch stage
(no cell needed one), the trial gave the same route (121 nets, 0 markers),
and sign-off then found no Min_Area marker, but 68 corner-spacing markers on
M2 to M4 and 9 end-of-line and spacing markers on M3 and M4, each between a
rerouted net and a held one:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 51 ...: _00275_ and _04712_ at 12.519 48.667 um, ...
   fail rules/Lef58EolKeepOut/M4: 3 ...: _04618_ and eco1_net17 at 17.756 28.992 um, ...

The router checks neither rule against held wiring, which the routing ECO of
release 1.0 met too (runs 49 and 55). The check of the rerouted nets, which
ran in the routing session, found none of them. The route stage now runs
that check in a session of its own, as the routing ECO does, and stops with
an error where it finds a marker. Run so on the same patch, it routed the
121 nets to 0 router markers again and then stopped:

.. code-block:: text

   STAGE rx_port eco1 route checks 121 rerouted nets in 1 boxes: 77 markers against other nets
   STAGE rx_port eco1 route drc 77
   Error: eco_route.tcl, 127 the ECO's route leaves 77 markers

The 77 are the 68 corner-spacing and 9 end-of-line and spacing markers that
sign-off found. The route stage now reroutes the nets at such markers, with
all others held, for up to three rounds. A first form of the round, on the
routed database with its stored access points (``-no_pin_access``, as the
routing ECO of release 1.0 does), crashed the router:

.. code-block:: text

   [ERROR DRT-0218] Guide is not connected to design for net _00277_
   drt::io::GuideProcessor::coverPins ... Assertion '__n < this->size()' failed.

Each round therefore reads the block from its DEF as the first route does.
Run so, round 2 rerouted the 110 nets at the 77 markers, with all others
held. The router went from 971 markers to 2 (971, 150, 102, 21, 12, 12, 4,
4, 2, 2, 2, 2, ...) and then rose to 10 in its seventeenth iteration; it
ended with 5 markers on 4 nets, and the check then found 83 markers against
held nets, more than the 77 that the round set out to clear:

.. code-block:: text

   STAGE rx_port eco1 round 2 reroutes 110 nets and holds 13122
   STAGE rx_port eco1 round 2 leaves 5 markers on 4 nets
   STAGE rx_port eco1 route checks 188 rerouted nets in 1 boxes: 83 markers against other nets

Each net that a round frees meets new held neighbours that the router does
not check, so holding does not converge. The routing ECO of release 1.0
found the same on the top of run 49 (3, 16 and 98 markers after three
rounds). Round 3 was stopped.

Trial 78r: routes that check every neighbour
--------------------------------------------

Three forms were tried next on the patch of trial 75e, each at six threads
beside the top's route of run 78, which slowed both.

*All other nets regular, read from the DEF.* The global router gave guides
only to the nets without a wire (121 here), and the detailed router kept
the others' wires and checked every rule against them. Its first iteration
covered the whole partition (26 minutes, against 2 minutes with the others
held) and then stopped:

.. code-block:: text

   STAGE rx_port eco1 route routes 121 nets beside 13111 routed ones
   [INFO GRT-0014] Routed nets: 121
   [ERROR DRT-1231] Pin u_queues.g_bank\[8\].u_queue.read_select\[6\]_reg/SE does not have access point

That pin's net, the scan enable ``net1744``, was not touched by the ECO, and
the nearest new cell lies more than 5 um away. The ECO notes of the sign-off
tool's closing guide describe this stop. The route stage therefore runs each
route in a child session, and where the child stops on DRT-1231 it frees the
wire of that pin's net too and starts again, up to four tries. The second
try got past the first iteration (1,834 markers) and was stopped 13 minutes
into the second, which also covers the whole partition.

*Regular near the ECO, held elsewhere.* Only the nets with a wire within 3 um
of the new guides stayed regular (3,942), and the other 9,169 were held. The
first iteration took 15 minutes, and the router kept most of its markers
(1,393, 447, 410, 370, 368 after five iterations of 10 to 16 minutes). It was
stopped. Read from the DEF, the regular nets have wires but no guides, and
the router rips them up and routes them again without any.

*The stored guides of the patched database.* The route now opens the patched
database itself, where every routed net keeps the guides of release 1.0's
route, takes the wires and guides off the ECO's nets, and runs the global
router, which routes only the nets without a wire (61, the ECO's) and gives
them guides, before the detailed router:

.. code-block:: text

   TRIAL nets with guides 13212, with wires 13212
   TRIAL ECO nets without guides before 61: 20
   [INFO GRT-0014] Routed nets: 61
   TRIAL ECO nets with guides 61

Its first iteration also covers the whole partition, and it stopped on
DRT-1231 at the same scan-enable pin, after 30 minutes (trial 78d). The
route stage in this form, with its tries, was then started on the same patch:
its first try stopped there again, and its second try, with ``net1744``
freed, was stopped before it ended, to free memory for the ECO's route on
the top (run 79), which had reached 30 GB beside it and a sign-off.

.. code-block:: text

   STAGE rx_port eco1 route routes 121 nets beside 13111 routed ones
   STAGE rx_port eco1 route stopped on pin u_queues.g_bank\[8\].u_queue.read_select\[6\]_reg/SE without an access point; net net1744 is routed again too

So no form of the route has yet ended clean on the partition: the held form
leaves markers that it cannot see, and the forms that see them have not
been run to their end on this host.

Run 76: the patch stage with the real cones on the top
------------------------------------------------------

The patch stage ran with the cones of ECO 1 on the top's clock-tree database
of run 75, which has no fill, to test the copy, the sweep and the
placement at full size:

.. code-block:: text

   ECO cells created 944
   ECO cells removed 756
   STAGE sgu_top eco1_placed wns_ps -90.2 tns_ps -4198.6 hold_wns_ps -72.2 cells 45970 area_um2 31670.8 slvt_pct 1.2
   ECO nets to route 1270

Every boundary net was found by name, the 756 gates of the old cones were
removed, and all new cells were legalized with every other cell locked. The
worst setup path ran from ``syndrome_partial_reg`` through a chain of nine
``OR3x1`` and ``OR2x2`` cells that ABC built for the carry of
``PARTIAL_RELEASES``, to ``counter[305]_reg``, at -90.2 ps. Its launch clock
comes through the result clock gate, about 170 ps after the counters' own,
which the mapping does not know. The patch stage therefore repairs the new
logic. With every other cell held, sizing and threshold swaps (8 cells)
left the worst setup slack at -51.6 ps, which is also the worst slack of the
same database without the patch in such a session. Timed outside the flow's
stage, the clock-tree database shows setup at -51.6 ps and hold at -72.2 ps
before any change, so the trial shows that no path through the new cells is
worse than the database's own worst, and not the margins of the final
database.

The flow's hold repair then stopped on ``insert_buffer failed`` (RSZ-3009):
it works on every endpoint under its margin, and those outside the patch
lie among held cells. The patch stage now puts a hold buffer in front of a
changed register only where its own hold slack needs it, and times the old
nets on the extraction of the start database so that only what the patch
changed is repaired. That form ran on the partition (no buffer was needed)
and has not yet run on the top.

Run 78: release 1.0 again, from the top's route
-----------------------------------------------

Run 75b had not ended when its session ended, so the top was routed again
from its clock-tree database of run 75 by ``make -j2 THREADS=14 views``, with
nothing else of the project beside it until the ECO trials below. The
router repeated run 70 iteration for iteration:

.. code-block:: text

   route                        markers after each iteration
   sgu_top first route          18,155, 2,831, 2,219, 128, 6, 6, 0
   sgu_top timing-ECO route     17,706, 2,653, 1,925, 70, 6, 6, 0

   STAGE sgu_top grepair wns_ps 4.6 tns_ps 0.0 hold_wns_ps 0.6 cells 46341 area_um2 31685.3 slvt_pct 1.4
   STAGE sgu_top timing_repair wns_ps 5.1 tns_ps 0.0 hold_wns_ps 2.0 cells 46478 area_um2 31702.6 slvt_pct 2.1
   STAGE sgu_top timing eco: 137 new cells, 552 moved or resized, 46540 nets to route again

The global route ended at 05:28 and the detailed route at 07:21, 113
minutes, with ECO trials of four to ten threads beside it; the timing ECO
started at 07:21 and its route ended at 10:01 (17,706, 2,653, 1,925, 70, 6,
6, 0, as in run 70). Fill, the final stage and the views followed by 10:10.
The final top repeats run 70's figures: after fill setup -41.9 ps and hold
-3.7 ps, then 1,412 cells swapped to SLVT and 17 slowed for hold, for setup
+12.5 ps and hold +3.2 ps, with the same clock insertion (core_clk at SS
502.5 to 568.8 ps, skew 66.2 ps).

.. code-block:: text

   STAGE sgu_top fill wns_ps -41.9 tns_ps -2051.9 hold_wns_ps -3.7 cells 187687 area_um2 56091.3 slvt_pct 1.5
   SWAP cells swapped 1412
   SWAP hold pass 1, guard 25 ps: 12 failing endpoints, 17 cells slowed, hold 3.2 ps, setup 12.5 ps
   STAGE sgu_top final wns_ps 12.5 tns_ps 0.0 hold_wns_ps 3.2 cells 187687 area_um2 56091.3 slvt_pct 2.3

Release 1.0's sign-off was not run on this build in this session.

Trial 78t: the patch stage on the routed top
--------------------------------------------

The patch stage ran on the top's detailed route of run 78 (before its timing
ECO), in a scratch folder at four threads, with the start SPEF extracted
from that database. It first stopped in ``repair_design``:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_41944_/B1' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _15869_

A net from a held cell into the new cones has held loads too, and
``repair_design`` buffers such a net as a whole. The patch stage now holds
every net that reaches a held cell while ``repair_design`` runs, and puts a
buffer in front of the new loads of any such net that then breaks a slew or
load limit. It also reports the worst paths through the new cells, which the
stage figures, taken over the whole block, do not show. Run so:

.. code-block:: text

   ECO cells created 944
   ECO cells removed 756
   ECO eco1_placed through new cells: setup 301.2 ps hold 19.2 ps
   ECO electrical violation at place12223/A on a net without new loads, as in the start database
   ECO hold pass 1: 0 buffers
   ECO cells added by repair 2
   ECO nets to route 1272

The new cones end at the count flops, which take their increments from
registers (``u_counters.increment``), so every path through them has more
than 300 ps of setup slack at SS on the placement estimate; the -90.2 ps
path of run 76 is no longer among them. The one slew violation lies on a
net without new loads. The stage figures of this database (setup -59.5 ps,
hold -37.8 ps) are those of the route before the timing ECO, outside the
patch.

Run 79: ECO 1 on the final top of run 78
----------------------------------------

The patch stage first stopped on the final top in legalization (DPL-0036),
twice on two cells of the reset bypass, ``eco1_cell5`` and ``eco1_cell6``.
A new cell starts at the mean of its placed neighbours, and the test-mode
net reaches the four partitions, whose locations are their lower-left
corners: the cells landed over ``u_port1``, with no free site within 500
sites once fill holds every free site. Neighbours that are macros no longer
count, nets of more than 16 pins count only for a cell that has no other
placed neighbour, and a cell's fill window widens until its spacers are three
times its width. Run so:

.. code-block:: text

   ECO cells created 944
   ECO cells removed 756
   ECO fill windows widened for 2 new cells
   ECO fillers and decaps removed 3752
   STAGE sgu_top eco1_placed wns_ps 12.5 tns_ps 0.0 hold_wns_ps 3.2 cells 184123 area_um2 55704.4 slvt_pct 2.3
   ECO eco1_placed through new cells: setup 278.1 ps hold 17.2 ps
   ECO electrical violations after repair_design 0, new loads isolated on 0 nets
   ECO hold pass 1: 0 buffers
   ECO cells added by repair 2
   ECO nets to route 1273

The cells removed (756 gates and 3,752 fillers and decaps, 4,508 in all)
exceed the first bound of 4,000, which did not count enough fill. The route
stage, with the stored guides, started at about 10:45 and was still running
when the work landed; nothing after the patch is reported here.

What failed or went unchecked
-----------------------------

- No form of the ECO's route has ended clean. Held nets leave
  corner-spacing and end-of-line markers that the router does not check,
  and rounds at them do not converge (77, then 83; trial 75e). The forms that
  keep the other wires regular cover the whole block in each of the router's
  first iterations and stop on DRT-1231 at a pin of a net that the ECO did
  not touch (trials 78r and 78d); the stage now frees such a net and tries
  again, which has not yet been seen to end.
- On the final top, only the patch stage is reported (run 79). Its route,
  its timing on its own extraction, the swap, the frozen figures, the views
  and the sign-off of ``signoff/sgu_top_eco1.toml`` are not known.
- The bound on removed cells (4,000) is exceeded by the patch on the final
  top (4,508, most of them fillers and decaps), and the bounds on added
  cells and rerouted nets are still first estimates.
- Release 1.0's sign-off of the top on run 78's build was started beside the
  ECO and had not ended when the work landed.
- The hold repair at the changed registers has not met a failing path yet.
- The short saturation run takes only ``LOST_PATCHES`` to 0xFFFF at gate
  level; the other 15 counters reach 0xFFFF only in the full case on the
  RTL. No gate-level run of the patched netlists has been made.
- The stale and duplicate counters cross 0xFFFF by 4 in one cycle only if
  the four records meet in one cycle, which the pins do not show.

ECO set aside
-------------

Run 79's route ended with the host at the end of its session, with nothing
reported after its global route. Release 1.1 then took two repairs of the
receive port as well, which change the partition, so it is built from the
sources as a new layout of both levels (run 80, see :doc:`release_1_1`).
The ECO's stages (``flow/lib/eco_*``, ``flow/sgu_top/eco1.tcl``), its patch
in ``eco/``, its fault patch and ``signoff/sgu_top_eco1.toml`` stay in the
tree. They run at commit 4794881, and neither the build nor CI runs them.
