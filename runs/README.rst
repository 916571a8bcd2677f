Runs
====

One line a run that decided something. Timing is setup at SS from the flow's
own report of the stage reached, with ideal clocks before the tree. Hold,
routing overflow and DRC are given once the stage that measures them has run.
Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
     - record
   * - hierarchical synthesis
     - slice
     - working tree before ef9b5c6
     - global placement
     - -29.6
     - -320
     - not run
     - not run
     - not run
     - 32,283 cells
     - slice_placement.rst
   * - flat synthesis
     - slice
     - the same tree
     - global placement
     - -15.7
     - -168
     - not run
     - not run
     - not run
     - 31,314 cells
     - slice_placement.rst
   * - index requests picked in turn
     - slice
     - 241c3fd
     - global placement
     - -60.2
     - -1,393
     - not run
     - not run
     - not run
     - 31,440 cells
     - slice_placement.rst
   * - grant in one gate
     - slice
     - d65b4ee
     - global placement
     - -52.9
     - -1,184
     - not run
     - not run
     - not run
     - 31,508 cells
     - slice_placement.rst
   * - pending flag through one select
     - slice
     - 932b3c7
     - global placement
     - -44.8
     - -1,030
     - not run
     - not run
     - not run
     - 31,508 cells, 12,054 um2 with macros, 48.9%
     - slice_placement.rst
   * - routability-driven placement
     - top
     - d65b4ee
     - global placement, stopped
     - 
     - 
     - not run
     - estimated congestion 1.39 (top 0.5%)
     - not run
     - 22,624 cells
     - top_placement.rst
   * - placement for density and timing
     - top
     - d3d4201
     - global placement
     - +31.9
     - 0
     - not run
     - not run
     - not run
     - 22,624 cells, 110,691 um2 with macros
     - top_placement.rst
   * - first testbench run
     - top
     - 3f808c3
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 6 of 12 runs passed, then 12 of 12
     - bench_first_rtl.rst
   * - latency bench, 24 seeds
     - top
     - ef9b5c6, then 241c3fd
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 22 of 24 seeds, then 24 of 24
     - index_fill_livelock.rst
   * - clock tree, gated lookup stages
     - slice
     - ad54c1e
     - clock tree
     - -58.7
     - -2,535
     - +5.4 ps, 2,686 hold buffers
     - not run
     - not run
     - 58 clock gates
     - slice_clock_tree.rst
   * - clock tree, plain lookup enables
     - slice
     - 1774f65 (RTL), before the tap fix
     - clock tree
     - -50.4
     - -1,308
     - -10.8 ps, 34 hold buffers
     - not run
     - not run
     - 53 clock gates
     - slice_clock_tree.rst
   * - clock tree, new taps and grant budget
     - slice
     - 1774f65
     - clock tree
     - -7.4
     - -7.4
     - +1.8 ps, 125 hold buffers
     - not run
     - not run
     - 53 clock gates
     - slice_clock_tree.rst
   * - routing and first sign-off
     - slice
     - 1774f65 (RTL), bbcc2c1 (flow)
     - GDS, sign-off (SIGNOFF FAIL, 22 passed)
     - -57.9
     - -5,303
     - -39.0 ps at FF
     - 0
     - 0
     - 51.8% utilization, 5,919 um2 of cells
     - slice_routing.rst
   * - top trial on treed slice views
     - top
     - 1774f65
     - global route
     - -422.2
     - -151,406
     - -1,116.8 ps
     - 0
     - not run
     - 111,590 um2 with macros
     - top_trial.rst
   * - routing and first sign-off
     - top
     - 1774f65 (RTL), d744ce3 (flow)
     - GDS of the assembled block, sign-off (SIGNOFF FAIL, 21 passed)
     - -452.8
     - -176,700
     - -786.3 ps at SS
     - 0
     - 0
     - 40,696 own cells routed, 181,260 um2 die
     - top_routing.rst
   * - flat timing of the block
     - block
     - the two routed levels above
     - flat timing, both modes, SS and FF
     - -589.9
     - -305,957
     - -933.5 ps at SS
     - 
     - 
     - 197,440 cells
     - top_routing.rst
   * - top clock trunk, trials on the first pass's placement
     - top
     - 6cba10d (flow)
     - clock tree
     - -152.4
     - -16,878
     - not judged
     - not run
     - not run
     - top registers at a mean of 391 ps at SS, slice pins at 159 ps
     - top_clock_trunk.rst
   * - slice on the outline of RTL freeze, ECO routed in its own session
     - slice
     - 1774f65 (RTL), 2cafe21 to aabc835 (flow)
     - GDS, sign-off without record (SIGNOFF FAIL, 21 passed)
     - -6.7
     - -18.9
     - +0.6 ps
     - 0
     - thousands from the ECO's own routing
     - 25,101 um2 die, 6,008.5 um2 of cells
     - slice_closure.rst
   * - slice on the outline of RTL freeze, ECO routed by the route stage
     - slice
     - 1774f65 (RTL), c3963da (flow)
     - GDS, recorded sign-off (SIGNOFF OPEN, 25 passed)
     - -5.3
     - -17.7
     - -1.0 ps at FF
     - 0
     - 0
     - 52.37% utilization, 39,376 cells
     - slice_closure.rst
   * - top on the clock trunk and the rebuilt slice
     - top
     - 1774f65 (RTL), 6cba10d to c3963da (flow)
     - GDS of the assembled block, recorded sign-off
     - -219.3
     - -29,780
     - -62.6 ps at SS
     - 0
     - see the record
     - 34,146 own cells, 180,690 um2 die
     - top_closure.rst
   * - flat timing of the rebuilt block
     - block
     - the two levels above
     - flat timing, both modes, SS and FF
     - -430.6
     - -83,112
     - -98.6 ps at SS
     -
     -
     - 191,650 cells
     - top_closure.rst
   * - top placement trials on the final flow
     - top
     - 1774f65 (RTL), d8e73ab to 3cd7d66 (flow)
     - clock tree, five trials
     - -277.0
     - -43,861
     - -225.5 ps, both corners loaded
     - not run
     - not run
     - balance: group means 845 to 912 ps from 667 to 875 ps at SS
     - closure_second_pass.rst
   * - slice, second closure pass (ECO in sessions, trim)
     - slice
     - 1774f65 (RTL), c3ca718 to f32159c (flow)
     - GDS, recorded sign-off (SIGNOFF OPEN, 27 passed)
     - -15.0
     - -24.6
     - -4.6 ps at FF
     - 0
     - 0
     - 52.25% utilization, 39,128 cells
     - closure_second_pass.rst
   * - top, second closure pass (clock balance, station region, ECO)
     - top
     - 1774f65 (RTL), 36eb540 to f32159c (flow)
     - GDS of the assembled block, recorded sign-off (SIGNOFF OPEN, 25 passed)
     - -466.9
     - -57,250
     - -24.8 ps at FF, -50.9 ps in shift
     - 0
     - 0
     - 37,049 own cells
     - closure_second_pass.rst
   * - flat timing of the block, second closure pass
     - block
     - the two levels above
     - flat timing, both modes, SS and FF
     - -510.9
     - -161,495
     - -40.9 ps at SS
     -
     -
     - 193,561 cells
     - closure_second_pass.rst
   * - slice, third closure pass (ECO routed into the level)
     - slice
     - 1774f65 (RTL), 9561dcb (flow)
     - GDS, recorded sign-off (SIGNOFF OPEN, 27 passed)
     - -9.8
     - -24.3
     - met (+4.3 ps at FF)
     - none reported
     - 0
     - 52.25% utilization, 39,128 cells
     - closure_third_pass.rst
   * - top, third closure pass (ECO repeaters, clock leaves, shift hold, ECO routed into the level)
     - top
     - 1774f65 (RTL), 9561dcb (flow)
     - GDS of the assembled block, recorded sign-off (SIGNOFF OPEN, 25 passed)
     - -251.5
     - -27,990
     - -14.0 ps at FF, -28.3 ps in shift
     - none reported
     - 0
     - 37,086 own cells
     - closure_third_pass.rst
   * - flat timing of the block, third closure pass
     - block
     - the two levels above
     - flat timing, both modes, SS and FF
     - -277.0
     - -76,862
     - -14.0 ps at FF
     -
     -
     - 193,598 cells
     - closure_third_pass.rst
   * - top, second ECO round on trial (port register balance, slew margin), on the third pass's top
     - top
     - 1774f65 (RTL), working tree before 45b9537 (flow)
     - routed, sign-off slack, clocks and electrical only (``--only``)
     - -247.8
     - -28,920
     - -26.3 ps at FF, -23.1 ps in shift
     - none reported by incremental global routing
     - 0 after detailed routing; sign-off drc not run
     - 615 cells added or resized
     - closure_fourth_pass.rst
   * - slice, make signoff from a clean checkout
     - slice
     - b6b2315
     - GDS, recorded sign-off (SIGNOFF OPEN, 27 passed)
     - -9.8
     - -24.3
     - met (+4.3 ps at FF)
     - none reported
     - 0
     - byte for byte the third pass's slice
     - closure_fourth_pass.rst
   * - top, make signoff from a clean checkout (fabric arbiter's output station)
     - top
     - b6b2315
     - GDS of the assembled block, recorded sign-off (SIGNOFF OPEN, 25 passed)
     - -334.8
     - -26,310
     - -24.1 ps at FF, -48.7 ps in shift
     - none reported
     - 0
     - 22,725 cells at synthesis
     - closure_fourth_pass.rst
   * - top, second ECO round with split leaf clock nets and a third with faster delay cells, on the clean build
     - top
     - b6b2315 (RTL), aed712c (flow)
     - GDS of the assembled block, sign-off (SIGNOFF FAIL only on a stale pending row, 25 passed)
     - -336.4
     - -24,360
     - -24.1 ps at FF, -45.4 ps in shift
     - none reported
     - 0
     - 37,856 cells placed
     - closure_fifth_pass.rst
   * - top, third ECO round again with clock gates read as the sign-off command reads them
     - top
     - b6b2315 (RTL), 554ed71 (flow)
     - GDS of the assembled block, recorded sign-off (SIGNOFF OPEN, 26 passed)
     - -336.4
     - -24,280
     - -23.9 ps at FF (both modes), -17.2 ps at SS
     - none reported
     - 0
     - 37,924 cells placed
     - closure_fifth_pass.rst
   * - flat timing of the block, fifth closure pass
     - block
     - the slice of b6b2315 and the top above
     - flat timing, both modes, SS and FF
     - -360.7
     - -71,444
     - -26.5 ps at FF, -26.7 ps in shift
     -
     -
     - 194,436 cells
     - closure_fifth_pass.rst
   * - slice, ECO with setup sizing and the delays step, on the clean build's routed slice
     - slice
     - b6b2315 (RTL and stages to routing), 61d1c65 (ECO)
     - GDS, recorded sign-off (SIGNOFF PASS, 28 passed)
     - +7.6
     - 0
     - met (+4.4 ps at FF)
     - none reported
     - 0
     - 17 cells added or resized; 52.25% of the core used
     - closure_sixth_pass.rst
   * - top trial, clock gates split by region and held through the tree builder
     - top
     - b6b2315 (RTL, placement), 3ff9cc8 (clock tree stage)
     - routing, sign-off's slack, clocks and electrical checks on the routed level
     - -366.3
     - -41,180
     - -40.2 ps at FF, -55.1 ps in shift (before the ECO)
     - none reported
     - 0
     - tree builder cloned nothing; clock pin slew 151.9 ps at TT on 35 pins
     - closure_sixth_pass.rst
   * - top trial, second ECO round (9 leaf nets split)
     - top
     - b6b2315 (RTL, placement), 3ff9cc8 and 61d1c65 (flow), the sixth pass's slice views
     - second ECO round routed, sign-off's slack, clocks and electrical checks
     - -317.4
     - -24,400
     - -10.4 ps at FF (5 endpoints), -7.1 ps at SS (1)
     - none reported
     - 0
     - clocks pass; no slew, capacitance or fanout miss
     - closure_sixth_pass.rst
   * - ``make signoff`` from an empty ``build/``, slice
     - slice
     - 6364dd6
     - GDS, recorded sign-off (SIGNOFF PASS, 28 passed)
     - +7.4
     - 0
     - met (+4.4 ps at FF)
     - none reported
     - 0
     - 5,980.4 um2 of cells; 52.25% of the core used
     - closure_seventh_pass.rst
   * - ``make signoff`` from an empty ``build/``, top clock tree with gates left in place
     - top
     - 6364dd6
     - clock tree (routing stopped)
     - -343.1
     - -32,410
     - -265.2 ps after the tree's repair (5,387 hold buffers)
     - not run
     - not run
     - group means 861.4 to 975.1 ps at SS
     - closure_seventh_pass.rst
   * - top clock tree with every gate at its registers' centre, scratch folder
     - top
     - 6364dd6 (placement), 2d16b2f (clock tree stage)
     - clock tree
     - -321.6
     - -28,470
     - -212.5 ps after the tree's repair (5,173 hold buffers)
     - not run
     - not run
     - group means 881.3 to 912.1 ps at SS
     - closure_seventh_pass.rst
   * - second ``make signoff`` from an empty ``build/``, slice
     - slice
     - bfdf843 (slice stages, whose slice inputs are those of 6364dd6), 60fbb68 (sign-off)
     - GDS, recorded sign-off (SIGNOFF PASS, 28 passed)
     - +7.4
     - 0
     - met (+4.4 ps at FF)
     - none reported
     - 0
     - the first build's figures, every one
     - closure_seventh_pass.rst
   * - second ``make signoff`` from an empty ``build/``, top
     - top
     - 60fbb68
     - global routing (detailed routing stopped at the end of the session)
     - -321.6
     - -28,470
     - the flow's -212.5 ps after the tree, a false miss of its two-corner session (5,173 hold buffers)
     - none
     - not run
     - the first build's clock tree, exactly
     - closure_seventh_pass.rst
   * - top clock tree stage with and without the ``clk`` to ``clk_axi`` hold exception, on slice views of the clock tree stage, scratch folder
     - top
     - e8ae360 and its parent
     - clock tree
     - -359.6 (both)
     - -39,890 (both)
     - without: -257.4 ps, TNS -8,295 ps, 4,982 delay cells; with: -49.8 ps, TNS -56.3 ps, 4,794 delay cells (the repair's own figures)
     - not run
     - not run
     - trial views only; global routing on them overflowed (10)
     - closure_eighth_pass.rst
   * - slice from an empty ``build/`` for the released views, and its sign-off
     - slice
     - ae15e61 (slice stages, slice inputs of 6364dd6), 3d18b82 (sign-off)
     - GDS, recorded sign-off (SIGNOFF PASS, 28 passed)
     - +7.4
     - 0
     - met (+4.4 ps at FF)
     - none reported
     - 0
     - the seventh pass's figures, every one; built in 2 h 17 min; the same databases through routing on 6 threads
     - closure_eighth_pass.rst
   * - top on the released slice views
     - top
     - 3d18b82
     - clock tree, global routing
     - -321.6
     - -28,470
     - -23.5 ps after the tree's repair without the excepted paths (4,871 hold buffers)
     - none
     - not run
     - the seventh pass's clock balance, exactly
     - closure_eighth_pass.rst
   * - make signoff from an empty build folder
     - top
     - 32f82f3
     - sign-off run (drc, levels and verdict not read)
     - -297.9 (sign-off, SS)
     - -20,570
     - met at every corner, +3.9 ps at FF
     - none
     - 0 after routing
     - one slew pin at 322.1 ps against 320 ps
     - closure_ninth_pass.rst
   * - make signoff from an empty build folder
     - slice
     - 32f82f3
     - sign-off run
     - +7.4 (sign-off, SS)
     - 0
     - +4.4 ps at FF
     - none
     - 0
     - SIGNOFF PASS, 28 passed; released views equal
     - closure_ninth_pass.rst
