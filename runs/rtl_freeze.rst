RTL freeze
==========

The RTL is frozen at commit 48e6c1f (the channel count set to 3 by the area
rule), with the outline that the floorplan derived from its synthesis:

=====================  ====================================================
Item                   Value
=====================  ====================================================
Die                    2,310.72 x 1,549.80 um, 3.581 mm2
Core                   2,290.56 x 1,527.12 um, 3.498 mm2, aspect 1.500
Starting utilization   52.1%: 922,451 um2 of cells with scan flops and
                       900,614 um2 of macros over the core
Netlist                53,581 cells, 7,815 flops, 808,877 um2 as synthesized
=====================  ====================================================

At the freeze the bench passed every run with coverage of 100% of lines and
branches and 29 of 30 and 18 of 20 mutants caught, the placed netlist was
proved equal to the RTL, and timing and layout sign-off passed on the routed
block (setup +0.778 ns, hold +0.086 ns). From now on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
in a record here. CI runs coverage from the freeze on.
