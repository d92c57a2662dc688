Design of hailstone-sgu
=======================

hailstone-sgu gathers the measurement records of 32 patches of the
[[144,12,12]] bivariate-bicycle code from four readout ports, puts them in
order by round in twelve bank SRAMs, and sends one time-differenced patch
syndrome to four decoder tiles every two core cycles. It is built in ASAP7 at
1.0 GHz as the top level ``sgu_top``, which holds four copies of the hardened
partition ``rx_port`` (``u_port0`` to ``u_port3``) and 16 SRAMs. Everything
that can be seen at the pins, including the register map and the outcome of
colliding requests, is fixed in :doc:`interface` and is not repeated here.

Data flow
---------

Each port captures its 16 data lanes and its frame lane on both edges of its
own ``rx_clk``, checks every frame's length and CRC, and writes the records
of a good frame into its port FIFO. The core side of the FIFO takes one
record every two cycles and places it in one of twelve bank queues, one for
each type and block, so that a busy bank never blocks the others. The top
grants each bank to one port per write slot, writes the record into that
bank's SRAM at ``{slot, patch}``, and sets the block's bit in the presence
mask of the round and patch.

The round scheduler opens a round slot on each ``round_strobe`` and releases
each patch of a round when its mask is full, or after the programmed timeout
with the missing blocks erased. A release reads all twelve banks and the
patch's word in the time-difference SRAMs, XORs the outcomes with the
patch's previous round, and hands the result through the shard crossbar to
the four link buffers, one beat per link.

Units
-----

========================  ============  ==================================================
Unit                      Level, clock  Contents
========================  ============  ==================================================
Lane capture              ``rx_port``,  34 capture flops (17 lanes, rising and falling
                          ``rx_clk``    edge), each behind a placed delay line
                                        (``lane_delay``)
Deframer and CRC          ``rx_port``,  beat pairs into words, length check, CRC-16,
                          ``rx_clk``    record assembly, block check
Port FIFO                 ``rx_port``,  32 records of 41 bits in flops without reset,
                          both          6-bit Gray pointers
Bank queues               ``rx_port``,  12 queues of ``QUEUE_DEPTH`` records of 37 bits,
                          ``core_clk``  a request flop each
Write allocator and       ``sgu_top``   4 x 12 allocator, round robin per bank, and a 4:1
crossbar                                mux at each bank SRAM
Reorder banks             ``sgu_top``   twelve ``fakeram7_256x32``, address
                                        ``{slot[2:0], patch[4:0]}``
Completion state          ``sgu_top``   presence masks (8 slots x 32 patches x 12 bits)
                                        and released flags in flops
Round scheduler           ``sgu_top``   slot state, timers, per-patch ready vector, pick
Time difference           ``sgu_top``   four ``fakeram_32x46``, a valid flop and an
                                        interlock flop per patch
Shard crossbar            ``sgu_top``   12-entry table, mux selects held in flops
Link outputs              ``sgu_top``   four links, each an output register and a 3-entry
                                        skid buffer
Register port             ``sgu_top``,  four-phase handshake into ``core_clk``, registers
                          both          and counters
========================  ============  ==================================================

Synchronizers, clock gates and SRAMs are used only through their wrappers
(``sync_cell``, ``reset_sync``, ``clock_gate`` on ``ICGx1_ASAP7_75t_R``,
``bank_ram``, ``diff_ram``).

Pipeline
--------

Write and read slots
~~~~~~~~~~~~~~~~~~~~

The SRAMs are single-port, so the core cycles alternate at a fixed phase
between write slots and read slots, whether or not anything is written or
released. The phase is set by core reset. In a write slot each bank SRAM can
take one record. In a read slot the scheduler picks one patch, and all twelve
banks and the four time-difference SRAMs read it. A write never takes a read
slot, so a completed patch is never delayed by traffic to other banks.

The allocator works only in the cycle two before a write slot. It samples
``wq_req`` of all four ports, gives each bank to at most one requesting port
(round robin per bank), gives each port at most one bank, and registers the
result as ``wq_grant``. In the next cycle the partition pops the granted
queue head into its ``wq_`` output flops and updates ``wq_req``. The write
slot follows, so the next allocation already sees the new request, and a
stale request is never granted a second time.

Latency
~~~~~~~

The bound is 8 cycles from a record in the port FIFO's output register to
``dec_valid`` high, with no contention. The table counts from that register
(cycle 0) and assumes that cycle 1 is an allocation cycle. Otherwise every
step moves one cycle later and ``dec_valid`` rises in cycle 8. There is no
spare cycle.

=====  =========  ==========================================================
Cycle  Level      Step
=====  =========  ==========================================================
0      rx_port    FIFO output register, write into the bank queue, request
                  flop set
1      sgu_top    allocator samples ``wq_req``, grant flop set
2      rx_port    ``wq_grant`` selects the queue head into the ``wq_`` output
                  flops
3      sgu_top    write slot: crossbar mux to the SRAM pins, bank write, mask
                  update, per-patch ready vector registered (a record that
                  completes its patch counts in the same cycle)
4      sgu_top    read slot: round-robin pick from the registered ready
                  vector, read address to 16 SRAMs
5      sgu_top    SRAM data, erasure from the mask, XOR, syndrome register
6      sgu_top    shard crossbar into the link output register
7      port       ``dec_valid`` high
=====  =========  ==========================================================

Every partition output comes from a flop, and every partition input goes to a
flop except ``wq_grant``. Its period is split between the levels as given in
`Boundary budgets`_. The cycle-4 pick only arbitrates and drives the address,
because the ready vector is registered in cycle 3, and the shard mux selects
are computed when the table is written, not in cycle 6.

Throughput is one pick per read slot, which is one syndrome every two cycles.
The sustained workload of the testbench prints this as
``FIGURE syndrome_interval_cycles``, and it must be at most 2.0.

Port FIFO and bank queues
-------------------------

Port FIFO
~~~~~~~~~

A frame is written into the FIFO ahead of the published write pointer and is
kept only when its CRC and block checks pass. The published Gray pointer then
steps one entry per ``rx_clk`` cycle up to the frame's end, so it never
changes two bits at once, and a failed frame is rewound. A frame whose first
beat finds fewer than 8 free entries is dropped whole and counted in
``OVERFLOW_DROPS``. The storage has no reset, so that a reset of the receive
side can never change an entry that the core side is reading.

The FIFO holds 32 records. Sixteen would not be enough, because three
back-to-back 8-record frames already drop the third one. Each such frame takes 17
``rx_clk`` cycles, so frames start in cycles 0, 17 and 34. The table assumes
both clocks in phase, which is the most favourable case.

=========  ================================================================
rx cycle   Event
=========  ================================================================
0          frame A starts
17         frame B starts, and A's records are published one a cycle,
           17 to 24
20         the first record of A reaches the core side after three
           synchronizer stages, which pops one record every two cycles
           (20, 22, ..., 34)
23 to 33   the pops of cycles 20 to 30 return to the write side, three
           cycles after each
34         frame C starts. The write side counts B's 8 entries and the 2
           entries of A whose pop it has not seen yet, which leaves 6 of 16
           free, fewer than 8, so C is dropped
=========  ================================================================

Any phase offset between the clocks delays both crossings and makes this
worse. With 32 entries, 22 are free in cycle 34. The spare entries also
absorb the time in which a full bank queue holds the FIFO. The Gray pointers
need a power of two, so 32 is the next size.

Bank queues
~~~~~~~~~~~

The partition takes at most one record from its FIFO every two cycles and
writes it into the queue of its bank in the cycle after the record reaches
the FIFO output register. A full queue holds the FIFO. Each queue has
``QUEUE_DEPTH`` entries of 37 bits (tag, patch, confidence flags and
outcomes).

``QUEUE_DEPTH`` may be 4 to 8 and is planned at 6. When you change it,
change the module default of ``rx_port``, since it is never overridden at
instantiation. It is chosen, among the depths at which the sustained workload
drops no frame, as the one whose ``rx_port`` cell count comes nearest 21,000.
The partition came out well below that estimate at every depth, so the depth
is 8. The counts are from synthesis with scan flops mapped (run 1 of the run
table), with the default edited in a scratch copy for depths 4 and 6.

=====  =============  ===================  ================================
Depth  rx_port cells  Cell area            Sustained workload (depth 8 run)
=====  =============  ===================  ================================
4      8,779          1,664 um2            not run
6      10,113         2,008 um2            not run
8      11,849         2,368 um2            no frame dropped
=====  =============  ===================  ================================

Depths 5 and 7 were not synthesized. The sustained workload was run at depth
8 only, since a deeper queue can only drop less. The planned size of the
partition is therefore about 12,000 cells, not 21,000, because three quarters
of its area is flop storage, which the function fixes. The contention run (all four
ports sending whole frames to one bank at a time during a release burst) is
checked against the envelope of the interface specification, and its drop
count at depth 8 is not yet recorded.

Rounds and release
------------------

The scheduler keeps eight round slots. Each has an open flag, its 11-bit
round number, a timer loaded from ``TIMEOUT`` when the slot opens, and for
each of the 32 patches a 12-bit presence mask and a released flag. The masks
are flops, cleared by reset and when the slot opens, so random SRAM contents
after reset can never complete a patch. A record is written only when its
slot is open with a matching round number, its patch is not released from
that round, and its block bit is clear. Up to four bits are set in one
cycle.

Release rules:

1. A patch is ready in a slot when that slot holds its oldest unreleased
   round, and the mask is full or the slot's timer has run out. This keeps
   each patch's rounds in the order in which they were opened.
2. ``TIMEOUT`` is 12 bits of core cycles, at most 4,095 ns, so a round times
   out well before its slot is reopened eight rounds later.
3. In each read slot one ready patch is picked, round robin over the patch
   numbers, and only while every link has room for it and for every syndrome
   already in flight.
4. At the pick, the patch's mask, round number and slot are registered, and
   its released flag is set. A strobe that reopens the slot in the cycles
   that follow cannot change a syndrome being read.
5. A strobe into a slot that still holds unreleased patches counts each of
   them in ``LOST_PATCHES`` and clears its time-difference valid flop. The
   ready bits of the slot are cleared together with its masks, so each patch
   of a round is counted exactly once, as released or as lost.
6. A patch picked in one read slot is not picked in the next one (see
   `Time difference`_).

The round counter is ``ROUND_NEXT``, and the low 8 bits of a round number are
the records' tag. After a core reset it restarts at 0 while the readout
boards' tags run on, so every record would be stale. You realign it by
writing ``ROUND_NEXT`` with the number that the boards will send next. The
write closes every open round, as described in the interface specification.

Time difference
---------------

Each patch has a 46-bit word in each of the four ``fakeram_32x46`` (banks 0
to 2, 3 to 5, 6 to 8 and 9 to 11): 36 outcomes, three erased flags and the
low 7 bits of the round number that the word holds. A valid flop per patch
is cleared by core reset, by a lost round and by a ``ROUND_NEXT`` write.

For a release of round r, the no-previous-round flag is set when the valid
flop is clear or the stored tag is not the low 7 bits of r - 1. With the flag
set, the outcomes are sent unchanged. For each block:

* A block missing from the mask is erased.
* A block whose stored erased flag is set is erased again when the
  no-previous-round flag is clear, because its reference is missing.
* Any other block carries its outcomes XOR the stored outcomes.

An erased block is sent with events and flags at 0. The word written back
holds the outcomes of every present block with its erased flag clear, the
erased flag set for every missing block, whose stored outcomes are never
used, and r's 7-bit tag. The valid flop is then set.

The pick reads the word in cycle 4, and the write-back uses the write slot
three cycles after the pick. A pick of the same patch in the next read slot
would read the word one cycle before that write, so a per-patch interlock
flop blocks the patch for one pick. It costs throughput only when one patch
is the only one ready. The time-difference SRAMs are written only by
write-back, so they never meet a bank write.

Shard crossbar and links
------------------------

``SHARD_TABLE`` maps each bank to one of four tiles. A table that does not
give each tile exactly three banks is refused and flagged in ``STATUS[0]``,
because a tile with more banks would need more than one link beat per
syndrome and break both the throughput and the latency bound. On an accepted
write the mux selects of the three slots of each link are computed and held
in flops.

Each link has an output register and a 3-entry skid buffer, 4 beats in all.
The depth follows from the credit loop that gates the pick:

==================  =====================================================
Cycle after pick p  Step
==================  =====================================================
p                   pick, one credit of every link taken
p + 3               beat in the link output register
p + 3               beat leaves at the earliest (``dec_ready`` high)
p + 4               free count updated
p + 5               room registered with the ready vector
p + 6               next read slot that can use the credit
==================  =====================================================

A credit is away for 6 cycles, so a pick every two cycles needs 3 beats. The
fourth beat keeps the rate when ``dec_ready`` drops for one cycle. A two-entry
buffer would halve the rate or worse.

Clocks and crossings
--------------------

=================  =============  ====================  ==================  ==========
Clock              Period, func   Uncertainty, setup /  Source              Pin
                   / shift        hold
=================  =============  ====================  ==================  ==========
``core_clk``       1.0 / 10 ns    30 / 10 ps            controller PLL      north
``rx_clk0`` to 3   1.0 / 10 ns    30 / 10 ps            forwarded with      west
                                                        each port
``cfg_clk``        8.0 / 10 ns    240 / 10 ps           board controller    north
=================  =============  ====================  ==================  ==========

All six clocks are asynchronous to one another. Every crossing into a 1 GHz
domain has three synchronizer stages, and every crossing into ``cfg_clk``
two. Each crossing path is held to one period of 1.0 ns by a maximum delay
that ignores clock latency, with its hold check removed, and each bit of a
Gray bundle to half a period.

=======================  ======================  ======  ====================
Crossing                 Into                    Stages  Bits
=======================  ======================  ======  ====================
published write pointer  ``core_clk``            3       6 per port, Gray
read pointer             ``rx_clk``              3       6 per port, Gray
event counts             ``core_clk``            3       8 per port, Gray
FIFO clear handshake     ``core_clk``,           3       3 per port
                         ``rx_clk``
register request         ``core_clk``            3       1
register acknowledge     ``cfg_clk``             2       1
resets                   own domain              3 or 2  core 5, rx 4, cfg 1
=======================  ======================  ======  ====================

The register address, write data and read data are qualified by the
handshake and cross without synchronizers, since the protocol holds them
stable. ``core_rst_n`` enters ``sgu_top`` and each partition at its pin and is
synchronized by each level. Their releases can differ by one cycle, which the
write-queue interface tolerates, because ``wq_req`` is 0 in reset and a grant
follows only a sampled request.

Synchronizer MTBF
~~~~~~~~~~~~~~~~~

MTBF is worked out by the method of "MTBF by Hand" (section R6.1.1). A chain
of N flops has N - 1 hops, and each hop is the clock period less the wire
delay to the next stage and that stage's setup time. The settle times of all
hops add in the exponent of MTBF = exp(t / tau) / (T0 x fclk x fdata), the
formula of "MTBF and Failure Rates" (section "The formula, piece by piece").

The stage counts follow "Resolution Time and MTBF" (section "Reading the
model"). Near 1 GHz a faster clock both samples more often and leaves less
time to resolve, which is why every 1 GHz domain gets three stages.

tau and T0 of the kit's flop at SS were measured with ngspice on the extracted
netlist of ``DFFHQNx1_ASAP7_75t_R``, with the PDK's BSIM-CMG SS models at
0.63 V and 100 C, 20 ps clock and data edges and a 1 fF load. The data edge
was moved toward the point at which the captured value flips, from 10 ps to
1e-20 s away. For falling data the clock-to-QN delay rose by 47 ps per decade
of offset from 1e-14 to 1e-17 s (tau = 20.5 ps), and for rising data by 51 ps
over its one clean decade (tau = 22 ps). T0 is referred to the clock edge, so
it contains the flop's own clock-to-Q delay, as the hop of the method
requires. It is 2 exp(C / tau), where C is the fitted delay at an
offset of 1 ps and the factor 2 counts both sides of the flip point, which
gives 150 ps. Runs with a 20 times finer time step and tighter tolerances
resolved faster (tau of about 9 to 12 ps), so the larger tau is kept as the
conservative value. The scan flop ``SDFHx1_ASAP7_75t_R`` of every
``sync_cell`` has the same latch devices, and in schematic runs it showed the
same tau and 2.3 times the T0 of ``DFFHQNx1``. Every chain is therefore worked
out with tau = 22 ps and T0 = 400 ps.

Each stage has a setup time of 45 ps (``SDFHx1`` D pin at SS, rounded up)
and 50 ps of wire delay to the next stage, which also covers the synchronous
reset gate in front of it. The stages of a chain must be placed next to each
other. A hop is therefore 1000 - 50 - 45 = 905 ps at 1 GHz and
8000 - 95 = 7905 ps on ``cfg_clk``. The data rates are upper bounds: a
pointer steps at most once per two cycles on average, the event counts of a
port step at most once a cycle in all (outside the FIFO clear, which is
masked), a register
access changes each
handshake signal at most once per two ``cfg_clk`` cycles, and resets are
taken as at most one a microsecond.

=========================  ===========  ======  =========  =======  =============  ===========
Crossing                   Stages,      Chains  Data rate  Settle   MTBF of one    MTBF of all
                           clock                per chain  time     chain (years)  (years)
=========================  ===========  ======  =========  =======  =============  ===========
FIFO pointers (6 bits)     3, 1 GHz     8       500 MHz    1810 ps  1e19.9         1e19.0
event counts (8 bits)      3, 1 GHz     4       1 GHz      1810 ps  1e19.6         1e19.0
register request           3, 1 GHz     1       62.5 MHz   1810 ps  1e20.8         1e20.8
FIFO clear (3 bits)        3, 1 GHz     4       4 MHz      1810 ps  1e22.0         1e21.4
resets                     3, 1 GHz     9       2 MHz      1810 ps  1e22.3         1e21.4
register acknowledge       2, cfg_clk   1       62.5 MHz   7905 ps  1e142          1e142
``cfg_rst_n``              2, cfg_clk   1       2 MHz      7905 ps  1e144          1e144
=========================  ===========  ======  =========  =======  =============  ===========

Together the crossings of the block fail about once in 5e18 years. If you
place the stages of a chain apart, you lose about one decade of MTBF for each
50 ps added to one of its hops.

Resets
------

Every reset input is active low and enters its domain through a
``reset_sync`` of plain flops, three stages for ``core_clk`` and ``rx_clk``
and two for ``cfg_clk``. The synchronizer delays both edges, so assertion
too reaches every register of the domain on one clock edge. Every functional
flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous
one. An asynchronously asserted reset used as synchronous data could reach
some flops of a handshake one cycle before others and corrupt a beat that was
just accepted. The reset synchronizers are the only flops outside the scan
chains, and ``test_mode`` bypasses them.

FIFO clear
~~~~~~~~~~

A reset of either side of a port FIFO empties it through a handshake that
the receive side runs, with three synchronized bits: the core side's reset
flag, the clear request and the acknowledge.

1. The receive side raises its clear request in its own reset, or when it
   sees the core side's reset flag.
2. The core side acknowledges the request, and holds the acknowledge high
   while it is in reset. Until it sees the request it may still pop
   published records, each whole.
3. With the acknowledge seen, the receive side sets both pointers and the
   event counts to zero and holds them there for two cycles. A reset alone
   clears none of them. The pointers change while the other side
   ignores them, so a Gray pointer never jumps under a live synchronizer.
4. Once its own reset and the core reset are over, the receive side drops the
   request, and the core side drops the acknowledge.
5. The receive side publishes nothing until it sees the acknowledge low.

The core side masks the event counts from two cycles after it sees the
request until two cycles after it drops the acknowledge, which hides the
counts' own clear but passes events sent before the request. It holds the
mask through its own reset, and its last sample of each count follows the
synchronized count in every cycle, masked or not, so the first unmasked
cycle finds no stale step.

Minimum lengths
~~~~~~~~~~~~~~~

A crossing takes up to four cycles (three stages and one cycle of phase), and
a handshake flop one more. The two clocks of a port have the same frequency,
so the counts below are in cycles of either. The minimum low time covers the
reset synchronizer and the clear, so that the FIFO is empty on both sides
before the reset ends:

================================================  =========  ============
Cycle after the pin falls                         rx_rst_nN  core_rst_n
================================================  =========  ============
reset reaches its domain                          4          4
request raised (rx), flag and acknowledge (core)  4          5
seen on the other side                            8          9
acknowledge raised (rx), request raised (core)    9          10
pointers set to zero                              13         11
pointers held at zero for two cycles              15         13
minimum low time                                  16         16
================================================  =========  ============

``cfg_rst_n`` needs 8 ``cfg_clk`` cycles. Its synchronizer takes 3, the
core side then sees the request fall within one ``cfg_clk`` cycle and drops
the acknowledge, and the ``cfg_clk`` side sees that within 3 more, so the
first request after the reset starts a new handshake. Each minimum assumes that the
other clocks named in the interface specification are running.

================================================  =========  ============
Cycle after the pin rises                         rx_rst_nN  core_rst_n
================================================  =========  ============
domain leaves reset                               4          4
flag falls (core)                                 none       5
request falls                                     5          10
acknowledge falls                                 10         15
receive side may publish again                    14         19
lanes open                                        24         25 or 26
================================================  =========  ============

Lane receive is counted from the receive side's synchronized release after
``rx_rst_nN``, and from the reset flag seen through its synchronizer after
``core_rst_n``, so after a core reset the lanes open in cycle 25 or 26,
depending on the phase of the clocks. When you test that edge, start no frame
in cycles 23 to 25. A
frame that starts at cycle 24 publishes its first record no earlier than its
CRC beat, 3 cycles later, which leaves at least 8 cycles of
margin over the handshake. The core side ignores ``round_strobe`` and holds
every ``dec_validN`` at 0 for 4 cycles after ``core_rst_n`` rises, which is
its synchronizer and one cycle of phase.

Ports in reset
~~~~~~~~~~~~~~

===================================  =========================================
Port                                 While the logic behind it is in reset
===================================  =========================================
``rx_dataN``, ``rx_frameN``          ignored during ``rx_rst_nN``, during the
                                     FIFO clear after either reset, and until
                                     the lanes open, a frame in progress is
                                     dropped without count
``round_strobe``                     ignored during ``core_rst_n`` and for 4
                                     cycles after it
``dec_validN``, ``dec_dataN``        valid held at 0 during ``core_rst_n`` and
                                     for 4 cycles after it, a waiting beat is
                                     withdrawn
``dec_readyN``                       ignored during ``core_rst_n``
``reg_req`` and its data             ignored during ``cfg_rst_n``. A register
                                     request raised while ``core_rst_n`` is
                                     low is carried out once the reset ends,
                                     and is acknowledged then. A request
                                     raised before the reset that is still
                                     open when it comes may have been carried
                                     out before it, and the reset then clears
                                     its effect. If its acknowledge has not
                                     reached ``reg_ack`` when the reset clears
                                     it, the request is carried out again
                                     once the reset ends, and is acknowledged
                                     once.
``reg_ack``, ``reg_rdata``           0 during ``cfg_rst_n``
``wq_req``, ``wq_valid``, ``ev_*``   0 while the partition's core side is in
                                     reset
``wq_grant``                         ignored while the partition's core side is
                                     in reset
===================================  =========================================

Timing
------

Targets
~~~~~~~

=====================================  ==========================================
Target                                 Value
=====================================  ==========================================
setup corner                           SS, 0.63 V, 100 C, 5% OCV
hold corners                           SS and FF (0.77 V, 0 C), 5% OCV
modes                                  setup and hold met in ``func`` and
                                       ``shift``
SLVT share                             at most 35% of cells at each level
FIFO output register to ``dec_valid``  at most 8 cycles without contention
lane pin-to-D minus pin-to-CK          aimed at -20 ps, within +/-50 ps at both
                                       capture flops, spread at most 40 ps over a
                                       port's 17 lanes
``rx_clk`` tree                        insertion at most 350 ps, skew at most
                                       80 ps
``core_clk`` tree                      insertion at most 600 ps, skew at most
                                       100 ps through the hierarchy
syndrome interval                      at most 2.0 cycles
=====================================  ==========================================

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, except on
the lanes, which count from the ``rx_clk`` pin. In ``func``, ``scan_en`` and
``test_mode`` are held at 0 by case analysis.

=================================  ===========  =========================================
Ports                              Clock        Budget in ``func``
=================================  ===========  =========================================
``rx_dataN``, ``rx_frameN``        ``rx_clkN``  valid 150 ps before to 150 ps after each
                                                edge at the pin (input delay 150 ps min,
                                                350 ps max, on both edges)
``dec_validN``, ``dec_dataN``      core_clk     output delay 400 ps
``dec_readyN``                     core_clk     input delay 400 ps
``round_strobe``                   core_clk     input delay 500 ps
``reg_req``, ``reg_write``,        cfg_clk      input delay 4.0 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``         cfg_clk      output delay 3.6 ns
=================================  ===========  =========================================

In ``shift`` all six clocks run at 100 MHz, and ``scan_en`` and ``test_mode``
are held at 1 by case analysis. Every ``scan_in`` bit has an input delay and
every ``scan_out`` bit an output delay of 4.0 ns (0 ns min) from the clock of
its chain, and a chain of ``rx_clk`` starts on falling-edge flops, so its
input counts from the falling edge. The other ports keep their ``func``
delays, counted from their clocks at 100 MHz.

Boundary budgets
~~~~~~~~~~~~~~~~

The 1.0 ns period of each path across the partition edge is split between
the levels. Both levels count from the same mean clock arrival, because the
top delivers ``core_clk`` to the partition pin early by the partition's own
insertion. Each level applies its own uncertainty and OCV within its share.

======================================  =================================  =============
Path                                    Top                                rx_port
======================================  =================================  =============
``wq_grant``                            300 ps, grant flop to partition    700 ps, pin to
                                        pin                                output flops
``wq_data``, ``wq_bank``, ``wq_valid``  750 ps, partition pin to SRAM      250 ps, output
                                        pins                               flops to pin
every other partition port              500 ps                             500 ps
======================================  =================================  =============

Area and outline
----------------

The outlines are set from first synthesis with scan flops (run 1 and run 2 of
the run table). Top utilization counts standard cells, SRAMs and partition
outlines over the core area.

=========  ====================  ==========  ===========  ================  ================
Level      Cells at synthesis    Cell area   Utilization  Core (W x H)      Die (W x H)
=========  ====================  ==========  ===========  ================  ================
rx_port    11,849                2,778 um2   58.0%        85.32 x 56.16 um  87.48 x 58.32 um
sgu_top    37,117 of its own     5,672 um2   52.2%        197.59 x 297.54   199.75 x 299.70
=========  ====================  ==========  ===========  ================  ================

The partition needs 2,778 / 0.58 = 4,790 um2. At 1.5:1, wider than tall,
that is 84.8 x 56.5 um, which the floorplan script snaps to the site and row
grid as 85.32 x 56.16 um, with a 1.08 um margin on each side for the core
ring. The first estimate (21,000 cells, 4,000 um2, 102 x 68 um) was too
large by a third in area.

The top holds four partition outlines (4 x 5,102 um2), twelve
``fakeram7_256x32`` of 8.36 x 42.0 um (4,213 um2), four ``fakeram_32x46`` of
6.08 x 11.2 um (272 um2) and its own cells (5,672 um2), 30,564 um2 in all. At
52% that is 58,777 um2, which at 1.5:1, taller than wide, is 198.0 x 297.0 um,
snapped to 197.59 x 297.54 um. The first estimate (212 x 318 um) assumed
2,800 um2 of top cells and 102 x 68 um partitions (R11 in
:doc:`design_review`). The top has 37,117 cells of its own at synthesis,
3,837 of them buffers that synthesis inserts, against the estimate of 16,000.
Most of the difference is the presence masks (3,072 flops with their set and
clear logic) and the link buffers (1,664 flops), which the first estimate did
not count.

The planned sizes are therefore corrected from the first synthesis with
``QUEUE_DEPTH`` at 8: 12,000 cells for ``rx_port`` and 38,000 cells of the
top's own. The sign-off limits on cell count are twice these, 24,000 and
76,000, since synthesis settings alone move the count by half.

As built, the partition has 11,870 cells at synthesis and 13,594 routed, on
a die of 87.48 x 58.32 um (5,101.8 um2) at 64.9% routed utilization (row
62p). The top has 38,105 cells at synthesis outside the partitions, on a die
of 200.12 x 300.24 um (60,085 um2, 1.50:1) with a core of 197.96 x 298.08 um
at 52.0% utilization at the floorplan and 53.7% routed (run 62). Both dies
lie within 2% of the outlines above, as the sign-off goals require.

Floorplan
---------

Top level
~~~~~~~~~

.. image:: ../runs/sgu_top_final.png
   :width: 50%

The data flows from west to east, and the floorplan follows that order. The
die is 200.12 x 300.24 um with a 1.08 um core margin, and the coordinates
below are die coordinates in um. The picture shows the routed top.

1. A column of 68 lane buffers (``BUFx2_ASAP7_75t_L``) at x = 1.19, one in
   the row of each lane pin, just behind the end cap of the row.
2. The partition column at x = 3.26 to 90.74, ``u_port0`` at the north to
   ``u_port3`` at the south, all R0, at y = 21.36, 87.79, 154.18 and
   220.61, with 8.1 um channels between them.
3. The write channel, 12 um wide (x = 90.74 to 102.72), holds the
   allocator, the 4:1 crossbar muxes, the input hold buffers of the west
   SRAM column and the ``core_clk`` trunk to the partitions.
4. The bank block at x = 102.72 to 121.45, two columns of six
   ``fakeram7_256x32`` from y = 19.39 to 280.80, 2 um apart and 2 um between
   SRAMs. The west column is R0, with its pins facing the write channel. The
   east column is mirrored (MY), with its pins facing the read region. Write
   data for the east column and read data from the west column cross the
   block on M5 and M6, above the SRAM obstructions up to M4.
5. The four ``fakeram_32x46``, mirrored, in a column 8 um east of the bank
   block (x = 129.46 to 135.54, y = 124.80 to 175.36), with 2 um between
   them and their pins facing east.
6. The read region, 63.5 um wide (x = 135.54 to 199.04): completion state,
   scheduler, XOR, shard crossbar, register port and link registers, with the
   input hold buffers of the east bank column and of the time-difference
   SRAMs next to their pin edges.

No channel between macros or partitions is wider than 12 um. Soft blockages
keep logic out of the 2 um gaps and of the channels between partitions. Each
macro origin lies on the M4 and M5 track pitch, so that the pins of the
partitions and SRAMs lie on the tracks of the top.

=====  =========================================================================
Edge   Pins
=====  =========================================================================
west   ``rx_clkN``, ``rx_dataN``, ``rx_frameN``, ``rx_rst_nN`` of each port, level
       with the pins of the partition
north  ``core_clk`` at the center, ``round_strobe``, ``core_rst_n``, ``cfg_clk``,
       ``cfg_rst_n``, ``reg_*``
east   ``dec_*0`` at the north to ``dec_*3`` at the south
south  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
=====  =========================================================================

Partition
~~~~~~~~~

.. image:: ../runs/rx_port_final.png
   :width: 50%

``rx_clk`` sits at the middle of the west edge, with the 17 lane pins spread
evenly on both sides of it and ``rx_rst_n`` beyond them. The capture flops
and their delay lines form a column along the west edge. The deframer, CRC,
FIFO storage and the read multiplexer of the FIFO fill a region on the west
edge, sized to their share of the cell area (about 26 um of the 85 um), and
the bank queues the rest. The read multiplexer sits with the storage, so
that only its 41 outputs and 32 selects leave the region, not the 1,312
storage outputs. The ``wq_`` and ``ev_`` pins, ``core_clk`` and
``core_rst_n`` are on the east edge, and the scan pins on the south edge. The
partition routes on M1 to M5.

Clock trees
-----------

core_clk
~~~~~~~~

The top drives ``core_clk`` from a root buffer at its pin on the north edge.
The tree tool builds the register tree with balanced levels on
``BUFx4``, ``BUFx8`` and ``BUFx12`` cells, with wires estimated on M5, where
the tree is routed. The SRAM clock pins and the partition clock pins are
taken off the net before the tree is built, because the tree tool would put
them on a separate macro tree, apart from the flops.

After the tree is built, the flow balances it in three steps.

1. Each early group of flops is delayed to the mean of the latest group by
   stages of ``BUFx4_ASAP7_75t_L``. A gated branch is delayed at its clock
   gate. Ungated flops are delayed leaf by leaf in front of their clock pins,
   because they share the tree above their leaves with the clock gates. A
   group takes only the whole stages that fit below the latest mean.
2. Each SRAM gets a separate ``BUFx12`` leaf buffer, fed ahead of the
   nearest register leaf. An SRAM clocked more than half a stage after the
   mean of the flops is fed from one tree level higher.
3. A trunk runs from the root along the write channel to the partition
   column, with a repeater at least every 200 um and a ``BUFx12`` beside each
   partition pin. Delay stages at the head of the trunk or of the tree bring
   each partition pin ahead of the top flops by the ``core_clk`` insertion of
   the partition timing view (201.7 ps at SS and 119.1 ps at FF in run 62).

The target is an insertion of at most 600 ps and a skew of at most 100 ps
over all flops and SRAM clock pins of the hierarchy, each partition counted
as its pin arrival plus the insertion of its view. In run 36 the branches of
the tree were balanced at the root, which delayed the clock gates with the
ungated flops. Its flops spread over 90.2 ps after the tree and over 121.0 ps
on extracted wires (insertion 462.3 to 583.3 ps at SS). The flow has
balanced at the leaves since run 43. In run 62 the tree estimate spreads
the hierarchy over 57.1 ps at SS (485.7 to 542.9 ps) and 33.6 ps at FF, and
the extracted wires over 83.8 ps at SS (485.0 to 568.8 ps) and 51.8 ps at FF
(``make clock-hierarchy``).

rx_clk
~~~~~~

A hand-placed spine from the ``rx_clk`` pin drives the 34 capture flops. The
tree tool builds the rest of the domain and balances it to the spine within
80 ps. The domain is small, so its insertion is budgeted at 250 ps at SS,
under the 350 ps limit.

The lane setup check has the least margin. With an insertion of I, a lane
whose pin-to-D minus pin-to-CK is x, a setup time of 33 ps and a hold time
of about 13 ps (``SDFHx1`` at SS), the slacks are:

* setup: 150 - x - 0.05 (2I + x) - 33 - 30
* hold: 150 + x - 0.05 (2I + x) - 13 - 10

The two are equal at x = -20 ps, so each lane's delay line is sized from the
spine's measured insertion to aim at -20 ps. With I = 250 ps, a lane at the
+50 ps edge of its window keeps 9.5 ps of setup slack. With I = 350 ps, the
limit, the same lane has -0.5 ps (R9 in :doc:`design_review`), which is why
the budget is 250 ps. The lane report gives, for each capture flop, x and its
setup and hold slack with OCV, and each port's spread.

As built, ``rx_clk`` reaches its flops in 189.3 to 215.6 ps at SS (skew
26.3 ps) and in 108.0 to 127.4 ps at FF (skew 19.4 ps), and the spine in
191.2 to 211.4 ps at SS (``make clock-hierarchy`` and the clock tree stage of
the partition in run 62). From the pins of the top, x lies between -15.3 and
+8.4 ps with a spread of at most 1.1 ps over the lanes of a port, and every
capture flop keeps at least 66.4 ps of setup and 58.5 ps of hold slack
(``runs/lane_report.txt``, run 62).

Power grid
----------

The partition has M1 and M2 rails, an M4 and M5 ring in the core margin, and
M5 straps (0.12 um at a 5.4 um pitch) that are its supply pins. M4 straps
across the rows were tried first and stop the grid generator (PDN-0179),
because each M2 rail within about 0.6 um of an M4 strap loses its via stack
to M5. M4 therefore carries only the ring.

The top grid has these layers.

========  ===============================================  ==========  ==========
Layer     Use                                              Width, um   Pitch, um
========  ===============================================  ==========  ==========
M1, M2    rails on each row                                0.018       0.54
M5        straps over the cells                            0.12        5.4
M5        straps over each SRAM, joined to its M4 supply   0.12        1.08
          bars
M6        straps, joined to the M5 pins of the partitions  0.288       1.8
M7        straps, the supply pins                          0.544       5.4
========  ===============================================  ==========  ==========

The static IR drop of 3% of the supply is shared as 1% inside a partition
and 2% at the top, because the drops of the levels add. The top is fed where
an assumed chip grid above crosses its M7 straps, every 10.8 um in x (every
second strap of a net) and every 40 um in y, starting 20 um from the south
core edge, 133 points for each net. The power of each level is that of the
workload simulation, with 2.0 mW added for each ``fakeram7_256x32`` and
1.0 mW for each ``fakeram_32x46``.

The drop of the top concentrates at the time-difference SRAMs, whose 1.0 mW
each comes in on 6 x 11 um. With M6 and M7 straps at 5.4 and 10.8 um, run 36
dropped 2.84% there (sign-off run 42). A probe that set the sheet resistance
of one layer at a time to nearly zero showed M7, M6 and M5 carrying most of
that drop, and wider M7 straps helped little. Doubling the M7 straps and
tripling the M6 straps took the same layout to 1.41% (VDD) and 1.32% (VSS).
Runs 43, 46, 49 and 62 are built with M6 straps every 1.8 um and M7 straps
every 5.4 um. The sign-off of run 62 (row 62t) measured 1.47% (VDD) and
1.44% (VSS), as sign-off runs 44, 47 and 50 did on the earlier three.

Release 1.1
-----------

Release 1.1 changes one behavior of release 1.0 and repairs two faults of
the receive port. Both levels are built again from the sources, with the
flow of release 1.0.

Sixteen of the 21 event counters, those that count errors and drops, stop at
0xFFFF instead of wrapping to 0, because software reads them seldom and a
wrap hides a burst of errors. ``FRAMES_OK``\ N and ``SYNDROMES`` keep
wrapping, since software takes differences of them. The interface document
gives the counters of both releases.

Saturating counters
~~~~~~~~~~~~~~~~~~~

The counters sit in ``event_counters`` at the top. A port event is
registered once before it is counted, a stale or duplicate record is
registered and then summed over the banks in a second register, and the lost
patches of a slot are summed in one register. ``PARTIAL_RELEASES`` and
``SYNDROMES`` count the release directly. The increment of a cycle is at most 1
for a port counter and ``PARTIAL_RELEASES``, 32 for ``LOST_PATCHES``, and 4 for
``STALE_RECORDS`` and ``DUPLICATE_RECORDS`` together, because each port is
granted at most one bank in a write slot. Their sum registers are 4 bits wide
and could hold 12.

For a saturating counter the next value is the 17-bit sum of the count and the
increment, replaced by 0xFFFF where bit 16 of the sum is set. The widest
increment register has 6 bits, so the sum cannot pass bit 16. A clear still
takes priority and loads 0. Only the next-state logic of the 256 count flops of
the 16 saturating counters changes. The event pipeline, the clears and the
read path stay as they are.

Space after a failed frame
~~~~~~~~~~~~~~~~~~~~~~~~~~

The verdict on a frame is formed in the cycle after its last beat, which is
also the cycle in which the next frame's first beat can arrive. Until the
verdict, the failed frame's records sit in the FIFO ahead of the committed
pointer. The write side therefore registers two space checks in every cycle:
one behind the write pointer, which counts the records of the frame being
received, and one behind the committed pointer, which also takes a pass of
the same cycle. The deframer uses the second while ``frame_fail`` is set,
which is the cycle of the verdict alone. From the next cycle on, the check
behind the write pointer already counts the rewind. A frame that fails
therefore never takes space from a frame that starts after its last beat.

Event crossing
~~~~~~~~~~~~~~

The receive side counts each of the four frame events in a two-bit Gray
count, and the three-stage synchronizers carry the eight bits to
``core_clk``. One-beat frames that fail in consecutive cycles step a count in
every ``rx_clk`` cycle, and a Gray count that is sampled just before or just
after a step still gives a valid value. The core side adds the steps since its last sample to a pending
count and sends one pulse a cycle on the ``ev_*`` port. The two clocks have
one frequency, so at most two steps arrive between two samples and the
pending count stays below 4. An assertion checks that bound. The interface
requires ``rx_clkN`` to come from the reference of ``core_clk``, since with a
frequency offset the pending count would grow without bound.

The bits of a Gray bundle (both FIFO pointers and the four event counts) must
reach their first stages within one period of each other, or a sample can
read a value that the bundle never held. A maximum delay of one period per
bit does not ensure that once the skew of both clocks is added, so the
constraints hold each bit of a bundle to 500 ps.
