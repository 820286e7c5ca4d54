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

ECO
---

No setup, hold, slew or capacitance violation was left on the routed
database before the closure run, so the closure has no ECO stage, and the
routed database of the flow is the signed-off one.
