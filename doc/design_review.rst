=============
Design review
=============

The design plan was reviewed before any design work by reviewers who had only
the specification and the plan. They worked concrete cases through it step by
step, recomputed its budgets and reported only faults they could show, each with
its failing case. The plan was then fixed as the table says. Findings R1 to R10
come from that review. Cases S1 to S4 come from a second review of the fixed
plan under the same rules. S5 was not found by a review. The latency bench
found it in the RTL, and it is listed because the table tracks the hazards of
the design. S6 and S7 were not found by a review either. The top's first
sign-off run showed S6, and S7 records the bound on an index line fill's wait,
which S5's fix made finite. S8 was not found by a review either: sign-off and
flat timing showed it, and it stays open. S9 was found by reading the top's
sign-off timing reports at the slow corner, where its paths lay behind S8's.
S10 and S11 were found by directed simulation of the laid-out design's RTL,
after its layout, and were mended in the RTL.

Runs of the top-level testbench are named by their plusargs. The sign-off
command's bench check runs all twelve of them on the RTL. The latency bench
(``make -C tests/latency latency``) checks the bus latencies cycle-exact at the
slice ports over 24 seeds and counts each collision case, and it fails if a case
never occurs. Its fill-wait run (``make -C tests/latency fillwait``) is a
directed test of index line fills on a bank that is read in every cycle. The
four-state reset simulation
(``make -C tests/latency fourstate``) runs the top in Icarus through power-up,
``rst_n`` alone mid-draw and ``rst_axi_n`` alone, with both resets held at their
minimum lengths. The two
Murphi models (the vertex cache protocol model and the lookup pipeline model)
and their seeded faults run under ``make -C model/murphi model`` and
``make -C model/murphi faults``, and the slice's unit benches under
``tests/unit/run.sh``. A row is marked passed when every run in its covered-by
column has run and passed. A run that needs a layout is still planned, since no
placement or routing exists yet.

.. list-table::
   :header-rows: 1
   :widths: 5 24 6 24 29 12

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
     - * every top testbench run, with the AXI4-Lite master on the SoC's
         clock and ``clk_axi_en`` in one phase, or with ``+axi_phase=1`` in
         the other
       * ``+test=reset +seed=5`` and ``+test=reset +seed=6 +axi_phase=1``,
         ``rst_n`` alone mid-draw with START written during the reset and in
         the first cycle after it
       * ``+test=reset_axi +seed=7`` and
         ``+test=reset_both +seed=8 +axi_phase=1``
       * ``+test=sweep`` in both phases, ``rst_axi_n`` at 12 positions around
         the START transfer and over 45 cycles around the DONE transfer
       * the four-state reset simulation, 849 cycles with no control output
         unknown
     - passed in the bench check and the four-state reset simulation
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
     - * ``+test=reset +seed=5`` and ``+test=reset +seed=6 +axi_phase=1``,
         ``rst_n`` alone at 16 cycles mid-draw, ``IDLE`` low through the tag
         walk and no stale data in the next draw
       * ``+test=random`` with seeds 1 to 3, with a new vertex-record base
         over the same indices and a new index buffer, also run from a random
         and from an all-ones initial state (``+verilator+rand+reset+2`` and
         ``+verilator+rand+reset+1``)
     - passed in the bench check and in the runs from random and all-ones
       state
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
     - * ``+test=random`` with seeds 1 to 3, whose fabric model returns
         beats back to back in bursts, with lists of single-ID words
       * the list fetch's unit bench, with one return a cycle in any order
       * the range expander's unit bench, which checks one ID a cycle on
         lists of single-primitive words
     - passed in the bench check and both unit benches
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
     - * the lookup pipeline model (``vc_pipeline`` and
         ``vc_pipeline_depth3``), and its faults ``pipeline_no_l3_forward``
         and ``pipeline_no_pipe_reference``, each reported with its
         counterexample
       * the lookup unit bench, with the model's traces of the strip and of
         the unprotected allocation
       * ``+test=random``, with strips and same-set triangles behind a
         stalled raster pipe
     - passed in the Murphi runs, the lookup unit bench and the bench
       check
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
     - ``+test=reset +seed=5``, ``+test=reset +seed=6 +axi_phase=1`` and
       ``+test=reset_both +seed=8 +axi_phase=1``, in which the fabric model
       drops its outstanding reads on ``rst_n`` and every later output is
       checked against the reference model
     - passed in the bench check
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
       The RTL also writes a fill row under grants that all go to the set
       being filled, and S5 makes sure that such grants come.
     - the latency bench over 24 seeds, index round trip 4 to 7 cycles
       against the bound of 7, with four slices on one bank on different rows
       (4,757 to 43,812 times a seed) and on one row (110 to 752 times), each
       also with a line fill pending
     - passed in the latency bench, after the fix of S5
   * - R7
     - The top's first share of 2.0% of the static drop cannot be met with one
       source point per bump, since the record SRAMs alone put about 2 W/mm² in
       each slice's north band.
     - high
     - Each bump is modelled by source points on every M9 strap under its 16 µm
       pad, and the 3% is split as 0.5% in the slice and 2.5% at the top.
     - * the sign-off command's ``ir`` check at each level
       * the project's sum of both levels' drops for each rail
     - passed on the databases of the second closure pass: the slice drops
       0.37% on VDD and 0.36% on VSS, the top 2.09% and 2.38%, 2.46% and 2.74%
       together (sign-off command's ir check at both levels, ``make ir-sum``;
       run record Second closure pass). The first closure pass had VSS at
       0.544% in the slice, at two SRAM clock buffers in a short row between
       macros, and could not count the top's trunk buffers; the first routed
       pass dropped 1.13% in the slice and 6.49% at the top.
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
     - passed: no overflow on any layer, 11.9% of the M2 to M7 resources used
       in the first pass and 11.7% in the rebuilt top (run records Top routing
       and first sign-off and Top closure on the clock trunk)
   * - R9
     - Hold repair at the SRAM inputs is missing from the cell count and the
       slice size. The inputs need 55 ps of hold against under 30 ps of flop
       clock-to-output at FF, which takes about five buffers on each of a
       slice's 1,304 SRAM inputs, over 6,000 cells.
     - medium
     - Each SRAM is clocked about 40 ps ahead of its registers, the kit's delay
       cells cover the rest, and the slice is sized with that repair included.
     - the run record of the first routed slice, with its hold buffer count
       after routing and its utilization, against the 20% growth for taps,
       clock tree, hold and repair that the slice's sizing allows over the
       first synthesis
     - open: each SRAM has its own clock buffer two tree stages above its
       nearest leaf, standing a quarter of the way from the tap's driver to
       the pin since the second closure pass. There the tag register files
       and the list buffer lead their registers by 49 to 67 ps at SS and 28
       to 42 ps at FF, but the record SRAMs, whose buffers now drive 70 to
       105 µm of wire to the slice's north edge, lead by -12.5 to 26.4 ps at
       SS and lag by 1.4 to 40.6 ps at FF (clock report, slice sessions). The
       slice has 4,041 hold buffers and misses hold by 4.6 ps at three record
       SRAM inputs at FF (run record Second closure pass). The first closure
       pass, with the buffers at the pins, had the record SRAMs up to 15.9 ps
       late at FF and 4,299 hold buffers; the first pass had its SRAMs up to
       116 ps late.
   * - R10
     - The cell ceiling at twice the estimate lets a slice of up to 52,000
       cells pass, twice the size that the floorplan was drawn for.
     - medium
     - No change to the limit. It is a ceiling that synthesis settings can
       move, so the estimate is tracked apart from it. The count at the first
       synthesis is recorded for each level, and the design is matched to it
       through ``WAYS`` or by correcting the planned size.
     - * the cell counts of the first synthesis. The slice has 32,643 cells
         against the 26,000 planned, and the top's unit synthesis about
         16,900 of its own against 14,000. ``WAYS`` stays at 4 and the slice's
         planned size is corrected to about 33,000 cells (the design plan,
         section Sizing parameter).
       * the placed counts in the README
     - synthesis counts recorded, placed counts planned
   * - S1
     - Two index banks could answer one slice in the same cycle, and
       ``irsp_*`` has no ready.
     - high
     - Fixed by design. Every granted request is answered exactly three cycles
       after its grant, and a slice has one request register, so a slice gets
       at most one return a cycle. A miss is answered with a retry at the same
       latency and asked again, so no return comes out of band.
     - * the latency bench over 24 seeds, in which every grant is answered
         exactly 3 cycles later, also while a fill is pending
       * ``+test=random`` with seeds 1 to 3, with misses and index-bank and
         row collisions
     - passed in the latency bench and the bench check
   * - S2
     - A lookup stalled in L1 because every way is referenced keeps its stale
       tag row. Once the lookups ahead have left L2 and L3 it can hit a tag they
       evicted and get another vertex's record.
     - high
     - Fixed in the pipeline rules. A stalled lookup reads its tag row again in
       every cycle, with the L2 and L3 forwarding applied.
     - * the lookup pipeline model, whose seeded fault
         ``pipeline_stale_row_stall`` restores the old rule and gives the
         counterexample, and ``pipeline_stale_row_hold`` for a hold from
         another bank
       * the lookup unit bench, with both stale-row traces of the model
     - passed in the Murphi runs and the lookup unit bench
   * - S3
     - The raster pipe could not tell which tile a triangle belongs to, and an
       empty tile left no beat at all.
     - high
     - Tile *t* always goes to slice *t* mod 4, and every tile ends with exactly
       one beat that has ``last`` set. An empty tile, or a list whose final word
       emits nothing, ends with an extra beat marked ``empty``. The beat's five
       attribute bits became four attribute bits and the ``empty`` flag.
     - * ``+test=random`` with seeds 1 to 3, with empty tiles, lists that end
         in a word that emits nothing, and reserved words
       * ``+test=regs``, with a draw of no tiles
       * the scoreboard's check of tile order and last beats in every run
     - passed in the bench check
   * - S4
     - Sustained contention on one index bank took hits to 10 cycles with the
       holding buffers at the banks.
     - high
     - The holding buffers are removed. The bank's grant goes back to the
       slice's request register in the same cycle, so each slice has one
       ungranted request and waits at most three cycles, which gives 4 + 3 = 7.
     - the latency bench over 24 seeds, with thousands of four-slice meetings
       on one bank in every seed. Every slice waited 0 to 3 cycles for its
       grant, and every round trip took 4 to 7 cycles against the bound of 7.
     - passed in the latency bench
   * - S5
     - An index bank's line fill can be written only in a cycle with no grant
       or with grants only for the set being filled. Each slice sent its
       oldest waiting request first. Its older reorder slots retried misses to
       other sets of the bank, which cannot start a fill while one is in
       progress, and together with the other slices they kept a request on the
       bank in every cycle. The one slot whose grant would have let the fill
       write was never sent, and the fill waited forever.
     - high
     - Found by the latency bench on seeds 19 and 24, not by a review. A slice
       now picks its waiting requests in turn, round robin from the slot after
       the last pick, so the slot that asks for the line being filled reaches
       the bank, and its grant gives the fill a cycle.
     - * the latency bench over 24 seeds, among them seeds 19 and 24, whose
         draws keep a fill open while the four slices keep its bank busy in
         every cycle
       * every top testbench run
     - passed in the latency bench on all 24 seeds and in the bench check
   * - S6
     - The top's scan stitch threads the top's own flops first and the slices
       after them, so it connects ``u_slice0/scan_in`` to the end of the top's
       chains, while the RTL drives it from the ``scan_in`` port. The netlist
       then differs from the RTL at the eight inputs ``u_slice0/scan_in[7:0]``,
       and the sign-off command's ``equiv`` and ``rtl`` checks at the top fail
       on them, because its ``[[inserted]]`` table can name only ports.
     - medium
     - Stitch the slices first, so that every slice scan input keeps its RTL
       driver, and thread the top's own flops after ``u_slice3``.
     - the sign-off command's ``equiv`` and ``rtl`` checks at the top
     - passed: with the top's own flops behind ``u_slice3``, ``equiv`` and
       ``rtl`` pass at the rebuilt top, and the scan shift simulation passes on
       all eight chains of 4,383 to 4,388 flops (run record Top closure on the
       clock trunk). Both failed on ``u_slice0/scan_in[7:0]`` in the first pass.
   * - S7
     - Slices 0 to 2 read sets 0, 8 and 16 of index bank 0 in every cycle
       while slice 3 waits for a line of set 40. The line can be written only
       under slice 3's grants for set 40, one row a grant, and the interface
       specification said only that the wait ends, with no bound that a bench
       could check.
     - medium
     - No change to the RTL. The interface specification (section Index
       requests) derives the bound, 303 cycles from the line's second beat to
       its tag write, and 51 cycles with one request on the line while the
       other three slices keep the bank busy.
     - * the latency bench's fill-wait run, 16 draws on each of the four
         banks, in which the waiting line's beats return one cycle later from
         draw to draw. It checks that the bank is read in every cycle of each
         fill, that the request's grants come exactly 13 cycles apart, every
         wait against 51 and every hit against 7 cycles, and it fails if no
         wait reaches 51.
       * every latency bench run, which checks the wait of every index line
         fill against 303
     - passed at commit b66ff30: waits of 39 to 51 cycles in the fill-wait
       run, 51 in four draws, and hits within 4 to 7 cycles. In the 24 seeds
       of ``make -C tests/latency latency`` 6,921 fills waited at most 149
       cycles against 303.
   * - S8
     - A slice's request register drives ``ireq_valid`` to the request
       crossbar beside the index banks, the bank arbitrates among all four
       slices in the same cycle, and the grant returns as ``ireq_ready`` into
       the request logic of every slice that competed. From slice 3's pins to
       the crossbar and back to slice 0's is 612 µm of wire plus the
       arbitration in one cycle of 937.5 ps.
     - high
     - None in this RTL, which is frozen. With every wire at the best rate
       measured on the spine and the slices clocked together, the loop needs
       about 993 ps (run record Third closure pass, The index request loop).
       A register that breaks it while keeping one request a cycle from each
       slice lets a slice load its next request before the last one's grant,
       and its round trip then reaches 10 cycles under a collision, against
       the bound of 7; one that keeps the bound halves the request rate.
     - the sign-off command's ``slack`` check at the top, and flat timing
       (``make flat-timing``)
     - open: setup -336.4 ps at the top and -360.7 ps in flat timing, in the
       fifth closure pass (-251.5 and -277.0 ps in the third); listed in
       ``signoff/pending``
   * - S9
     - The fabric arbiter's request register took ``fab_req_ready`` as its
       load condition, and the same signal, through the round-robin grant,
       was the pop of every one of the nine input stations, which the floorplan
       spreads along the spine beside their requesters. The fabric's ready thus
       crossed the block from the west end into nine clock gate enables in
       the cycle in which it arrived, against the plan's rule that no
       combinational path runs along the spine. With the fabric's input delay
       of 470 ps, the third closure pass's top missed setup on these paths by
       224.8 ps at SS and 69.8 ps at TT.
     - high
     - A two-entry output station (``u_out_station``, the design's link
       station) takes the fabric's ready at the west end, and its head
       register is the fabric request register. The arbiter grants into it on
       its registered ready. A grant is on the fabric in the next cycle, as
       before, and the spare entry keeps one request a cycle while the
       fabric's ready falls for a cycle.
     - * the fabric arbiter's unit bench (``make -f tests/unit/top.mk
         plr_fab_arb``): every request once and in order under random
         back-pressure, the fair rotation at full rate, and idle only once
         every read has returned
       * the sign-off command's ``bench`` check at the top and its ``slack``
         check at the top
     - passed for its paths: on the top built from a clean checkout of
       commit b6b2315, ``fab_req_ready`` reaches no clock gate, and its worst
       path, into the arbiter's 8-bit count of reads in flight, misses by
       38.6 ps at SS (-224.8 ps before), behind the loop of S8 (run record
       Fourth closure pass). The unit bench, the top's bench (15 of 15),
       coverage and the mutant draw pass
   * - S10
     - Index lines 0x65 and 0x165 share bank 1 and set 25. Slice 0's list
       asks for IDs 0x032B and 0x0B2B in turn, and the fabric answers every
       read in 2 cycles. The bank filled tag 0, then a grant for 0x0B2B missed
       and started a fill of tag 1, which replaced the line before 0x032B was
       granted again, and so on every 14 to 19 cycles. In 3,000 cycles there
       was no raster beat and DONE never came.
     - high
     - After a tag write a bank starts no other fill until a grant has hit
       the new line, so every fill answers at least one request. The interface
       specification (section Index requests) gives the new bound: the next
       fill can start at most 78 cycles after the tag write. The bounds of 303
       and 51 cycles on a fill's wait and of 7 cycles on a hit stay.
     - * ``+test=regs,index_pair,index_pairs +axi_phase=1``: the directed draw
         at a fabric latency of 2, and 8 draws in which two to four slices
         read two to four lines of one set at latencies of 2 to 10
       * the latency bench and its fill-wait run
     - index_pair and index_pairs failed on the RTL before the mend (no DONE
       within 3,000 and 10,000 cycles) and pass after it (DONE 280 cycles
       after START in the directed draw)
   * - S11
     - ``rst_axi_n`` falls 100 ps before the ``clk_axi`` edge that completes
       a START write. The synchronizer's output fed the register block's
       synchronous resets and handshake logic directly, so in the layout the
       reset reached each flop at its own time. With the START flop on a late
       branch of the net, the START was taken while the bases and count were
       cleared, and a draw of no tiles, or from address 0, ran.
     - high
     - A distribution register on ``clk_axi`` (``axi_core_reset_n``) feeds
       every flop and every internal handshake of the register block, as
       ``core_reset_n`` does on ``clk``. The synchronizer's output only gates
       the port outputs. The minimum length of ``rst_axi_n`` stays 8
       ``clk_axi`` edges.
     - * ``make reset-fanout``: a reset synchronizer's output may reach no
         flop input but its distribution register's
       * ``make reset-fanout-netlist``: the same rule on a gate netlist of
         the top, through buffers and gates
       * ``+test=reset_axi``, ``+test=sweep`` and ``+test=reset_both``, whose
         monitor checks every AXI4-Lite output and ``irq`` from the cycle of
         the assertion on
     - ``make reset-fanout`` failed on the RTL before the mend (18 flop inputs
       of the register block reached) and passes after it. The netlist form
       passes on the top's synthesized netlist; the top's final netlist on
       this RTL has not been built yet
