Integration notes
=================

``sgu_top`` is delivered as one hard block with four placed copies of the
``rx_port`` partition inside it. Its pins, their timing, the register map and
the reset rules are in :doc:`interface`. This page covers what you need when
you place the block in the controller.

Status of the views
-------------------

Only the placed databases exist so far. Clock trees, routing, GDS and the
hand-off views of ``sgu_top`` (LEF, Liberty at SS, TT and FF, netlist, SPEF)
are not built yet, and the block is not signed off. The partition's abstract
LEF and its timing models at SS, TT and FF are built from its placed
database by ``make rx_port-views``, one corner in each OpenROAD session,
from an SDC without a driving cell. They serve the top's placement and are
not hand-off views.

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
every reset input is bounded by a 1.0 ns ``set_max_delay`` with the hold
check removed, and each exception carries its reason in the file.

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
in each partition. Static drop has not been analysed yet.
