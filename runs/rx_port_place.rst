rx_port placement
=================

Run 1 placed the first full RTL (``QUEUE_DEPTH`` 6). Global placement read
-91.4 ps, and the worst path ran from ``scan_in[1]`` to the SI pin of the
first falling-edge capture flop:

.. code-block:: text

   500.00  500.00 v input external delay
           528.02   data arrival time
           436.64   data required time (fall edge 500, -30 uncertainty, -33 setup)
           -91.38   slack (VIOLATED)

Chain 1 starts on the falling-edge flops, but its scan input budget counted
from the rising edge, which left it half a period. The ``rx_clk`` chain
inputs now count from the falling edge at both levels.

Run 3 placed the RTL at ``QUEUE_DEPTH`` 8. Every path but the lanes has at
least +97 ps (``wq_data`` against its 750 ps output budget). The 34 lane
paths read -29.9 ps because the clock is still ideal, while each delay line
(four ``HB1xp67`` cells, about 120 ps) is sized for the ``rx_clk`` insertion
that the tree will add. The lane setup check therefore means something only after
clock tree synthesis, which has not been run. Hold at FF reads -9.1 ps on
``scan_in[0]`` to the first flop of chain 0, for hold repair after the tree.

=========  ======  ========  =======  ======  ========
Run        WNS ps  TNS ps    Hold ps  Cells   Area um2
=========  ======  ========  =======  ======  ========
1, global  -91.4   n/a       n/a      n/a     n/a
3, global  -29.9   -913      -9.1     11,451  2,755
3, place   -29.9   -913      -9.1     11,451  2,755
=========  ======  ========  =======  ======  ========

The first CI runs of the flow failed on two faults, both now fixed. The reset
inputs had no input delay, so ``check_setup`` found their synchronizers'
first stages unconstrained. In addition, 680 supply pins of buffers added by
timing-driven placement were left unconnected until each stage that adds
cells ran ``global_connect``.
