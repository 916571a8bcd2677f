# Hulun-PLR

Hulun-PLR is the tile primitive-list reader and post-transform vertex cache of a mobile GPU. It reads each screen tile's primitive list, fetches the three vertex indices of every primitive through a shared four-bank index cache, looks them up in a post-transform vertex cache and sends each of the GPU's four raster pipes one triangle a clock. It is built in ASAP7 at 1.0667 GHz as four identical hardened slices (`plr_slice`) in a row and a top level (`plr_top`) whose logic and SRAMs form a spine along the south edge, with 64 SRAM macros in all.

![The placed top level: four slices in a row above the spine, with the index cache SRAMs at the spine's centre](doc/images/plr_top.placed.png)

The picture shows the placed top level (`make pictures`): the four slice abstracts in grey, the top's own cells in blue and its twelve SRAMs at the spine's centre. `doc/images/plr_slice.placed.png` shows the placed slice.

The design is not signed off. Both levels are synthesized at full size, scanned and placed on their floorplans; clock trees, routing, GDS and the sign-off runs of layout and timing have not been done yet. Nothing is in `signoff/pending` yet, because the checks that would fail (layout, timing with parasitics, DRC, LVS, IR drop) have not run; the table below says what has.

## Targets and results

Figures are from the commit named in each row, on this machine. Timing is setup at the slow corner (SS) after global placement with ideal clocks, as the flow reports it. Nothing has been routed yet, so no figure below is a sign-off figure.

| target | specification | measured | run |
|---|---|---|---|
| main clock | 1.0667 GHz (937.5 ps) | slice WNS -44.8 ps, TNS -1,030 ps after placement | slice placement, 932b3c7 |
| peak throughput | 4 triangles a cycle | 4.0, over 2,000 cycles of the `+test=workload` run | bench, 932b3c7 |
| fill latency | at most 5 cycles, equal for every slice | 2 cycles at every slice | latency bench, 24 seeds, 241c3fd |
| index round trip on a hit | at most 7 cycles | 4 to 7 cycles | latency bench, 24 seeds, 241c3fd |
| feedthrough latency | at most 7 cycles | 4 cycles | latency bench, 24 seeds, 241c3fd |
| slice outline | 3:2 at 52% utilization | 193.5 x 129.1 um, 48.9% placed, sized for 52% after the tree and repair | slice placement, 932b3c7 |
| slice cells | estimate 26,000, ceiling 52,000 | 31,508 at synthesis | slice placement, 932b3c7 |
| top's own cells | estimate 14,000, ceiling 28,000 | 22,624 at synthesis, with scan-ready flops | top synthesis, d65b4ee |
| SLVT share | at most 35% of cells | slice 11.1%, top 22.5% at synthesis | as above |
| scan | full scan, 8 chains a slice, 8 at the top | slice chains of 907 or 908 flops; top chains thread the top's flops and slices 0 to 3 | floorplan check, 932b3c7 |
| layers | slice M1-M6, top M1-M7, M8-M9 power | set in the flow and held by the floorplan check | floorplan check |
| top timing | 1.0667 GHz | worst slack +31.9 ps, TNS 0 after placement, against placed slice abstracts | top placement, d3d4201 |
| static IR drop | at most 3% per rail | not run | |
| hold, routing, DRC, LVS, flat timing | signed off | not run | |

The run records in `runs/` give the causes behind these figures, and the bench, latency bench and floorplan check are described in `doc/design_review.rst`.

Open items: the top's placer estimated routing congestion of about 1.39 in its worst 0.5% of tiles, which global routing has yet to measure; the slice's timing views come from the unrouted, untreed slice; and a line fill of the index cache can wait for as long as other slices keep reading other sets of its bank.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command's function checks on both levels, the slice's flow through global placement, the floorplan check and the early constraint checks of both levels.

| command | what it does |
|---|---|
| `make ci` | the landing checks, about 20 minutes |
| `make model` | the Murphi models of the vertex cache (needs the Debian package `rumur`) |
| `make place-slice`, `make place-top` | synthesis, scan, floorplan, power grid and global placement of each level |
| `make signoff` | every level from a clean checkout to GDS, then `signoff` and the project's own checks |

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and, for `make model`, rumur. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | the design plan: specification, floorplan, clocking and budgets |
| `doc/interface.rst` | ports, memory formats, registers, latencies and ordering rules |
| `doc/slice.rst` | the slice's internal units and links |
| `doc/design_review.rst` | the review findings and what covers each |
| `doc/model_check.rst` | the Murphi models and their results |
| `runs/` | the run table and a record of each run that decided something |
