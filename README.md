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
swap (clean run 36 of [runs](runs/index.rst)). The four partitions are
stacked on the west edge, the column of 16 SRAMs lies beside them, and the
logic of the top is to the east. The partition alone after routing is
`runs/rx_port_final.png`.

**The design is not signed off.** Latest status (run 43, commit 75de9e2,
see [its record](runs/top_rebuild_43.rst)): the top was rebuilt with
leaf-level clock balancing and a denser M6 and M7 grid. IR drop is now 1.47%
(limit 2%) and core_clk skew through the hierarchy 71.1 ps at SS (limit
100 ps), but its routing ECO left 22 checker markers (8 in the deck), so its
sign-off run 44 failed on routing and DRC. These and flat timing are listed
in `signoff/pending`. The partition passes `signoff run --release` (run 44r).
The figures below are from run 36 unless the run table says otherwise.

Earlier status: Clean run 36 (`make -j2 signoff
THREADS=14` from an empty build folder, commits 4e196c5 to 4a161b7, see
[its record](runs/clean_run_36.rst)) built both levels to GDS and views and
ran all sign-off and project checks on them.

- The partition `rx_port` signs off: SIGNOFF PASS in sign-off runs 38 and 40, with
  the figures of run 34.
- The top `sgu_top` is routed with no marker, LVS clean and within all
  electrical rules. It meets setup (+0.5 ps at SS) and hold (+0.5 ps at FF)
  in both modes, and its lane report passes. Its last sign-off (run 41) gave
  SIGNOFF FAIL with 26 checks passed. The IR check stays open, and the
  pending row for the slack of the top, written before the run, had nothing
  left under it and is now removed. The top misses two targets, which are
  listed in `signoff/pending`:
  static IR drop of 2.84% against the 2% share of the top at a time-difference
  SRAM, and core_clk skew of 121.0 ps at SS against 100 ps through the
  hierarchy. Flat timing adds a setup miss of 61.6 ps in `func` from
  `scan_in[9]` into the capture chain of a partition.

The thin timing margins of the top follow its clock tree. Its flops spread
over 90.2 ps of insertion in the estimate of the global router and over
121.0 ps on extracted wires. The new timing ECO stage repairs the extracted
top and routes it again, and the final stage swaps 745 cells to SLVT for
setup. A hold pass in the final stage slows 34 cells on failing hold paths by
one threshold step, which took hold at sign-off from -6.5 ps (run 39) to
+0.5 ps (run 41).

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.896 | bench `test=workload`, sign-off runs 40, 41 |
| FIFO output to link latency | at most 8 core cycles | 8 (1,536 syndromes, 7 or 8 each) | `make latency`, CI of e3e5906 |
| Unknown control outputs after reset (four-state) | none | 0 | `make reset-xcheck`, CI of e3e5906 |
| Testbench, gate-level runs, coverage, mutants | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | all runs pass at both levels, on the RTL and on the synthesized and final netlists, with 100% of lines and branches, and mutants rx_port 96.7% and 90%, sgu_top 90% and 95% | sign-off runs 34, 39 |
| Setup at SS, rx_port | met | +88.6 ps (func), +237.2 ps (shift) | sign-off runs 34, 38 |
| Hold at FF, rx_port | met | +2.8 ps in both modes | sign-off runs 34, 38 |
| Setup at SS, sgu_top | met | +0.5 ps (func) after the threshold swap, and flat timing -61.6 ps at 17 endpoints from `scan_in[9]` into the capture chain of `u_port3` | sign-off run 41, `make flat-timing` in run 36 |
| Hold, sgu_top | met | +0.5 ps at FF in both modes (-6.5 ps at 13 endpoints before the hold pass of the final stage, sign-off run 39) | sign-off run 41 |
| SLVT share | at most 35% of cells | 0.8% (rx_port), 4.3% (sgu_top cells alone), 2.4% overall | `make slvt-share` in run 36 |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 64.9% routed, die 87.48 x 58.32 um (5,101.8 um2), core 85.32 x 56.16 um | sign-off run 34 |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.0% at the floorplan, 53.6% routed, die 200.12 x 300.24 um, core 197.96 x 298.08 um | `make utilization` in run 36 |
| rx_port cells | 12,000 planned (limit 24,000) | 11,870 at synthesis, 13,585 routed, QUEUE_DEPTH 8 | runs 32, 36 |
| sgu_top cells outside the partitions | 38,000 planned (limit 76,000) | 38,105 at synthesis, 45,603 routed | run 36 |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -15.8 to +7.8 ps from the pins of the top, spread at most 1.2 ps, setup slack at least 66.9 ps and hold slack at least 57.9 ps with OCV (`runs/lane_report.txt`) | `make lane-report` in run 36 |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 131.4 ps at FF, skew at most 22.8 ps at FF (see `make clock-hierarchy`) | `make clock-hierarchy` in run 36 |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | 462.3 to 583.3 ps, 121.0 ps skew at SS (missed); 297.3 to 381.2 ps, 83.9 ps at FF | `make clock-hierarchy` in run 36 |
| Static IR drop | 1% partition, 2% top | 0.16% (rx_port), and sgu_top 2.84% (VSS) and 2.80% (VDD) at `u_difference.g_reference[1]` (missed) | sign-off runs 38, 39 |
| Power | | 2.95 mW (rx_port), 92.4 mW (sgu_top with four partitions) on the workload | sign-off runs 40, 41 |
| Scan shift through all chains | passes | rx_port 2 chains, 5,628 flops; sgu_top 10 chains, 29,376 flops | `scripts/scan_shift` in run 36 |
| Detailed routing, DRC, LVS | no marker, no class beyond a stock block's | rx_port and sgu_top have no router marker, pass the routing check and are LVS clean, with no deck marker outside the rules that stock blocks break too (the sgu_top deck on 131 of 651 windows) | sign-off runs 38, 39 |

Run numbers refer to the [run table](runs/index.rst). The figures of
`sgu_top` rest on typical-only SRAM views and on the partition's timing
models, so they are estimates. All figures of run 36 and its sign-off runs
38 and 39 comes from a build that started from an empty folder on the
scripts of commit 4a161b7, with stages kept at restarts only where the
content of their inputs was unchanged (see the run record).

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

Open: the items in `signoff/pending`, which are the IR drop of the top at the
time-difference SRAMs, core_clk skew through the hierarchy, and flat
timing. A clean `make -j2 signoff THREADS=14` of both levels now finishes
within a session. Run 36 took 4 hours 42 minutes on its host up to sign-off
run 39, including five attempts at the timing ECO of the top, four of which
failed or were stopped. Release 1.0 waits for the top to sign off.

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
