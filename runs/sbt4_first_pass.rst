Four-channel derivative, first pass
===================================

The derivative ``sbt4`` is the frozen RTL at four channels, built from the same
checkout as ``sbt`` with ``LEVEL=sbt4`` (settings in flow/sbt4.mk, sign-off
configuration signoff/sbt4.toml). This record covers its first synthesis and
outline, the floorplan, the designed clock trunk and the first full pass to the
views and a whole sign-off run.

Synthesis and outline
---------------------

``make synth-trial`` at four channels on the frozen RTL gave the figures below,
and flow/outline.py derived the outline by the rule of the specification (52%
starting utilization, 1.5:1)::

    outline: 65638 cells (9775 flops), 8 macros
    outline: standard cells 999420 um2 as synthesized, 2.20 mm2 with the macros
    outline: standard cells 1141466 um2 with scan flops, macros 1200819 um2
    outline: core 2596.80 x 1731.24 um, aspect 1.500, utilization 52.1%
    export DIE_AREA = 0 0 2616.96 1753.92

=========  ======  =====  ======  ==============  ===============  ===================  ==============
Level      Cells   Flops  Macros  Cells, um2      With scan        Core, um             Die, um2
                                                  flops, um2
=========  ======  =====  ======  ==============  ===============  ===================  ==============
``sbt``    53,581  7,815  6       808,877         922,451          2,290.56 x 1,527.12  3,581,154
``sbt4``   65,638  9,775  8       999,420         1,141,466        2,596.80 x 1,731.24  4,589,938
=========  ======  =====  ======  ==============  ===============  ===================  ==============

The four-channel trial of the channel count (runs/trial_synthesis.rst) gave
65,731 cells before the last changes to the RTL. The outline was fixed at this
synthesis and stands in flow/sbt4.mk, and signoff/sbt4.toml carries the die
area as a goal (``die_area_um2`` at most 4,589,939). The cell setting of the
specification stays at 62,000, which sign-off allows 1.5 times.

Floorplan
---------

The macro placement found eight banks, two pairs a block, and a middle band of
800.12 um. At the released column gap of 60 um (64.8 um on the router's gcells)
the global route judge failed in the north gap, where it meets the pin
channel::

    groute_judge: north column gap (1296.0 1278.5) to (1360.8 1742.6) um, 2 overflowing gcell edges
    groute_judge: FAIL, 2 overflowing gcell edges in the pin channels and column gaps

Both edges lay at y = 1,454 to 1,469 um, one track over their capacity of 18 and
19. At four channels the mux register stands halfway down the band, so the
north block's read bus runs the whole height of its gap instead of turning at
its mouth. The gaps of ``sbt4`` were widened to 72 um (ten gcells), which gave
every region of the judge a clear route. ``sbt`` keeps 60 um.

=====================  ===========  ===========  ==============  ================
Run                    Gap, um      Placed WNS,  Judge, edges    Whole core,
                                    ns           in regions      edges over
=====================  ===========  ===========  ==============  ================
First floorplan        64.8         +0.407       2 (north gap)   5
Gaps widened           72.0         +0.620       0               8
Port buffers at pins   72.0         +0.571       0               8
=====================  ===========  ===========  ==============  ================

The edges over capacity outside the regions lie in the west region's logic
(x = 165 to 324 um), where the global router cleared them after the tree.

Clock trunk
-----------

The tree builder alone, taking ``clk`` from the west pin as at ``sbt``, gave
2.156 to 2.429 ns of insertion after the tree stage. Extraction and the draw
spread found at three channels (runs/clock_tree.rst, section Insertion from
the routing record to the closure run) would leave too little of the 2.7 ns
bound, so the derivative got the designed trunk of the specification
(flow/clock_trunk.tcl, run before the tree builder).

The first trunk split ``clk`` into four taps along the middle band and let the
builder build a tree below each tap and below each clock gate. The builder
does not balance trees that it is given as separate nets, so the taps' trees
came out 0.49 to 1.20 ns deep and the gated branches apart from them::

    check_clock: FAIL clk: 9063 sinks, insertion 1.516 to 3.524 ns, skew 2.008 ns

The trunk was then laid as a chain of ``sg13g2_buf_16`` from the pin to a root
at the core's centre, with ``clk`` defined at the root's output while the
builder runs, so that it balances every leaf below the root as one tree. A
slow-corner path through it showed where the time went: 0.12 ns for each trunk
buffer and a tree of up to 22 levels, many of them small buffers that only
balance the gated branches, because a buffer every 300 um is far more than
wires on Metal4 and Metal5 need. Each run below was taken to the final,
extracted layout and measured by the flow's clock check (late arrival at the
slow corner over every register and macro clock pin):

=====================  ===========  ==========  ===============  ===============  ======
Run                    Trunk        Tree        After the tree,  Final, ns        Skew,
                       buffers      buffer                                        ns
                                    distance    ns
=====================  ===========  ==========  ===============  ===============  ======
No trunk               none         300 um      2.128-2.500      2.254-2.698      0.443
Trunk every 436 um     4            300 um      2.691-3.075      2.648-3.165      0.517
Trunk every 436 um     4            600 um      2.188-2.541      2.128-2.492      0.364
Trunk every 654 um     3            600 um      2.120-2.470      2.005-2.394      0.389
Pin and root           2            600 um      2.103-2.457      1.928-2.304      0.376
No trunk               none         900 um      1.891-2.252      1.964-2.329      0.366
Pin and root           2            900 um      1.695-2.038      1.471-1.893      0.422
=====================  ===========  ==========  ===============  ===============  ======

Two buffers, one beside the pin and the root at the centre, with a tree buffer
at least every 900 um, came 0.44 ns under the same tree without a trunk and
0.81 ns under the first builder-only layout. The tree then has 5 to 8 levels and
0.10 ns of slew at its registers. Those settings stand in flow/sbt4.mk. The
trunk's inner net was at first left a signal net by the buffer insertion, so
the clock layer range did not bind it; it is now marked a clock net, which gave
1.482 to 1.901 ns and 0.420 ns of skew on the final layout.

At three channels the draws of one commit spread over 0.5 to 0.8 ns of
insertion, most of it in the top of the tree that the builder lays from the
pin (runs/clock_tree.rst). The trunk fixes that part, so the derivative was
built again with the placer's seed set to 2, 3 and 4 (``GLOBAL_PLACEMENT_ARGS``
in the environment of ``make LEVEL=sbt4 gds``):

==========  ===============  ===============  ======
Seed        After the tree,  Final, ns        Skew,
            ns                                ns
==========  ===============  ===============  ======
Default     1.469-1.812      1.482-1.901      0.420
2           1.419-1.720      1.429-1.764      0.335
3           1.431-1.745      1.426-1.799      0.373
4           1.661-1.895      1.633-1.916      0.283
==========  ===============  ===============  ======

The latest pin of the four draws lies between 1.764 and 1.916 ns, a spread of
0.15 ns, and the worst draw keeps 0.78 ns to the bound.

First full pass
---------------

The first full pass was ``make signoff LEVEL=sbt4`` from an empty build
folder at commit ad1cbf3, in a second checkout beside the project's, so that
sign-off compared the lock. It took 78 minutes on 15 cores shared with other
runs. The flow reached the views with no stage failing. Global routing after
the tree left 6 gcell edges over capacity (2 at most on one layer), and
detailed routing finished with no violation and no antenna fault. The whole
sign-off run in both modes ended::

    PASS  drc          3 of 3 items passed, 3572 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL sbt4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Its one failing check is the record, which has no row for ``sbt4`` in
runs/signoff.csv yet (``runs/signoff.csv has no row for sbt4: run once with
--record, and commit it``). The figures of a first pass are not recorded; the
derivative's closure run will record them. Every own check passed after it:
the supply check, the history read latency at four channels (10,916 reads in
4 cycles in both simulators), scan shift through all eight chains of the
routed netlist (19,678 bits), the four-state reset run at four channels, the
clock tree at three corners, current density, the floorplan and scan check,
the withdrawn-macro build and the check of the views.

==================================================  ==================================
Figure                                              First pass at ad1cbf3
==================================================  ==================================
Setup slack, slow corner                            +0.771 ns
Hold slack, fast corner                             +0.040 ns
Clock insertion, slow corner (flow check)           1.471 to 1.893 ns, skew 0.422 ns
Clock latency and skew (sign-off)                   1.767 ns, 0.279 ns
Bank read registers after A_CLK, slow corner        0.143 to 0.284 ns
Power, typical corner, 16 dumps of full histories   79.3 mW
Static drop                                         VDD 0.167% (2.0 mV), VSS 0.139%
Current density                                     worst 0.219 of the limit
Cells                                               65,638 synthesized, 61,397 logic
Utilization                                         52.1% starting, 54.0% final
DRC and LVS                                         0 markers (main and extra rules),
                                                    LVS clean
Bench, coverage, mutants                            16 of 16 items, 100% lines and
                                                    branches, 29 of 30 and 18 of 20
==================================================  ==================================

Two figures leave little margin and are open for the closure. Hold at the fast
corner is met by 0.040 ns, where ``sbt`` keeps 0.091 ns. Bank 2's read
registers come 0.284 ns after its ``A_CLK`` at the slow corner, against the
0.3 ns bound, because the alignment buffers are set on placement estimates
and routing moved bank 2 by 0.06 ns. The bench ran at commit ad1cbf3, before
the tests for the released level's mutant survivors (runs/verification.rst).
The clock trunk's inner net was marked a clock net after this run (section
Clock trunk), which moved the slow-corner insertion of the final layout by
about 0.01 ns.

Second whole run
----------------

``make signoff LEVEL=sbt4 THREADS=8`` ran again from an empty build folder at
commit 6353d52, with the trunk's inner net marked a clock net and the bench's
new checks (runs/verification.rst), in a second checkout. It took 68 minutes
on 15 cores shared with two other runs and ended as the first pass did::

    SIGNOFF FAIL sbt4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every own check passed after it. The figures below are this run's, and the
README and the integration guide quote them.

==================================================  ==================================
Figure                                              6353d52
==================================================  ==================================
Setup slack, slow corner                            +0.741 ns
Hold slack, fast corner                             +0.017 ns
Clock insertion, slow, typical, fast (flow check)   1.482-1.901, 0.971-1.237,
                                                    0.679-0.854 ns
Clock skew, slow (flow check, sign-off)             0.419 ns, 0.274 ns
Bank read registers after A_CLK, slow corner        0.133 to 0.281 ns
Power, typical corner                               79.4 mW
Static drop                                         VDD 0.166% (1.99 mV), VSS 0.140%
Current density                                     worst 0.220 of the limit
Utilization                                         54.2% final
Mutants, coverage                                   29 of 30, 18 of 20, 100%
==================================================  ==================================

The hold slack at the fast corner fell from +0.040 ns to +0.017 ns. Its
worst path runs from channel 3's integrator to the ``A_DIN`` pins of bank 6,
the south-east macro of the south block, where the macro's hold requirement
meets a short path. Hold is met, but it is the first item for the closure.
