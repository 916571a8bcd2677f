# Hulun-PLR

Hulun-PLR is the tile primitive-list reader and post-transform vertex cache of a mobile GPU. It reads each screen tile's primitive list, fetches the three vertex indices of every primitive through a shared four-bank index cache, looks them up in a post-transform vertex cache and sends each of the GPU's four raster pipes one triangle a clock. It is built in ASAP7 at 1.0667 GHz as four identical hardened slices (`plr_slice`) in a row and a top level (`plr_top`) whose logic and SRAMs form a spine along the south edge, with 64 SRAM macros in all.

LAYOUT_PICTURE

The design is not signed off. What is missing is listed in `signoff/pending` and `tb/pending`, and below.

## Targets and results

RESULTS_TABLE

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
