Repair cells of the four-channel derivative
===========================================

The routed ``sbt4`` layout (release 1.1, 8 threads) holds 77,145 cells
besides its fill and two antenna diodes: 74,291 logic, register, clock and
repair cells with the eight macros, and 2,854 tie cells. About a sixth of
them were put in by the flow's repairs. This record finds the stage and
command behind each group, the paths and limits that need them, and what a
level could set to add fewer. Unless another run is named, the figures come
from ``make repair-cells LEVEL=sbt4`` on that build, which reads every stage
database and names a cell's group by the prefix that the repair gives it
(tie cells by their master).

Groups
------

=============  ======  ==========  =====================================  =====================================
Group          Cells   Area, um2   Added at (cells left at the end)       Needed by
=============  ======  ==========  =====================================  =====================================
``rebuffer``   8,875   62,960      floorplan 760, global placement        fanout limit of 8, slew and
                                   6,940, clock tree repair 1,175         capacitance limits, setup
``fanout``     2,576   19,135      placement repair 906, clock tree       fanout limit of 8
                                   repair 70, global route repair 1,600
``load_slew``  177     2,061       placement 123, clock tree 43,          slew limit
                                   global route 11
``max_cap``    11      100         placement repair 11                    capacitance limit
``hold``       464     4,665       clock tree repair 126, global route    hold, into the macros above all
                                   repair 338
tie cells      2,854   20,713      floorplan (``repair_tie_fanout``)      tied pins, at most 8 to a cell
=============  ======  ==========  =====================================  =====================================

The ``rebuffer`` cells are 4,094 ``sg13g2_buf_1``, 3,315 ``sg13g2_inv_1``
and 1,466 larger buffers and inverters. They come from three commands:

* The floorplan's setup repair (``repair_timing -setup`` with the moves
  unbuffer, sizeup and swap, because ``REMOVE_ABC_BUFFERS`` is 0) runs before
  any cell is placed, on wire load models. It read 1,716 failing endpoints,
  the worst 37.5 ns short on a reset pin, took out 1,731 synthesis buffers
  and put in 1,860 cells. Global placement removes buffers again before it
  starts, but not inverters, so 904 of these inverters reach placement and
  760 the end.
* Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``) buffers and sizes
  twice while it spreads the cells, and keeps the result, because
  ``-keep_resize_below_overflow`` is 1 by default. It added 8,529 cells, of
  which 6,940 are left.
* The clock tree stage's repair (flow/post_cts.tcl) found no setup violation,
  yet sized 5,920 cells, removed 2,303 buffers and added 1,382, because the
  router's repair sizes every path before detailed routing, for slack and
  area together.

Paths
-----

Each ``rebuffer`` cell was timed on the worst setup path through its output
at the slow corner, at the stage that added it (the floorplan on wire load
models, global placement and the clock tree on the placement estimate) and at
the end (the flow's extraction):

=================  =====  =============  ===============  =============  ==============================
Added at           Cells  Unconstrained  Worst, at stage  Worst, at end  Most frequent endpoints
=================  =====  =============  ===============  =============  ==============================
Floorplan          760    0              +1.768 ns        +1.322 ns      NCO phase and frequency, mixer
Global placement   6,940  1,292          -3.132 ns        +1.144 ns      macro ``A_DIN``, record slots
Clock tree repair  1,175  238            +1.227 ns        +1.292 ns      record slots, macro ``A_DIN``
=================  =====  =============  ===============  =============  ==============================

The floorplan's cells answered a miss that only the wire load models read:
with that repair left out (trial below), placement met setup by 0.556 ns.
Of the others, only 9 sat on a failing path when they were added, the one
that global placement read 3.1 ns short at ``u_nco.theta_carry[0]``. They are
the buffer trees of nets above the fanout limit and of long nets, which the
placement repair would otherwise add under its own prefixes. Removing them from a copy of a stage database
(``remove_buffers`` with the explicit list, then inverter pairs joined) shows
this:

==========================================  =====  =========  ===============  =================
Cells removed from the clock tree database  Cells  Setup, ns  Slew violations  Fanout violations
==========================================  =====  =========  ===============  =================
None                                        0      +1.227     0                0
Floorplan's                                 280    -0.390     62               126
Global placement's                          5,978  -13.409    11,205           1,501
Clock tree repair's                         921    -0.826     115              263
All                                         7,246  -40.182    14,764           1,426
==========================================  =====  =========  ===============  =================

The fanout limit of 8 alone needs at least 4,828 buffers on the synthesized
netlist's nets driven by cells, counted as one buffer per 7 sinks above 8,
and about 850 more on nets driven by ports other than the clocks.

Tie cells
---------

The floorplan gives every tied pin a tie cell of its own (9,189), and the
placement repair joins the flops' cells with neighbours up to the fanout
limit (6,327 removed). 1,198 ``sg13g2_tiehi`` cells tie the ``RESET_B`` pin
of 7,523 flops without reset and two data pins, 838 of them at the limit of
8. The other 1,656 drive one macro pin each: 65 tied high and 142 tied low on
each of the eight macros (``A_BM``, ``A_DLY`` and the BIST inputs). These
were never joined. Eight pins to a cell would need 27 per macro, 216 in all,
which would save 1,440 cells and about 10,400 um2, but no flow setting does
it.

Trials
------

Each trial built ``sbt4`` to global routing with 4 threads in its own folder,
against a baseline built the same way, which matched the release's group
counts exactly:

==============================  ========  ======  =========  ====  ======  =========  =============================  ==============================
Setting                         rebuffer  fanout  load_slew  hold  Total   Area, um2  Setup on the global route, ns  Setup after the clock tree, ns
==============================  ========  ======  =========  ====  ======  =========  =============================  ==============================
Baseline                        8,875     2,576   177        464   12,103  88,921     +1.26                          +1.234
``REMOVE_ABC_BUFFERS = 1``      8,577     2,661   133        277   11,649  82,813     +0.95                          +0.852
``GPL_KEEP_OVERFLOW = 0``       3,273     4,104   3,535      476   11,686  86,899     +1.17                          +0.695
``SETUP_SLACK_MARGIN = -0.01``  9,266     2,367   164        206   12,004  85,659     +0.89                          +0.512
==============================  ========  ======  =========  ====  ======  =========  =============================  ==============================

Total and area count the ``rebuffer``, ``fanout``, ``load_slew``,
``max_cap`` and ``hold`` cells. Without the placer's kept repair, the
placement repair adds the same buffers under the names ``fanout``,
``load_slew`` and ``max_cap``, so the group shrinks but the total does not.
A negative setup margin stops the clock tree stage's repair from adding any
cell. Every setting changes the placement, and setup on the global route's
estimate moves by as much as the placement seeds moved sign-off's setup
(+0.52 to +0.98 ns, run record Closure of the four-channel derivative,
section Placement seeds), so one build per setting does not show a cost in
setup.

Proposal
--------

Set ``REMOVE_ABC_BUFFERS = 1`` in a level's settings: the floorplan then
removes the synthesis buffers instead of repairing setup on wire load models,
which saved 454 repair cells, 6,100 um2 and 187 hold cells. The variable is
the flow's own and defaults to 0, so ``sbt4`` rebuilds as before when it
stays unset. The tie cells of the macros can only be joined by a hook after
the placement repair.

At the compact level
--------------------

``sbt4_compact`` takes three settings of its own, each behind a variable
that ``sbt4`` leaves unset, so that ``sbt4`` still rebuilds byte for byte:

* ``REMOVE_ABC_BUFFERS = 1``, as proposed above.
* ``SBT_REPAIR_FEW_CELLS = 1`` with ``SKIP_INCREMENTAL_REPAIR = 1``: after the
  tree and on the global route, timing repair changes only the cells of
  failing paths (``repair_timing -few_cells``), in the level's own hooks. In a
  trial build to GDS without it, the tree stage's repair still added 1,064
  ``rebuffer`` cells and the global route's 1,081 buffers with no setup
  violation, and the flow's final report read setup +0.63 ns. With it, the
  two stages added only hold cells and the fanout and slew buffers of
  ``repair_design``, and the final report read +0.45 ns.
* ``SBT_MACRO_TIE_FANOUT = 8``: flow/macro_ties.tcl joins the macros' tied
  pins, eight neighbouring pins of one macro to a tie cell, before the
  placement repair, and marks the shared nets dont-touch, because the
  repair otherwise splits them again (1,440 tie cells came back in the first
  build).

The ``rebuffer`` cells of timing-driven global placement stay, because they
are the buffer trees that the fanout, slew and capacitance limits need. The
routed compact layout against ``sbt4_eco1`` (whose cells are those of
``sbt4`` with the ECO's 85), from ``make repair-cells`` at both levels, with
the clock tree cells and the totals from the routed DEF files:

=================  ==================  ==================  =============  ==================================
Group              ``sbt4_eco1``       ``sbt4_compact``    Change         Added at, compact
                   cells (um2)         cells (um2)
=================  ==================  ==================  =============  ==================================
``rebuffer``       8,875 (62,960)      8,837 (62,203)      -38            global placement 8,837
``fanout``         2,576 (19,135)      1,245 (9,184)       -1,331         placement 884, global route 361
``load_slew``      177 (2,061)         474 (5,349)         +297           placement 471, global route 3
``max_cap``        11 (100)            1 (7)               -10            placement 1
``hold``           464 (4,665)         287 (2,914)         -177           tree 165, global route 122
Port buffers       183 (1,475)         186 (1,548)         +3             placement
Tie cells          2,854 (20,713)      1,347 (9,776)       -1,507         floorplan, 216 of them shared
Clock tree         1,606 (29,384)      1,675 (29,892)      +69            tree and read register alignment
All cells          77,222 (1,240,395)  75,028 (1,223,082)  -2,194         without fill and antenna cells
=================  ==================  ==================  =============  ==================================

Port buffers are the ``input``, ``output`` and ``port_buffer`` groups. The
repair and tie cells fell by 2,763 cells and 19,640 um2. The synthesized
logic grew by 500 cells and 2,403 um2 (51,193 against 50,693, registers
unchanged at 9,783): synthesis of the patched RTL maps about 530 more logic
cells and 429 fewer buffers than that of the frozen RTL, where the ECO added
74 gates to ``sbt4``. The clock tree grew by 69 buffers.

Not done
--------

No trial on ``sbt4`` went past global routing, so none was timed by
sign-off, and no setting was built with more than one placement seed. The slack through the
removed cells was read on the placement estimate only.
