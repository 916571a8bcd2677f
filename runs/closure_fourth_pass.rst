Fourth closure pass: the fabric's ready behind an output station, make signoff from a clean checkout, and a second ECO round on trial
=====================================================================================================================================

This pass has three parts. The top's RTL changed once, at the cause of a
setup miss that the third pass's reports showed behind the index request
loop (design review S9). ``make signoff`` then ran end to end from a clean
checkout, which rebuilt both levels and signed them off with ``--record``.
Beside it, a second ECO round at the top (``make eco2-top``, new in
this pass) was tried on the third pass's routed top. The top's finish does
not read that round yet.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - ``plr_fab_arb``: a two-entry output station (``u_out_station``, the
       design's link station) takes ``fab_req_ready`` at the west end, and
       its head register is the fabric request register; the arbiter grants
       into it on its registered ready (commit b6b2315)
     - in the third pass's top sign-off at func SS, ``fab_req_ready`` reached
       the clock gate enables of the arbiter's nine input stations, which
       lie along the spine beside their requesters, through the round-robin
       grant in the cycle in which it arrived: -224.8 ps at SS on
       ``u_fab_arb/g_input[0].u_station/u_spare_gate/u_icg/ENA``, hidden at
       SS behind the index request loop's -251.5 ps, and -69.8 ps at TT.
       After the fabric's input delay of 470 ps the path crossed a hold
       buffer, three repeaters and five gates. The plan's rule is that no
       combinational path runs along the spine. A grant still reaches the
       fabric in the next cycle, so no latency changes
   * - a second ECO round at the top, ``make eco2-top`` (flow/eco_balance.tcl
       and the Makefile), on trial
     - see The second ECO round below
   * - ``make signoff`` writes the hand-off again after the sign-off runs
     - the clean run below wrote its hand-off before signing off, so the set
       held no sign-off report and the earlier pass's record

Both changes were checked before any layout: the fabric arbiter's unit bench
(``make -f tests/unit/top.mk plr_fab_arb``: 2,160 requests, every one once and
in order under random back-pressure, a fair rotation at full rate, idle only
once every read had returned), the top's unit benches (``top``,
``top_reset``), the latency bench on 24 seeds and its fill-wait run, and
``signoff run signoff/plr_top.toml --only design,bench,coverage,mutants``
(design, coverage, bench 15 of 15, mutants; the two survivors are the same
mutants as before, numbers 2 and 29, which the unit benches catch).

The second ECO round
--------------------

The third pass left, at the top: hold -14.0 ps at FF on 21 registers behind
the first round's leaf clock buffers, which its hold sessions had seen
unrouted; -28.3 ps of hold in shift mode, where the trim's threshold swaps
after the shift session were never timed; 28 slew pins at SS; 17 clock pins
at 93.4 ps of slew at TT; and a port register skew of 59.0 ps at SS against
46.9 ps, from the fill bus's edge registers, which take the fabric's returns
(the sign-off extraction put them 59.0 ps before the registers' mean).

``make eco2-top`` runs a second round on the trimmed level, in its own folder
``build/plr_top/eco2``: the setup session with no new leaf buffers and a slew
margin of 20%, then a session of ``flow/eco_balance.tcl`` at SS alone, then
the hold sessions at SS, in shift mode and at FF, and the route session. The
balance session groups the port registers of the main clock (those that an
input port reaches or that reach an output port; scan, test and reset ports
aside, and the AXI clock's registers, which have their own skew) by the cell
that drives their clock pins. A driver whose port registers arrive, on
average, more than 30 ps before the mean of all the clock's registers gets
a BUFx4 ahead of its clock input, one a round, at most four. It then takes
the next stronger clock buffer for each leaf buffer whose register pins read
more than 60 ps of slew at SS.

It ran on the third pass's top (RTL 1774f65; the working tree before commit 45b9537, whose
session script finds the AXI clock's registers by the timer instead of by
a walk of the clock nets, with the same 216 registers; 4 threads,
1 hour 46 minutes, of which 1 hour 36 minutes was detailed routing) and was
judged with ``signoff run signoff/plr_top.toml --only slack,clocks,electrical``:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - session or item
     - second round
     - third pass, for comparison
   * - setup session
     - -292.7 ps before (both corners); 13 threshold swaps; 408 slew
       misses with the margin, 133 cells resized and 350 repeaters on
       279 nets
     -
   * - balance session
     - 5,833 registers of ``clk`` (216 of the AXI clock aside), mean
       880.9 ps at SS; 359 port registers behind 67 drivers. 43 leaf
       buffers of the fill bus's edge registers took two buffers and one
       took one (their port registers from 818.0 to 835.9 ps to 851.8 to
       873.7 ps), a fabric station's leaf one; 88 buffers in all. 7 leaf
       buffers of region 1, whose port registers arrive 30.3 to 35.0 ps after
       the mean, were left. 9 leaf buffers of the index return crossbar
       upsized (worst 98.6 ps of slew at SS)
     -
   * - hold sessions (flow's extraction)
     - SS -12.8 ps, 3 buffers, +4.6 ps; shift -13.6 ps, 6 buffers, +4.9 ps;
       FF -15.3 ps, 26 buffers, +4.0 ps; 615 cells added or resized to
       another width
     -
   * - route session
     - 473 new cells, 155 masters and 70 moved cells replayed, 921 nets
       touched, 448 with wires destroyed; no violation after detailed
       routing
     -
   * - setup at func SS
     - -247.8 ps (the index request loop)
     - -251.5 ps
   * - setup at func TT
     - -73.7 ps (``fab_req_ready`` into a station's clock gate, the old RTL)
     - -69.8 ps
   * - hold
     - -13.2 ps at SS, -16.0 ps at TT, -26.3 ps at FF (a fabric station's
       register into the scan input of ``u_irsp_xbar/g_slice[0].near_tag[2]``),
       shift -23.1 ps at SS and -26.3 ps at FF
     - -6.6 ps at TT, -14.0 ps at FF, shift -28.3 ps at SS
   * - port register skew
     - passes: 38.0 ps at SS, 37.9 ps at TT, 36.7 ps at FF
     - 59.0 ps at SS
   * - clock pin slew at TT
     - 89.0 ps on 29 pins (``u_irsp_xbar/g_slice[0].near_data[16]``)
     - 93.4 ps on 17 pins
   * - slew
     - 6 pins at SS, worst ``clone_1_clk_region0_gates_3/A`` 546.7 ps (a
       clock net, which the repair leaves), then
       ``u_ireq_xbar/lookup_line[19]`` 372.2 ps
     - 28 pins, worst the same clock buffer input at 532.9 ps

The balance did what it was for, and the slew margin took the data pins from
28 to 6. Two things did not work. Upsizing a leaf buffer barely moves the
slew at its far pins (93.4 to 89.0 ps), because the wire's resistance sets
it there. A leaf net that long needs splitting. The hold sessions again saw
every new cell unrouted, so hold at FF came out 22 ps worse at sign-off than
their +4.0 ps. A round that changes the clock must be followed by a
hold-only round on its routed result. The top's finish therefore does not
read this round, and ``make eco2-top`` stays a trial stage.

A third round, the same sessions with no balance, then ran on the second
round's routed top (4 threads, by hand from the Makefile's commands, in
``build/plr_top/eco3``). Its hold sessions, now with the second round's
cells routed, read the hold that sign-off had read: -13.2 ps at SS, as in
the sign-off run above, -6.8 ps in shift mode and -5.0 ps at FF. They
repaired these to +4.2, +4.3 and +4.0 ps with 139 cells added or resized.
Its routing (131 new cells, 258 nets touched) was stopped in the second
pass of detailed routing, to give the machine to the clean build below. Its
sign-off figures were therefore not measured.

make signoff from a clean checkout
----------------------------------

``git clone`` of commit 85a7888 into an empty folder on this machine, then
``make NUM_CORES=12 SIGNOFF_JOBS=8 signoff`` with an empty HOME and only
PATH, PYTHON_EXE, FLOW_HOME and PDK_ROOT set, started at 11:04:54. At 11:24,
while the slice was in detailed routing and before the top's synthesis, the
clone was brought to commit b6b2315, which changes only
``rtl/plr_fab_arb.sv`` and two documents. Nothing that the slice's stages
read differs between the two commits: the slice's synthesis is keyed on the
canonical RTL of the modules that it uses, which does not hold the fabric
arbiter. So the run is the build of b6b2315 from an empty ``build/``. Other
work shared the machine throughout: the second ECO round's trial on 4
threads, and from 14:06 to 15:18 the third round above.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - stage
     - done at
     - notes
   * - slice synthesis
     - 11:05:50
     -
   * - slice placement
     - 11:14:16
     - floorplan, power grid, scan swap and global and detailed placement
   * - slice clock tree
     - 11:16:43
     -
   * - slice routing
     - 11:56:41
     - global and detailed routing, 40 minutes
   * - slice ECO
     - 12:28:26
     - four sessions and the routing of their cells, 32 minutes
   * - slice trim, finish, GDS, views
     - 12:34:01
     -
   * - top synthesis
     - 12:34:37
     - with the output station of the fabric arbiter
   * - top placement
     - 12:50:05
     -
   * - top clock tree and balance
     - 13:00:22
     - 235 balance buffers; group means 868.6 to 936.3 ps at SS against a
       target of 881.1 ps; setup -333.4 ps and TNS -34,744 ps after the
       tree's repair (-301.5 ps and -41,621 ps on the third pass's top)
   * - top routing
     - 13:51:08
     - 51 minutes
   * - top ECO sessions
     - 13:55
     - setup -348.3 ps before (both corners), 4 leaf buffers on 3 clock nets,
       1,044 threshold swaps, -342.4 ps after; hold at SS -48.3 ps to
       -4.5 ps, in shift mode -26.3 ps to +5.1 ps, at FF -87.0 ps to
       +4.1 ps; 579 cells added or resized to another width
   * - top ECO routing, first attempt
     - 15:09
     - 427 new cells, 1,195 masters and 83 moved cells replayed, 986 nets
       touched; detailed routing stopped on DRT-1231 at the scan enable of
       ``u_fab_arb/g_input[4].u_station/spare_data[22]`` and the scan input
       of ``g_bank[0].u_bank/req_line_addr[16]``, and the session ran again
       with both nets freed

The clean build of the slice is the working build's, byte for byte:
``3_place.odb``, ``4_cts.odb``, ``5_route.odb``, ``eco/5_route.odb``,
``trim/5_route.odb``, ``6_final.odb``, ``6_final.def``, ``6_final.v``, the
LEF and the Liberty views at SS, TT and FF are identical (``cmp``) to those
of the third closure pass, which were built on 5 and 10 threads in other
sessions. ``6_final.spef`` differs only in its ``*DATE`` line. The GDS
differs in 912 bytes, all in the date and time fields of the library's and
the structures' headers. The run stage keys differ, since their commands
name the checkout's absolute path.
   * - top ECO routing, second attempt
     - 15:46:08
     - no violation after 35 minutes of detailed routing on 12 threads
   * - top trim
     - 15:47:22
     - -334.8 ps before (both corners), 353 threshold swaps, 2 taken back
       for hold; TNS -28,650 to -27,263 ps
   * - top finish, GDS of the assembled block, views
     - 15:56
     -
   * - ``make handoff``
     - 15:56
     - the view set below
   * - ``scripts/signoff_all``
     - started 15:56
     - the slice's sign-off, then the top's, beside the scan shift
       simulation, the latency bench with its fill-wait run and the
       four-state reset simulation; then ``make checks``

From an empty ``build/`` to the hand-off views took 4 hours 51 minutes, with
the ECO routing at the top run twice and the machine shared as said above.

``make handoff`` wrote, from the clean checkout (``ls -l build/handoff``):

.. code-block:: text

   build/handoff:            bus_plan_tables.rst (31,141 bytes), signoff.csv (1,045)
   build/handoff/plr_slice:  plr_slice.gds (64,156,430), plr_slice.lef (238,501),
                             plr_slice_ss.lib (1,265,622), plr_slice_tt.lib (1,262,826),
                             plr_slice_ff.lib (1,261,110), plr_slice.v (5,018,802),
                             plr_slice.spef (70,934,927), plr_slice.func.sdc (3,086),
                             plr_slice.shift.sdc (3,148)
   build/handoff/plr_top:    plr_top.gds (155,700,336; the assembled block), plr_top.lef (445,932),
                             plr_top_ss.lib (2,583,445), plr_top_tt.lib (2,553,416),
                             plr_top_ff.lib (2,549,220), plr_top.v (6,576,623),
                             plr_top.spef (78,512,766), plr_top.func.sdc (3,962),
                             plr_top.shift.sdc (3,636)

It printed "plr_slice has no sign-off report yet" and the same for the top.
``make signoff`` builds the hand-off before it signs off, so the set that it
writes has no sign-off report of either level. Its ``signoff.csv`` and
``bus_plan_tables.rst`` are the committed files of the earlier pass, not
this build's. This was a weakness of the ``handoff`` and ``signoff``
targets' order. Since this pass, ``make signoff`` writes the hand-off again
once the sign-off runs are done. That change has not yet run in a full
``make signoff``.

Sign-off of the clean build
---------------------------

``scripts/signoff_all`` ran ``signoff run signoff/NAME.toml --record -j 8``
at each level, with ``signoff/pending`` as commit b6b2315 holds it, which
names the third pass's figures.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - slice
     - top
   * - verdict (``--record``)
     - SIGNOFF OPEN, 27 passed, slack open; 12 minutes
     - SIGNOFF OPEN, 25 passed, slack, clocks, electrical and levels open;
       41 minutes, the drc ending last
   * - setup at func SS
     - -9.8 ps at 4 endpoints (``ireq_ready`` into
       ``u_index_req.pick_slot[0]``), as in the third pass
     - -334.8 ps at 182 endpoints (the index request loop, ``u_slice0/ireq_id[3]``
       to ``u_slice3/ireq_ready``; -242.9 ps from slice 3 to slice 0), TNS
       -26.31 ns; -251.5 ps on the third pass's top. ``fab_req_ready`` now
       misses by 38.6 ps at 9 endpoints, into the arbiter's count of reads
       in flight, and no longer reaches a station (-224.8 ps before). Other
       input ports miss too: ``fab_rsp_data`` -71.9 ps into
       ``u_fill_bus/table_fill_data``, ``ft_in_valid`` -65.2 ps,
       ``ft_out_ready`` -59.1 ps, ``rast1_ready`` -59.0 ps,
       ``fab_rsp_valid`` -24.0 ps into the fill bus's edge clock gate
   * - setup at func TT
     - met
     - -53.5 ps at 19 endpoints (the index request loop); -69.8 ps before,
       on ``fab_req_ready``
   * - hold
     - met (+4.3 ps at FF)
     - -7.6 ps at TT (1 endpoint), -24.1 ps at FF (37 endpoints, the fill
       bus's data registers into scan inputs of the dispatch slots), -48.7 ps
       in shift mode at SS (27 endpoints, ``axi_wdata`` into
       ``u_axi_regs``), -47.6 ps at TT and -45.5 ps at FF in shift mode
   * - electrical
     - passes
     - 47 slew pins at SS, worst ``clone_1_clk_region0_gates_3/A`` 669.3 ps
       (the clock buffer 315 µm from its driver), then ``u_fab_arb/_0833_/B``
       394.2 ps; 6 pins at TT and 8 at FF
   * - clocks
     - passes
     - port register skew passes. Clock pin slew is 233.1 ps at TT on
       ``u_irsp_xbar/g_slice[3].near_data[51]``, 27 pins over 60 ps
   * - IR drop, power
     - 0.37% VDD, 0.36% VSS; 89.5 mW
     - 2.09% VDD, 2.38% VSS (passes); 426.4 mW for the block at TT on the
       workload
   * - other checks
     - all pass (drc, lvs, routing, equivalence, bench, gatesim, mutants,
       coverage, crossings)
     - all pass (drc on 366 of 1,826 windows of the assembled block, lvs,
       routing, equivalence, bench, gatesim, mutants with survivors 2 and
       29 as before, coverage, crossings); levels open, since the slice is
       OPEN

The scan shift simulation, the latency bench on 24 seeds, its fill-wait run
and the four-state reset simulation passed in the same run. The own checks
(``make checks``) followed the two sign-off runs.

On the rebuilt top, port register skew passes without the second ECO round.
The loop's setup moved from -251.5 to -334.8 ps, and clock pin slew from
93.4 ps on 17 pins to 233.1 ps on 27. Both come from this placement and tree,
which differ from the third pass's in every cell: the ECO's clock reach rule
split only 3 clock nets here, against 7 there, and left the leaf net of
``u_irsp_xbar/g_slice[3].near_data`` whole. The arbiter's change took
``fab_req_ready`` from -224.8 ps to -38.6 ps at SS. The input ports that now
show behind the loop (``fab_rsp_data`` -71.9 ps, the feedthrough and raster
readies -59 to -65 ps) were not measured on the third pass's top in this
pass, since that top's sign-off folder was emptied by a later run.

Own checks of the clean build
-----------------------------

``scripts/signoff_all`` ran ``make checks`` without ``-k``, so it stopped
once flat timing had failed, and ``make -k port-budgets clock-report
slvt-share ir-sum utilization`` was run by hand in the clean clone after it.
``scripts/signoff_all`` now runs ``make -k checks``. ``make signoff`` ended
with SIGNOFF ALL FAIL after 5 hours 58 minutes; the scan shift simulation,
the latency bench on 24 seeds, its fill-wait run and the four-state reset
simulation passed in it.

- Flat timing (``make flat-timing``): setup -359.9 ps at func SS, on the index
  request loop at slices 0 and 3 (-179.6 and -282.0 ps at slices 1 and 2).
  Hold -9.8 ps at SS, -24.4 ps at FF, and -30.4 and -30.6 ps in shift mode.
  Hold inside ``u_slice2`` is -0.8 ps at FF. Stage misses: the fill hop from
  the centre station to slice 3 -96.8 ps and to slice 0 -32.4 ps, the
  feedthrough from the west port into slice 0 -52.9 ps (hold -5.5 ps at FF)
  and from slice 3 to the east port -64.8 ps, and the index result to the
  crossbar -0.4 ps of hold at FF. 22 items failed.
- Port budgets (``make port-budgets``): 39 items missed in the four placed
  contexts, for example ``ireq_id[3]`` at 1,063.4 ps against 750 ps and
  ``ireq_ready`` at 932.1 ps against 640 ps at slice 0, and ``irsp_retry``
  hold at -59.5 ps at slice 1.
- Clock report (``make clock-report``, now with the sign-off extraction at
  both levels): the top's registers have a mean of 921.6 ps at SS and spread
  over 229.8 ps, against slices at 933.2, 976.9, 959.0 and 907.0 ps. Memory
  clock lead -17.7 to 66.2 ps at SS and -43.9 to 41.0 ps at FF in flat
  timing, the slice's record SRAMs being the late ones as before.
- SLVT share: slice 4.66%, top 17.42%, block 7.12% (passes).
- IR sum: 2.45% VDD, 2.73% VSS (passes).
- Utilization: 52.25% against 52% (fails, as before).

Open after this pass
--------------------

The index request loop (design review S8) is the top's worst setup, now
-334.8 ps at sign-off, and stays a limit of the RTL. The rebuilt top also
shows what the loop hid on both tops: input ports miss by up to 71.9 ps at
SS. Hold fails by 24.1 ps at FF and 48.7 ps in shift mode. Clock pin slew is
233.1 ps on one leaf net of the index return crossbar, and 47 slew pins
remain. The second ECO round's balance would need a hold-only round after
its routing before the top's finish can read it, and a long leaf net needs
splitting, which upsizing its driver did not replace. The slice keeps its
-9.8 ps on ``ireq_ready`` and its 52.25% utilization.
