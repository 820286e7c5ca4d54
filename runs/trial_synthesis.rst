Trial synthesis at 3, 4 and 5 channels
======================================

The plan sets ``CHANNELS`` to the count whose synthesized cell and macro area
comes nearest the planned size, the area of about 31,000 cells and eight
macros (about 1.7 mm2). The full RTL of every unit was synthesized at the slow
corner at each count with ``make synth-trial``, registers kept as written, and
the outline script counted cells, flops and area from each netlist.

========  ======  ======  ======  ================  ================  ===========  =============
Channels  Cells   Flops   Macros  Cells, um2        Cells with scan   Cells and    Distance from
                                  as synthesized    flops, um2        macros, mm2  1.7 mm2
========  ======  ======  ======  ================  ================  ===========  =============
3         53,581  7,815   6       808,877           922,451           1.71         +0.01
4         65,731  9,775   8       999,017           1,141,048         2.20         +0.50
5         84,360  12,099  10      1,263,469         1,439,270         2.76         +1.06
========  ======  ======  ======  ================  ================  ===========  =============

Three channels come nearest, so ``CHANNELS`` is 3, with six macros. The
standard cells are twice the plan's estimate. Most of the difference is state
that the specification requires: 49-bit predict and loop phases with their
whole-cycle bit, a pending predict for every arm (162 bits each) in the core,
the configuration mirror and status snapshot on the APB side, and 48-bit loop
filter integrators. The planned cell count is corrected to about 54,000 and
nothing was cut or padded. The floorplan of the plan was derived again for six
macros before the freeze (specification, section Floorplan).

At the first synthesis the tool's layout estimate met 8.70 ns at all three
counts (0.27 ns to spare at 3 channels). Its latest path at 3 channels ran
through the Costas loop filter's carry chain.
