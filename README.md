# Hulun-PLR

Hulun-PLR is the tile primitive-list reader and post-transform vertex cache of a mobile GPU. It reads each screen tile's primitive list, fetches the three vertex indices of every primitive through a shared four-bank index cache, looks them up in a post-transform vertex cache and sends each of the GPU's four raster pipes one triangle a clock. It is built in ASAP7 at 1.0667 GHz as four identical hardened slices (`plr_slice`) in a row and a top level (`plr_top`) whose logic and SRAMs form a spine along the south edge, with 64 SRAM macros in all.

![The routed top level: four slices in a row above the spine, with the index cache SRAMs at the spine's centre](doc/images/plr_top.routed.png)

The picture shows the routed top level (`make pictures`): the four slices in grey, the top's own cells in blue and its twelve SRAMs at the spine's centre. `doc/images/plr_slice.routed.png` and `doc/images/plr_block.routed.png` draw the routed slice and the assembled block from their GDS, on M2 to M6.

**The design is not signed off.** Both levels have been taken to GDS once, and the sign-off command has run every check on each. The RTL is frozen at commit 1774f65. The misses of this first pass, with their figures, stand in `signoff/pending`: timing at both levels (no repair has run on the routed databases yet, and the top's clock tree is not balanced), the slice's port register skew, the slice's unbuffered scan enable, and the static IR drop. Two rows, `equiv` and `rtl` at the top, mark a limit of the sign-off command rather than of the design: its `[[inserted]]` table can name only ports, so the slice scan inputs that the top's own scan stitch rewires are compared as macro inputs. The scan shift simulation (`make scan-shift`) stands in for them.

## Targets and results

Each figure names the run that made it. Routed figures are the sign-off command's, on its own extraction; figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slice | 1.0667 GHz (937.5 ps), setup at SS, hold at SS and FF | setup -57.9 ps (264 endpoints), hold -39.0 ps at FF | slice sign-off, RTL 1774f65, flow of bbcc2c1 before its scan enable repair |
| main clock, top | as above | setup -452.8 ps (1,696 endpoints), hold -786.3 ps at SS | top sign-off, d744ce3 flow |
| flat timing across both levels | met in both modes at SS and FF | setup -589.9 ps at func SS, hold -933.5 ps at SS and -560.5 ps at FF | `make flat-timing`, d744ce3 flow, top parasitics from the flow's extraction |
| slice port budgets in four places | met | 49 budget items missed, for example `ireq_ready` at 1,105.6 ps against 640 ps | `make port-budgets`, d744ce3 flow, top parasitics from the flow's extraction |
| peak throughput | 4 triangles a cycle | 4.0, over 2,000 cycles of the `+test=workload` run | bench, both sign-off runs |
| fill latency | at most 5 cycles, equal for every slice | 2 cycles at every slice | latency bench, 24 seeds, this commit's RTL |
| index round trip on a hit | at most 7 cycles | 4 to 7 cycles | latency bench, 24 seeds |
| feedthrough latency | at most 7 cycles | 4 cycles | latency bench, 24 seeds |
| slice outline | 3:2 at 52% utilization | die 194.4 x 129.6 um, 51.8%; the frozen netlist gives 193.806 x 129.60 um (25,117 um2) at 52% | `make utilization`, slice sign-off |
| slice cells | estimate 26,000, ceiling 52,000 | 32,133 at synthesis | slice sign-off |
| top's own cells | estimate 14,000, ceiling 28,000 | 22,624 at synthesis | top sign-off |
| placed cells, whole block | about 118,000 | 197,440 after routing (39,186 a slice, 40,696 at the top), fillers, taps and decaps left out | `make slvt-share` |
| SLVT share | at most 35% of cells | slice 4.4%, top 12.0%, block 6.0% of routed cells | `make slvt-share` |
| static IR drop | at most 3% per rail (0.5% slice, 2.5% top) | slice 1.13% VDD, 0.99% VSS; top 6.49% VDD, 6.88% VSS | both sign-off runs (estimate: typical-only SRAM power) |
| routing | DRC and LVS clean, no overflow | 0 DRC at both levels, no global-route overflow, LVS and DRC checks pass at both levels | both sign-off runs |
| scan | full scan, 8 chains a slice, 8 at the top | every chain shifts: slice 907 or 908 flops, top 4,383 to 4,388 through slices 0 to 3 | `make scan-shift`, final netlists |
| power | reported | slice 89.6 mW, top 424.6 mW for the block (workload run, typical corner) | both sign-off runs (estimate) |
| coverage | 90% of lines and branches | slice 100% and 99.7%, top 100% and 99.7% | both sign-off runs |
| layers | slice M1-M6, top M1-M7, M8-M9 power | held by the flow and the sign-off routing check | both sign-off runs |

The block has far more cells after routing than the specification's estimate of about 118,000: the top's own logic grows from 22,624 cells at synthesis to 40,696, mostly buffers on its long spine wires and at its ports, and each slice from 32,133 to 39,186. The run records in `runs/` give the causes behind these figures, and `runs/README.rst` holds the table of runs.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks on both levels (lock, design, bench, mutants and coverage), the self-tests of the project's own checks, the slice's flow through global placement, the floorplan check and the early constraint checks of both levels.

| command | what it does |
|---|---|
| `make ci` | the landing checks, about 21 minutes |
| `make model` | the Murphi models of the vertex cache (needs the Debian package `rumur`) |
| `make place-slice`, `make place-top` | synthesis, scan, floorplan, power grid and global placement of each level |
| `make final-slice`, `make final-top` | clock tree, routing, fill and GDS; the top's GDS is the assembled block |
| `make handoff` (also `make`) | the hand-off views of both levels in `build/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` at each level with `--record`, and the project's own checks; it ends with `SIGNOFF ALL PASS` only when all pass |
| `make checks` | the project's own checks: flat timing across both levels, the slice's port budgets in its four places, clock skew and insertion delay, SLVT share, the sum of both levels' static drop, and slice utilization |
| `make scan-shift` | the scan shift simulation through every chain of both levels |
| `make -C tests/latency` | the fill, index and feedthrough latencies over 24 seeds, and the four-state reset simulation in Icarus |
| `make pictures` | the layout pictures in `doc/images` |

A full build of both levels to GDS took about three hours on 8 to 10 threads in this session, most of it in detailed routing (76 minutes for the slice, 44 for the top), and the two sign-off runs another hour. `make signoff` has not yet been run end to end from a clean checkout.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module and, for `make model`, rumur. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the design plan: specification, floorplan, clocking and budgets |
| `doc/interface.rst` | ports, memory formats, registers, latencies and ordering rules |
| `doc/slice.rst` | the slice's internal units and links |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/model_check.rst` | the Murphi models and their results |
| `runs/` | the run table and a record of each run that decided something |
| `signoff/` | the sign-off configuration of each level, the specification's limits, and the open items |
