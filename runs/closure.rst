Closure run
===========

The block was closed at one commit from an empty build folder. Four changes
came first: the second mixer lost the phase registers of its empty slots
(record RTL freeze), the ports took the drive and load derived in Sampit-SBT
integration (section Port drive and load), the history run of the bench went
past a full history and now gives the power window, and the views gained a
check of their own. The layout was rebuilt after each change and judged with
sign-off's timing, electrical and power checks before the whole run.

Port buffers
------------

With the derived loads (77 fF east, 173 fF north, inputs driven by
sg13g2_buf_1 and sg13g2_buf_2) the rebuilt layout met setup and hold, but one
port lost its buffer::

    FAIL  electrical   18 of 19 items passed, 204 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[2]
    PASS  slack        39 of 39 items passed, 205 s
    figures: period_ns=8.7 setup_slack_ns=0.94834 hold_slack_ns=0.073683

The placed database still had ``port_buffer17417`` on ``apb_paddr[2]``, and
the database after the clock tree did not. Timing repair after the tree
removed 1,981 buffers that it judged of no use, and a port's own buffer is one
of them whenever it lies on a path with slack to spare. ``flow/post_cts.tcl``
now marks the single buffer of every signal port as dont-touch before that
repair (189 buffers), and the rebuilt layout passed.

=================================  ==========  ==========  ===========
Layout                             Setup, ns   Hold, ns    electrical
=================================  ==========  ==========  ===========
Port loads, port buffers free      +0.948      +0.074      1 port bare
Port buffers kept                  +0.932      +0.070      pass
=================================  ==========  ==========  ===========

The worst setup path is inside the second mixer, from its slot counter to the
cosine table register, as in the earlier layouts. The worst port path
(``rec_ready``) keeps about 1.0 ns.

Power on full histories
-----------------------

``signoff run signoff/sbt.toml --only power,ir`` on the rebuilt layout ran the
history run twice on the final netlist, once to find the marks that it prints
at dumps 1,026 and 1,042 and once to count activity between them. It took
37 minutes::

    PASS  power        4 of 4 items passed, 1978 s
            note: activity is counted from 1.82865e+07 to 1.85716e+07 ns of the run's 1.8969e+07
    PASS  ir           2 of 2 items passed, 2157 s
    figures: power_mw=60.014

The macros came to 0.216 mW of it, 0.036 mW each, although every bank reads
128 entries a dump in that window. The macro's Liberty puts its 68.9 pJ read
energy on ``A_CLK`` under the condition that ``A_MEN`` and ``A_REN`` are both
high, and power from toggle counts weighs that condition by the product of the
two pins' high times (1/16 each), as if they were independent. The reads of a
bank take 128 x 68.9 pJ every 2,048 cycles of 8.70 ns, 0.495 mW, so the
configuration adds the 0.46 mW that the count misses to each macro, 2.8 mW in
all. This replaces the 0.50 mW of the earlier workload, which had no reads.

=====================================  ==========  ===========  ===========
Workload                               Power, mW   VDD drop     VSS drop
=====================================  ==========  ===========  ===========
Six dumps from an empty history,       55.81       0.173%       0.099%
  0.50 mW a macro added (Layout
  sign-off)
Full histories, counted alone          60.01       0.206%       0.156%
=====================================  ==========  ===========  ===========

Whole run before the closure
----------------------------

A run of every check but ``drc``, ``power`` and ``ir`` on the same layout
passed 25 checks. It failed ``record``, because the wire length had moved by
more than 2% and the bench now prints figures that ``runs/signoff.csv`` did
not hold, and ``goals``, whose drop goal needs the ``ir`` check. The closure
run therefore records its figures (``make signoff-record``). Gate simulation
passed all 24 runs of the bench on both netlists from every start, with the
history run now 1,063 dumps long, and took 17 minutes on 6 cores.

Column gap mouth
----------------

CI failed on the global route judge of the placed design, which had passed on
the layouts before the port loads changed::

    groute_judge: north column gap (1296.0 1069.7) to (1360.8 1538.5) um, 1 overflowing gcell edges
    groute_judge: FAIL, 1 overflowing gcell edges in the pin channels and column gaps

The edge lies at the foot of the north column gap, where the read data,
select and address wires of the four north banks leave the gap for the mux
register in the middle band (capacity 19, usage 20, on ``u_voter.read_row[1]``
and the bank selects). Below the gap a cell-free mouth of 20 um let them fan
out, and the new placement put cells close enough under it to crowd that fan-out
by one track. More capacity in the gap itself did not help: Metal2 derated by
0.45 or 0.48 instead of 0.50 and Metal4 by 0.10 instead of 0.15 left one or
two edges over, and a gap one gcell wider left one and cost 0.7 ns of placed
setup slack. A mouth of 30 um (``SBT_GAP_MOUTH``), which also moves the mux
register 10 um lower, cleared the gap and both pin channels.

==========================  ==============  ===========  ============
Placement                   Gap and         Whole core   Placed WNS,
                            channels                     ns
==========================  ==============  ===========  ============
Mouth 20 um                 1               2            +0.316
Mouth 20 um, gap 72 um      1               5            -0.743
Mouth 30 um (adopted)       0               3            +0.616
==========================  ==============  ===========  ============

The three edges left outside the channels lie at the west pin column and
have free tracks. The first closure run, at the commit before this change,
is kept below as a dry run, and the closure run was repeated on the new
placement.

Dry run
-------

``make signoff-record`` at commit 8695bd7, the commit before the mouth change,
ran from an empty build folder in 64 minutes and ended::

    SIGNOFF PASS sbt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with every own check passing (setup +0.932 ns, hold +0.070 ns, 62.77 mW). CI
failed on the same commit, at the global route judge above, so this run is
kept as a dry run and its figures were not recorded.

Closure run at b6230ec
----------------------

``make signoff-record`` at commit b6230ec ran from an empty build folder in a
second checkout of the repository and took 61 minutes on 15 cores. It ended::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 2630 s
    PASS  lvs          10 of 10 items passed, 926 s
    PASS  power        4 of 4 items passed, 2275 s
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed    29 of 30 caught, control 18 of 20
    PASS  gatesim      24 of 24 items passed
    figures: ... power_mw=61.788 period_ns=8.7 setup_slack_ns=0.72065 hold_slack_ns=0.09052 ...
    SIGNOFF PASS sbt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    signoff-record: pass, sign-off and every own check

The second checkout had no locked limits beside it, so its lock check was not
applicable. Its figures are the ones in ``runs/signoff.csv``.

================================  ==============  ==============
Figure                            Dry run         Closure run
                                  (8695bd7)       (b6230ec)
================================  ==============  ==============
Setup, slow corner, ns            +0.932          +0.721
Hold, fast corner, ns             +0.070          +0.091
Clock insertion, slow, ns         1.882 to 2.225  2.071 to 2.363
Clock skew, slow, ns              0.343           0.291
Power, mW                         62.77           61.79
Static drop VDD / VSS             0.206 / 0.156%  0.160 / 0.109%
Current density, of the limit     0.204           0.193
Cell area, um2                    991,236         990,084
Wire length, m                    3.656           3.644
DRC markers, router violations    0, 0            0, 0
================================  ==============  ==============

The worst setup path runs from channel 2's upper-arm integrator to the record
queue's slot register. The own checks of the closure run: scan shift through
all eight chains (7 x 1,020 flops on ``clk``, 651 on ``pclk``, no wrong bit),
the four-state reset run, the clock tree at three corners (insertion 2.071 to
2.363 ns at slow, 1.328 to 1.510 ns at typical and 0.893 to 1.011 ns at fast),
the bank read registers 0.130 to 0.198 ns after their macro's ``A_CLK`` at
slow, current density (worst 0.193 of the limit, a VDD Metal1 rail), the
floorplan and scan check, the history read latency, the withdrawn-macro
build, and the view checks (abstract, timing models within 10 ps at three
corners, constraints in a session of the views alone).

Release run
-----------

A rebuild of commit b6230ec from an empty build folder in the project's own
checkout gave a DEF and a netlist identical to the closure run's, byte for
byte. ``signoff run signoff/sbt.toml --release`` on it compared the locked
limits and the recorded figures and took 40 minutes on 12 cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 938 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the kit's extra DRC rules are left out on a block of over 10,000
cells, and the closure run had passed them on the same layout. The first
attempt ran the release bars through ``make signoff-record``, which sign-off
refused, because a release compares with the record and cannot write it::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

ECO
---

No setup, hold, slew or capacitance violation was left on the routed
database before the closure run, so the closure has no ECO stage, and the
routed database of the flow is the signed-off one.
