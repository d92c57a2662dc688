# hailstone-sgu

hailstone-sgu is the syndrome gatherer of a quantum error-correction
controller. It takes the measurement records of 32 patches of the
[[144,12,12]] bivariate-bicycle code from four DDR readout ports, puts them
in order by round in twelve bank SRAMs, and sends one time-differenced patch
syndrome every two core cycles to four decoder tiles. It is built in ASAP7 at
a 1.0 GHz core clock as the top level `sgu_top`, which holds four copies of
the hardened receive-port partition `rx_port` and 16 SRAMs.

![sgu_top after placement](runs/sgu_top_small.png)

The picture shows `sgu_top` after placement (run 5 of [runs](runs/index.rst)):
the four partitions on the west edge, the bank SRAM block in the middle and
the read region to the east.

**The design is not signed off.** Both levels are placed on their designed
floorplans, and `rx_port` has its clock trees (run 8). Its global routing did
not converge (run 9), so routing, GDS and a full `signoff run` have not been
reached at either level, and the items that a full run would miss are listed
in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.894 | bench `test=workload`, CI of e3e5906 |
| FIFO output to link latency | at most 8 core cycles | 8 (1,536 syndromes, 7 or 8 each) | `make latency`, CI of e3e5906 |
| Unknown control outputs after reset (four-state) | none | 0 | `make reset-xcheck`, CI of e3e5906 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | 12 of 12 runs; coverage passes; sgu_top 27/30 and 19/20, rx_port 29/30 and 18/20 | `signoff --only`, CI of e3e5906 |
| Setup at SS, rx_port, placed, ideal clocks | WNS at least -50 ps | -29.9 ps (lanes) | run 3 |
| Setup at SS, sgu_top, placed, ideal clocks | WNS at least -50 ps | -19.4 ps (lanes) | run 5 |
| Hold at FF, placed, before hold repair | met | -9.1 ps (rx_port), -16.1 ps (sgu_top) | runs 3, 5 |
| SLVT share | at most 35% of cells | 0.0% (rx_port), 0.1% (sgu_top) | runs 3, 5 |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 58.0%, 87.48 x 58.32 um | run 3 |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.2%, 199.75 x 299.70 um | run 5 |
| rx_port cells | 21,000 planned | 11,849 at synthesis, QUEUE_DEPTH 8 | run 3 |
| sgu_top cells of its own | 16,000 planned | 38,167 at synthesis | `make sgu_top-synth` at d67d5d4 |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -26.0 to -12.7 ps at SS (spread 13.4), -33.0 to -28.1 ps at FF (spread 4.9), flow timing on placement parasitics; the lane report script is not written | run 8 |
| rx_clk insertion and skew, rx_port | 350 ps, 80 ps | 218.6 ps mean, 34.3 ps skew at SS | run 8 |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | rx_port alone: 215.9 ps mean, 27.2 ps skew at SS; the top's tree is not built | run 8 |
| Static IR drop | 1% partition, 2% top | not analysed yet | |

Run numbers refer to the [run table](runs/index.rst). Run 5 placed the top
with the RTL as it stood before commit 4783a1c, which changed only the
register port's acknowledge; the top has not been placed again since.

The figures of `sgu_top` rest on typical-only SRAM views and on timing
models of the placed partition, so they are estimates.

## What is closed and what is open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[review](doc/design_review.rst)), the protocol models
([models](doc/models.rst)), the full RTL at both levels, the reference model
and the self-checking bench, the constraints of both modes, and the flow
through placement of both levels with partition views.

Open: scan chain stitching and the scan shift simulation, clock trees,
routing, GDS and the hand-off views, the own scripts that need them (lane
report, flat timing, clock insertion through the hierarchy, SLVT share,
utilization) and every sign-off check after placement. RTL freeze has not
been declared.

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
| `make rx_port-cts`, `rx_port-route`, `rx_port-final` | the partition's clock trees, routing, and filler with GDS |
| `make rx_port-views` | the partition's abstract LEF and Liberty at SS, TT and FF |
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
| `scripts/` | CI and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models |
| `runs/` | run table, run records and layout pictures |
