Eighth closure pass: the top on the slice's released views, and the clock tree stage's hold repair
==================================================================================================

The seventh pass built both levels twice from an empty ``build/``, and each
time the top stopped short of GDS: from an empty folder the slice takes
about four hours to its views and the top about five more, and the top
could not start before the slice's views existed. This pass changes how the
two levels are built, not what they are, and repairs one fault of the top's
clock tree stage.

The slice's released views
--------------------------

The top's stages read the slice as an abstract: its LEF and its Liberty
timing models at SS, TT and FF. Until this pass they read them from the
slice's own build (``build/plr_slice/views``), so that ``make signoff``
from an empty folder had to route and finish the slice before the top's
floorplan could begin. From commit f12d552 they read the slice's released
views in ``macros/plr_slice``, committed as generated files:

- ``make slice-views`` writes the views of the slice just built into
  ``macros/plr_slice``, each under a first line that names its generator;
- ``make check-slice-views`` fails unless each released view, below that
  line, is byte for byte the view of the slice built from the committed RTL
  and flow. ``make signoff`` runs it as its step ``slice_views`` once the
  slice is built, and fails while the two differ; the top must then be
  built again on new views. Its self-test (in ``make checks-selftest``)
  fails on a view changed in one value and on a view without its first
  line;
- ``make signoff`` (``scripts/signoff_all``) builds the top up to its last
  ECO round on the released views while the slice is built from its RTL,
  with ``TOP_CORES`` and ``SLICE_CORES`` threads (7 and 8 unless given).
  The top's finish merges the slice's GDS, so it waits for both; the
  sign-off command and the project's own checks read the slice's own build,
  as before.

The slice's views were byte for byte equal from one build to the next in
the sixth and seventh passes (its LEF; and its sign-off figures in both
builds of the seventh pass), since its stages run on a fixed thread count.
The released views are those of this pass's slice build (below).

The slice, from an empty folder again
-------------------------------------

``make abstract-slice NUM_CORES=8`` began at 00:48 with an empty
``build/`` at commit ae15e61 (slice RTL and flow of commit 6364dd6), beside
the top's synthesis, the trial below and a CI run (6 jobs) for part of it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - slice stage
     - done at
     - notes
   * - synthesis to placement
     - 00:59
     -
   * - clock tree, global routing
     - 01:06
     -
   * - detailed routing
     - 02:05
     - 58.9 minutes on 8 threads (1 hour 47 minutes in the seventh pass's
       second build, beside a CI run)
   * - ECO sessions
     - 02:10
     -
   * - ECO routing
     - 02:56
     - the first attempt stopped on DRT-1231 at
       ``u_index_req.g_slot\[12\].data\[42\]$_DFF_P_/SE``, the pin of every
       earlier pass; the second routed clean in 33.2 minutes
   * - trim, finish, GDS, views
     - 03:05
     - trim: no swap, setup +7.1 ps, hold +4.4 ps (the flow's figures, as
       in the seventh pass)

So the slice took 2 hours 17 minutes from the empty folder to its views.
``make slice-views`` wrote them into ``macros/plr_slice`` (commit 3d18b82),
and ``make check-slice-views`` passed on them.

Thread count and the slice's stages
-----------------------------------

A second build of the slice in a scratch folder ran on 6 threads in place
of 8, beside the first. Its ``1_synth.v``, ``2_floorplan.odb``,
``3_place.odb`` and ``4_cts.odb`` are byte for byte those of the 8-thread
build; its ``3_place.sdc`` and ``4_cts.sdc`` hold the same set of lines in
another order (in ``4_cts.sdc``, with other ones of the macro views'
``set_timing_derate`` lines written twice). Its detailed routing on 6 threads
(1 hour 28 minutes, beside the slice's ECO and the top's build) read the
same violation count after every iteration as the 8-thread build's (16,998,
3,475, 2,795, 153, 11, 2, 2 and 0), and its ``5_route.odb`` is byte for
byte the 8-thread build's. So the slice's stages up to routing do not
depend on the thread count, and ``make signoff`` now builds the slice on 4
threads and the top, whose stages take longer, on 11 (commit below); the
released views stay valid, since the databases that they are written from
do not change. The ECO rounds and the finish were not run on another thread
count.

The clock tree stage's hold repair
----------------------------------

The top's clock tree stage repairs setup and hold after the tree with both
corners loaded. There the generated clock ``clk_axi``, created on the
divider's clock gate output, takes the slow corner's delays up to that gate
at the fast corner too, so every path from ``clk`` into a ``clk_axi``
register reads a hold miss of about 250 ps that the sign-off command, with
one corner loaded, does not find (run record Seventh closure pass). From
commit e8ae360 the top's ``cts_finish.tcl`` puts a hold false path from
``clk`` to ``clk_axi`` around the flow's repair and removes it again
afterwards; the ECO's hold sessions, each with one corner loaded, repair
those paths against their true arrivals. The exception is the flow's alone:
neither committed SDC nor the sign-off command sees it.

A trial compared the stage with and without it on one placement. The
slice's views were written from the slice's clock tree stage
(``ABSTRACT_SOURCE=4_cts``, one corner a session) in a scratch folder, and
the top was synthesized, floorplanned and placed on them there (7 threads);
its clock tree stage then ran twice on that placement, once with commit
e8ae360 and once with its parent's ``cts_finish.tcl`` (4 and 3 threads).
The flow's own report of the two-corner session after the repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock tree stage
     - parent of e8ae360
     - commit e8ae360
   * - endpoints with hold misses before the repair
     - 4,180
     - 4,144 (without ``clk`` to ``clk_axi``)
   * - worst hold after the repair
     - -257.4 ps at ``u_axi_regs/axi_rdata[16]`` (a ``clk`` to ``clk_axi``
       path)
     - -49.8 ps at ``u_slice3/ft_out_ready``
   * - hold TNS after the repair
     - -8,295.2 ps
     - -56.3 ps
   * - HB delay cells in the database
     - 4,982
     - 4,794
   * - cells in the database
     - 49,053
     - 48,865
   * - worst setup after the repair
     - -359.6 ps
     - -359.6 ps

Without the exception the repair spent its iterations on the ``clk_axi``
registers (4,440 iterations, -274.1 ps at ``axi_rdata[30]`` for the first
1,800) and stopped with over 8 ns of hold TNS; with it, it ended on the one
input port that no delay cell on the top's side can mend at this stage.
The cell count falls by only 188, so the top's time to route does not
change much through this alone.

Read with the fast corner alone (an OpenROAD session on each ``4_cts.odb``,
placement parasitics, scan enable free as in the flow), both databases have
about 1,430 endpoints under the flow's 10 ps hold margin (1,431 and 1,436;
how many of them are below zero was not counted) and the same worst: ``u_slice3/ft_out_ready`` at
-96.9 ps, where the trial's slice view asks 144.2 ps of hold time at the
slice's clock pin. Views of the clock tree stage are not those of the
routed slice, so this figure is the trial's only.

The top on the released views
-----------------------------

``make signoff TOP_CORES=12 SIGNOFF_JOBS=4 NUM_CORES=12`` began at 03:15
at commit 3d18b82. It found the slice up to date, passed its
``slice_views`` step, and ran the slice's sign-off, the latency, fill-wait
and four-state simulations beside the top's build; all passed. The slice's
sign-off run (4 jobs) said SIGNOFF PASS with 28 checks passed and the
figures of the seventh pass (setup +7.437 ps, hold +4.399 ps, 32,986
endpoints), so ``runs/signoff.csv`` did not change. The top's synthesis
(22,539 cells) was kept from 00:50, since its key does not name the slice's
views.

Placement ended at 03:40 and the clock tree stage at 03:53. That stage, with commit e8ae360, built
the same balance as the seventh pass (284 buffers, group means 881.3 to
912.1 ps at SS) and read, in its two-corner session after the repair:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - top clock tree stage (flow's figures)
     - seventh pass
     - this pass, commit e8ae360
   * - setup after the repair
     - -321.6 ps, TNS -28.47 ns
     - -321.6 ps, TNS -28.47 ns
   * - endpoints with hold misses before the repair
     - not recorded
     - 4,106 (without ``clk`` to ``clk_axi``)
   * - worst hold after the repair
     - -212.5 ps (a ``clk`` to ``clk_axi`` path)
     - -23.5 ps at ``u_slice3/ft_out_ready``, TNS -26.3 ps
   * - hold buffers inserted
     - 5,173
     - 4,871

The figures of the last two rows of this pass are the repair's own, which
leave out the excepted paths. The stage's closing report, once the
exception is removed, reads -268.3 ps of hold, on the ``clk`` to
``clk_axi`` paths that the two-corner session misjudges; the ECO's
one-corner hold sessions judge those.

Global routing ended at 04:00 with no overflow on any layer, and detailed
routing on 12 threads took 1 hour 17 minutes to no violation (14,774,
2,269, 1,720, 46, 5, 5 and 0 after its iterations; the seventh pass's top
read 14,314 after its second iteration, at 32 minutes an iteration on 14
threads). The first ECO round's sessions then read (flow's extraction of
the routed level):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - session
     - figures
   * - setup (SS and FF)
     - -386.0 ps before, TNS -28.23 ns; 1,248 threshold swaps and 120 cells
       sized up, then slew repair: -245.2 ps, TNS -19.38 ns. Besides the
       index request loop (``u_slice3/ireq_ready`` -378.7 ps before), the
       index cache banks' SRAM inputs missed: ``g_bank[3]``'s tag SRAM
       address at -227.3 ps, its chip and write enables at -208.9 and
       -198.6 ps, ``g_bank[2]``'s data SRAM address at -207.3 ps
   * - delays (SS and FF)
     - 150 of 333 delay cells on paths short of setup made faster
   * - hold (SS)
     - -26.4 ps before, +4.1 ps after
   * - shift (scan enable held at 1, SS and FF)
     - -38.2 ps before, +4.1 ps after
   * - last (FF alone)
     - +4.1 ps before, so the ``clk`` to ``clk_axi`` paths that the tree
       stage left to this session needed nothing at FF; 812 cells added or
       resized over the three hold sessions
   * - route
     - 395 new cells, 1,548 masters and 98 moved cells replayed, 1,566
       nets touched, 1,171 with wires destroyed; began at 05:25. The
       detailed router stopped at 06:20 on DRT-1231, a pin without access
       point (``g_bank\[3\].u_bank/g_landing\[1\].beat_data\[179\]$_DFF_P_/SE``,
       a scan enable, as in the fifth and sixth passes); the second
       attempt, with that pin's net freed, was in its first iteration at
       06:34, when this record was written

CI
--

A clean clone of commit f12d552 passed ``.ci/run`` in 28 minutes on 6 jobs
(13 steps, empty HOME) beside the slice's routing, and a clean clone of
commit 3ac24af passed it again in about 44 minutes on 3 jobs beside the
top's routing.

What stays open
---------------

- The top on the RTL of commit ee94345 has still not reached GDS, and has
  had no sign-off run. Its first ECO round's routing was still running when
  this record was written; the trim, the second and third ECO rounds, the
  finish, the views, the top's sign-off run, the scan shift simulation and
  the own checks did not run. Every top figure in the README is still the
  fifth closure pass's.
- From an empty ``build/`` the top takes about 40 minutes to its clock tree,
  1 hour 17 minutes to route and about 3 hours more for its ECO rounds and
  finish on 12 threads; with the slice beside it on 4 threads, ``make
  signoff`` should now end within about six hours. That has not been run
  end to end.
- Before the first ECO round the index cache banks' SRAM inputs missed
  setup by up to 227.3 ps at SS (``g_bank[3]``'s tag SRAM address); no
  earlier record names them, and whether the ECO rounds close them is not
  known yet.
- The slice's ECO sessions, trim and finish were not run on another thread
  count; only its stages up to detailed routing were shown to give the same
  databases.
- The index request loop, the slice's utilization of 52.25% and every row
  of ``signoff/pending`` stand as before.
