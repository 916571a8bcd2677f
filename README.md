# Hulun-PLR

Hulun-PLR is the tile primitive-list reader and post-transform vertex cache of a mobile GPU. It reads each screen tile's primitive list, fetches the three vertex indices of every primitive through a shared four-bank index cache, looks them up in a post-transform vertex cache and sends each of the GPU's four raster pipes one triangle a clock. It is built in ASAP7 at 1.0667 GHz as four identical hardened slices (`plr_slice`) in a row and a top level (`plr_top`) whose logic and SRAMs form a spine along the south edge, with 64 SRAM macros in all.

![The routed top level: four slices in a row above the spine, with the index cache SRAMs at the spine's centre](doc/images/plr_top.routed.png)

The picture shows the routed top level (`make pictures`): the four slices in grey, the top's own cells in blue and its twelve SRAMs at the spine's centre. `doc/images/plr_slice.routed.png` and `doc/images/plr_block.routed.png` draw the routed slice and the assembled block from their GDS.

**The design is not signed off.** The RTL is frozen at commit 1774f65. Both levels were rebuilt in the second closure pass (own SRAM clock buffers near their taps, an ECO on the routed database in three sessions with a threshold trim after its new routing, a clock balance below the top's trunk, the fill centre station at the spine's centre) and signed off with `--record`. The slice says SIGNOFF OPEN with only slack open; the top says SIGNOFF OPEN with slack, clocks, electrical and levels open. Every remaining miss, with its figure and cause, stands in `signoff/pending` and in the section Release 1.0 below. `make signoff` has not yet run end to end from a clean checkout.

## Targets and results

Each figure names the run that made it. "Slice sign-off" is `signoff run signoff/plr_slice.toml --record` on the slice of flow commits c3ca718 to f32159c (SIGNOFF OPEN, 27 checks passed), and "top sign-off" is `signoff run signoff/plr_top.toml --record` on the top of flow commits 36eb540 to f32159c built on that slice (run record Second closure pass). The own checks (`make checks`, `make cell-classes`) ran on the same databases, with the sign-off command's extraction for the slice and the flow's for the top. Figures that rest on the typical-only SRAM views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| main clock, slice | 1.0667 GHz (937.5 ps), setup at SS, hold at SS and FF | setup -15.0 ps (2 endpoints, `ireq_ready` input), hold -4.6 ps at FF (3 record SRAM inputs) | slice sign-off |
| main clock, top | as above | setup -466.9 ps (310 endpoints, the index request loop through the top), hold -0.6 ps at SS, -24.8 ps at FF, -50.9 ps in shift mode | top sign-off |
| flat timing across both levels | met in both modes at SS and FF | setup -510.9 ps at func SS (index request loop); fill centre station to slice 3 -38.6 ps (-430.6 ps before); hold -40.9 ps at SS and -40.3 ps at FF (`ft_in` into slice 0) | `make flat-timing` |
| slice port budgets in four places | met | 42 budget items missed (45 before), for example `ireq_valid` at 1,237.8 ps against 750 ps at slice 3 | `make port-budgets` |
| clocks | port register skew at most 46.9 ps, clock slew at most 60 ps at TT | slice passes; top port skew passes (83.0 ps before), 37 clock pins at 181.0 ps of slew at TT | both sign-off runs |
| insertion delay | top registers balanced to the slices' registers | mean at SS: top 913.0 ps, slices 927.4 to 966.6 ps; the top's registers spread over 151.9 ps (312.0 ps before) | `make clock-report` |
| memory clock lead | each memory ahead of its registers | slice tag files and list buffer 49 to 67 ps at SS, 28 to 42 ps at FF; record SRAMs -12.5 to 26.4 ps at SS and -40.6 to -1.4 ps at FF | `make clock-report` |
| peak throughput | 4 triangles a cycle | 4.0 | bench, slice sign-off |
| fill latency | at most 5 cycles, equal for every slice | 2 cycles at every slice | latency bench, 24 seeds |
| index round trip on a hit | at most 7 cycles | 4 to 7 cycles; a line fill waits at most 303 cycles, 51 in the directed run | latency bench and fill-wait run |
| feedthrough latency | at most 7 cycles | 4 cycles | latency bench, 24 seeds |
| slice outline | 3:2 at 52% utilization, die at most 25,118 um2 | die 193.68 x 129.60 um, 25,101 um2; 52.25% used | slice sign-off, `make utilization` |
| cells | about 118,000 placed in the block | 193,561 (39,128 a slice, 37,049 at the top), fillers, taps and decaps left out; 32,133 a slice and 22,624 at the top at synthesis | `make slvt-share`, `make cell-classes` |
| SLVT share | at most 35% | slice 4.73%, top 18.57%, block 7.38% | `make slvt-share` |
| static IR drop | at most 3% per rail (0.5% slice, 2.5% top) | slice 0.37% VDD, 0.36% VSS; top 2.09% VDD, 2.38% VSS; sums 2.46% and 2.74% | both sign-off runs, `make ir-sum` |
| routing | DRC and LVS clean, no overflow | routing, drc and lvs pass at both levels (the top's drc on the assembled block's GDS); global routing without overflow (top 13.1% after the ECO's new routing) | both sign-off runs |
| equivalence | netlists equal to the RTL | equiv and rtl pass at both levels | both sign-off runs |
| scan | full scan, 8 chains a slice, 8 at the top | every chain shifts: slice 907 or 908 flops, top 4,383 to 4,388 through slices 0 to 3 and then the top's own flops | `make scan-shift` |
| power | reported | 426.3 mW for the block: 89.5 mW a slice and 68.3 mW at the top (workload, typical corner) | both sign-off runs (estimate) |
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

On this machine, in the second closure pass, the slice took 11 minutes from floorplan to placement, 2 for the tree, 3 for global routing and 35 for detailed routing on 10 threads, then about 8 for the ECO's three sessions and 41 for its new routing, and about 10 for the trim, finish and views on 4. The top took about 14 minutes to placement, 6 for the tree and its balance, 5 for global routing and 45 for detailed routing on 11 threads, about 20 for the ECO's sessions, 51 for its new routing (15 extra global-routing iterations) and about 12 for the trim and finish. The slice's sign-off run took 20 minutes on 4 jobs and the top's about 40 on 7, most of it in its drc check. A full `make signoff` from a clean checkout therefore takes about five hours on this machine; it has not been timed end to end.

Tools that the project needs, all installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module and, for `make model`, rumur. The ASAP7 platform of OpenROAD-flow-scripts is read where it is installed.

## Release 1.0

Release 1.0 is the commit that brings in this section. No file that builds a database changed after commit f32159c; later commits add documents, the scan shift simulation's model of the SLVT clock gate and the sign-off record to the hand-off views. The release rests on the databases of the second closure pass (run record Second closure pass): the slice of flow commits c3ca718 to f32159c and the top of flow commits 36eb540 to f32159c, both on RTL commit 1774f65, built by the make stages named there and not by one `make signoff` from a clean checkout. `signoff run signoff/NAME.toml --release` ran at both levels on these databases: the slice says SIGNOFF FAIL with slack failed (28 passed), and the top says SIGNOFF FAIL with slack, clocks, electrical, levels and record failed (25 passed; its record check compared the figures of the first closure pass, since this pass's recorded run of the top was still running). **Neither level is signed off**; the release goes out from the best routed databases, with these misses:

- Slice setup: -15.0 ps at 2 endpoints (`ireq_ready` into the index request register). The ECO's new routing moved an input path from +0.9 ps to -36.3 ps, and the trim's threshold swaps took it back to -15.0 ps with no LVT cell left on the worst paths.
- Slice hold: -4.6 ps at FF at 3 record SRAM inputs. The record SRAMs' own clock buffers now drive 70 to 105 um of wire and clock them up to 40.6 ps after their registers at FF.
- Top setup: -466.9 ps at 310 endpoints, and -510.9 ps in flat timing: the index request and grant cross the spine and come back in one cycle, which needs a pipeline stage in the RTL. The top's new routing after its ECO moved setup from -289.7 ps to -466.8 ps.
- Top hold: -0.6 ps at SS, -24.8 ps at FF (97 endpoints) and -50.9 ps in shift mode (`axi_awvalid` into `u_axi_regs`).
- Top slew and capacitance: 398 pins over 320 ps at SS (up to 749.7 ps, into the fill centre station) and 25 pins over 23.04 fF, left by the ECO's new routing.
- Top clock slew: 37 pins at 181.0 ps against 60 ps at TT, at the index response crossbar's registers for slice 3.
- Own checks: flat timing (above, and hold -40.9 ps at `ft_in`), 42 port budget items, the clock report (record SRAMs late at FF; the top's registers 14 to 54 ps ahead of the slices'), and slice utilization at 52.25% against 52%.

`make handoff` writes the hand-off views of this release into `build/handoff` (for each level its GDS, where the top's is the assembled block, its LEF, its Liberty at SS, TT and FF, its netlist, SPEF, the SDC of both modes and its sign-off report, and the sign-off record `runs/signoff.csv` and the bus plan tables; it ran on this release's databases in the working build, not from a clean checkout, and wrote all of these). `signoff/pending` lists every miss with its figure and cause.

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
