Slice clock tree
================

The slice's clock tree was built three times at commit ad54c1e with the flow
of commit 1774f65 (``make cts-slice``, 8 threads, then 4). Each run takes the
SRAM and register file clock pins off the clock net before the tree and taps
each one, after the tree, on the input net of the leaf buffer nearest to it,
so that it is clocked one buffer stage ahead of its registers. Timing is then
repaired against the committed SDC, read again with the built tree. The
figures are the flow's own, at SS and FF with placement parasitics.

Clock gates on the lookup's stage registers
-------------------------------------------

The tree builder puts every clock gate on a separate tree, balanced against
the registers by the delay of its gated branch. In the first run the gates
were clocked at about 133 ps and the registers at 360 to 400 ps, and three
delay buffers were put in front of the register tree. The five gates whose
enables come from the lookup's stall and advance missed setup, because the
enables start at flops that are clocked about 200 ps later:

.. code-block:: text

   u_vc_lookup.u_s_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1088.25 1153.94  -65.68 (VIOLATED)
   u_vc_lookup.u_l1_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1066.14 1128.06  -61.92 (VIOLATED)
   u_vc_lookup.u_g_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1094.20 1155.85  -61.65 (VIOLATED)

The gated branches also left hold skew to the ungated stages around them,
and hold repair put 2,686 buffers in, some on setup paths (a 162 ps
``HB4xp67`` on the tag read address path). We replaced the five gates with
plain load enables in ``plr_vc_lookup``. The stall now drives about 380 flop
enables through a buffer tree instead of five gates.

SRAM taps on the gates' tree
----------------------------

The first two runs counted a buffer as a leaf when it drove no other tree
buffer. The tree builder's delay buffers in front of the clock gates passed
that test, and two record SRAMs were tapped there, 265 ps ahead of their
registers, which cost their address inputs 112 ps of setup. A leaf is now a
buffer that drives register clock pins.

Index grant budget
------------------

After the tree the worst paths ran from ``ireq_ready`` into the request pick
registers, with 205 ps of logic after a 700 ps input budget, and the
capturing flops 37 ps ahead of the mean clock arrival. The request itself
left the slice about 140 ps after the mean arrival against a budget of
237.5 ps. The split moved 60 ps to the input (640 ps) and took 50 ps from
the output (750 ps). The top keeps 482.5 ps for the wire out, the
arbitration and the wire back.

Result
------

==========================  ==================  ==================  ===========================
figure                      first run           plain enables       plain enables, new taps
                                                                    and grant budget
==========================  ==================  ==================  ===========================
clock gates                 58                  53                  53
register sinks              1,948               2,323               2,323
setup WNS at SS             -58.7 ps            -50.4 ps            -7.4 ps
setup TNS                   -2,535 ps           -1,308 ps           -7.4 ps
hold WNS                    +5.4 ps             -10.8 ps            +1.8 ps
hold buffers                2,686               34                  125
==========================  ==================  ==================  ===========================

The hold miss of the second run was at ``u_index_req.pick_valid`` from
``ireq_ready``, whose minimum input delay of 0 ps repair could not pad
without breaking that path's setup. Its hold is met in the third run.

Not measured here: clock skew and insertion delay with routed parasitics,
which the project's clock report gives on the final database.
