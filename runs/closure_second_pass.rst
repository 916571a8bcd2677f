Second closure pass: SRAM clock buffers, ECO in sessions, trim, top clock balance
=================================================================================

Both levels of commit 1774f65 (RTL) were rebuilt from placement with the
flow fixes that the first closure pass left unbuilt (the trunk buffers'
supplies, a kept buffer on each ``scan_out`` port, the top's ECO through the
route stage) and the changes below. The slice was built with ``make
abstract-slice`` (10 threads to routing, 4 for the trim), the top with ``make
gds-top`` (11 threads), and each level was signed off with ``signoff run
signoff/NAME.toml --record``. Commits c3ca718 to the commit that records this
file hold the flow.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason, from the reports of the first closure pass or a trial here
   * - the SRAM clock buffer stands a quarter of the way from its tap's
       driver towards the pin, 5 µm clear of the macros
       (``flow/cts_finish.tcl``)
     - the slice's worst VSS drop (0.544%) was at two such buffers that the
       legalizer had put in a short row between two macros, and the record
       SRAMs' buffers took 60 to 90 µm of input wire
   * - the ECO swaps thresholds on paths with less than 10 ps of setup slack
       and repairs hold to 4 ps (``PLR_ECO_SETUP_MARGIN``,
       ``PLR_ECO_HOLD_MARGIN``)
     - the sign-off extraction read the slice a few picoseconds worse than the
       flow's, which left -5.3 ps and -1.0 ps at a margin of zero
   * - the ECO runs in three sessions: setup and slew with both corners, hold
       with the slow corner alone, hold with the fast corner alone
     - with both corners loaded, a divided clock takes the slow corner's
       latency at the fast corner too, and the top's repair chased clk_axi
       hold misses that do not exist (-216.5 ps, against +24.4 ps with the
       fast corner alone)
   * - a trim stage after the ECO's new routing: threshold swaps for setup
       only, which keep every wire, and any swap that breaks hold taken back
     - the slice's new routing after the ECO moved ``fill_valid`` to the fill
       clock gate from +0.9 ps to -36.3 ps
   * - a routed level is written from a fresh copy of the routed database
       with the session's masters applied, never from the session that
       extracted it
     - the first trimmed slice, written from the extracting session, had
       15,336 M2 minimum-area and 4,596 corner-spacing markers at the
       sign-off routing check, which the same routing had passed before the
       trim; written from a fresh copy it passes. This is also the likely
       cause of the markers that the earlier ECO's own routing left (run
       record Slice closure on the frozen outline)
   * - the top's clock balance after the tree (``flow/plr_top/clock_balance.tcl``)
     - the trees that the builder grows below the trunk's roots and below
       each clock gate are not balanced against each other, which spread the
       top's registers over 312 ps at SS
   * - the fill bus's centre station in a 60 µm placement region at the
       spine's centre (``flow/plr_top/station_region.tcl``)
     - the placer pulled its 256 data registers towards the edge register
       (x = 30 to 342 µm, mean 179 µm), and the hop to slice 3 missed by
       430.6 ps in flat timing
   * - the slice's sign-off runs before the top's in ``scripts/signoff_all``
     - the top's levels check found no judgement of the slice when both ran
       side by side

Top placement trials
--------------------

Before the real top run, a trial copy of the top (the previous slice views,
``make BUILD=... -o synth-top -o abstract-slice cts-top``, 4 threads) went
from floorplan to the clock tree five times. Each stop was read and fixed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stop
     - cause and fix
   * - ODB-0370 in the scan stitch
     - the shared stitch marks each ``scan_out`` buffer as not to be touched,
       and the top's stitch then moves that buffer's input behind slice 3. The
       top's stitch now lifts the mark for the move.
   * - RSZ-3006 in placement's repair
     - the last top flop of a chain drives logic as well as the marked
       ``scan_out`` buffer, and repair could not buffer that net ahead of it.
       At the top the mark is lifted again after the stitch; the top's
       ``scan_out`` buffers kept their place through repair without it in the
       first pass.
   * - DPL-0008 after detailed placement
     - the placement improver moved 10 of the centre station's registers out
       of their region. The top runs without it (``ENABLE_DPO = 0``).
   * - the balance's target at 1,163.7 ps
     - the tree builder cloned each dispatch slot's clock gate, and one clone
       drove 102 registers from an ICGx1 with no tree of its own. Such a gate
       now gets a BUFx8 for every run of at most 16 registers (7 each), and
       the target is the latest group within 120 ps of the median group.
   * - RSZ-3006 in the repair after the tree
     - the clock gates had been marked as not to be touched so that repair
       could not clone them; repair then could not buffer their enable nets.
       Gate cloning in repair is off at the top instead
       (``SKIP_GATE_CLONING = 1``).

On the last trial the balance added 145 buffers and took the group means
from 667.3 to 874.7 ps to 845.3 to 912.0 ps at SS (placement parasitics).

Slice
-----

The slice took 11 minutes to placement, 2 for the tree, 3 for global routing
and about 36 for detailed routing on 10 threads; the ECO's three sessions took
about 8 minutes and its new routing about 40. The trim and the finish took
about 10 minutes on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result (the flow's own extraction unless said otherwise)
   * - clock tree
     - 339 tree buffers, 261 leaves; 18 SRAM clock pins on their own BUFx12,
       7 to 105 µm from their pins; after repair setup -20.3 ps and hold at
       the 10 ps margin
   * - ECO, setup session
     - -5.8 ps before; 74 LVT cells took their SLVT twins; +0.9 ps after
   * - ECO, hold sessions
     - SS alone: +7.0 ps, nothing to do; FF alone: -0.8 ps, 12 cells added
       or resized, +4.2 ps after, with the old parasitics
   * - new routing
     - no violations at the router's count; the flow's final report read
       setup -38.2 ps (``fill_valid`` to the fill clock gate) and hold
       -8.1 ps
   * - trim
     - -26.5 ps before; 39 swaps, none taken back; -5.5 ps after
   * - sign-off (``--record``)
     - SIGNOFF OPEN, 27 passed, only slack open: setup -15.0 ps at func SS
       (2 of 15,707 endpoints, ``ireq_ready`` to ``u_index_req.pick_slot[0]``),
       hold -4.6 ps at FF (3 endpoints, record data registers into a record
       SRAM's ``wd_in``). ir passes at 0.365% (the first closure pass: VSS
       0.544%), electrical passes (the ``scan_out`` ports have their kept
       buffers), routing, drc, lvs, equiv, rtl, gatesim and clocks pass.
       Power 89.5 mW.

Cells: 43,103 standard cells without fillers (4,041 hold buffers, 2,445
repair buffers, 1,714 clock tree cells, 1,197 port buffers), 52.25% of the
core used against 52% (``make utilization``, which fails). The first closure
pass had 43,350 cells, 4,299 hold buffers and 52.37%.

The clock report's slice sessions (``make build/checks/clock/slice_SS.tsv``
and ``slice_FF.tsv``, sign-off extraction) put the registers at a mean of
310.0 ps at SS and 178.2 ps at FF. The tag register files and the list
buffer lead their registers by 49 to 67 ps at SS and 28 to 42 ps at FF, but
the record SRAMs, whose pins lie on the slice's north edge 70 to 105 µm from
their buffers, lead by -12.5 to 26.4 ps at SS and lag by 1.4 to 40.6 ps at FF
(15.9 ps in the first closure pass). Their buffers now drive that long wire
themselves: routed, it carried 38 fF and took 60.7 ps at FF to one record
SRAM's pin, which the placement estimate on M5 had not shown. This costs
the three hold endpoints above. The fix is to tap these SRAMs a stage
higher or to place their buffers back at the pins outside the rows between
the macros; the slice was not rebuilt again in this pass.

Top
---

The top took about 14 minutes to placement, 6 for the tree and its balance, 5
for global routing and 45 for detailed routing on 11 threads; the ECO's
sessions took about 20 minutes and its new routing 51 (global routing needed
15 extra iterations), and the trim and the finish about 12.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - result (the flow's own extraction unless said otherwise)
   * - placement
     - the centre station's 270 cells in x 382.9 to 442.9 µm, y 43.6 to
       79.6 µm; its data registers ended centred at x = 406.9 µm, 46.6 µm
       wide (``make bus-plan``; x = 30 to 342 µm before)
   * - clock tree and balance
     - the tree builder cloned each dispatch slot's clock gate; one clone of
       each drove 102 registers with no tree and got 7 leaf buffers. The
       balance added 179 buffers in all and took the group means from 690.3
       to 875.9 ps to 863.8 to 923.8 ps at SS (target 875.9 ps, the slices'
       model insertion 325.6 ps). Setup -301.5 ps and hold -257.3 ps after
       repair, with both corners loaded
   * - routing
     - no violations; setup -289.7 ps before the ECO
   * - ECO, setup session
     - 1,677 threshold swaps in five rounds; setup -280.9 ps, with the index
       request loop left
   * - ECO, hold sessions
     - with both corners the hold figure was -239.1 ps; with SS alone it
       read -38.3 ps (10 buffers) and with FF alone -17.9 ps (163 buffers),
       384 cells added or resized in all
   * - new routing
     - 15 extra global-routing iterations, no violations after detailed
       routing; setup -466.8 ps
   * - trim
     - 278 swaps, 8 taken back for hold; setup -466.9 ps
   * - sign-off (``--record``)
     - SIGNOFF OPEN, 25 passed; open: slack (setup -466.9 ps at 310
       endpoints, hold -0.6 ps at SS, -24.8 ps at FF, -50.9 ps in shift mode),
       clocks (37 clock pins at 181.0 ps of slew at TT; port register skew
       passes at 44.8 ps), electrical (398 slew and 25 capacitance pins) and
       levels (the slice is OPEN). grid passes (the trunk buffers have their
       supplies), ir passes at 2.09% on VDD and 2.38% on VSS, drc on the
       assembled block, lvs, routing, equiv and rtl pass. Block power
       426.3 mW

The clock report (``make clock-report``, the flow's extraction for the top)
puts the top's registers at a mean of 913.0 ps at SS and 622.7 ps at FF,
spread over 151.9 and 134.0 ps (312.0 and 225.1 ps in the first closure
pass), and the slices' registers at 927.4 to 966.6 ps at SS. The balance
took the slices' insertion from their model (325.6 ps at SS), but flat, the
slice's registers sit 47.4 ps later than the model says (``make
model-compare``, insertion late), since the slice pin now sees the slew of a
BUFx4 rather than the model's ideal edge; the top's registers therefore end
up 14 to 54 ps ahead of the slices'. The routed trunk reaches slice 3 about
30 ps before slices 0 to 2.

Flat timing (``make flat-timing``) misses setup by 510.9 ps, on the index
request loop: a slice's ``ireq_valid`` leaves it about 440 ps after its clock
edge, crosses the spine to the request crossbar beside the banks and comes
back as ``ireq_ready`` in the same cycle, over up to 300 µm each way. No
placement closes that loop at 1.0667 GHz; it needs a pipeline stage, which
is a change of the frozen RTL and of the index round trip's cycle count
(interface specification, Index requests). The fill bus's hop from the centre
station to slice 3 went from -430.6 ps to -38.6 ps. Hold misses by 40.9 ps,
from the ``ft_in`` port into slice 0.

Cells: 49,510 standard cells at the top without fillers (37,049 without
taps either; 5,321 hold buffers, 6,351 repair buffers, 1,538 clock cells),
193,561 in the block without fillers, taps and decaps (191,650 before).

Release runs
------------

``signoff run signoff/NAME.toml --release`` ran on the same databases, each
with ``--out build/release/NAME``: the slice says SIGNOFF FAIL with slack
failed (28 passed), and the top SIGNOFF FAIL with slack, clocks, electrical,
levels and record failed (25 passed). The top's release ran beside its
recorded run, so its record check compared the figures of the first closure
pass. The top's drc on the assembled block passed there in 3,001 s.

Runs outside a plain make
-------------------------

- The slice's ECO first stopped because the running make had read the
  Makefile before the ECO was split into sessions; ``make abstract-slice``
  was started again and took up from the routed slice.
- The trim stage was added after the slice's ECO had run. The slice was
  finished with ``make NUM_CORES=4 -o eco-slice abstract-slice`` (the ECO's key
  had changed with ``flow/eco.tcl``, whose first three steps did not change),
  first with the trim that wrote the extracted database and then with the
  fix.
- The top was built with ``make NUM_CORES=11 -o abstract-slice -o gds-slice
  gds-top``. Its floorplan and placement used the slice views of the slice
  before the trim, and its tree read the trimmed slice's Liberty; the slice's
  LEF is the same in both, and the top's finish merged the trimmed slice's
  GDS. A stop of a sign-off run also stopped the first top run during its
  tree, which was then started again; the finish stage was once stopped and
  started again by a watcher script.
- The top's first recorded sign-off run was stopped before its end, since
  ``signoff/pending`` still held a row for its ir check, which passed; the
  rows were brought up to date and the run started again.
