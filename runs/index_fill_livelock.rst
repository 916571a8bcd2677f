Index cache fill livelock
=========================

The latency bench (``make -C tests/latency latency``, 24 seeds) hung on
seeds 19 and 24 at commit ef9b5c6. The draw never finished:

.. code-block:: text

   seed 19: bank 1 fill open on set 55 with both beats landed, written rows
     stay 0001 from cycle 7957; the bank is read in every cycle from 7869;
     STATUS 0x00000000 after 20,006 cycles, 203 raster beats outstanding

Diagnosis
---------

A bank writes a landed line into its data SRAMs only in a cycle without a
grant, or with grants only for the set being filled. The only request for
the filling set was slice 1's reorder slot 15. Each slice picked its waiting
requests oldest first, and its older slots kept retrying misses to other sets
of the same bank, which cannot start a fill while one is open. With four
slices requesting every cycle, slot 15 was never picked, the bank never had a
cycle for the fill, and no other fill could start.

Fix
---

A slice now picks its waiting requests in turn, starting after the slot it
picked last (``plr_index_req``), so the slot that waits for the filling line
is sent within sixteen picks, and each of its grants lets the bank write one
row. The interface specification states the rule and why a fill always ends.

Result
------

==============================  ==============  ==============
latency bench, 24 seeds         ef9b5c6         241c3fd
==============================  ==============  ==============
seeds passing                   22              24
fill latency                    2               2
index round trip on a hit       4 to 7          4 to 7
feedthrough latency             4               4
==============================  ==============  ==============

The starvation of a fill by sustained hits to other sets of its bank from
slices that never ask for the filling line is not excluded by this rule, so
a fill may wait for as long as such traffic lasts. No run has shown it.
