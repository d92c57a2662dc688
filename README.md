# hailstone-sgu

hailstone-sgu is the syndrome gatherer of a quantum error-correction
controller. It takes the measurement records of 32 patches of the
[[144,12,12]] bivariate-bicycle code from four DDR readout ports, puts them
in order by round in twelve bank SRAMs, and sends one time-differenced patch
syndrome every two core cycles to four decoder tiles. It is built in ASAP7 at
a 1.0 GHz core clock as the top level `sgu_top`, which holds four copies of
the hardened receive-port partition `rx_port` and 16 SRAMs.

![sgu_top after routing](runs/sgu_top_final.png)

The picture shows the top `sgu_top` after routing, fill and the threshold
swap (clean runs 62 and 70 of [runs](runs/index.rst), which give the same
picture). The four partitions are
stacked on the west edge, the column of 16 SRAMs lies beside them, and the
logic of the top is to the east. The partition alone after routing in runs
62 and 70 is `runs/rx_port_final.png`.

**The design is signed off.** Clean run 70 (`make -j2 signoff THREADS=14`
in a fresh clone of commit 8aacf19 with an empty build folder, 189.4
minutes, see [its record](runs/clean_run_70.rst)) ends with SIGNOFF PASS at
`rx_port` (27 checks passed, row 70p) and at `sgu_top` (29 passed, row
70t), and every project check passes. Release 1.0 is commit 7f92c81, whose
flow files equal those of 8aacf19. On the build of clean run 62,
`signoff run --release` at that commit gives SIGNOFF PASS at both levels
(runs 68 and 69).
On run 70's build, `signoff run --release` at 8aacf19 gives SIGNOFF PASS at
both levels as well (runs 73 and 74), and `--record` left
`runs/signoff.csv` unchanged (runs 71 and 72).

Run 70 repeated clean run 62 exactly: the final netlists and DEF files of
both levels are the same byte for byte, and so is every figure below.
Clean run 62 (`make -j2 signoff THREADS=14` from an empty build folder in a
fresh clone, 229.2 minutes, see [its record](runs/clean_run_62.rst)) built
both levels to GDS and views and ran every sign-off and project check on
them. Every stage ran on the flow of commit 8dac102. The partition `rx_port`
gives SIGNOFF PASS with 27 checks passed (row 62p). At the top `sgu_top`
every check passed except routing and DRC, which failed only because
`signoff/pending` still named the two markers of run 55 that run 62 no
longer has (row 62t). Commit 7f92c81 removes those rows and changes nothing
else. Every project check passes on run 62.

What run 62 changed against run 55:

- The flow reads the SPEF once for each corner. Read once for both corners,
  it gave the fast corner about 1% less clock delay than sign-off, and hid
  the hold miss at `dec_ready0` (-0.95 ps in sign-off run 55).
- The top's timing ECO repairs hold at the decoder and register inputs
  against an earlier reference register than the constraints pick, and
  places a buffer next to each partition's `scan_in[0]`, which fixed the flat
  setup miss from `scan_in[4]` (-1.5 ps in run 55, +5.2 ps in run 62).
- The timing ECO's route runs to convergence. It reached no marker in the
  iteration that the router calls the 6th, so the routing ECO had nothing to
  reroute.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.896 | bench `test=workload`, sign-off rows 62p, 62t |
| FIFO output to link latency | at most 8 core cycles | 8 | `scripts/latency` in run 62 |
| Unknown control outputs after reset (four-state) | none | 0 | `scripts/reset_xcheck` in run 62 |
| Testbench, gate-level runs, coverage, mutants | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | all runs pass at both levels, on the RTL and on the synthesized and final netlists, with 100% of lines and branches, and mutants rx_port 96.7% and 90%, sgu_top 93.3% and 100% | sign-off rows 62p, 62t |
| Setup at SS, rx_port | met | +88.0 ps (func) | sign-off row 62p |
| Hold at FF, rx_port | met | +4.1 ps | sign-off row 62p |
| Setup at SS, sgu_top | met | +12.5 ps (func) after the threshold swap to a 10 ps target; flat timing +5.2 ps | sign-off row 62t, `scripts/flat_timing` in run 62 |
| Hold, sgu_top | met | +3.2 ps at FF (func and shift), +12.8 ps at SS; flat timing +3.1 ps at FF in both modes | sign-off row 62t, `scripts/flat_timing` in run 62 |
| SLVT share | at most 35% of cells | 0.8% (rx_port), 5.1% (sgu_top cells alone), 2.8% overall | `scripts/slvt_share` in run 62 |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 58.0% at the floorplan, 64.4% routed, die 87.48 x 58.32 um (5,101.8 um2), core 85.32 x 56.16 um | `scripts/utilization` in run 62 |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.0% at the floorplan, 53.7% routed, die 200.12 x 300.24 um, core 197.96 x 298.08 um | `scripts/utilization` in run 62 |
| rx_port cells | 12,000 planned (limit 24,000) | 11,870 at synthesis, 13,594 routed, QUEUE_DEPTH 8 | sign-off row 62p |
| sgu_top cells outside the partitions | 38,000 planned (limit 76,000) | 38,085 at synthesis, 46,458 routed | sign-off row 62t, `scripts/slvt_share` in run 62 |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -15.3 to +8.4 ps from the pins of the top, spread at most 1.1 ps, setup slack at least 66.4 ps and hold slack at least 58.5 ps with OCV | `scripts/lane_report` in run 62 (`runs/lane_report.txt`) |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 215.7 ps and 26.3 ps at SS, 127.5 ps and 19.4 ps at FF | `scripts/clock_hierarchy` in run 62 |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | at most 568.8 ps, 83.8 ps skew at SS; 368.1 ps, 51.8 ps at FF | `scripts/clock_hierarchy` in run 62 |
| Static IR drop | 1% partition, 2% top | 0.16% (rx_port), 1.47% (sgu_top) | sign-off rows 62p, 62t |
| Power | | 2.94 mW (rx_port), 94.1 mW (sgu_top with four partitions) on the workload | sign-off rows 62p, 62t |
| Scan shift through all chains | passes | rx_port 2 chains, 5,628 flops; sgu_top 10 chains, 29,376 flops | `scripts/scan_shift` in run 62 |
| Detailed routing, DRC, LVS | no marker, no class beyond a stock block's | no router marker at either level; both pass the routing check and the deck and are LVS clean | sign-off rows 62p, 62t |

Run numbers refer to the [run table](runs/index.rst). Every figure above
comes from clean run 62, whose stages all ran on the flow of commit 8dac102
from an empty build folder, and clean run 70 at commit 8aacf19 gave each of
them again. The figures of `sgu_top` rest on typical-only
SRAM views and on the partition's timing models, so they are estimates. The
FIFO latency and the four-state reset check are project checks that
`scripts/signoff.sh` runs on the RTL.

The RTL is frozen. Its last change, commit 4a26ba7, takes the enables of
the completion clock gates from the registered grant of the top, after the
setup miss of sign-off run 24. Coverage is checked in CI
(`signoff run --only ...,coverage,...`). After the freeze an RTL change needs
a reason from a report, a review or a failing test, named in its commit.
Release 1.1 changes the RTL only through its patch in `eco/`, and `rtl/` and
`tb/` stay those of release 1.0.

## Release 1.1 (ECO 1): saturating error counters

Release 1.1 stops the 16 error and drop counters at 0xFFFF instead of
wrapping (see the [interface](doc/interface.rst), section Registers). It is
made as an ECO on the final top database of release 1.0, which stays as it
is: its RTL, testbench and flow scripts are unchanged, and `make` still
rebuilds it. The RTL and test changes are one patch,
`eco/eco1_saturating_counters.patch`, that make applies to a copy of the
sources under `build/eco1/src`. The ECO's stages (`flow/lib/eco_*.tcl` and
`flow/lib/eco_cones.py`, settings in `flow/sgu_top/eco1.tcl`) build
release 1.1 in `build/sgu_top_eco1`, and `signoff/sgu_top_eco1.toml` is its
sign-off configuration, with the limits of the top, a `[frozen]` table
against release 1.0's final database, bounds on the size of the patch, and a
planted fault. The [plan](doc/plan.rst), section Release 1.1, gives the
steps, and [its record](runs/eco1.rst) what ran.

**Release 1.1 is not signed off yet.** Release 1.0 was rebuilt on this
host up to its final top (run 78, the same router iterations as run 70),
and the ECO then started on it (run 79). The ECO's route is the open part.
On the partition (trials 75e and 78r), holding the other nets as special
wiring leaves corner-spacing and end-of-line markers that the router does
not check against held wires, and rounds at those markers do not converge
(77, then 83). Routing beside the other nets' regular wires checks every
rule, but the router then works through the whole block in its first
iterations (15 to 26 minutes each for the partition on this loaded host) and
stops on pins without an access point (DRT-1231) of nets that the ECO did not
touch. The route stage now routes on the patched database with the stored
guides of all other nets, frees the net of such a pin and starts again, and
checks the result in a session of its own. On the final top the patch stage
ran (run 79: 944 cells created, 756 gates and 3,752 fillers and decaps
removed, every path through the new cells with setup +278.1 ps and hold
+17.2 ps on the placement estimate), and its route was still running when
the work landed. What ran:

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Testbench, coverage, mutants on the patched RTL | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | 12 of 12 runs pass, coverage passes, mutants 93.3% and 100% | row 75f |
| Planted fault: `LOST_PATCHES` wraps again | the bench fails | caught by the `counting` run, BENCH FAIL 3 errors | `signoff run --only faults` (row 75f) |
| Saturation of the 16 counters, full length | each reaches 0xFFFF and stays, clears at 0xFFFF, `FRAMES_OK` and `SYNDROMES` wrap | pass, 833,177 cycles; release 1.0's RTL fails on all 16 | `scripts/saturation` (row 75f) |
| Registers changed by the patch | the 256 count flops of the 16 counters | 256, and 57 others proved equal with z3 | `flow/lib/eco_cones.py` (row 75c) |
| ECO stages on a routed block | no router marker, and none against the other wires | held nets: 0 router markers, but 77 corner-spacing and end-of-line markers against held wires (sign-off and the flow's check both find them), 83 after a round; on the partition with a synthetic patch of 20 cells | trials 75e and 78r |
| ECO patch stage on the routed top | every new cell placed, no new electrical violation | 944 cells created, 756 removed, setup +301.2 ps and hold +19.2 ps through the new cells on the placement estimate, one slew violation on a net without new loads | trial 78t |
| ECO patch stage on the final top | every new cell placed, no new electrical violation | 944 created, 756 gates and 3,752 fillers and decaps removed, 4,508 in all (over the first bound of 4,000; the bound is now 5,000 from this run), setup +278.1 ps and hold +17.2 ps through the new cells, no electrical violation | run 79 |
| Setup, hold, frozen figures, DRC, LVS, project checks of release 1.1 | as release 1.0 | not run | |

The full saturation case takes about 50 seconds of simulation, so CI runs it
(`make saturation`). The bench's own `counting` run takes only
`LOST_PATCHES` to 0xFFFF, at a length that gate-level runs and mutants can
repeat.

A clean run of release 1.0 (commit a0a3d95) took 375 minutes on another
host of the same kind, with the results of run 70. Clean run 70 took 189.4
minutes on its host.

## What is closed and what is open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[review](doc/design_review.rst)), the protocol models
([models](doc/models.rst)), the full RTL at both levels, the reference model
and the self-checking testbench, the constraints of both modes, scan stitching by
clock domain at both levels, the flows of both levels to GDS with their views,
the project checks (scan shift simulation, lane report, flat timing, clock
insertion through the hierarchy, SLVT share, utilization, four-state reset
simulation, latency), each with a bad-input test, and the closure of both
levels in clean runs 62 and 70, the second of which ends with SIGNOFF PASS at
both levels from one `make signoff`.

Open and weak:

- Release 1.1 is not signed off: the ECO's route on the final top, its
  timing on its own extraction, frozen figures, views and sign-off are not
  reported (see [its record](runs/eco1.rst)). The route with the stored
  guides has run only into its first iteration on the partition, where it
  stopped on DRT-1231 as the other forms did. The bounds on the cells that it
  adds and removes and on the nets that it reroutes are first estimates.
- A clean `make signoff` with the ECO has not been run. On this host the
  rebuild of release 1.0 alone took longer than a session allows (the top's
  first detailed route took 113 minutes in run 78, with trials beside it).
- The ECO's setup swap and layout picture repeat a few lines of the final
  stage and of `flow/lib/picture.py`, which were left alone so that the flow
  files of release 1.0 stay as they are.
- The routing ECO's held rounds still do not converge where the router
  leaves markers (runs 46, 49 and 55). Runs 62 and 70 did not need them, because the
  timing ECO's route converged.
- The ECO's chained sessions keep each round's database in memory while the
  next runs (16 GB beside 30 GB in restart 55r).
- The top's first detailed route still stops after its seventh iteration.
  It converged there in runs 55, 62 and 70, and only its extracted timing is
  used.
- The input delays that the constraints count from the register nearest the
  mean clock arrival move by several picoseconds between sessions, which
  pick different registers (9.6 ps at FF on run 55's top). The timing ECO
  covers it with a margin at the decoder and register inputs.
- The partition's timing model gives each input one setup time for a sharp
  edge. The top keeps the edge sharp only at the four `scan_in[0]` pins;
  other partition inputs reach up to 262 ps of slew (run 55) and pass in
  flat timing.

Clean run 70 took 189.4 minutes on this host at 14 threads with no other
run beside it: the partition to its detailed route 56 minutes, the top's
global and detailed route 42 minutes and its timing ECO with its route 45
minutes. Clean run 62 took 229.2 minutes, with the partition's record and
release runs beside the top's first route.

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
lock,design,bench,coverage,mutants` at both levels and on the patched sources
of release 1.1, the full saturation case of release 1.1, the partition through
global placement with its floorplan check, `signoff run --early` at both
levels, the four-state reset simulation, the latency check and the proof of
the completion clock gates, and ends with a line `N passed, N failed`. `.ci/run` calls it.

Other targets:

| Target | Result |
| --- | --- |
| `make` | both levels through placement (`build/<level>/5_place.odb`) |
| `make <level>-cts`, `<level>-route`, `<level>-final` | clock trees, routing with the ECO stage on the router's last markers, and fill with extraction followed by the threshold swap and GDS, for `rx_port` or `sgu_top` |
| `make <level>-views`, `make views` | abstract LEF, Liberty at SS, TT and FF, and the SDC of each mode; `views` gathers them with GDS, netlist and SPEF under `build/handoff/` |
| `make -j2 signoff` | both levels to GDS and views, release 1.1 by its ECO, then `signoff run` on both levels and on `sgu_top_eco1`, and the project checks (`scripts/signoff.sh`), with the sign-off and checks of the partition beside the top flow under `-j2` |
| `make eco1-src`, `eco1-synth`, `eco1-patch`, `eco1-route`, `eco1-final`, `eco1-views`, `eco1-handoff` | release 1.1: the patched sources, their synthesis, the ECO's stages on the final top of release 1.0, its views, and its hand-off views under `build/handoff/release_1.1/` |
| `make eco1-frozen` | writes the cells that the ECO removed into the frozen exceptions of `signoff/sgu_top_eco1.toml`, to be committed after a change to the patch |
| `make saturation`, `test-saturation` | the full saturation case of release 1.1 on its patched RTL, and its bad-input test |
| `make scan-shift`, `lane-report`, `model-check`, `flat-timing`, `clock-hierarchy`, `slvt-share`, `utilization` | the project checks on the final layouts, each with a `test-` target that shows it failing on a bad input |
| `make model` | the two Murphi models (outside CI) |
| `make check-floorplan-sgu_top` | the floorplan check on the placed top |

Build results go to `build/`, which is not committed. A stage is redone
when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `rx_port/`, `top/` |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | generated testbench cases with their generator |
| `eco/` | the patch of release 1.1 (RTL, testbench, reference model, cases) |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Tcl flow: `lib/` stages, per-level setup and floorplan |
| `scripts/` | CI, sign-off and the project checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models |
| `runs/` | run table, run records and layout pictures |
