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
swap (run 23 of [runs](runs/index.rst)). The four partitions are stacked on
the west edge, the column of 16 SRAMs lies beside them, and the top's logic
is to the east. The partition alone after routing is `runs/rx_port_final.png`.

**The design is not signed off.** The partition `rx_port` signs off: clean
run 32 built it from an empty build folder, and its whole `signoff run` in
both modes gave SIGNOFF PASS (sign-off run 34, commit c23ff1f, layout
scripts of commit 1a21a0e). The top `sgu_top` has not. Its layout of record
is still run 18, whose misses (sign-off run 24) are listed in
`signoff/pending` with their figures. In run 32 the top, built on the signed-off partition,
reached global route with setup +3.3 ps and hold +2.0 ps and no overflow.
Its router left 17,055 markers after the first iteration and 2,782 after the
second (52.8 minutes at 14 threads), and the run was then stopped at the end
of the session.

The scripts carry a fix at the cause of each miss of run 18, recorded in
[the closure runs](runs/closure.rst) and [the clean run](runs/clean_run.rst).
The routing ECO stage holds every other net as fixed wiring and reroutes the
nets at the router's last markers alone, which cleared the partition's last
five markers in 1.7 minutes. The top's detailed routing still takes most of
a session, so the clean run of both levels has not been completed.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.896 | bench `test=workload`, sign-off run 34 |
| FIFO output to link latency | at most 8 core cycles | 8 (1,536 syndromes, 7 or 8 each) | `make latency`, CI of e3e5906 |
| Unknown control outputs after reset (four-state) | none | 0 | `make reset-xcheck`, CI of e3e5906 |
| Testbench, gate-level runs, coverage, mutants | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | rx_port all pass, 100% lines and branches, mutants 96.7% and 90%; sgu_top RTL runs pass, 100% lines and branches, mutants 90% and 95% (gate-level runs of the current testbench not yet run at the top) | sign-off run 34, run 35 |
| Setup at SS, rx_port | met | +88.6 ps (func), +237.2 ps (shift) | sign-off run 34 |
| Hold at FF, rx_port | met | +2.8 ps in both modes | sign-off run 34 |
| Setup at SS, sgu_top | met | -32.7 ps at 2 endpoints (func), +839 ps (shift) | sign-off run 24 |
| Hold, sgu_top | met | -23.4 ps at SS, -15.3 ps at FF, from `scan_in[3]` and `scan_in[5]` | sign-off run 24 |
| SLVT share | at most 35% of cells | 0.8% (rx_port), 5.3% (sgu_top's own), 2.9% overall | `make slvt-share`, runs 15, 23 |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 64.9% routed; die 87.48 x 58.32 um (5,101.8 um2), core 85.32 x 56.16 um | sign-off run 34 |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.0% at the floorplan, 53.4% routed; die 200.07 x 300.24 um, core 197.91 x 298.08 um | `make utilization`, run 23 |
| rx_port cells | 12,000 planned (limit 24,000) | 11,870 at synthesis, 13,585 routed, QUEUE_DEPTH 8 | run 32, sign-off run 34 |
| sgu_top cells of its own | 38,000 planned (limit 76,000) | 38,147 at synthesis, 44,549 routed | run 23 |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -24.5 to -10.5 ps, spread 0.8 ps from the top's pins | `make lane-report`, run 23 |
| rx_clk insertion and skew | 350 ps, 80 ps | 199.4 ps mean, 26.5 ps skew at SS | `make clock-hierarchy`, run 23 |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | 422.2 to 530.9 ps, 108.7 ps skew at SS (76.9 ps at FF) | `make clock-hierarchy`, run 23 |
| Static IR drop | 1% partition, 2% top | 0.16% (rx_port); sgu_top 2.04% with every strap ideal (run 24), 4.13% at the specified feed points (run 29) | sign-off runs 34, 24, 29 |
| Power | | 2.95 mW (rx_port), 90.4 mW (sgu_top with four partitions) on the workload | sign-off runs 34, 24 |
| Scan shift through every chain | passes | rx_port 2 chains, 5,628 flops; sgu_top 10 chains, 29,376 flops | `scripts/scan_shift`, runs 32, 23 |
| Detailed routing, DRC, LVS | no marker, no class beyond a stock block's | rx_port no router or deck marker, LVS clean; sgu_top 12,019 router markers, 756 deck markers in 11 rules, 743 shorts | runs 32, 18; sign-off runs 34, 24 |

Run numbers refer to the [run table](runs/index.rst). The figures of
`sgu_top` rest on typical-only SRAM views and on the partition's timing
models, so they are estimates. The partition's figures of run 32 and
sign-off run 34 come from a build that started from an empty folder. The
top's figures of runs 18 to 29 come from flows that kept earlier stages by
`make -o` (see the run records).

The RTL is frozen. Its last change is commit 4a26ba7, which takes the
completion clock gates' enables from the top's own registered grant after
sign-off run 24's setup miss. Coverage is checked in CI
(`signoff run --only ...,coverage,...`). After the freeze an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## What is closed and what is open

Closed: the specification ([plan](doc/plan.rst), [interface](doc/interface.rst),
[review](doc/design_review.rst)), the protocol models
([models](doc/models.rst)), the full RTL at both levels, the reference model
and the self-checking testbench, the constraints of both modes, scan stitching by
clock domain at both levels, both levels' flows to GDS with their views, and
the project's checks (scan shift simulation, lane report, flat timing, clock
insertion through the hierarchy, SLVT share, utilization, four-state reset
simulation, latency), each with a bad-input test.

Open: everything in `signoff/pending`, and one `make signoff` from a clean
checkout that finishes both levels. Detailed routing takes most of that run.
The partition's router needed 98.6 minutes at 14 threads for seven
iterations in run 32, and the top's first iteration 21.9 minutes, with
17,055 markers left, so the run needs a session of its own, started at its
beginning with the partition's stages kept from run 32.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
which judges every level), Yosys with its built-in `read_slang`, OpenROAD,
Verilator, Icarus Verilog, SymbiYosys (`sby`) with its solvers, KLayout's Python module, the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, and, for `make model` only, Rumur (Debian package
`rumur`).

## Running

The test command is:

    make ci

It runs the reference model's own tests, `signoff run --only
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
| `make -j2 signoff` | both levels to GDS and views, then `signoff run` on both and the project's checks (`scripts/signoff.sh`); with `-j2` the partition's sign-off and checks run beside the top's flow |
| `make scan-shift`, `lane-report`, `model-check`, `flat-timing`, `clock-hierarchy`, `slvt-share`, `utilization` | the project's checks on the final layouts; each has a `test-` target that shows it failing on a bad input |
| `make model` | the two Murphi models (outside CI) |
| `make check-floorplan-sgu_top` | the floorplan check on the placed top |

Build results go to `build/`, which is never committed. A stage is redone
when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `rx_port/`, `top/` |
| `sim/` | simulation models of the two SRAMs |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | generated bench cases with their generator |
| `constraints/` | SDC of each level, both modes |
| `flow/` | the Tcl flow: `lib/` stages, per-level setup and floorplan |
| `scripts/` | CI, sign-off and the project's checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, review, protocol models |
| `runs/` | run table, run records and layout pictures |
