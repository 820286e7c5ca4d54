Sampit-SBT integration
======================

``sbt_top`` is a hard block of 2,310.72 x 1,549.80 um with its origin at the
lower left corner. It routes its signals on Metal1 to Metal5, carries its
supply straps on TopMetal1, and leaves TopMetal2 to the chip. This guide gives
what you need to place it, feed it and time it. Figures come from the runs
of the record Layout sign-off unless another run is named.

Views
-----

``make gds views`` writes the hand-off views to ``build/views``:

=======================  ====================================================
File                     Content
=======================  ====================================================
``sbt_top.gds``          Layout with the six SRAM macros merged in
``sbt_top.lef``          Abstract with pins and obstructions
``sbt_top_slow.lib``     Timing model, 1.08 V and 125 C
``sbt_top_typ.lib``      Timing model, 1.20 V and 25 C
``sbt_top_fast.lib``     Timing model, 1.32 V, -40 C (macros -55 C)
``sbt_top.v``            Final netlist
``sbt_top.spef``         Extracted parasitics
``sbt_top.sdc``          Block constraints, without driving cells
=======================  ====================================================

Each timing model is written with its own corner alone loaded.

Pins
----

The pin order is kept in ``flow/sbt.pins``, which the floorplan reads. West
and east pins are listed from south to north, north pins from west to east.
You should order the neighbouring blocks' pins the same way to keep the
wires between them straight.

=====  =====  ========  =========  ===============================================
Edge   Pins   Layer     Pitch, um  Pins and position
=====  =====  ========  =========  ===============================================
West   27     Metal3    8.40       ``smp_q``, ``smp_valid``, ``clk``, ``rst_n``,
                                   ``smp_i``, with ``clk`` at y = 774.90 um
East   66     Metal3    6.72       ``rec_data``, ``rec_valid``, ``rec_ready``,
                                   centred on y = 774.90 um
North  101    Metal2    4.32       ``pclk``, ``presetn``, APB, ``scan_en``,
                                   ``scan_mode``, ``scan_in``, ``scan_out``, from
                                   x = 30.08 um
=====  =====  ========  =========  ===============================================

The functions of the ports are given in the interface description (section
Ports).

Supply pins
-----------

The supply pins are the block's TopMetal1 straps. They are 2.2 um wide, run
upright from y = 11.12 to 1,538.68 um, and alternate VSS and VDD every
75.6 um:

=====  ======  =========================  ==========
Net    Straps  Centres, um                Pitch, um
=====  ======  =========================  ==========
VSS    16      x = 23.68 to 2,291.68      151.2
VDD    15      x = 99.28 to 2,216.08      151.2
=====  ======  =========================  ==========

Inside the block, Metal1 rails under every row reach the straps through via
stacks, and Metal5 straps over the macros join the macros' Metal4 supply
stripes to them. The block has a single supply, 1.20 V nominal.

Chip supply grid
----------------

Run the chip's TopMetal2 straps horizontally across the block, 10 um wide,
VSS and VDD alternating every 75.6 um, so each net has a pitch of 151.2 um.
Drop a TopVia2 array at every crossing of a TopMetal2 strap with a TopMetal1
strap of the same net. In the block's frame the straps used at sign-off have
their centres at these heights:

=====  ======  ==========================
Net    Straps  Centres, um
=====  ======  ==========================
VSS    10      y = 49.14 to 1,409.94
VDD    10      y = 124.74 to 1,485.54
=====  ======  ==========================

That gives 150 VDD and 160 VSS feed points. Sign-off feeds the block at
exactly those points (``signoff/supply.toml``, written by
``scripts/supply_points.py`` through ``make supply`` from the strap settings
of the flow and the TopMetal2 pitch, width and first centre in the
Makefile). Where your TopMetal2 grid lies at another height, change
``CHIP_STRAP_OFFSET`` and rerun ``make supply``. The height matters little.
A grid shifted up by a quarter pitch gave 0.167% on VDD against 0.173%, and
feeding the straps over their whole length 0.163%, because nearly all of the
drop lies in the rails and via stacks.

At the workload's 55.8 mW (typical corner, 1.20 V), a feed point carries
0.31 mA on average and the busiest TopMetal1 segment 0.37 mA, against 10 mA
for one TopVia2 cut and 33 mA for the strap.

Static drop
-----------

The specification allows a static drop of 3% of the supply on each rail,
36 mV at 1.20 V, from the chip's bumps down to the cells. The drop in the
chip's grid and the drop inside the block add, so the 3% is shared out:

=======================================  =====  =======  ============
Level                                    Share  mV       Signed off
=======================================  =====  =======  ============
Block, TopMetal1 feed points to cells    2%     24       VDD 0.17%,
                                                         VSS 0.10%
Chip, bumps, TopMetal2 and TopVia2       1%     12       chip level
=======================================  =====  =======  ============

The block takes the larger share because its current passes through the
0.44 um Metal1 rails and the via stacks, where nearly all of its drop lies,
and because its figure rests on a short workload (below). The chip's part is
thick metal. Each of the ten VDD TopMetal2 straps over the block carries a
tenth of the 46.5 mA, drawn evenly over about 2,290 um at 1.45 mOhm/um (10 um
of 14.5 mOhm/sq). Fed from bumps at both ends of the block, a strap drops
I R L / 8 = 1.9 mV (0.16%) at its middle, and fed from one end only,
I R L / 2 = 7.7 mV (0.64%). Both leave room for the bumps and TopVia2 within
the chip's 1%. Sign-off holds the block to its 2% as a goal on the figure
``ir_drop_pct``.

The power figure is the testbench's workload, which runs the channels at the
full sample rate for six dumps from an empty history. The voter then reads
only one or two entries a dump, where a full history makes it read 256 for
each channel, so the reads it misses (2.97 mW over the six macros) are added
to the macros at sign-off. The voter logic that runs with those reads is not
added, which the 12-fold margin under the block's share covers.

Clocks
------

``clk`` enters on the west edge at mid-height and ``pclk`` on the north
edge. The neighbours' trees are balanced to an insertion delay of 2.7 ns at
the slow corner, the bound that the specification sets on this block's tree.
The routed block reaches its registers and macro clock pins well inside it:

=======  ====================  =========  ==========
Clock    Insertion, ns         Skew, ns   Sinks
=======  ====================  =========  ==========
clk      1.660 to 1.938        0.278      7,170
pclk     0.676 to 0.707        0.031      651
=======  ====================  =========  ==========

These are late arrivals at the slow corner on the extracted layout, from the
clock check of the final stage. The clock arcs of the timing models include
the block's own tree (``clk`` to ``rec_valid`` is 2.25 ns at the slow corner
with the lightest load), so time the chip against the models rather than
against the bound.

Port timing
-----------

The block meets its timing with these delays outside it, measured from the
mean clock arrival at its registers. Ports are driven by an sg13g2_buf_4
and loaded with 10 fF.

==================  ==========  =================  ==================
Ports               Clock       Input delay, ns    Output delay, ns
==================  ==========  =================  ==================
``smp_*``           ``clk``     0 to 3.9
``rec_*``           ``clk``     0 to 3.9           0 to 3.5
``apb_*``           ``pclk``    0 to 10.0          0 to 10.0
``scan_*``          either      0 to 3.9 (func),   0 to 3.5 (func),
                                0 to 10.0 (shift)  0 to 10.0 (shift)
==================  ==========  =================  ==================

``rst_n`` and ``presetn`` are asynchronous and each is released through its
own synchronizer.

Test
----

Tie ``scan_en`` and ``scan_mode`` low in functional mode. In shift mode both
are high and both clocks run at 25 MHz. Chains 0 to 6 hold the ``clk`` flops
(1,023 or 1,024 each) and chain 7 the 651 ``pclk`` flops, entering at
``scan_in[n]`` and leaving at ``scan_out[n]``.

Fill and density
----------------

The block holds filler cells only, with no metal fill. Its layout passed the
kit's main and extra DRC rules without the density rules, so run the kit's
metal fill and density check over the block at chip level.
