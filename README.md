# hailstone-sgu

hailstone-sgu is the syndrome gatherer of a quantum error-correction
controller. It takes the measurement records of 32 patches of the
[[144,12,12]] bivariate-bicycle code from four DDR readout ports, puts them
in order by round in twelve bank SRAMs, and sends one time-differenced patch
syndrome every two core cycles to four decoder tiles. It is built in ASAP7 at
a 1.0 GHz core clock as the top level `sgu_top`, which holds four copies of
the hardened receive-port partition `rx_port` and 16 SRAMs.

![sgu_top after routing](runs/sgu_top_final.png)

The picture shows the top `sgu_top` of release 1.1 after routing, fill and
the threshold swap (run 84 of [runs](runs/index.rst), the layout of commit
c4e4b24). The four partitions
are stacked on the west edge, the column of 16 SRAMs lies beside them, and
the logic of the top is to the east. The partition alone after routing in
run 80 is `runs/rx_port_final.png`.

**The top of release 1.1 is not signed off at this commit.** This commit
changes the top's global placement (`flow/sgu_top/global_place.tcl`): it
finds by query the logic that each partition's write-queue outputs alone
reach (about 450 cells a port: the tag compare, decode and pending lookup
of that port) and keeps it in a box level with its partition, just east
of the SRAMs that stand beside it, where the placer had drawn it to the
north of the read region for every port. It
also takes the move ECO out of the flow. The clean sign-off that the
release needs, `make -j2 signoff` in a fresh clone of this commit with an
empty build folder, has not been run. The clean runs of the two earlier
forms of the boxes stopped in the top's route stage on global-route
congestion: run 85 (boxes in the write channel, commit 3c00afc) and run 86
(boxes against the bank block, commit 2b674f9). Trial 86c, this commit's
flow on run 85's partition, passed the route stage's global routes, with
setup at -12.1 ps and hold at +3.7 ps on their estimates after repair
(row 86c); its detailed route was stopped at
landing in its third iteration (20,560 markers after the first, 3,159
after the second), so it has no routed or extracted figures.

The last finished layout of the top is that of commit c4e4b24 (run 84). It
passed sign-off: `make -j2 signoff THREADS=14` gave SIGNOFF PASS at
`rx_port` (row 84p) and `sgu_top` (row 84t), with setup +10.3 ps at SS and
hold +6.5 ps at FF, and `signoff run --release` passed at both levels (rows
84q and 84u). Run 84 was not a clean run: it kept run 83's stages up to
the top's timing ECO in run 83's build folder, and its setup margin rests
on the move ECO, which names two cells of that layout. See
[its record](runs/release_1_1.rst).

Release 1.1 was first signed off on the layouts of runs 80 and 81 (rows
81p, 81r and 81t), which `make` does not rebuild: that top was placed with
the timing views of an earlier partition layout. Their figures are in the
same record.

Release 1.0 is signed off. It is commit 7f92c81: clean run 70
(`make -j2 signoff THREADS=14` in a fresh clone of commit 8aacf19, whose flow
files equal those of 7f92c81) ended with SIGNOFF PASS at `rx_port` and at
`sgu_top` and every project check passing, and `signoff run --release` at
8aacf19 gave SIGNOFF PASS at both levels (runs 73 and 74).

## Release 1.1

Release 1.1 changes three things against release 1.0 (see the
[plan](doc/plan.rst), section Release 1.1):

- The 16 error and drop counters stop at 0xFFFF instead of wrapping (see the
  [interface](doc/interface.rst), section Registers).
- A good frame that follows a frame failing its CRC, block or length check
  finds the failed frame's FIFO space free. Before, it was dropped for space
  when it started in the cycle of the failed frame's verdict.
- The four frame events of a port cross to `core_clk` as two-bit Gray counts.
  As toggles they lost events when frames failed in consecutive cycles with
  the two clocks' edges close together. Every bit of a Gray bundle now has a
  500 ps maximum delay to its first synchronizer stage.

The testbench's `frame_errors` run checks both repairs, the second with
`rx_clk3` in phase with `core_clk` and 5 ps of jitter, and the sign-off
configurations plant each old behavior as a fault that the bench must catch
(`tests/faults/`).

The counter change was first made as an ECO on the final top of release 1.0
(`flow/lib/eco_*`, `flow/sgu_top/eco1.tcl`, `eco/` and
`signoff/sgu_top_eco1.toml`, recorded in [runs/eco1.rst](runs/eco1.rst)). Its
route never ended clean. Those files stay in the tree, outside the build and
CI, and run at commit 4794881 (`make eco1-handoff` there).

## Targets and results

Release 1.1's figures come from run 84, the layouts of commit c4e4b24: the
sign-off rows 84p and 84t of `make -j2 signoff THREADS=14`, the release
rows 84q and 84u, and the project checks of run 84 (`scripts/signoff.sh` on
the final layouts of both levels). This commit's top has no finished
layout; its partition gives the same figures (rows 85p and 86p). The partition of run 84 is run 83's, whose figures equal those of
runs 80 and 82. Release 1.0's come from clean run 62, whose stages all ran
on the flow of commit 8dac102 from an empty build folder, and clean run 70
at commit 8aacf19 gave each of them again.

| Target | Specification | Release 1.1 (run 84, commit c4e4b24) | Release 1.0 (runs 62, 70) |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.896 (RTL, rows 84p, 84t) | 1.896 (rows 62p, 62t) |
| FIFO output to link latency | at most 8 core cycles | 8 (`scripts/latency`, run 84) | 8 (`scripts/latency`, run 62) |
| Unknown control outputs after reset (four-state) | none | 0 (`scripts/reset_xcheck`, run 84) | 0 (`scripts/reset_xcheck`, run 62) |
| Testbench, gate-level runs, coverage, mutants | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | rx_port: all runs pass on the RTL and both netlists, 100% of lines and branches, mutants 96.7% and 90% (row 84p); sgu_top: all runs pass, 100% of lines and branches, mutants 93.3% and 100% (row 84t) | all runs pass at both levels, 100% of lines and branches, mutants rx_port 96.7% and 90%, sgu_top 93.3% and 100% (rows 62p, 62t) |
| Counter saturation, full length | each of the 16 counters stops at 0xFFFF | pass, 833,177 cycles on the RTL (`scripts/saturation`, run 84) | the counters wrap |
| Setup at SS, rx_port | met | +90.7 ps (row 84p) | +88.0 ps (row 62p) |
| Hold at FF, rx_port | met | +2.0 ps (row 84p) | +4.1 ps (row 62p) |
| Setup at SS, sgu_top | met | +10.3 ps (rows 84t, 84u); flat timing +3.9 ps, on a path from a partition into the top (run 84) | +12.5 ps after the threshold swap; flat timing +5.2 ps (row 62t) |
| Hold, sgu_top | met | +6.5 ps at FF in both modes, +25.4 ps at SS (rows 84t, 84u); flat timing +2.0 ps at FF, inside the partitions, and +6.5 ps in the top (run 84) | +3.2 ps at FF, +12.8 ps at SS; flat timing +3.1 ps at FF (row 62t) |
| SLVT share | at most 35% of cells | 0.8% (rx_port), 7.4% (sgu_top cells alone), 3.8% overall (`scripts/slvt_share`, run 84) | 0.8% (rx_port), 5.1% (sgu_top cells alone), 2.8% overall (run 62) |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 58.0% at the floorplan, 64.9% routed, die 87.75 x 58.59 um (5,141.3 um2), core 85.59 x 56.43 um (row 84p) | 58.0% at the floorplan, 64.4% routed, die 87.48 x 58.32 um (run 62) |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.0% at the floorplan, 53.8% final, die 200.66 x 301.05 um, core 198.50 x 298.89 um (run 84, row 84t) | 52.0% at the floorplan, 53.7% routed, core 197.96 x 298.08 um (run 62) |
| rx_port cells | 12,000 planned (limit 24,000) | 11,992 at synthesis, 13,725 routed, QUEUE_DEPTH 8 (row 84p) | 11,870 at synthesis, 13,594 routed (row 62p) |
| sgu_top cells outside the partitions | 38,000 planned (limit 76,000) | 38,128 at synthesis, 46,592 final (run 84) | 38,085 at synthesis, 46,458 routed (run 62) |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -16.3 to +5.7 ps from the top's pins, spread at most 0.9 ps (`scripts/lane_report`, run 84, `runs/lane_report_1_1.txt`) | -15.3 to +8.4 ps from the top's pins, spread at most 1.1 ps (`scripts/lane_report`, run 62, `runs/lane_report.txt`) |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 220.6 ps and 28.4 ps at SS through the hierarchy (`scripts/clock_hierarchy`, run 84) | at most 215.7 ps and 26.3 ps at SS through the hierarchy (run 62) |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | at most 490.4 ps, 70.9 ps skew at SS through the hierarchy (run 84) | at most 568.8 ps, 83.8 ps skew at SS (run 62) |
| Static IR drop | 1% partition, 2% top | 0.23% (rx_port, row 84p), 1.52% (sgu_top, row 84t) | 0.16% (rx_port), 1.47% (sgu_top) (rows 62p, 62t) |
| Power | | 3.05 mW (rx_port, row 84p), 93.5 mW (sgu_top with four partitions, row 84t) | 2.94 mW (rx_port), 94.1 mW (sgu_top with four partitions) |
| Scan shift through all chains | passes | rx_port 2 chains, 5,657 flops; sgu_top 10 chains, 29,492 flops (run 84) | rx_port 2 chains, 5,628 flops; sgu_top 10 chains, 29,376 flops (run 62) |
| Detailed routing, DRC, LVS | no marker, no class beyond a stock block's | no router marker at either level; both pass the routing check, the deck and LVS (rows 84p, 84t) | both levels pass (rows 62p, 62t) |

Run numbers refer to the [run table](runs/index.rst). The figures of
`sgu_top` rest on typical-only SRAM views and on the partition's timing
models, so they are estimates. The FIFO latency, the saturation case and the
four-state reset check are project checks that `scripts/signoff.sh` runs on
the RTL.

After the RTL freeze an RTL change needs a reason from a report, a review or
a failing test, named in its commit. Release 1.1's changes are commit 981a5fc
(the counters and both receive-port repairs) and commit 6a95c9e (the Gray
bundles' bound).

## What is closed and what is open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[review](doc/design_review.rst)), the protocol models
([models](doc/models.rst)), the full RTL at both levels, the reference model
and the self-checking testbench, the constraints of both modes, scan stitching by
clock domain at both levels, the flows of both levels to GDS with their views,
the project checks (scan shift simulation, lane report, flat timing, clock
insertion through the hierarchy, SLVT share, utilization, four-state reset
simulation, latency, counter saturation), each with a bad-input test, the
closure of both levels of release 1.0 in clean runs 62 and 70, the
sign-off of both levels of release 1.1 on the layouts of runs 80 and 81 and
of run 84 (commit c4e4b24), and the partition of release 1.1 at this commit
(rows 85p and 86p, whose partition flow equals this commit's).

Open and weak:

- The top of this commit has no finished layout and no sign-off. Whether
  the boxes of the ports' write logic close setup at SS after routing is
  not known. At placement, on the flow's estimates, they took the worst
  write-queue path from -36.5 ps (`u_port3`, 813 um from cell to cell, row
  85a) to -1.5 ps (`u_port0` to `u_counters.duplicate_held[5]_reg`, 573
  um, row 86c), with the per-port worst paths at -1.5, +20.3, +12.9 and
  +4.8 ps for `u_port0` to `u_port3`. After the route stage's repair on
  global routes, setup stood at -12.1 ps (row 86c; run 83 had +5.0 ps
  there). The logic that all ports share (the crossbar's bank selects, the
  completion masks and their lookups) is still placed freely over the read
  region, and a record of `u_port0` still has to reach the banks in the
  south.
- The route stage's global routes are near their limit about the bank
  block: they cleared overflow only after 8 extra iterations in trial 86c,
  and the two clean runs of the earlier boxes stopped there (runs 85 and
  86, GRT-0229 and GRT-0116).
- The clock's insertion at SS grows on the global routes: in trial 86c the
  core_clk mean went from 455.5 ps at the clock tree to 531.1 ps on the
  global routes, with 82.6 ps of skew (the limits through the hierarchy
  are 600 ps and 100 ps). Only the extracted routes, which no run of this
  commit has reached, give the figure that counts.
- The last finished top (commit c4e4b24, run 84) passed sign-off with
  +10.3 ps of setup at SS (row 84t) and +3.9 ps in flat timing, on a margin
  that rests on the move ECO; without it, the same layout missed setup at SS
  by 43.8 ps (run 83, row 83t). Run 84 kept run 83's stages up to the top's
  timing ECO in the same build folder, so it was not a clean run.
- The repair ECO's setup repair works on estimates for the nets that it
  changes: on runs 83 and 84 it estimated the worst setup at -10.0 ps, and
  without the move ECO fill extracted -43.8 ps. A second round reached only
  -15.2 ps on its estimates.
- The top is routed in full twice (the first route and the timing ECO's),
  each time from a new global route, and in detail once more along the
  timing ECO's guides (the repair ECO, 50 minutes at 14 threads in run
  84). Each new global route moves the delays: the
  timing ECO's took setup from +5.2 ps to -46.2 ps and hold from +2.2 ps to
  -12.7 ps (runs 83 and 84). The guided routes kept hold within 1.5 ps of
  the repair (+8.0 ps repaired, +6.5 ps after fill).
- The move ECO, now outside the flow, repeats about ten lines of the repair
  ECO (dropping the wires and checking the guides), and the repair ECO about
  ten lines of the timing ECO (the extraction in a child session and the
  input budgets). The netlist walk of `flow/sgu_top/global_place.tcl` has
  the shape of six lines of the partition's floorplan script (its read
  multiplexer region).
- The partition's hold slack is +2.0 ps at FF (release 1.0: +4.1 ps). Flat
  timing has read hold inside a partition a few picoseconds worse than the
  partition alone.
- Release 1.1's first signed-off top (runs 80 and 81) was placed with the
  timing views of the partition's earlier layout (row 80a), because the
  stamps of the top's stages from global placement on did not hash the
  partition's views then. They hash them now, so `make` gives another
  layout (runs 83 and 84), and the hand-off views of run 81 cannot be built
  again from this commit.
- The routing ECO's held rounds still do not converge where the router
  leaves markers (runs 46, 49, 55 and 80a). Run 80's partition and runs 62
  and 70 did not need them.
- The top's first detailed route stops after its seventh iteration. It
  converged there in runs 55, 62 and 70, and only its extracted timing is
  used.
- The input delays that the constraints count from the register nearest the
  mean clock arrival move by several picoseconds between sessions, which
  pick different registers (9.6 ps at FF on run 55's top, 12.3 ps at
  `scan_in[0]` on run 80's). The timing ECO covers it with a margin at the
  decoder, register and partition scan inputs, and the repair ECO at the
  top's own scan inputs.
- The partition's timing model gives each input one setup time for a sharp
  edge. The top keeps the edge sharp only at the four `scan_in[0]` pins;
  other partition inputs reach up to 262 ps of slew (run 55) and pass in
  flat timing.
- Three mutants of the FIFO clear survive at the partition (row 84p). They
  shorten the pointers' hold in the clear or allow one more pop after the
  request is seen, which the interface allows. At the top, mutants 5 (the
  FIFO clear of `u_port1`) and 9 (a constant bit of the write allocator's
  `port_last`) survive (row 84t), within the specification's share.
- No bench run starts frames 25 and 26 cycles after a core reset, or asserts
  the core reset in every cycle of a register request (design review F4 and
  F5).

Clean run 70 of release 1.0 took 189.4 minutes on its host at 14 threads
with no other run beside it. On the host of run 80 the partition's detailed
route to its 4th iteration took about 10 minutes without the clock tree's
non-default rule. Clean run 83 took 190 minutes from synthesis to the top's
GDS at 14 threads, with the partition's sign-off beside it; its repair ECO
took 46.5 minutes, of which the guided route took 42.5. In run 84 the move
ECO took 48 minutes (its guided route 46.6, at a peak of 30.2 GB), and
`make -j2 signoff` from the final top to the last verdict took 64 minutes.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges each level), Yosys with its built-in `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys (`sby`) with its solvers, KLayout's Python module, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and, for `make model` only, Rumur (Debian package
`rumur`).

## Running

You run the tests with:

    make ci

It runs the tests of the reference model, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the full saturation case
of the counters, the partition through
global placement with its floorplan check, `signoff run --early` at both
levels, the four-state reset simulation, the latency check and the proof of
the completion clock gates, and ends with a line `N passed, N failed`. `.ci/run` calls it.

Other targets:

| Target | Result |
| --- | --- |
| `make` | both levels through placement (`build/<level>/5_place.odb`) |
| `make <level>-cts`, `<level>-route`, `<level>-final` | clock trees, routing with the ECO stage on the router's last markers, and fill with extraction followed by the threshold swap and GDS, for `rx_port` or `sgu_top`; the top's routing passes through the timing ECO and the repair ECO, which repair on the extracted wires and route the top again |
| `make <level>-views`, `make views` | abstract LEF, Liberty at SS, TT and FF, and the SDC of each mode; `views` gathers them with GDS, netlist and SPEF under `build/handoff/` |
| `make -j2 signoff` | both levels to GDS and views, then `signoff run` on both levels and the project checks (`scripts/signoff.sh`), with the sign-off and checks of the partition beside the top flow under `-j2`; levels named in `SIGNOFF_RECORD` run with `--record` and those in `SIGNOFF_RELEASE` with `--release` |
| `make saturation`, `test-saturation` | the full saturation case of the 16 saturating counters, and its bad-input test |
| `make scan-shift`, `lane-report`, `model-check`, `flat-timing`, `clock-hierarchy`, `slvt-share`, `utilization` | the project checks on the final layouts, each with a `test-` target that shows it failing on a bad input |
| `make model` | the two Murphi models (outside CI) |
| `make check-floorplan-sgu_top` | the floorplan check on the placed top |

Build results go to `build/`, which is not committed. A stage is redone
when the content of its inputs changes. The tools run at `THREADS=14`
unless make is given another count. The records rest on runs at 14
threads; at another count the layout may differ.

The move ECO (`flow/lib/move_eco.tcl`, `flow/sgu_top/setup_move.tcl`) and
its bad-input test (`tests/move_eco/run.sh`) stay in the tree, outside the
build and CI. They name cells of the top that commit c4e4b24 builds at 14
threads, and run at that commit (`make test-move-eco` there).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `rx_port/`, `top/` |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | generated testbench cases with their generator |
| `eco/` | the patch of the ECO that first made release 1.1's counters on release 1.0 (runs at commit 4794881) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Tcl flow: `lib/` stages, per-level setup and floorplan |
| `scripts/` | CI, sign-off and the project checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models |
| `runs/` | run table, run records and layout pictures |
