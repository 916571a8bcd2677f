Slice closure on the frozen outline
===================================

The slice of commit 1774f65 (RTL) was rebuilt from its floorplan with the flow
of commit 2cafe21 on the outline derived at RTL freeze (die 193.680 x 129.600
µm, 25,101 µm²), with the denser grid of the design plan (Static IR drop), an own
clock buffer for each SRAM pin and an ECO stage on the routed database
(``make final-slice``, 8 threads to the tree, 10 for routing). Its sign-off figures
below come from ``signoff run signoff/plr_slice.toml -j 4`` with an output folder
of its own, not yet the recorded run.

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

   PASS  clocks       (port register skew, which missed by 78 ps in the first pass)
   OPEN  slack        setup/func/SS: -0.006679 ns, job_list_addr[24] to held_list_addr[24]; 6 of 15707 endpoints miss
   OPEN  ir           drop/VSS: 0.54086 % (at most 0.5), 3.79 mV at sram_clkbuf_13
   OPEN  electrical   port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  lvs          gds/wires: 10 wires, vias or pins of the database are missing from the GDS
   FAIL  routing      Min_Area/M2: 15367, Corner_Spacing/M3: 3083, ...
   FAIL  drc          V1.M2.EN.2: 10845, M3.S.6: 1063, M2.S.6: 208, ...

Hold passed at +0.57 ps, and the static drop of VDD passed. The scan
enable slew of the first pass (91.9 ns) is gone, and the port register skew
passes. Utilization is 25,101 µm² of die with 6,008.5 µm² of cells.

Three faults came from the ECO stage itself:

* Its first form ran the detailed router incrementally in the same session
  after ``global_route -end_incremental``. The router took every net's guide,
  routed over the existing wires (1,536,021 violations after its first pass)
  and crashed with a segmentation fault. That ECO wrote nothing.
* Its second form routed the whole level again in the same session, from a
  fresh global route. The router ended with no violations, but the sign-off
  command's routing and drc checks found thousands of markers (M2 minimum area,
  corner spacing, V1 enclosure) that the first pass's routing, done by the
  flow's own route stage in a session of its own, did not have. The ECO now
  writes ``eco/4_cts.odb`` and the flow's own route stage routes it in a
  fresh session (commit of this record); that run is under way.
* The GDS lacked 10 M2 wire ends of the database. The router ended those wires
  with a stub shorter than half the wire width and without extension, which
  KLayout's DEF reader joins into the segment before it, dropping that
  segment's end cap. ``scripts/gds_stubs.py`` now puts those end caps back
  (``make gds-slice``), 12 on this slice.

The ``scan_out`` ports are driven by the last flop of each chain without a
port buffer. Ports are buffered before the scan stitch, when ``scan_out`` is
still tied low, and the stitch connects the flop straight to the port. This
was so in the first pass too.
