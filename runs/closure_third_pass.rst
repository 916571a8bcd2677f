Third closure pass: the ECO's repeaters, clock reach, shift-mode hold, and routing only what changed
===================================================================================================

Both levels of commit 1774f65 (RTL) were taken again from their routed
databases of the second closure pass through a new ECO stage (``flow/eco.tcl``
and the ``eco-*`` targets of the Makefile); nothing before routing changed.
Both levels were built with ``make abstract-slice`` (5 threads) and ``make
-o floorplan-top -o place-top -o cts-top -o route-top abstract-top`` (10
threads), the ``-o`` keeping the top's stages up to routing, whose key
names the slice's views, from the second closure pass (the ECO moves no
pin and no outline of the slice). Each level was then signed off with ``signoff run
signoff/NAME.toml --record``. Commit 9561dcb holds the flow.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason, from the reports of the second closure pass
   * - the ECO bars ``DONT_USE_CELLS`` as the flow's own stages do
     - ORFS bars them in each stage's script and not in ``load.tcl``, which
       the ECO sources. The second pass's slew repair at the top put 109 of
       its wire repeaters on HB1xp67 delay cells. One of them, on
       ``ireq_valid`` from slice 3 to the request crossbar, drove 35.2 fF
       with 591.7 ps of slew and took 190.2 ps plus 112.3 ps of wire at SS,
       on the top's worst path (top sign-off, func SS)
   * - the ECO's slew repair reads the routed parasitics with the buffers
       below BUFx6f barred
     - the extracted parasitics have no entry for a net that repair creates,
       so each new wire segment reads as ideal and repair takes the smallest
       buffer it may: with the delay cells barred it took BUFx2 for 123
       repeaters. On the placement estimate instead it found 9 of the 255
       slew misses that the routed wires show. BUFx6f is the smallest
       repeater that the flow's own repair put on the top's long wires
   * - a register farther than 75 µm from its clock driver gets a BUFx8 of
       its own, at the centroid of its group (at most 16 within 30 µm)
       (``PLR_ECO_CLOCK_REACH``); clock gates, clock buffers, SRAMs and
       slices keep their drivers
     - the tree builder clustered slice 3's return registers
       (``u_irsp_xbar/g_slice[3].near_tag``, beside the slice's pins) with
       registers of the same clock gate beside the index banks, and its leaf
       buffer drove them 200 µm away: 37 clock pins at 181.0 ps of slew at TT
       against 60 ps. A first version also put a BUFx12 halfway along a
       clock buffer's 315 µm wire to a clone of a region gate (530.5 ps of
       slew at TT); that clocked a dispatch slot's registers about 150 ps
       earlier, since the balance had matched the branch to its slow wire,
       and hold missed by 190.7 ps at SS before repair, so that rule was
       dropped
   * - a hold session in scan shift mode, with both corners, between the
       slow and the fast functional sessions
     - the flow repairs hold with the functional constraints only, and the
       top missed hold by 50.9 ps in shift mode at SS (``axi_awvalid`` into
       ``u_axi_regs``): shift mode times the AXI4-Lite registers on ``clk``
       with the ports' delays counted from ``clk``'s mean arrival
   * - the ECO's new cells are routed into the routed level instead of the
       whole level being routed again: a route session replays the ECO's
       cells, masters and connections onto a fresh copy of the routed
       database, destroys the wires of the nets whose pins changed, and runs
       incremental global routing and the detailed router
     - routing every net again took the top 51 minutes, needed 15 extra
       global-routing iterations and moved its setup from -289.7 ps to
       -466.8 ps; on the slice it moved an input path from +0.9 ps to
       -36.3 ps, for 12 hold buffers
   * - when the detailed router stops on a pin without an access point
       (DRT-1231), the route session runs again with that pin's net freed as
       well, at most four times
     - on the slice it stopped on the scan enable of a flop 10 µm from the
       nearest new cell, on a net that the ECO had not touched. A second
       routing in the same session went from 280 to 7,536 violations in its
       first pass and was stopped

The ECO, stage by stage
-----------------------

Figures of the ECO's own sessions are the flow's extraction; setup at SS,
hold at the corners named.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - session
     - slice
     - top
   * - setup, both corners
     - -5.8 ps before; no clock net over 75 µm; 74 threshold swaps; no slew
       miss; +0.9 ps after
     - -289.7 ps before; 8 leaf buffers on 7 clock nets; 1,688 threshold
       swaps; 257 slew misses, 145 cells resized and 145 repeaters on 121
       nets; -280.9 ps after
   * - hold, SS alone
     - +7.0 ps, nothing to repair
     - -38.3 ps, 13 buffers, +4.8 ps
   * - hold in shift mode, both corners
     - +2.6 ps, 1 buffer, +4.4 ps
     - -16.3 ps, 18 buffers, +4.6 ps
   * - hold, FF alone
     - -0.8 ps, 11 buffers, +4.2 ps
     - -19.3 ps, 164 buffers, +4.0 ps; 493 cells added or resized to another
       width
   * - route
     - 12 new cells and 74 masters replayed, 24 nets touched. The first
       detailed routing stopped on DRT-1231 (the scan enable of
       ``u_index_req.g_slot[12].data[42]``); the second, with that net
       freed too, ended with no violation after 33 minutes of detailed
       routing on 5 threads. 46 minutes in all
     - 348 new cells, 1,831 masters and 63 moved cells replayed, 783 nets
       touched, of which 435 had wires to destroy. 14,522 violations after
       the first pass, none after 45 minutes of detailed routing on 10
       threads; 48 minutes in all
   * - trim
     - -36.3 ps before (one endpoint), 12 swaps, +1.8 ps; hold +4.3 ps
     - -291.3 ps before, 224 swaps, -291.3 ps (TNS -36,685 to -32,987 ps)

The slice's input path into ``u_index_req.pick_slot`` read -36.3 ps in the
trim session here as in the second closure pass, with no new cell on it and
its nets kept as routed, so that figure does not come from the new routing;
it was not traced further.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - slice
     - top
   * - verdict (``--record``)
     - SIGNOFF OPEN, 27 passed, slack open
     - SIGNOFF OPEN, 25 passed, slack, clocks, electrical and levels
       open
   * - setup at func SS
     - -9.8 ps at 4 endpoints (``ireq_ready`` into
       ``u_index_req.pick_slot[0]``); -15.0 ps before
     - -251.5 ps at 261 endpoints (index request loop); -466.9 ps before
   * - setup at func TT
     - met
     - -69.8 ps at 17 endpoints (``fab_req_ready`` into a fabric station's
       clock gate enable); -120.0 ps before, on the loop
   * - hold
     - met (+4.3 ps at FF); -4.6 ps before
     - -6.6 ps at TT, -14.0 ps at FF (21 endpoints, the index return
       crossbar's slice 0 registers), -28.3 ps in shift mode at SS
       (``axi_awvalid``); before -24.8 ps at FF and -50.9 ps in shift mode
   * - electrical
     - passes
     - 28 slew pins at SS up to 532.9 ps (a clock buffer 315 µm from its
       driver), capacitance passes; before 398 slew pins up to 749.7 ps and
       25 capacitance pins
   * - clocks
     - passes
     - 17 clock pins at 93.4 ps of slew at TT (181.0 ps on 37 before); port
       register skew 59.0 ps at SS against 46.9 ps (44.8 ps before)
   * - IR drop
     - 0.37% VDD, 0.36% VSS (passes)
     - 2.09% VDD, 2.37% VSS (passes); 2.45% and 2.73% summed with the
       slice (``make ir-sum``)

Own checks on the same databases
--------------------------------

- Flat timing (``make flat-timing``): setup -277.0 ps at func SS (-510.9 ps
  before), on the index request loop at slices 0 and 3 (-163.7 and
  -268.5 ps at slices 1 and 2). Hold +1.0 ps at SS and -14.0 ps at FF
  (-40.9 and -40.3 ps before); hold inside a placed slice now +0.1 ps at the
  least (-11.7 ps before). Other stages: the index SRAM read -37.7 ps, the
  fill hop from the centre station to slice 0 -28.1 ps, the feedthrough from
  the west port into slice 0 -59.3 ps and from slice 3 to the east port
  -111.7 ps.
- Port budgets (``make port-budgets``): 38 items missed in the four placed
  contexts (42 before).
- Clock report (``make clock-report``): at SS the top's registers have a
  mean of 881.8 ps and a spread of 142.7 ps, against slices at 897.8,
  953.7, 938.1 and 898.0 ps (927.4 to 966.6 ps before). The trunk's wires
  are now those of the route stage, which the second pass's new routing of
  every net had replaced. The record SRAMs lag their registers by up to
  43.6 ps at FF.
- SLVT share (``make slvt-share``): slice 4.66%, top 18.33%, block 7.28%.
- Utilization (``make utilization``): 52.25% against 52%, unchanged.

The index request loop
----------------------

A slice's request register drives ``ireq_valid`` and its ID through the top
to the request crossbar beside the index banks, the bank arbitrates among
all four slices in the same cycle, and the grant comes back as
``ireq_ready``, which decides whether the slice's request register loads the
next request (interface specification, Index requests). The loop therefore
runs from one slice's request register through the crossbar to any slice's
request logic in one cycle: at the far ends, from slice 3's pins at
x = 742 µm to the crossbar at x = 370 µm and back to slice 0's pins at
x = 130 µm, 612 µm of wire.

The second closure pass's flat timing (``make flat-timing``, func SS) gave
the worst such path, slice 3 to slice 0, these parts:

.. list-table::
   :header-rows: 1

   * - part
     - ps
   * - slice 3's clock arrival at its request register
     - 991.8
   * - clock to output and the slice's output buffer
     - 116.6
   * - wire from slice 3's pin to the crossbar's first gate (372 µm, with
       the HB1xp67 repeater above)
     - 456.9
   * - arbitration and the grant's OR to ``ireq_ready`` (7 gates, 4 buffers)
     - 366.9
   * - wire from the crossbar to slice 0's pin (240 µm)
     - 225.8
   * - slice 0's input logic to the flop
     - 182.6
   * - required time: slice 0's clock arrival 907.7 ps plus the period, less
       30 ps of uncertainty and 24.3 ps of setup, plus 38.8 ps of clock
       reconvergence pessimism
     - 1,829.7
   * - slack
     - -510.9

With every wire of the loop at the best rate measured on this block's
spine (the return wire to slice 3 in the same pass: 374 µm in 190 ps,
0.51 ps/µm), the 612 µm would take about 311 ps. The loop would then need
116.6 + 311 + 366.9 + 182.6 + 24.3 + 30 - 38.8 = 993 ps with both slices
clocked at the same time, 55 ps more than the period, and 139 ps more with
the 84.1 ps by which slice 3 was clocked after slice 0. Placement and
repeaters cannot close it; the arbitration would also have to lose about
a sixth of its logic depth.

In this pass, with the repeaters mended, flat timing reads the loop at
-277.0 ps, worst from slice 0 to slice 3: 113 ps from slice 0's clock
arrival (965.6 ps) to its pin, 191 ps of wire to the crossbar (240 µm),
366 ps of arbitration, 187 ps of wire to slice 3's pin (374 µm) and 216 ps
into slice 3's request logic, against slice 3's clock at 847.7 ps. The
118 ps between the two clock arrivals is the derated late launch against
the early capture below the trunk's split, which reconvergence pessimism
removes only up to the split.

Breaking the loop needs a register between the slice's request register
and the grant. Any such register that keeps one request a cycle from each
slice lets the slice load its next request before it knows whether the
last one was granted, so that under a collision the next request waits
behind its own slice's previous one after its request register was loaded.
Its round trip from the request register then reaches 10 cycles, against
the specification's bound of 7 (statement of work, Known risks), which the
latency bench checks for every hit. A register that keeps the bound halves
each slice's request rate, against one triangle a cycle per raster pipe.
The slice's RTL is frozen; the loop stays in ``signoff/pending`` with its
best figure and this reason.

Mutants
-------

Both recorded runs pass the sign-off command's mutant bars, and six mutants
of its draw survive the bench: four at the slice and two at the top. Three of
them change behaviour that a port can see, and directed unit tests now catch
each of them (commit 426b586): the slice's ``stat_idle`` while a list read is
outstanding (``busy_while_list_outstanding`` in ``plr_slice_tb``), the round
robin of the vertex miss requests (``requests_follow_round_robin`` in
``plr_vc_miss_tb``) and the tri queue's corner probes
(``probes_count_entered_corners`` in ``plr_tri_queue_tb``). Each test passed
on the RTL and failed on a copy with the mutant. The other three change no
port: ``q_empty[3]`` held at 0 on a path that a later group never takes, the
read enable of a tag row that nothing reads, and the list buffer's write clock
inverted, which moves a write half a cycle earlier on rows that are never read
on that edge. The sign-off command's bench does not run the unit tests, so its
draw still counts all six.

Not done in this pass
---------------------

- A second ECO round on the routed top, which could take the hold misses
  that the new leaf clock buffers left (their nets were unrouted while the
  ECO repaired hold) and the 28 slew pins.
- ``make signoff`` from a clean checkout. A clean clone of commit 9561dcb
  building ``make handoff`` at low priority beside these runs was stopped by
  the kernel's out-of-memory killer in the slice's detailed routing, as its
  raised score intended, and was not started again.
- The cause of the slice input path's -36.3 ps at the trim session.
