Floorplan at three channels
===========================

Trial synthesis set ``CHANNELS`` to 3, so the block has six history banks and
the floorplan of the specification (section Floorplan) was derived again. The
netlist was synthesized at 3 channels, and the outline script sized the core
from it at 52% starting utilization and 1.5:1.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Cells, flops               53,581, 7,815
Standard cells             808,877 um2 as synthesized, 922,451 um2
                           with scan flops
Macros                     900,614 um2 (six banks)
Die                        2,310.72 x 1,549.80 um
Core                       2,290.56 x 1,527.12 um, 52.1% starting
                           utilization
North block                banks 0 to 3 (channels 0 and 1), 501.4 um
                           from the west core edge, column gap 64.8 um
South block                banks 4 and 5 (channel 2), centred 0.16 um
                           off the column gap's centre
Pin channels               86.1 um (north), 84.3 um (south)
Middle band                591.3 um
=========================  ==========================================

The pin order and the power grid did not change. Every port still fits its
edge (101 north pins end 49 um short of the north block, and the 66 record
pins lie inside the middle band), and the grid has no setting that depends on
the number of banks. The scan chains came out as 1,023 or 1,024 flops on each
``clk`` chain and 651 on the ``pclk`` chain.

Overflow at the column gap
--------------------------

With every standard cell left free, the global route judge failed at the west
end of the east pair's pin channel, next to the column gap::

    groute_judge: north pin channel (511.5 1261.0) to (2145.3 1347.1) um, 4 overflowing gcell edges
    groute_judge: FAIL, 4 overflowing gcell edges in the pin channels and column gaps

The nets on those gcell edges were the mux register's outputs
(``u_history.read_data``), the voter's data register (``u_voter.entry``) and
voter arithmetic. With four of the six banks in the north block, the placer
pulled the mux register into the north pin channel, and the voter followed it.
At four channels the banks were split evenly between the blocks, which kept
the mux register in the middle band.

Placing the bank read registers under their pins (needed for the read path,
specification section Read path margin) made this worse, at 140 overflowing
gcell edges. The 4:1 select, the mux register and the voter's data register
then piled up in the first 140 um of the east half channel.

The fix places the 64 mux register bits in the middle band, under the mouth
of the column gap, as the specification's read path table puts it next to the
voter. The bits stand in eight columns of eight, a flop's width apart and on
every other row, so that the select before them and the voter's register fit
between them. Both kinds of register are locked before global placement by
``flow/history_registers.tcl``, which finds them by name and pairs each read
register with the ``A_DOUT`` pin that drives it.

==========================  =======  =======  =======  ========  ===========
Run                         WNS, ns  TNS, ns  Hold,    Overflow  Utilization
                                              ns       (judge)
==========================  =======  =======  =======  ========  ===========
All cells free              +0.860   0.000    -0.574   4         not read
Read registers locked       +0.740   0.000    -0.577   140       not read
And the mux register        +0.563   0.000    -0.556   0         53.2%
==========================  =======  =======  =======  ========  ===========

Timing is at the slow corner with ideal clocks and placement parasitics. The
hold figure is before any hold repair, on the macros' ``A_DIN`` pins of
bank 4 and 5. The placed standard cells take 961,148 um2.

Checks
------

The floorplan check now expects six macros, three facing pairs, one blocked
column gap, the north block against the north edge, the south block against
the south edge and centred under the gap, a middle band of 550 to 650 um, and
every bank read register within 50 um of its pin with the mux register in the
middle band. On the adopted run every item passed (384 read registers within
11.1 um of their pins), and the swapped pin order was still refused. A copy of
the placed DEF with the south pair moved 100 um east, one read register moved
into the middle band and one mux register bit moved into the north channel
failed the macros, registers and keep-out items, as it should.

The equivalence check of the placed netlist with the RTL at ``CHANNELS=3``
passed (exit 0, six macros compared at their pins), and the early sign-off run
passed its lock, constrained, exceptions and sdc checks. The RTL's default is
still 4 channels, so the Makefile passes ``CHANNELS=3`` to every step.

Routing later added port buffers, derated Metal2 by 0.50 instead of 0.55 and
lowered the placement density to 0.55 (routed layout record). The placement of
that run has +0.070 ns of setup, -0.613 ns of hold before repair, no overflow
in the whole core, 962,365 um2 of standard cells and 53.3% utilization. The
floorplan check, the refused pin order, the equivalence check and the early
sign-off run all passed on it again.
