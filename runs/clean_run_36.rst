Clean run 36 and the top's first sign-off
=========================================

Run 36 is ``make -j2 signoff THREADS=14`` in a fresh clone with an empty
build folder, on a new host, started at commit 4e196c5 at 00:31. It was
restarted at stage boundaries with the commits below. Each restart kept every
stage whose inputs' content had not changed, as the stamps decide, and
redid the rest. The partition's stages repeat run 32's results exactly at
14 threads, so the partition signed off again in the same run.

========  ==================================================================
Commit    Change, and where make went on
========  ==================================================================
531f048   Sign-off in two parts, so that the partition's sign-off runs beside
          the top's flow under ``make -j2`` (from the partition's placement).
5ae8c4d   ``SIGNOFF_RECORD``: the top's first sign-off runs with ``--record``.
1205f5c   Timing ECO stage at the top; ECO routing procedures shared (from
          the partition's routing ECO).
69c0861   Timing ECO repairs and routes the whole top again (from the top's
          timing ECO, after its first form crashed the router).
18b3649   The top's routing settings back to their content at 1205f5c, so
          that the top's detailed routing was kept (see below).
4a161b7   Timing ECO drops the wires of touched nets, then routes from
          scratch; the cells are renamed before extraction; fill renames
          the lane buffers (from the top's timing ECO).
========  ==================================================================

Partition
---------

The partition's stages gave run 32's figures: 11,870 cells at synthesis,
setup +90.4 ps and hold +4.7 ps after the tree, +85.3 ps and +5.0 ps after
global routing and its repair, and 13,585 cells routed. The detailed router
ran much faster on this host than in run 32:

.. code-block:: text

   iteration   0      1      2      3     4     5     6
   markers     8,410  1,610  1,290  82    10    5     5
   minutes     4.5    6.6    6.0    4.7   8.0   2.4   1.7

The routing ECO rerouted the three nets at the last five markers while it
held 13,200 nets, and left no marker. After fill and extraction setup was
+88.6 ps and hold +1.1 ps, as in run 32. The partition's part of
``scripts/signoff.sh`` then ran beside the top's flow:

.. code-block:: text

   SIGNOFF PASS rx_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   == rx_port scan shift: pass
   == partition timing models against the routed partition: pass

The ``record`` check passed, since every figure lies within 2% of sign-off
run 34's in ``runs/signoff.csv``. The partition's part ran again at each
restart of make, with the same verdicts.

Top through detailed routing
----------------------------

The top's stages up to global routing gave run 32's figures: 38,105 cells
at synthesis, setup +5.1 ps and hold +4.9 ps after the tree, the top's own
flops at 467.2 to 557.4 ps of core_clk insertion at SS (90.2 ps), and setup
+3.3 ps and hold +2.0 ps after global routing and its repair, with 45,566
cells. The detailed router took about 36 minutes:

.. code-block:: text

   iteration   0       1      2      3    4    5    6
   markers     17,055  2,782  2,019  67   22   21   21
   minutes     8.3     10.9   6.7

The routing ECO rerouted the 12 nets at the last 21 markers while it held
45,752 nets, and left no marker.

Extracted timing of the routed top
----------------------------------

The top had never been extracted after detailed routing with the current
scripts. Extraction found setup at -74.4 ps (TNS -6,604 ps) and hold at
-16.2 ps, where the global router's estimate had +3.3 ps and +2.0 ps. The
top's own flops now spread from 470.6 to 587.4 ps of core_clk insertion at
SS (116.8 ps) and 299.9 to 377.9 ps at FF (78.0 ps). The worst setup path
runs from ``release_slot[16]_reg`` to ``pending[165]_reg``, launched about
80 ps later than it is captured. The worst hold paths run from
``scan_in[3]`` and ``scan_in[5]`` into the partitions' scan inputs.

The timing ECO stage (``flow/lib/timing_eco.tcl``) was added to repair this
on the extracted wires. Its first forms failed, each at a stage that had
never run:

1. Rerouting only the nets on new, moved or resized cells, with every other
   net held as the routing ECO holds them: the router crashed while it wrote
   back the new cells' access points (signal 11 in
   ``dbITerm::setAccessPoint``). Two trials on the partition's routed
   database gave the same crash, or DRT-0300 when a second round read access
   points that the first had not kept, and a third, with the access points
   computed by ``pin_access`` before the hold, left 21 markers that did not
   fall.
2. Repair, a new global route and detailed routing with the untouched wires
   kept: the router stopped on DRT-0206 (connectivity), since wires on moved
   cells no longer reached their pins.
3. The same with those wires dropped: the router stopped on DRT-1231 (no
   access point) at pins of untouched scan flops.
4. The stage read the SPEF back without renaming the cells that share a name
   with a net, as fill does, and so timed a partly annotated block: hold
   -40.3 ps and core_clk insertion 384.0 to 459.0 ps. Its repair of 764 cells
   rested on those figures and was stopped.

The stage now renames those cells before extraction, repairs slew, setup to
the flow's 5 ps margin and hold to 2 ps on the extracted wires, drops every
routed wire and routes the top again from its repaired placement. The
routing ECO then follows on the router's last markers.

Trial sign-off of the run-36 top without the timing ECO
-------------------------------------------------------

While the timing ECO ran, the top of run 36 as routed (routing ECO, fill and
the final threshold swap, which took setup from -74.4 ps to +0.1 ps with
1,237 cells swapped) was signed off in a scratch folder, to find the other
misses early. It is a trial, not a run of record. Its findings:

- LVS, electrical rules and clocks passed, so the pending rows for them no
  longer have anything under them.
- The bench passed on the synthesised and final netlists (``gatesim``, 24
  of 24), the first gate-level runs of the top with the current lane driver.
- ``parasitics``: 128 lane nets were partly annotated. The pins of the 64
  data-lane buffers, named ``rx_dataN_buffer[i]``, were not found in the
  SPEF, since a name that ends in a bracketed index reads as a bit of a
  cell array. ``power`` and ``ir`` stopped on the same names. Fill now
  renames them ``rx_dataN_buffer_i`` (4a161b7).
- ``routing``: 9 corner-spacing markers on M2 and M3 that the router had not
  reported, each between a net that the routing ECO rerouted and a net that
  it held as special wiring. The router does not check corner spacing
  against the held wiring.
- ``slack``: hold at FF -16.2 ps from ``scan_in[3]`` into
  ``u_port0/scan_in[1]`` (21 endpoints), which the timing ECO repairs.
