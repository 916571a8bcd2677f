Top placement
=============

The top was synthesized with the slices as black boxes and placed with four
abstracts of the placed slice in a row in R0 (``make place-top``, 8 threads,
commit d3d4201). Its core is 824.3 by 217.1 um, wider than the planned
780 um because the slice came out at 193.5 um; the channels are 9.98 um.

Routability-driven placement did not converge
---------------------------------------------

With ``GPL_ROUTABILITY_DRIVEN = 1`` the placer's congestion estimate stayed
above its target, and the run was stopped after 22 minutes with the density
overflow oscillating between 0.55 and 0.59:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 1718.3433
   [INFO GPL-0042] Number of overflowed tiles: 40171 (7.27%)
   [INFO GPL-0043] Average top 0.5% routing congestion: 1.3854
   ...
   5420 |   0.5667 |  6.601658e+05 |   -0.20% |  6.69e-09

The top is now placed for density and timing alone. The estimate points at
the bus band above the spine's SRAMs, which is the band that the design
review's finding R8 sized. Global routing has not run, so the congestion
there is not yet measured.

The slice's timing model and the clock port's driver
----------------------------------------------------

The first placement against the new views read a WNS of -2,932 ps:

.. code-block:: text

   Startpoint: u_slice3 ... Endpoint: u_ireq_xbar/lookup_tag[13]
   -3055.58 -2148.07   macro clock tree delay

The SDC drives the clock port with a BUFx2, which the sign-off checks ask
for, and write_timing_model counted that driver into the unbuffered clock net
of the placed slice's 7,263 flops. The views are now written from a copy of
the stage's SDC without the clock driver. The model still holds the clock
net's own wire delay of the unbuffered placed slice (about 1 ns at SS), so
the top's figures below rest on a clock insertion that the slice's tree will
replace.

Result
------

=========================  ==============  ==============
figure                     first views     views without the clock driver
=========================  ==============  ==============
worst setup slack at SS    -2,932 ps       +31.9 ps
TNS                        -4,886,565 ps   0
design area with macros    110,691 um2     110,691 um2
=========================  ==============  ==============

The top's own logic is 22,624 cells at synthesis (6,049 flops, 47 clock
gates, 22.5% SLVT), against the estimate of 14,000 and the ceiling of 28,000.

Not run: global routing and its congestion map, the clock tree, hold,
and flat timing across both levels.
