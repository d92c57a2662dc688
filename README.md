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
swap (run 49 of [runs](runs/index.rst)). The four partitions are
stacked on the west edge, the column of 16 SRAMs lies beside them, and the
logic of the top is to the east. The partition alone after routing is
`runs/rx_port_final.png`.

**The design is not signed off.** The partition `rx_port` of run 36 signs
off: SIGNOFF PASS in its sign-off run 49p and in `signoff run --release` at
commit 590d774 (run 51r, 27 checks passed). Its clean build at commit
67bbe12 (run 52) did not, because the routing ECO did not converge there and
routing, DRC and LVS failed (row 52p). With the detailed router allowed to
converge (commit 04223a6), the same partition routed with no marker and
gives SIGNOFF PASS with 27 checks passed (runs 53 and 54, not a clean run,
see the record of run 49). The top `sgu_top` does not. Its sign-off run 50
(commit 1be394d, on run 49) passes setup and hold in both modes at every
corner and fails routing and DRC on two corner-spacing markers on one net
that the routing ECO rerouted. With those markers listed in
`signoff/pending`, its sign-off run 51 (commit 590d774) gives SIGNOFF OPEN
with 27 checks passed and routing and DRC open. All project checks pass on
run 49, flat timing included. Release 1.0 is not made.

Latest status (run 49, commit 1be394d, see
[its record](runs/top_hold_49.rst)): the top was built again from routing
with two flow changes. The timing ECO repairs hold at the reset pins as
`shift` times them, since `func` drops that check at the synchronizers and
the flow repairs `func` alone. The final stage slows hold paths up to a 3 ps
target at the top. Hold at the reset pins went from -102.8 ps to +15.0 ps
(sign-off, `shift` at FF) and flat hold at `core_rst_n` from -47.1 ps to a
pass. The timing ECO's reroute ended with 9 markers, where run 46 had none,
and the routing ECO's held-net rounds took them to none in the router's own
count but left the two corner-spacing markers that sign-off finds. The
router does not check corner spacing against held nets, the fault that run
43 met with 22 markers. Run 46 (see [its record](runs/top_rebuild_46.rst))
had passed routing and DRC and missed the hold that run 49 closes.

Earlier status: Clean run 36 (`make -j2 signoff THREADS=14` from an empty
build folder, commits 4e196c5 to 4a161b7, see
[its record](runs/clean_run_36.rst)) built both levels to GDS and views and
ran all sign-off and project checks on them. Run 43 (see
[its record](runs/top_rebuild_43.rst)) rebuilt the top with leaf-level clock
balancing and a denser M6 and M7 grid, which closed IR drop (2.84% to 1.47%)
and the core_clk skew through the hierarchy (121.0 ps to 71.1 ps).

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Syndrome interval, sustained workload | at most 2.0 core cycles | 1.896 | bench `test=workload`, sign-off runs 49p, 50 |
| FIFO output to link latency | at most 8 core cycles | 8 (1,536 syndromes, 7 or 8 each) | `make latency`, CI of e3e5906 |
| Unknown control outputs after reset (four-state) | none | 0 | `make reset-xcheck`, CI of e3e5906 |
| Testbench, gate-level runs, coverage, mutants | all runs pass, 90% lines and branches, 85% of 30 and 70% of 20 mutants | all runs pass at both levels, on the RTL and on the synthesized and final netlists, with 100% of lines and branches, and mutants rx_port 96.7% and 90%, sgu_top 93.3% and 100% | sign-off runs 49p, 50 |
| Setup at SS, rx_port | met | +88.6 ps (func) | sign-off runs 49p, 51r |
| Hold at FF, rx_port | met | +2.8 ps | sign-off runs 49p, 51r |
| Setup at SS, sgu_top | met | +11.5 ps (func) after the threshold swap to a 10 ps target; flat timing +5.5 ps | sign-off run 50, `make flat-timing` in run 49 |
| Hold, sgu_top | met | +2.7 ps at FF (func and shift), +21.3 ps at SS, +15.0 ps at the reset pins in `shift` at FF; flat timing +2.7 ps in `func` and +4.3 ps in `shift` at FF | sign-off run 50, `make flat-timing` in run 49 |
| SLVT share | at most 35% of cells | 0.8% (rx_port), 4.4% (sgu_top cells alone), 2.4% overall | `make slvt-share` in run 49 |
| rx_port utilization, outline | 58%, 1.5:1 wider than tall | 58.0% at the floorplan, 64.4% routed, die 87.48 x 58.32 um (5,101.8 um2), core 85.32 x 56.16 um | `make utilization` in run 49 |
| sgu_top utilization, outline | 52%, 1.5:1 taller than wide | 52.0% at the floorplan, 53.7% routed, die 200.12 x 300.24 um, core 197.96 x 298.08 um | `make utilization` in run 49 |
| rx_port cells | 12,000 planned (limit 24,000) | 11,870 at synthesis, 13,585 routed, QUEUE_DEPTH 8 | runs 32, 36 |
| sgu_top cells outside the partitions | 38,000 planned (limit 76,000) | 38,085 at synthesis, 46,357 after the timing ECO | run 49 |
| Pin-to-D minus pin-to-CK at the capture flops | within +/-50 ps, spread 40 ps | -15.8 to +7.8 ps from the pins of the top, spread at most 1.2 ps, setup slack at least 66.9 ps and hold slack at least 57.9 ps with OCV (`runs/lane_report.txt`) | `make lane-report` in run 49 |
| rx_clk insertion and skew | 350 ps, 80 ps | at most 131.4 ps at FF, skew at most 22.8 ps at FF (see `make clock-hierarchy`) | `make clock-hierarchy` in run 49 |
| core_clk insertion and skew | 600 ps, 100 ps through the hierarchy | 468.6 to 536.2 ps, 67.6 ps skew at SS; 308.3 to 352.7 ps, 44.4 ps at FF | `make clock-hierarchy` in run 49 |
| Static IR drop | 1% partition, 2% top | 0.16% (rx_port), and sgu_top 1.47% (VDD) and 1.44% (VSS) at `u_difference.g_reference[1]` | sign-off runs 49p, 50 |
| Power | | 2.95 mW (rx_port), 93.6 mW (sgu_top with four partitions) on the workload | sign-off runs 49p, 50 |
| Scan shift through all chains | passes | rx_port 2 chains, 5,628 flops; sgu_top 10 chains, 29,376 flops | `scripts/scan_shift` in runs 49p, 50 |
| Detailed routing, DRC, LVS | no marker, no class beyond a stock block's | rx_port has no router marker, passes the routing check and is LVS clean. sgu_top is LVS clean and misses the routing check by 2 corner-spacing markers and the deck by 1 M3.S.6 marker at the same place (the deck on 131 of 651 windows), listed in `signoff/pending` | sign-off runs 49p, 50, 51 |

Run numbers refer to the [run table](runs/index.rst). The figures of
`sgu_top` rest on typical-only SRAM views and on the partition's timing
models, so they are estimates. The figures of run 49 come from the scripts
of commit 1be394d. The partition's stages were kept by their stamps from the
clean run 36, whose inputs had not changed, except its final stage, which ran
again and gave the same database. The top ran again from routing, and its
stages up to the clock tree were kept from run 46. Run 49 is therefore not
the clean run from an empty build folder that closure asks for. Commit
67bbe12 rephrased comments in the RTL, flow and constraints and changed no
code line, but it changes the stamps of every stage. Its clean run (run 52)
repeated the databases of run 36 up to placement and differed from the
partition's global routing on. Its routing ECO did not converge, and the
partition failed routing, DRC and LVS there (see the record of run 49). The
routing ECO is therefore the main open item of the flow.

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

Open: the items in `signoff/pending`. At the top these are the two
corner-spacing markers of the routing check and the one deck marker at the
same place, all on one net that the routing ECO rerouted with the other nets
held. Without the stop after the seventh iteration the partition's detailed
router converged to no marker in 60.5 minutes (run 53), and the partition's
settings now let it run so. The next build must rebuild the partition from
routing and the top from its floorplan, since the partition's views change,
and then show whether the top needs the same change. The
routing ECO has no repair for this fault yet (see the records of runs 46 and
49). A clean `make -j2 signoff THREADS=14` of both levels last ran as run 36
and took 4 hours 42 minutes on its host. The top alone from routing to views
took about 2 hours in run 49. Release 1.0 waits for the top to sign off.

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
