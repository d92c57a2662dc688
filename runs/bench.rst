Bench and mutants
=================

Run 6 was the first ``signoff run --only design,bench`` of ``sgu_top``. It
took 559 s, almost all of it in building the bench: Verilator's dataflow
optimization spent 537 s on the presence masks, which were one packed array
of 3,072 bits written bit by bit from eight slot processes. Giving each slot
its own mask register took the Verilator build of ``sgu_top`` from 546 s to
9 s, and the whole bench stage to about a minute. The same run failed two of
its eleven runs:

.. code-block:: text

   fail run/test=reset_core,seed=7: BENCH FAIL 1 errors
   ERROR 2564.0 ns: reg_ack fell while reg_req was high

A core reset after the core side had acknowledged an access cleared its
acknowledge, so ``reg_ack`` fell while ``reg_req`` was still high, and the
request was then carried out a second time. The ``cfg_clk`` side now holds
its request toward the core until the acknowledge returns, and holds
``reg_ack`` until ``reg_req`` falls.

Run 7 was the first mutant run of ``sgu_top``: 25 of 30 mutants caught over
all modules, one short of the bar of 26. The survivors pointed at checks the
bench did not make exactly: the duplicate count of one block position, the
population count of lost patches, one field of one shard table select, the
lane window after an rx reset, and the allocator's round-robin pointer. The
bench gained the run ``test=counting``, which checks every counter exactly,
20 shard tables in ``test=back_to_back``, and the lane window of each reset
to the cycle. That check then found the lanes of every port open two cycles
early after a core reset (a frame that starts 21 cycles after ``core_rst_n``
rises was received), and the window now starts its count three cycles later
after a core reset.

The after figures are from the CI run of commit e3e5906.

===============  ==========================  ==================
Figure           Before                      After
===============  ==========================  ==================
Bench build      546 s                       9 s
Bench runs       9 of 11 pass                12 of 12 pass
sgu_top mutants  25 of 30, control passed    27 of 30, 19 of 20
rx_port mutants  not run                     29 of 30, 18 of 20
===============  ==========================  ==================

The allocator's round-robin pointer cannot be seen at the pins: the
interface specification fixes no order between ports and no latency from a
frame to its bank, so a wrong pointer only changes which port waits. Three
survivors in the partition's FIFO clear (the clear count's reset, the
acknowledge in the count's enable, and the request term of the pop enable)
are reached by no bench run yet, since each changes only cycles inside the
clear handshake that the lanes cannot see. The timer's low six bits cannot
be seen either, because 32 patches may time out together and the
specification fixes no record latency.
