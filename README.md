# hailstone-sgu

hailstone-sgu is the syndrome gatherer of a quantum error-correction
controller. It takes the measurement records of 32 patches of the
[[144,12,12]] bivariate-bicycle code from four DDR readout ports, puts them
in order by round in twelve bank SRAMs, and sends one time-differenced patch
syndrome every two core cycles to four decoder tiles. It is built in ASAP7 at
a 1.0 GHz core clock as the top level `sgu_top`, which holds four copies of
the hardened receive-port partition `rx_port` and 16 SRAMs.

![rx_port after routing](runs/rx_port_final.png)

The picture shows the partition `rx_port` after routing and fill (run 15 of
[runs](runs/index.rst)): the `rx_clk` domain with the FIFO storage on the
west, the bank queues to the east. The top's picture after placement is
`runs/sgu_top_small.png`.

**The design is not signed off.** `rx_port` has GDS and a full `signoff run`
in both modes (run 15, commit e299b44 for its flow): its timing, power, IR,
placement, grid and antenna checks pass, and the misses are listed in
`signoff/pending` with their figures. `sgu_top` is placed with its clock
trees and routed globally (run 16); its detailed routing has not finished,
so it has no GDS and no sign-off run yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.894 | bench `test=workload`, CI of e3e5906; sign-off run 15 |
| FIFO output to link latency | at most 8 core cycles | 8 (1,536 syndromes, 7 or 8 each) | `make latency`, CI of e3e5906 |
| Unknown control outputs after reset (four-state) | none | 0 | `make reset-xcheck`, CI of e3e5906 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | 12 of 12 runs; rx_port 100% lines, 98.9% branches, mutants 96.7% and 90% | sign-off run 15 |
| Setup at SS, rx_port, routed | met | +86.5 ps (func), +145.2 ps (shift) | sign-off run 15 |
| Hold at FF, rx_port, routed | met | +3.5 ps in both modes | sign-off run 15 |
| Setup, sgu_top | met | -72.9 ps at global route (scan outputs in functional mode) | run 16 |
| SLVT share | at most 35% of cells | 0.6% (rx_port final); the top 2.9% at global route | runs 15, 16 |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 58.0% at the floorplan, 64.6% routed; die 87.48 x 58.32 um, core 85.32 x 56.16 um | run 15 |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.0%; die 200.07 x 300.24 um, core 197.91 x 298.08 um | run 16 |
| rx_port cells | 21,000 planned | 11,870 at synthesis, 13,095 routed, QUEUE_DEPTH 8 | run 15 |
| sgu_top cells of its own | 16,000 planned | 38,167 at synthesis | run 16 |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -24.5 to -10.5 ps, spread 0.7 ps (routed partition, lane report) | `scripts/lane_report`, run 15 |
| rx_clk insertion and skew, rx_port | 350 ps, 80 ps | 199.1 ps mean at SS (sign-off); flow: 161.1 ps mean, 29.2 ps skew on extracted parasitics | run 15 |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | rx_port alone 207.3 ps mean, 26.5 ps skew at SS (sign-off); top flops 433.7 to 512.5 ps, 78.9 ps skew (flow, after the tree) | runs 13, 15 |
| Static IR drop | 1% partition, 2% top | 0.19% (rx_port) | sign-off run 15 |
| Power, rx_port | | 2.92 mW on the workload | sign-off run 15 |
| Detailed routing and DRC | no marker | rx_port 2,383 router markers after two iterations, 138 deck markers in 7 rules | run 15 |

Run numbers refer to the [run table](runs/index.rst). The figures of
`sgu_top` rest on typical-only SRAM views and on the partition's timing
models, so they are estimates.

RTL freeze: the RTL is frozen at commit e3e5906. Coverage is checked in CI
(`signoff run --only ...,coverage,...`). After the freeze an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[review](doc/design_review.rst)), the protocol models
([models](doc/models.rst)), the full RTL at both levels, the reference model
and the self-checking bench, the constraints of both modes, scan stitching by
clock domain at both levels, the partition's flow to GDS and its views, and
the own checks (scan shift simulation, lane report, flat timing, clock
insertion through the hierarchy, SLVT share, utilization, four-state reset
simulation, latency), each with a bad-input test.

Open: everything in `signoff/pending`. At the partition: the gate-level
bench failure, the scan declarations for equivalence, the crossing entries,
the router's markers and slew misses. At the top: detailed routing, GDS,
views and the whole sign-off run, and with them flat timing, the clock check
through the hierarchy and the scan shift simulation of the top.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), Yosys with its built-in `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout's Python module, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and, for `make model` only, Rumur (Debian package
`rumur`).

## Running

The test command is:

    make ci

It runs the reference model's own tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition through global
placement with its floorplan check, and `signoff run --early` at both
levels, and ends with a line `N passed, N failed`. `.ci/run` calls it.

Other targets:

| Target | Result |
| --- | --- |
| `make` | both levels through placement (`build/<level>/5_place.odb`) |
| `make <level>-cts`, `<level>-route`, `<level>-final` | clock trees, routing, and filler with GDS, for `rx_port` or `sgu_top` |
| `make <level>-views`, `make views` | abstract LEF, Liberty at SS, TT and FF, and the SDC of each mode; `views` gathers them with GDS, netlist and SPEF under `build/handoff/` |
| `make signoff` | both levels to GDS and views, then `signoff run` on both and the own checks (`scripts/signoff.sh`) |
| `make scan-shift`, `lane-report`, `flat-timing`, `clock-hierarchy`, `slvt-share`, `utilization` | the own checks on the final layouts; each has a `test-` target that shows it failing on a bad input |
| `make model` | the two Murphi models (outside CI) |
| `make check-floorplan-sgu_top` | the floorplan check on the placed top |

Build results go to `build/`, which is never committed. A stage is redone
when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `rx_port/`, `top/` |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | the self-checking top-level bench |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | generated bench cases with their generator |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Tcl flow: `lib/` stages, per-level setup and floorplan |
| `scripts/` | CI, sign-off and the own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models |
| `runs/` | run table, run records and layout pictures |
