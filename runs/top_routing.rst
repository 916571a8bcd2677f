Top routing and first sign-off
==============================

The top was built on the views of the routed slice (run record Slice routing
and first sign-off) with the flow of commit d744ce3, which buffers scan
enable after the tree (``make final-top``, 10 threads), and signed off with
``signoff run signoff/plr_top.toml -j 8 --record``. Its GDS is the assembled
block, with the slice's GDS merged into each of the four instances. Stage
times were 4 minutes for global placement, 4.6 for the tree, 3.5 for global
routing and 44 for detailed routing (20.2 GB peak).

Clock tree
----------

The tree came out as in the trial on the treed slice (run record Top trial on
the treed slice). The builder balanced the slices, through their timing
model's insertion delay, and the 47 clock gates against the register tree,
and after the tree the flow read a setup WNS of -404.0 ps and a hold WNS of
-1,099.9 ps. Hold repair placed 60 buffers and stopped, since every further
fix broke setup on the same paths. The repair after the tree also buffered
the six nets that scan enable and test mode drive, with 520 buffers, which
placement had left alone.

Routing
-------

Global routing had no overflow, at 11.9% of the M2 to M7 resources
(835,267 um). Detailed routing converged from 14,963 violations to none.
The top's signal wires cross the slices on M7 only, as the slices' views
block M1 to M6.

Sign-off
--------

.. code-block:: text

   FAIL  slack        25 of 42 items passed
           fail setup/func/SS: -0.45276 ns (at least 0), g_bank[0].u_bank/walking$_SDFF_PP1_/QN to u_slice2/ireq_ready; 1696 of 15583 endpoints miss, by 176.7 ns in all
           fail hold/func/SS: -0.78633 ns (at least 0), scan_in[1] to u_axi_regs/bvalid_state$_SDFFE_PN0P_/SI; 816 of 15583 endpoints miss, by 74.81 ns in all
   FAIL  clocks       8 of 13 items passed
           fail port_skew/func/SS/clk: 0.098942 ns (at most 0.046875), u_fill_bus/table_fill_data[150]$_DFF_P_/CLK at 0.8803, mean 0.9792; 276 of 357 port registers over
           fail slew/func/TT: 213.63 ps (at most 60), u_irsp_xbar/g_slice[0].far_tag[1]$_DFF_P_/CLK; 13 of 6049 pins over
   FAIL  electrical   1 of 13 items passed
           fail slew/func/SS: 270 pins over; worst wire14448/Y 7.122 ns (at most 0.32), wire14691/Y 7.118 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 6.4889 % (at most 2.5), 45.4 mV at u_slice0 (107.76, 144.177)
           fail drop/VSS: 6.876 % (at most 2.5), 48.1 mV at u_slice2 (516.576, 143.793)
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 3656 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...
   FAIL  structure    5 of 6 items passed
           fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": axi_bresp[0], axi_rresp[0]

.. code-block:: text

   FAIL  levels       0 of 1 items passed
           fail plr_slice: build/signoff/plr_slice/report.json says FAIL
   SIGNOFF FAIL plr_top (not signed off): 21 passed; failed: equiv, rtl, structure, ir, slack, clocks, electrical, levels

The 21 checks that passed include drc (366 windows of the assembled GDS,
39 minutes), lvs, routing, gatesim, coverage, mutants, crossings, sdc and
constrained. The workload's power is 424.6 mW for the block.

The project's own checks on the same databases (``make checks``, with the
top's parasitics from the flow's extraction, since the sign-off run had not
ended when they started) give:

.. code-block:: text

   ps                          func_SS    func_FF   shift_SS   shift_FF
   setup WNS                   -589.9*    -190.6      928.5*     933.2
   hold WNS                    -933.5*    -560.5*    -929.4*    -557.8*
   crossing hold               -251.3*    -257.3*    -251.3*    -257.3*
   hold inside u_slice0         -19.8*     -37.0*     -19.8*     -37.0*
   FAIL port budgets: 49 items failed
   VDD              1.125         6.489     7.614     53.28        3
   PASS SLVT share (block 5.96%)
   SCAN PASS (8 chains of 4,383 to 4,388 flops through slices 0 to 3)

The routed block has 197,440 cells without fillers, taps and decaps: 39,186
in each slice and 40,696 of the top's own, against the specification's estimate
of about 118,000. The top grew from 22,624 cells at synthesis, mostly by
buffers on its long spine wires (5,076 in placement's repair) and port
buffers (2,704).

Causes
------

The setup and hold misses come from the clock tree. The worst setup path
ends at a slice's ``ireq_ready`` pin, whose capture is the slice's register
behind its own insertion delay, and the worst hold paths start at scan and
slice outputs into top registers that are clocked late. The top needs a
trunk from the west port along the spine, with the slices fed ahead of the
top's registers by their insertion delay, in place of the builder's
balancing chains, and then a repair stage on the routed database.

The slew misses sit at the buffers that drive the slices' ``scan_en`` pins.
Inside the slice that pin fans out to 7,263 scan enable pins without a
buffer (run record Slice routing and first sign-off), so its timing model
gives it the capacitance of the whole net. The slice's rebuild with the
scan enable repair removes the load.

The static drop is measured from the bumps, modelled as feed points on
every M9 strap under each 16 um pad (``signoff/plr_top.bumps.toml``, written
by ``scripts/bump_sources.tcl``), down to the slices. Each slice draws about
90 mW at the workload's typical corner, about 3.6 W/mm2, against the 2 W/mm2
that the plan took for its SRAM rows, and the worst drop is inside the slice
outlines. The grid between M6 and M9 over the slices needs more metal, and
the slice's power estimate needs a look, since the typical-only SRAM views
and the macro figures of the specification dominate it.

``equiv`` and ``rtl`` fail on the slices' scan inputs: the top's stitch
connects ``u_slice0/scan_in`` to the end of the top's own chains, and
``[[inserted]]`` can list only ports. That row is marked as the sign-off
command's limit in ``signoff/pending``, with the scan shift simulation as
the check that stands in. ``structure`` fails on the two response bits that
are always 0 (OKAY or SLVERR only), which are now listed with that reason.
