Top rebuild for skew, IR drop and flat timing
=============================================

Sign-off run 42 repeated the sign-off of the run 36 top at commit 81822bb,
after the stale pending row for its slack was removed. It gave SIGNOFF OPEN
with 28 checks passed and the IR check open: 2.80% on VDD and 2.84% on VSS
against the 2% share of the top. The project checks of run 36 also missed
the ``core_clk`` skew through the hierarchy (121.0 ps at SS against 100 ps)
and flat timing (setup at ``scan_in[9]``, -61.6 ps). Run 43 builds the top
again from synthesis with the fixes below, at commit 943adba and
``THREADS=14``, on the partition of run 36, whose stages the stamps kept.

Clock skew
----------

A probe timed each top flop of run 36 on its SPEF and grouped the flops by
clock gate and by leaf net.

.. code-block:: text

   group                          flops  min    mean   max    (ps, SS)
   ungated flops                  1,342  462.3  502.7  522.0
   u_difference.u_result_gate       474  535.9  568.3  583.3
   124 other gated branches      4,982  branch means 514.5 to 554.8

One flop (``u_scheduler.pick_slot_held[2]_reg``) hung on a tree net above
the leaves, 23 ps ahead of all others. The balancing of the flow measured
the ungated flops as one branch and delayed it at the root of the register
tree. That root also feeds every clock gate, so each stage delayed all
branches alike, and after its three rounds the branch means still lay 38 ps
apart (505.6 to 543.6 ps in the estimate of the tree). The routed tree then
added about 25 ps to the difference branch and 10 ps to the other gated
branches relative to the ungated flops.

The balancing now delays ungated flops leaf by leaf, in front of their clock
pins, and gated branches at their clock gates. It takes only the whole
stages that fit below the latest mean, since rounding to the nearest stage
raised the latest group by a stage in each round (seen in the first CTS
probe). An SRAM clocked more than half a stage after the mean of the flops
is fed from one tree level higher. On run 36's placement the tree then
spread the hierarchy over 51.8 ps at SS in the estimate, against 90.2 ps.

IR drop
-------

The drop of the top peaks at the time-difference SRAMs. A probe rebuilt the
grid of the run 36 top in OpenROAD and solved it at the 133 feed points of
each net with the power of sign-off run 42. It gave the same 2.80% as the
sign-off for VDD and 2.84% for VSS. Setting the sheet resistance of one
layer at a time to nearly zero gave these drops on VDD:

.. code-block:: text

   layer set to zero     none  M1    M2    V1-V3,M3,M4  V4    M5   V5    M6   V6,M7
   worst drop, mV        19.6  15.9  15.8  15.3         18.9  9.9  19.1  7.1  5.6

M7 straps twice as wide gave 2.72%, M7 straps at twice the density 2.49%,
M6 straps at three times the density with M7 at twice 1.41% (VDD) and 1.32%
(VSS). Denser M5 straps over the SRAMs gave nothing more. Run 43 uses M6
straps every 1.8 um and M7 straps every 5.4 um, with the widths that passed
the deck before. M6 and M7 carry 32,130 um and 45,518 um of signal wire in
run 36, under a tenth of either layer.

Flat timing
-----------

The flat miss at ``scan_in[9]`` came from the reference of its input delay.
The constraints count a scan input from the mean arrival of its clock. Only
partition registers take ``rx_clkN``, so the top view measured from the pin,
and flat timing from a FIFO register of the partition 235 ps later at SS.
The rx chains' inputs now count from the ``rx_clkN`` pin, as the lanes do.
On run 36, flat timing with that change shows two other misses, which the
first one had hidden:

* Hold at ``scan_in[7]`` at FF, -5.2 ps at 3 endpoints, where the top view
  has +4.7 ps. The timing ECO of run 43 repairs hold at the four rx chain
  inputs as if they came 15 ps earlier.
* Setup of ``core_rst_n`` into the reset synchronizer of ``u_port3``,
  -35.2 ps (and -6.7 ps at ``u_port2``), where the top view has +225.4 ps.
  The reset is bounded by ``set_max_delay 1000 -ignore_clock_latency``,
  while its input delay counts from the mean clock arrival. Flat timing
  therefore starts the path 568.5 ps after the edge and gives it 985 ps in
  all, where the partition model credits its own clock insertion. The path
  from the pin to the synchronizer takes 452 ps. This run does not change it.

Run 43 and sign-off run 44
--------------------------

Run 43 (commits 943adba to 75de9e2, ``make -j2 views THREADS=14`` in the
clone of run 36, partition stages kept by their stamps) gave these figures
on the top:

.. code-block:: text

   stage                    setup ps  hold ps  core_clk top flops at SS
   clock tree (estimate)       +5.0     +4.4   468.8 to 510.8 (42.0 through the hierarchy)
   global route, repaired      +1.8     +0.2   489.4 to 547.6
   extracted, timing ECO      -61.5    -16.1   487.2 to 535.3
   fill                       -31.0     -4.4   483.2 to 533.1
   final (805 SLVT swaps,      +0.1     +0.2
   12 cells slowed for hold)

Detailed routing went from 18,168 to 6 markers, the reroute of the timing
ECO to 19. The routing ECO then stopped in its second round with DRT-0053;
each round after the first now runs in a new session, and from the second
round on it also reroutes the nets of the cells under the markers, which
brought the router's count to 0.

Sign-off run 44 (at 75de9e2 with the partition of run 40): SIGNOFF FAIL,
25 passed. IR drop 1.47% (VDD) and 1.44% (VSS, 10.3 mV), so its pending row
failed as stale and is removed. Setup +0.07 ps, hold +1.2 ps, power
93.6 mW, mutants 28 of 30 and 20 of 20. Routing failed with 22 checker
markers and DRC with 8 deck markers (M2.S.6, M3.S.6, M5.S.2), all at nets of
the routing ECO: the router sees held nets as special wiring and does not
check corner and end-of-line spacing against them. A check of the rerouted
regions in the session of the round read the same stale view and found
none; a check in a new session found 11 false markers at the edges of its
regions on the signed-off partition and was stopped before it changed the
partition, so both were taken out. Both items are in ``signoff/pending``.

Project checks on run 43: clock hierarchy pass (core_clk 462.0 to 533.1 ps
at SS, skew 71.1 ps, 47.1 ps at FF), lane report, scan shift, reset
x-check, latency, SLVT share (3.8% top, 2.2% overall) and utilization
(53.7% routed) pass. Flat timing misses setup at SS by 11.2 ps from
``core_rst_n`` and hold in shift at FF by 0.6 ps at ``scan_in[8]``.

The partition release run (``signoff run --release`` at 5d7ccf0, 14
minutes) gave SIGNOFF PASS with 27 passed. A sign-off run of the top with
the new pending rows and its release run were started at 411819a and
stopped unfinished at the end of the session, so the top has no OPEN
verdict on run 43 yet and release 1.0 is not made.
