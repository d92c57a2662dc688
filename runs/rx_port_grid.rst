rx_port power grid
==================

Run 2 built the partition grid as planned, with M1 and M2 rails and M4 and
M5 straps. M4 straps across the rows (0.12 um at a 10.8 um pitch, offsets
from 2.61 to 5.0 um) stopped the grid generator:

.. code-block:: text

   [ERROR PDN-0179] Unable to repair all channels.

Every M2 rail within about 0.6 um of an M4 strap pair lost its M2 to M5 via
stack (PDN-0178), a band of 1.1 to 1.4 um per strap pair. Because the grid
builds clean without M4 straps, M4 now carries only a ring in the core
margin, and M5 straps (0.12 um at a 5.4 um pitch) are the supply pins. ``check_power_grid``
is clean on VDD and VSS. Static IR drop has not been analysed yet.
