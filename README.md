# Hulun-PLR

Hulun-PLR is the tile primitive-list reader and post-transform vertex cache of a mobile GPU. It reads each screen tile's primitive list, fetches the three vertex indices of every primitive through a shared four-bank index cache, looks them up in a post-transform vertex cache and sends each of the GPU's four raster pipes one triangle a clock. It is built in ASAP7 at 1.0667 GHz as four identical hardened slices (`plr_slice`) in a row and a top level (`plr_top`) whose logic and SRAMs form a spine along the south edge, with 64 SRAM macros in all.

![The routed top level: four slices in a row above the spine, with the index cache SRAMs at the spine's centre](doc/images/plr_top.routed.png)

The picture shows the routed top level (`make pictures`): the four slices in grey, the top's own cells in blue and its twelve SRAMs at the spine's centre. `doc/images/plr_slice.routed.png` and `doc/images/plr_block.routed.png` draw the routed slice and the assembled block from their GDS.

**The slice signs off; the top, and so the block, does not.** The top's RTL changed at commit ee94345 (design review S10 and S11): an index bank now keeps a line it has filled until a request hits it, which ends a livelock of two slices on two lines of one set, and the register block takes `rst_axi_n` through a distribution register, so that a START near that reset is either lost or runs with the bases as programmed. In the ninth closure pass `make signoff` ran from an empty `build/` at commit 32f82f3 and built both levels side by side, the top on the slice's released views in `macros/plr_slice` (run record Ninth closure pass). The slice says SIGNOFF PASS with 28 checks passed (setup +7.4 ps at SS, hold +4.4 ps at FF), the figures of the seventh and eighth passes; `make check-slice-views` found the released views equal to the slice built there, and the latency, fill-wait, four-state and scan shift runs passed. The top on the mended RTL reached GDS after about 6 hours on 11 threads. Its sign-off run reads slack and electrical OPEN: setup -297.9 ps at SS on 150 endpoints and -56.9 ps at TT on 2, all on the index request loop, which the run record Third closure pass shows cannot close in one cycle with this RTL, and one slew pin at 322.1 ps against 320 ps; hold passes in both modes at every corner (+3.9 ps at FF), as do 24 other checks. That run's drc and levels checks, its verdict and the project's own checks had not ended when this was written, so the flat timing, port budget, clock, insertion and drop figures below are still the fifth closure pass's, on the RTL before commit ee94345. The ECO rounds are stages of the flow; no metal ECO script or patch of an earlier layout exists. Every miss stands in `signoff/pending`.

## Targets and results

Each figure names the run that made it. "Seventh pass slice sign-off" is the `signoff run signoff/plr_slice.toml --record` run of `make signoff` from an empty `build/` at commit 6364dd6, which its second build from an empty `build/` at commit 60fbb68 repeated figure for figure (run record Seventh closure pass). "Sixth pass slice sign-off" is the `signoff run signoff/plr_slice.toml --record` run on the slice of the clean build of commit b6b2315 finished again by the ECO of flow commit 61d1c65 (run record Sixth closure pass). "Clean slice sign-off" is the `signoff run signoff/plr_slice.toml --record` run of `make signoff` from a clean checkout of commit b6b2315 (run record Fourth closure pass); that slice is byte for byte the slice of the third closure pass. "Top sign-off" is the recorded run on the top of that build after the ECO rounds of commit 554ed71 (run record Fifth closure pass), and "own checks" are `make checks`, `make scan-shift-top` and `make bus-plan` on the same databases, with the sign-off command's extraction at both levels. "Slice sign-off" is the third closure pass's run on flow commit 9561dcb and RTL 1774f65 (run record Third closure pass). "Ninth pass top sign-off" is the `signoff run signoff/plr_top.toml --record` run of `make signoff` from an empty `build/` at commit 32f82f3, on the RTL of commit ee94345, read before it had ended (run record Ninth closure pass). Every other top-level figure is of the top's RTL before commit ee94345. Figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slice | 1.0667 GHz (937.5 ps), setup at SS, hold at SS and FF | met: setup +7.4 ps, hold +4.4 ps at FF (SIGNOFF PASS); +7.6 and +4.4 ps in the sixth pass; -9.8 ps on the `ireq_ready` input before the sixth pass's setup sizing | seventh pass slice sign-off; sixth pass slice sign-off; before: clean slice sign-off |
| main clock, top | as above | setup -297.9 ps at SS (150 endpoints, TNS -20.57 ns, the index request loop, including `g_bank[3]`'s tag SRAM inputs at -218.0 ps) and -56.9 ps at TT (2 endpoints, the loop); hold met in both modes at every corner, worst +3.9 ps at FF. Fifth pass, on the RTL before commit ee94345: setup -336.4 ps, 16 input paths up to -63.4 ps, hold -23.9 ps at FF | ninth pass top sign-off (run record Ninth closure pass); fifth pass: top sign-off |
| flat timing across both levels | met in both modes at SS and FF | setup -360.7 ps at func SS (the index request loop); hold -17.2 ps at SS, -26.5 ps at FF and -26.7 ps in shift mode; hold inside slice 2 -0.9 ps at FF; stage misses: fill centre station to slice 3 -49.0 ps and to slice 0 -34.5 ps, feedthrough west port to slice 0 -5.7 ps (hold -9.8 ps at FF) and slice 3 to east port -65.5 ps (clean build: -359.9 ps, hold -24.4 ps at FF and -30.6 ps in shift) | `make flat-timing`, own checks |
| slice port budgets in four places | met | 41 budget items missed (39 on the clean build's top), for example `ireq_id[3]` at 1,064.1 ps against 750 ps at slice 0 and `irsp_retry` hold at -55.6 ps at slice 1 | `make port-budgets`, own checks |
| clocks | port register skew at most 46.9 ps, clock slew at most 60 ps at TT | both pass at both levels: top port register skew 30.8 ps at SS, clock pin slew 53.2 ps at TT (233.1 ps on 27 pins on the clean build) | clean slice sign-off, top sign-off |
| insertion delay | top registers balanced to the slices' registers | mean at SS of the top's registers 915.6 ps, slices 896.6 to 969.8 ps; the top's registers spread over 238.3 ps | `make clock-report`, own checks |
| memory clock lead | each memory ahead of its registers | slice memories -16.6 to 66.2 ps at SS and -43.6 to 41.0 ps at FF, the record SRAMs being the late ones; in flat timing -16.6 to 66.2 ps at SS and -43.9 to 41.0 ps at FF | `make clock-report`, own checks |
| peak throughput | 4 triangles a cycle | 4.0 | bench, slice sign-off |
| fill latency | at most 5 cycles, equal for every slice | 2 cycles at every slice | latency bench, 24 seeds |
| index round trip on a hit | at most 7 cycles | 4 to 7 cycles; a line fill waits at most 303 cycles, 51 in the directed run | latency bench and fill-wait run |
| feedthrough latency | at most 7 cycles | 4 cycles | latency bench, 24 seeds |
| slice outline | 3:2 at 52% utilization, die at most 25,118 um2 | die 193.68 x 129.60 um, 25,101 um2; 52.25% used | slice sign-off, `make utilization` |
| cells | about 118,000 placed in the block | 194,436 (39,128 a slice, 37,924 at the top), fillers, taps and decaps left out; 32,133 a slice and 22,725 at the top at synthesis | `make slvt-share`, own checks; sign-off runs |
| SLVT share | at most 35% | slice 4.66%, top 17.86%, block 7.24% | `make slvt-share`, own checks |
| static IR drop | at most 3% per rail (0.5% slice, 2.5% top) | slice 0.37% VDD, 0.36% VSS; top 2.09% VDD, 2.38% VSS; sums 2.45% and 2.73% | clean slice sign-off, top sign-off, `make ir-sum` |
| routing | DRC and LVS clean, no overflow | routing, drc and lvs pass at both levels (the top's drc on the assembled block's GDS) | clean slice sign-off, top sign-off |
| equivalence | netlists equal to the RTL | equiv and rtl pass at both levels | clean slice sign-off, top sign-off |
| scan | full scan, 8 chains a slice, 8 at the top | every chain shifts: slice 907 or 908 flops, top 4,389 to 4,394 through slices 0 to 3 and then the top's own flops | `make scan-shift` (the slice's in the clean build, the top's in the own checks) |
| power | reported | 426.5 mW for the block: 89.5 mW a slice and about 68 mW at the top (workload, typical corner) | clean slice sign-off, top sign-off (estimate) |
| coverage | 90% of lines and branches | 100% of lines and 99.7% of branches | slice sign-off |
| layers | slice M1-M6, top M1-M7, M8-M9 power | held by the flow and the sign-off routing check | both sign-off runs |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks on both levels (lock, design, bench, mutants and coverage), the self-tests of the project's own checks and of the scan shift simulation, the reset fan-out check of the top's RTL (`make reset-fanout`) and of its synthesized netlist, the slice's unit testbenches on three seeds, the latency bench on three seeds with the fill-wait run, the slice's flow through global placement, the floorplan check and the early constraint checks of both levels. A clean clone of commit f12d552 passed it in 28 minutes on 6 jobs (`CI_JOBS=6`), with 13 steps passed and an empty HOME, while the slice's routing shared the machine (commit 60fbb68 in 55 minutes on 4 jobs; commit 6364dd6 in 52 minutes; commit 952f1c5 in 35 minutes on 6 jobs; 24 minutes for commit 9e39c03 in the fifth pass).

| command | what it does |
|---|---|
| `make ci` | the landing checks |
| `make model` | the Murphi models of the vertex cache (needs the Debian package `rumur`) |
| `make place-slice`, `make place-top` | synthesis, scan, floorplan, power grid and global placement of each level |
| `make final-slice`, `make final-top` | clock tree, routing, the ECO stage (three rounds at the top: `eco-top`, `eco2-top`, `eco3-top`), fill and GDS; the top's GDS is the assembled block |
| `make gds-slice`, `make gds-top` | the GDS with the wire ends that the DEF reader drops put back (`scripts/gds_stubs.py`) |
| `make handoff` (also `make`) | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | every level to GDS with `signoff` at each level (`--record`), the simulations and the project's own checks. The top is built on the slice's released views while the slice is built (`SLICE_CORES` and `TOP_CORES` threads, 4 and 11 unless given); the released views are then compared with the slice's, and the slice's sign-off and the latency and four-state simulations run while the top's build goes on. It ends with `SIGNOFF ALL PASS` only when all pass |
| `make slice-views` | writes the views of the slice just built (LEF, Liberty at SS, TT and FF) into `macros/plr_slice`, where they are committed as generated files and the top's stages read them |
| `make check-slice-views` | fails unless the committed views in `macros/plr_slice` are byte for byte those of the slice built from the committed RTL and flow |
| `make reset-fanout` | fails when a reset synchronizer's output reaches any flop input of the top's RTL other than its distribution register |
| `make reset-fanout-netlist` | the same rule on a gate netlist of the top, through buffers and gates (the final netlist unless `RESET_FANOUT_NETLIST` names another) |
| `make checks` | the project's own checks: flat timing across both levels, the slice's port budgets in its four places, clock insertion, skew and memory clock lead, SLVT share, the sum of both levels' static drop, slice utilization, and the reset fan-out of the top's final netlist |
| `make cell-classes`, `make bus-plan`, `make model-compare` | cells by class at every stage, the bus plan tables, and the slice timing model against flat timing |
| `make scan-shift` | the scan shift simulation through every chain of both levels |
| `make -C tests/latency` | the fill, index and feedthrough latencies over 24 seeds, the fill-wait run, and the four-state reset simulation in Icarus |
| `make pictures` | the layout pictures in `doc/images` |

On this machine, in the fourth closure pass, `make NUM_CORES=12 SIGNOFF_JOBS=8 signoff` from a clean checkout took 1 hour 30 minutes for the slice from an empty `build/` to its views, of which 40 minutes were routing and 32 the ECO. The top then took 3 hours 22 minutes to its views: 16 minutes to placement, 10 for the tree and its balance, 51 for routing, and the ECO's routing twice, 74 and 35 minutes, since the first stopped on a pin without access point. So 4 hours 51 minutes passed from the empty folder to the hand-off views, while other runs shared the machine. The fifth closure pass added the top's second and third ECO rounds: on that build they took 1 hour 14 minutes (69 of them routing, with two attempts lost to a pin without access point) and 34 to 44 minutes, so the top now takes about 5 hours to its views. The slice's sign-off run then took about 12 minutes on 8 jobs (run record Fourth closure pass). In the third closure pass the slice's sign-off run took about 20 minutes on 5 jobs and the top's about 45 on 7, most of it in its drc and mutant checks. A full `make signoff` therefore takes about seven and a half hours on this machine. In the seventh closure pass the slice alone took 4 hours 16 minutes from an empty `build/` to its views, on 8 threads beside simulations and a CI run: 2 hours 4 minutes of routing, and an ECO route that stopped once on a pin without access point before it routed clean in 62 minutes. Its second build took 3 hours 48 minutes on 8 threads, 1 hour 47 minutes of it detailed routing and 1 hour 20 minutes the ECO route, which stopped once on the same pin (run record Seventh closure pass). In the eighth closure pass the same slice took 2 hours 17 minutes on 8 threads, with 59 minutes of detailed routing and 46 minutes of ECO routing, again with one stop on that pin; since the top no longer waits for it, the top's own stages now set the length of `make signoff` (run record Eighth closure pass).

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module and, for `make model`, rumur. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed.

## Release 1.2

Release 1.2 is the commit that brings in this section. It rests on the databases of the fifth closure pass (run record Fifth closure pass): the slice of `make signoff` from a clean checkout of commit b6b2315 (run record Fourth closure pass), unchanged, and the top of that build after the ECO rounds of commit 554ed71, which were run in that build's folder by the Makefile's own stage commands, not by one `make signoff` from a clean checkout. `signoff run signoff/NAME.toml --release` ran at both levels on these databases: the slice says SIGNOFF FAIL with slack failed (28 passed), and the top says SIGNOFF FAIL with slack, electrical and levels failed (27 passed, the record check among them). The release runs read commit 9e39c03, from which the release commit differs only in this README. **Neither level is signed off**; the release goes out from the best routed databases, with these misses:

- Slice setup: -9.8 ps at 4 endpoints (`ireq_ready` into the index request logic, an input path under its 640 ps budget), as in Release 1.1.
- Top setup: -336.4 ps at 152 endpoints on the index request loop, which no placement closes with this RTL (run record Third closure pass, The index request loop), and 16 input paths at SS by up to 63.4 ps (`ft_out_ready`, the raster readies, `fab_req_ready`, `fab_rsp_valid`), which run from a port to a slice pin or register on the far side of the spine.
- Top hold: -23.9 ps at FF on 40 endpoints into the dispatch slots, whose clock comes through a copy of a region buffer that the tree builder placed 315 um from its driver; -17.2 ps at SS and -12.7 ps at TT on one scan input.
- Top slew: 6 pins over 320 ps at SS, worst that same buffer's input at 674.1 ps.
- Own checks: flat timing (setup -360.7 ps, hold -26.5 ps at FF), 41 port budget items, the clock report (the record SRAMs up to 43.9 ps late at FF; the top's registers spread over 238.3 ps) and slice utilization at 52.25% against 52%.
- Surviving mutants: as listed under Release 1.1.
- RTL faults found after the release (design review S10 and S11), which are in the RTL of Releases 1.0 to 1.2 and mended at commit ee94345: two slices that keep retrying two index lines of one bank and set can evict each other's line for ever, so that the draw never ends, and a `rst_axi_n` that asserts just before a START edge can start a draw with cleared or mixed bases in the layout.

`make handoff`'s view set for this release was written in the same build's folder by the Makefile's copy commands (for each level its GDS, where the top's is the assembled block, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of both modes and its sign-off report, with `runs/signoff.csv` and the bus plan tables). `signoff/pending` lists every miss with its figure and cause.

## Release 1.1

Release 1.1 is the commit that brings in this section. It rests on the databases of the third closure pass (run record Third closure pass): both levels of flow commit 9561dcb on RTL commit 1774f65, built by the make stages named there and not by one `make signoff` from a clean checkout. `signoff run signoff/NAME.toml --release` ran at both levels on these databases: the slice says SIGNOFF FAIL with slack failed (28 passed), and the top says SIGNOFF FAIL with slack, clocks, electrical and levels failed (26 passed, the record check among them). **Neither level is signed off**; the release goes out from the best routed databases, with these misses:

- Slice setup: -9.8 ps at 4 endpoints (`ireq_ready` into the index request logic, an input path under its 640 ps budget). The ECO's threshold swaps left no LVT cell on the path.
- Top setup: -251.5 ps at 261 endpoints, and -277.0 ps in flat timing, on the index request loop: a slice's request crosses the spine to the crossbar and its grant comes back to every slice in one cycle, over 612 um of wire. With the frozen RTL no placement closes it, and a register that breaks it either lengthens the index round trip past 7 cycles under collisions or halves a slice's request rate (run record Third closure pass, The index request loop). At TT, -69.8 ps on `fab_req_ready` into a fabric station's clock gate, whose clock comes well before the mean arrival that the port budget counts from.
- Top hold: -6.6 ps at TT, -14.0 ps at FF (21 endpoints, the index return crossbar's slice 0 registers, whose leaf clock buffers came in the ECO and were unrouted while it repaired hold) and -28.3 ps in shift mode (`axi_awvalid` into `u_axi_regs`).
- Top slew: 28 pins over 320 ps at SS, up to 532.9 ps at a clock buffer 315 um from its driver.
- Top clocks: 17 clock pins at 93.4 ps against 60 ps at TT, and port register skew 59.0 ps against 46.9 ps at SS.
- Own checks: flat timing (above), 38 port budget items, the clock report (the record SRAMs up to 43.6 ps late at FF; the slices 56 ps apart on the trunk), and slice utilization at 52.25% against 52%.
- Surviving mutants: the sign-off command's mutant check passes its bars, and six mutants of its draw survive its bench (four at the slice, two at the top). Directed unit tests now catch three of them: the slice's idle status while a list read is outstanding, the round robin of the vertex miss requests, and the tri queue's corner probes (`sh tests/unit/run.sh`, a step of `make ci`). The other three change nothing that a port can see: a hold path that never fires, the read enable of a register file row that nothing reads, and a list buffer's write clock on rows that are never read on that edge. The sign-off command's bench does not run the unit tests, so its draw still counts all six as survivors.

`make handoff` writes the hand-off views of this release into `build/handoff` (for each level its GDS, where the top's is the assembled block, its LEF, its Liberty at SS, TT and FF, its netlist, SPEF, the SDC of both modes and its sign-off report, and the sign-off record `runs/signoff.csv` and the bus plan tables). It ran on this release's databases in the working build, not from a clean checkout. `signoff/pending` lists every miss with its figure and cause.

Release 1.0, the commit that first brought in this section, rested on the databases of the second closure pass; its misses are in the run record Second closure pass.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the design plan: specification, floorplan, clocking, static drop and budgets |
| `doc/interface.rst` | ports, memory formats, registers, latencies and ordering rules |
| `doc/integration.rst` | what chip integration needs to place and time the block |
| `doc/bus_plan_tables.rst` | the bus plan's stations, wires, repeaters and slack, generated by `make bus-plan` |
| `doc/slice.rst` | the slice's internal units and links |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/model_check.rst` | the Murphi models and their results |
| `runs/` | the run table and a record of each run that decided something, with the generated cell class and slice model comparison tables |
| `signoff/` | the sign-off configuration of each level, the specification's limits, and the open items |
