Slice closure on the frozen outline
===================================

The slice of commit 1774f65 (RTL) was rebuilt from its floorplan on the
outline derived at RTL freeze (die 193.680 x 129.600 µm, 25,101 µm²), with the
denser grid of the design plan (Static IR drop), an own clock buffer for each
SRAM pin and an ECO stage on the routed database. The tree and the first route
ran with the flow of commit 2cafe21 (``make final-slice``, 8 threads to the
tree, 10 for routing). The ECO that stands ran with the flow of commit c3963da
(``make gds-slice``, 6 threads beside the top's routing), and the recorded
sign-off is ``signoff run signoff/plr_slice.toml --record -j 6`` on its result:
SIGNOFF OPEN, 25 checks passed, with ir, slack and electrical open.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result
   * - floorplan and placement
     - 11 minutes; WNS -31.2 ps and TNS -320 ps with ideal clocks after
       detailed placement
   * - clock tree
     - 343 tree buffers, 264 leaves, 20 delay buffers from the builder's own
       balancing; after repair WNS +0.05 ps and hold +6.0 ps against the 10 ps
       margin, with 3 hold buffers (4,608 in the first pass's routed slice)
   * - global routing
     - 2.7 minutes, no overflow, 27.8% of M2 to M6, 460,213 µm
   * - detailed routing
     - 36 minutes on 10 threads, 3,221 violations after the first pass
       down to none in 9 iterations
   * - ECO on the routed database
     - setup -18.4 ps (TNS -216 ps) and hold 0.0 ps with the flow's own
       extraction; 151 LVT cells on failing paths took their SLVT twins,
       which left setup at +0.6 ps; one buffer for a slew miss of 353 ps
       against 320 ps on the 41 loads of one net

SRAM clocks
-----------

Each SRAM pin hangs on a BUFx12 of its own, two tree stages above its nearest
leaf buffer's input (``PLR_SRAM_TAP_STAGES``). With a BUFx4 and one stage the
leads were -19 to -2 ps at SS after the tree. The BUFx4 took 57 ps into the 25 fF
pin with 80 ps of slew, so the buffer became a BUFx12 and the tap moved up a
stage.

.. list-table:: Clock arrival against the registers around each memory (lead, ps)
   :header-rows: 1

   * - database and parasitics
     - corner
     - register mean
     - record SRAMs
     - tag register files
     - list buffer
   * - after the tree, placement parasitics
     - SS
     - 226.8
     - 28 to 30
     - 44 to 46
     - 24
   * - after the tree, placement parasitics
     - FF
     - 132.6
     - 17 to 18
     - 27 to 28
     - 15
   * - routed, the flow's extraction
     - SS
     - 317.5
     - 4 to 20
     - 55 to 69
     - 37
   * - routed, the flow's extraction
     - FF
     - 182.5
     - -13 to 1
     - 29 to 43
     - 23

Routed, the record SRAMs lost their lead. Their own buffers' inputs are 60 to
90 µm of wire from the tap net, and wire delay shrinks less than cell delay
from SS to FF, so at FF four of the eight record SRAMs are clocked up to 12.8
ps after their registers' mean. Their buffers need to sit at the tap and drive
the long wire themselves, or tap a stage higher still.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN plr_slice (not signed off): 25 passed; open: ir, slack, electrical
   OPEN  slack        setup/func/SS: -0.005322 ns, job_list_addr[24] to held_list_addr[24]$_DFFE_PP_/D; 7 of 15707 endpoints miss, by 0.01767 ns in all
                      hold/func/FF: -0.000984 ns, u_tri_queue.g_beat[1].meta[32] to u_rast_out.spare_tri[416]; 1 of 15707 endpoints miss
   OPEN  ir           drop/VSS: 0.544 % (at most 0.5), 3.81 mV at sram_clkbuf_13 (83.862, 36.18)
   OPEN  electrical   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   PASS  clocks, routing, drc, lvs, equiv, rtl, gatesim, coverage, mutants and 16 more

.. list-table:: First pass against the rebuilt slice (sign-off figures)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first pass (bbcc2c1)
     - rebuilt (c3963da)
   * - setup WNS at func SS
     - -57.9 ps, 264 endpoints
     - -5.3 ps, 7 endpoints
   * - hold WNS at func FF
     - -39.0 ps, 105 endpoints
     - -1.0 ps, 1 endpoint
   * - port register skew at SS
     - 124.8 ps
     - within 46.9 ps
   * - scan enable slew
     - 91.9 ns
     - within limits
   * - static drop VDD / VSS
     - 1.13% / 0.99%
     - within 0.5% / 0.544%
   * - die
     - 25,194 µm²
     - 25,101 µm²
   * - wire length
     - 409,410 µm
     - 387,640 µm
   * - power (workload, TT)
     - 89.6 mW
     - 89.5 mW

Three faults came from the ECO stage itself, and each was fixed before the
run above:

* Its first form ran the detailed router incrementally in the same session
  after ``global_route -end_incremental``. The router took every net's guide,
  routed over the existing wires (1,536,021 violations after its first pass)
  and crashed with a segmentation fault. That ECO wrote nothing.
* Its second form routed the whole level again in the same session, from a
  fresh global route. The router ended with no violations, but the sign-off
  command's routing and drc checks found thousands of markers (15,367 of M2
  minimum area, 10,845 of V1 enclosure by M2, corner spacing on M2 to M5) that
  a routing by the flow's own route stage in a session of its own does not
  have. The ECO now writes ``eco/4_cts.odb`` and the flow's route stage
  routes it afresh. With that, routing and drc pass.
* The GDS of the second form lacked 10 M2 wire ends of the database. The
  router had ended those wires with a stub shorter than half the wire width
  and without extension, which KLayout's DEF reader joins into the segment
  before it, dropping that segment's end cap. ``scripts/gds_stubs.py`` puts
  such end caps back (``make gds-slice``). The final routing has none.

The ECO's threshold swaps took setup to +0.6 ps and the final report of the
flow read +4.9 ps, with the flow's extraction. The sign-off command's
extraction reads 7 endpoints up to 5.3 ps short, all from the ``job_*``
input ports at their 550 ps budget. Hold was repaired to zero without margin
and one endpoint misses by 1 ps at FF.

The ``scan_out`` ports are driven by the last flop of each chain without a
port buffer, as in the first pass. The synthesized buffers of the tied ports
are gone by the time of the stitch, which then connects the flop straight to
the port. ``flow/scan_stitch.tcl`` now gives each such port a buffer of its
own that repair may not remove; the slice has not been rebuilt with it to the end.
The placement of a clean clone at commit d51e67f (``make ci``) has each
``scan_out`` port driven by its own ``BUFx2`` marked as not to be touched.

The static drop of VSS stands at 0.544%, at the BUFx12 that clocks a tag
register file. The own SRAM clock buffers switch every cycle into 25 fF and
sit beside the register files' own current.

Cells by class at each stage are in ``make cell-classes``: 32,133 cells at
synthesis, 43,350 after the tree (3,975 taps, 2,444 repair buffers, 1,189 port
buffers, 1,712 clock tree cells and 4,299 hold buffers) and 43,351 at the end,
fillers left out.
