First testbench run on the whole RTL
====================================

The top-level testbench was written from the interface specification
alongside the RTL and first run on the complete design through
``signoff run signoff/plr_top.toml --only lock,design,bench`` (commit
3f808c3 and its working tree). Six of the twelve runs failed:

.. code-block:: text

   fail run/test=regs,axi_phase=1: ERROR at 1441000 ps: STATUS 00000001: IDLE
     without DONE while the draw runs, read on edge 1535, 74 cycles after the START edge
   fail run/test=sweep: ERROR at 575000 ps: START sweep 2: DONE set, but the
     programmed draw of 4 tiles read nothing and sent no beat

The random runs failed in the same way as the register run.

Diagnosis
---------

IDLE is a level that the register block reads straight from the ``clk``
domain, while DONE reaches STATUS as an event held until the next
``clk_axi`` edge. On the edge where DONE was being sampled, a read saw
IDLE set and DONE clear. The register block now keeps IDLE low while a
DONE event is on its way.

In the sweep, ``rst_axi_n`` was asserted on the first or second ``clk``
cycle after the edge that took the START write. Dispatch latched the bases
and the tile count one ``clk`` edge after the START pulse, and by then the
reset had already cleared the registers, so the draw ran with a tile count
of 0. Dispatch now latches them on the edge that takes START into ``clk``,
which is itself a ``clk_axi`` edge, so it sees the values from before the
reset.

Result
------

=====================  ===========  ==========
run                    before       after
=====================  ===========  ==========
bench runs passing     6 of 12      12 of 12
peak triangles/cycle   4.0          4.0
=====================  ===========  ==========

Gate-level simulation, coverage and mutants were not part of this run.
