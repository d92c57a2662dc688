Protocol models
===============

The round and release protocol of ``sgu_top`` is checked by two Murphi models
in ``model/murphi``. ``rounds.m`` holds the protocol as messages: strobes,
records, timeouts, releases and ``ROUND_NEXT`` writes, each taken as one
atomic step. ``pipeline.m`` holds the write, count and read pipeline cycle
by cycle, from the port FIFO output register to the link output register and
the time-difference write-back. Both are checked with Rumur, which explores
every reachable state of a small instance of the design.

Running the models
------------------

You run both models with ``make model``, which calls
``model/murphi/run.sh``. The script needs ``rumur`` (Debian package
``rumur``) and a C compiler. For each run it writes a configured copy of the
model to ``build/murphi/NAME.m``, generates the verifier, compiles it with
``cc -O2 -mcx16 -pthread`` and runs it with 2 threads and a limit of 300 s.
A missing tool, a build error, a time-out or any unexpected result fails the
run. The script prints one line per run, a table, and ``N passed, N failed``,
and exits non-zero on any failure. You can change the thread count, the time
limit and the build folder with ``MURPHI_THREADS``, ``MURPHI_TIME_LIMIT`` and
``MURPHI_BUILD``.

There are two kinds of run. A run of the design as specified must end with no
error. A variant run removes one design rule through a constant of the model
and must stop on the named assertion, which shows that the check can fail.
The full trace of every run is in ``build/murphi/NAME.log``. To repeat some
of the runs, give their names, for example
``model/murphi/run.sh pipeline_release pipeline_no_interlock``.

Both models renumber all rounds after every strobe and ``ROUND_NEXT`` write
so that ``ROUND_NEXT`` is 0, and rotate the slots with them. This folds
states that differ only by a constant round offset and cuts the state count
by up to four. In a trace, round numbers are therefore relative to
``ROUND_NEXT``, and a slot index moves by one at every strobe.

Message model
-------------

State
~~~~~

======================  ====================================================
Variable                Contents
======================  ====================================================
``slots``               per slot: open, round number, timed out, presence
                        mask and released flag per patch
``bank_word``           round of the record that wrote each bank word, per
                        slot, patch and bank
``reference``           per patch: time-difference valid flop, round held,
                        blocks present in that round
``link_count``          beats in the decoder link (depth 1)
``fate``, ``rank``      checker state: whether each patch round is pending
                        or released, and the opening order of the slots
``expected``            checker state: the previous released round of each
                        patch, cleared as the interface specification states
======================  ====================================================

The main run has 2 patches, 3 banks and 2 slots that stand for the 8, with
round numbers modulo 4. A late record whose slot has been reopened then still
carries a different tag. Two more runs with one patch keep the wrap-around
with 3 and 4 slots. Because patches and banks are scalarsets, Rumur also
folds their permutations.

Steps
~~~~~

======================  ===================================================
Step                    Action
======================  ===================================================
strobe                  opens ``ROUND_NEXT`` in its slot, counting the
                        unreleased patches of the slot as lost
``ROUND_NEXT`` write    closes all open rounds and sets any round number
timeout                 any open round times out, in any order
record                  any record (round, patch, bank) arrives at any time
release                 any patch ready under the release rules leaves
                        while the link has room
link                    the decoder takes one beat
quiet                   strobes and register writes stop for good
======================  ===================================================

Because any record can arrive at any time, the record step covers records
out of order, duplicates, late records after the slot reopened, records of
closed rounds and lost records, without lanes in the state. A record is
classified as stale, duplicate or accepted. A record that fits none of these
stops the run with "record not expected in this state".

Checks
~~~~~~

=============  =============================================================
Property       Check
=============  =============================================================
ownership      a bank word is written only while its slot is open for the
               round of the record, and at most once per round
data           each block of a released syndrome is either present with a
               word of the released round, or erased, and the erased flags
               follow the rules of the specification
order          no round of a patch is released while an older round of the
               same patch is pending
exactly once   each opened patch round is released or counted lost once,
               and is pending only while its slot is open
reference      the no-previous-round flag and the erasures from the
               reference agree with the rules of the specification
deadlock       from every state, once strobes stop, a state is reachable in
               which every round is released or lost and the link is empty
=============  =============================================================

Pipeline model
--------------

Cycle structure
~~~~~~~~~~~~~~~

The model steps one ``core_clk`` cycle at a time. Inputs are chosen freely in
each cycle: a new record in the FIFO output register of a port, a strobe, a
timeout of one slot or a ``ROUND_NEXT`` write, and ``dec_ready``. The
``ROUND_NEXT`` write leaves the number unchanged, which is the case that
matters for the time difference. The core cycles alternate between write and
read slots.

==========  ==============================================================
Cycle       Step
==========  ==============================================================
any         the FIFO output register is pushed into its bank queue, held
            while that queue is full (depth 1)
write       allocator samples the request flops, one port per bank, each
            port at most once, any choice between two requesting ports
read        granted queue head popped into the ``wq_`` output registers
write       bank write when the record is accepted, mask update, ready
            vector registered
read        pick from the registered ready vector, round robin as any
            choice, excluding the patch picked in the previous read slot
            and only with link room, capturing the mask, round and slot
write       syndrome register
read        beat enters the link
write       time-difference write-back, valid flop set
==========  ==============================================================

Link room at a pick counts the beats in the link and the syndromes picked but
not yet in it, against a depth of 2.

Runs
~~~~

Because the pipeline with two ports, two patches and two banks did not
finish within five minutes, it is checked in four smaller runs.

====================  =====================================================
Run                   Instance
====================  =====================================================
``pipeline_release``  1 port, 2 patches, 1 bank, 2 slots, records placed
                      straight into the ``wq_`` output registers
``pipeline_erasure``  1 port, 1 patch, 2 banks, 2 slots, records placed
                      straight into the ``wq_`` output registers
``pipeline_ports``    2 ports, 1 patch, 2 banks, 1 slot, the full port path,
                      one round opened and then records without end,
                      duplicates and stale ones included
``pipeline_latency``  1 port, 1 patch, 2 banks, 2 slots, the full port path,
                      one record at a time on an idle pipeline
====================  =====================================================

Checks
~~~~~~

The pipeline model checks ownership (an accepted record was sent for the
round that now owns its slot), order, exactly-once accounting and deadlock
as the message model does. It leaves the no-previous-round flag and the
erasure rules to the message model and checks instead that the pipeline
does not separate a read from the state it depends on:

* A grant does not pop an empty bank queue, and no two ports drive one bank.
* Bank and time-difference SRAMs are written only in write slots.
* A pick releases a round that is complete or timed out, from an open slot.
* No pick reads a time-difference word whose write-back is still on its way.
* No write-back sets the valid flop of a patch whose reference was cleared
  after its pick.
* The link holds no more beats than its depth.
* In ``pipeline_latency``, a record that completes its patch reaches the link
  output register so that ``dec_valid`` is high in cycle 8 at the latest,
  counting from the FIFO output register as cycle 0. Both 7 and 8 cycles
  must occur.

Results
-------

The figures are from one run of ``model/murphi/run.sh`` with 2 threads on a
machine shared with other jobs. The time of a run includes the liveness
check, which takes about half of it.

.. list-table::
   :header-rows: 1

   * - Run
     - Instance or change
     - States
     - Time
     - Result
   * - ``rounds``
     - 2 patches, 3 banks, 2 slots
     - 681,768
     - 174 s
     - no error
   * - ``rounds_three_slots``
     - 1 patch, 3 banks, 3 slots
     - 33,924
     - 6 s
     - no error
   * - ``rounds_four_slots``
     - 1 patch, 2 banks, 4 slots
     - 59,544
     - 9 s
     - no error
   * - ``pipeline_release``
     - as in Runs
     - 115,152
     - 59 s
     - no error
   * - ``pipeline_erasure``
     - as in Runs
     - 28,188
     - 9 s
     - no error
   * - ``pipeline_ports``
     - as in Runs
     - 13,572
     - 7 s
     - no error
   * - ``pipeline_latency``
     - as in Runs
     - 1,480
     - 0.2 s
     - no error, 7 and 8 cycles both reached
   * - ``rounds_narrow_clear``
     - a ``ROUND_NEXT`` write clears only the references of the lost patches
     - 5,121
     - 0.3 s
     - "wrong no-previous-round flag"
   * - ``pipeline_every_cycle_allocation``
     - allocation in every cycle
     - 114
     - 0.0 s
     - "grant for an empty bank queue" or "bank write outside a write slot"
   * - ``pipeline_no_interlock``
     - no interlock
     - 259
     - 0.0 s
     - "time-difference word read before its write-back"
   * - ``pipeline_ready_before_strobe``
     - ready vector computed before the strobe or ``ROUND_NEXT`` write
     - 141
     - 0.0 s
     - "released a round that is neither complete nor timed out" or "pick
       from a closed slot"
   * - ``pipeline_write_back_kept``
     - write-back not cancelled by a clear
     - 2,617
     - 0.1 s
     - "write-back revives a forgotten reference"

The checks of the specified design find no error in any run. The variant
runs stop within a few thousand states, and their state counts change from
run to run because the two threads race to the first error.

Findings
--------

Ready bits at a reopened or closed slot
  The ready vector is registered at the end of a write slot. A strobe at
  that same edge reopens a slot whose patches are still shown as ready, and
  the pick in the next read slot releases the new round, empty and ahead of
  the older rounds of the patch, after its old round was already counted as lost.
  A ``ROUND_NEXT`` write at that edge leads to a pick from a closed slot. The
  ready vector must therefore be computed from the slot state after that
  strobe or ``ROUND_NEXT`` write of that edge. The release rule of :doc:`plan`
  (Rounds and release) that clears the ready bits with the masks covers the
  strobe, and the model shows that the ``ROUND_NEXT`` write needs the same
  rule.

Write-back in flight
  A patch picked in read slot N is written back in the write slot N + 3,
  and the write-back sets its valid flop. A lost round or a ``ROUND_NEXT``
  write in cycles N to N + 3 clears the flop, and the write-back then sets
  it again. After a lost round the flag is still right, because the stored
  7-bit tag is no longer r - 1. After a ``ROUND_NEXT`` write that keeps the
  numbering, however, the next round is differenced across the write. A
  clear of the valid flop must cancel the write-back in flight of the patch.

Previous round after a ``ROUND_NEXT`` write
  The register map of :doc:`interface` (Registers) says that the patches not
  yet released lose their previous round. Its time-difference rules (Rounds
  and release) say that no patch has a previous round after the write.
  With the narrower rule, a patch released before the write keeps its
  reference. The models use the wider rule, which the register map now
  states as well ("Every patch loses its previous round").

Hazards of the review
  Allocation in every cycle either grants a lone record twice and pops an
  empty queue (R2), or puts a bank write into a read slot (R1). Without the
  interlock, the second of two picks of one patch in consecutive read slots
  reads the time-difference word before the first write-back (R14). The
  allocation phase and interlock of the plan remove both hazards.

Latency
  A record that completes its patch gives ``dec_valid`` in cycle 7 when
  cycle 1 is an allocation cycle and in cycle 8 otherwise, which meets the
  bound with no spare cycle.

Each counterexample is written up as a testbench scenario in
``tests/cases/murphi``.

Rules decided for the models
----------------------------

These rules are not stated in the interface specification, or are stated
only in part, and the models depend on them.

1. The ready vector registered at the end of a write slot is computed after
   the strobe and ``ROUND_NEXT`` write of that edge. A reopened or closed
   slot then contributes no ready patch.
2. When a pick and a ``ROUND_NEXT`` write take effect in the same cycle, the
   pick comes first. The picked patch is released, and the write then clears
   its reference like all others.
3. A clear of the time-difference valid flop of a patch cancels the
   write-back in flight of that patch.
4. A ``ROUND_NEXT`` write clears the valid flops of all patches.
5. A record for a patch already released from its round counts as stale,
   even when its block is present.
6. The oldest unreleased round of a patch is found by slot age, which is
   ``ROUND_NEXT`` minus the round number of the slot.
7. The interlock blocks a patch in the read slot that follows its pick,
   whether or not that read slot picks another patch.
8. A record accepted in the write slot at whose end a strobe reopens its slot
   belongs to the closed round and is lost with it.
9. A bank queue that is full at the start of a cycle takes no record in that
   cycle, even when it is popped in the same cycle.
10. Link room at a pick counts the beats in the link and the syndromes
    already picked and not yet in it.

Assumptions and limits
----------------------

The models assume that no record arrives so late that its tag matches a
newer round of its slot. In the design this means 256 rounds late, or a
``ROUND_NEXT`` write that moves the numbering back over rounds whose records
can still arrive. The pipeline model discards states in which a record
became late and its tag matches its slot again. Because the message model
names records by their round, it cannot express such a record at all.

Neither model holds resets, the register port crossing, the lanes, frames,
CRC and the port FIFO, the shard table, the counter values, or more than one
link. Timer values are replaced by a timeout that may come at any time after
a round opens, and a strobe, a timeout and a ``ROUND_NEXT`` write do not fall
in the same cycle. The pipeline model uses a bank queue depth of 1 and a link
depth of 2, and does not model the registered free count of the link
buffer, which only delays the credit. The allocator and the pick are checked
for each choice, not for round-robin fairness, and the deadlock check asks
only that draining is reachable from each state.

In the pipeline runs, a syndrome of ``pipeline_release`` is complete or
wholly erased, because the run has a single bank. ``pipeline_erasure`` has a
single patch and does not exercise the round-robin choice and the interlock
across patches.
``pipeline_ports`` has one slot and no timeouts, strobes after the first or
``ROUND_NEXT`` writes. ``pipeline_latency`` measures latency only without
contention.
