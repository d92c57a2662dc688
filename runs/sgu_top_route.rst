sgu_top clock tree and routing
==============================

Runs 13, 14 and 16 took ``sgu_top`` from a new floorplan to a routed
database with the partition views written from the partition's global-routed
database (run 12, propagated clocks, global-route parasitics), so every top
figure that passes through a partition is an estimate until the views come
from the routed partition.

Clock structure
---------------

``flow/sgu_top/clock.tcl`` takes the 16 SRAM clock pins and the four
partition ``core_clk`` pins off ``core_clk`` before the tree tool runs. The
tree tool builds ``core_clk`` over the top's flops and clock gates and
``cfg_clk`` over its own. The SRAM clock pins are then hung on leaf buffers of
their own on the register tree, and the partitions on a trunk in the write
channel whose delay is set so that the partitions' flops, taken as the pin
arrival plus the insertion of the partition's timing view, line up with the
top's. ``rx_clk0`` to ``rx_clk3`` stay bare wires from the pins to the
partitions, as their lanes are.

Run 13 (placement and tree, THREADS=6):

.. code-block:: text

   CLOCK balance 2: flops 433.7 to 512.6 ps, partition pins 282.1 ps, partition flops +4.3 ps off the top's
   CLOCK cts core_clk slow insertion mean 486.6 min 433.7 max 512.5 skew 78.9 ps, 6798 sinks
   STAGE sgu_top cts wns_ps -130.7 tns_ps -250.1 hold_wns_ps 3.9 cells 43539 area_um2 31416.8 slvt_pct 3.7

Hold repair inserted 1,177 buffers for 645 endpoints, most of them at the
SRAM inputs, which need about 50 ps of hold. The setup misses are the scan
outputs of the three northern partitions in functional mode (-130.7, -74.7
and -43.4 ps): their chains end on ``rx_clk`` flops, and the wire runs about
250 um from the partition column to the scan pins on the south edge against
a 500 ps budget. The functional paths have +1 ps or more.

Run 14 routed globally without overflow (setup -72.6 ps, hold -0.8 ps after
repair), and detailed routing stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_port0/core_clk (rx_port).

The partitions stood at x = 1.080 um and y = 220.590 um and so on, off the
top's M4 and M5 tracks (pitch 0.048 um), and the 0.024 um tall ``core_clk``
pin lay between two tracks. A probe that moved ``u_port0`` alone onto the
pitch cleared its error and left the other three. Letting clocks use M2 and
M3 did not help. The floorplan now rounds each partition's origin up onto
the track pitch, and run 16 started again from the floorplan.

Run 16 (partitions on the tracks, views from the partition's final database
of run 15) routed globally without overflow, with setup at -72.9 ps (the
scan outputs in functional mode) and hold at -1.8 ps after repair. Detailed
routing then stopped in its first iteration on SRAM pins that still lay off
the tracks:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_difference.g_reference\[1\].u_reference.rdata[30] in worker of routeBox ( 131670 151620 ) ( 135660 155610 ).

The floorplan now rounds every macro's origin onto the track pitch, SRAMs
included. Run 17 started from the floorplan with one detailed-routing
iteration and ended with the session before detailed routing, leaving no
results.

Run 18: the top routed to GDS
-----------------------------

Run 18 (THREADS=12, commit eab7c81, with the partition's run 15 views kept by
``make -o``) started again from synthesis, with two detailed-routing
iterations. Every macro now lies on the tracks and detailed routing found
access to every pin.

==================  =========  ========  =======  ======  ========
Stage               WNS SS ps  TNS ps    Hold ps  Cells   Area um2
==================  =========  ========  =======  ======  ========
placement           -88.7      -6,012    -32.4    40,022  30,898
tree, repaired      -100.6     -207      +4.1     43,433  31,402
global route        -85.8      -1,730    -58.7    43,433  31,402
global route, fix   -42.7      -177      -1.9     44,569  31,486
final, SPEF         -119.3     -10,584   -23.4    44,549  31,486
==================  =========  ========  =======  ======  ========

The area counts the top's cells, its SRAMs and the four partition outlines,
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
wire parasitics: ``extract_parasitics`` writes to the database alone, and
timing reads nothing until the SPEF is read back. With the SPEF read back
(the final row above), 273 endpoints miss setup at SS by up to 119.3 ps. The
worst is a release-slot register whose path runs 1,063 ps through weak
cells on long wires (an ``INVx1`` with fanout 8 at 160 ps slew, an ``OR3x1``
at 209 ps). Hold misses by 23.4 ps from the partitions' rx scan inputs.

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

The top's clock script names each buffer after the net it drives, and
Verilog and SPEF keep cells and nets in one namespace (166 such cells). The
same 166 cells had no supply connections (332 pins), because they are held
as dont-touch after the tree and ``global_connect`` passes over held cells.
The final stage now connects the supplies of held cells and renames every
cell that shares a net's name, and run 21 repeated the final stage alone on
run 18's routed database. Its timing is the same as run 18's, with no name
clash and no unconnected supply pin left.
