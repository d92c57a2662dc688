Bench and mutants
=================

Run 6 was the first ``signoff run --only design,bench`` of ``sgu_top``. It
took 559 s, almost all of it in building the testbench. Verilator's dataflow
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

Run 7 was the first mutant run of ``sgu_top``. It caught 25 of 30 mutants
over all modules, one short of the bar of 26. The survivors pointed at checks
that the testbench did not make exactly: the duplicate count of one block position, the
population count of lost patches, one field of one shard table select, the
lane window after an rx reset, and the allocator's round-robin pointer. The
testbench gained the run ``test=counting``, which checks every counter exactly,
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

The allocator's round-robin pointer cannot be seen at the pins, because the
interface specification fixes no order between ports and no latency from a
frame to its bank, so a wrong pointer only changes which port waits. Three
survivors in the partition's FIFO clear (the clear count's reset, the
acknowledge in the count's enable, and the request term of the pop enable)
are reached by no bench run yet, since each changes only cycles inside the
clear handshake that the lanes cannot see. The timer's low six bits cannot
be seen either, because 32 patches may time out together and the
specification fixes no record latency.

Gate-level runs and the partition's survivors
---------------------------------------------

The partition's gate-level runs (sign-off's gatesim check, with the
partition's netlist in place of ``u_port0``) all failed at 1 ns on an
assertion in ``link_output``. Gatesim starts every register and every testbench
variable from random values or from all ones, and the same RTL failed the
same way from such a start, so the fault lay in the testbench, which judged
the design before reset had acted. The testbench now turns the design's assertions on
when every reset pin has been released once, and watches the decoder links
from the first release of the core reset. All 24 gate-level runs then passed
on the synthesized and the routed netlists (sign-off run 20).

The survivors of run 20 were then examined one by one, each mutant applied
by hand to a scratch copy of the RTL:

=========  =====================================  ===================================
Survivor   Change                                 Outcome
=========  =====================================  ===================================
19 (all)   reset synchronizer's test-mode bypass  caught by ``test=reset_rx``
           ignores the reset pin
6 (all)    clear count ignores the acknowledge    no port shows it
96         pop enable ignores the clear request   allowed by the specification
103        clear count runs during the reset      no port shows it
=========  =====================================  ===================================

The testbench now drives ``test_mode``, and ``test=reset_rx`` gained a section in
test mode. Each port gets a 16-cycle ``rx_rst_nN`` pulse, a frame sent while
the pin is low must be ignored, and the same blocks sent again 30 cycles
after the release must be received. With mutant 19 the frame sent in reset
gets through and the run fails with 12 errors.

Mutants 6 and 103 were run against the real partition in a differential
bench that compared every output each core cycle, through about 1,000 random
core and receive resets of legal and illegal lengths per run. No cycle
differed in 19 and 16 runs. Both change only how long the FIFO pointers are
held at zero inside the clear handshake, which matters only if the
synchronizers settle in different cycles, and simulation does not model
that. Mutant 96 lets a port take at most one more record from its FIFO
during a receive reset. Every such record was sent in a good frame and is
delivered once, and the interface specification lets records published
before a reset be delivered or discarded, so both designs comply.

Note that the mutant runs of ``test=workload`` and ``test=back_to_back``
take 8.4 s and 5.4 s against the command's 10 s limit for each run. On a
loaded machine a survivor can time out and be counted as caught, which
happened once to mutant 6 while another sign-off run shared the cores.
