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
