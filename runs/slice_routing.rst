Slice routing and first sign-off
================================

The slice of commit 1774f65 (RTL) was taken from its clock tree to GDS with
the flow of commit bbcc2c1, less the scan enable repair that commit added
after this run (``make final-slice``, 8 threads), and signed off with
``signoff run signoff/plr_slice.toml -j 5 --record``. Stage times were 2.5
minutes for the tree, 4.4 for global routing, 76 for detailed routing
(19.9 GB peak) and 3 for the final report.

Two stops on the way
--------------------

Repair after global routing re-routed the net globally after each repeater
that it placed, and one net had held ``repair_design`` for over 30 minutes
when the run was stopped. Its stack showed
``RepairDesign::makeRepeater`` calling ``GlobalRouter::updateDirtyRoutes``.
The flow now skips that repair (``SKIP_INCREMENTAL_REPAIR = 1``) and
repairs after the tree only. The antenna check after global routing then ran
for six minutes, although the kit's technology LEF has no antenna rules, and
antenna repair is skipped too.

Routing
-------

Global routing had no overflow (27.9% of the M2 to M6 resources, 479,951 um).
Detailed routing converged from 18,565 violations to none in six passes
(18,565, 2,841, 2,138, 164, 34, 0).

Sign-off
--------

.. code-block:: text

   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.057863 ns (at least 0), u_vc_lookup.g_tags[0].u_tags.u_macro/rdata_out[48] to u_vc_lookup.entry_attr[0]$_DFFE_PP_/D; 264 of 15707 endpoints miss, by 5.303 ns in all
           fail hold/func/FF: -0.038958 ns (at least 0), ft_out_ready to u_ft_station.spare_valid$_SDFF_PN0_/D; 105 of 15707 endpoints miss, by 1.249 ns in all
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.12482 ns (at most 0.046875), u_mreq_arb.fill_held_tag[2]$_DFFE_PP_/CLK at 0.4452, mean 0.3204; 7 of 1531 port registers over
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 7322 pins over; worst u_vc_miss.record_data[2]$_DFF_P_/SE 91.93 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.1254 % (at most 0.5), 7.88 mV at u_vc_lookup.g_tags[3].u_tags.u_macro (141.178, 24.432)
   SIGNOFF FAIL plr_slice (not signed off): 22 passed; failed: structure, ir, slack, clocks, electrical

The 22 checks that passed include routing, drc, lvs, equiv, rtl, gatesim
(24 runs on the synthesized and the final netlist), coverage and mutants.
``structure`` failed on the 12 attribute bits of ``irsp_data`` that the
slice never reads, which are now listed with their reason, and passes
alone (``--only structure``). The other four are in ``signoff/pending``.

Causes
------

The SRAMs are clocked late, not early. The project's clock report (sign-off
extraction, SS) gives the tag register files 345 to 413 ps and the record
SRAMs 358 to 452 ps, against a mean of 336 to 342 ps at the registers around
them. Each SRAM clock pin joined the input net of the nearest leaf buffer.
The net that took the clock pins of two tag register files reached 150 fF in
the flow's final report, and its slew 264 ps, and the record SRAMs sit up to
92 um from their leaf buffers. The worst
setup path starts at such a tag register file. Each SRAM needs a buffer of
its own, fed one stage further up the tree.

Hold misses are at ports whose minimum input delay of 0 ps counts from the
mean clock arrival, at flops that are clocked up to 39 ps later. With no
repair after routing, nothing corrected the change in clock arrivals from
the tree's estimate to the routed wires. An ECO stage on the routed
database is the next step for both setup and hold.

Placement's repair took ``scan_en`` and ``test_mode`` as constants, from the
case analysis of the functional SDC, and never buffered them. The flow now
runs ``repair_design`` after it releases them, which at the top buffered six
such nets with 520 buffers.

The slice's grid (M5 straps of 0.12 um and M6 straps of 0.288 um, both at a
pitch of 5.4 um) drops 1.13% at the tag register files against its share of
0.5%. The plan expected a few tenths of a percent.

==========================  ==================  ===================
figure                      after the tree      signed off, routed
==========================  ==================  ===================
setup WNS at SS             -7.4 ps             -57.9 ps
setup TNS                   -7.4 ps             -5,303 ps
hold WNS                    +1.8 ps             -39.0 ps (FF)
DRC                                             0
utilization                                     51.8%
power (workload, TT)                            89.6 mW
==========================  ==================  ===================

The tree's figures use placement parasitics and the flow's own timing, and
the routed ones the sign-off command's extraction.
