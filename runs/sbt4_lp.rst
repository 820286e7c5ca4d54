The low-power compact block
===========================

``sbt4_lp`` is ``sbt4_compact`` with the load enables of its registers turned
into clock gates by synthesis, in the same die and pins, from the same
patched sources. This record covers the gating decisions, the clock tree, the
closure and the power. Every layout was built with 8 threads, as the level
is. The first layout, of commit 591a89b, and that of the record run, ``make
signoff-record LEVEL=sbt4_lp`` at commit d20d336, are the same (``6_final.def``
SHA-256 c3a824fe59813cfc...). The commits between change checks, documents
and settings that the layout's stages do not act on. The power figures by group and unit are in the run record Power by group
and unit.

Gating
------

The first synthesis with clock gating, with the block's constraints alone,
gated 330 bits of the APB clock domain and none in the core::

    Note: [SEQ-011] module sbt_top: 70 clock gates for 330 bits, of which 330 keep a multiplexer;
      no gate for 0 bits in small sets and 2850 with a late or untimed enable

The 4,692 enable bits behind the channel and mixer gates were not counted at
all. Small test designs with the block's reset structure (a two-flop reset
synchronizer whose output ``scan_mode`` bypasses with the reset pin) showed
the cause: synthesis gated no enable while the reset pin had no input delay
or carried the reset's ``set_max_delay``, and every one once the pin had an
input delay and no exception. Every clear in the block comes from such a
synchronizer. In the block, timing the test pins alone, timing the reset and
test pins without removing the exceptions, or removing the exceptions and
timing the reset pins alone changed nothing. flow/synth_gating.sdc,
read by synthesis after the block's constraints, removes the reset pins'
exceptions and times ``rst_n``, ``presetn``, ``scan_mode`` and ``scan_en`` to
their clocks; layout and sign-off do not read it. With it, and the group
sizes and exceptions of the plan (2 to 8 bits a gate)::

    Note: [SEQ-011] module sbt_top: 1036 clock gates for 7730 bits, of which 330 keep a multiplexer;
      no gate for 48 bits in small sets and 1 with a late or untimed enable
    Note: [FLOW-040] 51987 cells, 9783 of them registers, area 2101301.3; the clock of 8.70 ns is met
      with 0.30 ns to spare, by an estimate of the layout

Synthesis was given no activity: the gates follow the enables and their
timing alone. Without the bounds it made groups of about five bits (1,607
gates). With a maximum of 64 bits and the block's constraints alone it made
43 gates for the same 330 bits as the first run.

``make gating-report LEVEL=sbt4_lp`` on the synthesized netlist. Flops with an
enable that were left ungated are counted as excepted (the level's list) or
kept:

====================  =====  =====  =====  ========  ====  ============
Unit                  Gates  Flops  Gated  Excepted  Kept  On an RTL
                                                           gate only
====================  =====  =====  =====  ========  ====  ============
APB slave             19     529    145    0         341   0
Crossings (cdc)       283    2,217  2,170  4         12    0
Combiners             20     136    136    0         0     0
Costas loops          233    1,748  1,718  0         14    30
Integrators           88     664    656    0         8     8
Oscillators           268    2,128  1,960  0         0     168
History               0      598    0      0         0     512
Mixers                26     722    194    0         6     526
Record queue          72     584    576    0         0     0
Sample input          11     114    77     8         0     0
Voter                 16     343    98     0         4     0
Total                 1,036  9,783  7,730  12        385   1,244
====================  =====  =====  =====  ========  ====  ============

The gates hold 8 flops (597 gates), 7 (353), 6 (72), 5 (5), 4 (4) or 2 (5).
The 12 excepted enable flops are ``chan_active``, ``chan_done`` and
``enable_request`` of the four channels, which drive the channel gates'
enables. The 385 kept ones are the APB slave's snapshot and mirror words
(341 bits), which load words that cross from the core under the delay limits
between the clocks, where synthesis puts no gate, and 44 bits whose enables
drive a single bit or arrive late (synthesis counts 48 in small sets and 1
late). 330 gated bits keep their multiplexer beside the gate, by synthesis's
count: the APB slave's staged words (145) and the held configuration words
(185), both on ``pclk``.

Crossing registers behind inferred gates, from the routed netlist: all 185
held configuration bits (``u_cdc.config_held_*``, the source of the
configuration crossing), 340 of the 344 status snapshot bits in the core
(``u_cdc.status_*``) and 1,288 of the 1,300 prediction bits. The
synchronizer stages, the handshake flags and ``core_release`` keep free
clocks, and the APB side's snapshot and mirror words stay ungated.

Scan and reset
--------------

The scan swap moves every inferred gate's test enable onto ``scan_en``::

    scan_swap: 9783 flops swapped for scan flops
    scan_swap: 1050 of 1050 clock gates had their test enable moved to scan_en

The 14 RTL gates' test enables were already there, so the line counts them
too. The floorplan and scan check counts the gates and refuses a gate whose
test enable is elsewhere (bad input tests/cases/gate_test_enable_tied.tcl,
refused at ``sbt4_lp``)::

    check: 1036 inferred clock gates in front of 7730 of 9783 flops
    check: pass clock_gates: 1036 inferred and 14 RTL clock gates, every test enable on scan_en
    check: FAIL clock_gates: 1 of 1050 clock gates with the test enable off scan_en, first clockgate$_1 on gate_test_enable_low

All eight chains shift on the routed netlist (``make scan-shift``, 19,694
checks pass). The four-state reset run now also runs on the synthesized
netlist at a level with inferred gates, where an unknown enable turns into an
unknown clock, and no control output is unknown after either reset (45,141
checks on the RTL and on the netlist). Its bad input ties the gate in front
of the record queue's head shut, and the run fails on an unknown
``rec_data``.

Clock tree
----------

The trunk, root, buffer distance, cluster size and read register alignment
are ``sbt4_compact``'s. The tree builder puts a buffer behind every inferred
gate, though each gate drives at most eight flops. From ``make
gating-report`` on the routed netlist of the first layout: 7,631 gated flops
sit one buffer behind their gate, 97 two buffers and 2 none. The flow's clock
check on the routed layout of that first layout (commit 591a89b), late
arrivals at the slow corner::

    check_clock: pass clk: 9063 sinks, insertion 1.591 to 1.930 ns, skew 0.340 ns
    check_clock: pass pclk: 728 sinks, insertion 1.165 to 1.207 ns, skew 0.042 ns

against 1.500 to 1.760 ns and 0.260 ns at ``sbt4_compact``. The bank read
registers were 0.133 to 0.198 ns after ``A_CLK``.

Clock at three corners
----------------------

``make clock-tree`` on the routed layout, with the late derate over every
register and macro clock pin:

========  ===============  =========  ======================
Corner    Insertion, ns    Skew, ns   Bank read registers
                                      after A_CLK, ns
========  ===============  =========  ======================
slow      1.591 to 1.930   0.340      0.134 to 0.198
typ       1.033 to 1.253   0.220      0.087 to 0.129
fast      0.708 to 0.862   0.154      0.061 to 0.096
========  ===============  =========  ======================

The latest pin at the slow corner is a bank 0 read register and the earliest
a bank read enable register (``read_sampled``). Sign-off's clocks check
gives a latency of 1.778 ns and a skew of 0.353 ns at the slow corner.

Area
----

Sign-off's placement figures and ``make repair-cells``:

==============================  ==============================  ==============
Figure                          ``sbt4_lp``                     ``sbt4_compact``
==============================  ==============================  ==============
Synthesized cells               51,979                          65,736
Placed cells (sign-off)         62,338                          75,030
Cell area                       1,135,025 um2                   1,223,092 um2
Utilization with the macros     64.8%                           67.3%
Repair and tie cells            11,262 (81,921 um2)             12,377
                                                                (90,981 um2)
``rebuffer``                    7,040                           8,837
``fanout``                      961                             1,245
``load_slew``                   487                             474
``hold``                        214                             287
Port buffers                    188                             186
Tie cells                       2,370, of which 1,036 drive     1,347
                                nothing
==============================  ==============================  ==============

The hold multiplexers go with the gates, so synthesis gives 13,757 fewer
cells, and the 1,036 gates and their tie cells take part of that back.

Closure
-------

The first layout needed no change. Timing from the flow's reports (slow
corner):

==================  ===============  ========  ========================
Stage               Setup WNS, ns    Hold, ns  Notes
==================  ===============  ========  ========================
Placement           -0.061           -0.145    ideal clocks
Clock tree          -0.039           +0.325    placement parasitics
Global route        0.00             ..        judge passes
==================  ===============  ========  ========================

The global route judge found no overflowing gcell edge in the pin channels,
the column gaps or the core. Sign-off's timing on the routed layout (``signoff
run --only slack,clocks,electrical,power`` on the first layout, before the
record run): setup +0.271 ns (``u_voter.sum``), hold +0.064 ns at the fast
corner, every check passing in both modes at three corners. ``make
gating-slack`` on the same extraction gives the gates' own checks:

==================  ===============  ===============================================
Check               Slack, ns        Path
==================  ===============  ===============================================
Setup, slow, func   +0.542           ``rec_ready`` to ``clockgate$_393/GATE``, in
                                     front of ``u_records.slot[504]`` to ``[511]``
Hold, fast, func    +0.298           ``u_nco.loop_switch`` to ``clockgate$_633/GATE``,
                                     in front of channel 1's ``loop_frequency``
==================  ===============  ===============================================

No inferred gate's enable has less than 0.5 ns of setup. ``make gating-slack``
refuses a layout without inferred gates (``sbt4_compact``: ``FAIL no
inferred clock gate``).

Tie cells left by the scan swap
-------------------------------

Synthesis gives each inferred gate's test enable a tie cell of its own, and
once the scan swap moves the test enables onto ``scan_en``, 1,036
``sg13g2_tielo`` cells drive nothing. A version of the scan swap that removed
them gave another placement and another draw of the tree. Its flow check on
the routed layout failed the read register window at four banks::

    check_clock: FAIL read_clock: bank 0 A_CLK at 1.585 ns, its read registers +0.466 to +0.470 ns after it, not within 0.0 to 0.3 ns
    check_clock: FAIL read_clock: bank 1 A_CLK at 1.585 ns, its read registers +0.458 to +0.464 ns after it, not within 0.0 to 0.3 ns
    check_clock: FAIL read_clock: bank 4 A_CLK at 1.571 ns, its read registers +0.315 to +0.320 ns after it, not within 0.0 to 0.3 ns
    check_clock: FAIL read_clock: bank 5 A_CLK at 1.575 ns, its read registers +0.324 to +0.333 ns after it, not within 0.0 to 0.3 ns

On the global route's estimate, the alignment had left banks 0 and 1 at
+0.201 and +0.188 ns at the slow corner and -0.047 ns at the fast one, with a
margin of -0.027 ns, and routing moved them by about 0.27 ns, far beyond the
0.06 ns seen before. The read window rests on that estimate, and no stage
aligns the read registers again on the routed layout, so the removal was
taken back and the unloaded tie cells stay. They draw 0.00006 mW together (run record
Power by group and unit) and pass sign-off's structure check.

Power
-----

Sign-off's power on the first layout was 40.41 mW against 79.15 mW at
``sbt4_compact``, under the locked 59.4 mW: clock 12.08 mW, sequential 13.59
mW, combinational 10.77 mW and macros 3.97 mW. The first attempt met the
goal, so no other was needed.
