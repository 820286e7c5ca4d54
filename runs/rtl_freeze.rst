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

Change after the freeze: mixer slots without an arm
---------------------------------------------------

At 3 channels the second mixer serves channel 2 alone, so its slots 2 and 3
carry no arm. Their phase registers were loaded with 0 at every sample and
held it, costing 24 scan flops that did nothing (a mutant on them survived
the draw ``--seed 2``). The mixer now takes the number of arms it serves as
the parameter ``ARMS`` and builds phase registers for those slots alone. A
slot without an arm selects phase 0, and its products still pass through the
shared pipeline and are never picked up, so the pipeline and its timing are as
before.

==========================================  ===========  ===========
Synthesis at 3 channels                     Before       After
==========================================  ===========  ===========
Cells                                       53,581       53,543
Flops                                       7,815        7,791
Phase registers of ``g_mixer[1].u_mixer``   48           24
Cell area as synthesized, um2               808,877      807,679
==========================================  ===========  ===========

The netlist names ``g_mixer[1].u_mixer.held_phase[0]`` to ``[23]`` and no
higher bit. The placed netlist was proved equal to the RTL again, every bench
run passed in Verilator, and the outline stays as frozen (starting
utilization 52.1%).
