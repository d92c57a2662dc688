Top rebuild for hold at the reset pins
======================================

Sign-off run 47 on run 46 missed hold in ``shift`` at the reset pins of the
partitions by up to 102.8 ps at SS, and hold in ``func`` at FF by 0.6 ps.
Flat timing of run 46 missed hold in ``shift`` at ``core_rst_n`` by 47.1 ps
at SS. Run 49 rebuilt the top from routing with the two flow changes below,
and sign-off run 50 checked it. Hold and setup now pass in both modes at all
corners, in sign-off and in flat timing. Routing and DRC fail on two corner
spacing markers that the routing ECO left on one net.

Cause and fix (commit 1be394d)
------------------------------

Func drops the hold check of each reset at the first stage of its
synchronizer. Shift bypasses the synchronizers and keeps the check, and the
partition model asks 109.5 ps of hold at ``rx_rst_n`` at SS. The flow repairs
func alone, so after the change of run 46 no delay went in front of the
reset pins.

* **Reset hold in the timing ECO.** The timing ECO of the top now restores
  the hold check of each reset (``unset_path_exceptions -hold``) and times it
  as shift does, from the mean clock arrival for ``core_rst_n`` and
  ``cfg_rst_n`` and from the clock pin for ``rx_rst_n0`` to ``rx_rst_n3``. The
  arrivals are set 40 ps, 20 ps and 10 ps early, since flat timing of run 46
  read hold at the ``core_rst_n`` synchronizer 11.8 ps worse than sign-off
  did with the partition model. A check on the routed top of run 46 read the
  same hold as sign-off with this form (-102.7 ps at ``rx_rst_n1`` at SS,
  -35.6 ps at ``core_rst_n`` against -35.3 ps in sign-off). Setup of the
  resets then counts from the reference pin and keeps 271 ps at SS.
* **Hold target of the final swap.** The final stage of the top slows the
  cells of hold paths under 3 ps, and not only of failing ones. The partition
  keeps a target of 0 and slowed no cell.

Run 49
------

Run 49 is ``make -j2 views THREADS=14`` in the clone of run 46 at commit
1be394d, from 20:51 to 22:47. The partition's final stage ran again for the
new final script and gave the same database and views (the stamps of the
top's synthesis to clock tree held) and a new GDS. The top's routing stage
ran again for its settings file and repeated run 46 exactly (global route
after repair +1.8 and +0.2 ps, 9 router markers).

.. code-block:: text

   stage                                 setup ps  hold ps  cells    area um2  router markers
   detailed route (as run 46)                                                  9
   extracted, before the timing ECO       -62.7   -112.8   46,290   31,676.3
     (hold includes the reset checks)
   timing ECO repair (estimate)            +5.1     +2.3   46,357   31,686.0
   timing ECO reroute                                                          9
   routing ECO, two rounds                                                     0 (router's count)
   fill                                   -36.4     -4.7
   final (1,076 SLVT swaps,               +11.5     +3.1
     37 cells slowed for hold)

The timing ECO inserted 58 hold buffers, against about 20 in run 46, and 67
new cells in all. Its reroute of the whole top went from 17,195 markers
after the first pass to 2,563, 2,054, 60, 11, 9 and 9 in its seventh and
last pass, where run 46 had reached none. The routing ECO rerouted the 7
nets at those markers with all other nets held (2 markers on 3 nets left),
then those 3 nets (none left in the router's count). In the flow's own
timing of the final top in ``shift``, hold at the reset pins is +82.6 ps at
SS and +14.7 ps at FF (``rx_rst_n1``) and +138.8 ps and +50.9 ps
(``core_rst_n``).

Times on this host (15 cores, ``THREADS=14``): partition final stage and
views 20:51 to 20:57, routing 20:57 to 21:44, timing ECO 21:44 to 22:36,
routing ECO, fill, final stage and views 22:36 to 22:47. The partition's
part of ``scripts/signoff.sh`` (run 49p, ``SIGNOFF_JOBS=4``, beside the top's
routing) gave SIGNOFF PASS with 27 checks passed, and its scan shift and the
comparison of its timing models with the routed partition (largest
difference 1.2 ps) pass.

Sign-off run 50
---------------

Sign-off run 50 (``SIGNOFF_RECORD=sgu_top scripts/signoff.sh sgu_top`` at
commit 1be394d with the slack row taken out of ``signoff/pending``, ``-j 8``,
25 minutes) gave SIGNOFF FAIL with 26 checks passed, failing routing and
DRC.

.. code-block:: text

   check      figure
   slack      setup +11.5 ps (func SS, release_slot[51]_reg into pending[113]_reg)
              hold +21.3 ps at SS, +11.6 ps at TT, +2.7 ps at FF (func and shift)
              hold at the reset pins in shift at FF +15.0 ps (rx_rst_n0)
   routing    2 checker markers, corner spacing on M2 and M3 between _06868_
                and net11462 and _12263_
   drc        1 marker, M3.S.6 at 177.44 80.67 um
   ir         1.47% (VDD) and 1.44% (VSS), 10.3 mV, at u_difference.g_reference[1]
   power      93.6 mW on the workload (estimate)
   mutants    28 of 30 and 20 of 20 caught
   figures    written to runs/signoff.csv (--record)

The project checks of the same script all pass (11 passed, the summary
counting the sign-off as the twelfth):

.. code-block:: text

   check                      figure
   flat timing                func SS setup +5.5 ps, hold +19.7 ps; func FF hold +2.7 ps;
                              shift SS hold +22.2 ps, shift FF hold +4.3 ps
   clock hierarchy            core_clk 468.6 to 536.2 ps at SS, skew 67.6 ps
   lane report                x from -15.8 to +7.8 ps at the top's pins, spread at most
                              1.2 ps (runs/lane_report.txt)
   SLVT share                 4.4% of the top's cells, 2.4% overall
   utilization                53.7% routed
   scan shift                 10 chains, 29,376 flops

The markers of routing and DRC are the fault of the routing ECO that run 45
met: the router sees held nets as special wiring and does not check corner
spacing against them. Net ``_06868_`` was at a spacing marker to VSS after
the timing ECO's reroute, and its new wire came within corner spacing of two
held nets. Run 46 did not meet the fault, since its timing-ECO reroute ended
with no marker. The rows of ``signoff/pending`` list the two items with
these figures (commit 590d774).

Sign-off run 51 and release run 51r
-----------------------------------

Sign-off run 51 (``signoff run signoff/sgu_top.toml -j 8`` in a separate
output folder at commit 590d774, 30 minutes beside the partition's release
run) gave SIGNOFF OPEN with 27 checks passed and routing and DRC open on the
rows above. No other item failed. ``signoff run --release`` of the partition
at the same commit (run 51r, ``-j 4``, 14 minutes) gave SIGNOFF PASS with 27
checks passed, on the GDS of run 49. No release run of the top was made at
this commit, since its open items fail ``--release``.

Clean run 52
------------

Commit 67bbe12 rephrased comments in the RTL, flow and constraints and
changed no code line, checked by comparing each file with its comments
stripped. It changes the stamps of every stage, so run 52 is
``make -j2 signoff THREADS=14`` in a new clone of 67bbe12 with an empty
build folder, started at 23:17. Its synthesized netlists and the partition's
databases up to placement are the same byte for byte as those of run 36, and
the clock tree stage gives the same figures (+90.4 ps and +4.7 ps) in a
database that differs in its bytes. From global routing on the partition
differs from run 36:

.. code-block:: text

   partition                              run 36          run 52
   global route hold before repair        +0.1 ps         -2.9 ps
   cells after the repair                 13,585          13,594
   router markers, iterations 4 to 6      10, 5, 5        43, 6, 6
   routing ECO                            3 nets, 0 left  7, 43 and 14 nets, 8 left
   setup and hold after the final stage   +88.6, +1.1 ps  +88.0, +3.2 ps
   sign-off setup and hold                +88.6, +2.8 ps  +88.0, +4.3 ps

The partition's sign-off in run 52 gave SIGNOFF FAIL with 24 checks passed:
routing fails on 33 checker markers (corner spacing on M2, M3 and M4,
end-of-line rules on M4 and two shorts on M4), DRC on 5 M2.S.6
and 5 M3.S.6 markers, and LVS on one short between two entry clock nets and
two signal nets at the two shorts. Slack, scan shift and the model check
pass. These items are listed in ``signoff/pending`` for the partition. The routing
ECO's held-net rounds did not converge here. Run 52 was stopped at
00:43 in the top's clock tree stage, since the top's sign-off needs a
passing partition.

The cause of the difference from the clock tree on is not known. The flow
files differ from those of run 36 in comments only, the thread count is the
same, and run 36 ran on another host.

Run 53: the partition's detailed routing without the stop
----------------------------------------------------------

Run 53 ran the partition's routing stage of 67bbe12 again on the clock tree
database of run 52, in a scratch folder at ``THREADS=14``, with the router
allowed up to 64 iterations in place of 7. The first seven iterations
repeated run 52 exactly. The stubborn-tile iterations then converged:

.. code-block:: text

   iteration  0      1      2      3    4    5    6    7     8    9     10   11
   markers    8,672  1,746  1,343  133  43   6    6    1     1    1     1    0
   minutes    (39 in all for 0 to 6)          9.5   0.6  5.6   0.6  5.3

Detailed routing took 60.5 minutes and ended with no marker (``STAGE rx_port
route drc 0``), so the routing ECO has nothing to reroute. Commit 04223a6
takes the partition's limit to 64 iterations. The top keeps its limit of 7
iterations, since its stubborn-tile iterations have not been timed.

Run 53s carried this database through the rest of the partition's flow at
04223a6 (``make rx_port-views THREADS=14 -o build/rx_port/7_route.odb`` in a
new clone, with the stages up to the clock tree taken from run 52, whose
stamps held). The routing ECO found no marker, and fill and the final stage
gave setup +88.0 ps and hold +3.2 ps. The partition part of
``scripts/signoff.sh`` then gave SIGNOFF FAIL with 24 checks passed, where
routing, DRC and LVS failed only on the partition rows of
``signoff/pending``, under which nothing failed any more. Scan shift and the
model check (largest difference 1.2 ps) pass. With the rows removed
(commit a089a72), sign-off run 54 on the same database (``-j 12``, 9 minutes) gave SIGNOFF
PASS with 27 checks passed.
Runs 53 and 53s are not clean runs: the route stage ran in a scratch folder
and was passed to make with ``-o``.

Not done
--------

The trials of run 45 (held-net reroute of the nets at checked markers, twice
the spacing for the rerouted nets, an incremental reroute with all nets
regular) did not converge on 27 markers. A check of the final top of run 49
with the router's checker on two grids, to be followed by a reroute of the
two markers' nets alone, was started in a scratch folder beside the clean
run 52. Its checking session reached 35 GB within four minutes and was
stopped before it reported, to keep the clean run within the 47 GB of the
host. No repair of the routing ECO was tried. Run 49 is not a clean run
from an empty build folder, since the partition and the top up to the clock
tree were kept by their stamps.
