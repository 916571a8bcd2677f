Ninth closure pass: both levels from an empty folder, and the top's sign-off on the mended RTL
==============================================================================================

``make signoff SIGNOFF_JOBS=4`` began at 07:15 with an empty ``build/`` at
commit 32f82f3 (slice on 4 threads, top on 11, the defaults of
``scripts/signoff_all``). The times below are the databases' dates.

The slice
---------

Synthesis to the clock tree took 12 minutes, global routing ended at
07:32, detailed routing on 4 threads at 09:28, and the ECO's routing at
11:00 without a stop on a pin without access point; trim, finish and views
ended at 11:07. The trim read setup +7.1 ps and hold +4.4 ps, the flow's
figures of the seventh and eighth passes. ``make check-slice-views``
passed: the views built here are byte for byte the released views in
``macros/plr_slice``. The slice's sign-off run said SIGNOFF PASS with 28
checks passed, and the latency, fill-wait, four-state and scan shift runs
passed.

The top
-------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - top stage
     - done at
     - notes
   * - synthesis to placement
     - 07:29
     -
   * - clock tree
     - 07:37
     - the eighth pass's figures exactly: 284 balance buffers, setup
       -321.6 ps, 4,871 hold buffers
   * - global routing
     - 07:43
     - no overflow
   * - detailed routing
     - 09:02
     - 0 violations, 79 minutes on 11 threads
   * - first ECO round
     - 11:08
     - sessions the eighth pass's figures exactly (setup -386.0 to
       -245.2 ps, hold +4.1 ps at SS, in shift mode and at FF); the first
       route attempt stopped at 10:03 on DRT-1231 at
       ``g_bank\[3\].u_bank/g_landing\[1\].beat_data\[179\]$_DFF_P_/SE``,
       the pin of the eighth pass; the second routed clean
   * - trim
     - 11:10
     - setup -351.6 to -345.0 ps (27 swaps, 1 taken back for hold)
   * - second ECO round
     - 12:14 (its routing; read from the third round's input)
     - setup -345.0 to -268.1 ps; hold at SS -43.3 to -21.5 ps, then the
       shift and FF sessions
   * - third ECO round, finish, GDS
     - 13:19
     - setup -305.0 to -297.3 ps, hold at SS +0.8 ps, shift -8.5 to
       +4.0 ps; no DRT-1231 stop in the second and third rounds' routing
   * - views and hand-off
     - 13:21
     -

So the top took about 6 hours from the empty folder to its views on 11
threads beside the slice, and the first ECO round's DRT-1231 stop cost
about 55 minutes of it.

The top's sign-off run
----------------------

``signoff run signoff/plr_top.toml --record -j 4`` on this top (the first
on the RTL of commit ee94345) read, for the checks that had ended when this
record was written (about 55 minutes in):

- slack OPEN: setup -297.9 ps at func SS, 150 of 15,696 endpoints, TNS
  -20.57 ns, from ``u_slice3/ireq_id[8]`` through the index request
  crossbar to ``u_slice3/ireq_ready``; the other worst endpoints are slice
  0 (-278.6 ps), ``g_bank[3]``'s tag SRAM inputs (-218.0 ps) and slice 2
  (-206.5 ps), all starting at a slice's request, so the SRAM input misses
  that the eighth pass found before its first ECO round are part of the
  index request loop. At TT -56.9 ps on 2 endpoints of the loop. Hold passes
  in both modes at every corner, worst +3.9 ps at FF (+13.1 ps at SS, +8.7
  ps at TT); the fifth pass's top missed hold by 23.9 ps at FF and 17.2 ps
  at SS;
- electrical OPEN: one pin over the slew limit, ``u_ireq_xbar/wire17144/A``
  at 322.1 ps against 320 ps at SS (320.1 ps at TT, 321.0 ps at FF), a repair
  buffer on the loop; the fifth pass had 6 pins, up to 674.1 ps;
- passed: lock, size, placement, design, structure, grid, equiv, crossings,
  parasitics, corners, macros, lvs, exceptions, clocks, constrained, sdc,
  coverage, rtl, bench, power, ir, routing, gatesim and mutants.

The run's verdict, its drc and levels checks, and the project's own checks
(flat timing, port budgets, clock report, SLVT share, drop sum,
utilization, reset fan-out of the final netlist) had not ended when this
record was written; their figures are not recorded here.

What stays open
---------------

- The index request loop, now -297.9 ps at SS, and one slew pin 2.1 ps over
  its limit; so the top, and the block, are not signed off.
- The top's drc and levels checks, its verdict and the own checks on this
  top were not read.
- The first ECO round's routing still stops once on DRT-1231 at the same
  scan enable pin, which costs about an hour of each build.
