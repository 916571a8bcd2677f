Top trial on the treed slice
============================

Before the slice was routed, the top was taken through placement, its clock
tree and global routing on views of the slice written from the slice's clock
tree stage (``ABSTRACT_SOURCE = 4_cts``), to find the top's own faults early.
The run used commit 1774f65 with the flow settings of the next commit, four
threads, and the top's synthesized netlist of commit d65b4ee (the top's RTL
has not changed since). The views carry the slice's clock insertion from its
tree: 254 to 437 ps at SS and 155 to 314 ps at FF. The routed slice's views
replace them for the real run.

Unconnected rails between the index SRAMs
-----------------------------------------

Placement stopped at the supply check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (459.864um, 0.531um) - (463.806um, 0.549um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.
   place check: VSS: PSM-0069

The slice had grown by 0.9 by 0.5 um with the lookup's plain enables, so the
top's core grew and the index banks moved. The channel between a bank's
second data SRAM and its tag SRAM was 8 um, which leaves 4 um of rows between
the 2 um halos, less than the M5 strap pitch of 5.4 um. In this position no
VSS strap crossed it. Both pin channels are now 10 um, so every channel has
6 um of rows and always holds one strap of each net.

Global routing
--------------

Global routing on M2 to M7 ended without overflow, which is the measurement
that design review item R8 asked for. No layer overflowed anywhere, so the band above the spine's SRAMs,
which carries the east-west buses, did not either.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2044449        388582           19.01%             0 /  0 /  0
   M3             2567738        226814            8.83%             0 /  0 /  0
   M4             1977570        353651           17.88%             0 /  0 /  0
   M5             1956110         89081            4.55%             0 /  0 /  0
   M6             1303678        269681           20.69%             0 /  0 /  0
   M7             1308389          1709            0.13%             0 /  0 /  0
   Total         11157934       1329518           11.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 834498 um

Clock tree
----------

The tree builder reads each slice's insertion delay from its timing model
and puts the slices and the top's 47 clock gates on one tree, and the top's
1,157 ungated registers on another. It delayed the register tree by 18
delay buffers (about 390 ps) to meet the slices, and the clock port at the
spine's west end reaches the tree's root at the centre through four long
wire buffers (about 220 ps). The top's ungated registers came out at 640 to
1,440 ps, and gated ones from about 1,030 ps, against slice pins at about
490 to 565 ps. The top then read, after the flow's repair:

.. code-block:: text

   worst slack max -422.15
   worst slack min -1116.82
   tns max -151406.09

Hold repair placed two buffers and stopped, because every hold fix broke
setup on the same path. The worst hold path runs from ``u_slice1`` into
``u_ireq_xbar/pointer[1]``, whose clock arrives 520 ps after the slice's
registers. The top's clock tree is therefore the main open item of the top:
it needs a trunk from the west port along the spine, with the slices fed
ahead of the top's registers by their insertion delay, in place of the
builder's balancing chains.

Not done in this trial: detailed routing, and any timing with extracted
parasitics.
