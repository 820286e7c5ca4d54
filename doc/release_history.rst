Sampit-SBT release history
==========================

Sampit-SBT was first released as the three-channel block ``sbt``. Release 1.1
added the four-channel derivative ``sbt4`` and signed ``sbt`` off again with
the derivative's clock trunk and hold repair. Release 1.2 added
``sbt4_eco1``, which is ``sbt4`` with the loss-of-lock flags, and release 1.3
added ``sbt4_compact``, the compact four-channel block for the next chip's
smaller slot, with release 1.2's function laid out from the start. Release
1.4 added ``sbt4_lp``, the compact block with clock gates that synthesis
infers from the registers' load enables. The README gives the current
release, its targets and its open items. Releases 1.0 to 1.3 are kept here,
newest first, with the verdicts, targets and closed items that they had.

Release 1.3
-----------

Release 1.3 adds ``sbt4_compact``, the four-channel block for the next chip's
slot of at most 3.70 mm2, with the shape, edges and pin order of ``sbt4``.
Its function is that of release 1.2. The Makefile applies the patches in
``eco/`` to a copy of the frozen RTL and bench, and the level synthesizes and
lays them out from the start, so ``ID`` reads version 2 and the loss-of-lock
flags are there. The outline was derived at 65% starting utilization from
the level's first synthesis and fixed there. Soft blockages keep logic out
of the pin channels, and three settings of the level remove repair and tie
cells that no limit needs (run records The compact four-channel block and
Repair cells of the four-channel derivative). The other three levels keep
their sources, and ``sbt4`` still rebuilds byte for byte.

Release 1.3 is the design of commit ``54d121a``, which holds the figures of
the record run of ``sbt4_compact``, ``make signoff-record LEVEL=sbt4_compact``
at commit ``2b37779`` (``SIGNOFF PASS sbt4_compact: 29 passed``, every own
check passing). At commit ``54d121a``, plain ``make signoff`` at each level
ended::

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sbt4_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record was compared and every own check passed after each. Every run
started from empty build folders in a second checkout with the lock beside
it, two at a time. ``sbt4`` was rebuilt byte for byte against release 1.1's
checksums, and so was the ECO's start inside the ``sbt4_eco1`` run, whose
ECO layout equals that of release 1.2. The ``sbt4_compact`` layout equals
that of its record run. The later commits up to ``0167ca7`` change only
documents and run records.

Targets and results, ``sbt4_compact``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sbt4_compact`` keeps every limit and budget of ``sbt4``, whose table is
under release 1.1 below, and adds the slot. Its figures come from the record
run at commit ``2b37779`` unless another run is named. The figures given for
``sbt4_eco1`` come from release 1.2's record run at commit ``4896cf1``.

=====================================  ====================================  ========================================================
Target                                 Specification                         Result
=====================================  ====================================  ========================================================
Die area                               at most 3,700,000 um2 at 1.5:1 (the   2,344.80 x 1,572.48 um, 3,687,151 um2 (``sbt4_eco1``:
                                       chip's slot), outline derived at 65%  4,589,938 um2)
                                       starting utilization, 3,687,152 um2
Starting utilization                   65% at the first synthesis            65.0%: 1,140,674 um2 of cells with scan flops and
                                                                             1,200,819 um2 of macros
Function                               release 1.2's, from the patched RTL   bench 12 of 12 runs on RTL and both netlists, ``ID``
                                       and bench                             version 2, throughput 4 cycles a sample, history read in
                                                                             4 cycles
Cells                                  at most 1.5 times the planned 62,000  65,736 synthesized, 75,028 placed without fill and
                                       (sign-off's size check)               antenna cells (``sbt4_eco1``: 77,222)
Cell area                              no bar of its own                     1,223,092 um2 (``sbt4_eco1``: 1,240,405 um2)
Repair and tie cells                   only those that a limit needs         12,377 (``sbt4_eco1``: 15,140), 90,981 um2 (111,108 um2)
Power, typical corner, full histories  at most ``sbt4_eco1``'s 79.41 mW      79.15 mW, of which flops 44.60 and clock tree 18.73 mW
Core clock, setup at the slow corner   8.70 ns, 0.26 ns uncertainty          met, +0.349 ns, on ``rec_ready`` into the record queue
                                                                             (``sbt4_eco1``: +0.972 ns)
Hold at the fast corner                0.05 ns uncertainty                   met, +0.071 ns; +0.174 ns into the macros
Clock insertion and skew, slow corner  at most 2.7 ns and 0.6 ns over every  1.500 to 1.760 ns, skew 0.260 ns
                                       register and macro clock pin
Bank read registers                    0 to 0.3 ns after ``A_CLK`` at three  0.058 to 0.185 ns
                                       corners
Port budgets                           as ``sbt4``                           met, least setup slack +0.349 ns at ``rec_ready``
Static drop per rail                   3%, of which the block takes 2%       VDD 0.18%, VSS 0.16% at 79.15 mW
DC current density                     within the kit's limits               worst 0.229 of the limit
DRC and LVS                            clean                                 0 markers with the kit's main and extra rules, LVS clean
Scan                                   eight chains, shifted on the routed   chains of 1,293 or 1,294 flops on ``clk`` and 728 on
                                       netlist                               ``pclk``, all eight shift
Testbench                              matches the model cycle for cycle     100% of lines and branches, mutants 29 of 30 and 18 of
                                                                             20
Hand-off                               views and their check                 new abstract, timing views and constraints,
                                                                             ``make views-check LEVEL=sbt4_compact`` passes
=====================================  ====================================  ========================================================

Closed for release 1.3
~~~~~~~~~~~~~~~~~~~~~~

The run record The compact four-channel block describes each of these
items, and the records named with an item give its details:

* ``sbt4_compact`` in the chip's slot, with release 1.2's function, signed
  off with its outline fixed as a goal under the locked slot.
* No overflow in the pin channels or column gaps at global route, after soft
  blockages kept logic out of the pin channels.
* 2,763 repair and tie cells (19,640 um2) fewer than at ``sbt4_eco1``, each
  group traced to the stage and command that adds it (run record Repair
  cells of the four-channel derivative). The ``rebuffer`` cells of
  timing-driven placement stay, because the fanout, slew and capacitance
  limits need them.
* The power breakdown by group and unit at both four-channel levels from
  sign-off's per-instance report (``make power-breakdown``, run record Power
  by group and unit).
* The routed netlist is proved equal to the RTL in every whole sign-off run
  (``make equivalence-routed``).

Release 1.2
-----------

Release 1.2 adds a sticky loss-of-lock flag for each arm, so that a cycle
slip between two polls of ``LOCK`` is still seen (interface description,
section Loss-of-lock flags). It is made as functional ECO 1, which patches a
copy of the frozen RTL and bench from ``eco/`` and edits the routed database
of the released ``sbt4`` (run record Functional ECO 1 on the four-channel
block).

Release 1.2 is the design of commit ``7d534aa``. There, plain
``make signoff``, ``make signoff LEVEL=sbt4`` and
``make signoff LEVEL=sbt4_eco1`` ended::

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record was compared and every own check passed after each. ``sbt4`` was
rebuilt byte for byte, and so was the ECO's start inside the ``sbt4_eco1``
run, whose ECO layout equals that of the record run,
``make signoff-record LEVEL=sbt4_eco1`` at commit ``4896cf1``
(``SIGNOFF PASS sbt4_eco1: 30 passed``). The record run's own checks passed
but the supply check, which read the ECO level's settings file into the
supply points' header and was mended in commit ``4f4b535``. Every one of
these runs started from empty build folders in a second checkout with the
lock beside it. The first ``sbt4_eco1`` release run, beside the other two,
ran out of the machine's memory in sign-off and was run again. The later
commits up to ``b543af1`` change only documents and run records.

Targets and results, ``sbt4_eco1``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO level keeps every target of ``sbt4``, whose table is under release
1.1 below, and adds its own goals on the size of the change. Its figures
come from the record run at commit ``4896cf1`` unless another run is named.

====================================  ==================================  ========================================================
Target                                Specification                       Result
====================================  ==================================  ========================================================
Change                                sticky loss-of-lock flag per arm    bench 12 of 12 runs on RTL and both netlists, every
                                      in ``STATUS``, ``ID`` version 2     ``STATUS`` read checked against the model; equivalence
                                                                          with the patched RTL's synthesis
Start                                 the routed ``sbt4`` of release      DEF and netlist match eco/sbt4_start.sha256
                                      1.1, byte for byte                  (``make eco-start``); a changed start is refused
                                                                          (``make eco-start-bad``)
Frozen                                pins, pin order, outline,           unchanged but for the eight flag registers and one leaf
                                      placement and clock tree of the     buffer on the ``pclk`` tree
                                      start
Cells added, removed, moved           at most 102, 0 and 0 (trial run     85, 0 and 0, none resized
                                      with 20% margin)
Nets rerouted                         at most 264                         220
Core clock, setup at the slow corner  8.70 ns, 0.26 ns uncertainty        met, +0.972 ns (``sbt4``: +0.979 ns)
Hold at the fast corner               0.05 ns uncertainty                 met, +0.093 ns; +0.121 ns into the macros
Port budgets                          as ``sbt4``                         met, APB input setup +3.070 ns (``sbt4``: +3.719 ns),
                                                                          every other group within 7 ps of ``sbt4``
Static drop per rail                  3%, of which the block takes 2%     VDD 0.17%, VSS 0.14% at 79.41 mW
DC current density                    within the kit's limits             worst 0.239 of the limit
DRC and LVS                           clean                               0 markers with the kit's main and extra rules, LVS clean
Scan                                  eight chains, shifted on the        chain 7 on ``pclk`` 728 flops (720 at ``sbt4``), all
                                      routed netlist                      eight shift
Testbench                             matches the model cycle for cycle   100% of lines and branches, mutants 29 of 30 and 18 of
                                                                          20 (``--seed 2``: 27 of 30, 20 of 20), no survivor in
                                                                          the new logic
Hand-off                              views and their check               abstract identical to ``sbt4``'s, new timing views and
                                                                          constraints, ``make views-check LEVEL=sbt4_eco1`` passes
====================================  ==================================  ========================================================

Closed for release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The run record Functional ECO 1 on the four-channel block describes each of
these items:

* The loss-of-lock flags, made as functional ECO 1 within its goals.
* The start check, which stops the ECO on a start with one cell moved.
* The flag tests in the bench's twelve runs, with every ``STATUS`` read
  checked against the model and no survivor in the new logic.

Release 1.1
-----------

Release 1.1 is the design of commit ``3c81aae``, at which both levels were
signed off. The later commits up to ``31783d3`` change only documents and run
records. Both levels were recorded by ``make signoff-record`` and
``make signoff-record LEVEL=sbt4`` from empty build folders at commit
``7d57a84``, each in a second checkout with the lock beside it, and both
sign-off runs ended ``SIGNOFF PASS`` with 29 checks (run record Closure of the
four-channel derivative). With the figures recorded, plain ``make signoff``
and ``make signoff LEVEL=sbt4`` from empty build folders at commit
``3c81aae``, again each in a second checkout with the lock beside it, rebuilt
both layouts byte for byte and ended::

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record was compared and every own check passed after each run.

Every figure in the two tables below comes from those runs, on the routed and
extracted layout of commit ``7d57a84``, unless another run is named. Timing,
clock latency, power and drop are sign-off's figures, and the clock tree and
read register figures are the flow's own check at three corners.

doc/sbt4_floorplan.png colours the cells of ``sbt4`` by unit and draws its
clock tree, and doc/layout.png and doc/floorplan.png show ``sbt``. Those
three are drawn by ``make pictures`` (with ``LEVEL=sbt4`` for the derivative)
from the routed layouts of commit ``7d57a84``, which the later commits
rebuild byte for byte.

Targets and results, ``sbt4``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of this table come from the release 1.1 runs, and the release 1.2
run of ``sbt4`` rebuilt the same layout byte for byte.

================================================  ================================  ==============================================
Target                                            Specification                     Result
================================================  ================================  ==============================================
Core clock, setup at the slow corner              8.70 ns, 0.26 ns uncertainty      met, +0.979 ns
                                                  (1.08 V, 125 C, 5% OCV)
Hold at the fast corner                           0.05 ns uncertainty               met, +0.092 ns; +0.122 ns into the macros
                                                                                    (``make macro-hold``); +0.071 to +0.092 ns
                                                                                    over four placement draws
Sample input, record output and APB budgets       3.9, 3.5 and 10 ns from the mean  met, worst port setup +1.218 ns at
                                                  clock arrival                     ``rec_ready`` (``make port-report``)
Clock insertion delay at the slow corner          at most 2.7 ns                    1.585 to 1.954 ns (``make clock-tree``);
                                                                                    latest pin 1.779 to 2.029 ns over four draws
Clock skew at the slow corner                     at most 0.6 ns                    0.369 ns (``make clock-tree``), port skew
                                                                                    0.149 ns by sign-off
Bank read register clock after its macro's A_CLK  0 to 0.3 ns at three corners      0.058 to 0.259 ns
History read, voter address to data register      at most 4 cycles                  4 cycles, 10,916 reads in
                                                                                    ``make history-latency`` and the bench runs
                                                                                    that match the model
Throughput                                        one sample every 4 cycles on      4.000 cycles a sample (``test=workload``)
                                                  every channel
Outline                                           fixed at the first synthesis,     2,616.96 x 1,753.92 um die (4,589,938 um2, the
                                                  52%, 1.5:1                        locked goal)
Static drop per rail                              3%, of which the block takes 2%   VDD 0.17%, VSS 0.14% at 79.4 mW
DC current density                                within the kit's limits           worst 0.239 of the limit (``make em-check``)
Layers                                            signals Metal1 to Metal5, grid    as specified, routing check clean
                                                  Metal5 and TopMetal1
DRC and LVS                                       clean                             0 markers with the kit's main and extra rules,
                                                                                    LVS clean
Port buffers                                      every port meets a buffer beside  within 14.7 um (``make port-report``)
                                                  its pin
Size                                              ceiling 62,000 cells, allowed     65,638 cells synthesized
                                                  1.5 times
Scan                                              eight chains, shifted on the      7 on ``clk`` (1,293 to 1,294 flops), 1 on
                                                  routed netlist                    ``pclk`` (720), all shift
Testbench                                         matches the model cycle for       12 of 12 runs on RTL and both netlists, 100%
                                                  cycle                             of lines and branches, mutants 29 of 30 and 18
                                                                                    of 20
================================================  ================================  ==============================================

Targets and results, ``sbt``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For release 1.1, ``sbt`` takes the derivative's clock trunk, hold repair and
read register alignment, so its layout changed from release 1.0 and it was
signed off again.

================================================  ================================  ==============================================
Target                                            Specification                     Result
================================================  ================================  ==============================================
Core clock, setup at the slow corner              8.70 ns, 0.26 ns uncertainty      met, +0.712 ns
                                                  (1.08 V, 125 C, 5% OCV)
Hold at the fast corner                           0.05 ns uncertainty               met, +0.082 ns; +0.084 ns into the macros;
                                                                                    +0.082 to +0.097 ns over four draws
Sample input, record output and APB budgets       3.9, 3.5 and 10 ns from the mean  met, worst port setup +1.189 ns at
                                                  clock arrival                     ``rec_ready``
Clock insertion delay at the slow corner          at most 2.7 ns                    1.567 to 1.802 ns (``make clock-tree``);
                                                                                    latest pin 1.741 to 1.802 ns over four draws
Clock skew at the slow corner                     at most 0.6 ns                    0.235 ns, port skew 0.145 ns by sign-off
Bank read register clock after its macro's A_CLK  0 to 0.3 ns at three corners      0.050 to 0.175 ns
History read, voter address to data register      at most 4 cycles                  4 cycles, 7,706 reads in
                                                                                    ``make history-latency``
Throughput                                        one sample every 4 cycles on      4.000 cycles a sample
                                                  every channel
Outline                                           52% starting utilization, 1.5:1,  2,310.72 x 1,549.80 um die
                                                  fixed at RTL freeze
Static drop per rail                              3%, of which the block takes 2%   VDD 0.20%, VSS 0.13% at 64.1 mW
DC current density                                within the kit's limits           worst 0.195 of the limit
DRC and LVS                                       clean                             0 markers with the kit's main and extra rules,
                                                                                    LVS clean
Withdrawn 2048x64 macro                           any build that instantiates it    fails (``make withdrawn-test``)
                                                  fails
Size                                              planned about 31,000 cells,       53,777 cells synthesized
                                                  ceiling 62,000
Testbench                                         matches the model cycle for       12 of 12 runs on RTL and both netlists, 100%
                                                  cycle                             of lines and branches, mutants 29 of 30 and 18
                                                                                    of 20
================================================  ================================  ==============================================

Closed for release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The run record Closure of the four-channel derivative describes each of
these items:

* Hold into the macros. The global route's estimate read the long nets into
  the macros up to 0.2 ns slower than sign-off's extraction, so the flow's
  0.1 ns hold margin did not reach sign-off there (+0.017 ns at ``sbt4``).
  The repair now keeps 0.1 ns more at the macros' clock pins. Hold is +0.071
  to +0.097 ns over eight layouts of both levels, and no macro pin is the
  worst.
* Read register window. The alignment aims each bank at the largest margin
  to both ends of the window at the slow and fast corners together, after
  the tree and, for a bank left with under 0.03 ns, again on the global
  route. The thinnest margin went from 0.016 to 0.041 ns at ``sbt4``.
* The clock of ``sbt``. The designed trunk took its latest pin from 2.300 to
  1.802 ns and the spread of four placement draws from 0.5 to 0.8 ns to
  0.06 ns.
* Port drive and load. ``make port-report`` measures both levels on
  sign-off's extraction after every whole sign-off (integration guide).
* Mutant 5 of the default draw cannot reach a port in the form that sign-off
  applies (run record Testbench, coverage and mutants, section Default-draw
  mutant 5).
* CI. Sign-off's quick checks now start beside the flow, the floorplan
  check's bad inputs run at one level, and ``make test`` is left out, because
  sign-off's bench makes the same 12 runs at each level. ``.ci/run`` in a
  clean clone of commit ``5ebca17`` took 10.9 minutes, against 23 before,
  with the ``sbt`` leg set by the simulators' run of ``history-figure-bad``
  (531 s).

Release 1.0
-----------

Release 1.0 was the design of commit ``b6230ec``, with ``sbt`` as its only
level (run record Closure run). Its verdicts and figures are in that record,
sections Closure run at b6230ec and Release run. Release 1.1 changed the
layout of ``sbt``, so the figures of ``sbt`` that stand are those of section
Targets and results, ``sbt``, above.
