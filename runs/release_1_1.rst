Run 80: release 1.1 from the sources
====================================

Release 1.1 takes the saturating counters and two repairs of the receive
port (*Design of hailstone-sgu*, section Release 1.1). The repairs change the
partition, so both levels are laid out again from the sources with the flow
of release 1.0, on a new host with an empty build folder
(``make -j2 signoff THREADS=14`` in the main checkout). The constraints of the
partition gained a 500 ps maximum delay on the bits of its Gray bundles.

Partition: two markers that the router kept
-------------------------------------------

The first detailed route of the partition reached 2 markers in its 7th
iteration and kept them through the 32nd, at up to 10 minutes an iteration,
and was stopped there:

.. code-block:: text

   iteration   0     1     2     3    4   5   6   7 ... 32
   markers     6410  1404  1107  174  54  12  12  2 ... 2

The route stage then stopped the router after its 9th iteration and left
the markers to the routing ECO. Its held rounds did not converge:

.. code-block:: text

   STAGE rx_port route drc 2
   STAGE rx_port eco round 1 reroutes 2 nets and holds 13322
   STAGE rx_port eco check 1 checks 2 rerouted nets in 1 boxes: 2 markers against other nets
   STAGE rx_port eco round 2 reroutes 27 nets and holds 13297
   STAGE rx_port eco check 2 checks 27 rerouted nets in 1 boxes: 24 markers against other nets
   STAGE rx_port eco round 3 reroutes 107 nets and holds 13217
   STAGE rx_port eco drc 87

The sign-off of that layout (row 80a) passed 26 checks and failed routing
and DRC on the 87 markers, and the record on the new figures. Both of the
router's markers lay on M4 between the root net of a FIFO entry clock and a
supply:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:clknet_0_u_fifo_storage.g_entry\[25\].entry_clk net:VSS
     bbox = (13.3280, 45.3360) - (13.4320, 45.3480) on Layer M4
   violation type: Short
     srcs: net:clknet_0_u_fifo_storage.g_entry\[23\].entry_clk net:VDD
     bbox = (13.5200, 28.8960) - (13.6240, 28.9020) on Layer M4

The root nets carry the tree's non-default rule, with double spacing, and
their M4 wires ran along the M4 landings of the vias of the M5 straps. The
deck found the same spacing fault (M4.S.1 at 13.57, 28.87 um). An
incremental route on the routed database with every other net regular,
tried on the side, stopped at once on DRT-1231 at an untouched scan enable
pin (``u_queues.g_bank[3].u_queue.entry[166]_reg/SE``).

Commit 2f5ed4e routes the partition's clock nets without the non-default
rule. The router then ended clean in its 5th iteration, about 10 minutes
after global routing, and the routing ECO had nothing to do:

.. code-block:: text

   iteration   0     1    2    3   4
   markers     4252  660  426  26  0

Partition figures
-----------------

Sign-off row 80p, against release 1.0 (row 70p):

.. code-block:: text

   figure                release 1.1 (80p)   release 1.0 (70p)
   synthesized cells     11,992              11,870
   die                   5,141.3 um2         5,101.8 um2
   setup at SS           +90.7 ps            +88.0 ps
   hold at FF            +2.0 ps             +4.1 ps
   power                 3.055 mW            2.944 mW
   clock skew            28.4 ps             27.5 ps
   IR drop               0.23%               0.16%
   routing, DRC, LVS     pass                pass

Sign-off 80p passed 28 checks and failed only the record, whose figures
moved with the design: power, the exceptions (7 against 6) and the
endpoints that they cover (919 against 850), and the sum of maximum delays
(1.5 ns against 1.0), all from the Gray bundles' new bound. The partition's
scan shift and the timing models against the routed partition passed. Row
80r is ``signoff run --record`` on the same build, which rewrote those
figures in ``runs/signoff.csv``.

The lanes at the final stage of the partition: x from -21.9 to -15.0 ps at
SS (spread 7.0 ps) and from -26.9 to -21.1 ps at FF (spread 5.8 ps).

Top
---

The top was synthesized to 38,128 cells (release 1.0: 38,085) and its
floorplan gives a core of 198.50 by 298.89 um. Its flow ran on the clean
partition with the settings of release 1.0, the clock tree's non-default
rule kept:

.. code-block:: text

   STAGE sgu_top place wns_ps -117.0 tns_ps -8409.7 hold_wns_ps -39.5 cells 41738
   STAGE sgu_top cts wns_ps -33.3 tns_ps -389.9 hold_wns_ps 3.4 cells 45964
   STAGE sgu_top grepair wns_ps 0.3 tns_ps 0.0 hold_wns_ps 1.2 cells 46802
   STAGE sgu_top route drc 0
   STAGE sgu_top timing_start wns_ps -75.1 tns_ps -8735.5 hold_wns_ps -70.0 cells 46802
   STAGE sgu_top timing_repair wns_ps 5.0 tns_ps 0.0 hold_wns_ps 2.0 cells 46926
   STAGE sgu_top timing eco: 124 new cells, 232 moved or resized, 47014 nets to route again

The first detailed route converged in its 7th iteration (13,640, 2,389,
1,672, 68, 6, 6, 0 markers; release 1.0: 18,155, 2,831, 2,219, 128, 6, 6, 0).
As in release 1.0, the extracted wires of that route leave setup and hold
short (-75.1 ps and -70.0 ps), and the timing ECO repairs them on the
extraction and routes the block again.

The timing ECO's route converged in its 8th iteration (12,852, 2,239, 1,676,
44, 4, 2, 2, 0), and the routing ECO had nothing to do. After fill, setup
was -45.0 ps and hold -8.4 ps; the final stage swapped 846 cells to SLVT and
slowed 19 for hold:

.. code-block:: text

   STAGE sgu_top fill wns_ps -45.0 tns_ps -1109.7 hold_wns_ps -8.4 cells 189444
   SWAP cells swapped 846
   SWAP hold cells slowed 19
   STAGE sgu_top final wns_ps 12.4 tns_ps 0.0 hold_wns_ps 0.1 cells 189444

The project checks on the final top (``scripts/signoff.sh``, run 80):

.. code-block:: text

   sgu_top scan shift            pass, 10 chains, 29,492 flops
   four-state reset simulation   pass, 0 unknown control outputs
   FIFO output to link latency   pass, 8 cycles
   full saturation case          pass
   lane report                   pass, x -16.3 to +5.7 ps from the top's pins, spread at most 0.9 ps
   flat timing                   FAIL, hold at FF in func -13.1 ps (1 endpoint), scan_in[0] to
                                 u_completion.g_slot[1].g_bank[5].column[3]_reg/SI
   clock hierarchy               pass, core_clk 484.5 ps and skew 97.0 ps at SS
   SLVT share                    pass, 8.7% of the top's cells, 4.4% overall
   utilization and outline       pass, 52.0% at the floorplan, 53.8% final

The top's sign-off (row 80t) was still running when the work landed. Of the
checks that had ended, all passed but two:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 2 pins over; worst place9053/A 0.3452 ns (at most 0.32),
                      place9063/A 0.325 ns (at most 0.32), in both modes
   FAIL  slack        hold/func/FF: -0.000778 ns, scan_in[0] to
                      u_completion.g_slot[1].g_bank[5].column[3]_reg/SI, in both modes

Bench, gate-level runs, RTL equivalence, coverage and mutants had passed by
then too. The deck, the faults and the record had not ended.

The same scan input path misses hold in flat timing by 13.1 ps, where the
flow's final stage read +0.1 ps as the block's worst hold. It counts
``scan_in[0]`` from the register that the constraints pick as nearest the
mean clock arrival, which differs between sessions. Both misses are for an
ECO on the routed top.

Top: the repair ECO (run 81)
----------------------------

The timing ECO's route of run 80 had moved the slew at ``place9053/A`` from
215.8 ps, on the extracted wires of the first route, to 349.7 ps after fill,
with no cell moved: its net ``net9064`` spans 168 um, and its new
north-south run lay mostly on M3. The top's own chains start at
``scan_in[0]`` and ``scan_in[1]``, which the timing ECO repaired with the
constraints' budget alone, while flat timing counts ``scan_in[0]`` from
another register than sign-off and read its hold 12.3 ps worse.

Commit 8e0615d adds the repair ECO stage (``flow/lib/repair_eco.tcl``,
settings in ``flow/sgu_top/setup_repair.tcl``) between the timing ECO and
the routing ECO of the top. It extracts the timing ECO's routed block,
buffers the nets whose slew lies within 20% of the limit, repairs hold to
2 ps with ``scan_in[0]`` and ``scan_in[1]`` 20 ps and 10 ps earlier than the
constraints let them come, legalizes the new cells with all others locked,
and routes the top again. Run 81 is that stage and the stages after it on
run 80's build, in the same build folder:

.. code-block:: text

   STAGE sgu_top repair_start wns_ps -45.0 tns_ps -1109.7 hold_wns_ps -20.9 cells 46926
   [INFO RSZ-0038] Inserted 14 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   STAGE sgu_top repair wns_ps -40.8 tns_ps -1067.4 hold_wns_ps 2.2 cells 46950
   STAGE sgu_top repair eco: 24 new cells, 0 moved or resized, 47138 nets to route again
   STAGE sgu_top repair eco drc 0
   STAGE sgu_top fill wns_ps -32.2 tns_ps -1050.0 hold_wns_ps 2.7 cells 189491
   SWAP cells swapped 772
   SWAP hold cells slowed 1
   STAGE sgu_top final wns_ps 10.4 tns_ps 0.0 hold_wns_ps 3.1 cells 189491

The hold of ``repair_start`` (-20.9 ps) is counted with the earlier
``scan_in[0]``. The route converged in its 8th iteration (17,260, 2,502,
1,789, 32, 8, 7, 7, 0 markers) in 31.7 minutes at 14 threads, and the
routing ECO had nothing to do. The slew reports of fill and of the final
stage list no pin. ``core_clk`` reaches the top's 6,798 flops with 53.8 ps of
skew at SS and 47.3 ps at FF (the final stage's own report).

Two ways to route only the changed nets were tried first, on the same
repair and in the same folder, and left out of the stage. With the other
nets' wires kept, the router stopped in its third iteration on DRT-1231 at
``g_link[2].u_link.skid[8]_reg/SI``, a pin of a cell that the repair had
not touched. With the wires of the nets beside the new cells dropped too,
it stopped there again; with that pin's net dropped as well, it kept 639
markers from its 5th iteration to its last, 576 of them spacing between
clock nets with the tree's non-default rule and the supplies on M1 and M2.
``drt::check_drc`` over the whole written database found no marker against
a supply. The stage therefore routes the whole top, as the timing ECO does.

Sign-off of release 1.1 (run 81)
--------------------------------

``scripts/signoff.sh`` ran both parts on the final layouts, the partition
with ``SIGNOFF_RELEASE=rx_port`` (row 81p) and the top first with
``--record`` alone (row 81r), since the command refuses ``--release`` and
``--record`` in one run, and then with ``SIGNOFF_RELEASE=sgu_top`` (row 81t).
All three end with SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS rx_port: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS sgu_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
   SIGNOFF PASS sgu_top: 31 passed; not applicable: frozen, antenna, rebuilt

The summary of the release run: ``13 passed, 0 failed``, with every project
check of both parts. Figures of the top's release run (row 81t), from its
``report.json``:

.. code-block:: text

   figure                release 1.1 (81t)   release 1.0 (62t)
   setup at SS           +10.4 ps            +12.5 ps
   hold at FF            +3.1 ps             +3.2 ps
   hold at SS            +16.0 ps            +12.8 ps
   core_clk skew, top    53.8 ps             66.2 ps
   die                   200.66 x 301.05 um  200.12 x 300.24 um
   IR drop               1.52% (10.6 mV)     1.47%
   power                 93.5 mW             94.1 mW
   mutants               93.3% and 100%      93.3% and 100%
   routing, DRC, LVS     pass                pass

The deck ran on 131 of the top's 651 windows, which is what the sign-off
command draws for a run, and judged no marker outside the 13 rules that
stock blocks break too. Mutant 5 (``rx_fifo_clear.sv``, line 73) and mutant
9 (``write_allocator.sv``, line 88) survive at the top, as they did before.

The project checks of run 81 (``scripts/signoff.sh``):

.. code-block:: text

   rx_port scan shift            pass, 2 chains, 5,657 flops
   timing models                 pass, largest difference 1.3 ps at FF over 160 arcs
   sgu_top scan shift            pass, 10 chains, 29,492 flops
   four-state reset simulation   pass, 0 unknown control outputs
   FIFO output to link latency   pass, 8 cycles
   full saturation case          pass, 833,177 cycles
   lane report                   pass, x -16.3 to +5.7 ps from the top's pins, spread at most 0.9 ps
   flat timing                   pass: setup +7.3 ps at SS, hold +2.0 ps at FF (func);
                                 hold +2.3 ps at FF (shift)
   clock hierarchy               pass, core_clk at most 475.9 ps, skew 94.1 ps at SS
   SLVT share                    pass, 8.5% of the top's cells, 4.3% overall
   utilization and outline       pass, 52.0% at the floorplan, 53.8% final

In flat timing the top's own worst hold at FF is +3.1 ps, from
``g_link[3].u_link.skid[24]_reg`` to ``g_link[3].u_link.skid[171]_reg/SI``,
where run 80 had -13.1 ps at ``scan_in[0]``. The worst hold of all lies inside
the partitions (+2.0 ps), as in run 80.

Clean run 82
------------

Run 82 is ``make -j2 signoff THREADS=14`` in a fresh clone of commit 66bd927
with an empty build folder. Its partition came out the same as run 80's: the
final netlist and DEF of ``rx_port`` equal run 80's byte for byte, and so
does the top's synthesized netlist. The partition's route was clean in its
5th iteration (6,864, 1,113, 736, 28, 0 markers), and its sign-off gave
SIGNOFF PASS with 28 checks (row 82p; the lock is not applicable there, as
the clone has no locked limits beside it); its scan shift and timing-model
checks passed. Its top stopped in the repair ECO when the host was
replaced.

Clean run 83: the top misses setup
----------------------------------

Run 83 builds both levels with ``make -j2 sgu_top-final signoff-rx_port
THREADS=14`` in the main checkout, laid anew on a new host, with an empty
build folder. The partition came out as in runs 80 and 82 (rx_port's
figures equal theirs) and passed its sign-off with 29 checks (row 83p). The
top was placed with the partition's final views, and its stages through
the timing ECO gave the same figures as run 82's (the last line is the
repair ECO's reading of the timing ECO's extracted wires):

.. code-block:: text

   STAGE sgu_top place wns_ps -117.0 tns_ps -8075.4 hold_wns_ps -41.0 cells 41686
   STAGE sgu_top cts wns_ps -71.3 tns_ps -553.9 hold_wns_ps 4.6 cells 45909
   STAGE sgu_top grepair wns_ps 5.0 tns_ps 0.0 hold_wns_ps 3.3 cells 46346
   STAGE sgu_top route drc 4
   STAGE sgu_top timing_start wns_ps -73.3 tns_ps -6395.7 hold_wns_ps -70.0 cells 46346
   STAGE sgu_top timing_repair wns_ps 5.2 tns_ps 0.0 hold_wns_ps 2.2 cells 46448
   STAGE sgu_top timing eco drc 0
   STAGE sgu_top repair_start wns_ps -46.2 tns_ps -1034.6 hold_wns_ps -12.7 cells 46448

The timing ECO repairs on estimates and routes the top with a new global
route, which moved setup from +5.2 ps to -46.2 ps and hold from +2.2 ps to
-12.7 ps on its extracted wires (``repair_start``). The worst hold path
there runs from ``pick_mask[11]_reg`` to
``u_difference.g_reference[3].u_reference.wdata[38]_reg``. The repair ECO
of commit ca4079d repaired only slew and hold on those wires and then
routed the top again with a new global route as well, so the delays it had
repaired moved again. Sign-off of a clean build of commit ca4079d, outside
this table, reads setup -30.2 ps at SS (``u_port3/wq_data[24]`` to
``u_scheduler.candidate[25]_reg``) and hold -12.6 ps at FF on that hold
path.

The repair ECO now repairs setup to 10 ps as well as hold, to 8 ps, and
routes the top again in detail along the timing ECO's global-route guides:
it drops every wire, keeps the guides, runs the global router
incrementally so that only the nets that the repair changed get new
guides, and checks that every signal net has one. A trial of the stage on
run 83's routed partition (setup margin 100 ps, hold margin 10 ps, 4
threads) found every net guided, routed clean in its 7th iteration (7,234,
1,093, 846, 35, 4, 4, 0 markers), and came out at hold
+5.4 ps and setup +90.1 ps where the repair had estimated +10.0 ps and
+90.7 ps. On the top of run 83:

.. code-block:: text

   [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
   [INFO RSZ-0094] Found 153 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 151 hold buffers.
   STAGE sgu_top repair wns_ps -10.0 tns_ps -12.4 hold_wns_ps 8.0 cells 46612
   STAGE sgu_top repair eco: 164 new cells, 157 moved or resized, 46660 nets to route again
   STAGE sgu_top repair eco drc 0
   STAGE sgu_top fill wns_ps -43.8 tns_ps -311.5 hold_wns_ps 7.3 cells 189064
   SWAP cells swapped 322
   SWAP hold cells slowed 0
   STAGE sgu_top final wns_ps -43.8 tns_ps -182.9 hold_wns_ps 7.3 cells 189064

The route was clean in its 7th iteration (16,562, 2,517, 1,635, 77, 8, 8, 0
markers) in 42.5 minutes at 14 threads, with a peak of 30.4 GB. Hold held:
repaired to 8.0 ps, it came out at +7.3 ps after fill, and the fill and
final stages list no slew, capacitance or fanout violation. Setup did not:
the repair could not bring the worst endpoints past -10.0 ps on its
estimates, and the extracted route left -43.8 ps, where the threshold swap
found every cell of the worst path already SLVT.

The worst path runs from ``u_port3/wq_data[24]`` (306.3 ps after the
partition's clock pin at SS) through about 28 stages of the top to
``u_counters.duplicate_held[10]_reg``. Read on the repair ECO's input, the
same path had -24.8 ps; after the stage it has -43.8 ps, and of its stages
two grew by more than 2 ps: the one after ``place6486``, which the repair
had sized up (+10.4 ps), and the load ``rebuffer13397`` of the five-load net
of ``place11097`` (+12.5 ps). The next endpoints of the final stage are
``u_banks.g_bank[10].u_bank.u_sram/we_in`` (-29.6 ps),
``u_counters.duplicate_held[11]_reg`` (-23.8 ps) and
``u_scheduler.candidate[15]_reg`` (-20.8 ps), all from ``u_port3``'s write
queue outputs.

The placement of run 83's final top (cell centres, in um) shows why the
wires are long: the pin ``u_port3/wq_data[24]`` lies at (90.9, 46.8);
``place12455`` at (99.6, 99.0) and ``place12454`` at (125.9, 181.0) carry
it north to ``_44974_`` at (159.3, 256.4), placed beside its other load
``rebuffer13330``; ``place11098`` and ``place11097`` at (127.0, 186.7) bring
it south again to the gates at (125 to 162, 91 to 135); ``place6486`` at
(155.6, 107.1) drives ``_51929_`` at (127.1, 156.7), and the capture
register ``u_counters.duplicate_held[10]_reg`` lies at (128.9, 236.1).
The five worst paths of sign-off's report (row 83t) all pass through
``_44974_``. Repair after placement can buffer and size this path but not
move its gates, so its closure lies in placement or in the capture clocks.

Trial 83m tested that reading on run 83's repair ECO database, outside the
flow and ``make``: a one-off script moved ``_44974_`` and ``place11098`` to
2 um and 4 um east of ``place12454`` (to (127.44, 180.90) and (129.44,
180.90)), legalized them with every other cell locked, and routed the top
again as the repair ECO does, along the guides (clean in its 7th iteration:
16,195, 2,592, 1,920, 55, 3, 3, 0 markers); the fill and final stages of
the flow then ran on it unchanged:

.. code-block:: text

   STAGE sgu_top fill wns_ps -9.7 tns_ps -71.0 hold_wns_ps 6.5 cells 189066
   SWAP pass 1: 49 endpoints under 10.0 ps, 220 cells swapped, worst 10.3 ps
   STAGE sgu_top final wns_ps 10.3 tns_ps 0.0 hold_wns_ps 6.5 cells 189066

Setup went from -43.8 ps to +10.3 ps and hold stayed met (+6.5 ps), with no
slew, capacitance or fanout violation in the final stage's report. The
trial layout was not signed off; the move ECO stage of run 84 makes the
same move in the flow.

A second round of the stage on the extracted wires of the first (setup
-43.8 ps, hold +7.2 ps) repaired setup to -15.2 ps on its estimates, again
with RSZ-0062, with 9 new cells and 59 moved or resized. It was stopped in
its route, since even its estimate missed, and the stage runs one round.

Sign-off of run 83
~~~~~~~~~~~~~~~~~~

``scripts/signoff.sh sgu_top`` on run 83's final top (row 83t) ends with
``11 passed, 2 failed``: the sign-off command and flat timing.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.043799 ns (at least 0), u_port3/wq_data[24] to
         u_counters.duplicate_held[10]_reg/D; 16 of 14709 endpoints miss, by 0.1829 ns in all
   FAIL  record       16 of 17 items passed
         fail setup_slack_ns: -0.043799, recorded as 0.010356 (within 0.02)
   SIGNOFF FAIL sgu_top (not signed off): 29 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt

Every other check of the command passes, the deck, LVS, the routing check
and electrical among them; hold is met at +7.3 ps at FF in both modes
(``hold_slack_ns=0.007308``), so the hold miss of the clean build of
ca4079d at ``pick_mask[11]_reg`` is gone; its setup miss is not. The
record fails because its setup figure moved with the miss; it was not
renewed. Mutants 5 and 9 survive, as before.

The project checks of run 83:

.. code-block:: text

   rx_port sign-off              pass, 29 checks (row 83p)
   rx_port scan shift            pass
   timing models                 pass
   sgu_top scan shift            pass, 10 chains, 29,492 flops
   four-state reset simulation   pass, 0 unknown control outputs
   FIFO output to link latency   pass, 8 cycles
   full saturation case          pass, 833,177 cycles
   lane report                   pass, x -16.3 to +5.7 ps from the top's pins, spread at most 0.9 ps
   flat timing                   FAIL: func setup at SS -50.7 ps, 23 endpoints, worst
                                 u_port3/wq_data[24]_reg to u_counters.duplicate_held[10]_reg;
                                 hold +2.0 ps at FF inside the partitions, +7.3 ps in the top;
                                 shift met at SS and FF
   clock hierarchy               pass, core_clk 417.3 to 488.5 ps, skew 71.1 ps at SS
   SLVT share                    pass, 7.7% of the top's cells, 3.9% overall
   utilization and outline       pass, 52.0% at the floorplan, 53.8% final

Flat timing starts the worst path at the write queue's register inside
``u_port3`` and reads it 6.9 ps worse than sign-off does with the partition
model.

Run 84: the move ECO
--------------------

The move ECO is a flow stage of the top between the repair ECO and the
routing ECO (``flow/lib/move_eco.tcl``, with the moves in
``flow/sgu_top/setup_move.tcl``). It moves each named cell into the row of
its named anchor, at an offset east of it, after checking that the cell is
driven by its anchor or by a cell moved before it; it legalizes the moved
cells with every other cell locked and routes the top in detail along the
repair ECO's guides, as the repair ECO does. The top's moves are those of
trial 83m: ``_44974_`` and ``place11098``, 2 um and 4 um east of
``place12454``.

Run 84 is ``make sgu_top-final THREADS=14`` in run 83's build folder on the
flow of commit 65efdd0, then ``make -j2 signoff THREADS=14``. The stamps
kept every stage of both levels up to the top's timing ECO and reran the
top's repair ECO, whose settings file had gained comments since run 83;
the repair ECO gave run 83's figures again, and the stages after it ran
anew:

.. code-block:: text

   STAGE sgu_top repair wns_ps -10.0 tns_ps -12.4 hold_wns_ps 8.0 cells 46612
   STAGE sgu_top repair eco: 164 new cells, 157 moved or resized, 46660 nets to route again
   STAGE sgu_top repair eco drc 0
   STAGE sgu_top move eco: _44974_ from (159.08, 256.23)
   STAGE sgu_top move eco: place11098 from (158.81, 255.69)
   STAGE sgu_top move eco: _44974_ to (127.44, 180.90)
   STAGE sgu_top move eco: place11098 to (129.44, 180.90)
   STAGE sgu_top move eco drc 0
   STAGE sgu_top eco drc 0
   STAGE sgu_top fill wns_ps -9.7 tns_ps -71.0 hold_wns_ps 6.5 cells 189066
   SWAP pass 1: 49 endpoints under 10.0 ps, 220 cells swapped, worst 10.3 ps
   STAGE sgu_top final wns_ps 10.3 tns_ps 0.0 hold_wns_ps 6.5 cells 189066

(The move lines give the cells' origins, in um.) The move ECO's route was
clean in its 7th iteration (16,195, 2,592, 1,920, 55, 3, 3, 0 markers) in
46.6 minutes at 14 threads, with a peak of 30.2 GB; the stage took 48
minutes. Its database equals trial 83m's byte for byte, and so does the
final DEF.

``make -j2 signoff THREADS=14`` then wrote the views of the top (the
partition's were kept) and ran ``scripts/signoff.sh`` on both levels:
SIGNOFF PASS at the partition (row 84p, 29 checks, the figures of row 83p)
and at the top (row 84t), and 13 project checks passed, 0 failed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: ... setup_slack_ns=0.010331 hold_slack_ns=0.00651 ...
   SIGNOFF PASS sgu_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top meets setup at SS with +10.3 ps and hold with +6.5 ps at FF and
+25.4 ps at SS in both modes; it drops 1.52% of the supply (10.6 mV, at
``u_difference.g_reference[1].u_reference.u_sram``) and draws 93.5 mW with
its four partitions (estimates). Mutants 5 and 9 survive, as before. The
record passed within its tolerances against run 81's figures
(``setup_slack_ns`` 0.010356, ``hold_slack_ns`` 0.003061).

The project checks of run 84:

.. code-block:: text

   rx_port sign-off              pass, 29 checks (row 84p)
   rx_port scan shift            pass, 2 chains, 5,657 flops
   timing models                 pass
   sgu_top scan shift            pass, 10 chains, 29,492 flops
   four-state reset simulation   pass, 0 unknown control outputs
   FIFO output to link latency   pass, 8 cycles
   full saturation case          pass, 833,177 cycles
   lane report                   pass, x -16.3 to +5.7 ps from the top's pins, spread at most 0.9 ps
   flat timing                   pass: func setup at SS +3.9 ps, u_port2/wq_data[24]_reg to
                                 u_counters.stale_held[9]_reg; hold +2.0 ps at FF inside the
                                 partitions, +6.5 ps in the top; shift met at SS and FF
   clock hierarchy               pass, core_clk 419.4 to 490.4 ps, skew 70.9 ps at SS
   SLVT share                    pass, 7.4% of the top's cells, 3.8% overall
   utilization and outline       pass, 52.0% at the floorplan, 53.8% final

Flat timing reads the worst setup path 6.4 ps worse than sign-off does with
the partition model, as it did on run 83 (6.9 ps). The lane report of run
84 is ``runs/lane_report_1_1.txt``.

On the same build, ``signoff run --release`` gave SIGNOFF PASS at the
partition (row 84q, 29 checks) and at the top (row 84u, 31 checks, the
record among them), and ``signoff run --record`` of the top (row 84r, 30
checks passed, the record not applicable) wrote the top's figures into
``runs/signoff.csv``: setup 0.010331 ns, hold 0.00651 ns, cell area
6,863.74 um2, power 93.5054 mW and wire length 637,484 um, in place of run
81's. The three ran side by side, each in a folder of its own.

Runs 85 and 86: each port's write logic level with its partition
-----------------------------------------------------------------

The move ECO mends one layout. The cause that it works around lies in
placement, and any change ahead of it gives other cells. Runs 85 and 86
look for that cause at placement and mend it there.

Run 85a is ``make sgu_top-place THREADS=14`` on the flow of commit c4e4b24
in the main checkout, on a new host with an empty build folder; its
placement gives run 83's figures (``place wns_ps -117.0 tns_ps -8075.4
hold_wns_ps -41.0``; the worst setup paths at placement are the lane inputs,
timed with ideal clocks before the tree). A one-off script outside the
repository walked the netlist of its global placement forward from each
partition's ``wq_*`` pins through logic up to the first flops and macros
(the cone lines below), and timed the worst path from each port's pins on
the estimates of its placement (the path lines):

.. code-block:: text

   cone of each port       18,264 to 18,496 cells, 3,207 flops, shared by all four ports
   own cells of each port  431 to 516 cells, mean y 204 to 219 um for every port
   worst path u_port0       +3.6 ps  519 um  to u_counters.duplicate_held[0]_reg
   worst path u_port1      +41.7 ps  455 um  to u_counters.stale_held[3]_reg
   worst path u_port2       +2.7 ps  465 um  to u_counters.stale_held[3]_reg
   worst path u_port3      -36.5 ps  813 um  to u_counters.duplicate_held[11]_reg, y 51 to 256 um

(The length is the sum of the distances between the centres of successive
cells of the path.) The forward cone is most of the top's write side,
because the completion masks take the records' slot and patch in the same
cycle. The cells that one port alone reaches, its tag compare, slot and
patch decode and pending lookup in the write crossbar, sat in the north
of the read region beside the scheduler's pending flops for all four
ports, so a record of ``u_port3`` (y 21 to 80 um) went north first.

Trial 85b made each port's own cells a region in the write channel from
the floorplan on. Global placement stopped:

.. code-block:: text

   [INFO GPL-0015] Region area:                   161.357 um^2
   [INFO GPL-0017] Fixed instances area:         2889.289 um^2
   [INFO GPL-0019] Utilization:                    -1.916 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

Commit 3c00afc therefore gathers the cells after a first global placement:
``flow/sgu_top/global_place.tcl`` finds each port's own cells by that walk,
moves them into a box against the partition's east edge, as tall as the
partition and wide enough for 25% utilization, in the order in x and y
that the placer gave them, fixes them while the rest of the top is placed
again, and then makes each box a region for legalization and the ECOs.
Trial 85c (that flow at 14 threads, on run 85a's partition) placed the
top as run 85 later did, byte for byte; its worst write-queue paths were
-33.8 ps (``u_port0`` to bank 2's write enable), +20.2, +12.5 and +5.7 ps.

Run 85 is ``make -j2 signoff`` in a fresh clone of commit 3c00afc with an
empty build folder. The partition passed its sign-off with 28 checks (row
85p; the lock is not applicable in a clone without locked limits beside
it) with run 84's figures, setup +90.7 ps and hold +2.0 ps. The top's clock
tree stage read +1.9 ps and +3.1 ps on estimates (run 83: -71.3 ps and
+4.6 ps). Its global route then needed 25 extra iterations (22.8 minutes)
to clear overflow, and the repair on those routes stopped the run:

.. code-block:: text

   STAGE sgu_top cts wns_ps 1.9 tns_ps 0.0 hold_wns_ps 3.1 cells 46543
   STAGE sgu_top groute wns_ps -1009.0 tns_ps -495595.9 hold_wns_ps -89.0 cells 46543
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (119, 262) usage=65535 limit=3400

A global route of run 85's clock-tree database outside the flow, with three
congestion iterations, left 1,264 overflowing edges (570 on M4, 641 on
M6), and 1,004 of its 1,020 congestion reports were horizontal, over the
bank block's west column at x 100 to 120 um and y 80 to 200 um. With the
lookups in the write channel, the scheduler's pending and tag bits (296
nets) cross the bank SRAMs westward and the lookups' results cross them
back, where only M6 runs horizontally above the SRAMs.

Commit 2b674f9 puts the boxes against the east edge of the bank block
instead, level with their partitions and clear of the time-difference
SRAMs' halo, so that only the write-queue bits cross the block, as the
plan has them. Trial 86b (that flow at 14 threads on run 85's partition,
``make sgu_top-cts``):

.. code-block:: text

   REGION u_port0_write: 475 cells, 51.0 um2, 3.51 x 58.32 um
   REGION u_port1_write: 447 cells, 48.6 um2, 3.35 x 58.32 um
   REGION u_port2_write: 431 cells, 47.3 um2, 3.29 x 58.32 um
   REGION u_port3_write: 516 cells, 56.0 um2, 3.89 x 58.32 um
   STAGE sgu_top place wns_ps -117.0 tns_ps -7970.6 hold_wns_ps -49.5 cells 42570
   STAGE sgu_top cts wns_ps 4.7 tns_ps 0.0 hold_wns_ps 4.9 cells 46712

   worst path u_port0       -1.0 ps  543 um  to u_banks.g_bank[2].u_bank.u_sram/we_in
   worst path u_port1      +24.9 ps  462 um  to u_counters.duplicate_held[10]_reg
   worst path u_port2       +4.4 ps  356 um  to u_counters.stale_held[8]_reg
   worst path u_port3      -23.0 ps  567 um  to u_banks.g_bank[6].u_bank.u_sram/we_in, y 22 to 260 um

The same global route outside the flow on trial 86b's clock-tree database
left 125 overflowing edges (69 on M4, 52 on M6), 113 congestion reports,
mostly beside the bank block's east column and the time-difference SRAMs
(x 110 to 130 um, y 120 to 200 um). The logic that all ports share still
spreads over the read region, and a record of ``u_port3`` still has to
reach the banks in the north.

Run 86 is ``make -j2 signoff`` in a fresh clone of commit 2b674f9 with an
empty build folder. Its partition passed sign-off again with 28 checks and
the same figures (row 86p), and its scan shift and timing-model checks
passed. The top's stages up to the clock tree equal trial 86b's byte for
byte. The first global route cleared its overflow after 11 extra
iterations (3.8 minutes, no overflow left, 887,244 um of wire), and repair
on its routes reached setup +5.1 ps and hold +5.0 ps (244 setup endpoints
repaired, 146 slew buffers, 111 setup buffers, 38 hold buffers, 1,273 cells
resized). The incremental global route of the changed nets then stopped the
run:

.. code-block:: text

   STAGE sgu_top cts wns_ps 4.7 tns_ps 0.0 hold_wns_ps 4.9 cells 46712
   CLOCK groute core_clk slow insertion mean 562.8 min 510.1 max 600.1 skew 90.0 ps, 6798 sinks
   STAGE sgu_top groute wns_ps -171.9 tns_ps -15794.0 hold_wns_ps -40.5 cells 46712
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The clock's insertion at SS grew from 466.3 ps (mean, clock tree stage) to
562.8 ps on the global routes, with 90.0 ps of skew, against 474.5 ps and
119.5 ps in run 85. The boxes of ``u_port1`` and ``u_port2`` stand in the 8 um
channel between the bank block and the time-difference SRAMs, which also
carries the pins of the bank block's east column, where the trial's
congestion lay.

Commit 88b5f88 starts each box east of every SRAM that stands level with
its partition: the bank block for ``u_port0`` and ``u_port3``, the
time-difference SRAMs for ``u_port1`` and ``u_port2``. Trial 86c is that
flow at 14 threads on run 85's partition (``make sgu_top-route`` in a folder
of its own):

.. code-block:: text

   STAGE sgu_top place wns_ps -117.0 tns_ps -7938.4 hold_wns_ps -51.2 cells 42487
   STAGE sgu_top cts wns_ps 5.2 tns_ps 0.0 hold_wns_ps 5.0 cells 46847
   CLOCK groute core_clk slow insertion mean 531.1 min 484.1 max 566.7 skew 82.6 ps, 6798 sinks
   STAGE sgu_top groute wns_ps -152.8 tns_ps -18410.9 hold_wns_ps -32.4 cells 46847
   STAGE sgu_top grepair wns_ps -12.1 tns_ps -97.5 hold_wns_ps 3.7 cells 47456

   worst path u_port0       -1.5 ps  573 um  to u_counters.duplicate_held[5]_reg, y 19 to 279 um
   worst path u_port1      +20.3 ps  416 um  to u_scheduler.candidate[13]_reg
   worst path u_port2      +12.9 ps  467 um  to u_scheduler.candidate[22]_reg
   worst path u_port3       +4.8 ps  438 um  to u_banks.g_bank[7].u_bank.u_sram/we_in

(The path lines are on the placement's estimates.) The first global route
cleared its overflow after 8 extra iterations (2.0 minutes, 861,337 um of
wire), and the incremental route after the repair ended without overflow,
so the route stage went on to detailed routing. Setup after the repair on
global routes is -12.1 ps, where run 83 had +5.0 ps; the route stage goes
on to detailed routing down to -20 ps. The detailed route
went from 20,560 markers after its 0th iteration to 3,159 after its 1st
(30.5 GB peak); the trial was stopped in its 2nd iteration at
landing, so it has no routed or extracted figures.

What failed or went unchecked
-----------------------------

- The hold slack of the partition is +2.0 ps at FF, 2.1 ps less than in
  release 1.0. Flat timing found the partitions' hold met at +2.0 ps.
- Run 80's top missed hold at ``scan_in[0]`` by 0.8 ps in sign-off and
  13.1 ps in flat timing, and slew at two pins of ``place9053`` and
  ``place9063``; its sign-off stopped with the session. Run 81's repair ECO
  mended both on a new route of the whole top, whose slews nothing but the
  fill stage's report and sign-off checks.
- Run 81 is not a clean run: it continued run 80's top from its timing ECO
  in the same build folder, after three trials of the repair stage there.
- The top's setup closure rests on the move ECO, which names two cells of
  the layout that 14 threads give. Without it the top misses setup at SS
  by 43.8 ps in the flow's final stage (row 83) and in sign-off (row 83t,
  16 endpoints, 182.9 ps in all), and by 50.7 ps in flat timing. With it
  the margin is +10.3 ps in sign-off and +3.9 ps in flat timing (run 84).
  Commits 3c00afc and 2b674f9 change the placement that pulled the cone of
  ``u_port3``'s write-queue outputs north, and take the move ECO out of the
  flow (runs 85 and 86).
- Run 84 is not a clean run: it kept run 83's stages up to the top's
  timing ECO in the same build folder. No fresh clone of commit c4e4b24,
  which holds the move ECO, has been built to GDS.
- Release 1.1's first signed-off top (runs 80 and 81) is not what ``make``
  builds, and since commit 3c00afc neither is run 84's top.
- Run 85, the first clean run of the ports' write-logic boxes, stopped in
  the top's route stage (GRT-0229 after 25 extra global-route iterations).
- Run 86, the second, stopped in the same stage (GRT-0116 in the
  incremental global route after repair).
- No clean run of commit 88b5f88, which holds the boxes of this record's
  last form, has been made, and no run of it has reached the extracted
  routes: trial 86c was stopped in its detailed route. The top of that commit is not signed off.
- The repair ECO's setup repair works on estimates for the nets it
  changes: on runs 83 and 84 it estimated the worst setup at -10.0 ps, and
  without the move fill extracted -43.8 ps. A second round on the
  extracted wires could not reach zero on its estimates either (-15.2 ps).
- The held rounds of the routing ECO still diverge where they are used
  (2, 24 and 84 markers in the checks of three rounds).
