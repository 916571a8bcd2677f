Slice internals
===============

A slice works on one tile job at a time at its front end and keeps the later
stages busy with the tiles before it. The list fetch reads the tile's list
into a ring in the list buffer, the range expander turns the words into
primitive IDs, and the index requester turns the IDs into index triples in
list order. The vertex cache (``plr_vc_lookup``, ``plr_vc_miss`` and
``plr_tri_queue``) adds the three vertex records and slots, and the raster
output register sends the beats. ``plr_mreq_arb`` merges the fabric requests
of the list fetch and the vertex cache and routes the fills back. The
attribute bus station is independent of the rest.

==================== ===================================================== =================================================
unit                 function                                              latency with no stall
==================== ===================================================== =================================================
``plr_list_fetch``   beat requests, four landing slots, list buffer writes job to ``lreq_valid`` 2, fill to ``list_wen`` 2
``plr_range_expand`` ring reads, word queue, expansion to IDs              word counted to ``id_valid`` 5
``plr_index_req``    request register, reorder buffer of 16 slots          ID to ``ireq_valid`` 3, answer to ``tri_valid`` 3
``plr_vc_lookup``    tag read and compare, allocation, invalidation walk   triple to queue entry 4
``plr_vc_miss``      vertex reads and record fills                         allocation to ``vreq_valid`` 3, fill to record 1
``plr_tri_queue``    triangle queue, record reads, beat assembly           queue entry to ``out_valid`` 3
``plr_rast_out``     two-entry raster output register                      1
``plr_mreq_arb``     request merge, fill input register and routing        request 1, fill 1
``plr_ft_station``   two-entry attribute bus station                       1
==================== ===================================================== =================================================

A latency counts from the cycle of the transfer at a unit's input to the
first cycle in which the result is valid at its output.

Internal links
--------------

The tables below give the nets by their names in ``plr_slice``. Every
internal valid/ready link follows the link rules of the interface
specification. In addition, every ready inside the slice depends only on
the receiving unit's registers, never on the valid or payload of the same
cycle, so no path runs combinationally from one unit's valid through
another unit and back. ``ireq_ready`` at the port is the only exception.
Signals without a ready (``lfill_*``, ``vfill_*``, ``list_free``,
``walk_*``, ``vc_alloc``) are taken in the cycle in which they are valid.

Tile jobs
~~~~~~~~~

The slice takes a job into a holding register and passes it to the list
fetch in the next cycle, unless an invalidation walk is due. ``job_ready``
is a register and is low while the holding register is full, during reset
and during every walk.

=================== ===== ============================ ==============================================
signal              width from and to                  meaning
=================== ===== ============================ ==============================================
``fetch_job_valid`` 1     ``plr_slice`` to list fetch  a held job that no walk is waiting for
``fetch_job_ready`` 1     list fetch to ``plr_slice``  no tile being requested, length queue not full
``held_list_addr``  35    ``plr_slice`` to list fetch  beat address of the list
``held_list_words`` 16    ``plr_slice`` to list fetch  list length in words
``tile_valid``      1     list fetch to range expander a tile length is queued
``tile_ready``      1     range expander to list fetch the expander is between tiles
``tile_words``      16    list fetch to range expander list length of the oldest queued tile
=================== ===== ============================ ==============================================

The length queue holds two tiles, so the list fetch can start the next
tile's requests while the expander still reads the one before.

List buffer ring
~~~~~~~~~~~~~~~~

The list buffer (``plr_rf_128x64``) is a ring of 128 words. The list fetch
writes it through registered write ports and counts the written words in
``list_written``, which moves on the edge that writes the row. The range
expander compares its own read count with ``list_written`` and reads a row
at the earliest in the cycle after the count shows it, so it never reads a
row on the edge that writes it.

================ ===== ============================= ==========================================
signal           width from and to                   meaning
================ ===== ============================= ==========================================
``list_wen``     1     list fetch to list buffer     write a word
``list_waddr``   7     list fetch to list buffer     ``list_written`` [6:0]
``list_wdata``   64    list fetch to list buffer     the word
``list_written`` 8     list fetch to range expander  words written, modulo 256
``list_ren``     1     range expander to list buffer read a word, data in the next cycle
``list_raddr``   7     range expander to list buffer read count [6:0]
``list_rdata``   64    list buffer to range expander the word
``list_free``    1     range expander to list fetch  one cycle for each word read, a cycle late
================ ===== ============================= ==========================================

The list fetch keeps at most 128 words between its writes and the
``list_free`` pulses, so it stops draining its landing slots when the
expander falls behind.

Primitive IDs and index triples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ===== ==================================== =======================================
signal        width from and to                          meaning
============= ===== ==================================== =======================================
``id_valid``  1     range expander to index requester    a primitive ID or an empty beat
``id_ready``  1     index requester to range expander    a reorder slot is free
``id``        16    range expander to index requester    the ID, 0 for an empty beat
``id_last``   1     range expander to index requester    the tile's final beat
``id_empty``  1     range expander to index requester    a beat with no primitive
``tri_valid`` 1     index requester to ``plr_vc_lookup`` an index triple or an empty beat
``tri_ready`` 1     ``plr_vc_lookup`` to index requester the lookup takes the triple
``tri_idx0``  16    index requester to ``plr_vc_lookup`` entry bits [15:0], 0 for an empty beat
``tri_idx1``  16    index requester to ``plr_vc_lookup`` entry bits [31:16], 0 for an empty beat
``tri_idx2``  16    index requester to ``plr_vc_lookup`` entry bits [47:32], 0 for an empty beat
``tri_attr``  4     index requester to ``plr_vc_lookup`` entry bits [51:48], 0 for an empty beat
``tri_last``  1     index requester to ``plr_vc_lookup`` the tile's final beat
``tri_empty`` 1     index requester to ``plr_vc_lookup`` a beat with no triangle
============= ===== ==================================== =======================================

The expander marks ``id_last`` exactly as the interface specification sets
``last``: on the final ID of the final word, or on the one empty beat that
ends a tile whose final word emits nothing. An empty beat always has
``id_last`` set. The vertex cache must carry an empty beat through all three
of its units in order with the triangles around it, look nothing up for
it, and send it as a raster beat with ``empty`` and ``last`` set and every
other bit 0.

Vertex cache boundary
~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===================================== ============================================
signal          width from and to                           meaning
=============== ===== ===================================== ============================================
``vreq_valid``  1     ``plr_vc_miss`` to ``plr_mreq_arb``   vertex beat read
``vreq_ready``  1     ``plr_mreq_arb`` to ``plr_vc_miss``   the holding register is empty
``vreq_addr``   35    ``plr_vc_miss`` to ``plr_mreq_arb``   ``vtx_base`` plus index [15:1]
``vreq_tag``    4     ``plr_vc_miss`` to ``plr_mreq_arb``   sent as ``mreq_tag`` 16 plus this tag
``vfill_valid`` 1     ``plr_mreq_arb`` to ``plr_vc_miss``   a vertex beat has returned
``vfill_tag``   4     ``plr_mreq_arb`` to ``plr_vc_miss``   its ``vreq_tag``
``vfill_data``  256   ``plr_mreq_arb`` to ``plr_vc_miss``   the beat, the even vertex in [127:0]
``vtx_base``    35    ``plr_slice`` to ``plr_vc_miss``      vertex-record buffer base [39:5] of the draw
``out_valid``   1     ``plr_tri_queue`` to ``plr_rast_out`` assembled raster beat
``out_ready``   1     ``plr_rast_out`` to ``plr_tri_queue`` at most one beat held, a register
``out_tri``     420   ``plr_tri_queue`` to ``plr_rast_out`` the beat in the raster beat format
``walk_start``  1     ``plr_slice`` to ``plr_vc_lookup``    start the invalidation walk, one cycle
``walk_busy``   1     ``plr_vc_lookup`` to ``plr_slice``    the walk is running
``vc_alloc``    1     ``plr_vc_miss`` to ``plr_slice``      one cycle for each allocation
``lookup_idle`` 1     ``plr_vc_lookup`` to ``plr_slice``    the unit holds no triangle or miss
``miss_idle``   1     ``plr_vc_miss`` to ``plr_slice``      no vertex read or fill in flight
``queue_idle``  1     ``plr_tri_queue`` to ``plr_slice``    the queue is empty
=============== ===== ===================================== ============================================

The miss unit uses a vertex tag again only after its fill has returned, so
at most 16 vertex reads are outstanding. ``vfill_valid`` is high for one cycle, and
the miss unit must take the beat in that cycle. ``vtx_base`` is loaded when
a job passes to the list fetch. Because a draw's jobs all carry its base and
a new draw starts only after the slice is idle, the value is constant while
any miss of the draw is in flight.

``vc_alloc`` is registered once more to become ``stat_vc_miss``. Since the
port pulses once a cycle at most, the miss unit pulses ``vc_alloc`` once for
each allocation and spreads allocations that arrive together over the
following cycles.

The three cache units reach the record SRAMs and tag register files
through their own internal connections, which are listed with the cache's
design in the section Vertex cache.

Fabric requests and fills
~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ============================== =========================================
signal          width from and to                    meaning
=============== ===== ============================== =========================================
``lreq_valid``  1     list fetch to ``plr_mreq_arb`` list beat read
``lreq_ready``  1     ``plr_mreq_arb`` to list fetch the holding register is empty
``lreq_addr``   35    list fetch to ``plr_mreq_arb`` beat address
``lreq_tag``    2     list fetch to ``plr_mreq_arb`` landing slot, sent as ``mreq_tag`` 0 to 3
``lfill_valid`` 1     ``plr_mreq_arb`` to list fetch a list beat has returned
``lfill_tag``   2     ``plr_mreq_arb`` to list fetch its landing slot
``lfill_data``  256   ``plr_mreq_arb`` to list fetch the beat
=============== ===== ============================== =========================================

``plr_mreq_arb`` registers every fill once at the slice input and routes it
by ``fill_tag`` bit 4: clear to the list fetch, set to the vertex miss unit.
Each request source has a one-entry holding register. When the request
register is free and no other request waits, a request goes straight
through, so ``mreq_valid`` is high in the cycle after the transfer. When
both sources wait, they take turns.

Reorder and retry rules
-----------------------

List beats
~~~~~~~~~~

The list fetch gives each beat request the next of its four landing slots
in turn, and the slot number is the tag (0 to 3). A slot is reserved when
the request is loaded into the request register and freed when its last word
is written to the ring, so the outstanding reads and the held beats
together never exceed four. Beats return in any order and land in their
slots, but the slots drain in request order, one word a cycle. The final beat
of a list writes only the list's remaining words, so the ring holds each
tile's words exactly, back to back.

Index requests
~~~~~~~~~~~~~~

Every ID and every empty beat takes the next reorder slot in list order, and
the slot number is ``ireq_tag``. An empty beat is marked filled at once and
is never sent. The slots that wait to be sent are taken in turn, starting
after the last one picked, into a pick register and from there into the
request register, which keeps its ID and tag until ``ireq_ready``. Taking them
oldest first would let older slots that keep retrying misses starve a younger
slot whose line a bank is filling, and the bank needs that slot's grants to
write the fill.

The answer on ``irsp`` is registered on the edge after it arrives. An entry
fills its slot. A retry starts the slot's timer, and the ID goes into the pick
register again when the timer runs out, so the repeated ``ireq_valid`` for
it is high no earlier than eight cycles after the cycle in which
``irsp_valid`` brought the retry, and exactly eight when nothing else waits.
The head slot leaves as an index triple once it is filled, so triples leave
in list order whatever order the answers take. A slot is in use for 8
cycles when its request is granted at once and the answer is an entry, so
the 16 slots let IDs run at one a cycle while every request is granted in
its first cycle.

Reset and invalidation walk
---------------------------

The slice registers ``rst_n`` once and resets every unit from that register.
When ``rst_n`` is low at the port in cycle *k*, every ready and valid output
is low from cycle *k*\+2. When ``rst_n`` is high from cycle *k* on, the walk
starts in cycle *k*\+1, ``walk_busy`` is high from cycle *k*\+2 for the
64 cycles of the walk, and ``job_ready`` then rises in cycle *k*\+67.
``ft_in_ready`` rises in cycle *k*\+2.

A job with ``job_draw_start`` set is held while the slice drains. When
every unit is idle, ``walk_start`` is raised for one cycle, and the job
passes to the list fetch in the cycle after ``walk_busy`` falls.
``walk_busy`` must be high from the cycle after ``walk_start`` until the walk
ends. ``stat_idle`` is low while a job is held or a walk is due or running.

Status outputs
--------------

================ =====================================================
port             set in the cycle after
================ =====================================================
``stat_idle``    a cycle with no job held, no walk and every unit idle
``stat_tri``     a raster transfer of a beat with ``empty`` clear
``stat_tile``    a raster transfer of a beat with ``last`` set
``stat_vc_miss`` a cycle with ``vc_alloc`` high
================ =====================================================


Vertex cache
============

The vertex cache turns every index triple into three 128-bit vertex records
and their slot IDs, in list order. ``plr_vc_lookup`` owns the four tag
register files and runs the lookup pipeline. ``plr_vc_miss`` owns the
sixteen miss entries and sends the vertex reads. ``plr_tri_queue`` owns the
eight record SRAMs, the queue of looked-up triangles and a two-entry beat
buffer in front of the raster output. The queue's slot list doubles as the
reference table, and each queued corner carries its own wait-for-fill bit, so
apart from the tag rows the cache keeps no state for each slot.

======================= ===================================================== =================
parameter               value                                                 unit
======================= ===================================================== =================
``WAYS``                4                                                     ``plr_vc_lookup``
banks and sets          4 banks by index [1:0], 64 sets by index [7:2]        ``plr_vc_lookup``
miss entries            16, entry *n* is vertex read tag *n*                  ``plr_vc_miss``
queue entries           8 (``DEPTH``)                                         ``plr_tri_queue``
beat buffer             2 beats                                               ``plr_tri_queue``
======================= ===================================================== =================

``WAYS`` is a parameter of the lookup, but the 64-bit tag row and the 2-bit
way field of the slot ID fix it at 4, and the unit stops elaboration for any
other value.

Tag rows
--------

A bank keeps one register file row a set and one 16-bit entry a way, way *w*
in bits [16w+15:16w].

==================== ======================================
bits of entry *w*    contents
==================== ======================================
[7:0]                tag, index bits [15:8]
[8]                  valid
[11:9], way 0 only   the set's pseudo-LRU tree
all others           0
==================== ======================================

We keep the pseudo-LRU tree in the row rather than in 768 flops. L2 writes
the row on every lookup anyway, the victim's tag on a miss and the tree
always, so the tree reaches the next lookups through the same forwarding as
the tags. The invalidation walk writes every row to zero, which leaves every
way invalid and every tree at zero.

Bit 9 is the root of the tree, bit 10 the node of ways 0 and 1 and bit 11 the
node of ways 2 and 3. A set bit means that the upper side goes next (ways 2
and 3 at the root, way 1 or way 3 at a node). A lookup touches its way by
turning every node on the way's path away from it. A miss takes the lowest
invalid way that is not in use. Failing that it follows the tree from the
root, turning away from any side with no way that is free, so a way in use
is never the victim. When all four ways are in use there is no victim and
the lookup stalls. These are the replacement rules of the lookup pipeline
model.

Lookup pipeline
---------------

A triple passes five registers on its way to the triangle queue.

=============== ============================ ==================================================================
stage           register                     work
=============== ============================ ==================================================================
intake          skid register                holds a triple that arrives while the triangle register is busy
split           triangle register            picks the triangle's next group of lookups
L0              group register               drives every bank's tag read address
L1              L1 register                  compare with forwarding, hit or victim, stall
L2              L2 register                  tag row write, miss allocation, queue entry
L3              L3 register                  keeps the L2 write for forwarding
=============== ============================ ==================================================================

``tri_ready`` is a flop. It is high when the skid register will be empty and
no walk runs.

Equal indices are merged. Corner 1 joins corner 0 when their indices are
equal, and corner 2 joins the first corner with its index. The other corners
are owners, and each owner is one lookup. A group takes the owners in corner
order, at most one a bank, so different indices in one bank are a bank
conflict and wait for the next group. Examples:

======================== ====================== ==========================================
triangle                 banks                  groups
======================== ====================== ==========================================
(4, 5, 6)                0, 1, 2                one
(0x0105, 0x0106, 0x0205) 1, 2, 1                {0x0105, 0x0106}, then {0x0205}
(6, 6, 7)                2, 2, 3                one, corner 1 takes corner 0's slot
(8, 12, 16)              0, 0, 0                three
======================== ====================== ==========================================

The four banks move in lockstep with one group in each stage, and a group
that holds in L1 holds every bank. An empty beat is a group with no lookup
and takes one queue entry like a triangle.

In L1 every bank compares the row that its register file returns with the
writes of L2 and L3 forwarded over it. L2 has not written its row yet, and
L3's write landed on the edge that latched L1's read, which returns the old
row, so both are needed. A way that L2 or L3 allocated in the same set takes
their tag, the newer of the two trees replaces the row's, and the ways that
L2 and L3 touched count as in use. Since L2 touched its way last, the tree
also shows both ways as the most recently used ones.

The L1 register holds, for each bank, the ways of its set that the triangle
queue still holds. The queue answers two probes every cycle, one for the
sets of the group in L0 and one for the sets in L1, and L1 takes the first
when it loads a new group and the second when it holds. A probe leaves out
the queue entry that releases its slots in that cycle. Together with L2 and
L3 this gives exactly the ways that are in use in the current cycle: a slot
is in use from the L2 cycle that allocates or hits it until the cycle after
its triangle's last record read.

A group holds in L1 when one of its misses finds every way of its set in
use, or when it has more misses than the free miss entries that L2 leaves
(``miss_free`` less L2's allocations). While it holds, L0 holds too, L2 gets
a bubble, and every bank of the group reads its own row again, so that each
cycle compares a fresh row with L3's write forwarded over it. A group that
starts a triangle also needs a queue entry that no group in L1 or L2 has
claimed, and otherwise waits in L0. The queue reads records whatever the
lookup does, and a triangle needs at most three of the four ways of a set,
so the triangles that hold a full set leave and the stall ends.

A hit on a slot whose record has not been written waits for its fill. That
is the case when ``fill_pending`` shows a miss entry for the way, or when L2
allocates the way in this cycle. A miss always waits.

On ``walk_start`` the lookup writes all 64 rows of every bank to zero, one
row a cycle, and ``walk_busy`` is high from the next cycle for exactly 64
cycles.

Miss unit
---------

An entry holds the index and way of one allocation, and its number is the
tag of its vertex read. Allocations from L2 take free entries in bank order
from the head of a ring of free entries, and a returned entry joins the ring
at its tail. Each free entry keeps its own place in the ring, so that an
allocation compares places and never reads the ring.

Entries waiting to be sent are picked round robin into a pick register and
from there into the request register, whose address is ``vtx_base`` plus
index [15:1]. When ``vfill_valid`` brings the beat back, ``vfill_tag``
selects the entry, index bit 0 selects the half, and the record write to the
triangle queue follows one cycle later. The entry is free from the same
edge. A beat whose entry waits for no fill is dropped, so that it cannot
write a record into a slot. ``fill_pending`` marks, for the set of every bank in L1, the ways that
have an entry waiting for its fill.

``vc_alloc`` is a flop. Allocations that arrive together are counted and
sent as one pulse a cycle, and the unit is not idle while a pulse is owed.

Triangle queue
--------------

L2 writes every group into the queue. A group that starts a triangle takes
the tail entry, later groups add their corners to it, and the final group
marks it complete. A record write clears the wait bit of every queued
corner with its slot, including a corner that is entered in that cycle.

The head triangle is read once it is complete and no corner waits. Each bank
reads one slot a cycle, so corners of one bank with different slots are read
one after another in corner order, and equal indices share one read. A bank
that takes a record write in a cycle is not read in it, so the fill wins and
the read follows in the next cycle. Both SRAMs of a bank are addressed by
{set, way}, the low half of the record in ``u_record_lo`` and the high half
in ``u_record_hi``.

The data of a read is at the SRAM outputs for one cycle only, and
``out_ready`` of the raster output register says nothing about the next
cycle, so a triangle starts its reads only with a beat buffer entry reserved
for it. The reads land in that entry one cycle later, and the beat is valid
once all three records are in. With two entries one beat can be offered
while the next one lands, which gives one beat a cycle. An empty beat takes
an entry, reads nothing and is filled with zeros.

The head moves on in the cycle of its last read, so that the next triangle
can read in the next cycle, and the entry releases its slots one cycle
later. By then the last read has been latched, and no record write can
reach the slot before that.

Internal nets
-------------

============================ ===== ============================================ ===============================================
signal                       width from and to                                  meaning
============================ ===== ============================================ ===============================================
``entry_valid``              1     ``plr_vc_lookup`` to ``plr_tri_queue``       a group in L2
``entry_first``              1     ``plr_vc_lookup`` to ``plr_tri_queue``       the group starts a triangle
``entry_final``              1     ``plr_vc_lookup`` to ``plr_tri_queue``       the group completes the triangle
``entry_corner``             3     ``plr_vc_lookup`` to ``plr_tri_queue``       corners served by the group
``entry_slot0`` to ``2``     10    ``plr_vc_lookup`` to ``plr_tri_queue``       slot of each corner
``entry_wait``               3     ``plr_vc_lookup`` to ``plr_tri_queue``       the corner's record is not written yet
``entry_dup``                3     ``plr_vc_lookup`` to ``plr_tri_queue``       {idx2 = idx1, idx2 = idx0, idx1 = idx0}
``entry_attr``               4     ``plr_vc_lookup`` to ``plr_tri_queue``       attribute bits of the beat
``entry_last``               1     ``plr_vc_lookup`` to ``plr_tri_queue``       the tile's final beat
``entry_empty``              1     ``plr_vc_lookup`` to ``plr_tri_queue``       a beat with no triangle
``queue_free``               4     ``plr_tri_queue`` to ``plr_vc_lookup``       free queue entries, a register
``next_set``                 24    ``plr_vc_lookup`` to ``plr_tri_queue``       set of each bank in L0, bank *b* in [6b+5:6b]
``hold_set``                 24    ``plr_vc_lookup`` to both other units        set of each bank in L1
``next_used``, ``hold_used`` 16    ``plr_tri_queue`` to ``plr_vc_lookup``       ways still held after this cycle, [4b+w]
``alloc_valid``              4     ``plr_vc_lookup`` to ``plr_vc_miss``         a miss in L2, one bit a bank
``alloc_index``              64    ``plr_vc_lookup`` to ``plr_vc_miss``         its index, bank *b* in [16b+15:16b]
``alloc_way``                8     ``plr_vc_lookup`` to ``plr_vc_miss``         its way, bank *b* in [2b+1:2b]
``miss_free``                5     ``plr_vc_miss`` to ``plr_vc_lookup``         free miss entries, a register
``fill_pending``             16    ``plr_vc_miss`` to ``plr_vc_lookup``         ways of ``hold_set`` waiting for a fill, [4b+w]
``record_valid``             1     ``plr_vc_miss`` to ``plr_tri_queue``         record write
``record_bank``              4     ``plr_vc_miss`` to ``plr_tri_queue``         its bank, one-hot, from its own flops
``record_slot``              10    ``plr_vc_miss`` to ``plr_tri_queue``         its slot
``record_data``              128   ``plr_vc_miss`` to ``plr_tri_queue``         the record
============================ ===== ============================================ ===============================================

None of these has a ready. The lookup sends a group that starts a triangle
only when a queue entry is free for it and allocates only into free miss
entries, and the queue takes every record write in its cycle. The probes
and ``fill_pending`` are combinational answers to registered sets and are
registered or used by the lookup in the same cycle.

Timing and throughput
---------------------

============================================================ ======
path                                                         cycles
============================================================ ======
triple taken to its queue entry in L2                        4
queue entry of a filled triangle to ``out_valid``            3
allocation in L2 to ``vreq_valid``                           3
``vfill_valid`` to the record write                          1
record write to the first read of a head that waited for it  1
============================================================ ======

A triangle whose distinct indices fall in distinct banks and hit goes
through at one a cycle, with its records read and its beat assembled without
a bubble.

L1 is the tight stage. The row comes out of the register file about 230 ps
after the clock, and a stall must still change the next read address before
the register file's setup. The read enable does not depend on the stall, and
the choice between the two probe answers is made after their flops.

The lookup's stage registers load on plain enables, with no clock gate. A
first version gated them with the stall and the advance, which kept the
stall's fanout small before the clock tree. After the tree the gates are
clocked about 200 ps ahead of the flops that compute their enables, so the
enables missed setup by up to 66 ps, and the gated branches cost 2,686 hold
buffers. With plain enables the same slice needed 34 (run record Slice clock
tree). The record SRAM address is
driven from a one-hot queue head, and the bank of a record write comes
one-hot from its own flops.

The first synthesis of each unit alone (yosys, mapped to the kit's LVT
cells at SS, with the macros as black boxes) gives the counts below. A placed
estimate of each unit alone, with ideal clocks, 30 ps of uncertainty and a 5%
late derate, meets setup. The lookup's path from a tag row to the next read
address closes with only 0 to 5 ps to spare from run to run, while the
record SRAM inputs keep about 15 ps once the SRAMs' early clock is counted.
No slice-level timing has been run.

================== ======= ===== ============= =========================
unit               cells   flops clock gates   macros
================== ======= ===== ============= =========================
``plr_vc_lookup``  2,135   509   5 (now 0)     4 ``fakeregfile_64x64``
``plr_vc_miss``    3,545   606   17
``plr_tri_queue``  7,104   1,270 8             8 ``fakeram_256x64``
================== ======= ===== ============= =========================
