Fifth closure pass: split leaf clock nets, a hold round, faster hold delay cells and clock gates read as sign-off reads them
============================================================================================================================

This pass changes only the top's ECO after routing. It starts from the
clean build of commit b6b2315 (run record Fourth closure pass) and adds two
rounds to the first: the second round, which had been a trial, now cuts
long leaf clock nets in two instead of upsizing their buffers, and a third
round repairs hold and slew once the second round's cells have their
wires, and first makes hold delay cells on paths short of setup faster. The
top is now finished from the third round. Its first sign-off showed why
the ECO had never repaired hold in shift mode: the flow's sessions read the
clock gates through the kit's conditional clock arcs. The ECO sessions now
read them as the sign-off command does, and the third round ran again. The
slice, its views and the top's stages up to the first round's trim are
those of the clean build.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - ``flow/eco_balance.tcl``: a leaf clock net whose register clock pins
       read more than 60 ps of slew at SS is cut in two at the median of its
       loads along the axis on which they spread most; the half farther from
       the buffer moves to a copy of the buffer, placed at that half's
       centroid and fed from the buffer's own input net (commit ea7d548)
     - the clean build's top read 233.1 ps of clock pin slew at TT against
       60 ps on 27 pins. The worst leaf, behind
       ``clkbuf_3_4_0_u_irsp_xbar/g_slice[3].bank_side_clk`` (BUFx12 at
       x = 619 um), drove registers from x = 553 to 628 um and, 145 um away
       at x = 475 um, a leaf buffer that the first round's reach rule had
       hung on the same net. Upsizing leaf buffers, the trial of the fourth
       pass, had left 89.0 ps, since the wire's resistance sets the slew at
       the far pins. The moved loads keep their number of stages
   * - ``make eco3-top``, a third ECO round on the second round's routed
       level: the setup session without new leaf buffers, the delays
       session, hold at SS, in shift mode and at FF, and the route session;
       ``make final-top`` finishes the top from it (commits ea7d548 and
       aed712c)
     - the second round's hold sessions see its new clock buffers
       unrouted, so on the fourth pass's trial hold at FF came out 22 ps
       worse at sign-off than they had repaired it. A round that changes the
       clock is followed by one that repairs hold on its routed result
   * - the delays session (``flow/eco.tcl``, step ``delays``): each hold
       delay cell on a path of ``clk`` with less than 40 ps of setup slack
       takes the fastest of BUFx2 and the smaller delay cells, of the same
       threshold voltage, that leaves every path through it 10 ps of hold
       slack at SS and FF, or keeps its master (commit aed712c)
     - see The input ports' delay cells below
   * - every ECO session reads copies of the kit's sequential Liberty files,
       written in the round's folder, with the condition taken out of the
       clock gates' CLK to GCLK arcs, and reads its extracted parasitics
       before the constraints (commit 554ed71)
     - see Sign-off of the first third round below: the flow's sessions
       could not see the hold misses in shift mode that the sign-off
       command reads, and chose the port delays' reference register
       without parasitics

The input ports' delay cells
----------------------------

In the clean build's top sign-off at func SS, 44 endpoints behind input
ports missed setup, worst ``fab_rsp_data[153]`` into
``u_fill_bus/table_fill_data[153]`` at -71.9 ps, then ``ft_in_valid``
-65.2 ps, ``ft_out_ready`` -59.1 ps and ``rast1_ready`` -59.0 ps. The
sign-off report lists only the worst paths, so these were read in an
OpenSTA session of our own on the sign-off run's inputs (its Liberty files,
database, SS extraction and SDC, with propagated clocks), at SS and FF in
both modes:

- ``fab_rsp_data[153]`` is launched 470 ps after the reference register's
  late clock arrival (981.5 ps), passes two HB4xp67 delay cells (99.0 and
  154.9 ps at SS) and a BUFx12 repeater, and arrives at 1,797.2 ps. The fill
  bus's edge register takes it through the edge clock gate at an early
  arrival of 1,771.8 ps, which leaves -71.9 ps after the 30 ps uncertainty
  and 16.5 ps of setup time.
- Its hold slack is +93.7 ps at FF and +205.3 ps at SS, and the same in
  shift mode (+93.8 and +204.2 ps). The same holds for the others: +86.9 ps
  at FF for ``fab_rsp_data[129]``, +31.2 ps for ``ft_in_valid``, +27.3 ps
  for ``rast1_ready``.
- 29 of the 44 paths run through such cells. Those named ``hold19...`` to
  ``hold22...`` are in the placed tree's database and come from the repair
  after the tree, on placement parasitics; those named ``hold24...`` first
  appear in the trimmed level and come from the first ECO round. Nothing
  after them takes a delay cell back when the clock arrivals and parasitics
  that it was sized for change.

The delays session of the third round therefore makes these cells faster
where hold allows. Its setup bar (40 ps) is wider than the threshold swaps'
margin (10 ps), because the flow's extraction read these paths up to about
30 ps better than the sign-off extraction; its hold bar (10 ps at SS and FF)
is the flow's margin after the tree. A trial session on the clean build's
trimmed top (4 threads) made 93 of 313 cells faster, and moved
``fab_rsp_data[153]`` from -55.2 to +65.3 ps in the flow's extraction, its
hold from +86.4 to +32.1 ps. The paths behind the other input ports that
missed carry no delay cell (``ft_out_ready``, ``rast3_ready``,
``fab_req_ready`` into the count of reads in flight, ``fab_rsp_valid`` into
the edge clock gate's enable): their budgets are open below.

The region buffer 315 um from its driver
----------------------------------------

The worst slew pin of the clean build, ``clone_1_clk_region0_gates_3/A`` at
669.3 ps at SS, is a clock buffer that the tree builder made. The clock
structure (``flow/plr_top/clock_trunk.tcl``) groups the top's clock gates
by their nearest slice pin, so the dispatch slots' gates hang on region 0's
gate branch at the slice 0 end (``clk_region0_gates_3`` at x = 121 um).
Their registers lie at the spine's centre, and the tree builder cloned both
gates there (``clonenet_1_u_dispatch/g_slot[0].slot_clk`` and the others,
51 sinks each), with a copy of the region buffer beside them at x = 469 um,
fed over 315 um of wire from ``clk_region0_gates_2``. It is in the placed
tree's database (``4_1_cts.odb``) and in no earlier one. The balance after
the tree matched the registers behind it to that slow wire, and the fourth
pass showed that a repeater on it moves them 150 ps earlier and breaks hold.
The fix belongs in the clock structure, which groups a gate by where its
registers are; it needs a new tree and routing of the top, which this pass
did not make.

The second and third rounds on the clean build
----------------------------------------------

The clean build's folder (a clone of commit b6b2315 with its full build,
run record Fourth closure pass) was brought to commit aed712c, whose
changes touch only the ECO scripts, the Makefile and documents. ``make
NUM_CORES=12 handoff`` found every stage up to the first round's trim up to
date and ran the second round from 17:52:47. ``flow/eco.tcl`` gained the
delays step while the second round routed; the second round runs none of
its new lines, but its stage key holds the older file, so ``make`` would
run it again. The third round, the finish, the GDS patch and the views were
therefore run from 19:06:45 by the Makefile's own commands for those stages
(``make -n`` of the commit's Makefile, ``scripts/run_stage`` each), at 12
threads. The machine was otherwise quiet but for short single sessions.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - session
     - figures (the flow's extraction of the session's database)
   * - second round, setup (SS and FF)
     - -334.8 ps before (the index request loop); no threshold swap left to
       make; slew repair with a 20% margin: 375 misses, 127 cells resized,
       324 repeaters on 258 nets; -293.0 ps after, with the new wires
       unrouted
   * - second round, balance (SS)
     - 5,878 registers of ``clk`` (216 of the AXI clock aside), mean arrival
       919.9 ps; 325 port registers behind 52 clock drivers, none more than
       30 ps early, so no balance buffer. 8 leaf nets over 60 ps of slew cut
       in two: worst ``clknet_3_4_0_u_irsp_xbar/g_slice[3].bank_side_clk`` at
       238.4 ps, then ``g_slice[1]``'s at 122.5 ps and ``g_slice[0]``'s at
       87.4 ps, a leaf of region 0's registers at 70.2 ps and one of the AXI
       clock at 64.9 ps
   * - second round, hold
     - SS -31.3 ps, 27 endpoints, 29 buffers, +4.5 ps; shift -6.6 ps, 21
       endpoints, 20 buffers, +4.7 ps; FF -23.8 ps, 56 endpoints, 41
       buffers, +4.0 ps; 549 cells added or resized to another width
   * - second round, route
     - 422 new cells, 127 masters and 57 moved cells replayed, 881 nets
       touched, 461 with wires destroyed. The detailed router stopped twice
       on a scan enable pin without access point (DRT-1231,
       ``g_bank[2].u_bank/g_landing[1].beat_data[42]`` at once, and
       ``g_bank[0]...beat_data[47]`` in its third pass after 30 minutes);
       the third attempt ended with no violation at 19:06:27
   * - third round, setup (SS and FF)
     - -350.8 ps before, on routed wires (the loop; 16 ps worse than before
       the second round, whose repeaters read better unrouted than routed);
       -343.1 ps after slew repair
   * - third round, delays (SS and FF)
     - 88 of 319 delay cells on paths with under 40 ps of setup slack made
       faster; TNS -26,700.4 to -26,427.1 ps
   * - third round, hold
     - SS +7.6 ps, nothing to repair; shift +3.5 ps, 3 endpoints, 3 buffers,
       +4.4 ps; FF -8.9 ps, 16 endpoints, 17 buffers, +4.0 ps; 151 cells
       added or resized to another width
   * - third round, route
     - 55 new cells, 112 masters and 7 moved cells replayed, 114 nets
       touched, 59 with wires destroyed; 27 minutes, no violation
   * - finish, GDS, views
     - fill, merge with the slice's GDS, report and the abstract at SS, TT
       and FF, done at 19:52:18

The second round took 1 hour 14 minutes, 69 minutes of it routing (two
attempts lost to DRT-1231), and the third 34 minutes. With the finish and
views, the top's ECO now takes about 2 hours more than in the fourth pass.

Sign-off of the first third round
---------------------------------

``signoff run signoff/plr_top.toml --record -j 8`` ran on the top finished
from the third round above from 19:53 to 20:22. It said SIGNOFF FAIL with
25 checks passed: slack, electrical and levels open, and clocks failed only
because nothing failed any longer under its pending row, which was then
taken out of ``signoff/pending``. Its figures, against the clean build's:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - first third round
     - clean build of b6b2315 (fourth pass)
   * - setup at func SS
     - -336.4 ps, 153 endpoints, TNS -24.36 ns (the index request loop)
     - -334.8 ps, 182 endpoints, TNS -26.31 ns
   * - setup at func TT
     - -48.8 ps, 4 endpoints (the loop)
     - -53.5 ps, 19 endpoints
   * - inputs missing setup at SS (own session on the sign-off inputs)
     - 18 endpoints, 3 through delay cells; worst ``ft_out_ready`` -63.3 ps,
       ``rast3_ready`` -57.2 ps, ``ft_in_valid`` -51.4 ps, ``rast1_ready``
       -42.5 ps, ``fab_req_ready`` -31.6 ps, ``fab_rsp_data[146]`` -14.7 ps
     - 44 endpoints, 29 through delay cells; worst ``fab_rsp_data[153]``
       -71.9 ps
   * - hold at func SS and TT
     - -17.2 ps and -12.7 ps, one endpoint each
       (``u_irsp_xbar/g_slice[3].near_data[61]`` into a bank's landing
       register's scan input)
     - met at SS, -7.6 ps at TT
   * - hold at func FF
     - -24.1 ps, 38 endpoints (fill bus data into the dispatch slots)
     - -24.1 ps, 37 endpoints
   * - hold in shift mode
     - -45.4 ps at SS, -45.9 ps at TT, -43.3 ps at FF (``axi_wdata`` into
       ``u_axi_regs``)
     - -48.7, -47.6 and -45.5 ps
   * - clock pin slew at TT
     - passes: 53.2 ps at most
     - 233.1 ps on 27 pins
   * - port register skew at SS
     - passes: 30.9 ps (``clk``), 16.9 ps (``clk_axi``)
     - passes: 30.2 ps
   * - slew
     - 6 pins at SS, 4 at TT and FF; worst ``clone_1_clk_region0_gates_3/A``
       674.1 ps, then ``g_bank[0].u_bank/g_landing[1].beat_data[162]`` D
       348.3 ps
     - 47 pins at SS, worst the same clock buffer at 669.3 ps
   * - drc, lvs, routing, IR drop, equivalence
     - pass (drc on the assembled block, 2,244 s); IR 2.09% VDD, 2.38% VSS
     - pass
   * - cells placed at the top; power
     - 37,856; 426.5 mW for the block at TT
     - 37,379; 426.4 mW

The second round did what it was for: clock pin slew and all but 6 slew
pins are closed. The third round's delays session took 26 endpoints off
the input ports' list and moved the worst fabric data input from -71.9 to
-14.7 ps. What did not move:

- Hold at FF: the 38 endpoints are the dispatch slots' registers, whose
  clock comes through ``clone_1_clk_region0_gates_3`` and its 315 um input
  wire (256.3 ps of delay at FF in the sign-off extraction, for the launch
  registers' 42.2 ps through the original). The flow's extraction reads
  that wire differently: the third round's FF session read -8.9 ps before
  its repair and an FF session of our own on the finished top -11.0 ps on
  2 endpoints, against the sign-off's -24.1 ps on 38. The cause is the
  clone above, which needs a new tree.
- Hold in shift mode: the sign-off command times the hold of ``axi_wdata``
  into ``u_axi_regs`` in shift mode, and the flow's shift session does not
  see the path at all. An OpenSTA session on the sign-off run's own inputs
  finds it at -45.4 ps; the same session with the kit's Liberty files in
  place of the command's copies finds no path (``No paths found``). The
  command's copies differ from the kit's only in the clock gates: their
  clock arc's condition (``when : "(ENA) + (!ENA * SE)"``) is taken out,
  so that a gate passes the clock whatever its enable. With the kit's
  condition the session times no check at the AXI registers' data pins in
  shift mode, so the flow's hold repair in shift mode has nothing there to
  repair. Which part of the condition's evaluation drops the checks was
  not traced further. The flow's sessions must read clock gates as the
  command does. Since commit 554ed71 every ECO session reads copies of the
  kit's sequential files, written in the round's folder, with that
  condition taken out of the gates' clock arcs alone (the power groups keep
  it, as in the command's copies). A shift session on this top with them
  read -30.3 ps on 100 endpoints. The rest of the gap came from the port
  delays' reference: the SDC counts them from the register nearest the mean
  clock arrival, which the session chose when it read the SDC, before it
  read its extracted parasitics. With the parasitics read first, the same
  session read -48.1 ps on 59 endpoints, against the sign-off command's
  -45.4 ps, and repaired it to +4.0 ps with 59 buffers. The repair after the
  tree reads the kit's files still; a new build will need the same views
  there.
- Setup: the index request loop (-336.4 ps) is a limit of the RTL, and the
  remaining inputs (``ft_out_ready``, ``rast*_ready``, ``ft_in_valid``,
  ``fab_req_ready``) carry no delay cell: their paths run from the port to
  a slice pin or a register at the spine's far side.

The third round again
---------------------

With commit 554ed71 in the clean build's folder, the third round ran again
from the second round's routed level, by the Makefile's commands as above,
from 20:52:37; the finish and views were done at 21:36:12.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - session
     - figures (the flow's extraction, clock gates read as the sign-off
       command reads them)
   * - setup (SS and FF)
     - -350.8 ps before, -343.1 ps after slew repair, as in the first run
   * - delays (SS and FF)
     - 132 of 310 delay cells made faster (88 of 319 in the first run,
       whose port delays counted from another register); TNS -27,081.2 to
       -26,617.4 ps
   * - hold
     - SS +7.6 ps, nothing to repair; shift -47.4 ps, 78 endpoints, 88
       buffers, +4.0 ps (the first run read +3.5 ps here); FF +4.0 ps,
       nothing to repair; 263 cells added or resized to another width
   * - route
     - 123 new cells, 389 masters and 7 moved cells replayed, 250 nets
       touched, 127 with wires destroyed; 29 minutes, no violation

Sign-off of the top
-------------------

``signoff run signoff/plr_top.toml --record -j 10`` ran on the top finished
from the second third round, from 21:36 to 22:08, and is the run of record
(``runs/signoff.csv``). It says SIGNOFF OPEN with 26 checks passed, clocks
now among them; slack, electrical and levels are open.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - run of record
     - clean build of b6b2315 (fourth pass)
   * - setup at func SS
     - -336.4 ps, 152 endpoints, TNS -24.28 ns (the index request loop)
     - -334.8 ps, 182 endpoints, TNS -26.31 ns
   * - setup at func TT
     - -48.8 ps, 4 endpoints (the loop)
     - -53.5 ps, 19 endpoints
   * - inputs missing setup at SS (own session on the sign-off inputs)
     - 16 endpoints, 1 through a delay cell; worst ``ft_out_ready``
       -63.4 ps, ``rast3_ready`` -57.2 ps, ``rast2_ready`` -32.8 ps,
       ``fab_req_ready`` -31.7 ps, ``rast0_ready`` -31.5 ps,
       ``fab_rsp_valid`` -28.8 ps; no fabric data input misses
     - 44 endpoints, 29 through delay cells; worst ``fab_rsp_data[153]``
       -71.9 ps
   * - hold at SS and TT, both modes
     - -17.2 ps and -12.7 ps, one endpoint
       (``u_irsp_xbar/g_slice[3].near_data[61]`` into the scan input of
       ``g_bank[3].u_bank/g_landing[0].beat_data[164]``)
     - met at SS and -7.6 ps at TT in func; -48.7 and -47.6 ps in shift
   * - hold at FF, both modes
     - -23.9 ps, 40 endpoints (fill bus data into the dispatch slots)
     - -24.1 ps, 37 endpoints in func; -45.5 ps in shift
   * - clock pin slew at TT
     - passes: 53.2 ps at most
     - 233.1 ps on 27 pins
   * - port register skew at SS
     - passes: 30.8 ps
     - passes: 30.2 ps
   * - slew
     - 6 pins at SS, 4 at TT and FF; worst ``clone_1_clk_region0_gates_3/A``
       674.1 ps, then ``g_bank[0].u_bank/g_landing[1].beat_data[162]`` D
       348.3 ps
     - 47 pins at SS, worst the same clock buffer at 669.3 ps
   * - drc, lvs, routing, IR drop, equivalence
     - pass (drc on the assembled block); IR 2.09% VDD, 2.38% VSS
     - pass
   * - cells placed at the top; power
     - 37,924; 426.5 mW for the block at TT
     - 37,379; 426.4 mW

The hold misses of shift mode at the AXI registers are gone. The hold at
FF into the dispatch slots stays, as the flow's extraction reads the clock
wire behind ``clone_1_clk_region0_gates_3`` faster than the sign-off's, and
so does a single scan input at SS and TT, which the third round's SS
session read at +7.6 ps (not traced further). ``make scan-shift-top`` shifted every
chain of this top (8 chains of 4,389 to 4,394 flops).

Own checks
----------

``make -k -j2 checks`` ran on the run of record's top from 22:04 to 22:13,
with the sign-off command's extraction at both levels. The same checks on
the first third round's top (20:32 to 20:42) gave the same flat setup and
hold at SS, -24.1 ps of hold at FF, -31.5 and -30.7 ps in shift mode, and
40 port budget items.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - run of record's top
     - clean build of b6b2315
   * - flat timing
     - fails: setup -360.7 ps at func SS (the loop); hold -17.2 ps at SS,
       -26.5 ps at FF, -17.2 and -26.7 ps in shift mode; hold inside
       ``u_slice2`` -0.9 ps at FF; stages: fill centre to slice 3 -49.0 ps
       and to slice 0 -34.5 ps, feedthrough west port to slice 0 -5.7 ps
       (hold -9.8 ps at FF), slice 3 to east port -65.5 ps
     - setup -359.9 ps; hold -9.8, -24.4 and -30.6 ps; fill centre to
       slice 3 -96.8 ps, to slice 0 -32.4 ps; west to slice 0 -52.9 ps;
       slice 3 to east -64.8 ps
   * - port budgets (four placed contexts)
     - fails: 41 items, for example ``ireq_id[3]`` at 1,064.1 ps against
       750 ps at slice 0 and ``irsp_retry`` hold at -55.6 ps at slice 1
     - 39 items
   * - clock report
     - fails: the top's registers spread over 238.3 ps at SS (mean
       915.6 ps; slices 896.6 to 969.8 ps); memory lead -16.6 to 66.2 ps at
       SS and -43.9 to 41.0 ps at FF in flat timing
     - spread 229.8 ps, mean 921.6 ps
   * - SLVT share
     - passes: slice 4.66%, top 17.86%, block 7.24%
     - passes: 4.66, 17.42 and 7.12%
   * - IR sum
     - passes (the slice's and the top's drops per rail)
     - passes
   * - utilization
     - fails: 52.25% (the slice, unchanged)
     - the same

The feedthrough's west stage now misses hold by 9.8 ps at FF in flat
timing: the delays session judged the hold of ``ft_in_valid`` through the
slice's timing model and kept 10 ps, so flat timing with the slice's
netlist in place reads it at least 19.8 ps worse there. This is a weakness
of that session at slice pins. The model comparison of the slice (run
record Slice timing model against flat timing) was made at ``u_slice1``.

What stays open, and the next build
-----------------------------------

Neither level is signed off. The slice is the clean build's (setup -9.8 ps,
utilization 52.25%). At the top, the index request loop is the RTL's limit.
Two causes that this pass found need a new build of the top (and, for the
second, of the slice, whose ECO ran before the change):

1. The clock structure groups the dispatch slots' clock gates with region
   0 at the slice 0 end, and the tree builder's clones of them and of the
   region buffer sit 315 um away: the 674.1 ps slew pin and the hold at FF.
2. The flow's repair after the tree reads clock gates through the kit's
   conditional clock arcs, where the ECO now reads them as the sign-off
   command does; checks behind gates that the repair after the tree did
   not see are left to the ECO.

The fourth pass's record lists the rest. The slice's utilization and its
-9.8 ps, the port budgets and the memory clock lead also wait for that
build.

Release runs
------------

With the build's folder at commit 9e39c03, ``signoff run signoff/NAME.toml
--release`` ran at both levels into their own folders from 22:15, side by
side with CI (slice on 4 jobs, top on 5): the slice says SIGNOFF FAIL with
slack failed (28 passed), the top SIGNOFF FAIL with slack, electrical and
levels failed (27 passed). The hand-off view set was written again by the
Makefile's copy commands after the run of record. These are Release 1.2
(README).
