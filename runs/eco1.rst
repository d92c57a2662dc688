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
Run so, round 2 rerouted the 110 nets at the 77 markers. The router went
from 971 markers to 2 (971, 150, ..., 21, 12, 12, 2, 2, 2) and was still in
its stubborn-tile iterations with 2 markers when the work landed, so whether
the rounds clear the markers is not known.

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

What failed or went unchecked
-----------------------------

- The ECO's route leaves corner-spacing and end-of-line markers between
  rerouted and held nets (trial 75e), so the route stage does not yet give a
  clean route. Its rounds at the markers ran once, on the partition, and had
  not ended.
- The ECO has not run on the final top database of release 1.0. Its route
  of about 1,300 nets plus the held nets that cross new cells, its timing on
  its own extraction, the swap, the frozen figures and the sign-off of
  ``signoff/sgu_top_eco1.toml`` are therefore not known.
- The bounds on added and removed cells rest on the trials, and the fill
  around clustered new cells is not measured.
- The hold repair at the changed registers has not met a failing path yet.
- The short saturation run takes only ``LOST_PATCHES`` to 0xFFFF at gate
  level; the other 15 counters reach 0xFFFF only in the full case on the
  RTL. No gate-level run of the patched netlists has been made.
- The stale and duplicate counters cross 0xFFFF by 4 in one cycle only if
  the four records meet in one cycle, which the pins do not show.
