Slice placement and the index grant path
========================================

These runs took the slice through synthesis, scan swap and stitching,
floorplan, power grid and global placement with repair (``make
place-slice``, 8 threads). Timing is at SS with ideal clocks, 30 ps of
uncertainty and the 5% and 10% derates of the SDC, from the flow's
``3_detailed_place.rpt``.

Flat or hierarchical synthesis
------------------------------

On one copy of the RTL, flat synthesis gave fewer cells and better timing
than hierarchical synthesis with ``SYNTH_MINIMUM_KEEP_SIZE = 0``, so the
slice is synthesized flat. Cell names keep their module path.

==================  =======  ======  ========  =========
synthesis           cells    SLVT    WNS (ps)  TNS (ps)
==================  =======  ======  ========  =========
hierarchical        32,283   20.7%   -29.6     -320
flat                31,314   11.0%   -15.7     -168
==================  =======  ======  ========  =========

The grant into the pick register
--------------------------------

After the index requester changed to pick its waiting slots in turn (see
the index cache fill livelock record), the worst path became the grant from
the bank:

.. code-block:: text

   Startpoint: ireq_ready (input port clocked by clk)
   Endpoint: u_index_req.pick_slot[1]$_SDFFCE_PP1P_
       700.00  input external delay
       ... OR3x1, AND2x2, OA211x2, AND5x1, AOI21x1
       -60.22  slack (VIOLATED)

The slice's budget leaves the grant about 170 ps inside the slice, and
synthesis had folded it five gates deep into the encoding of the next pick.
The fix computes every enable that the grant moves in one gate after it
(``pick_load = pick_load_early | pending_any & ireq_ready``), keeps those nets
through synthesis, and clears a picked slot's pending flag through a single
select.

==========  ===============================  ========  =========
commit      change                           WNS (ps)  TNS (ps)
==========  ===============================  ========  =========
241c3fd     pick in turn                     -60.2     -1,393
d65b4ee     grant in one gate, kept nets     -52.9     -1,184
932b3c7     pending flag through one select  -44.8     -1,030
==========  ===============================  ========  =========

The worst path is still the grant into ``pick_slot``. The last figure is
within 5% of the period (-47 ps). At 932b3c7 the placed slice is 193.5 by
129.1 um, with 31,508 standard cells after synthesis, 11.1% of them SLVT,
7,263 scan flops in 8 chains of 907 or 908, and a placed utilization of 48.9%.

Not run: clock tree, hold repair, routing, and any corner other than SS.
