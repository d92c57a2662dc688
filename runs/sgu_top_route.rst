sgu_top clock tree and routing
==============================

Runs 13, 14 and 16 took ``sgu_top`` from a new floorplan to a routed
database with the partition views written from the global-routed database of
the partition (run 12, propagated clocks, global-route parasitics). Each top
figure that passes through a partition is therefore an estimate until the
views come from the routed partition.

Clock structure
---------------

``flow/sgu_top/clock.tcl`` takes the 16 SRAM clock pins and the four
partition ``core_clk`` pins off ``core_clk`` before the tree tool runs. The
tree tool builds ``core_clk`` over the flops and clock gates of the top and
``cfg_clk`` over the ``cfg_clk`` flops. The SRAM clock pins are then hung on
separate leaf buffers on the register tree, and the partitions on a trunk in
the write channel. The trunk delay is set so that the partition flops, taken
as the pin arrival plus the insertion of the partition timing view, line up
with the flops of the top. ``rx_clk0`` to ``rx_clk3`` stay bare wires from the pins to the
partitions, as their lanes are.

Run 13 (placement and tree, THREADS=6):

.. code-block:: text

   CLOCK balance 2: flops 433.7 to 512.6 ps, partition pins 282.1 ps, partition flops +4.3 ps off the top's
   CLOCK cts core_clk slow insertion mean 486.6 min 433.7 max 512.5 skew 78.9 ps, 6798 sinks
   STAGE sgu_top cts wns_ps -130.7 tns_ps -250.1 hold_wns_ps 3.9 cells 43539 area_um2 31416.8 slvt_pct 3.7

Hold repair inserted 1,177 buffers for 645 endpoints, most of them at the
SRAM inputs, which need about 50 ps of hold. The setup misses are the scan
outputs of the three northern partitions in functional mode (-130.7, -74.7
and -43.4 ps). Their chains end on ``rx_clk`` flops, and the wire runs about
250 um from the partition column to the scan pins on the south edge against
a 500 ps budget. The functional paths have +1 ps or more.

Run 14 routed globally without overflow (setup -72.6 ps, hold -0.8 ps after
repair), and detailed routing stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_port0/core_clk (rx_port).

The partitions stood at x = 1.080 um and y = 220.590 um and so on, off the
M4 and M5 tracks of the top (pitch 0.048 um), and the 0.024 um tall ``core_clk``
pin lay between two tracks. A probe that moved ``u_port0`` alone onto the
pitch cleared its error and left the other three. Letting clocks use M2 and
M3 did not help. The floorplan now rounds the origin of each partition up onto
the track pitch, and run 16 started again from the floorplan.

Run 16 (partitions on the tracks, views from the partition's final database
of run 15) routed globally without overflow, with setup at -72.9 ps (the
scan outputs in functional mode) and hold at -1.8 ps after repair. Detailed
routing then stopped in its first iteration on SRAM pins that still lay off
the tracks:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_difference.g_reference\[1\].u_reference.rdata[30] in worker of routeBox ( 131670 151620 ) ( 135660 155610 ).

The floorplan now rounds the origin of each macro onto the track pitch, SRAMs
included. Run 17 started from the floorplan with one detailed-routing
iteration and ended with the session before detailed routing, leaving no
results.

Run 18: the top routed to GDS
-----------------------------

Run 18 (THREADS=12, commit eab7c81, with the run 15 views of the partition
kept by ``make -o``) started again from synthesis, with two detailed-routing
iterations. All macros now lie on the tracks, and detailed routing found
access to all pins.

==================  =========  ========  =======  ======  ========
Stage               WNS SS ps  TNS ps    Hold ps  Cells   Area um2
==================  =========  ========  =======  ======  ========
placement           -88.7      -6,012    -32.4    40,022  30,898
tree, repaired      -100.6     -207      +4.1     43,433  31,402
global route        -85.8      -1,730    -58.7    43,433  31,402
global route, fix   -42.7      -177      -1.9     44,569  31,486
final, SPEF         -119.3     -10,584   -23.4    44,549  31,486
==================  =========  ========  =======  ======  ========

The area counts the cells of the top, its SRAMs and the four partition outlines,
without fillers. Global routing had no overflow (15.7% of the resources
used, M3 the fullest at 28.5%). The two router iterations took 25.5 and 38.0
minutes at 12 threads (peak memory 30.3 GB):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 34619.
   [INFO DRT-0199]   Number of violations = 12019.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing       62    351      0   1722      0    138      0     34      0      1      0
   Short                0    793     60    911      6    241      3     47      0      1      0
   eolKeepOut           0   3138      0   1323      0    910      0    189      0      3      0

After the tree the worst setup paths were still the functional-mode scan
outputs of the partitions (-100.6 ps on ``scan_out[3]``) and one partition
output into a completion clock gate (-25.8 ps). The final stage of run 18
printed +29.3 ps of setup and core_clk at 273.3 ps, but those figures had no
wire parasitics, because ``extract_parasitics`` writes to the database alone, and
timing reads nothing until the SPEF is read back. With the SPEF read back
(the final row above), 273 endpoints miss setup at SS by up to 119.3 ps. The
worst is a release-slot register whose path runs 1,063 ps through weak
cells on long wires (an ``INVx1`` with fanout 8 at 160 ps slew, an ``OR3x1``
at 209 ps). Hold misses by 23.4 ps from the rx scan inputs of the partitions.

========  ======  =========  =============  =====
Clock     Corner  Mean ps    Range ps       Skew
========  ======  =========  =============  =====
core_clk  SS      488.1      451.1-530.9    79.8
core_clk  FF      310.0      284.7-346.4    61.8
cfg_clk   SS      137.0      135.8-138.7    2.9
cfg_clk   FF      77.6       75.5-79.7      4.2
========  ======  =========  =============  =====

Run 21: the final stage again
-----------------------------

The first sign-off run on run 18 could not read the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\core_clk_branch_delay1' because a signal with the same name was already created

The clock script of the top names each buffer after the net it drives, and
Verilog and SPEF keep cells and nets in one namespace (166 such cells). The
same 166 cells had no supply connections (332 pins), because they are held
as dont-touch after the tree and ``global_connect`` passes over held cells.
The final stage now connects the supplies of held cells and renames each
cell that shares its name with a net, and run 21 repeated the final stage
alone on the routed database of run 18. Its timing is the same as that of
run 18, with no name clash and no unconnected supply pin left.

Run 22: first sign-off of the routed top
----------------------------------------

Run 22 was a whole ``signoff run`` on the layout of run 21, stopped after 28
minutes once its timing had shown the misses that the final stage had hidden.
The checks that had finished by then:

.. code-block:: text

   OPEN  slack        27 of 36 items passed, 290 s
           fail setup/func/SS: -0.11929 ns (at least 0), release_slot[56]_reg/QN to release_slot[56]_reg/D; 271 of 14621 endpoints miss
           fail hold/func/FF: -0.01525 ns (at least 0), scan_in[3] to u_port0/scan_in[1]; 10 of 14578 endpoints miss
           fail setup/shift/SS: -0.24263 ns (at least 0), core_rst_n to u_scheduler.previous_valid[1]_reg/D; 746 of 14619 endpoints miss
   OPEN  ir           1 of 2 items passed, 1339 s
           fail drop/VDD: 2.0449 % (at most 2), 14.3 mV at u_difference.g_reference[2].u_reference.u_sram (130.336, 143.28)
   OPEN  lvs          6 of 7 items passed, 855 s
           fail shorts: 743 shorts: VDD to VSS to _00436_ to _00548_, ...

Bench, coverage, gatesim, equiv, rtl, power, macros, grid, placement,
parasitics, corners, sdc, constrained and exceptions passed. Structure and
crossings failed for want of entries, which were then written (the unused
upper register bits, the request, acknowledge, command and read data of the
register port, and the reset pins), and passed in a separate run. The shift
misses came from the reset pins. With the synchronizers bypassed in test
mode, each pin reaches the reset logic of thousands of registers, and the
constraints bounded that path to one functional period. It now has the 4 ns
of a scan input in shift mode.

Run 23: fill and threshold swap
-------------------------------

Run 23 repeated the last stages on the routed database of run 18 (``make -o
build/sgu_top/7_route.odb``, since the edit of the shift-mode reset budget
would otherwise have restarted the top from global placement, although the
flow times functional mode only). The fill stage now reads its SPEF back,
and a new final stage swaps cells to SLVT on every failing setup path and on
the drivers of nets over the slew limit. Because the three threshold flavours
share footprints and pins, the placement and the routing stay as they are.

.. code-block:: text

   SWAP pass 1: 273 failing endpoints, 1223 cells swapped, worst -47.4 ps
   SWAP pass 2: 22 failing endpoints, 83 cells swapped, worst -39.0 ps
   SWAP pass 6: 4 failing endpoints, 0 cells swapped, worst -32.7 ps
   SWAP slew drivers swapped 4
   STAGE sgu_top final wns_ps -32.7 tns_ps -64.5 hold_wns_ps -23.4 cells 162328 area_um2 56377.0 slvt_pct 2.2

The four endpoints left are a partition output into a completion clock gate
(-32.7 ps), two functional-mode scan outputs (-22.3 and -6.5 ps) and a
partition output into a bank SRAM (-3.0 ps). The last pass found no cell on
them left to swap, because the rest of each path lies inside a partition or
on held clock cells. The same swap on the partition (a trial on run 15)
changed one driver and took the worst slew from 336 to 328 ps, which is still
over the limit. The partition therefore keeps the layout of run 15.

Runs 24 and 25: sign-off of the routed top
------------------------------------------

Run 24 is a whole ``signoff run signoff/sgu_top.toml --record`` on the layout
of run 23. Its one constraint fault was the shift-mode reset budget, where a
4 ns ``set_max_delay`` broke the specification's bound of 1 ns on maximum delays.
In shift the reset pins are now timed as scan inputs, with 4 ns of input
delay and a port budget to match, and run 25 repeated the timing checks
(sdc, slack, constrained, exceptions, clocks, corners, electrical) on the
same layout with ``--record``.

==========  ========================================================
Check       Runs 24 and 25
==========  ========================================================
pass        bench, gatesim, coverage, mutants, size, design, equiv,
            rtl, structure, crossings, placement, macros, grid, power,
            parasitics, corners, sdc, constrained, exceptions, goals
slack       setup -32.7 ps at SS (2 endpoints), scan_out[3] -22.3 ps,
            hold -23.4 ps at SS and -15.3 ps at FF (scan_in[3], [5]),
            shift setup +839.1 ps
electrical  54 slew misses at SS (worst 358 ps), 68 unbuffered lane
            ports
clocks      one sink at 64.7 ps of slew at TT (limit 60)
ir          2.04% at a difference SRAM (limit 2%)
routing     11,527 markers
drc         756 deck markers in 11 rules, 68,301 in stock classes
lvs         743 shorts, no open net
levels      the partition run is not PASS
==========  ========================================================

The power of the top with its four partitions is 90.4 mW on the workload.
Testbench coverage at the top is 100% of lines and branches, and 28 of 30 and
20 of 20 mutants are caught. The two survivors are the clear count during a
receive reset, which no port shows, and the round-robin pointer of the write
allocator, which the interface specification leaves free.
