Layout sign-off
===============

The block was rebuilt from synthesis with ``make gds views`` after the RTL's
default channel count became 3, which the flow already used. The netlist came
out at 53,581 cells and the layout matched the adopted pass of the routing
record: 990,697 um2 of cells, 455,743 vias, setup slack +1.11 ns in the final
report, and a clean final clock check. The rebuild took 2 min 22 s on 6
threads. On that layout the decks, power and static drop were signed off for
the first time, and the chip's supply grid was chosen and fed in.

Decks
-----

``signoff run signoff/sbt.toml --only drc,lvs --out build/signoff/decks -j 6``
ran both decks on the merged GDS. With over 10,000 cells the kit's extra rules
could have been left out, as at a release, but they were kept
(``[decks] extra_rules = true``) because a whole run makes them and they took
32 minutes at most, against 4 to 6 for the main deck's parts. Both decks
passed at the first attempt, so nothing in the flow needed changing::

    PASS  lvs          10 of 10 items passed, 563 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 2168 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

=====  ======  ==================================================  ========
Deck   Faults  Scope                                               Time, s
=====  ======  ==================================================  ========
DRC    0       862 KLayout rules, main and extra, GDS against the  2,168
                 database (0 missing shapes, 0 differing cells)
LVS    0       197,221 instances, 62,347 nets and 196 ports; 0       563
                 opens, 0 shorts, 0 port faults, 0 stray devices
=====  ======  ==================================================  ========

The run took 36 min 10 s of wall time. The macros are the kit's and were
compared at their pins only. The density rules were not run, since the block
has no metal fill, and Sampit-SBT integration (section Fill and density)
leaves fill and density to the chip.

Supply feed points
------------------

By default sign-off feeds each supply over the whole of its TopMetal1 pins,
which shows little of the real grid. The chip's TopMetal2 straps were
therefore chosen (10 um wide, VSS and VDD alternating every 75.6 um, 151.2 um
for each net) and ``scripts/supply_points.py`` writes their crossings with
the block's TopMetal1 straps into ``signoff/supply.toml``: 150 VDD and 160 VSS
feed points, which ``signoff/sbt.toml`` includes. ``make supply`` writes the
file and ``make supply-check`` fails when the committed copy differs from a
fresh one. It was seen to fail once, with a pitch of 100.8 um on the command
line::

    supply-check: FAIL signoff/supply.toml is not what make supply writes

Power and static drop
---------------------

``signoff run signoff/sbt.toml --only power,ir --out build/signoff/power -j 6``
ran the testbench's workload (six dumps on three channels at one sample every
4 cycles) on the final netlist and passed at 52.81 mW. The macros came to
only 0.005 mW of it. The workload starts from an empty history, and the voter
reads only the entries that the fill count allows, so it made one or two reads
a dump where a full history makes 256 for each channel. The missing reads,
768 of 68.9 pJ every 2,048 cycles, were added as
``macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 0.50`` and the pair was run
again. The voter and read-register logic that works with those reads is still
counted at the workload's activity.

The specification's 3% was shared out as 2% for the block and 1% for the chip,
as derived in Sampit-SBT integration (section Static drop). The locked 3%
cannot be tightened in ``signoff/sbt.toml``::

    SIGNOFF ERROR: signoff/sbt.toml: limits.ir_drop_pct is already set, to another value, by an included file

so the block's share is a goal on ``ir_drop_pct`` with a maximum of 2.0. The
goal passed in the run with ``--only power,ir,goals`` (0.17325, at most 2).
That run also reported the bench goal as an error, because the bench was not
among the checks run.

=======================================  ========  ==========  ==========
Feeding                                  Power,    VDD drop    VSS drop
                                         mW
=======================================  ========  ==========  ==========
Feed points, workload only               52.81     0.173%      0.099%
Feed points, with history reads          55.81     0.173%      0.099%
                                                   (2.08 mV)   (1.19 mV)
Whole TopMetal1 straps, with reads       55.81     0.163%      0.091%
Feed points a quarter pitch higher       55.81     0.167%      0.096%
=======================================  ========  ==========  ==========

The worst VDD point is a cell at (496.69, 1080.75) um, beside bank 0, in
every feeding. The last two rows were trial runs from copies of the
configuration under ``build/trial``. Feeding at the crossings instead of along
whole straps costs 0.13 mV, so the drop lies almost entirely in the Metal1
rails and via stacks, and the TopMetal2 pitch can be chosen for the chip's
own drop.

Current density
---------------

``make em-check EM_SIGNOFF=build/signoff/power`` held the segment currents of
the final ir run to the technology LEF's limits. Every layer passed:

=========  ===================  ===================  =====================
Layer      VDD, of the limit    VSS, of the limit    Limit
=========  ===================  ===================  =====================
Metal1     0.144                0.134                1 mA/um
Via1-Via4  0.030                0.027                0.4 mA per cut
Metal4     0.003                0.002                2 mA/um
Metal5     0.004                0.002                2 mA/um
TopVia1    0.022                0.019                1.4 mA per cut
TopMetal1  0.011                0.009                15 mA/um
=========  ===================  ===================  =====================

The worst segment is a Metal1 rail stub of 0.26 um carrying 0.0375 mA at
(424.25, 1081.08) um. The grid needed no change.

Own checks
----------

The pieces of ``make signoff`` were run on this layout, each passing:
``supply-check`` (1 s), ``check-floorplan`` (15 s), ``clock-tree`` at the
slow, typical and fast corners (88 s, insertion 1.938, 1.238 and 0.848 ns at
the latest sink), ``scan-shift`` on the netlist of ``6_final.odb`` (78 s,
15,758 passed), ``history-latency`` in Verilator and the simulator (7,706
reads in 4 cycles in each), ``xprop-reset`` (44,748 passed) and ``em-check``
(above). The target itself, whose first step empties the build folder, was
not run.

Whole sign-off
--------------

``signoff run signoff/sbt.toml --out build/signoff/whole -j 6`` then ran every
group on the same layout in 45 min 43 s. 28 checks passed and two failed::

    FAIL  structure    5 of 6 items passed, 42 s
            fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sbt: run once with --record, and commit it

The interface description (section APB) has the slave take 32-bit accesses
with ``apb_paddr`` bits 1:0 ignored, and decide its response from
``apb_psel`` and its own ready register without ``apb_penable``. The three
inputs are therefore listed under ``[[allow]]`` with that reason, and
structure then passed 7 of 7. No run had been recorded yet, so the second
whole run was made with ``--record``. It took 40 min 48 s and ended::

    SIGNOFF PASS sbt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================  ==================================================
Figure              Value
==================  ==================================================
Setup slack         +0.778 ns
Hold slack          +0.086 ns
Power               55.81 mW, workload and history reads
Static drop         VDD 0.173%, VSS 0.099% (goal 2%)
Cells               53,581 synthesized, 990,697 um2 placed
Wire                3,434,500 um
==================  ==================================================

Open
----

No sign-off item failed in the end, so nothing was added to the pending
list. Not checked: the density rules (no fill), dynamic drop and the peak
current of a macro during its read burst (static analysis only), and the
voter's extra logic power with a full history. The recording run compared
nothing, so the first comparison with ``runs/signoff.csv`` comes with the
next run.
