Seventh closure pass: index cache fill hold, rst_axi_n distribution register, both levels again from an empty folder
====================================================================================================================

This pass changes the top's RTL twice, after the layout of the sixth pass,
and lays the block out again from an empty ``build/``. The slice's RTL did
not change, so the slice is built again only because the build folder was
empty.

The RTL change (commit ee94345)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - change
     - failing case and reason
   * - ``plr_icache_bank``: after a tag write the bank starts no other fill
       until a grant has hit the new line (``fill_kept``, cleared by reset
       and the invalidation walk)
     - a draw of one tile whose list asks for IDs 0x032B and 0x0B2B in turn
       (bank 1, set 25, tags 0 and 1) at a fabric latency of 2 cycles. Each
       fill started on a miss of the other line and replaced the line before
       its own requester was granted again, every 14 to 19 cycles, so no
       primitive was answered and DONE never came (design review S10)
   * - ``plr_top`` registers the ``rst_axi_n`` synchronizer's output on
       ``clk_axi`` (``axi_core_reset_n``); ``plr_axi_regs`` uses it for every
       flop and for its internal takes, and the synchronizer's output
       (``port_rst_n``) gates only the port outputs
     - a ``rst_axi_n`` falling 100 ps before the edge that completes a START
       write reached the register block's flops at different times in the
       layout, so the START could be taken with the bases and count already
       cleared (design review S11)

Tests of the change
-------------------

Both new runs of the top bench go into one of its twelve runs, which the
sign-off command allows at most, as ``+test=regs,index_pair,index_pairs
+axi_phase=1`` (the bench now takes a comma list). ``index_pair`` is the
directed draw at a fabric latency of 2 cycles. ``index_pairs`` runs 8 draws
in which two to four slices read two to four lines of one bank and set, at
a fixed latency of 2 to 10 cycles in the even draws and a latency drawn for
every read in the odd ones (a latency drawn for every read seldom keeps two
fills of one set in step, and that version passed on the old bank).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - RTL before commit ee94345
     - RTL of commit ee94345
   * - ``index_pair``
     - ``index pair draw not done 3008 cycles after START``; no beat on
       any raster pipe, 344 index reads
     - 6 beats on ``rast0``, DONE 280 cycles after START, 4 line fills
   * - ``index_pairs``, seeds 1 to 3 and seed 1 at phase 1
     - every run stops with a draw not done after 10,000 cycles
     - pass, the longest draw 1,001 busy cycles
   * - ``make reset-fanout``
     - ``u_axi_reset_sync: distribution register none``, 18 flop inputs of
       ``u_axi_regs`` reached
     - pass: ``core_reset_n`` and ``axi_core_reset_n`` are the distribution
       registers, and otherwise only the AXI4-Lite outputs, ``irq``,
       ``fab_req_valid`` and ``fab_rsp_ready`` are reached

The ``rst_axi_n`` monitor of the bench now checks every AXI4-Lite output and
``irq`` from the cycle in which the reset asserts; it had started 4 cycles
in, when the registered reset had already lowered them, and a mutant that
drops the port gating was not seen. With the check it is caught by
``reset_axi``, ``sweep`` and ``reset_both``. ``reset_axi`` now also asserts
the reset while ``axi_bvalid``, ``axi_rvalid`` and ``irq`` are high.

While these tests were written, the bench's seeds were found not to reach
its memory, scene and random objects: under Verilator 5.046 a function call
written inside ``new()`` reaches the constructor as zero, so the first draw
of ``+test=random`` was 376 triangles on seeds 1, 2 and 3. Commit 6364dd6
passes the seeds through variables (the latency bench too) and moves
``+axi_phase`` into the seed's upper word. The twelve bench runs,
``+test=random`` on seeds 11 to 20 and the latency bench on its 24 seeds
passed with the new stimulus. The workload's ``bench_cycles`` went from
4,614 to 4,574, since its memory background is no longer 0, and the peak
stays at 4 triangles a cycle. The unit benches use ``$urandom`` and the
sign-off command runs them with one seed, so they do not vary from run to
run.

The sign-off command's function checks at the top (``--only
lock,design,bench,mutants,coverage``, 4 jobs) passed on commit 4a17803:
bench 15 of 15, coverage 3 of 3, and mutants 2 of 2 with two survivors of
its draw, both in the slice (``plr_vc_miss`` ``after_pointer[4]`` inverted,
and a stuck bit of ``plr_tri_queue``'s corner probe memory), which the
slice's unit benches catch (Release 1.1's list).

The slice from an empty folder
------------------------------

``make abstract-slice`` ran first, on 8 threads, in the checkout of commit
904ba0b, whose slice RTL and flow are those of commit 6364dd6, while the
RTL change was written and simulations and a CI run shared the machine.
``make signoff NUM_CORES=12 SIGNOFF_JOBS=6`` at commit 6364dd6 then found
every slice stage up to date by content.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - stage
     - done at
     - notes
   * - synthesis
     - 11:05
     - 32,133 cells
   * - placement
     - 11:24
     -
   * - clock tree
     - 11:30
     -
   * - routing
     - 13:34
     - 2 hours 4 minutes on 8 threads beside other jobs (40 minutes on 12
       threads in the fourth pass)
   * - ECO sessions
     - 13:44
     - setup -17.2 ps before, +6.4 ps after the swaps and sizing; hold
       from -0.8 to +4.1 ps, as in the sixth pass
   * - ECO routing
     - 15:10
     - the first attempt stopped on DRT-1231 at
       ``u_index_req.g_slot[12].data[42]``'s scan enable, the pin of the
       sixth pass; the second routed clean in 61.7 minutes
   * - trim, finish, GDS, views
     - 15:20
     - trim: no swap, setup +7.1 ps, hold +4.4 ps

``signoff run signoff/plr_slice.toml --record`` (in ``make signoff``, 6 jobs,
beside the top's placement) says:

.. code-block:: text

   figures: ... power_mw=89.52 period_ns=0.9375 setup_slack_ns=0.007437 hold_slack_ns=0.004399 timed_endpoints=32986 ...
   SIGNOFF PASS plr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sixth pass's slice read +7.6 and +4.4 ps. The latency bench (24 seeds),
its fill-wait run and the four-state reset simulation passed beside it.
``make utilization`` still fails: 52.25% of the core is used, over 52%.

The top: placement and the clock tree
-------------------------------------

``make signoff`` went on to the top at 15:22. Synthesis of the changed RTL
gives 22,539 cells (6,099 flops, 49 clock gates, 22.5% SLVT). Floorplan and
placement took 32 minutes on 12 threads beside the slice's sign-off run;
detailed placement reads WNS -412.7 ps and TNS -35.25 ns with ideal clocks.

The clock tree stage (20 minutes) split 12 clock gates across regions, with
14 copies, and the tree builder cloned nothing. The balance, though, found
two groups late:

.. code-block:: text

   clock_balance: u_clk_div/u_gate/u_icg is late, 947.4 ps against the median group's 779.6 ps
   clock_balance: u_fill_bus/u_edge_gate/u_icg is late, 975.9 ps against the median group's 779.6 ps
   clock_balance: 212 buffers; group means from 861.4 to 975.1 ps against 690.0 to 975.9 before

Both gates clock registers of one region only, so the clock structure left
them where placement had put them. An OpenROAD session on ``4_cts.odb``
placed the ``clk_axi`` gate at x = 8.0 um, with its 217 registers from
x = 2.6 to 176.7 um and centred at x = 123.5 um. The fill bus's edge gate
stood at (43.7, 57.8) um, with its 265 registers centred at (76.1, 33.8) um
and spread from x = 1.0 to 195.6 um. Each tree began at the gate and had to
reach back to its registers. In the sixth pass's trial the edge group
already stood apart, at 925.6 ps.

Commit 2d16b2f puts every gate, split or not, at the centre of its
registers. A clock tree stage with that change ran on the same placement in
a scratch folder, on 3 threads, beside the routing of the first tree, and
was judged before that routing ended:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - after the clock tree stage (flow's figures, SS)
     - gates left in place
     - every gate at its registers' centre
   * - group mean arrivals
     - 861.4 to 975.1 ps
     - 881.3 to 912.1 ps
   * - ``clk_axi`` group, fill edge group
     - 946.6 and 975.1 ps
     - 896.0 and 888.9 ps
   * - balance buffers
     - 212
     - 284
   * - setup after the repair
     - -343.1 ps, TNS -32.41 ns
     - -321.6 ps, TNS -28.47 ns
   * - worst hold after the repair
     - -265.2 ps
     - -212.5 ps
   * - hold buffers inserted
     - 5,387
     - 5,173

The routing of the first tree was stopped, and ``make handoff
NUM_CORES=14`` went on from the clock tree stage with commit 2d16b2f.

The clock tree stage in the Makefile's own build reproduced the trial's
figures exactly (284 balance buffers, group means 881.3 to 912.1 ps, setup
-321.6 ps and hold -212.5 ps after the repair, 5,173 hold buffers) on 14
threads. Global routing ended without overflow on any layer (M2 21.7%,
M4 19.0%, M6 21.7% and M7 0.4% of the resources used). Detailed routing
started at 17:05 on 14 threads and read 14,314 violations after its first
iteration, which took 32 minutes. It was still running, in its second
iteration, when this record was written; the ECO rounds, the finish and
the sign-off of this top have not run.

The second build from an empty folder
-------------------------------------

The next build began with an empty ``build/`` again, so the stages above
were lost and everything ran anew on the same inputs. ``make
abstract-slice NUM_CORES=8`` built the slice at commit bfdf843, whose slice
RTL and flow are those of commit 6364dd6, and ``make signoff NUM_CORES=12
SIGNOFF_JOBS=4`` then went on at commit 60fbb68 and found the slice up to
date by content. A clean clone of commit 60fbb68 passed ``.ci/run`` in
55 minutes on 4 jobs (13 steps, empty HOME) beside the slice's routing.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - slice stage
     - time
     - notes
   * - synthesis to placement
     - 15 min
     - 32,133 cells at synthesis
   * - clock tree, global routing
     - 9 min
     -
   * - detailed routing
     - 1 h 47 min
     - 8 threads, beside the CI run; 0 violations
   * - ECO sessions
     - 7 min
     - the same moves as in the first build: ``hold7461`` HB4xp67 made
       HB3xp67, five cells sized on ``u_index_req.pick_slot[0]`` (-10.5 to
       +6.7 ps), 16 cells added or resized in the hold sessions
   * - ECO routing
     - 1 h 20 min
     - the first attempt stopped after 16 minutes on DRT-1231 at
       ``u_index_req.g_slot\[12\].data\[42\]$_DFF_P_/SE``, the pin of the
       earlier passes; the second routed clean in 64 minutes
   * - trim, finish, GDS, views
     - 9 min
     - trim: no swap, setup +7.1 ps, hold +4.4 ps

So the slice took 3 hours 48 minutes from the empty folder to its views on
8 threads. ``signoff run signoff/plr_slice.toml --record`` (in ``make
signoff``, 4 jobs, beside the top's placement, 38 minutes) wrote the first
build's figures again, so ``runs/signoff.csv`` did not change:

.. code-block:: text

   figures: ... power_mw=89.52 period_ns=0.9375 setup_slack_ns=0.007437 hold_slack_ns=0.004399 timed_endpoints=32986 ...
   SIGNOFF PASS plr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check passed with the four survivors of Release 1.1's list
(``q_empty[3]`` held at 0, the slice's idle status held at 1, a tag file's
read enable held at 1, and a record buffer's write clock inverted). The
latency bench on 24 seeds, its fill-wait run and the four-state reset
simulation passed beside it.

Unit benches on more seeds
--------------------------

``tests/unit/run.sh`` ran each slice unit bench once, on Verilator's
default seed. It now runs every bench on each seed in ``SEEDS`` (1, 2 and 3
unless given), and on seeds 1 to 20 two benches failed, both through faults
of the bench and not of the RTL (commit 7ae2e5f):

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - bench
     - failure and cause
     - mend
   * - ``plr_index_req_tb``
     - ``first request -6 cycles after the ID was taken`` on seed 3. The
       ID held through reset was drawn as an empty beat, which makes no
       request, so the check found no request at all
     - no ID is drawn empty until the first-request check is done
   * - ``plr_tri_queue_tb``
     - tens of thousands of probe mismatches on every explicit seed.
       Random traffic ran in the three cycles between reset and the
       directed probe test, and its groups stayed in the bench's model of
       the queue
     - random traffic starts after the directed test

All ten benches then passed on seeds 1 to 20. The two mutants for which
these benches are kept (a stuck bit of the tri queue's probe output, and
``plr_vc_miss`` ``after_pointer[4]`` inverted) still fail on seed 1. The
sign-off command runs none of the unit benches.

The reset fan-out check also reads a gate netlist now (``make
reset-fanout-netlist``, commit 60fbb68): it passes on the top's
synthesized netlist of commit ee94345's RTL, and
``tests/cases/checks/reset_fanout/gates_unregistered.v`` fails it.

Hold at FF in the flow's sessions with both corners
---------------------------------------------------

The second build's top reproduced the first build's placement and clock
tree exactly (284 balance buffers, group means 881.3 to 912.1 ps, setup
-321.6 ps after the repair, 5,173 hold buffers), and global routing again
ended without overflow. The repair after the tree stopped with 4,142
endpoints short of hold and the worst at ``u_axi_regs/axi_rdata[20]``
(-212.5 ps). A probe on ``4_cts.odb``, with ORFS's own loading and
placement parasitics, reported that endpoint's worst hold path in two
sessions:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - session
     - ``clk_axi`` capture clock at the ICG output
     - hold slack
   * - ``CORNERS=ff`` alone
     - 672.1 ps
     - +19.3 ps (``tile_base[15]`` to ``axi_rdata[20]``)
   * - ``CORNERS="ss ff"``, as the flow runs, FF corner
     - 933.3 ps
     - about -252 ps (``vc_miss_count[20]`` on ``clk`` to ``axi_rdata[20]``)

With both corners loaded, ``clk_axi``, which the SDC generates at
``u_clk_div/u_gate/u_icg/GCLK``, gets the slow corner's delays up to that
pin at the fast corner too (82 ps a trunk buffer against 57 ps). Every
``clk`` to ``clk_axi`` path then reads about 250 ps short of hold at FF
that the sign-off command, which times one corner at a time, does not
see. So the repair after the tree adds hold buffers on those paths that
are not needed, and its hold figure for the top (-212.5 ps in both
builds) is not a real one. The ECO's hold sessions load one corner each
and are not affected. How many of the 5,173 buffers serve only these
paths was not measured (283 of them are named in ``u_axi_regs`` and 158 in
``u_counters``). The flow was not changed in this pass, since a new clock
tree stage would also need a new routing; its detailed routing started
on this tree and was stopped at the end of the session.
