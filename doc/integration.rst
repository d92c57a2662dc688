Integration notes
=================

``sgu_top`` is delivered as one hard block with four placed copies of the
``rx_port`` partition inside it. Its pins, their timing, the register map and
the reset rules are in :doc:`interface`. This page covers what you need when
you place the block in the controller.

Status of the views
-------------------

``make views`` gathers the hand-off views of both levels under
``build/handoff/``: GDS, abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF, and the SDC of each mode. Each timing model is written from the routed
database with its SPEF, one corner in each OpenROAD session, from an SDC
without a driving cell. The top's GDS holds the partitions' layout, and the
SRAM cells stay empty, since the kit gives their abstract alone.

The block is not signed off. Its open items are listed in
``signoff/pending`` with their figures; those that matter at integration are
below. The top's timing rests on typical-only SRAM views, so its figures are
estimates.

- The receive lanes (``rx_dataN``, ``rx_frameN``) run from the pins to the
  partitions' capture cells with no buffer, as the lane budget plans. Place
  the I/O driver next to the pins, and do not buffer the lanes and their
  ``rx_clkN`` apart.
- Hold from ``scan_in[3]`` and ``scan_in[5]`` misses by up to 23.4 ps, so
  their drivers must hold each bit that much longer after the falling edge
  of ``rx_clk0`` and ``rx_clk1`` until the block adds its own delay.
- Static IR drop reaches 2.04% at one difference SRAM against the top's 2%.

Clocks
------

Every clock is asynchronous to every other. ``core_clk`` enters on the north
edge at the centre, and ``cfg_clk`` on the north edge. Each ``rx_clkN``
arrives on the west edge with the lanes of its port, centred on the data, and
must be routed from the I/O neighbour with the lanes, since the lane budget
counts from the block's ``rx_clkN`` pin (valid from 150 ps before to 150 ps
after every edge). In the scan shift mode every clock runs at 100 MHz with
``scan_en`` and ``test_mode`` at 1.

Constraints
-----------

``constraints/sgu_top.sdc`` and ``constraints/rx_port.sdc`` hold both modes.
They choose the mode from the environment variable ``SIGNOFF_MODE``
(``func`` or ``shift``, default ``func``). Times are in ps and loads in fF.
Port budgets count from the mean clock arrival at the registers, except on
the lanes, which count from the clock pin. Every clock-domain crossing and
every reset input in functional mode is bounded by a 1.0 ns
``set_max_delay`` with the hold check removed, and each exception carries its
reason in the file. In shift mode the reset pins bypass their synchronizers
and are timed as scan inputs, with 4 ns of the 10 ns period outside the
block.

Resets
------

Each reset is active low, may be asserted at any time, and is synchronized
on both edges inside the block, so assertion takes effect two or three clock
cycles after the pin falls. Hold each reset for its minimum length from
:doc:`interface` with the named clocks running. In test mode the reset
synchronizers are bypassed, so the reset pins act directly.

Power
-----

The top is to be fed at its M7 straps from the chip grid above. The
specification assumes feed points every 40 um in y, starting 20 um from the
south core edge, and shares the 3% static IR budget as 2% at the top and 1%
in each partition. Static drop on the workload is 0.19% in a partition and
2.04% at the top, with the supplies taken as ideal at the M7 straps.
