=============
Design review
=============

The design plan was reviewed before any design work by reviewers who had only
the specification and the plan. They worked concrete cases through it step by
step, recomputed its budgets and reported only faults they could show, each with
its failing case. The plan was then fixed as the table says. Findings R1 to R10
come from that review. Cases S1 to S4 come from a second review of the fixed
plan under the same rules.

Bench runs are named by their ``+test=`` argument to the top-level testbench.
The two Murphi models (the vertex cache protocol model and the lookup pipeline
model) run under ``make model``. The latency bench checks the bus latencies
cycle-exact at the slice ports. Nothing in the covered-by column has run yet,
so every test and run is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 27 26 8

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - The divider's toggle flop restarts on whichever ``clk`` edge the reset
       synchronizer releases. Half the time ``clk_axi`` is then one ``clk``
       period away from the master's clock, and a write address that the master
       launches on its edge arrives just after the block has sampled. Without a
       reset the flop is unknown in four-state simulation, and during ``rst_n``
       alone the AXI clock stops.
     - high
     - The SoC supplies ``clk_axi_en`` on ``clk``. It is registered once and
       drives the enable of the divider's clock gate, with no other state and
       no reset, so ``clk_axi`` runs in the master's phase through either
       reset.
     - * ``+test=axi_phase``, with ``clk_axi_en`` in both phases against a
         master on the SoC's clock
       * ``+test=reset_clk_alone`` and ``+test=reset_axi_alone``, with AXI
         traffic
       * the four-state reset simulation
     - planned
   * - R2
     - Tag memories keep their bits through a reset, power up random and keep
       the last draw's vertices. A ``clk`` reset while bank 1 waits for a line of
       set 9 leaves set 9 pending, and the next request to it waits forever. At
       power-on about half the sets read pending. A second draw with a new
       vertex-record base hits index 5 and returns the first draw's vertex.
     - high
     - Every tag row is walked to invalid after ``rst_n`` and at every draw,
       all banks together in 64 cycles, and the block takes no job and sends no
       request until the walk ends. The index tags no longer hold a pending
       bit, since the one fill in progress per bank is kept in registers that
       ``rst_n`` clears. All four macros get our own behavioural models,
       because the platform's ``fakeram_256x64`` model ORs each write into the
       old row.
     - * ``+test=reset_mid_traffic``, from a random memory state and with an
         access in the first ready cycle
       * ``+test=draw_rebase``, two draws with different vertex-record bases
         and the same indices
     - planned
   * - R3
     - Returned beats come faster than the list buffer and the index banks can
       write them. Two list beats return in consecutive cycles, the 64-bit
       list-buffer port needs four cycles for the first, and the second has
       nowhere to land because ``fill_*`` has no ready. The two beats of an index
       line meet the same problem at the 128-bit bank port. With one port used
       by both fills and the expander, a list of one-primitive words runs at half a
       word a cycle.
     - high
     - The list buffer becomes the 1R1W ``fakeregfile_128x64``.
       ``plr_list_fetch`` and each index bank hold returned beats in a landing
       buffer and never have more reads outstanding than it holds.
     - * ``+test=fill_burst``, list and index returns back to back at full
         bus rate
       * ``+test=single_prim_words``, which must run at one ID a cycle
     - planned
   * - R4
     - A new allocation is unprotected until its triangle is queued, and the
       lookup two behind reads a stale row. In triangle (0x0105, 0x0106, 0x0205)
       vertex 0x0105 takes way 2 of bank 1, set 1, and 0x0205 in the next L1 cycle
       still sees pseudo-LRU naming way 2 as unreferenced, so both vertices share
       one slot. In the strip (4,5,6), (6,5,7), (6,7,8) the third read of vertex
       6 is latched on the edge that takes the tag write, reads the old row,
       misses and fills a second way.
     - high
     - A slot is referenced from the L2 cycle that allocates or hits it. L1
       treats the ways of the lookups in L2 and L3 as referenced and most
       recently used and forwards their tags from both stages.
     - * the lookup pipeline model
       * ``+test=vc_strip`` and ``+test=vc_same_set``, same-set lookups in
         consecutive cycles with a stalled raster pipe
     - planned
   * - R5
     - Fabric reads that are outstanding at a ``clk`` reset return into reused
       tags. Slice 2 has vertex reads outstanding when ``rst_n`` asserts, reuses
       one of their tags after release, and the old beat arrives as the data of
       the new read.
     - high
     - Each reset also resets the interface peer on its clock. The fabric
       port that serves the block is reset by ``rst_n`` and drops the block's
       outstanding reads, and the interface specification states this as a
       rule of the port.
     - ``+test=reset_mid_traffic``, in which the fabric model drops its
       outstanding reads on ``rst_n`` and every later output is checked
       against the reference model
     - planned
   * - R6
     - The index round trip exceeds 7 cycles when slices meet on one bank or a
       line fill holds the port. All four slices hit bank 0 in one cycle. With a
       station under each slice and one grant a cycle, slice 3's return reaches
       its input register at edge 8, or 9 behind a line fill.
     - high
     - Arbitration is folded into the first hop, so a free hit takes 4 cycles
       and a four-way meeting on different rows 7. Every request for the row
       being read is granted and the row is multicast. A line fill is written
       only in cycles without a grant. S4 later removed the holding buffers.
     - the latency bench with ``+test=ibank_collide``, four slices on one bank,
       on one row and on different rows, with a line fill pending
     - planned
   * - R7
     - The top's first share of 2.0% of the static drop cannot be met with one
       source point per bump, since the record SRAMs alone put about 2 W/mm² in
       each slice's north band.
     - high
     - Each bump is modelled by source points on every M9 strap under its 16 µm
       pad, and the 3% is split as 0.5% in the slice and 2.5% at the top.
     - * ``signoff`` static IR at each level
       * the project's sum of both levels' drops for each rail
     - planned
   * - R8
     - The spine cannot carry the east-west buses past the index banks. In a
       50 µm spine the 42 µm SRAMs block M1 to M4 and leave about 166 M4 tracks
       beside them, against more than 700 wires through a cut at a bank.
     - high
     - The spine is about 80 µm high, with its SRAMs against the south edge
       and a band of about 38 µm above them. The long buses run mainly on M6,
       which also passes over the SRAMs.
     - the top's global route with no overflow, with its congestion map in the
       run record
     - planned
   * - R9
     - Hold repair at the SRAM inputs is missing from the cell count and the
       slice size. The inputs need 55 ps of hold against under 30 ps of flop
       clock-to-output at FF, which takes about five buffers on each of a
       slice's 1,304 SRAM inputs, over 6,000 cells.
     - medium
     - Each SRAM is clocked about 40 ps ahead of its registers, the kit's delay
       cells cover the rest, and the slice is sized with that repair included.
     - the run record of the first routed slice, with its hold buffer count and
       utilization
     - planned
   * - R10
     - The cell ceiling at twice the estimate lets a slice of up to 52,000
       cells pass, twice the size that the floorplan was drawn for.
     - medium
     - No change to the limit. It is a ceiling that synthesis settings can
       move, so the estimate is tracked apart from it. The count at the first
       synthesis is recorded for each level, and the design is matched to it
       through ``WAYS`` or by correcting the planned size.
     - * the cell counts of the first synthesis in the run table
       * the placed counts in the README
     - planned
   * - S1
     - Two index banks could answer one slice in the same cycle, and
       ``irsp_*`` has no ready.
     - high
     - Fixed by design. Every granted request is answered exactly three cycles
       after its grant, and a slice has one request register, so a slice gets
       at most one return a cycle. A miss is answered with a retry at the same
       latency and asked again, so no return comes out of band.
     - * the latency bench, which checks every return three cycles after its
         grant
       * ``+test=ibank_collide``
       * ``+test=ibank_retry``, several slices missing on one line
     - planned
   * - S2
     - A lookup stalled in L1 because every way is referenced keeps its stale
       tag row. Once the lookups ahead have left L2 and L3 it can hit a tag they
       evicted and get another vertex's record.
     - high
     - Fixed in the pipeline rules. A stalled lookup reads its tag row again in
       every cycle, with the L2 and L3 forwarding applied.
     - * the lookup pipeline model, whose switch for the old rule shows the
         counterexample
       * ``+test=vc_stall_evict``
     - planned
   * - S3
     - The raster pipe could not tell which tile a triangle belongs to, and an
       empty tile left no beat at all.
     - high
     - Tile *t* always goes to slice *t* mod 4, and every tile ends with exactly
       one beat that has ``last`` set. An empty tile, or a list whose final word
       emits nothing, ends with an extra beat marked ``empty``. The beat's five
       attribute bits became four attribute bits and the ``empty`` flag.
     - * ``+test=empty_tiles``, with empty tiles, lists that end in a word
         that emits nothing, and reserved words
       * the scoreboard's check of tile order and last beats in every run
     - planned
   * - S4
     - Sustained contention on one index bank took hits to 10 cycles with the
       holding buffers at the banks.
     - high
     - The holding buffers are removed. The bank's grant goes back to the
       slice's request register in the same cycle, so each slice has one
       ungranted request and waits at most three cycles, which gives 4 + 3 = 7.
     - the latency bench with a sustained ``+test=ibank_collide``, checking
       every request against the bound of 7
     - planned
