Top closure on the clock trunk
==============================

The top was rebuilt from its floorplan on the views of the rebuilt slice (run
record Slice closure on the frozen outline), with the clock trunk of the run
record Top clock trunk, the slices-first scan chains and the stronger grid of the
design plan (Static IR drop). Floorplan to the tree ran with the flow of commit
6cba10d (``make place-top`` and the tree stage of ``make final-top``, 12
threads). The slice's ECO was then routed again (commit c3963da), which changed
its views' key but not its LEF, and a plain ``make`` would have rebuilt the top
from its floorplan. So global routing, detailed routing, the GDS and the views
were run with the earlier stages marked as old::

   make route-top -o synth-top -o abstract-slice -o floorplan-top -o place-top -o cts-top NUM_CORES=12
   make gds-top -o synth-top -o abstract-slice -o floorplan-top -o place-top -o cts-top -o route-top NUM_CORES=12

The top's repair after global routing was turned off again for this run (see
below), and in this pass the top has no ECO: its ``eco-top`` stage copied the
routed database. The sign-off run is ``signoff run signoff/plr_top.toml
--record -j 8``.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - floorplan and placement
     - core 825.120 x 217.620 µm, die 826.200 x 218.700 µm (180,690 µm²);
       WNS -130.6 ps and TNS -7.6 ns with ideal clocks after detailed
       placement
   * - clock tree
     - the trunk (50 BUFx16f) and the builder's trees under 54 roots, 1,359
       clock cells in all; 524 hold buffers; the flow read setup -172.3 ps and
       hold -209.3 ps after repair, both corners loaded
   * - global routing
     - no overflow, 11.7% of M2 to M7, 809,966 µm
   * - detailed routing
     - 44 minutes on 12 threads beside the slice's routing, 14,642 violations
       after the first pass down to none in 8 iterations
   * - GDS
     - the four routed slices merged; no wire end to restore

Repair after global routing
---------------------------

It was turned on for the top, since its first stall was found to come from the
unbuffered scan enable of the first pass. Its slew repair ended in 11 seconds
(7 buffers), and its setup repair resized 400 cells. Its hold repair then ran
for over 1,000 iterations and placed over 2,000 buffers while the worst hold
stayed at -216.5 ps, at ``u_axi_regs/axi_rdata[5]``. With the fast corner alone
and placement parasitics the same path holds by +24.4 ps: with both corners
loaded, the generated clock ``clk_axi`` takes the slow corner's latency up to its
divider at the fast corner too. The run was stopped and global routing run
again without that repair.

Clock trunk
-----------

The trunk buffers were marked as not to be touched before they had their
supplies, and ``global_connect`` skips such cells, so the 50 trunk buffers
reached sign-off on no supply net. The grid check fails on their 100 supply
pins and the static drop analysis cannot count their current. The GDS is
connected (lvs passes), since the buffers' rails abut the row rails.
``flow/plr_top/clock_trunk.tcl`` now connects them first; the top has not been
rebuilt with it.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL plr_top (not signed off): 23 passed; failed: grid; open: ir, slack, clocks, electrical, levels
   FAIL  grid         pins: 100 supply pins are on no net of their kind: clk_region1_gates_3/VDD ...
   OPEN  slack        setup/func/SS: -0.21928 ns, u_fill_bus/fill_data[17] to u_slice3/fill_data[17]; 392 of 15583 endpoints miss
                      hold/func/SS: -0.062571 ns, fab_rsp_data[157] to u_fill_bus/table_fill_data[157]; 27 endpoints
                      hold/func/FF: -0.051479 ns, u_irsp_xbar/g_slice[3].near_retry to g_bank[3].u_bank/fill_set[2]/SI; 397 endpoints
   OPEN  clocks       port_skew/func/SS/clk: 0.083012 ns (at most 0.046875); slew/func/TT: 189.84 ps (at most 60), 13 pins
   OPEN  electrical   slew/func/SS: 214 pins over; worst u_irsp_xbar/_3237_/Y 0.5048 ns (at most 0.32)
   OPEN  ir           the current of clk_region1_gates_3 ... and 47 more cannot be counted
   OPEN  levels       plr_slice: no run of its own has judged this GDS
   PASS  equiv, rtl, lvs, drc, routing, gatesim, coverage, mutants and 15 more

The ``equiv`` and ``rtl`` checks pass, which the first pass failed on
``u_slice0/scan_in[7:0]``: every slice scan input keeps its RTL driver, and the
scan shift simulation passes on all eight chains (4,383 to 4,388 flops, the
slices first). The levels check ran in the first second of the run, while the
slice's second recorded run, started a few seconds before, had emptied the
slice's report, so it found no judgement of the slice's GDS; that slice run
ended SIGNOFF OPEN on the same GDS.

.. list-table:: First pass against the rebuilt top (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first pass (d744ce3)
     - rebuilt
   * - setup WNS at func SS
     - -452.8 ps, 1,696 endpoints
     - -219.3 ps, 392 endpoints
   * - hold WNS
     - -786.3 ps at SS, -477.3 ps at FF
     - -62.6 ps at SS, -51.5 ps at FF
   * - port register skew at SS
     - 98.9 ps
     - 83.0 ps
   * - clock pin slew at TT
     - 213.6 ps, 13 pins
     - 189.8 ps, 13 pins
   * - equiv and rtl
     - fail on u_slice0/scan_in
     - pass
   * - own cells after routing, fillers, taps and decaps left out
     - 40,696
     - 34,146
   * - hold buffers
     - 10,777
     - 4,421
   * - power of the top's own cells and SRAMs
     - 66.4 mW
     - 66.6 mW

Flat timing (``make flat-timing``, the flow's extraction for the top) reads
setup -430.6 ps at func SS, worst from the fill bus's centre station to slice
3, and hold -98.6 ps at SS and -77.8 ps at FF. The placer put the centre
station's cells around x = 180 µm, where the plan has the spine's centre, so
the hop to slice 3 runs about 550 µm. The clock report puts the top's registers
at a mean of 839.6 ps at SS against the slices' 767.9 to 816.3 ps. Routed, the
trunk reaches slices 0 and 1 about 48 ps after slices 2 and 3, and the slice's
own tree came out 317 ps deep against the 227 ps of its placement estimate, to
which the top's stages were set.

A copy of the routed database with the trunk buffers' supplies connected
(``global_connect`` after clearing their do-not-touch mark) was judged by
``signoff run`` with ``--only grid,ir`` and its own output folder. The grid
check passes, and the static drop is 2.09% on VDD and 2.37% on VSS, within the
top's 2.5%. With the slice's 0.544% on VSS the block's sum is under 2.91%. This
was a diagnostic run, not the recorded one.
