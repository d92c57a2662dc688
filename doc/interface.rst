Interface of hailstone-sgu
==========================

``sgu_top`` takes frames of records on four receive ports, each with a
separate forwarded clock, and sends patch syndromes on four decoder links. A
register port on ``cfg_clk`` sets it up and reads its counters. Inside, four
copies of the partition ``rx_port`` receive the lanes. This document gives
the behavior at the pins of both levels, including the outcome wherever two
requests meet on one address or resource, fully enough for you to build a
testbench or a reference model without reading the RTL.

A bit range ``[h:l]`` counts from bit 0 as the least significant bit. A cycle
without a clock name is a ``core_clk`` cycle.

Top-level ports
---------------

All inputs are sampled, and all outputs change, on the rising edge of the
clock named in the table, except the lanes, which are sampled on both edges
of their ``rx_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     -
     - forwarded clock of port 0 to 3, 1.0 GHz, from the reference of
       ``core_clk`` (the same frequency, any phase)
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - async
     - reset of port 0 to 3, active low
   * - ``rx_data0`` .. ``rx_data3``
     - in
     - 16
     - ``rx_clkN``, both edges
     - data lanes of port N
   * - ``rx_frame0`` .. ``rx_frame3``
     - in
     - 1
     - ``rx_clkN``, both edges
     - frame lane of port N
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 125 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``round_strobe``
     - in
     - 1
     - ``core_clk``
     - opens a round, one cycle high per round
   * - ``dec_valid0`` .. ``dec_valid3``
     - out
     - 1
     - ``core_clk``
     - decoder link N holds a beat
   * - ``dec_data0`` .. ``dec_data3``
     - out
     - 104
     - ``core_clk``
     - decoder link N beat
   * - ``dec_ready0`` .. ``dec_ready3``
     - in
     - 1
     - ``core_clk``
     - decoder tile N takes the beat
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode (0 in functional mode), bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 10
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     -
     - scan chain outputs

Each output is driven by a flip-flop. In functional mode you must hold
``scan_en`` and ``test_mode`` at 0, and ``scan_in`` is ignored.

Scan chains
~~~~~~~~~~~

Chains are stitched by clock domain after synthesis. In the RTL the scan
outputs are tied low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
   * - 0
     - ``core_clk`` registers of ``sgu_top``
   * - 1
     - ``cfg_clk`` registers of ``sgu_top``
   * - 2 + 2N
     - ``core_clk`` registers of port N (``u_portN``)
   * - 3 + 2N
     - ``rx_clk`` registers of port N (falling-edge registers first)

In ``shift`` mode all clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The reset synchronizers are the only registers outside the
chains.

With ``test_mode`` at 1 and ``scan_en`` at 0 (capture) the design works as in
functional mode, except that each reset pin acts on its domain at once,
without its synchronizer's delay. A frame that arrives while a port's
``rx_rst_nN`` is low is ignored, and frames after its release are received as
after a functional reset.

Receive lanes
-------------

Beats
~~~~~

Each port carries one 16-bit beat on ``rx_dataN`` and one bit on
``rx_frameN`` at every edge of ``rx_clkN``, a rising-edge beat and then a
falling-edge beat in each cycle. A beat is valid from 150 ps before to 150 ps
after its edge at the pins.

Records
~~~~~~~

A record is 64 bits. The 23 reserved bits are sent as zero and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:56]
     - round tag, the low 8 bits of the round number
   * - [55:51]
     - patch, 0 to 31
   * - [50]
     - type, 0 for X and 1 for Z
   * - [49:47]
     - block, 0 to 5
   * - [46:24]
     - reserved
   * - [23:12]
     - confidence flags, bit 12 + i for check i of the block
   * - [11:0]
     - outcomes, bit i for check i of the block

The record's bank is ``type * 6 + block`` (0 to 11). A record takes four
beats, most significant first (beat 0 carries [63:48], beat 3 carries [15:0]).

Frames
~~~~~~

A frame holds 1 to 8 records and then one CRC beat. The frame lane is 1 on
every record beat and 0 on the CRC beat and on idle beats. A frame starts on
a rising-edge beat whose frame lane is 1 after a beat whose frame lane is 0.
Its CRC beat therefore falls on a rising edge, and the falling-edge beat that
follows it must be idle. Back-to-back frames are then one idle beat apart, and
a frame of n records occupies 2n + 1 cycles. The peak rate is 8 records in 17
``rx_clk`` cycles.

The CRC is CRC-16 with polynomial 0x1021 and initial value 0xFFFF, without
reflection or final XOR, over the record beats of the frame in order, each beat
most significant bit first. The CRC beat carries the resulting 16 bits.

The port checks each frame in this order, and a frame that fails is dropped
whole and counted once:

.. list-table::
   :header-rows: 1

   * - Check
     - Failure
     - Counter
   * - FIFO space at the frame's first beat
     - fewer than 8 of the 32 port FIFO entries free
     - ``OVERFLOW_DROPS``
   * - length
     - the frame lane falls on a falling-edge beat, falls on a rising-edge
       beat after a number of record beats that is not a multiple of 4, or
       stays 1 for more than 32 beats
     - ``FORMAT_ERRORS``
   * - CRC
     - CRC beat differs from the CRC of the record beats
     - ``CRC_ERRORS``
   * - block
     - a record's block is 6 or 7
     - ``FORMAT_ERRORS``

A frame that passes all checks counts in ``FRAMES_OK`` and its records enter
the port FIFO in order. After a length failure the port waits for a beat with
the frame lane at 0, which can be the beat at which the frame failed, and then
looks for the next start. A frame whose first
beat was not seen (its start fell in reset or in the FIFO clear after a
reset) is ignored and not counted.

Records of one port reach the banks in the order of the frames, and within
one bank in the order received. Records of different ports, or for different
banks, have no fixed order between them.

Decoder links
-------------

Each link N is a valid/ready interface on ``core_clk``. A beat moves when
``dec_validN`` and ``dec_readyN`` are both 1 at a rising edge. Once
``dec_validN`` is 1 it stays 1, with ``dec_dataN`` unchanged, until the beat
moves. ``dec_readyN`` may change at any cycle and may be 1 while
``dec_validN`` is 0.

Each released syndrome is one beat on each of the four links. The beats of
one syndrome enter the four links together, but the links move
independently, each on its handshake. Links deliver syndromes in release order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [103:99]
     - patch
   * - [98:88]
     - round number
   * - [87]
     - no-previous-round flag
   * - [86:58]
     - slot 2
   * - [57:29]
     - slot 1
   * - [28:0]
     - slot 0

Each slot carries one bank of the three that the shard table gives the tile
of this link, in ascending bank order (slot 0 holds the lowest bank).

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - [28:25]
     - bank number
   * - [24]
     - erased
   * - [23:12]
     - detection events, bit 12 + i for check i
   * - [11:0]
     - confidence flags, bit i for check i

The bits of an erased block's events and flags are 0.

Register port
-------------

Handshake
~~~~~~~~~

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``, in the same cycle or earlier. It must hold all of them
   until it sees ``reg_ack`` at 1.
2. The gatherer carries out the access in ``core_clk``, then raises
   ``reg_ack``. After a read, ``reg_rdata`` holds the value from the cycle in
   which ``reg_ack`` rises until the next request. At other times its value is
   not defined.
3. The requester lowers ``reg_req``.
4. The gatherer lowers ``reg_ack``. The requester may start the next access
   in the cycle after it sees ``reg_ack`` at 0.

An access completes within 16 ``cfg_clk`` cycles of ``reg_req`` rising,
unless ``core_rst_n`` is asserted meanwhile. ``reg_addr`` is a word address.
A read of an unmapped address returns 0, and a write to an unmapped or
read-only address is ignored and acknowledged.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Function
   * - 0x000
     - ``TIMEOUT``
     - rw [11:0]
     - 0x400
     - core cycles from a round's opening to its timeout
   * - 0x001
     - ``ROUND_NEXT``
     - rw [10:0]
     - 0x000
     - round number that the next strobe opens
   * - 0x002
     - ``SHARD_TABLE``
     - rw [23:0]
     - 0xFEA540
     - tile of bank b in bits [2b+1:2b]
   * - 0x003
     - ``STATUS``
     - ro [0]
     - 0
     - 1 when the last write to ``SHARD_TABLE`` was refused
   * - 0x010 + 4N
     - ``FRAMES_OK``\ N
     - rc [15:0]
     - 0
     - frames of port N that passed all checks
   * - 0x011 + 4N
     - ``CRC_ERRORS``\ N
     - rc [15:0]
     - 0
     - frames of port N dropped for their CRC
   * - 0x012 + 4N
     - ``FORMAT_ERRORS``\ N
     - rc [15:0]
     - 0
     - frames of port N dropped for length or block number
   * - 0x013 + 4N
     - ``OVERFLOW_DROPS``\ N
     - rc [15:0]
     - 0
     - frames of port N dropped for lack of FIFO space
   * - 0x020
     - ``STALE_RECORDS``
     - rc [15:0]
     - 0
     - records not written because the slot is closed, the tag is not the
       slot's open round, or the patch was already released from that round
   * - 0x021
     - ``DUPLICATE_RECORDS``
     - rc [15:0]
     - 0
     - records not written because the block is already present
   * - 0x022
     - ``LOST_PATCHES``
     - rc [15:0]
     - 0
     - patch syndromes dropped unreleased when their slot was reopened or
       closed
   * - 0x023
     - ``PARTIAL_RELEASES``
     - rc [15:0]
     - 0
     - syndromes released with at least one block erased, also where the
       block is erased because it was missing from the previous round
   * - 0x024
     - ``SYNDROMES``
     - rc [15:0]
     - 0
     - syndromes released

An ``rc`` register is a read-only count, cleared to 0 by a write of any value,
at 0xFFFF too. Unused bits read as 0. An event that occurs while the write that
clears its counter is in progress, from the rise of ``reg_req`` to the rise of
``reg_ack``, may or may not be counted. Earlier events are cleared, and later
events are counted.

What a counter does past 0xFFFF depends on the release:

.. list-table::
   :header-rows: 1

   * - Counters
     - Release 1.0
     - Release 1.1
   * - ``FRAMES_OK``\ N, ``SYNDROMES``
     - wrap from 0xFFFF to 0
     - wrap from 0xFFFF to 0
   * - ``CRC_ERRORS``\ N, ``FORMAT_ERRORS``\ N, ``OVERFLOW_DROPS``\ N,
       ``STALE_RECORDS``, ``DUPLICATE_RECORDS``, ``LOST_PATCHES``,
       ``PARTIAL_RELEASES``
     - wrap from 0xFFFF to 0
     - stop at 0xFFFF

In release 1.1 a saturating counter that would pass 0xFFFF reads 0xFFFF and
stays there until it is cleared or the core is reset. This also holds where one
cycle adds more than one event and the sum passes 0xFFFF. ``LOST_PATCHES`` can
grow by up to 32 in a cycle, when a slot with 32 unreleased patches is reopened
or closed. ``STALE_RECORDS`` and ``DUPLICATE_RECORDS`` together grow by at most
4 in a cycle, one record for each port. The wrapping counters are meant for
differences between two reads, so they keep wrapping. An error counter that
reads 0xFFFF tells you that at least that many events occurred since the last
clear.

Writing ``TIMEOUT`` changes the timeout of rounds opened after the write. An
open round keeps the value that it opened with.

Writing ``ROUND_NEXT`` sets the number that the next strobe opens and
closes all open rounds. Each patch not yet released from them counts in
``LOST_PATCHES``. Every patch loses its previous round, and its next syndrome
therefore carries the no-previous-round flag. A pick in the same cycle as the
write takes effect is released before the rounds close.
You use it after a core reset, or after a missed strobe, to align the round
number with the tags that the readout boards send. The write closes one slot
every two cycles and takes 16 core cycles, and it is acknowledged after the
last slot is closed. Meanwhile no patch is picked and all strobes are
ignored. A strobe in the cycle in which the write reaches the core side
either opens the old number, which the write then closes (its 32 patches
count as lost), or is ignored.

Writing ``SHARD_TABLE`` with a table that gives each tile exactly three banks
replaces the table and clears ``STATUS[0]``. Any other table is refused, in
which case ``STATUS[0]`` is set and the previous table stays. Each syndrome is sent
wholly under the old or wholly under the new table. Syndromes picked after
the write takes effect use the new table, and the write takes effect before
``reg_ack`` rises. While all ``dec_readyN`` are 1, any syndrome that appears
on the links 8 or more core cycles after ``reg_ack`` rises therefore uses the
new table.

Rounds and release
------------------

Opening a round
~~~~~~~~~~~~~~~

Each cycle in which ``round_strobe`` is sampled 1 opens round ``ROUND_NEXT``
in slot ``ROUND_NEXT[2:0]`` and then increments ``ROUND_NEXT`` modulo 2048.
The round opens within two cycles of the strobe, at the end of the next write
slot. Strobes must therefore be at least two cycles apart.
The new round has no blocks present for any of the 32 patches, and its timer
starts from ``TIMEOUT``. If the slot still holds a round with patches not yet
released, those patches are lost. Each counts in ``LOST_PATCHES`` and loses
its previous round, and its next syndrome carries the no-previous-round
flag.

Accepting records
~~~~~~~~~~~~~~~~~

A record is accepted when its slot (``tag[2:0]``) is open, the round number
of the slot ends in ``tag``, its patch has not been released from that round, and
its block is not yet present. It is then written to its bank and its block
becomes present. Otherwise it is not written and counts in
``STALE_RECORDS`` or ``DUPLICATE_RECORDS`` as the register map gives.

Release
~~~~~~~

A patch of a round can be released when all 12 blocks are present
(complete), or when the timer of the round has run out (partial, with the
missing blocks erased). The rounds of a patch are released in the order in
which they were opened. Among patches that can be released, the scheduler
picks one every two cycles, round robin over the patch numbers, and only
while all links have room for it. A patch released in one pick is not picked in the next
one, so that its time-difference reference is written back first.

Time difference
~~~~~~~~~~~~~~~

For each block the syndrome carries the detection events, which are the
outcomes XORed with those of the previous released round of the patch, and
the confidence flags of the round. The no-previous-round flag is set, and the
outcomes are sent unchanged, when the patch has no previous round: after a
core reset, after the patch lost a round, after a ``ROUND_NEXT`` write, or
when the previous released round is not this round minus one.

A block is erased, with its events and flags sent as 0, when it is missing
from this round, or when it was missing from the previous released round and
the no-previous-round flag is clear. The outcomes of a present block become the
reference for the next round in either case.

For example, patch 5 times out in round 20 with bank 3 missing. Round 20 is sent
with bank 3 erased. Round 21 arrives complete and is sent with bank 3 erased
again and its other banks differenced against round 20. Round 22 has bank 3
differenced against round 21.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two ports, one bank, one write slot
     - One port is granted, round robin, and the other keeps its record
       queued for a later slot.
   * - A record and the pick of its patch
     - A record is accepted only before the pick of its patch from that round.
       After the pick, the record counts as stale.
   * - A strobe into a slot and a pick from that slot in the same cycle
     - The picked patch is released with the blocks present before the
       strobe. The other unreleased patches of the slot count as lost.
   * - A register write and a release
     - A ``TIMEOUT`` write affects later rounds. ``SHARD_TABLE`` writes and
       counter clears behave as described above.
   * - Two resets
     - Each takes effect as described alone. The longer minimum length
       applies to the overlap.

Resets
------

Each reset input is active low and may fall at any time. A synchronizer
takes it into its clock domain and delays both edges by three ``core_clk``
or ``rx_clk`` cycles, or by two ``cfg_clk`` cycles. No port accepts
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Does not clear
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, with all ``rx_clk`` and ``cfg_clk`` running
     - rounds, masks, scheduler, time-difference valid flags, links, all
       registers and counters, the bank queues of each port and, through the
       FIFO clear, each port FIFO
     - ``cfg_clk`` side of the register port, frames being received (dropped
       without count)
   * - ``rx_rst_nN``
     - 16 ``rx_clkN`` cycles, with ``core_clk`` running
     - lane capture, deframer and, through the FIFO clear, FIFO of port N
     - bank queues, counters and everything else
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles, with ``core_clk`` running
     - ``reg_ack``, ``reg_rdata`` and the ``cfg_clk`` side of the handshake. A
       request open at the reset may or may not be carried out, once
     - all registers and counters

After ``core_rst_n`` rises, the gatherer ignores ``round_strobe`` and holds
``dec_validN`` at 0 for the next 4 cycles. A register request raised while
``core_rst_n`` is low is carried out once the reset ends, and is acknowledged
then. A request raised before the reset that is still open when it comes may
have been carried out before it, and the reset then clears its effect. If its
acknowledge has not reached ``reg_ack`` when the reset clears it, the request
is carried out again once the reset ends, and is acknowledged once.

A reset of either side of a port FIFO empties it (the FIFO clear). Records that
were published before the reset may be delivered or discarded, each whole,
but are not corrupted or delivered twice. A frame being received is dropped
without being counted. After ``rx_rst_nN`` or ``core_rst_n`` rises, port N
ignores the lanes for about 24 ``rx_clkN`` cycles. A frame that starts 22 or
fewer cycles after the reset rises is ignored whole and not counted, and the
first frame that starts 24 or more cycles after ``rx_rst_nN`` rises, or 26 or
more cycles after ``core_rst_n`` rises, is received. The cycles
between depend on the phase of the clocks, because the count crosses from
``core_clk`` after a core reset.

Partition interface
-------------------

``rx_port`` has these ports. The top connects the lane, clock, reset and scan
ports of port N to ``u_portN``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``rx_clk``, ``rx_rst_n``, ``rx_data``, ``rx_frame``
     - in
     - 1, 1, 16, 1
     - lanes of the port
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``wq_req``
     - out
     - 12
     - bank queue b is not empty
   * - ``wq_grant``
     - in
     - 12
     - pop the head of bank queue b this cycle (at most one bit)
   * - ``wq_valid``
     - out
     - 1
     - ``wq_bank`` and ``wq_data`` hold a popped record
   * - ``wq_bank``
     - out
     - 4
     - bank of the popped record
   * - ``wq_data``
     - out
     - 37
     - tag [36:29], patch [28:24], confidence flags [23:12], outcomes [11:0]
   * - ``ev_frame_ok``, ``ev_crc_error``, ``ev_format_error``, ``ev_overflow``
     - out
     - 1 each
     - one-cycle ``core_clk`` pulse for each frame counted
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - chain 0 ``core_clk``, chain 1 ``rx_clk``

All outputs come from flip-flops, and all inputs go to flip-flops except
``wq_grant``. The top raises a bit of ``wq_grant`` for one cycle, only for a
bank whose ``wq_req`` bit it sampled at 1 in the cycle before, and not in
two consecutive cycles. In the cycle of the grant, the partition pops the
queue head into the ``wq_`` output registers and updates ``wq_req`` from the
new queue state. ``wq_valid`` is therefore 1 for the one cycle after the
grant.
The partition takes at most one record from its FIFO every two cycles, and
writes it into its bank queue, setting ``wq_req``, in the cycle after the
record reaches the FIFO output register. A full bank queue holds the FIFO.
