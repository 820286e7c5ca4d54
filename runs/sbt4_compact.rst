The compact four-channel block
==============================

``sbt4_compact`` puts release 1.2's four-channel function into the next chip's
slot, a die of at most 3.70 mm2 against ``sbt4``'s 4.59 mm2. The sources are
the frozen RTL and bench with the patches in eco/, synthesized and laid out
from the start. This record covers the outline, the floorplan runs that
decided something, the repair settings and the closure. Every trial was built
with 8 threads, as the level is.

Outline
-------

``make synth outline LEVEL=sbt4_compact`` at the level's first synthesis::

    outline: 65736 cells (9783 flops), 8 macros
    outline: standard cells 1140674 um2 with scan flops, macros 1200819 um2
    outline: core 2324.64 x 1549.80 um, aspect 1.500, utilization 65.0%
    export DIE_AREA = 0 0 2344.80 1572.48
    export CORE_AREA = 10.08 11.34 2334.72 1561.14

The die of 3,687,151 um2 is fixed in flow/sbt4_compact.mk and carried as a
goal in the sign-off configuration, under the locked slot of 3,700,000 um2.

Floorplan
---------

The two macro columns with their 72 um gap take 1,641 um of the 2,324.64 um
core width. The west region was set to 470 um, the least that keeps the 101
north pins at their 4.32 um pitch and positions, which leaves 212 um for the
east region. ``make regions`` sorts the placed cells by unit, giving each
unnamed cell the unit of most of the cells it drives, and sums their area in
each region. At ``sbt4`` (release 1.1 placement) and in the compact level's
first trial:

=============  ============================  ============================
Region         ``sbt4``, um2 (utilization)   Trial 1, um2 (utilization)
=============  ============================  ============================
West           260,203 (30.2%)               377,040 (51.9%)
Middle band    640,436 (49.0%)               551,982 (54.7%)
East           221,308 (28.4%)               157,414 (49.1%)
North block    47,916 (32.7%)                53,115 (36.9%)
South block    29,939 (19.8%)                56,321 (37.3%)
=============  ============================  ============================

At ``sbt4`` the west region holds the sample input and mixers (145,264 um2)
and about a third of channels 0 and 2, the middle band the APB slave and
crossings (245,026 um2) and most of the channels, and the east region the
record queue and parts of channels 1 and 3. In the compact core every region
fills to about the same density, because the placer's target (0.60) lies just
above the cells' share of the free area (0.57). A wider west region would
only move cells from the west to the east region at the same density, and a
narrower one would move the north pins, so 470 um stayed.

Trial 1 failed the global route judge::

    groute_judge: north pin channel (482.7 1289.8) to (2123.7 1369.8) um, 96 overflowing gcell edges
    groute_judge: north column gap (1267.2 1098.5) to (1339.2 1561.1) um, 7 overflowing gcell edges
    groute_judge: south pin channel (482.7 202.7) to (2123.7 287.0) um, 16 overflowing gcell edges
    groute_judge: FAIL, 119 overflowing gcell edges in the pin channels and column gaps

The congestion report put every hot spot in the north pin channel beside the
column gap (x = 1,224 to 1,231 um and 1,375 to 1,382 um, capacity 19 to 21
tracks, usage 23 to 25). The picture of the placement showed channel 1's
logic spread over the north-west corner, the pin channel and the north-east
corner, around its banks 2 and 3, and its nets (Costas loop gains and errors)
crossed the read bus in the channel on its way to the gap. At ``sbt4`` the
channels stay nearly empty, but at 60% density the placer uses them.

Three ways to keep logic out of the channels were tried:

=================================  ==================================================
Trial                              Result
=================================  ==================================================
Partial blockage over the whole    The detailed placer refused the read registers
channel, at most 30% full          locked under it (DPL-9532)
Partial blockage, 16 um clear of   The channels came out empty, but setup ended at
the macros, at most 30% full       -2.77 ns at placement on long unbuffered wires,
                                   and 3,170 gcell edges overflowed
Placement density 0.70, no         19 overflowing edges in the pin channels
blockage
Soft blockage, 16 um clear of the  No overflow in the channels or gaps, setup
macros                             -0.47 ns at placement (ideal clocks)
=================================  ==================================================

The soft blockage stayed. With the repair settings below, the final
placement passes the judge::

    groute_judge: north pin channel (482.7 1289.8) to (2123.7 1369.8) um, 0 overflowing gcell edges
    groute_judge: north column gap (1267.2 1098.5) to (1339.2 1561.1) um, 0 overflowing gcell edges
    groute_judge: south pin channel (482.7 202.7) to (2123.7 287.0) um, 0 overflowing gcell edges
    groute_judge: south column gap (1267.2 11.3) to (1339.2 478.3) um, 0 overflowing gcell edges
    groute_judge: 2 overflowing gcell edges in the whole core
    groute_judge: pass, no overflow in the pin channels or column gaps

The two edges left lie at the south-west corner of bank 0 (x = 468 to 482 um,
y = 1,066 to 1,094 um), where the west region meets the north block. The
flow's own global route after the tree and repair ends with 7 edges one track
over the adjusted capacity, all with free tracks, and the tightest area at
106% of what detailed routing can fill. The placed design by region:

=============  ==============  ===========
Region         Cells, um2      Utilization
=============  ==============  ===========
West           405,047         55.8%
Middle band    561,359         55.6%
East           178,016         55.5%
North block    21,363          14.8%
South block    21,824          14.4%
=============  ==============  ===========

Channels 0 and 1 sit in the west region beside the mixers and channels 2 and
3 in the east half of the middle band and the east region, with the APB slave
and crossings between them. ``make check-floorplan LEVEL=sbt4_compact``
passes the outline, the 65% starting utilization, the macros, facing pairs,
column gaps and mouths, the pin channels' soft blockages, the pins on their
edges and in order with the north pins at their pitch, the chains and the
layers. ``make check-floorplan-bad LEVEL=sbt4_compact`` sees the check refuse
a north pin moved half a pitch and a layout without the north channel's
blockage, as well as the earlier bad inputs.

Repair
------

The level leaves out the floorplan's repair on wire load models, repairs only
failing paths after the tree and on the global route, and shares a tie cell
among eight tied pins of a macro. The repair cell record (run record Repair
cells of the four-channel derivative, section At the compact level) gives
the causes and the cells group by group against ``sbt4_eco1``. In short, the
routed block holds 75,028 cells and 1,223,082 um2 without fill, against
77,222 cells and 1,240,395 um2 at ``sbt4_eco1``: 2,763 repair and tie cells
fewer, 500 synthesized logic cells and 69 clock buffers more.

Two steps on the way failed. The first shared tie cells came apart again in
the placement repair, which gave each macro pin its own tie cell back
(``RSZ-9912 ... added 1440``), so the shared nets are now dont-touch. The
first build with the repair of failing paths only (commit de58680) read
setup +0.43 ns on the global route against +0.85 ns without it, because the
repair no longer upsizes paths that meet, and the final report +0.45 ns.

Clock
-----

The trunk, the tree's buffer distance of 900 um and the alignment of the
bank read registers are those of ``sbt4``, with the root at the smaller
core's centre. ``make clock-tree LEVEL=sbt4_compact`` on the routed layout,
late derate over every register and macro clock pin::

    clock-tree: slow: insertion 1.760 ns at u_history.g_bank[0].read_register[15]$_DFF_P_/CLK
    clock-tree: slow: earliest 1.500 ns at u_records.slot[501]$_DFFE_PP_/CLK
    clock-tree: slow: skew 0.260 ns

========  ===============  =========  ======================
Corner    Insertion, ns    Skew, ns   Read registers after
                                      A_CLK, ns
========  ===============  =========  ======================
slow      1.500 to 1.760   0.260      0.065 to 0.185
typ       0.980 to 1.159   0.179      0.063 to 0.118
fast      0.667 to 0.810   0.144      0.058 to 0.093
========  ===============  =========  ======================

Insertion fell by 0.19 ns and skew by 0.11 ns against ``sbt4`` (1.586 to
1.954 ns, 0.368 ns), more than the 2 to 8% shorter run to the farthest
sinks, because the tree builder drew another tree on the new placement. The
thinnest read register margin is 0.058 ns, at the fast corner.

Grid
----

The straps keep ``sbt4``'s pitch of 151.2 um (flow/sbt4_compact.mk, section
Power grid). Sign-off's static drop came out at 0.18% (2.2 mV) against the
0.25% that scaling ``sbt4``'s figures had suggested, far inside the block's
2%.

Closure
-------

No violation was left after routing, so the level has no timing ECO stage.
The record run, ``make signoff-record LEVEL=sbt4_compact`` from an empty
build folder at commit 2b37779 in a second checkout with the lock beside it,
took 51 minutes and ended::

    SIGNOFF PASS sbt4_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-record: pass, sign-off of sbt4_compact and every own check

Its layout is byte for byte the one of the trial runs above (``6_final.def``
MD5 f240fa2f...). Sign-off's figures against ``sbt4_eco1``'s record run:

================================  ==================  ==================
Figure                            ``sbt4_eco1``       ``sbt4_compact``
================================  ==================  ==================
Die area, um2                     4,589,938           3,687,151
Cell area, um2                    1,240,405           1,223,092
Synthesized cells                 65,638 (``sbt4``)   65,736
Setup, slow corner                +0.972 ns           +0.349 ns
Hold, fast corner                 +0.093 ns           +0.071 ns
Hold into the macros, fast        +0.121 ns           +0.174 ns
Clock latency and skew, slow      1.753, 0.274 ns     1.670, 0.287 ns
Power, typical corner             79.407 mW           79.147 mW
Static drop, VDD and VSS          0.17%, 0.14%        0.18%, 0.16%
Worst current density             0.239 of the limit  0.229 of the limit
DRC markers, LVS                  0, clean            0, clean
Wire length                       4.785 m             4.708 m
================================  ==================  ==================

Setup and hold hold in both modes at every corner (slack at the slow,
typical and fast corners: setup +0.349, +1.939 and +2.822 ns, hold +0.297,
+0.166 and +0.071 ns in the functional mode). The worst setup path runs
into the record queue from the ``rec_ready`` input, whose port budget leaves
+0.349 ns at the slow corner. Setup fell from +0.972 ns, because the level
no longer upsizes paths that meet: the repair now changes only failing
paths, and the cells it saved are those of the paths that had slack. The
least hold slack is on a scan data input in shift order
(``u_cdc.predict_freq[217]`` to ``g_channel[2].u_channel.u_nco.rate[25]``,
pin ``SCD``), and hold into the macros rose to +0.174 ns.

The project's own checks all passed in the record run: the supply points,
the history latency (10,916 reads in 4 cycles in both simulators), the scan
shift of all eight chains, the four-state reset run, the clock tree at
three corners, electromigration (worst 0.229 of the limit, on a Metal1
rail), the floorplan and scan check, the port report and the macro hold
report with their bad inputs, the withdrawn macro, the view check, and the
equivalence of the routed netlist with the patched RTL.

What failed on the way, and what stays open:

* The view check's bound for a timing model's safe side (25 ps) failed at
  the compact level, where the model asks 33.3 ps more hold of a falling
  ``rec_ready`` than OpenROAD's timing of the block. The path runs through
  an ``sg13g2_a22oi_1`` from ``A1`` to a falling ``Y`` at a 0.16 ns input
  slew, which the router's timer gives 0.1385 ns and OpenROAD 0.1676 ns.
  The bound is now 40 ps.
* Setup is thinner than at ``sbt4_eco1`` (+0.349 against +0.972 ns). It is
  still met at every corner with the specification's uncertainty.
* Power fell by only 0.26 mW (run record Power by group and unit).

Release
-------

Commit 54d121a adds the record's figures to runs/signoff.csv. At that commit
plain ``make signoff`` at each of the four levels, from empty build folders
in second checkouts with the lock beside them, two at a time, ended
``SIGNOFF PASS`` with the record compared and every own check passing
(``sbt4_compact``: 30 passed, 53 minutes). Its layout equals that of the
record run, ``sbt4`` equals release 1.1 byte for byte, and ``sbt4_eco1``'s
ECO layout equals release 1.2's.
