Integration notes
=================

``sgu_top`` is placed in the controller as one hard block, 200.12 um wide and
300.24 um tall (run 62). It holds four placed copies of the
receive-port partition ``rx_port`` along its west edge, 16 SRAMs and the
logic of the top, and it routes on M1 to M7. Records enter on the west edge and patch
syndromes leave on the east edge. The ports, formats, registers and reset
rules are defined in *Interface of hailstone-sgu*.

Each figure below names the run that made it, by its number in the run
table (*Runs*). The figures of the top rest on typical-only SRAM views and on
the partition timing models. They are therefore estimates, and the tables say
so.

Status
------

Clean run 62 built both levels with ``make -j2 signoff THREADS=14`` in a
fresh clone, from an empty build folder, in 229.2 minutes. It started on
commit 05ef9a5 and pulled commit 8dac102 during the routing of the
partition, before any stage that reads the files that 8dac102 changes, so
every stage ran on the flow of 8dac102.

The partition gives SIGNOFF PASS with 27 checks passed (row 62p). It meets
setup with +88.0 ps at SS and hold with +4.1 ps at FF, drops 0.16% of the
supply and draws 2.94 mW. It is LVS clean and has no routing or deck marker.

In the sign-off of the top (row 62t) every check passed except routing and
DRC. Both failed only because ``signoff/pending`` still listed the markers of
run 55, which run 62 no longer has, and commit 7f92c81 has removed those
rows. The route of the timing ECO converged and the routing ECO had nothing
to reroute, so the router left no marker. The top is LVS clean and meets
setup with +12.5 ps at SS and hold with +3.2 ps at FF in both modes. Its IR
drop is 1.47% and it draws 94.1 mW (both estimates), and the ``core_clk``
skew over its own flops is 66.2 ps at SS.

On the build of run 62, ``signoff run --release`` at commit 7f92c81 gives
SIGNOFF PASS at the top with 29 checks passed (run 69) and at the partition
with 27 (run 68). That commit is release 1.0, and the hand-off views below
are the set that ``make views`` builds there.

Every project check passed on run 62: flat timing, clock insertion and skew
through the hierarchy, the lane report, scan shift through every chain, the
SLVT share (5.1% of the cells of the top and 2.8% overall), utilization and
outline, the partition timing models against the routed partition, the
latency from the FIFO output to the link, and the four-state reset
simulation. The hand-off views (``make views``) of both levels come from
run 62.

Clean run 70 repeated run 62 at commit 8aacf19, whose flow files equal those
of 7f92c81, with the same command from an empty build folder, in 189.4
minutes. Its ``make signoff`` ends with SIGNOFF PASS at both levels (rows
70p and 70t) and every project check passing. Its final netlists and DEF
files are the same as run 62's byte for byte, and its SPEF and GDS files
differ only in their dates, so the views and figures of this note hold for
both runs.

Pins
----

All signal pins lie on the die boundary. West and east pins are on M4,
north and south pins on M5, at least 0.288 um apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Interface
   * - west
     - M4
     - ports 0 to 3 from north to south, each from north to south as
       ``rx_frameN``, ``rx_dataN[15:8]``, ``rx_clkN``, ``rx_dataN[7:0]``,
       ``rx_rst_nN``
     - receive port N
   * - north
     - M5
     - ``core_clk`` at the centre, ``round_strobe``, ``cfg_clk``,
       ``cfg_rst_n``, ``core_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - core clock and reset, round strobe, register port
   * - east
     - M4
     - ``dec_validN``, ``dec_readyN`` and ``dec_dataN``, each link in a
       separate quarter of the edge, link 0 in the northern quarter
     - decoder links
   * - south
     - M5
     - ``scan_in[9:0]``, ``scan_out[9:0]``, ``scan_en``, ``test_mode``
     - scan
   * - top surface
     - M7
     - ``VDD`` and ``VSS`` straps
     - supply

The 19 pins of each port lie level with the matching pins of ``u_portN``, at
its lane pitch of 0.576 um, with ``rx_clkN`` in the middle of the group.
``core_clk`` is placed at the centre of the north edge. The pin placer
orders the other north pins, the pins within each east quarter and the
south pins. Take their positions from the abstract LEF.

Clocks
------

All clocks are asynchronous to each other. ``core_clk`` and the four
``rx_clkN`` run at 1.0 GHz and ``cfg_clk`` at 125 MHz. In the scan shift
mode all six run at 100 MHz.

``core_clk`` and ``cfg_clk`` each drive a tree inside the block. Their port
budgets count from the mean clock arrival at the registers of the top, and
your tree must therefore deliver each of them to its pin early by that mean.
Your flops then line up with those of the block. ``rx_clkN`` is a bare wire
from its pin to ``u_portN``, and all budgets on its ports count from the pin.
You deliver it together with its lanes and do not balance it against the
insertion inside. The Liberty models count the insertion in their arcs from
the clock pins, and a chip timed on them sees it directly.

The table gives the figures of ``make clock-hierarchy`` on run 62 with its
SPEF. All of them are estimates.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Insertion at SS, mean (range), ps
     - Insertion at FF, mean (range), ps
     - Skew SS / FF, ps
   * - ``core_clk``, the 6,798 flops of the top (reference of the port budgets)
     - 522.5 (502.5 to 568.8)
     - 336.6 (321.7 to 363.8)
     - 66.2 / 42.1
   * - ``core_clk``, all 22,778 sinks through the hierarchy, the 16 SRAM
       clock pins included
     - 523.0 (485.0 to 568.8)
     - 341.6 (316.3 to 368.1)
     - 83.8 / 51.8
   * - ``cfg_clk``, 71 flops
     - 135.3 (133.3 to 138.1)
     - 78.7 (77.6 to 80.0)
     - 4.8 / 2.4
   * - ``rx_clk0``, 1,643 flops of its port (the other ports within 0.1 ps)
     - 204.2 (189.3 to 215.6)
     - 118.4 (108.0 to 127.4)
     - 26.3 / 19.4

The specification limits ``core_clk`` to 600 ps of insertion and 100 ps of
skew through the hierarchy, and ``rx_clk`` to 350 ps and 80 ps. All are met.
The partition flops lie between 485.0 and 554.9 ps at SS, the SRAM clock
pins between 505.8 and 547.3 ps.

Port budgets
------------

A budget is the time that the chip takes outside the block. For an input it
is the earliest and latest arrival at the pin after the clock edge, and for
an output the time that the chip needs between the pin and its next capturing
edge. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock, counted from
     - Dir
     - ``func`` min / max
     - ``shift`` min / max
   * - ``rx_dataN``, ``rx_frameN``
     - ``rx_clkN``, both edges, pin
     - in
     - 150 / 350
     - 150 / 350
   * - ``dec_validN``, ``dec_dataN``
     - ``core_clk``, mean arrival
     - out
     - 0 / 400
     - 0 / 400
   * - ``dec_readyN``
     - ``core_clk``, mean arrival
     - in
     - 0 / 400
     - 0 / 400
   * - ``round_strobe``
     - ``core_clk``, mean arrival
     - in
     - 0 / 500
     - 0 / 500
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``, mean arrival
     - in
     - 0 / 4,000
     - 0 / 4,000
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``, mean arrival
     - out
     - 0 / 3,600
     - 0 / 3,600
   * - ``core_rst_n``, ``cfg_rst_n``
     - its clock, mean arrival
     - in
     - asynchronous
     - 0 / 4,000
   * - ``rx_rst_nN``
     - ``rx_clkN``, pin
     - in
     - asynchronous
     - 0 / 4,000
   * - ``scan_in`` of chains 0, 1 and 2 + 2N
     - chain clock, mean arrival
     - in
     - -50 / 500
     - -50 / 4,000
   * - ``scan_in`` of chain 3 + 2N
     - ``rx_clkN``, falling edge, pin
     - in
     - -50 / 500
     - -50 / 4,000
   * - ``scan_out``
     - chain clock, mean arrival
     - out
     - 0 / 300
     - 0 / 4,000
   * - ``scan_en``, ``test_mode``
     - none
     - in
     - held at 0
     - held at 1

The lane budget means that each beat is valid from 150 ps before to 150 ps
after its ``rx_clkN`` edge at the pins.

In ``func`` the chains hold still and no scan output is sampled. A scan
output therefore only has to settle within the cycle. Its budget outside is 300 ps,
which leaves 700 ps inside for the 250 um run from the northern partitions to
the south edge. A scan input may arrive 50 ps before the mean clock arrival,
because your tree may clock the launching flop of the tester that much ahead
of the flops of the block. The ``rx_clk`` chains start on falling-edge flops, so
their inputs count from the falling edge.

In ``func`` each reset pin is asserted asynchronously. It is timed from the
clock's pin with a 1.0 ns maximum delay to its synchronizer, which absorbs
the arrival time, and has no hold check at the synchronizer's first stage.
Your reset therefore needs no timing relation to the clocks. In
``shift`` the synchronizers are bypassed and the reset pins act on the
registers directly, and they are timed as scan inputs.

The constraints take a ``BUFx4_ASAP7_75t_R`` as the driver of each input
and 4 fF on each output. They add 30 ps of setup uncertainty (240 ps on
``cfg_clk``), 10 ps of hold uncertainty and 5% OCV, doubled to 10% on the
SRAMs. The crossings between ``cfg_clk`` and ``core_clk`` are bounded to
1.0 ns without a hold check, each with its reason in the constraints.

Supply
------

``VDD`` and ``VSS`` leave the block as vertical M7 straps over its whole
width. Each 5.4 um pitch holds one ``VDD`` and one ``VSS`` strap. The table
lists the layers of the grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, um
     - Pitch, um
   * - M1, M2
     - rails on every row
     - 0.018
     - 0.54
   * - M5
     - straps over the cells
     - 0.12
     - 5.4
   * - M5
     - straps over the SRAMs, joined to their M4 supply bars
     - 0.12
     - 1.08
   * - M6
     - straps, joined to the M5 supply pins of the partitions
     - 0.288
     - 1.8
   * - M7
     - straps, the supply pins
     - 0.544
     - 5.4

Inside each partition the M1 and M2 rails reach M5 straps of 0.12 um at a
5.4 um pitch, joined by an M4 and M5 ring in the core margin. Those M5
straps are the supply pins of the partition.

The specification assumes that your grid feeds every second M7 strap of
each net where it crosses them, every 10.8 um in x and every 40 um in y,
starting 20 um from the south core edge. Its
static IR drop limit of 3% per rail is used inside the block, 2% in the grid
of the top and 1% in a partition, because the drops of the levels add. Your
grid must leave the whole 3% to the block. Count the drop of your grid up to
the feed points outside that 3%.

Sign-off measured 0.16% in the partition (row 62p), with the supplies taken
at its M5 pins. At the top it measured 1.47% on VDD (10.3 mV) and 1.44% on
VSS at the time-difference SRAM ``u_difference.g_reference[1]`` (row 62t,
estimates), within the 2% of the top, with the supplies taken at the 133
specified feed points of each net. The top with its four partitions draws 94.1 mW on the workload
(row 62t, estimate), with 2.0 mW assumed for each bank SRAM and 1.0
mW for each time-difference SRAM.

Scan chains
-----------

The block has ten chains, stitched by clock domain. Shift runs at 100 MHz on
all six clocks with ``scan_en`` and ``test_mode`` at 1. Capture runs with
``test_mode`` at 1 and ``scan_en`` at 0, in which the design works as in
functional mode except that each reset pin acts on its domain at once. In
functional mode both are held at 0.

The lengths come from ``scripts/scan_shift`` on run 62, which shifted all
chains through the final netlists of both levels.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - Flops
     - Inverting
   * - 0
     - ``core_clk``
     - top
     - 6,795
     - yes
   * - 1
     - ``cfg_clk``
     - top
     - 69
     - yes
   * - 2 + 2N
     - ``core_clk``
     - ``u_portN``
     - 3,988
     - no
   * - 3 + 2N
     - ``rx_clkN``
     - ``u_portN``, its 17 falling-edge flops first
     - 1,640
     - no

The chains hold 29,376 flops. The 29 reset synchronizer flops are on no
chain. Because chains 0 and 1 are stitched on each placed database after
the clock tree, their order and length follow the layout. Take them from the
hand-off netlist.

In sign-off run 24 hold from ``scan_in[3]`` and ``scan_in[5]`` missed by
23.4 ps at SS and 15.3 ps at FF, against a budget that then let a scan input
arrive no earlier than the mean clock arrival. The partition now adds the
hold delay itself for an input 50 ps early. In the sign-off of run 62 (row
62t) all scan inputs and the reset pins, which act as scan inputs in
``shift``, meet hold. The reset pins keep at least 14.6 ps at FF.

Flat timing of run 62 meets setup and hold in both modes at SS and FF, with
at least +5.2 ps of setup and +3.1 ps of hold.

Resets
------

Each reset is active low and may fall at any time. A synchronizer takes it
into its domain and delays both of its edges by the cycles given below. No port accepts a transfer while the logic
behind it is in reset. Hold each reset for its minimum with the named clocks
running. Where two resets overlap, the longer minimum applies to the overlap.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 3 ``core_clk`` cycles
     - 16 ``core_clk`` cycles, with all ``rx_clkN`` and ``cfg_clk``
       running
     - rounds, scheduler, links, all registers and counters, and the bank
       queues and FIFO of each port
   * - ``rx_rst_nN``
     - 3 ``rx_clkN`` cycles
     - 16 ``rx_clkN`` cycles, with ``core_clk`` running
     - lane capture, deframer and FIFO of port N
   * - ``cfg_rst_n``
     - 2 ``cfg_clk`` cycles
     - 8 ``cfg_clk`` cycles, with ``core_clk`` running
     - ``reg_ack``, ``reg_rdata`` and the ``cfg_clk`` side of the handshake

After ``core_rst_n`` rises, the block ignores ``round_strobe`` and holds
all ``dec_validN`` at 0 for 4 cycles. After ``core_rst_n`` or
``rx_rst_nN`` rises, port N ignores the lanes for about 24 ``rx_clkN``
cycles. A frame that starts 22 or fewer cycles after the release is ignored
whole, and the first frame that starts 24 or more cycles after ``rx_rst_nN``
rises, or 26 or more cycles after ``core_rst_n`` rises, is received. A
register request raised while ``core_rst_n`` is low is carried out once the
reset ends, and is acknowledged then. A request raised before the reset that
is still open when it comes may have been carried out before it, and the
reset then clears its effect. If its acknowledge has not reached ``reg_ack``
when the reset clears it, the request is carried out again once the reset
ends, and is acknowledged once. A request open at a ``cfg_rst_n`` may
or may not be carried out, at most once. *Interface of hailstone-sgu*,
section Resets, gives what each reset leaves untouched.

Hand-off views
--------------

``make views`` writes the views of both routed levels and gathers them under
``build/handoff/sgu_top/`` and ``build/handoff/rx_port/``. You need the set
of the top. The partition set is the one that the top was built and timed
with.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and how it is made
   * - ``8_final.gds``
     - Layout streamed by KLayout from the final DEF, with the cell layouts
       of the kit and the partition GDS merged in. The SRAM cells stay empty,
       since the kit gives only their abstracts.
   * - ``sgu_top.lef``
     - Abstract written by ``write_abstract_lef -bloat_occupied_layers`` from
       the final database.
   * - ``sgu_top_ss.lib``, ``sgu_top_tt.lib``, ``sgu_top_ff.lib``
     - Timing models written by ``write_timing_model`` from the final
       database with its SPEF and propagated clocks, each in an OpenROAD
       session with one corner loaded. With several corners loaded, all
       models get the slow clock-to-output. The constraints are read without
       ``set_driving_cell``, which the model would otherwise count into each
       arc.
   * - ``8_final.v``
     - Netlist of the final database, after the threshold swap.
   * - ``8_final.spef``
     - Parasitics extracted after fill. They hold for the final netlist,
       because the threshold swap changes no wire.
   * - ``sgu_top_func.sdc``, ``sgu_top_shift.sdc``
     - The constraints of each mode, read on the final database at SS with
       propagated clocks and written flat.

Each mean-arrival budget in the written SDC names the register whose clock
arrival lies nearest the mean as its reference pin. Use the SDC with the
netlist and SPEF, therefore, and not with the Liberty models. The models
carry no OCV, and you apply your derate to their arcs.

The setup and hold of each input in a model are single values for a sharp
edge at the pin. A slow edge slows the first cell inside: on the top of run
55 a 195 ps edge at a partition's ``scan_in[0]`` cost about 90 ps, which the
top's model view did not see and flat timing did (trial 63). Drive the inputs
of the block with sharp edges, or time such paths flat with the netlist and
SPEF.

Two project checks cover the views:

* The timing-model check (``make model-check``, ``scripts/model_check``)
  times the SS, TT and FF models of the partition against its routed netlist
  with its SPEF, each corner in a separate session, and fails on any arc more
  than 5 ps apart or missing on one side. On the partition of run 62 (row
  62p) the largest difference was 1.2 ps at SS and TT and 1.1 ps at FF, over
  160 arcs. The derates add up to 29.1 ps at SS inside the partition (setup
  at ``wq_grant``), which the model does not carry. Only flat timing
  (``make flat-timing``) covers them, and it meets setup and hold on run 62.
* The lane report (``make lane-report``, ``scripts/lane_report``) times each
  of the 17 lanes of each port to both capture flops at SS and FF, for the
  partition alone and flat through the top. It holds pin-to-D minus
  pin-to-CK to within 50 ps either way, the spread over the lanes of a port to
  40 ps, and the setup and hold slack with OCV to at least 0. On run 23,
  which had no lane buffers, the figures from the pins of the top were -24.5 to
  -10.5 ps, a spread of 0.8 ps, and at least 86.6 ps of setup and 43.9 ps of
  hold slack (estimates).

Lanes
-----

Each of the 68 lanes passes one ``BUFx2_ASAP7_75t_L`` between its pin and
the partition. The buffers stand in a column at the west core edge, each in
the row of its pin just behind the end cap of the row, which gives each lane
the same cell at the same distance. ``rx_clkN`` stays a bare wire from its pin to
``u_portN``, marked do-not-touch in the flow, because a buffer on the
clock alone would move the lane window of the partition. The buffers add delay to
the lanes and not to the clock. On the routed top of run 62 they put x at
-15.3 to +8.4 ps from the pins of the top, with a spread of at most 1.1 ps
over the lanes of a port (``runs/lane_report.txt``).

Inside the partition each lane has a delay line sized so that its pin-to-D
minus pin-to-CK sits near -20 ps, where its setup and hold slack are equal.
Any delay that the chip adds to a lane and not to its ``rx_clkN``, or the
other way round, takes margin out of the 150 ps on either side of each edge.
Place the I/O driver next to the pins, and route the 17 lanes and
``rx_clkN`` of each port together, on the same layers and with matched
lengths. Do not buffer ``rx_clkN`` apart from its lanes.

Release 1.1
-----------

Release 1.1 changes the counters of the register map: the 16 error and drop
counters stop at 0xFFFF, as *Interface of hailstone-sgu*, section
Registers, gives for both releases. Software that
reads these counters can take 0xFFFF as "at least 65,535 events since the
last clear", and needs to clear them to count again. ``FRAMES_OK``\ N and
``SYNDROMES`` still wrap, so differences of two reads work as before.

Release 1.1 also repairs two faults of the receive port. A good frame that
starts right after a failed frame is no longer dropped for space, and frames
that fail in consecutive ``rx_clkN`` cycles are each counted at any phase of
``rx_clkN`` against ``core_clk``. ``rx_clkN`` must come from the reference
of ``core_clk``, with the same frequency. The figures of release 1.1 in this
section come from run 84.

Release 1.1 is a new layout of both levels. The partition's die grows to
87.75 by 58.59 um (release 1.0: 87.48 by 58.32 um) and the top's die to
200.66 by 301.05 um (200.12 by 300.24 um), with a core of 198.50 by
298.89 um (197.96 by 298.08 um), so the chip takes the new abstracts.
Take the pin positions from the new LEF. The signed-off hand-off views of
release 1.1 are those that ``make views`` writes at commit c4e4b24 (run
84). The commit that holds this text places the top's cells otherwise and
has no finished, signed-off top yet; its partition equals run 84's (row
85p). The first signed-off top of release 1.1 (runs 80 and 81) has the
same die size but another placement inside, and its views cannot be built
again.

Release 1.1 passed sign-off at both levels on the layouts of commit
c4e4b24: ``make -j2 signoff THREADS=14`` gave SIGNOFF PASS at the
partition (row 84p, 29 checks) and at the top (row 84t, 31 checks), ``signoff run --release`` gave SIGNOFF
PASS at both (rows 84q and 84u), and every project check passed on the
final layouts (run 84). That top meets setup with +10.3 ps at SS and hold
with +6.5 ps at FF in both modes, drops 1.52% of the supply (10.6 mV) and
draws 93.5 mW with its four partitions (row 84t, estimates). Flat timing of
both levels meets setup with +3.9 ps at SS and hold with +2.0 ps at FF, the
latter inside the partitions (run 84). ``core_clk`` reaches the 22,874
sinks through the hierarchy within 419.4 to 490.4 ps at SS, a skew of
70.9 ps against the limit of 100 ps, and the top's own 6,798 flops with
58.1 ps of skew (run 84). The port budgets still count from the mean
arrival at the top's flops: 466.0 ps at SS and 300.7 ps at FF on release
1.1 (run 84), against 522.5 ps and 336.6 ps on release 1.0. The lanes keep
x within -16.3 to +5.7 ps from the top's pins (run 84,
``runs/lane_report_1_1.txt``). The other figures of the sections above are those
of release 1.0.
