Sixth closure pass: clock gates split by region, gates held through the tree builder, setup sizing in the ECO
===========================================================================================================

This pass changes the top's clock structure before the tree builder, adds
setup sizing and the delays step to every level's first ECO round, and
makes ``make signoff`` run the slice's sign-off beside the top's build. The
slice was finished again from the routed level of the clean build of commit
b6b2315 (run record Fourth closure pass) with the new ECO. The top was
built again from the placement of that clean build, on the slice views of
that build, in a folder of its own (a trial, not the Makefile's own build
folder), to judge the new clock structure.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason
   * - ``flow/plr_top/clock_trunk.tcl``: a clock gate whose registers lie
       in more than one region (the span of the slice pin nearest them)
       gets a copy for each further region, with the same enable and test
       enable, placed at the centre of that region's registers; the region
       with the most registers keeps the gate, which moves to their centre.
       Gates join the region of their registers, no longer that of their
       own place (commit 3ff9cc8)
     - on the fifth pass's placement the two dispatch slot gates stood at
       x = 200 um, beside slice 0, and clocked 204 registers each from
       x = 17 to 493 um. The tree builder cloned them, and the last trunk
       buffer of region 0, to x = 469 um, 315 um from that buffer's driver:
       674.1 ps of slew at SS at sign-off and hold misses of 23.9 ps at FF
       into the slots (run record Fifth closure pass, The region buffer
       315 um from its driver). On that placement 9 gates split, with 11
       copies
   * - the same script legalizes the trunk buffers and clock gates where it
       put them and holds them FIRM while ``clock_tree_synthesis`` runs;
       ``flow/plr_top/cts_finish.tcl`` releases them (commit 3ff9cc8)
     - the tree builder clones a clock gate, or any other driver of a net
       that it is given, whose loads lie a long wire apart, unless that
       driver is fixed (OpenROAD's ``TritonCTS::cloneClockGaters``). With
       the gates already split it still cloned the dispatch slot gate of
       region 0, whose 67 registers span 200 um, and its copy drove 16
       registers that then had no clock at all; the balance script stopped
       on them ("no clock arrives")
   * - ``flow/eco.tcl``, setup session: after the threshold swaps, each
       cell on a path with less than the ECO's setup margin (10 ps) tries
       the next three drive strengths of its function and threshold, up to
       twice its width, and keeps the first that gains the endpoint 0.5 ps
       without making the pins that drive it worse than before or than the
       endpoint, or its output's hold slack worse than 4 ps or than before
       (commits e0da3e3 and 61d1c65). Since commit 88eb9e9 a cell whose endpoint
       already meets the margin, after earlier changes in the same round, is
       left: a setup session on the fourth pass's routed slice then sized 5
       cells instead of 6 (the sixth, a repeater, had gained an endpoint at
       +24.2 ps)
     - the slice's worst path at sign-off, ``ireq_ready`` into
       ``u_index_req.pick_slot[0]`` (-9.8 ps), was SLVT in every cell after
       the swaps. The resizer's own setup repair could not be used here:
       its first input pin swap, and then its first size change, crashed
       the session with signal 11 in the global router's ``addDirtyNet``
       (the session never starts the global router). A first own loop
       crashed too, on a path object read after cells had changed (the
       timing graph was updated under it), and on the sixth size change in
       a row of one port buffer, BUFx16f to BUFx24 (an assertion in the
       timing graph's edge table); the loop now reads every path whole
       before it changes a cell, tries three sizes at most and leaves port
       buffers to the slew repair
   * - the route session of every round frees the nets of a cell that was
       sized to another drive strength, as it did for a moved cell (commit
       85959c5)
     - another drive strength has other pin shapes, and only a threshold
       twin keeps the layout. Before, only moved cells had their nets
       routed again, so a cell that the slew repair resized without moving
       it could keep wires drawn to its old pins; whether that happened in
       an earlier round was not checked (the routing checks of those runs
       passed)
   * - the delays step (hold delay cells on paths short of setup made
       faster where hold allows) runs in the first round of both levels,
       not only in the top's third (commit 85959c5)
     - the slice's second miss at sign-off, ``fill_valid`` into the fill
       clock gate's enable (-9.0 ps), ran through an HB4xp67 placed by the
       hold repair after the tree, and the slice's round had no such step
   * - ``make signoff`` (``scripts/signoff_all``) builds the slice, then
       runs its sign-off and the RTL simulations while the top builds, and
       the top's sign-off, the scan shift simulation and the own checks
       once the top is built (commit 404eccd)
     - a full ``make signoff`` took about seven and a half hours in the
       fifth pass; the slice's sign-off (about 12 minutes) and the latency
       and four-state simulations no longer wait for the top

The slice
---------

``make NUM_CORES=6 abstract-slice`` ran in the clean build's folder of
commit b6b2315 after that folder's checkout moved to commit 61d1c65: every
stage up to routing kept its key, and the ECO, the trim, the finish, the
GDS and the views ran again. Run record Fourth closure pass gives the
stages before.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - session
     - what it did (flow's extraction, both corners unless named)
   * - setup
     - threshold swaps: 196 cells in the first round, none in the second;
       sizing: 6 cells (``_29365_``, ``_29318_`` INVx1 to INVx2,
       ``_29364_`` NAND2x1 to NAND2x2, ``_29317_`` NOR2x1 to NOR2x2,
       ``_29315_`` INVx2 to INVx3 and one repeater), which took
       ``ireq_ready`` into ``u_index_req.pick_slot[0]`` from -10.5 to
       +6.7 ps; worst setup before the session -17.2 ps
   * - delays
     - one HB4xp67 of 1 on a path under 40 ps of setup slack made an
       HB3xp67 (setup 38.1 to 59.1 ps, hold 23.2 to 16.0 ps)
   * - hold (SS), shift, last (FF)
     - hold from -0.8 ps to +4.1 ps (the shift session); 17 cells added or
       resized to another width
   * - route
     - 10 new cells, 203 masters and 4 moved cells replayed, 23 nets
       freed; the first attempt stopped on DRT-1231 (no access point at
       ``u_index_req.g_slot[12].data[42]``'s scan enable, a net that the
       ECO had not touched), and the second routed clean in 36.8 minutes
   * - trim
     - no threshold swap; setup +7.2 ps, hold +4.4 ps
   * - finish, GDS, views
     - the LEF is byte for byte that of the fourth pass; the SS model's
       clock insertion is 317.24 ps (317.15 ps before)

The setup session's own report after the sizing reads setup at -825.5 ps
(TNS -277.0 ns). That figure is wrong: a ``report_checks`` added after the
sizing in a copy of the session reads the worst path at +6.7 ps, and a
fresh session on the database that the setup session writes reads +6.4 ps.
The report takes the worst slack from the timing engine's running tally
(``sta::worst_slack_cmd``), which the size changes leave stale; at the
slice the report after the slew repair repeats the stale figure, while at
the top (below) the slew repair's own update brought it back to -328.1 ps.
The sizing's decisions read each endpoint's and pin's slack directly, and
the later sessions load the written database afresh.

The slice's sign-off
--------------------

``signoff run signoff/plr_slice.toml --record`` in that folder first said
SIGNOFF FAIL with 27 passed: every check passed, and the slack check failed
only because the pending row ``plr_slice:slack`` now had nothing under it.
With the row removed (commit ebca982) the run said **SIGNOFF PASS
plr_slice: 28 passed** (frozen, antenna, rebuilt, levels, faults and record
not applicable), with setup +7.6 ps at func SS (``ireq_ready`` into
``u_index_req.pick_slot[0]``; -9.8 ps before) and hold +4.4 ps at FF
(+4.3 ps before). The run wrote the slice's rows of ``runs/signoff.csv``.
The ``fill_valid`` path that missed by 9.0 ps before is not among the
report's five worst paths, the last of which has +14.1 ps.
``signoff run signoff/plr_slice.toml --release`` on the same databases then
said **SIGNOFF PASS plr_slice: 29 passed**, the record check among them.
The own utilization check still reads 52.25% against 52%
(``scripts/utilization.tcl`` on the new database): the ECO added or
resized to another width 17 cells and left the slice with 4,039 hold delay
cells (4,041 before).

The top on the new clock structure (a trial)
--------------------------------------------

The trial ran the clock tree stage with the flow files of commit 3ff9cc8,
and then the Makefile's own stage commands, printed by ``make -n`` in a
clone of that commit with ``BUILD`` set to a scratch folder (the clone was
at commit 61d1c65 when the ECO's sessions ran; the stage commands are the
same at both). It started from the clean build's placement of commit
b6b2315, on that build's slice views; from the first round's trim on, the scratch folder's
slice views and GDS are those of the slice above (the LEF is the same).
The clock tree stage ran on 8 threads and the later stages on ORFS's
default of 15 (the printed stage commands do not carry ``NUM_CORES``),
beside the slice's runs and CI.

Clock tree stage (11.5 minutes). The clock structure split 9 gates into
11 copies, the tree builder cloned nothing, and the balance added 218
buffers and brought the groups' mean arrivals to 871.7 to 910.3 ps at SS
(the fill bus's edge gate, a stray at the port end, at 925.6 ps), against
868.6 to 936.3 ps on the clean build. The repair after the tree took 505
seconds (467 before).

Routing (60 minutes, 0 violations). The sign-off command's ``slack``,
``clocks`` and ``electrical`` checks (``--only``, in a scratch tree whose
``6_final.odb`` was this routed level, before any ECO) read:

- clocks: port register skew passes; clock pin slew 151.9 ps at TT on 35
  pins, the dispatch slot 0 registers of region 0 at x = 25 to 31 um, which
  a leaf buffer at x = 150 um drives along with one register at x = 196 um.
  The tree builder's tree below that gate copy spans the 200 um over which
  the region's 67 registers lie; the first ECO round's reach rule gives
  such registers a leaf buffer of their own (5 were added here). The
  region buffer's copy 315 um from its driver is gone, and so is its
  674.1 ps slew pin;
- electrical: 529 slew pins at SS before any repair, worst 517.8 ps at an
  index bank's input buffer (data nets, which the ECO repairs);
- slack: setup -366.3 ps at SS on the index request loop; hold -40.2 ps at
  FF in func mode and -55.1 ps in shift mode, before the ECO's hold rounds.

In the ECO sessions the SPEF reader's warnings that a net of the file was
not found in the design fell from 508 to none. On the clean build they
named the nets that the tree builder made for its copies of the dispatch
slot gates (``clonenet_2_u_dispatch/g_slot\[0\].slot_clk`` and others),
whose names hold a hierarchy separator, so those clock nets had no
parasitics in the flow's sessions. That is a likely cause of the flow
reading hold into the dispatch slots faster than the sign-off command did
in the fifth pass; it was not traced further.

First ECO round and trim. The setup session sized 139 cells; 134 of them
were repeaters on the scan path into the AXI registers' scan inputs, for a
setup miss of up to 124.2 ps that exists only with scan enable free in
functional mode (commit 9d7e863 keeps scan enable at 0 in the setup,
delays and trim sessions from now on; this trial ran before it). The
delays session made 134 of 324 hold delay cells faster; the hold sessions
and the last one left 832 cells added or resized. The route session
replayed 412 new cells, 1,964 masters and 126 moved cells and freed 1,189
nets. Its detailed routing stopped twice on DRT-1231, each time at the
start of the third iteration after about 30 minutes, on a scan pin of a
flop that the ECO had not touched (``g_bank[3].u_bank/req_line_addr[27]``'s
scan enable, then ``slice_tri[3]``'s scan input); the third attempt routed
clean in 44.6 minutes. A check with ``pin_access`` on the replayed level
before routing found every standard cell pin with an access point, so the
pins lose theirs during routing and cannot be freed ahead. The trim
swapped 44 cells.

On the trimmed level (37,690 cells without fillers and taps, 5,481 of them
hold delay cells; the fourth pass's trimmed top had 37,395 and 5,311), the
sign-off command's ``slack``, ``clocks`` and ``electrical`` checks
(``--only``, scratch tree, the new slice's views) read, against the fourth
pass's top finished from the same stage (run record Fourth closure pass):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - this trial, first round and trim
     - fourth pass, first round and trim
   * - setup, func SS
     - -326.9 ps, 159 endpoints, TNS -26.82 ns (the index request loop,
       ``u_slice0/ireq_id[4]`` to ``u_slice3/ireq_ready``)
     - -334.8 ps, 182 endpoints, TNS -26.31 ns
   * - setup, func TT
     - -46.4 ps, 2 endpoints
     - -53.5 ps, 19 endpoints
   * - hold
     - -21.4 ps at SS (2 endpoints), -23.7 ps at TT, -27.7 ps at FF
       (8 endpoints in func mode, 9 in shift mode), all from the fill bus's
       edge registers into dispatch slot 0's words
     - -7.6 ps at TT, -24.1 ps at FF (37 endpoints), -48.7 ps in shift
       mode (27 endpoints)
   * - clock pin slew at TT
     - 66.2 ps on 13 pins (``u_irsp_xbar/irsp_valid[3]`` worst); port
       register skew passes
     - 233.1 ps on 27 pins; port register skew passes
   * - slew, SS
     - 31 pins, worst 356.9 ps (``place15201/A``); TT and FF pass
     - 47 pins, worst 669.3 ps (the region buffer's copy 315 um from its
       driver); 6 at TT and 8 at FF

The remaining hold misses come from the first round's own clock buffer:
dispatch slot 0's words at x = 25 um are clocked through ``eco_clk_1``,
which the round's reach rule placed beside them, 125 um from the leaf
buffer that drives it. That stage reads 71.4 ps at FF at sign-off; its
input wire was unrouted while the round repaired hold, so the round timed
it without that wire (what the round read there was not printed). This is
the case for which the second and third rounds exist.

Second ECO round. The balance script added no balance buffer and split 9
leaf nets whose register pins read over 60 ps of slew at SS; the hold
sessions and the last one left 532 cells added or resized, and the route
session replayed 367 new cells, 165 masters and 84 moved cells, freed 667
nets and routed clean in 49.4 minutes at the first attempt. On that routed
level the same three checks read:

- clocks: **pass** (13 of 13 items; clock pin slew and port register skew
  within their limits);
- electrical: no slew, capacitance or fanout miss; the check fails only
  because the pending row ``plr_top:electrical`` has nothing under it;
- slack: setup -317.4 ps at SS (157 endpoints, TNS -24.40 ns, the index
  request loop) and -35.2 ps at TT (1 endpoint, the loop); hold -7.1 ps at
  SS and -7.6 ps at TT (1 endpoint,
  ``u_irsp_xbar/g_slice[3].near_data[40]`` into a scan input of
  ``g_slice[2]``), -10.4 ps at FF (5 endpoints), the same in shift mode.

Against the fifth pass's top of record (third round finished, run record
Fifth closure pass: setup -336.4 ps at SS with TNS -24.28 ns, hold -23.9 ps
at FF on 40 endpoints and -17.2 ps at SS, 6 slew pins up to 674.1 ps), this
top after two rounds misses hold by less than half as much on far fewer
endpoints and has no slew miss. The third round, the finish and a whole
sign-off run of this top did not run in this pass, and the own checks were
not run on it.

What stays open, and the next build
-----------------------------------

- The top of record is still the fifth pass's, assembled with the fourth
  pass's slice. The top has to be built again on the slice of this pass,
  with the clock structure of commit 3ff9cc8 and the ECO of commit 9d7e863,
  and judged by a whole sign-off run; the trial here shows the new clock
  structure's gain only through its second round, with three of the
  sign-off command's checks.
- The index request loop (-317.4 ps on the trial) is a limit of the RTL
  (run record Third closure pass, The index request loop).
- Slice utilization stays at 52.25% against 52%.
- ``make signoff`` from a clean checkout. The fifth pass put it at about
  seven and a half hours. Each ECO route session at the top routes the
  whole level again in its first two iterations (about 15 minutes each on
  15 threads here), and a stop on DRT-1231 at the start of the third costs
  about 30 minutes; this trial's first round lost two such attempts, and
  the slice's one (5 minutes). The third round is needed only after a
  second round that changed the clock. These are the places to shorten the
  run; none was changed in this pass.
- Own checks (flat timing, port budgets, clock report, SLVT share, IR sum)
  were not run on the new slice, and not on the trial top.
