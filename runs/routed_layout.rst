Routed layout
=============

The placed block was taken through the clock tree, global and detailed
routing, fill and the GDS merge with ``make cts grt route gds views``, each
stage behind a content stamp of its inputs. This record covers the two routed
passes and the changes between them. The clock tree has a record of its own.

First pass
----------

The first pass used the placement of the floorplan record (placement density
0.60, Metal2 derated by 0.55). Global routing left one gcell edge a track over
its derated capacity, in the mixer logic of the south-west region beside a
TopMetal1 strap, though every edge still had free tracks. Detailed routing
ended with no violation after five iterations, and antenna repair put in 140
jumpers and 4 diodes. Sign-off of timing and layout failed on one item of its
own::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 6 ports meet logic with no buffer or pad between:
            apb_paddr[6], scan_in[0], scan_in[4], scan_in[6], scan_in[7] and 1 more

The flow buffers the ports before the scan chains are stitched, so the
stitched ``scan_in`` and ``scan_out`` ports had none, and ``apb_paddr[6]`` was
passed over. ``flow/port_buffers.tcl`` now runs at the start of the placement
repair and gives every signal port that meets anything but one buffer a
buffer of its own (17 ports).

Column gap and density
----------------------

With the port buffers the placement moved slightly, and the global route judge
failed on one gcell edge at the foot of the column gap. The gap was full: at
mid-height its nine gcell columns carried 160 wires on Metal2 and Metal4
against 162 tracks. Four banks' read select (128 wires, since synthesis merged
the 4:1 and 2:1 selects into one AND-OR stage per pair and a NAND3 at the mux
register), their write bus and their addresses cross there, and the gap has no
cells or rails, so the Metal2 derating that keeps room for pin access costs it
capacity for nothing. Derating Metal2 by 0.50 instead of 0.55 gave each gap
column one track more (171 in all, 167 used), and the gap and channels routed
without overflow.

The overflow in the south-west stayed. The mixers' sine tables are dense
logic, and the placer packed them at its target density against a strap whose
via stacks close some of the horizontal tracks. A placement density of 0.55
spread them, and global routing then had no overflow anywhere. Setup at
placement fell from +0.524 to +0.070 ns, and the tree and its repair brought it
back to +0.805 ns.

======================================  ========  ========  ===========
Placement                               Gap and   Whole     WNS placed,
                                        channels  core      ns
======================================  ========  ========  ===========
Density 0.60, Metal2 0.55               0         0         +0.563
And port buffers                        1         2         +0.555
And Metal2 0.50                         0         1         +0.524
And density 0.55 (adopted)              0         0         +0.070
======================================  ========  ========  ===========

Overflow counts are gcell edges from the global route judge on the placed
design.

Adopted pass
------------

=============  =======  =======  =======  ========  ====  =========  ===========  ========
Stage          WNS, ns  TNS, ns  Hold,    Overflow  DRC   Cell area  Utilization  Run time
                                 ns                       um2                     s
=============  =======  =======  =======  ========  ====  =========  ===========  ========
Floorplan                                                            52.1%        6
Place          +0.070   0.000    -0.613   0               962,365    53.3%        21
Clock tree     +0.805   0.000    +0.088                   986,751    54.0%        58
Global route   +1.35    0.00     +0.10    0                990,676    54.1%        9
Route, fill                                         0     990,697    54.1%        9
Final, GDS     +1.11    0.00     +0.09                    990,697    54.1%        24
Views                                                                             18
=============  =======  =======  =======  ========  ====  =========  ===========  ========

Placement figures are at the slow corner with ideal clocks, the hold figure
before hold repair. The clock tree row is the worst of the slow and fast
corners on placement parasitics (hold at the fast corner). The global route and
final rows are the flow's own reports on global route estimates and on its
extraction, over both corners. Cell area leaves out the macros (900,614 um2);
utilization counts them. Run times are the wall clock of each make target on 8
threads, its reports and checks included (place with the global route judge).

Detailed routing ended with no violation after five iterations. Antenna
repair put in 169 jumpers on 162 nets and 4 diodes, and the router's antenna
check then found nothing. Fill uses filler cells alone. The flow's own static
drop, fed over every strap, was 0.92% on VDD and 0.75% on VSS.

Every pin shape of the merged GDS lies on metal drawn on the same layer
(datatype 2 over datatype 0, checked with KLayout), so the pin shapes were not
copied to another datatype. ``make views`` writes the GDS, LEF, a timing model
for each of the slow, typical and fast corners (each in a session of its own,
from the final constraints without ``set_driving_cell``), the final netlist,
the SPEF and the constraints to ``build/views``. ``make pictures`` draws the
routed layout into ``build/pictures/final.png``.

Sign-off
--------

``signoff run signoff/sbt.toml --only timing,layout`` on the adopted pass
passed placement, grid, antenna, macros, parasitics, electrical, corners,
slack, exceptions, clocks, constrained, sdc and routing.

==================  ==========================================================
Figure              Value
==================  ==========================================================
Setup slack         +0.778 ns (func, slow corner)
Hold slack          +0.086 ns (fast corner)
Clock latency       1.817 ns mean at the slow corner, skew 0.220 ns
Port skew           0.069 ns
Cells               61,879 placed, 990,697 um2, 54.1% utilization
Wire                3,434,501 um, 455,743 vias, no router violation
==================  ==========================================================

Power and static drop did not run, and count as failed::

    ERROR power        0 of 1 items passed
            error run: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
    ERROR ir           0 of 1 items passed

Both need the testbench's workload, which design.json does not name yet. DRC
and LVS on the GDS were not run in this pass.
