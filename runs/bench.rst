Testbench and mutants
=====================

Run 6 was the first ``signoff run --only design,bench`` of ``sgu_top``. It
took 559 s, almost all of it in building the testbench. Verilator's dataflow
optimization spent 537 s on the presence masks, which were one packed array
of 3,072 bits written bit by bit from eight slot processes. A separate mask
register for each slot took the Verilator build of ``sgu_top`` from 546 s to
9 s, and the whole ``bench`` stage to about a minute. The same run failed two of
its eleven runs:

.. code-block:: text

   fail run/test=reset_core,seed=7: BENCH FAIL 1 errors
   ERROR 2564.0 ns: reg_ack fell while reg_req was high

A core reset after the core side had acknowledged an access cleared its
acknowledge. ``reg_ack`` then fell while ``reg_req`` was still high, and the
request was carried out a second time. The ``cfg_clk`` side now holds
its request toward the core until the acknowledge returns, and holds
``reg_ack`` until ``reg_req`` falls.

Run 7 was the first mutant run of ``sgu_top``. It caught 25 of 30 mutants
over all modules, one short of the bar of 26. The survivors pointed at checks
that the testbench made only loosely: the duplicate count of one block
position, the population count of lost patches, one field of one shard table
select, the lane window after an rx reset, and the round-robin pointer of the
allocator. The testbench gained the run ``test=counting``, which checks each
counter value, 20 shard tables in ``test=back_to_back``, and the lane window
of each reset to the cycle. That check then found the lanes of all ports open
two cycles early after a core reset (a frame that starts 21 cycles after ``core_rst_n``
rises was received), and the window now starts its count three cycles later
after a core reset.

The after figures are from the CI run of commit e3e5906.

===============  ==========================  ==================
Figure           Before                      After
===============  ==========================  ==================
Testbench build  546 s                       9 s
Testbench runs   9 of 11 pass                12 of 12 pass
sgu_top mutants  25 of 30, control passed    27 of 30, 19 of 20
rx_port mutants  not run                     29 of 30, 18 of 20
===============  ==========================  ==================

The round-robin pointer of the allocator cannot be seen at the pins. The
interface specification fixes no order between ports and no latency from a
frame to its bank, and a wrong pointer only changes which port waits. Three
survivors in the FIFO clear of the partition (the reset of the clear count,
the acknowledge in the enable of the count, and the request term of the pop
enable) are reached by no testbench run yet, because each changes only cycles
inside the clear handshake that the lanes cannot see. The timer's low six bits cannot
be seen either, because 32 patches may time out together and the
specification fixes no record latency.

Gate-level runs and the partition survivors
---------------------------------------------

The gate-level runs of the partition (the ``gatesim`` check of sign-off, with
the partition netlist in place of ``u_port0``) all failed at 1 ns on an
assertion in ``link_output``. Gatesim starts all registers and testbench
variables from random values or from all ones, and the same RTL failed the
same way from such a start. The fault therefore lay in the testbench, which
judged the design before reset had acted. The testbench now turns the design
assertions on when all reset pins have been released once, and watches the decoder links
from the first release of the core reset. All 24 gate-level runs then passed
on the synthesized and the routed netlists (sign-off run 20).

The survivors of run 20 were then examined one by one, each mutant applied
by hand to a scratch copy of the RTL:

=========  =====================================  ===================================
Survivor   Change                                 Outcome
=========  =====================================  ===================================
19 (all)   test-mode bypass of the reset          caught by ``test=reset_rx``
           synchronizer ignores the reset pin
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
testbench that compared all outputs each core cycle, through about 1,000 random
core and receive resets of legal and illegal lengths per run. No cycle
differed in 19 and 16 runs. Both change only how long the FIFO pointers are
held at zero inside the clear handshake, which matters only if the
synchronizers settle in different cycles, and simulation does not model
that. Mutant 96 lets a port take at most one more record from its FIFO
during a receive reset. Each such record was sent in a good frame and is
delivered once. Because the interface specification lets records published
before a reset be delivered or discarded, both designs comply.

Note that the mutant runs of ``test=workload`` and ``test=back_to_back``
take 8.4 s and 5.4 s against the command's 10 s limit for each run. On a
loaded machine a survivor can time out and be counted as caught, which
happened once to mutant 6 while another sign-off run shared the cores.

Processor time of the runs
--------------------------

The mutant check at commit 18ca5a6 ended in ERROR, because the workload run
of the unmutated design passed once and then ran out of processor time when
it was repeated:

.. code-block:: text

   passed once and then did not

Each testbench run gets 10 s of processor time in the mutation build, which
costs two to three times the plain build. The plain runs took 1.6 to 5.0 s
each, and a loaded host could push the unmutated runs, or a surviving mutant,
past the limit. A mutant caught by the limit alone is not caught.

A profile of the workload run put about 30% of the time in evaluating the
720 event triggers of the design, most of them the gated clocks of the bank
queues and completion masks, and most of the rest in the logic of the design.
The code of the testbench took under 2%. Because Verilator evaluates all
triggers at each distinct time step, the cost follows the number of time
steps per nanosecond and hardly the traffic. The lane drivers changed the
lanes a quarter period after each edge, and each port had a separate random
phase. This gave 18 time steps per nanosecond, two for ``core_clk``, eight
for the ``rx_clk`` edges and eight for the lane changes.

Two changes to the testbench took that to four:

- The lane driver drives each beat by nonblocking assignment at the edge
  before it, and the capture flops take the previous beat in the same time
  step. A burst still starts on the same edge, since its start time is
  compared with the time of the next edge.
- When the four ports have one period, the testbench draws one random edge
  time for all of them and puts each port on a random one of its two edges.
  Because a zero-delay run depends only on the order of the edges, each port
  still sees its edges at a random place in the ``core_clk`` cycle, and ports
  on opposite edges are half a cycle apart. The ports are no longer
  independent of one another in phase. ``test=back_to_back`` keeps
  its four drifting periods, with a separate phase for each port, and is
  now the most expensive run at about 4.7 s in the mutation build.

The times below are the least user time of three plain runs and of two runs
of the mutation build without a mutant (for the old testbench, the build
left by an earlier mutant run), old and new measured in one session on a
host with a load of about 13 on 15 cores. Because the same run varied by up
to a factor of two on that host, only the ratios hold.

===============  ============  ============  ===============  ===============
Run              Plain before  Plain after   Mutation before  Mutation after
===============  ============  ============  ===============  ===============
workload         1.94 s        0.57 s        5.09 s           2.31 s
back_to_back     1.91 s        1.39 s        5.33 s           4.72 s
frame_errors     1.16 s        0.36 s        6.67 s           1.42 s
review           1.81 s        0.52 s        4.05 s           1.79 s
stall            1.87 s        0.51 s        4.54 s           1.36 s
erasure          1.07 s        0.35 s        3.18 s           1.35 s
reset_core       0.95 s        0.31 s        2.78 s           1.22 s
reset_rx         1.01 s        0.32 s        2.70 s           1.03 s
reset_cfg        1.37 s        0.27 s        5.14 s           0.85 s
reset_min        3.00 s        0.64 s        5.17 s           1.68 s
registers        3.07 s        0.79 s        8.28 s           2.40 s
counting         1.35 s        0.51 s        3.78 s           1.22 s
===============  ============  ============  ===============  ===============

All runs still end in ``BENCH PASS``, and the checks and case files are
unchanged. The workload figure moved from 1.894 to 1.896 cycles over 134
intervals, because the random values of ``dec_ready`` and of the idle lanes
are now drawn in another order. Coverage stays at 699 of 699 lines and 202 of
202 branches. The mutant check passed in 927 s (run 35, commit e6d99c7):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 927 s
   90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Each of the 46 caught mutants failed a run, and none hung. An earlier run on
a loaded host had counted four mutants as caught by the time limit alone, 27
and 109 among them. The four survivors are 5 (the reset of the clear count),
9 (the round-robin pointer of the allocator), 27 (bit 4 of one shard crossbar
field) and 109 (the reset value of ``used_next`` on the FIFO write side).

The partition testbench runs the same files. Its ``bench`` and ``coverage``
checks passed (213 of 213 lines, 88 of 88 branches), and its mutant check caught
29 of 30 and 18 of 20 in 399 s, with the same three survivors in the FIFO
clear as before.

On a netlist the lanes now change in the same time step as the ``rx_clk``
edge, which is safe as long as the clock of each capture flop is settled
before the nonblocking assignments take effect. The gate-level runs of the
partition passed with the new lane driver in sign-off run 34 (24 of 24, on the
routed netlist of run 32). The gate-level runs of the top have not been
repeated with it.

Survivors of sign-off run 42
----------------------------

Sign-off run 42 of the top left the same four survivors. Two of them came
from case data that never reached the behaviour in question, and both cases
are now generated differently by ``tests/cases/gen_cases.py``.

* Mutant 27 (bit 4 of one shard crossbar field). The shard tables of
  ``test=back_to_back`` alternated between patches 0 to 15 and 16 to 31. A
  patch left out of a round is released with all blocks erased, and its next
  round then counts every block as changed and erased as well, so rounds 5 to
  23 carried no checked data under the 20 tables. Each table round now sends
  the same 16 patches with 90% of the blocks present, with a timeout of 220
  cycles and rounds 280 ns apart. Each of the 120 tile, slot and bank
  combinations of the crossbar is checked at least nine times. With the
  mutant the run fails with ``patch 0 round 6: bank 3 events 06c flags b80,
  expected 06c b90``.
* Mutant 109 (the reset value of ``used_next``). The contention section of
  ``test=frame_errors`` never overflowed a FIFO (``OVERFLOW_DROPS`` read 0 on
  all ports). After round 2 each port now sends 16 back-to-back frames of 8
  records to bank 0, with a tag whose slot is never opened, and the check of
  the frame counters asks for at least two dropped frames on each port. Round
  robin at the bank lets a port write at most one record every 8 cycles, so
  at least six frames must be dropped. The run measured eight on each port.
  With the mutant it fails at the read of ``FRAMES_OK``.

The other two stay survivors, because neither changes an output that the
specification defines:

* Mutant 5 leaves the clear count running while the receive reset is held,
  so the clear request falls two ``rx_clk`` cycles earlier after the release.
  The FIFO pointers are held at zero during the reset, the clear handshake
  ends 8 to 10 cycles after the release, and the lanes open 21 or more cycles
  after it, so nothing reaches a port. The partition survivor 103 is the same
  change.
* Mutant 9 changes which of several offered banks port 1 takes after a grant
  of bank 11. The specification leaves that choice open under contention, and
  records for different banks have no fixed order at the ports.

A bench copy that traced the decoder links and register reads showed the
same traces cycle for cycle with mutant 5 in all 12 runs. With mutant 9 the
release times moved in 4 runs, which all passed. That is evidence, not a
proof. The bench and mutant checks with the new cases gave (``signoff run
--only bench,mutants`` at commit ba80649 with the new case data):

.. code-block:: text

   sgu_top  bench 20 of 20 items, 46 s; mutants 28 of 30 and 20 of 20
   rx_port  bench 16 of 16 items, 81 s; mutants 29 of 30 and 18 of 20
            (survivors 6, 96 and 103)

The twelve top runs take 4.5 s one after another, ``back_to_back`` 0.88 s
and ``frame_errors`` 0.26 s of it, and the workload figure stays at 1.896
cycles.
