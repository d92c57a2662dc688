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

The top was synthesized (38,128 cells, against 38,085 in release 1.0) and
placed on the partition of row 80a; its core is 198.50 by 298.89 um. Its
flow was started again on the clean partition, as far as the session allowed.

What failed or went unchecked
-----------------------------

- The hold slack of the partition is +2.0 ps at FF, 2.1 ps less than in
  release 1.0. Flat timing of the hierarchy has not yet been run on it.
- The held rounds of the routing ECO still diverge where they are used
  (2, 24 and 84 markers in the checks of three rounds).
- The partition's build is not a clean run from a fresh clone: its route
  stage ran three times in one build folder, and the earlier stages ran once.
