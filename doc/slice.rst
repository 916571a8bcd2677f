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
``plr_vc_lookup``    tag read and compare, allocation, invalidation walk   defined by the vertex cache
``plr_vc_miss``      vertex reads and record fills                         defined by the vertex cache
``plr_tri_queue``    triangle queue, record reads, beat assembly           defined by the vertex cache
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
through their own internal connections, which belong to the vertex cache's
design and are not part of this boundary.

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
is never sent. The oldest slot that waits to be sent, counted from the head
of the reorder buffer, moves into a pick register and from there into the
request register, which keeps its ID and tag until ``ireq_ready``.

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
