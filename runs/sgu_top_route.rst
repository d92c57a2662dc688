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
included, and detailed routing stops after its first iteration. That run
(run 17) was started from the floorplan and had not finished when this
record was written, so the top has no routed database, GDS or sign-off run
yet.
