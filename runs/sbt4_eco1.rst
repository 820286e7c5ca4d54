Functional ECO 1 on the four-channel block
==========================================

Release 1.1 signed ``sbt4`` off. Functional ECO 1 adds a sticky loss-of-lock
flag for each arm in ``STATUS`` and reads version 2 in ``ID`` (interface
description, section Loss-of-lock flags), as an edit of the released routed
database, in the level ``sbt4_eco1``. The frozen RTL, bench, constraints,
synthesis and flow scripts of ``sbt4`` stay as they were. This record covers
the start check, the patch, the edit and the runs that signed the level off.
Unless another run is named, the figures come from ``make signoff-record
LEVEL=sbt4_eco1`` at commit 4896cf1 in a second checkout with the lock
beside it, and the ``sbt4`` figures from the release 1.1 runs.

Start
-----

``make eco-start LEVEL=sbt4_eco1`` rebuilds ``sbt4`` from the frozen sources
with the release's 8 threads and compares its ``6_final.def`` and
``6_final.v`` with eco/sbt4_start.sha256, which ``make eco-checksums`` wrote
from the rebuilt release::

    eco-start: 6_final.def matches the released start (6484c2f890ebf604959e685bd52c5889e1a92017a1dc3c9f5f80d8153ba3e420)
    eco-start: 6_final.v matches the released start (bc9fb95d7722d91e8c206a662bc486814ffb1769d0f558157fe3d4080a199390)
    eco-start: pass, 2 files match

The edit stage depends on this check, so a start that differs stops the ECO
before any edit. ``make eco-start-bad`` moves one cell of a copy of the start
by 0.48 um, and the check refuses it::

    eco-start: FAIL 6_final.def differs from the released start: 372498e2...
    eco-start-bad: pass, the check stopped the ECO on the changed start

A rebuild of ``sbt4`` with 4 threads gave the same two files.

Patch
-----

eco/rtl.patch changes only ``sbt_apb``. A status update is a snapshot load
without the core-reset flag. An arm's flag is set by an update in which the
channel's held fill count is above 0, the snapshot's lock is 1 and the held
lock is 0, and it is kept unless a ``STATUS`` write has a 1 in its bit, so a
set wins over a clear in the same cycle. Bits 8 to 15 of the ``STATUS`` word
carry the flags and ``ID`` reads version 2. eco/bench.patch adds the flag
tests to the existing runs (predict, enable, core_reset, apb_reset,
registers) and checks every ``STATUS`` read against the model's losses of
lock. Sign-off's bench, coverage and mutants at ``sbt4_eco1``:

==========================  =================================================
Check                       Result
==========================  =================================================
Bench                       12 of 12 runs, on RTL and both netlists
Coverage                    636 of 636 lines, 260 of 260 branches
Mutants, default draw       29 of 30, 18 of 20 in control logic
Mutants, ``--seed 2``       27 of 30, 20 of 20
==========================  =================================================

In the first draw of the bench's development, mutant 19 (channel 3's lower
flag never set) survived, because no test lost lock on channel 3. A test in
which all eight arms lose lock in one dump now catches it. No mutant of the
new logic survives either draw. A copy of the RTL that sets a flag without the
fill count, and one in which the clear wins, each failed the bench::

    BENCH FAIL enable: read 0x00c: STATUS.LOST_U of channel 1 1, expected 0
    BENCH FAIL predict: LOST_U of channel 2 cleared by a write of 1 in the cycle that set it

Edit
----

make synthesizes the patched copy with the frozen synthesis script. That
netlist (65,736 cells against 65,638) is ``files.synth``, and it names the
flag registers ``u_apb.lost_u[c]$_DFF_PP0_`` and ``u_apb.lost_l[c]$_DFF_PP0_``.
flow/eco1_edit.tcl then works on the start's routed database:

* It opens an incremental global route, taps each signal that the flags need
  on the copy nearest the read data registers that has room under the fanout
  limit of 8, through the buffer and inverter trees below it. The APB inputs
  are taken behind their port buffers and never from a port net.
* It adds 74 gates: the decode of ``STATUS`` and ``ID`` accesses, the update
  and fill count terms, four gates a flag for set, clear and hold, and an
  ``a21o`` at the input of each read data register 8 to 15 (old input, or a
  ``STATUS`` read and the flag), with one gate more on bits 8 and 9 for the
  version. No old cell became dead, so none was removed.
* It adds the eight flag registers under their synthesized names, four on
  ``pclk`` leaves that had one place left under the fanout limit and four on
  a new leaf buffer, driven from a level-5 ``pclk`` net with room, with reset
  and scan enable from the APB side's trees.
* It buffers a new net whose pins span more than 250 um. The high address
  bits have copies of the right polarity only at the north port buffers, so
  their two decode gates sit there, and two ``sg13g2_buf_4`` drive the wires
  to the read data registers.
* It splices the flags into the ``pclk`` chain ahead of its register nearest
  to them, so chain 7 grows from 720 to 728 registers.
* It takes out the fill cells, legalizes the new cells with every start cell
  locked, takes the wires off each old net whose pins changed, and ends the
  incremental global route.

flow/eco1_route.tcl routes in detail, checks antennas (none) and fills the
rows again. The flow's own final stage writes the database, parasitics and
GDS. No check needed a repair round on the routed database, so there is none.

Frozen figures
--------------

Sign-off's frozen check against the released ``6_final.def``:

==================  =======  ======  ================================================
Figure              Result   Goal    Note
==================  =======  ======  ================================================
Cells added         85       102     8 registers, 74 gates, 2 buffers, 1 leaf buffer
Cells removed       0        0
Cells resized       0
Cells moved         0        0
Nets rerouted       220      264     the edit made 83 new nets and changed 108 old
==================  =======  ======  ================================================

Pins, pin order, outline and placement show no change. The clock tree shows
nine, the eight registers and the leaf buffer, which ``[frozen]`` lists with
their reason. The goals are the trial run's figures with 20% for a repair
round.

Before and after
----------------

Sign-off's figures of the release 1.1 record run of ``sbt4`` (commit
7d57a84) against the record run of ``sbt4_eco1``, which ended ``SIGNOFF PASS
sbt4_eco1: 30 passed``:

==========================================  =====================  =====================
Figure                                      ``sbt4``               ``sbt4_eco1``
==========================================  =====================  =====================
Setup, slow corner                          +0.979 ns              +0.972 ns
Hold, fast corner                           +0.092 ns              +0.093 ns
Hold, slow corner                           +0.283 ns              +0.282 ns
Timed endpoints                             44,453                 44,501
``pclk`` mean arrival at port registers     1.339 ns               1.340 ns
``pclk`` port register skew                 0.017 ns               0.019 ns
``clk`` mean arrival, port register skew    1.753, 0.149 ns        1.753, 0.149 ns
Power, typical corner                       79.37 mW               79.41 mW
Static drop                                 VDD 0.17%, VSS 0.14%   VDD 0.17%, VSS 0.14%
Cell area                                   1,239,132 um2          1,240,405 um2
Wire length                                 4,768,548 um           4,785,232 um
Synthesized cells                           65,638                 65,736
DRC, LVS                                    clean                  clean
==========================================  =====================  =====================

The worst setup path stays in the core domain, which the ECO does not touch,
and moved by 7 ps through the rerouted neighbours. The ECO's own paths run
on ``pclk`` at 20 ns. The wire length grew by 16.7 mm, mostly in the taps
from the north pins' buffer trees and the flag registers on the existing
leaves, which sit about 300 um from their data.

What failed on the way
----------------------

* The level file exported the level's start to the environment, so the
  rebuild of ``sbt4`` inside ``eco-start`` took itself for an ECO level and
  started ``eco-start`` again, without end. The variable is no longer
  exported and the rebuild clears it on its command line.
* Sign-off's netlist reader refused the first ECO netlist (``Cannot add cell
  `\eco1_access' because a signal with the same name was already created``),
  because each new gate had its output net's name. The gates now end in
  ``_gate``.
* The first routed ECO failed sign-off's slew limit on two pins (3.989 ns
  against 2.507 ns at the slow corner): an ``sg13g2_nor4_1`` of the high
  address bits, beside the north pins, drove a 646 um wire. Nets of new gates
  that span more than 250 um now get a buffer beside their driver.
* The first record run stopped before sign-off, because the final stage
  hashes the kit copy, which only synthesis makes, and nothing at the ECO
  level asked for synthesis. The edit now waits for the kit copy and the
  patched synthesis, whose netlist sign-off proves the ECO against.
* The supply check failed in the record run's own checks: the supply points'
  header names the settings files, and the ECO level passed its own file too.
  An ECO level now checks its start's supply file against its start's
  settings (commit 4f4b535). The points themselves were the same.
* The first release run of ``sbt4_eco1`` ran beside those of ``sbt`` and
  ``sbt4``. The three sign-off runs together needed more than the machine's
  47 GB, and the kernel stopped the ECO level's run 15 minutes into sign-off.
  It was run again from an empty build folder once the other two had passed
  their heaviest checks.

Not run
-------

The density rules are not run, as at the other levels. The bench's flag
tests find their cycles from the bench's own copy of the status handshake,
which follows the RTL's acknowledge timing. A change of that handshake makes
the bench fail rather than pass.
