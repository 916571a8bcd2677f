Vertex cache model checking
===========================

The post-transform vertex cache of a slice shares its four-way sets among
the triangles in flight, fills missed records out of order, and must never
evict a slot that a queued triangle still needs. We wrote two Murphi models
of it before its RTL and check them exhaustively with rumur. The protocol
model follows one set through lookup, allocation, fill, record read and
release, with each step as one atomic message. The pipeline model runs the
lookup pipeline of one bank from L0 to L3 clock by clock, with the tag row,
the reference counters and the pseudo-LRU bits that the RTL will hold. Both
models keep a single set of a single bank, because every collision they look
for is between lookups of one set.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Protocol model, ``model/murphi/vc_protocol.m``
     - Pipeline model, ``model/murphi/vc_pipeline.m``
   * - Cache
     - one set of four ways
     - one set of four ways, its tag row, reference counters and
       pseudo-LRU bits
   * - Vertex indices
     - five, all in the set
     - five, all in the set
   * - Triangles
     - three in the queue, two for the drain check
     - two, the one in L0 included, with up to three lookups each. A second
       run has three with up to two lookups each.
   * - Lookups
     - atomic, oldest triangle first, against the current tags
     - one a cycle through L0 to L3
   * - Victim
     - any unreferenced way
     - the first invalid unreferenced way, otherwise tree pseudo-LRU among
       the unreferenced ways
   * - Fill returns
     - in any order, at any time after the request
     - in any order, at most one a cycle, from the cycle after the request
   * - Raster side
     - takes the head triangle at any time after its records are read
     - takes the head triangle in any cycle after its records are read
   * - Other banks
     - not modelled
     - may hold the pipeline in any cycle

Vertex indices are a symmetric type in both models, and so are the ways of
the protocol model, so rumur treats any renaming of them as one state. The record of an index is the index
itself, which lets a wrong record show up as a wrong value.

In the protocol model a triangle arrives whenever the queue has a free
entry. Its indices are looked up one at a time. A hit takes a reference on
its way. A miss allocates an unreferenced way, writes the tag, clears the
filled flag and sends the fill request in one step. Since any unreferenced
way may be chosen, the model covers every replacement order, pseudo-LRU
included. With all four ways referenced no lookup can fire, and the lookup
waits for a release. When every slot of the head triangle is filled, its
records are read, and it then leaves and releases its references.

In the pipeline model one rule firing is one clock edge. The rule's
parameters are the inputs of that cycle: the lookup issued by L0 (an index,
and whether it is the triangle's last one in this bank), the fill that
returns, whether the raster side takes the head triangle, and whether
another bank holds the pipeline. Every stage acts on the state before the
edge. L1 latches the tag row as it was before the write of L2 on that same
edge, as the register file does. L1 then applies the tag writes of L3 and
L2 over that row, counts the ways in L2 and L3 as referenced and touches
them in its copy of the pseudo-LRU bits. A lookup that misses with every way
referenced stalls, L0 and L1 hold while L2 and L3 drain, and the held lookup
latches a fresh row on every edge. A triangle with repeated corners sends
fewer lookups, which also stands for a triangle whose other indices fall in
other banks.

Properties
----------

Each property is checked in both models.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Property
     - Checked by
   * - No two valid ways of the set hold one index.
     - invariant
   * - A slot that a triangle references holds that triangle's index.
     - invariant
   * - The reference count of every slot equals the references held by
       queued triangles.
     - invariant
   * - An outstanding fill belongs to a referenced slot that is not filled.
     - invariant
   * - A filled slot holds its own record, and every record read returns the
       record of the triangle's own index.
     - invariant, and an assertion at the read
   * - An allocated slot is filled or has a fill outstanding.
     - invariant
   * - No slot receives a message it does not expect: a fill return it is
       not waiting for, an allocation over an outstanding fill, a release
       while unreferenced, or a record read while unfilled. The pipeline
       model also asserts that at most one way hits and that slot IDs are
       written in lookup order.
     - assertions
   * - Triangles leave in the order they were looked up.
     - assertion on a ghost age
   * - A waiting lookup always has an older triangle ahead of it that can
       move on.
     - invariant
   * - Some transition always changes the state.
     - rumur's deadlock detection (stuttering)
   * - The queue, and in the pipeline model the pipeline too, can always
       drain.
     - rumur liveness

Both queues are first-in first-out by construction, so the order check
mostly guards the pipeline model's head pointer. A slot ID written into the
wrong entry is caught by the data checks. Cover properties make sure the
hazards are reached, and rumur fails a run in which a cover is never hit.

Decisions for the specification
-------------------------------

The models could only be written after the following choices were made. The
specification must state them, or state otherwise and have the models
changed to match.

#. Equal indices of a triangle are merged in L0 into one lookup. The merged
   corners receive the same slot ID, and the triangle holds one reference on
   that slot and releases it once.
#. The distinct indices of a triangle that fall in one bank are looked up
   one a cycle, in the order in which they first appear in the triangle.
#. References are counted per slot. The count is raised at L2 on a hit or an
   allocation and lowered when the triangle leaves the queue, once for each
   distinct slot. Every queued triangle can hold the same slot, so the
   counter must reach the queue depth.
#. The victim is the lowest-numbered invalid way that is not referenced.
   Without one, it is chosen by tree pseudo-LRU among the unreferenced ways.
   Where the tree points at a half whose ways are both referenced, or at a
   referenced way, the other one is taken. With all four ways referenced the
   lookup stalls.
#. The pseudo-LRU bits are encoded as in the table below. A lookup of way w
   sets the bits on w's path to point away from it. The bits are updated at
   L2 on every lookup, hit or miss, and L1 applies the updates of L3 and
   then L2 to its copy.
#. L1 applies the tag writes of L3 and then L2 over the row it reads. Hits
   are not forwarded, because a hit's tag is already in the row or in a
   forwarded write.
#. While L1 holds, for whatever reason, the tag read address is taken from
   L1, so that its row is read again on every edge. This includes a hold
   that a stall in another bank causes.
#. A hit on a slot whose fill is still outstanding is an ordinary hit. It
   takes a reference, sends no request and does not wait. The triangle waits
   for the fill in the queue.
#. The allocation at L2 clears the slot's filled flag and creates its miss
   queue entry, from which the fill request is sent. Every unfilled slot is
   held by a queued triangle, so at most three fills per triangle queue entry
   are outstanding. A smaller miss queue needs a stall when it is full. The
   pipeline model has no such stall, but its holds in any cycle stand for
   one, since a full miss queue frees an entry with every fill return.
#. A fill return for a slot that is not waiting for it (invalid, another
   tag, or already filled) is an error in both models. The Hulun-PLR
   interface specification (section Fabric) rules it out, because the fabric
   returns each request exactly once, so the RTL need not detect it.
#. A triangle takes its queue entry when L0 issues its first lookup, and L0
   starts no triangle while the queue is full. An entry freed on an edge is
   used from the next cycle on.
#. The records of the head triangle are read only after all of its slots
   are filled, one read per bank and cycle and one per distinct slot. A fill
   write to the same bank in the same cycle takes the port, and the read is
   retried in the next cycle.
#. A triangle releases its references when it leaves the queue, which is
   after its last record read, when the output register takes it.
#. ``WAYS`` must be at least 3, because a triangle with three indices in one
   set never completes with two ways.
#. The tag walk at reset and at draw start also clears the pseudo-LRU bits,
   the filled flags and the reference counts. Both models start from that
   state.

.. list-table:: Pseudo-LRU bits of one set
   :header-rows: 1

   * - Bit
     - 0 evicts next
     - 1 evicts next
     - Set by a lookup of
   * - root
     - ways 0 and 1
     - ways 2 and 3
     - way 0 or 1 to 1, way 2 or 3 to 0
   * - left
     - way 0
     - way 1
     - way 0 to 1, way 1 to 0
   * - right
     - way 2
     - way 3
     - way 2 to 1, way 3 to 0

What the models leave out
-------------------------

* Every set but one and every bank but one. Other banks appear only as
  holds in the pipeline model, and the arbitration in L0 is reduced to one
  lookup a cycle for this bank.
* The tag walk itself. The models start from its result.
* Fill errors, the fill bus latency, backpressure on fill requests and the
  capacity of the miss queue. A fill request leaves at allocation.
* The output register, triangle assembly, the primitive attributes and the
  last-in-tile flag.
* Which corners of a triangle repeat. Only the order of its distinct indices
  is kept.
* In the protocol model, the pipeline. Its lookups see the current tags.
* In the pipeline model, three live triangles with three lookups each in one
  set. That configuration had not finished after ten minutes and more than
  15 million states. The main run therefore holds two triangles, and the
  second run holds three with at most two lookups each. The second run also
  leaves out the drain check and the holds from other banks, which would
  raise its time from 71 s to 115 s, to keep both pipeline runs well within
  five minutes.

Running
-------

``make -C model/murphi model`` runs the four design runs below, and
``make -C model/murphi faults`` the seeded faults. rumur comes from the
Debian package ``rumur``. Each run changes some constants of a model file,
generates the verifier with rumur, compiles it with ``cc -O2 -mcx16`` and
runs it on four threads, or on one thread for a seeded fault so that its
trace is a shortest one. Models, verifiers and logs are written to
``build/murphi``, and each log holds the full trace of its run. A run fails
if rumur is missing, if it reports anything but "No error found" (for a
seeded fault, anything but its own error), or if it takes more than 300 s.

Results
-------

These are the figures of the ``make -C model/murphi model`` run made for
this document, with rumur 2025.02.02 and heuristic symmetry reduction. The
times are rumur's own. Every run reported no error.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
   * - ``vc_protocol``
     - three queued triangles
     - 6,253,335
     - 18,385,742
     - 140 s
   * - ``vc_protocol_drain``
     - two queued triangles, drain check
     - 32,777
     - 98,778
     - 2 s
   * - ``vc_pipeline``
     - two triangles, up to three lookups each, holds from other banks,
       drain check
     - 544,448
     - 2,540,393
     - 154 s
   * - ``vc_pipeline_depth3``
     - three triangles, up to two lookups each
     - 1,471,440
     - 6,089,055
     - 71 s

Most of the time of the drain runs goes into rumur's liveness pass, which
took about 125 s of the 154 s of ``vc_pipeline``. The covers were hit as
follows.

.. list-table::
   :header-rows: 1

   * - Cover
     - ``vc_pipeline``
     - ``vc_pipeline_depth3``
   * - L1 hits a way allocated in L2
     - 9,185
     - 51,130
   * - L1 hits a way allocated in L3
     - 33,685
     - 162,225
   * - L1 hits a slot whose fill is outstanding
     - 456,344
     - 847,284
   * - a fill write delays a record read
     - 68,206
     - 413,705
   * - a held lookup reads a row changed since its last read
     - 145,001
     - 56,477
   * - L1 stalls with every way referenced
     - 37,994
     - 82,997

In ``vc_protocol`` the cover "a lookup waits for a release" was hit 265,902
times and "hit on a slot whose fill is outstanding" 313,859 times.

We also checked once, with an invariant added by hand and not kept, that
the three-triangle run reaches the case of a strip such as (4, 5, 6),
(6, 5, 7), (6, 7, 8), in which L1 looks up an index that L2 hits and L3
allocated. Triangles (A), (A) and (A, …) issued in three consecutive cycles
reach it, and the design passes that case in the run above.

Seeded faults and bench tests
-----------------------------

No counterexample was found against the design. To see each check fail, we
seed faults through the constants ``FAULT`` and ``WAYS``, and
``make faults`` requires rumur to report each one with its own message.
Every fault is found.

.. list-table::
   :header-rows: 1

   * - Run
     - Seeded fault
     - Reported as
     - States
     - Trace
   * - ``protocol_referenced_victim``
     - a miss may evict a referenced way
     - allocation over an outstanding fill
     - 123
     - 3 steps
   * - ``protocol_double_release``
     - a merged corner releases its slot again
     - release of an unreferenced slot
     - 377
     - 5 steps
   * - ``protocol_early_read``
     - records are read before the slots are filled
     - record read of an unfilled slot
     - 99
     - 3 steps
   * - ``protocol_read_blocked``
     - record reads wait while a lookup waits for a way
     - deadlock
     - 11,770
     - 10 steps
   * - ``protocol_read_blocked_drain``
     - the same, with deadlock detection off
     - liveness "the queue can always drain" violated
     - 32,673
     - 10 steps
   * - ``protocol_two_ways``
     - ``WAYS`` is 2
     - invariant "a queued triangle can always move on"
     - 174
     - 3 steps
   * - ``pipeline_stale_row_stall``
     - a stalled lookup keeps its first row, no holds from other banks
     - invariant "a referenced slot holds its own index"
     - 56,819
     - 12 cycles
   * - ``pipeline_stale_row_hold``
     - a held lookup keeps its first row
     - invariant "no two valid ways hold one index"
     - 2,227
     - 6 cycles
   * - ``pipeline_no_l3_forward``
     - no forwarding from L3
     - invariant "no two valid ways hold one index"
     - 519
     - 5 cycles
   * - ``pipeline_no_pipe_reference``
     - the ways in L2 and L3 count neither as referenced nor as most
       recently used
     - allocation over an outstanding fill
     - 3,840
     - 7 cycles
   * - ``pipeline_read_blocked``
     - record reads wait while L1 holds
     - deadlock
     - 6,532
     - 7 cycles

Each trace below is turned into a bench test. We write the five indices of
the models as A = 0x0004, B = 0x0104, C = 0x0204, D = 0x0304 and E = 0x0404,
all in bank 0, set 1, with tags 0x00 to 0x04. Every test starts at a fresh
draw, so the set is empty and the pseudo-LRU bits are zero. Cycle n of a
trace ends with edge n. A bench test passes when every triangle leaves with
the records of its own indices, in list order, and each index is requested
from the fabric once while it stays resident.

Stalled lookup with a stale row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the case for which the re-read rule exists. Without the re-read, a
stalled lookup hits a way that was reallocated while it waited.

.. list-table:: ``pipeline_stale_row_stall``
   :header-rows: 1
   :widths: 8 22 45 25

   * - Cycle
     - L0 issues
     - L1
     - Fill returned, queue
   * - 1
     - D, last (T0)
     -
     -
   * - 2
     -
     - D misses, way 0
     -
   * - 4
     - A (T1)
     -
     - D
   * - 5
     - B
     - A misses, way 1
     - T0 record read
   * - 6
     - C, last
     - B misses, way 2
     - T0 leaves
   * - 7
     - E (T2)
     - C misses, way 3
     - A
   * - 8
     - D
     - E misses and takes way 0, the only unreferenced one
     - B
   * - 9
     -
     - D sees E in way 0 through L2, misses, all ways referenced, stalls
     - C
   * - 10
     -
     - D sees E through L3 and stalls
     - E
   * - 11
     - A, last
     - L2 and L3 are empty, the row latched at edge 8 still shows D in
       way 0, and D hits
     -
   * - 12
     -
     - D takes a reference on way 0, which holds E
     - check fails

Bench test: the draw sends (D, D, D) and, once that triangle has reached
the raster output, the primitives (A, B, C) and (E, D, A) back to back. The
fabric returns the fills of A, B and C no sooner than ten cycles after their
requests, so that (A, B, C) holds ways 1 to 3 while D waits. D must stall
until (A, B, C) leaves, then miss, and the third triangle must carry D's
record in its second corner. With the fault it carries E's record.

Stale row on a hold from another bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace is T1 = (A, B) and T2 = (A, …) with the lookups A, B and A
issued in cycles 1 to 3. In cycle 4 the second lookup of A sits in L1 with
the row read on the edge that wrote A's tag and would hit through L3, but
another bank holds the pipeline. In cycle 5 it still has the old row, L3
now holds B, so A misses and takes way 2, and after edge 6 two ways hold A.

Bench test: the primitives (0x0005, 0x0105, 0x0205), (A, B, 0x0305) and
(A, 0x0405, B) are sent back to back, and the fabric returns their fills no
sooner than ten cycles after the requests. The first two then hold every way
of bank 1, set 1. Because A and B conflict in bank 0, the second A enters L1
in the cycle in which 0x0405 finds all those ways referenced and stalls the
pipeline. A must be requested from the fabric once.

Strip without forwarding from L3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace is T1 = (A, B) and T2 = (A, B, …) issued in cycles 1 to 4. The
second lookup of A reads its row on the edge that takes the first one's tag
write, misses without the forwarding from L3 and takes another way.

Bench test: the strip (0x0004, 0x0005, 0x0006), (0x0006, 0x0005, 0x0007),
(0x0006, 0x0007, 0x0008), and the one-bank form (A, B, B), (A, B, A), each
issued on consecutive cycles with the raster pipe ready. Index 0x0006 and A
must each be requested once.

New allocation left unprotected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trace is T1 = (A, B, C) and T2 = (D, E, A) issued in cycles 1 to 6. D
takes the invalid way 3 in cycle 5. E looks up in cycle 6 while D is in
L2, and since D's way counts as neither referenced nor used, the
pseudo-LRU bits still name way 3 and E takes it over D's outstanding fill.

Bench test: (A, B, C) and (D, E, A) back to back, with the fills of A, B
and C returned no sooner than ten cycles after their requests. E must stall
until (A, B, C) leaves, and D and E must carry their own records. A second
case belongs to the same test. Bank 1, set 1 is filled with four resident,
unreferenced indices, and then (0x0105, 0x0106, 0x0205) must give 0x0105
and 0x0205 their own slots.

Record reads blocked by a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline trace is T1 = (A, B, C) and T2 = (D, E, …). E stalls with
every way referenced, and once the fills have returned nothing can move
because the head's record reads wait for the stall to end. The protocol
model shows the same deadlock, and with deadlock detection turned off its
drain check reports it.

Bench test: (A, B, C) and (D, E, A) back to back with the raster pipe
ready. Both triangles must leave within a bound given by the fill latency,
which the bench checks with a watchdog.

Protocol faults
~~~~~~~~~~~~~~~

* ``protocol_referenced_victim`` gives (A, B, B) one way for both indices.
  Bench test: the tests for the unprotected allocation above, and a triangle
  of three misses into set 1 while it holds four resident, unreferenced
  indices. The three must take three different ways.
* ``protocol_double_release`` releases the slot of (A, A, A) three times.
  In the RTL the wrapped counter can keep its slot referenced for good.
  Bench test: (A, A, A), (B, B, B), (C, C, C), (D, D, D) and (E, E, E) in
  turn. Every triangle must leave, which the watchdog checks.
* ``protocol_early_read`` reads the record of (A, A, A) before its fill.
  Bench test: the first triangle of a draw with a fill latency of several
  cycles.
* ``protocol_two_ways`` shows that (A, B, C) never completes with two ways.
  This is why ``WAYS`` must be at least 3, and the RTL should reject a
  smaller value at elaboration.
