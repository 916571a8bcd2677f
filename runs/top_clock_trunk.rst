Top clock trunk
===============

The first pass let the tree builder balance the slices' clock pins against the
top's registers. It took each slice's insertion delay from the slice model
(237 to 474 ps at SS) and answered with chains of up to 18 delay buffers, which
spread the top's registers from about 640 to 1,440 ps at SS and drove most of
the top's and the flat timing misses (run record Top routing and first
sign-off). These trials built the new trunk on the first pass's top placement
(``3_place.odb`` of commit d744ce3) with the first pass's slice views, through
the flow's own tree stage (``do-cts``, 4 threads), and measured arrivals with
placement parasitics in one corner a session.

Trunk and roots
---------------

``flow/plr_top/clock_trunk.tcl`` draws an H-tree of BUFx16f from the ``clk``
port to the four slice pins (design plan, Clocks) and hangs the top's own
registers below a buffer under each slice pin. The tree builder then works on
the roots' nets and the clock gates' nets only (``-clk_nets``).

The first trial stopped at once with CTS-0056: ``-clk_nets`` is split at spaces
by the builder, and a Tcl list of names with escaped brackets keeps its braces.
The names are now joined with spaces. The second trial built the tree, but the
builder's repair of long clock wires put a buffer into one branch of the trunk
(``max_length14368`` ahead of slice 2's pin), so ``-repair_clock_nets`` is left
out.

.. list-table:: Mean register arrival, placement parasitics (ps)
   :header-rows: 1

   * - trial
     - slice pins SS
     - free SS
     - gated SS
     - free FF
     - gated FF
   * - one root per group, clock gates among the registers
     - 159
     - 305
     - 335
     - 182
     - 198
   * - separate roots for registers and gates, 4 and 2 stages
     - 159
     - 356
     - 372
     - 213
     - 221
   * - 6 register stages and 3 gate stages
     - 159
     - 390
     - 391
     - 234
     - 233

All four slice pins arrive within 0.1 ps of each other (148.1 to 170.5 ps early
to late at SS), against 490 to 565 ps in the first pass. The rebuilt slice's
registers sit at a mean of 227 ps at SS and 133 ps at FF behind its pin after
its tree (placement parasitics), so the top's registers should sit at about
386 ps at SS and 229 ps at FF. The last trial is within 5 ps of that at both
corners. The setup WNS at the end of the tree stage went from -375 ps
(first trial with a root per group) to -152 ps, with the first pass's slice
views still in place.

What stays open
---------------

The stage counts were set on the first pass's placement and the rebuilt slice's
tree before routing. They are checked again by the clock report on the final
databases. The tree builder does not balance the trees under the roots against
each other, so the spread within the top's registers comes from the builder's
own trees (p10 to p90 of 30 ps at SS in the last trial, with a few gated
registers up to 130 ps early).
