# Hulun-PLR

Hulun-PLR is the tile primitive-list reader and post-transform vertex cache of a mobile GPU. It reads each screen tile's primitive list, fetches the three vertex indices of every primitive through a shared four-bank index cache, looks them up in a post-transform vertex cache and sends each of the GPU's four raster pipes one triangle a clock. It is built in ASAP7 at 1.0667 GHz as four identical hardened slices (`plr_slice`) in a row and a top level (`plr_top`) whose logic and SRAMs form a spine along the south edge, with 64 SRAM macros in all.

![The routed top level: four slices in a row above the spine, with the index cache SRAMs at the spine's centre](doc/images/plr_top.routed.png)

The picture shows the routed top level (`make pictures`): the four slices in grey, the top's own cells in blue and its twelve SRAMs at the spine's centre. `doc/images/plr_slice.routed.png` and `doc/images/plr_block.routed.png` draw the routed slice and the assembled block from their GDS.

**The design is not signed off.** The RTL is frozen at commit 1774f65. Both levels have been rebuilt on the closure flow (slice outline of RTL freeze, own clock trunk at the top, denser power grids, own SRAM clock buffers, an ECO stage on the routed database) and signed off with `--record`; every remaining miss, with its figure and cause, stands in `signoff/pending` and in the section Release status below. `make signoff` has not yet run end to end from a clean checkout.

## Targets and results

Each figure names the run that made it. "Slice sign-off" is `signoff run signoff/plr_slice.toml --record` on the slice of flow commit c3963da (SIGNOFF OPEN, 25 checks passed), and "top sign-off" is `signoff run signoff/plr_top.toml --record` on the top of flow commit 6cba10d built on that slice (run records Slice closure on the frozen outline and Top closure on the clock trunk). The own checks ran on the same databases, with the sign-off command's extraction for the slice and the flow's for the top. Figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slice | 1.0667 GHz (937.5 ps), setup at SS, hold at SS and FF | setup -5.3 ps (7 endpoints, from `job_*` inputs), hold -1.0 ps at FF (1 endpoint) | slice sign-off |
| main clock, top | as above | setup -219.3 ps (392 endpoints), hold -62.6 ps at SS and -51.5 ps at FF; no ECO on the routed top in this pass | top sign-off |
| flat timing across both levels | met in both modes at SS and FF | setup -430.6 ps at func SS (fill centre to slice 3), hold -98.6 ps at SS and -77.8 ps at FF; the first pass had -589.9, -933.5 and -560.5 ps | `make flat-timing` |
| slice port budgets in four places | met | 45 budget items missed, for example `fill_data[17]` at 973.3 ps against 550 ps at slice 3 | `make port-budgets` |
| clocks | port register skew at most 46.9 ps | slice passes; top 83.0 ps at SS, and 13 clock pins at 189.8 ps of slew at TT | both sign-off runs |
| insertion delay | top registers balanced to the slices' registers | mean at SS: top 839.6 ps, slices 767.9 to 816.3 ps; the top's registers spread over 312 ps | `make clock-report` |
| memory clock lead | each memory ahead of its registers | slice 0.0 to 69.9 ps at SS, -15.9 to 43.4 ps at FF (record SRAMs late at FF) | `make clock-report` |
| peak throughput | 4 triangles a cycle | 4.0 | bench, slice sign-off |
| fill latency | at most 5 cycles, equal for every slice | 2 cycles at every slice | latency bench, 24 seeds |
| index round trip on a hit | at most 7 cycles | 4 to 7 cycles; a line fill waits at most 303 cycles, 51 in the directed run | latency bench and fill-wait run |
| feedthrough latency | at most 7 cycles | 4 cycles | latency bench, 24 seeds |
| slice outline | 3:2 at 52% utilization, die at most 25,118 um2 | die 193.68 x 129.60 um, 25,101 um2; 52.37% used | slice sign-off, `make utilization` |
| cells | about 118,000 placed in the block | 191,650 (39,376 a slice, 34,146 at the top), fillers, taps and decaps left out; 32,133 a slice and 22,624 at the top at synthesis | `make slvt-share`, `make cell-classes` |
| SLVT share | at most 35% | slice 4.75%, top 14.21%, block 6.43% | `make slvt-share` |
| static IR drop | at most 3% per rail (0.5% slice, 2.5% top) | slice VDD within 0.5%, VSS 0.544%; the top's recorded analysis could not count its 50 trunk buffers, which are on no supply net, and with their supplies connected in a copy of the database it reads 2.09% on VDD and 2.37% on VSS | both sign-off runs; `signoff run --only grid,ir` on the patched copy |
| routing | DRC and LVS clean, no overflow | routing, drc and lvs pass at both levels (the top's drc on the assembled block's GDS); global routing without overflow (top 11.7%) | both sign-off runs |
| equivalence | netlists equal to the RTL | equiv and rtl pass at both levels | both sign-off runs |
| scan | full scan, 8 chains a slice, 8 at the top | every chain shifts: slice 907 or 908 flops, top 4,383 to 4,388 through slices 0 to 3 and then the top's own flops | `make scan-shift` |
| power | reported | 424.7 mW for the block: 89.5 mW a slice and 66.6 mW at the top (workload, typical corner) | both sign-off runs (estimate) |
| coverage | 90% of lines and branches | 100% of lines and 99.7% of branches | slice sign-off |
| layers | slice M1-M6, top M1-M7, M8-M9 power | held by the flow and the sign-off routing check | both sign-off runs |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks on both levels (lock, design, bench, mutants and coverage), the self-tests of the project's own checks and of the scan shift simulation, the latency bench on three seeds with the fill-wait run, the slice's flow through global placement, the floorplan check and the early constraint checks of both levels. A clean clone of commit d51e67f passed it in 18 minutes on 6 jobs (`CI_JOBS=6`), with 10 steps passed.

| command | what it does |
|---|---|
| `make ci` | the landing checks |
| `make model` | the Murphi models of the vertex cache (needs the Debian package `rumur`) |
| `make place-slice`, `make place-top` | synthesis, scan, floorplan, power grid and global placement of each level |
| `make final-slice`, `make final-top` | clock tree, routing, the ECO stage, fill and GDS; the top's GDS is the assembled block |
| `make gds-slice`, `make gds-top` | the GDS with the wire ends that the DEF reader drops put back (`scripts/gds_stubs.py`) |
| `make handoff` (also `make`) | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | every level to GDS, then `signoff` at each level with `--record`, the simulations and the project's own checks; it ends with `SIGNOFF ALL PASS` only when all pass |
| `make checks` | the project's own checks: flat timing across both levels, the slice's port budgets in its four places, clock insertion, skew and memory clock lead, SLVT share, the sum of both levels' static drop, and slice utilization |
| `make cell-classes`, `make bus-plan`, `make model-compare` | cells by class at every stage, the bus plan tables, and the slice timing model against flat timing |
| `make scan-shift` | the scan shift simulation through every chain of both levels |
| `make -C tests/latency` | the fill, index and feedthrough latencies over 24 seeds, the fill-wait run, and the four-state reset simulation in Icarus |
| `make pictures` | the layout pictures in `doc/images` |

On this machine the slice took 11 minutes from floorplan to placement, 2 for the tree, 3 for global routing and 36 for detailed routing on 10 threads; its ECO routing took about an hour on 6 threads beside the top's. The top took about 15 minutes to placement, 6 for the tree, 3 for global routing and 44 for detailed routing on 12 threads. The slice's sign-off run took 15 minutes on 6 jobs; the top's run took 35 minutes on 8, most of it in its drc check.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module and, for `make model`, rumur. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed.

## Release status

Neither level is signed off, and no release has been made. The slice's sign-off says OPEN: setup misses by 5.3 ps at 7 input-port endpoints, hold by 1.0 ps at one endpoint, VSS drops 0.544% against 0.5% at an SRAM clock buffer, and the eight `scan_out` ports are driven without a port buffer. The top's sign-off says FAIL: its trunk buffers are on no supply net (grid, and the static drop cannot be counted), it has no repair on its routed database in this pass, and its port registers and 13 clock pins miss their skew and slew limits. Flat timing misses setup by 430.6 ps, mostly on the fill bus from its centre station to slice 3, and the slice's port budgets miss in 45 places.

The flow was changed after these runs and the levels have not been rebuilt with it: the trunk buffers get their supplies before they are marked, each `scan_out` port gets a kept buffer, and the top's ECO routes again through the flow's own route stage. A plain `make` rebuilds both levels with these changes, since the stages' keys follow their inputs. `signoff/pending` lists every miss with its figure and cause.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the design plan: specification, floorplan, clocking, static drop and budgets |
| `doc/interface.rst` | ports, memory formats, registers, latencies and ordering rules |
| `doc/integration.rst` | what chip integration needs to place and time the block |
| `doc/slice.rst` | the slice's internal units and links |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/model_check.rst` | the Murphi models and their results |
| `runs/` | the run table and a record of each run that decided something |
| `signoff/` | the sign-off configuration of each level, the specification's limits, and the open items |
