Released level after the derivative's changes
=============================================

Building ``sbt4`` from the same checkout changed inputs of ``sbt``. Its build
folder moved to ``build/sbt``, the flow scripts find the banks by query
instead of by number, and every port buffer is now placed beside its pin and
locked there. The macro placement, the read registers, the mux register and
the column gap of ``sbt`` come out at the positions of release 1.0, but the
locked port buffers change the whole global placement. So ``sbt`` was built
and signed off again from an empty build folder.

Dry run
-------

``make signoff LEVEL=sbt THREADS=6`` at commit 65e9dc1, in a second checkout
beside the project's, passed every check but the record::

    FAIL  record       18 of 19 items passed, 0 s
    SIGNOFF FAIL sbt (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

    setup_slack_ns: 1.0078, recorded as 0.72065 (within 0.174)

Every own check passed after it. The setup slack at the slow corner rose
from +0.721 ns to +1.008 ns, beyond the record's tolerance of 2% of the period.
Both layouts were timed again in one OpenROAD session that reads sign-off's
own database and parasitics with the project's constraints, and it gave
sign-off's figures to the picosecond:

=====================================================  ============  ============
Path at the slow corner                                Release 1.0,  65e9dc1,
                                                       ns            ns
=====================================================  ============  ============
Channel 2 ``prompt_i[0]`` to record queue slot 14      +0.721        +1.277
Channel 1 Costas ``error`` to ``second_integrator``    +1.715        +1.008
=====================================================  ============  ============

The worst path of release 1.0 runs from channel 2's integrator across the
middle band to the record queue, and it depends on where the placer puts the
two. With the port buffers fixed at the pins, that path came out 0.56 ns
shorter, and the worst path is now inside channel 1's loop filter, 0.71 ns
worse than before but 0.29 ns better than the old worst. It is the placement
draw that moved, not a change to any path's logic, as with the clock
insertion in runs/clock_tree.rst.

=========================================  ============  ============
Figure                                     Release 1.0   65e9dc1
=========================================  ============  ============
Setup slack, slow corner                   +0.721 ns     +1.008 ns
Hold slack, fast corner                    +0.091 ns     +0.077 ns
Clock latency and skew (sign-off)          2.221 ns,     2.119 ns,
                                           0.231 ns      0.304 ns
Clock insertion, slow (flow check)         2.072-2.363   1.966-2.300
Power                                      61.79 mW      62.98 mW
Static drop, VDD and VSS                   0.160%,       0.154%,
                                           0.109%        0.112%
Farthest port buffer from its pin          872 um        14.7 um
Logic cells                                50,369        50,369
=========================================  ============  ============

Recorded run
------------

``make signoff-record LEVEL=sbt THREADS=6`` at commit 6353d52, which adds the
bench's new checks to 65e9dc1, ran from an empty build folder in a second
checkout. Its routed DEF was byte for byte that of the dry run. The run took
52 minutes on 15 cores shared with other runs and ended::

    PASS  drc          3 of 3 items passed, 2381 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS sbt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-record: pass, sign-off of sbt and every own check

The record check is not applicable in a run that records. The figures above
are now those of runs/signoff.csv, and the other figures of the run are:

=========================================  =============================
Figure                                     6353d52
=========================================  =============================
Clock insertion, slow, typical, fast       1.966-2.300, 1.235-1.457,
(flow check), ns                           0.825-0.982
Bank read registers after A_CLK, slow      0.140 to 0.261 ns
Current density                            worst 0.196 of the limit
Mutants, default draw                      29 of 30, 18 of 20
Coverage                                   100% of lines and branches
DRC and LVS                                0 markers with the kit's main
                                           and extra rules, LVS clean
=========================================  =============================

Every own check passed: the supply check, the history read latency, scan
shift through all eight chains, the four-state reset run, the clock tree at
three corners, current density, the floorplan and scan check (now with the
port buffers' distance), the withdrawn-macro build and the view checks.

Run at the recorded figures
---------------------------

With the recorded figures committed, ``make signoff LEVEL=sbt THREADS=6`` ran
from an empty build folder at commit cfda02d in a second checkout, which
compared the lock. Its routed DEF was again byte for byte that of the dry
run, and it took 48 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: pass, sign-off of sbt and every own check
