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
swap (clean run 55 of [runs](runs/index.rst)). The four partitions are
stacked on the west edge, the column of 16 SRAMs lies beside them, and the
logic of the top is to the east. The partition alone after routing in run
55 is `runs/rx_port_final.png`.

**The design is not signed off.** Clean run 55 (`make -j2 signoff
THREADS=14` from an empty build folder on the flow of commit 424594d, 218.5
minutes, see [its record](runs/clean_run_55.rst)) built both levels to GDS
and views and ran every sign-off and project check on them. The partition
`rx_port` gives SIGNOFF PASS with 27 checks passed (row 55p): its detailed
router converged to no marker. The top `sgu_top` gives SIGNOFF FAIL with 26
passed (row 55t):

- slack: hold at FF misses by 0.95 ps in both modes on one path, from the
  input `dec_ready0` to `dec_valid0_reg`, where the flow read +3.5 ps. Sign-off's
  extraction puts that flop's clock 5.3 ps later than the flow's does, and
  the path's cells are RVT already, so the final threshold swap cannot slow
  it;
- routing and DRC (open in `signoff/pending`): 2 corner-spacing markers and
  1 deck marker at the first of them, left by the routing ECO, whose router
  holds the other nets as special wiring and does not check corner spacing
  against them.

Of the project checks, flat timing fails: setup in `func` at SS misses by
1.5 ps from `scan_in[4]` into a partition's scan chain, a path that the top
times through the partition's model. All others pass (scan shift, lane
report, latency, four-state reset, clock insertion through the hierarchy,
SLVT share, utilization, the partition's timing models). Release 1.0 is not
made.

What run 55 changed against the earlier runs: the top's first detailed
route converged in its seven iterations, and the timing ECO's route of the
top went on to its 16th iteration and ended with 1 marker (a spacing to an
SRAM on M4). The routing ECO now checks each round's rerouted nets against
all others in a session of its own, and reports the markers that its router
does not see: 2 at the end of run 55, where the stage used to report none.
A retrace of the whole block after the held rounds (commit fd56f97) stopped
with DRT-1231 in restart 55r and was taken out again (0f742c6).

Earlier status: the top of run 49 (commit 1be394d, see
[its record](runs/top_hold_49.rst)) passed slack in sign-off run 50 and
failed routing and DRC on two corner-spacing markers of the same cause.
Clean run 36 (see [its record](runs/clean_run_36.rst)) and run 43 (see
[its record](runs/top_rebuild_43.rst)) closed IR drop (2.84% to 1.47%) and
the core_clk skew through the hierarchy (121.0 ps to 71.1 ps).

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.896 | bench `test=workload`, sign-off rows 55p, 55t |
| FIFO output to link latency | at most 8 core cycles | 8 (1,536 syndromes, 7 or 8 each) | `scripts/latency` in run 55 |
| Unknown control outputs after reset (four-state) | none | 0 | `scripts/reset_xcheck` in run 55 |
| Testbench, gate-level runs, coverage, mutants | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | all runs pass at both levels, on the RTL and on the synthesized and final netlists, with 100% of lines and branches, and mutants rx_port 96.7% and 90%, sgu_top 93.3% and 100% | sign-off rows 55p, 55t |
| Setup at SS, rx_port | met | +88.0 ps (func) | sign-off row 55p |
| Hold at FF, rx_port | met | +4.1 ps | sign-off row 55p |
| Setup at SS, sgu_top | met | +10.8 ps (func) after the threshold swap to a 10 ps target; **flat timing -1.5 ps** (`scan_in[4]` into a partition's chain, `func`) | sign-off row 55t, `scripts/flat_timing` in run 55 |
| Hold, sgu_top | met | **-0.95 ps at FF** (func and shift, `dec_ready0` to `dec_valid0_reg`), +14.9 ps at SS; flat timing +1.0 ps in `func` and +0.2 ps in `shift` at FF | sign-off row 55t, `scripts/flat_timing` in run 55 |
| SLVT share | at most 35% of cells | 0.8% (rx_port), 4.8% (sgu_top cells alone), 2.6% overall | `scripts/slvt_share` in run 55 |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 58.0% at the floorplan, 64.4% routed, die 87.48 x 58.32 um (5,101.8 um2), core 85.32 x 56.16 um | `scripts/utilization` in run 55 |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.0% at the floorplan, 53.7% routed, die 200.12 x 300.24 um, core 197.96 x 298.08 um | `scripts/utilization` in run 55 |
| rx_port cells | 12,000 planned (limit 24,000) | 11,870 at synthesis, 13,594 routed, QUEUE_DEPTH 8 | sign-off row 55p |
| sgu_top cells outside the partitions | 38,000 planned (limit 76,000) | 38,085 at synthesis, 46,402 routed | sign-off row 55t |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -15.3 to +8.4 ps from the pins of the top, spread at most 1.1 ps, setup slack at least 66.4 ps and hold slack at least 58.5 ps with OCV | `scripts/lane_report` in run 55 |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 215.7 ps and 26.3 ps at SS, 127.5 ps and 19.4 ps at FF | `scripts/clock_hierarchy` in run 55 |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | at most 562.1 ps, 83.4 ps skew at SS; 362.8 ps, 51.8 ps at FF | `scripts/clock_hierarchy` in run 55 |
| Static IR drop | 1% partition, 2% top | 0.16% (rx_port), 1.47% (sgu_top) | sign-off rows 55p, 55t |
| Power | | 2.94 mW (rx_port), 94.0 mW (sgu_top with four partitions) on the workload | sign-off rows 55p, 55t |
| Scan shift through all chains | passes | rx_port 2 chains, 5,628 flops; sgu_top 10 chains, 29,376 flops | `scripts/scan_shift` in run 55 |
| Detailed routing, DRC, LVS | no marker, no class beyond a stock block's | rx_port has no router marker, passes the routing check and the deck and is LVS clean. sgu_top is LVS clean and **misses** the routing check by 2 corner-spacing markers and the deck by 1 M3.S.6 marker at the first of them, listed in `signoff/pending` | sign-off rows 55p, 55t |

Run numbers refer to the [run table](runs/index.rst). Every figure above
comes from clean run 55, whose stages all ran on the flow of commit 424594d
from an empty build folder (commit 0f742c6 has the same flow). The figures of
`sgu_top` rest on typical-only SRAM views and on the partition's timing
models, so they are estimates. The FIFO latency and the four-state reset
check are project checks that `scripts/signoff.sh` runs on the RTL.

The RTL is frozen. Its last change, commit 4a26ba7, takes the enables of
the completion clock gates from the registered grant of the top, after the
setup miss of sign-off run 24. Coverage is checked in CI
(`signoff run --only ...,coverage,...`). After the freeze an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[review](doc/design_review.rst)), the protocol models
([models](doc/models.rst)), the full RTL at both levels, the reference model
and the self-checking testbench, the constraints of both modes, scan stitching by
clock domain at both levels, the flows of both levels to GDS with their views, and
the project checks (scan shift simulation, lane report, flat timing, clock
insertion through the hierarchy, SLVT share, utilization, four-state reset
simulation, latency), each with a bad-input test.

Open at the top, each with its cause in the record of run 55:

- Hold at FF on `dec_ready0` to `dec_valid0_reg` (-0.95 ps in sign-off,
  +3.5 ps in the flow). The flow's extraction and sign-off's differ by about
  5 ps on that flop's clock branch, and the final swap has no slower
  threshold for the path's RVT cells. A repair needs a delay cell in the
  timing ECO, or a hold margin there that covers the difference.
- Flat setup in `func` at SS from `scan_in[4]` (-1.5 ps), which the top
  reads through the partition's model with more slack.
- Routing and DRC, in `signoff/pending`: the routing ECO's held rounds do not
  converge, because their router does not check corner spacing against held
  nets. The ECO now reports those markers. A retrace of the block with all
  wires kept (restart 55r) stopped with DRT-1231 on a pin of an untouched
  net, and so did trial 58 with the router's pin access and trial 61 with
  that net dropped as well, on another pin (see the record).
- The ECO's chained sessions keep each round's database in memory while the
  next runs: 16 GB beside the retrace's 30 GB in restart 55r.

Release 1.0 waits for the top to sign off. Clean run 55 took 218.5 minutes
on this host at 14 threads, the partition's detailed routing 64 minutes of
it and the top's two detailed routes 38 and 47 minutes.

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
lock,design,bench,coverage,mutants` at both levels, the partition through global
placement with its floorplan check, `signoff run --early` at both
levels, the four-state reset simulation, the latency check and the proof of
the completion clock gates, and ends with a line `N passed, N failed`. `.ci/run` calls it.

Other targets:

| Target | Result |
| --- | --- |
| `make` | both levels through placement (`build/<level>/5_place.odb`) |
| `make <level>-cts`, `<level>-route`, `<level>-final` | clock trees, routing with the ECO stage on the router's last markers, and fill with extraction followed by the threshold swap and GDS, for `rx_port` or `sgu_top` |
| `make <level>-views`, `make views` | abstract LEF, Liberty at SS, TT and FF, and the SDC of each mode; `views` gathers them with GDS, netlist and SPEF under `build/handoff/` |
| `make -j2 signoff` | both levels to GDS and views, then `signoff run` on both and the project checks (`scripts/signoff.sh`), with the sign-off and checks of the partition beside the top flow under `-j2` |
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
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Tcl flow: `lib/` stages, per-level setup and floorplan |
| `scripts/` | CI, sign-off and the project checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models |
| `runs/` | run table, run records and layout pictures |
