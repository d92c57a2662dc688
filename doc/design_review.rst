Design review
=============

Each finding below was shown with a concrete failing case, worked through the
plan step by step. R1 to R16 come from the review of the plan, S1 to S6
from a second review of the design, P1 to P8 from the closure of the
layout, where sign-off or the project checks showed them, E1 to E6 from
the review of the saturating counters of release 1.1 before their RTL was
written, and F1 to F6 from the review of the two receive-port repairs of
release 1.1. All fixes are part of :doc:`plan` and
:doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A record of port 0 completes patch 9 in cycle 3, but the write of
       port 1 to bank 7, granted in cycle 2, holds the SRAM pins in cycle 4. The read
       moves to cycle 5 and ``dec_valid`` rises in cycle 9.
     - serious
     - Read and write slots alternate at a fixed phase, and the allocator
       works only two cycles before a write slot.
     - latency script, with traffic to other banks
   * - R2
     - A lone record for bank 0 keeps ``wq_req[0]`` at 1 in the cycle after
       its grant, so it is granted again and the empty queue writes the old
       ``wq_data`` a second time.
     - serious
     - Allocation every two cycles, after the request flop is updated. The
       presence mask ignores a block already present.
     - testbench run test=review, assertion on stale grants
   * - R3
     - An 8-record frame moves the published Gray pointer from 0 to 8 in one
       edge, and the core side can sample a value in between and read
       unwritten entries.
     - serious
     - The published pointer steps one entry per ``rx_clk`` cycle.
     - assertion on one-bit pointer steps, signoff crossings, testbench run
       test=back_to_back at every ``rx_clk`` phase
   * - R4
     - Counting accepts a duplicate, a late record after the slot reopened,
       random SRAM contents after reset that match a tag, and a block that
       returns 256 rounds later.
     - serious
     - Presence mask per slot and patch in flops, cleared when the slot
       opens (reset need not clear it, because a closed slot accepts
       nothing), and a time-difference valid flop per patch.
     - testbench run test=review
   * - R5
     - ``dec_ready2`` low for 9 us stops all releases, and the ninth strobe
       reopens a slot over an unreleased round.
     - serious
     - A strobe into an occupied slot counts its patches as lost and clears
       their valid flops. The timeout is 12 bits of core cycles.
     - testbench run test=stall
   * - R6
     - All four ports send 8-record frames to one bank at a time during a
       release burst. The port FIFO overflows, and the lanes cannot be
       stalled.
     - serious
     - A frame that finds fewer than 8 free entries is dropped whole and
       counted. ``QUEUE_DEPTH`` is chosen among depths at which the sustained
       workload drops nothing. The drop count of the contention run is not
       yet recorded.
     - testbench runs test=frame_errors and test=workload, drop counters read
       through the register port
   * - R7
     - Registering ``wq_grant`` in the partition adds a ninth cycle to the
       latency.
     - serious
     - ``wq_grant`` is the one unregistered partition input, and its period
       is split between the levels.
     - constraints of both levels, placed timing, flat timing script
   * - R8
     - A table that maps 7 banks to tile 0 needs 3 beats per syndrome, one
       syndrome every 3 cycles and the last beat in cycle 9.
     - serious
     - A table must give each tile exactly three banks. Any other is
       refused and flagged.
     - testbench run test=workload
   * - R9
     - With a 350 ps spine and a lane at +50 ps the setup slack is
       150 - 50 - 37.5 - 33 - 30 = -0.5 ps.
     - serious
     - ``rx_clk`` insertion budgeted at 250 ps, delay lines aimed at -20 ps.
     - lane report on the routed partition and flat through the top, SS and
       FF
   * - R10
     - The first floorplan left a 30 um write region and up to 39 um to the
       32x46 SRAMs, against channels of at most 12 um.
     - serious
     - Write channel of 10 um with only the allocator, crossbar muxes and
       hold buffers, and the 32x46 SRAMs 4 um from the bank block.
     - floorplan check script in CI
   * - R11
     - (4 x 102 x 68 + 4,485 + 2,800) / (210 x 315) is 53%, not 52%.
     - minor
     - Top outline of 212 x 318 um, set again from first synthesis.
     - utilization script, die area goal at RTL freeze
   * - R12
     - The partition grid named M2 and M3 straps, but a partition has no M6
       and the platform's straps are on M5 and M6.
     - minor
     - M1 and M2 rails, M4 and M5 straps, M5 straps as supply pins.
     - signoff grid and ir at ``rx_port``
   * - R13
     - The link registers seemed to need an insertion below 424 ps to meet
       the 400 ps output delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       registers, so the insertion cancels out.
     - signoff sdc and slack at ``sgu_top``
   * - R14
     - Round 40 of patch 7 times out and is released at read slot N, and
       round 41, already complete, at N+2. That read precedes the write-back
       of round 40 at N+3, and round 41 is differenced against round 39.
     - serious
     - A per-patch interlock keeps a patch from being picked in the read slot
       after its release.
     - testbench run test=review
   * - R15
     - With release gated on link room, a two-entry link buffer gives one
       syndrome in five to seven cycles.
     - minor
     - Link buffer of 4 beats, derived from the credit loop.
     - testbench run test=workload with ``dec_ready`` toggling
   * - R16
     - The cycle-4 pick measured about 1.14 ns at SS, and a shard crossbar
       that compacts the table each cycle 1.05 ns.
     - minor
     - Ready vector registered in cycle 3, shard mux selects computed when
       the table is written.
     - placed timing of ``sgu_top`` at SS within 50 ps of the period
   * - S1
     - A block erased in round r leaves no outcomes of r in the
       time-difference word, so round r+1 is differenced against older
       outcomes and shows false detection events.
     - serious
     - A block whose stored erased flag is set is sent erased again in the
       next round, and its new outcomes are still written back.
     - testbench run test=erasure
   * - S2
     - Three back-to-back 8-record frames start in rx cycles 0, 17 and 34.
       With 16 records the write side sees only 6 free entries at cycle 34,
       so the third frame is dropped in ordinary traffic.
     - serious
     - Port FIFO of 32 records.
     - testbench run test=back_to_back
   * - S3
     - After a core reset alone the round counter restarts at 0 while the
       tags of the boards run on, and all records are rejected from then on.
     - serious
     - ``ROUND_NEXT`` register, and the 7-bit tag check for the previous
       round.
     - testbench run test=erasure
   * - S4
     - A strobe that reuses a slot clears the mask of a syndrome that is
       being read, and the syndrome leaves with false erasures.
     - serious
     - Mask and round number registered at the pick, ready bits cleared with
       the masks, each patch counted once as released or lost.
     - testbench run test=stall, pipeline model
   * - S5
     - A reset asserted asynchronously but used as synchronous data reaches
       the two sides of a link handshake on different edges and corrupts a
       beat that was just accepted.
     - serious
     - Reset synchronizers sample both edges with plain flops, and their
       delay is part of the minimum reset length.
     - testbench run test=reset_core, test=reset_min, four-state reset simulation
   * - S6
     - A receive reset clears the FIFO storage while the core side is still
       reading an entry, and a corrupted record is delivered.
     - serious
     - FIFO storage without reset, and the FIFO clear handshake.
     - testbench run test=reset_rx
   * - P1
     - The clock gates of the completion masks take their enables from the
       ``wq_valid`` pin of the southern partition through the write crossbar
       and the slot field of the record, and the gate enable misses setup at
       SS by 32.7 ps after routing.
     - serious
     - One gate for each slot and bank, enabled by the opening of the slot or
       by the registered grant of the bank (``bank_select``). A gate then
       opens about 2.4 times as often, and its flops reload their value.
     - one-step proof in ``tests/gate_enable``, testbench, latency script
   * - P2
     - The 68 lane ports of the top drive the partition pins with no cell
       between, which the rule that each digital port has a buffer forbids.
     - minor
     - A column of equal lane buffers between the west edge and the
       partitions, with ``rx_clk`` left a bare wire.
     - sign-off electrical check, lane report
   * - P3
     - The partition model asks 76.8 ps of hold at ``scan_in``, and the rx
       chains of the top, which start straight at the ports, miss it by
       23.4 ps at SS.
     - serious
     - A scan input may arrive 50 ps before the mean clock arrival, and the
       hold repair of the partition delays its scan inputs.
     - sign-off slack at both levels, flat timing
   * - P4
     - The 6 um wide time-difference SRAMs meet one M5 strap each, and the
       static drop at them reaches 2.04% against the 2% of the top.
     - minor
     - M5 straps every 1.08 um over those SRAMs.
     - sign-off IR check
   * - P5
     - The 64 data-lane buffers of the top are named ``rx_dataN_buffer[i]``. A
       name that ends in a bracketed index reads as a bit of a cell array
       when parasitics are read back, and 128 lane nets were left partly
       without parasitics in a trial sign-off of run 36.
     - minor
     - Fill renames such cells ``rx_dataN_buffer_i`` before the netlist,
       DEF and SPEF are written.
     - sign-off parasitics, power and IR checks
   * - P6
     - The flops of the top spread over 121.0 ps of ``core_clk`` insertion
       at SS on extracted wires (90.2 ps in the estimate of the global
       router),
       and its chain 0, stitched after the tree, joins flops of distant
       branches. Setup closes only with 745 SLVT swaps, and hold missed by
       6.5 ps at 13 endpoints, 8 of them scan inputs.
     - serious
     - The flow balances the tree leaf by leaf in front of the clock pins of
       ungated flops and at the clock gates of gated branches, and the final
       stage slows the cells of failing hold paths by one threshold step where
       setup allows. Run 43 spread the hierarchy over 71.1 ps at SS.
     - sign-off slack, clock-hierarchy check
   * - P7
     - Each reset pin of the top counted its arrival from the mean clock
       arrival, and its bound of one period drops only the clock latency. In
       flat timing of both levels the path of about 450 ps from
       ``core_rst_n`` to the synchronizer of ``u_port3`` therefore started
       after the whole tree and missed by 11.2 ps (run 43), while the top
       with the partition model met it.
     - minor
     - In ``func`` each reset counts from its clock's pin, and its hold check
       at the first synchronizer stage is dropped, since the reset may fall
       at any time.
     - flat timing, sign-off crossings check
   * - P8
     - With the hold check of the resets dropped in ``func``, no delay went
       in front of the reset pins, because the flow repairs ``func`` alone.
       ``shift`` bypasses the synchronizers and still times that hold, and
       the partition model asks 109.5 ps at ``rx_rst_n``. Sign-off run 47
       missed by 102.8 ps at SS.
     - serious
     - The timing ECO of the top restores the hold check of each reset and
       times it as ``shift`` does, with the arrival 10 to 40 ps early.
       Sign-off run 50 meets it with 15.0 ps at FF.
     - sign-off slack in ``shift``, flat timing
   * - E1
     - The ECO routes its nets on the final database with the other nets
       held, the form that crashed the router on new cells' access points
       (signal 11 in ``dbITerm::setAccessPoint``, run 36). With the other
       wires kept and not held, the router stopped on DRT-1231 at pins of
       untouched flops, a new pin on each try (restart 55r, trials 58 and 61).
     - serious
     - The ECO routes in a session that reads the patched block from its
       DEF, so that every access point is computed afresh, with the other
       nets held as special wiring, and checks its wires against the held
       ones in a session of its own. On the partition this route left 77
       corner-spacing and end-of-line markers against held wires, so the
       fault is still open.
     - ECO route stage, sign-off routing and DRC of the ECO
   * - E2
     - The frozen placement of the ECO fails, because the old cones (about
       820 cells) and the fillers around the new cells are removed start
       cells.
     - serious
     - The patch stage writes the removed cells, and the ECO configuration
       lists them under ``except`` with the reason. Only new cells are
       placed, with every other cell locked.
     - sign-off frozen check of the ECO
   * - E3
     - The final database has no free site, since fill closed every gap,
       and the new cones need about 150 cells more than the old ones free.
     - serious
     - Fillers and decaps are removed in a window around each new cell's
       first position, and the ECO fills again after routing.
     - ECO patch stage, sign-off placement
   * - E4
     - A structural comparison of the cones finds 345 of 390 registers of
       ``event_counters`` changed when the module is synthesized alone,
       because ABC maps the logic anew, and copied names such as
       ``_09917_`` collide with names in the database.
     - serious
     - Registers are compared before mapping, on the generic netlists of
       both RTL versions, and those that differ in form only are proved
       equal with z3. New cells and nets take the prefix ``eco1_``.
     - ECO cone script (256 registers changed, 57 proved equal)
   * - E5
     - The interface said that ``STALE_RECORDS`` and ``DUPLICATE_RECORDS``
       can grow by 12 in a cycle. Each port is granted at most one bank in a
       write slot, so together they grow by at most 4.
     - minor
     - The interface and the plan give 4 in total, and 32 for
       ``LOST_PATCHES``.
     - testbench saturation case
   * - E6
     - The clear window was given as the cycle of the clearing write, which
       is not visible at the pins. An event up to two cycles before the
       clear is dropped with it.
     - minor
     - The interface gives the window from the rise of ``reg_req`` to the
       rise of ``reg_ack`` of the clearing write.
     - testbench counting and saturation cases
   * - F1
     - A port reset with idle lanes while an event count reads 1 would add
       3 format errors if the reset cleared the count, because the core
       side sees the clear two cycles before its mask starts. After a core
       reset alone, a count left on the receive side would add its value
       unless the mask covers the first cycles after the release.
     - serious
     - None needed in the RTL: the counts clear only in the FIFO clear,
       under the mask, the mask is set through the core reset, and the core
       side's last sample follows the count in every cycle. The plan now
       says so.
     - testbench runs test=reset_rx and test=reset_core (counts are not
       first brought to each value)
   * - F2
     - A one-period maximum delay allows Gray bits that arrive 990 ps and
       30 ps after their launches. With 20 ps of ``rx_clk`` skew and 40 ps
       of ``core_clk`` skew a sample reads 10 between 00, 01 and 11, two
       events counted as six. The FIFO pointers have the same exposure.
     - serious
     - Every bit of a Gray bundle has a 500 ps maximum delay to its first
       stage.
     - sign-off slack check on the 500 ps bound
   * - F3
     - The plan did not say which space check a good frame sees when it
       starts 0, 1 or 2 cycles after a failed frame's last beat.
     - minor
     - The check behind the committed pointer serves the verdict cycle, and
       the check behind the write pointer counts the rewind from the next
       cycle. The plan says so.
     - testbench run test=frame_errors, for a good frame that starts in the
       verdict's cycle (no run starts it one or two cycles later)
   * - F4
     - The plan's cycle table gives no count that ends at cycle 25 or 26
       after a core reset, so the lanes' opening there cannot be derived from
       it.
     - minor
     - None in the design. The lane window starts at 2 after a core reset
       (``WINDOW_CORE_START``), and the interface gives 26 cycles.
     - no bench run starts frames 25 and 26 cycles after a core reset
   * - F5
     - A request whose acknowledge the core reset clears before it reaches
       ``cfg_clk`` is carried out again after the reset, so its effect
       survives. The interface said only that the reset clears it.
     - minor
     - The interface, the plan and the integration notes say that such a
       request is carried out again and acknowledged once.
     - no bench run asserts the core reset in every cycle of a request
   * - F6
     - With ``rx_clk`` 10 ppm faster than ``core_clk``, one-beat failing
       frames in every cycle raise the pending count past 3 after about
       200,000 cycles.
     - minor
     - The requirements give the clocks a common reference. The interface
       now requires it, and an assertion checks the pending count.
     - assertion in ``rx_events``
