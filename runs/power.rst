Power by group and unit
=======================

The four-channel block after functional ECO 1 draws 79.41 mW at the typical
corner over sign-off's window of 16 dumps with every history full, and the
compact four-channel block 79.15 mW. This record splits both figures by kind
of cell and by unit, and shows why about four fifths go into clocking. Each
table has one column pair per level, made by the same script. The low-power
compact block, whose synthesis turns the load enables into clock gates, draws
40.41 mW on the same workload (section The low-power compact block).

Run
---

Sign-off's power check was run alone on the routed layout of ``sbt4_eco1``
in build/sbt4_eco1 (``6_final.def`` with SHA-256 ``28c7bac4...9b034d``, as
sign-off lists it among its inputs), at commit ``b543af1`` on 2026-12-22::

    signoff run signoff/sbt4_eco1.toml --only power --out /var/cache/sbt/h_power/eco1 -j 4

    PASS  power        4 of 4 items passed, 1468 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 1.82888e+07 to 1.85738e+07 ns of the run's 1.89691e+07
    figures: power_mw=79.407

As a run of one check it ended ``SIGNOFF PARTIAL`` and signs nothing off. Its
total is the 79.41 mW of the record run of ``sbt4_eco1``. The breakdown was
then made at commit ``9727db9`` on the same day::

    make power-breakdown LEVEL=sbt4_eco1 POWER_OUT=/var/cache/sbt/h_power/eco1

    power-breakdown: pass, the 246949 instances and added macro power sum to 79.407 mW, sign-off's total 79.407 mW

After a whole sign-off, ``make power-breakdown LEVEL=...`` reads the level's
own sign-off folder. Set ``POWER_OUT`` to read the folder of a run with
``--only power``.

How the power is split
----------------------

Sign-off's power check writes the internal, switching and leakage power of
every instance to power/instances.tsv in its output folder. That report
leaves out the read energy that the configuration adds to each macro
(0.46 mW on each of the eight banks, run record Closure run, section Power
on full histories), so the script reads the addition from the configuration and
shows it as a row of its own. The script reads the routed netlist and the
typical Liberty too, and sorts every instance into one group:

==============  ===========================================================
Group           Cells
==============  ===========================================================
Flops           cells that hold state and are no clock gates
Clock tree      every buffer and inverter between a clock pin and its port,
                found by tracing the netlist, and the clock gates, with
                those that synthesis inferred in a row of their own
Repair buffers  cells named by the repair steps (``rebuffer``, ``fanout``,
                ``hold``, ``load_slew``, ``max_cap``)
Port buffers    cells named ``input``, ``output`` and ``port_buffer``
Logic           every other standard cell
Macros          the banks' SRAMs
==============  ===========================================================

The synthesized gates have no hierarchical names, so each is given to the
unit whose registers, macros or clock gates its outputs reach through other
such gates. A clock gate that synthesis inferred is given to the unit of the
flops behind it. The cells that the flow added keep rows of their own, by name
prefix. The script
fails unless the instances and the added macro power sum to sign-off's total
within 0.0005 mW, and it fails on a missing report, a line that cannot be
read, or an instance of the netlist that the report lacks.

Power by group
--------------

The groups match sign-off's own sequential, clock, combinational and macro
figures to the last digit shown (``sbt4_eco1``: 44.758, 18.691, 11.987 and
3.971 mW; ``sbt4_compact``: 44.599, 18.726, 11.851 and 3.971 mW).

============================================  =========  ======  ============  ======
Group                                         sbt4_eco1  %       sbt4_compact  %
                                              mW                 mW
============================================  =========  ======  ============  ======
Flops, 9,783 cells                            44.758     56.36   44.599        56.35
Flops, internal                               43.319             43.341
Flops, switching                              1.432              1.251
Flops, leakage                                0.007              0.007
Clock tree                                    18.691     23.54   18.726        23.66
Clock buffers and inverters of ``clk``        17.748     22.35   17.989        22.73
Clock buffers and inverters of ``pclk``       0.892      1.12    0.685         0.87
Clock gates                                   0.051      0.06    0.052         0.07
Logic and buffers                             11.987     15.10   11.851        14.97
Logic                                         8.119      10.23   8.292         10.48
Repair buffers                                3.861      4.86    3.551         4.49
Port buffers                                  0.007      0.01    0.008         0.01
Macros                                        3.971      5.00    3.971         5.02
Macros, as the instance report gives them     0.291      0.37    0.291         0.37
Macros, read energy added by configuration    3.680      4.63    3.680         4.65
Total                                         79.407     100.00  79.147        100.00
============================================  =========  ======  ============  ======

The clock tree holds 1,620 cells at ``sbt4_eco1`` and 1,689 at
``sbt4_compact``. The ``sbt4_compact`` column comes from the record run of
that level, ``make signoff-record LEVEL=sbt4_compact`` at commit 2b37779,
broken down by::

    make power-breakdown LEVEL=sbt4_compact POWER_OUT=<the record run's sign-off folder>

    power-breakdown: pass, the 183738 instances and added macro power sum to 79.147 mW, sign-off's total 79.147 mW

The script splits every group into internal, switching and leakage power,
and only the flops' split is copied here. The 169,719 fill and antenna cells
draw nothing.

Power by unit
-------------

==============================================  ================  ================  ================  ================
Unit or cell prefix                             sbt4_eco1, mW     sbt4_eco1, %      sbt4_compact, mW  sbt4_compact, %
==============================================  ================  ================  ================  ================
``g_channel[0].u_channel``                      5.901             7.43              5.898             7.45
``g_channel[1].u_channel``                      6.150             7.75              6.100             7.71
``g_channel[2].u_channel``                      5.919             7.45              5.975             7.55
``g_channel[3].u_channel``                      5.987             7.54              5.953             7.52
``g_mixer[0]``, enable register                 0.005             0.01              0.005             0.01
``g_mixer[0].u_gate``                           0.005             0.01              0.006             0.01
``g_mixer[0].u_mixer``                          5.164             6.50              5.118             6.47
``g_mixer[1]``, enable register                 0.005             0.01              0.005             0.01
``g_mixer[1].u_gate``                           0.005             0.01              0.006             0.01
``g_mixer[1].u_mixer``                          5.090             6.41              5.107             6.45
``u_apb``                                       1.126             1.42              1.121             1.42
``u_cdc``                                       10.348            13.03             10.360            13.09
``u_history``                                   4.946             6.23              5.013             6.33
``u_records``                                   2.822             3.55              2.823             3.57
``u_sample_in``, the sample input               0.583             0.73              0.595             0.75
``u_voter``                                     2.657             3.35              2.724             3.44
Synthesized logic shared by several units       0.184             0.23              0.106             0.13
``ANTENNA``, antenna diodes                     0.000             0.00              0.000             0.00
``FILLER``, fill                                0.000             0.00              0.000             0.00
``clkbuf``, clock tree                          18.509            23.31             18.551            23.44
``clock_align``, read register alignment        0.045             0.06              0.022             0.03
``clock_trunk``, clock trunk                    0.086             0.11              0.101             0.13
``eco1``, cells of functional ECO 1             0.002             0.00              none
``fanout``, fanout repair                       0.665             0.84              0.417             0.53
``hold``, hold repair                           0.012             0.01              0.002             0.00
``input``, input port buffers                   0.005             0.01              0.007             0.01
``load_slew``, slew repair                      0.030             0.04              0.168             0.21
``max_cap``, capacitance repair                 0.004             0.01              0.000             0.00
``output``, output port buffers                 0.001             0.00              0.001             0.00
``port_buffer``, port buffers beside the pins   0.002             0.00              0.000             0.00
``rebuffer``, timing repair                     3.150             3.97              2.963             3.74
Total                                           79.407            100.00            79.147            100.00
==============================================  ================  ================  ================  ================

Summed over the four channels, ``u_nco`` takes 11.021 mW, ``u_costas``
8.789 mW, the two integrators 1.787 and 1.804 mW and ``u_combiner``
0.529 mW. Of ``u_history``, the eight banks take 3.986 mW with their macros
and the 576 bank read registers 0.283 mW. The script prints these in its
table of sub-units.

Clocking
--------

Clocking takes about 80% of the block's power, because nearly every flop
pays for its clock at every cycle whether its data changes or not. The flops
and the clock tree together draw 63.449 mW, 79.9% of the total.

The instance report gives each flop's power as a whole, not each pin's, so
it does not say how much of a flop's internal power is its clock pin's. The
flops whose outputs never toggled in the window give a close estimate. There
are 5,180 of them, and they drew 24.161 mW. Such a flop draws a median 4.931
uW on ``clk`` with no gate and 2.158 uW on ``pclk``, close to the ratio of
the two clock periods (8.7 and 20 ns), so their power is the clock's.
Counting every flop at most at that median on its own clock and clock gate
puts 41.378 mW on the flops' clock pins, 95.5% of their 43.319 mW internal
power, against 1.432 mW of switching. The 512 bank read registers have no
quiet flop under their gates and are left out (0.266 mW). The clock tree
adds 18.691 mW, 10.218 mW of it in switching the clock nets and the clock
pins that they load. Tree and clock pins together come to 60.069 mW, 75.6%
of the total.

==============================  ======  ======  ==========  ============
Clock and gate                  Flops   Quiet   Median, uW  Internal, mW
==============================  ======  ======  ==========  ============
``clk``, no gate                3,147   2,457   4.931       15.592
``clk``, channel gates, each    1,169   468     4.935       5.226
                                        to 628  to 5.007    to 5.418
``clk``, mixer gates, each      360     5       5.009       2.346
                                                to 5.019    to 2.359
``clk``, bank gates, each       64      0       none        0.030
                                                            to 0.038
``pclk``, no gate               728     592     2.158       1.537
==============================  ======  ======  ==========  ============

The clock gates that the RTL has save little on this workload. Every channel
and both mixers run in the window, so their gates stay open, and a quiet flop
under them costs as much as one with no gate. Only the bank gates close,
which keeps each bank read register near 0.5 uW. Most of the flops are
load-enable registers, which hold their value by taking their own output
back to their data input and are clocked at every cycle. Synthesis marks
them with ``$_DFFE_`` in their names. Counted from the same report::

    awk -F'\t' 'NR > 1 && $2 ~ /sdfrbpq/ { kind = ($1 ~ /\$_[A-Z]*DFFE_/) ? "enable" : "plain";
        state = ($4 == 0) ? "quiet" : "toggled"; count[kind " " state]++; power[kind " " state] += 1e3 * $6 }
        END { for (key in count) printf "%-16s %6d %8.3f\n", key, count[key], power[key] }' power/instances.tsv

    enable quiet       5110   23.929
    enable toggled     3017   12.708
    plain quiet          70    0.232
    plain toggled      1586    7.888

So 8,127 of the 9,783 flops hold a load enable, and the 5,110 of them that
never loaded in the window drew 23.929 mW. ``u_cdc`` alone, whose registers
hold the handshake words, the core copies of the configuration and the
pending predicts, draws 10.345 mW in its flops, 13% of the block.

Large cuts therefore need register clock gating, a clock gate in front of
each group of registers that share a load enable, so that their clock pins
stop when they hold. Synthesis keeps only the clock gates that the RTL
instantiates, so the gates must be written in the RTL, and they change the
clock tree below them. The frozen RTL rules that out for a new level that
keeps the function of release 1.2. A smaller die shortens the clock nets,
which trims part of the tree's 10.218 mW of switching, but leaves the flops'
clock pins as they are. Clock gates inferred by synthesis from the load
enables would leave the RTL unchanged but change the synthesis and the
netlist that the equivalence check compares. Section The low-power compact
block gives their effect.

The compact block
-----------------

``sbt4_compact`` draws 79.147 mW on the same workload and corner, 0.26 mW
less than ``sbt4_eco1`` and within its limit of 79.41 mW. The smaller die
and the fewer repair cells took 0.31 mW from the repair buffers and
0.21 mW from ``pclk``'s shorter tree, while the denser ``clk`` tree drew
0.24 mW more, the synthesized logic 0.17 mW more and the flops 0.16 mW
less. The flops' clock pins and the clock tree, about three quarters of the
total at both levels, are set by the
registers that the frozen RTL clocks at every cycle, so the compact layout
can move the total by little. A cut of the size that the never-loading
load-enable registers suggest (23.9 mW at ``sbt4_eco1``) needs register
clock gating in the RTL, which this level may not change.

The low-power compact block
---------------------------

``sbt4_lp`` is ``sbt4_compact`` with the load enables of its registers
turned into clock gates by synthesis, 1,036 ``sg13g2_slgcp_1`` gates in
front of 7,730 of the 9,783 flops. On the same workload, window and corner
it draws 40.411 mW, 38.736 mW (48.9%) less than ``sbt4_compact``. The flops
give 31.008 mW of the saving and the ``clk`` tree 8.897 mW, and the inferred
gates take back 2.329 mW.

Runs
~~~~

The ``sbt4_lp`` figures come from sign-off's power at ``sbt4_lp``, run of
the layout built from commit ``591a89b``, ``--only
slack,clocks,electrical,power`` (``6_final.def`` with SHA-256
``c3a824fe...f8ae96``, as sign-off lists it among its inputs). It was run
as below, and its report.json holds these items::

    signoff run signoff/sbt4_lp.toml --only slack,clocks,electrical,power --out build/sbt4_lp/so1

    checks.power: pass
      annotated  pass  100 % (at least 95), of 224707 pins
      total      pass  40.41 mW on the run test=history, mode func, corner typ_1p20V_25C
      note: activity is counted from 1.82888e+07 to 1.85738e+07 ns of the run's 1.89691e+07
    verdict: PARTIAL

The ``sbt4_compact`` figures come from release 1.3's run of
``sbt4_compact`` at ``54d121a`` (``SIGNOFF PASS``), whose layout is that of
the record run in section Power by group. Both runs count activity over
the same window of 285,080 ns, about 32,768 cycles of ``clk``. The
breakdown was made at commit ``ebd0c32``, where ``SBT_POWER_COMPARE = sbt4_compact``
in the level's settings sets the other level beside it::

    make power-breakdown LEVEL=sbt4_lp POWER_OUT=build/sbt4_lp/so1 \
        POWER_COMPARE_BUILD=<release 1.3's build folder of sbt4_compact>

    power-breakdown: sbt4_lp: the 170896 instances and added macro power sum to 40.411 mW, sign-off's total 40.411 mW
    power-breakdown: sbt4_compact: the 183738 instances and added macro power sum to 79.147 mW, sign-off's total 79.147 mW
    power-breakdown: pass, the 170896 instances and added macro power sum to 40.411 mW, sign-off's total 40.411 mW

``POWER_COMPARE_BUILD`` names the build folder with the other level's routed
netlist, by default build/sbt4_compact, and ``POWER_COMPARE_OUT`` its
sign-off folder, by default signoff/sbt4_compact inside it. At ``sbt4_lp``
the groups match sign-off's own sequential, clock, combinational and macro
figures (13.591, 12.079, 10.770 and 3.971 mW).

Power by group
~~~~~~~~~~~~~~

In both tables the ``sbt4_compact`` columns come from release 1.3's run of
``sbt4_compact`` at ``54d121a`` and the ``sbt4_lp`` columns from sign-off's
power at ``sbt4_lp``, run of the layout built from commit ``591a89b``,
``--only slack,clocks,electrical,power``. The saving is taken before
rounding.

============================================  ============  ======  =======  ======  ======
Group                                         sbt4_compact  %       sbt4_lp  %       Saving
                                              mW                    mW               mW
============================================  ============  ======  =======  ======  ======
Flops, 9,783 cells                            44.599        56.35   13.591   33.63   31.008
Flops, internal                               43.341                12.330           31.011
Flops, output never toggled, 5,180 cells      24.194        30.57   1.737    4.30    22.457
Flops, output toggled, 4,603 cells            20.404        25.78   11.854   29.33   8.550
Clock tree                                    18.726        23.66   12.079   29.89   6.647
Clock buffers and inverters of ``clk``        17.989        22.73   9.092    22.50   8.897
Clock buffers and inverters of ``pclk``       0.685         0.87    0.607    1.50    0.078
Clock gates of the RTL, 14 cells              0.052         0.07    0.051    0.13    0.001
Clock gates inferred by synthesis             none                  2.329    5.76    -2.329
Logic and buffers                             11.851        14.97   10.770   26.65   1.081
Logic                                         8.292         10.48   7.880    19.50   0.412
Repair buffers                                3.551         4.49    2.869    7.10    0.682
Port buffers                                  0.008         0.01    0.021    0.05    -0.013
Macros                                        3.971         5.02    3.971    9.83    0.000
Total                                         79.147        100.00  40.411   100.00  38.736
============================================  ============  ======  =======  ======  ======

The RTL's own gates are the 14 instances named ``*u_gate.u_cell``, and the
row of inferred gates holds the other 1,036 ``sg13g2_slgcp_1`` cells, which
draw 2.25 uW each on average, nearly all of it internal. The ``clk`` tree
has 139 more buffers and inverters (1,691), and they draw about half as
much, because the nets below a shut gate do not switch. The logic lost
11,728 cells (40,798 are left), mostly the hold multiplexers of the load
enables, and draws only 0.412 mW less.

Power by unit
~~~~~~~~~~~~~

Each inferred gate is counted in the unit of the flops behind it, so each
channel's row holds about 0.38 mW of inferred gates. The clock buffers below
the gates stay in the ``clkbuf`` row.

==============================================  ============  =======  ======
Unit or cell prefix                             sbt4_compact  sbt4_lp  Saving
                                                mW            mW       mW
==============================================  ============  =======  ======
``g_channel[0].u_channel``                      5.898         1.966    3.932
``g_channel[1].u_channel``                      6.100         2.091    4.009
``g_channel[2].u_channel``                      5.975         2.012    3.963
``g_channel[3].u_channel``                      5.953         2.189    3.764
``g_mixer[0]``, enable register                 0.005         0.005    0.000
``g_mixer[0].u_gate``                           0.006         0.005    0.001
``g_mixer[0].u_mixer``                          5.118         4.919    0.198
``g_mixer[1]``, enable register                 0.005         0.005    0.000
``g_mixer[1].u_gate``                           0.006         0.006    0.000
``g_mixer[1].u_mixer``                          5.107         4.815    0.291
``u_apb``                                       1.121         0.841    0.280
``u_cdc``                                       10.360        0.854    9.505
``u_history``                                   5.013         5.009    0.004
``u_records``                                   2.823         0.171    2.652
``u_sample_in``, the sample input               0.595         0.382    0.214
``u_voter``                                     2.724         2.409    0.315
Synthesized logic shared by several units       0.106         0.143    -0.037
``ANTENNA``, antenna diodes                     0.000         0.000    0.000
``FILLER``, fill                                0.000         0.000    0.000
``clkbuf``, clock tree                          18.551        9.563    8.988
``clock_align``, read register alignment        0.022         0.030    -0.008
``clock_trunk``, clock trunk                    0.101         0.106    -0.005
``clockgate``, tie cells of the inferred gates  none          0.000
``fanout``, fanout repair                       0.417         0.350    0.067
``hold``, hold repair                           0.002         0.003    -0.001
``input``, input port buffers                   0.007         0.006    0.000
``load_slew``, slew repair                      0.168         0.190    -0.021
``max_cap``, capacitance repair                 0.000         0.000    0.000
``output``, output port buffers                 0.001         0.001    0.000
``port_buffer``, port buffers beside the pins   0.000         0.013    -0.013
``rebuffer``, timing repair                     2.963         2.326    0.637
Total                                           79.147        40.411   38.736
==============================================  ============  =======  ======

Summed over the four channels, ``u_nco`` fell from 10.990 to 3.718 mW,
``u_costas`` from 8.776 to 1.974 mW, the two integrators from 1.775 and
1.820 to 1.219 and 1.197 mW and ``u_combiner`` from 0.538 to 0.117 mW.
``u_cdc``'s own registers fell from 10.313 to 0.807 mW and ``u_records``
from 2.823 to 0.171 mW, because the gates in front of their registers let
through only 1.11% and 0.02% of the clock edges (next table). The mixers and
``u_history`` barely change. The mixers' gated registers load at every
fourth cycle, and the bank read registers were behind the bank gates
already.

Gate openings
~~~~~~~~~~~~~

Sign-off counts the transitions of every net of the routed netlist in its
window. activity/count.cpp does the counting in the simulation, which
writes the counts file named by ``+so_counts=`` in activity/run.log.cmd.
Sign-off deletes that file once it has written activity/activity.tcl, so
neither run keeps it. activity.tcl gives every pin the figures of its net,
one line each (``set "::so::activity(clockgate\$_1.GCLK)" {3.19209e+06
0.0159604}``), and power/power.tcl sources it before it writes
power/instances.tsv. The counts therefore cover nets and not pins, and the
figures of a pin below are those of its net.

Every transition count here is the first field of a pin's line in
activity/activity.tcl, transitions a second, times the window, which is
``checks.power.figures.workload_ns`` in report.json (285,080 ns). The
field's six significant digits keep each count within 0.04 of a whole
number. A gate's open share is the count of its ``GCLK`` pin over that of
its ``CLK`` pin, the share of its clock's cycles in which it let an edge
through. The second field, the share of time high, agrees: for every
inferred gate, that of ``GCLK`` is the open share times that of ``CLK``
within 3e-6 (a check outside the script).

=========================  =====  =====
Open share in the window   Gates  Flops
=========================  =====  =====
Never open                 283    2,175
Open, up to 1%             483    3,579
Over 1% to 10%             67     525
Over 10% to 50%            201    1,439
Over 50%, not always       0      0
Open at every cycle        2      12
=========================  =====  =====

Weighted by the flops behind each gate, 5.30% of the clock edges at the
inferred gates reach their flops. Of the gates, 635 with 4,664 flops take
their clock from a channel or mixer gate of the RTL, which stays open in
the window, and the rest from the clock ports. By unit, with the same
weighting:

==========================  =====  =====  =======
Unit                        Gates  Flops  Open, %
==========================  =====  =====  =======
``g_channel[0].u_channel``  153    1,119  6.74
``g_channel[1].u_channel``  152    1,117  6.75
``g_channel[2].u_channel``  152    1,117  6.75
``g_channel[3].u_channel``  152    1,117  6.75
``g_mixer[0].u_mixer``      13     97     25.00
``g_mixer[1].u_mixer``      13     97     25.00
``u_apb``                   19     145    0.01
``u_cdc``                   283    2,170  1.11
``u_records``               72     576    0.02
``u_sample_in``             11     77     26.31
``u_voter``                 16     98     6.29
==========================  =====  =====  =======

The ten largest gated groups, by the number of flops behind the gate with
ties broken by name, each hold eight flops, the most that the level's group
size allows:

===================  ====================================================  ================  ======  ======  =======
Gate                 Registers                                             Clock pin fed by  CLK     GCLK    Open, %
===================  ====================================================  ================  ======  ======  =======
``clockgate$_1``     ``u_cdc.config_held_data``                            ``pclk``          28,508  910     3.19
``clockgate$_10``    ``u_cdc.config_held_phase``                           ``pclk``          28,508  910     3.19
``clockgate$_1000``  ``g_channel[3].u_channel.u_costas.first_integrator``  channel 3's gate  65,535  64      0.10
``clockgate$_1001``  ``g_channel[3].u_channel.u_costas.first_integrator``  channel 3's gate  65,535  64      0.10
``clockgate$_1002``  ``g_channel[3].u_channel.u_costas.first_integrator``  channel 3's gate  65,535  64      0.10
``clockgate$_1003``  ``g_channel[3].u_channel.u_costas.first_integrator``  channel 3's gate  65,535  64      0.10
``clockgate$_1006``  ``g_channel[3].u_channel.u_costas.lock_level``        channel 3's gate  65,535  32      0.05
``clockgate$_101``   ``u_cdc.lock_threshold``                              ``clk``           65,535  0       0.00
``clockgate$_1011``  ``g_mixer[1].u_mixer.held_i``                         mixer 1's gate    65,535  16,383  25.00
``clockgate$_1012``  ``g_mixer[1].u_mixer.held_i`` and ``held_q``          mixer 1's gate    65,535  16,383  25.00
===================  ====================================================  ================  ======  ======  =======

The clock pins of a few gated flops show what reaches them. Each count is
that of the flop's ``CLK`` pin against its clock port, so that a gate of
the RTL above an inferred one counts too:

=======================================================  ========================================  ======  ======  ========
Flop                                                     Gate                                      Port    CLK     Share, %
=======================================================  ========================================  ======  ======  ========
``u_cdc.gain_k3[18]$_DFFE_PP1P_``                        ``clockgate$_100``, never open            65,535  0       0.000
``u_cdc.predict_phase[147]$_DFFE_PP0P_``                 ``clockgate$_216``, the least open        65,535  2       0.003
``u_sample_in.dump_cycle[10]$_DFFE_PP1P_``               ``clockgate$_385``, open at every cycle   65,535  65,535  100.000
``g_channel[0].u_channel.u_costas.in_update$_DFF_PP0_``  ``g_channel[0].u_channel.u_gate.u_cell``  65,535  65,535  100.000
``u_history.g_bank[7].read_register[0]$_DFF_P_``         ``u_history.g_bank[7].u_gate.u_cell``     65,535  4,087   6.236
=======================================================  ========================================  ======  ======  ========

All five take ``clk``. The gate of ``dump_cycle`` has its ``GATE`` pin high
through the whole window, so it and the other gate that is open at every
cycle save nothing and add their own power. The channel gate lets every
edge through, as at ``sbt4_compact``, and a bank gate lets through 6.2% of
them.

Never-loading registers
~~~~~~~~~~~~~~~~~~~~~~~

The load-enable registers of ``sbt4_compact`` are counted here as the 7,730
flops that ``sbt4_lp`` puts behind an inferred gate, matched by instance
name. Every one is a flop of ``sbt4_compact`` named ``$_DFFE_``. The other
397 of its 8,127 such flops, most of them ``u_apb``'s mirror and snapshot
registers, have no inferred gate at ``sbt4_lp``. A register never loaded
in the window where the count of its ``Q`` pin in ``sbt4_compact``'s
activity/activity.tcl is zero. Its ``D`` pin gives the same 4,782
registers. Power is the
``total_w`` field of each run's power/instances.tsv, summed over the same
instance names.

===================  =====  ============  =======  ======
Load-enable          Flops  sbt4_compact  sbt4_lp  Saving
registers                   mW            mW       mW
===================  =====  ============  =======  ======
Never loaded         4,782  23.167        0.705    22.462
Loaded               2,948  12.444        3.783    8.661
All                  7,730  35.611        4.488    31.123
===================  =====  ============  =======  ======

The never-loading registers alone give 22.462 mW, 58% of the whole saving.
The figure that section Clocking drew from ``sbt4_eco1``'s report (5,110
such registers, 23.929 mW) counted every ``$_DFFE_`` flop whose switching
power was zero, so it is close but not the same count.

Refused reports
---------------

``make power-breakdown-bad`` gives the script three broken copies of the
run's output folder, and each was refused for its own reason::

    power-breakdown: FAIL /var/cache/sbt/h_power/bad/cut/power/instances.tsv line 2 cannot be read: ANTENNA_1	sg13g2_antennanp	-1.1668572737818378e-13	0.0	4.320009627800658e-12
    power-breakdown: FAIL cannot read /var/cache/sbt/h_power/bad/missing/power/instances.tsv: [Errno 2] No such file or directory: '/var/cache/sbt/h_power/bad/missing/power/instances.tsv'
    power-breakdown: FAIL the instances and added macro power sum to 79.4070 mW, and sign-off reports 79.4170 mW
    power-breakdown-bad: pass, the breakdown refused each broken report

It was run with ``POWER_BAD=/var/cache/sbt/h_power/bad`` beside the command
of section Run. The first copy has the last field of its first instance line
cut off, the second has no instance report, and the third raises sign-off's
total by 0.01 mW. A copy without the line of one flop
(``u_voter.term[5]``) was refused as well, because that flop of the netlist
was missing from it. That case is not part of the target.

At ``sbt4_lp`` the target adds two copies whose activity file is cut to its
first half of lines or is missing, and all five were refused, in the command
of section Runs with ``power-breakdown-bad`` as the target at commit
``ebd0c32``::

    power-breakdown: FAIL build/sbt4_lp/checks/power-breakdown-bad/cut/power/instances.tsv line 2 cannot be read: ANTENNA_1	sg13g2_antennanp	-6.135694816805648e-12	0.0	4.320010061481527e-12
    power-breakdown: FAIL cannot read build/sbt4_lp/checks/power-breakdown-bad/missing/power/instances.tsv: [Errno 2] No such file or directory: 'build/sbt4_lp/checks/power-breakdown-bad/missing/power/instances.tsv'
    power-breakdown: FAIL the instances and added macro power sum to 40.4109 mW, and sign-off reports 40.4209 mW
    power-breakdown: FAIL build/sbt4_lp/checks/power-breakdown-bad/activity_cut/activity/activity.tcl ends after line 112453 without the commands that apply it, so it is cut short
    power-breakdown: FAIL cannot read build/sbt4_lp/checks/power-breakdown-bad/activity_missing/activity/activity.tcl: [Errno 2] No such file or directory: 'build/sbt4_lp/checks/power-breakdown-bad/activity_missing/activity/activity.tcl'
    power-breakdown-bad: pass, the breakdown refused each broken report

Three more copies were refused outside the target: one without the line of
``clockgate$_1.GCLK`` (``gives no activity for clockgate$_1.GCLK``), one
whose fifth line ends inside its figures (``line 5 cannot be read``), and a
``sbt4_compact`` folder without its activity file.

Not checked
-----------

* The flops' clock pin power is an estimate from whole-instance figures. A
  quiet flop's internal power also holds whatever its data and scan inputs
  drew without changing its output, so the estimate is an upper bound for
  the flops it counts.
* Glitch power is left out, as sign-off's note says, and the figures hold
  for this workload and window alone.
* Repair buffers are shown by name and not traced to the units that they
  serve (3.861 mW, of which ``rebuffer`` cells take 3.150 mW).
* At ``sbt4_lp`` the sign-off run held only the slack, clocks, electrical and
  power checks and ended ``SIGNOFF PARTIAL``, so this record signs nothing
  off for that level.
* Sign-off keeps no count of its own for a pin. Each pin's figure is that of
  its net, and the open shares come from a simulation without cell delays,
  so the gates' latches and any glitch on their enables are not seen.
* The 397 load-enable flops that synthesis left without an inferred gate,
  mostly ``u_apb``'s mirror and snapshot registers, are accounted for in the
  run record The low-power compact block, section Gating.
* The routed netlist of ``sbt4_lp`` holds 1,036 ``sg13g2_tielo`` cells named
  after the inferred gates (``clockgate$_1000_12`` and so on) whose outputs
  drive nothing, left when the scan swap moved the gates' test enables onto
  ``scan_en``. They draw 0.00006 mW together; the run record The low-power
  compact block, section Tie cells left by the scan swap, says why they
  stay.
