Closure of the four-channel derivative
======================================

The first full pass of ``sbt4`` (run record Four-channel derivative, first
pass) reached the views with every own check passing, but left hold into the
macros and the bank read register window with little margin, and ``sbt``
still took its clock from the pin through the tree builder alone. This record
covers the fixes, made at both levels, and the runs that signed both levels
off for release 1.1. Unless another run is named, the figures come from the
routed layouts of commit 7d57a84, which the closure runs rebuilt byte for
byte, with sign-off's slack check and extraction and the flow's own checks.

Hold into the macros
--------------------

The second whole run of the first pass met hold at the fast corner by
0.017 ns, on the write data of bank 6, where the first run had 0.040 ns::

    Startpoint: g_channel[3].u_channel.u_integrator_u.prompt_i[3]$_DFFE_PP_
    Endpoint: u_history.g_bank[6].u_bank.u_macro
         0.7502 ^ g_channel[3].u_channel.u_integrator_u.prompt_i[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
         1.2796 ^ u_history.g_bank[6].u_bank.u_macro/A_DIN[51] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         0.8844 ^ u_history.g_bank[6].u_bank.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
         0.3661    1.2631   library hold time
         0.0166   slack (MET)

The macro needs 0.366 ns of hold on ``A_DIN`` at the fast corner, and its
clock arrives 0.134 ns after that of the integrator register, so the write
data must take at least 0.55 ns. The flow repairs hold with 0.1 ns to spare
on the global route's estimate, and there the same path read 0.152 ns of
slack. Timed again with the layout's global route and with sign-off's
extraction, one corner in each session, it splits as follows:

=====================================  ==============  ==========
Part of the path, ns                   Global route    Sign-off
=====================================  ==============  ==========
Launching register's clock             0.694           0.750
Macro's ``A_CLK``                      0.810           0.884
Data, clock to ``A_DIN``               0.639           0.530
Macro's hold requirement               0.354           0.366
Slack                                  0.152           0.017
=====================================  ==============  ==========

Most of the loss is in the data, whose 127 fF net after the first gate the
global route's estimate reads as slower than the extraction does. Over all
608 input pins of the eight macros the estimate's hold slack was 0.006 ns
above sign-off's at the median and up to 0.209 ns above it. The large gaps
are on long nets, and where the estimate came within 0.2 ns of hold, they
reached 0.135 ns. The 0.1 ns of the flow's margin therefore did not carry
through to sign-off into the macros, whose large hold requirement needs long
padded paths.

Fix
~~~

The repair now keeps 0.1 ns more hold uncertainty at every macro's ``A_CLK``,
from the tree to the end of global routing, where flow/post_groute.tcl takes
it off again, so that detailed routing, the final database and the views keep
the constraints as written (flow/route.mk, ``SBT_MACRO_HOLD_MARGIN``). A
trial with 0.2 ns more at the macros met hold by 0.091 ns at four channels
but cost 0.5 ns of setup at three, where three delay cells (1.58 ns at the
slow corner) on channel 2's integrator output serve both the bank's write
data and the Costas loop's lock detector, so it was dropped::

    0.4691 g_channel[2].u_channel.u_integrator_u.prompt_q[0]$_DFFE_PP_ -> g_channel[2].u_channel.u_costas.lock_difference[0][17]$_DFFE_PP_
         0.6331    2.7558 v hold20672/X (sg13g2_dlygate4sd3_1)
         0.6279    3.3837 v hold20673/X (sg13g2_dlygate4sd3_1)
         0.3465    3.7302 v hold20674/X (sg13g2_dlygate4sd2_1)

``make macro-hold`` now lists the three worst paths into each macro on
sign-off's extraction at the fast corner after every whole sign-off, and
fails under 0.05 ns (``make macro-hold-bad`` sees it refuse 0.4 ns of
uncertainty at the macros).

========================  =================  ===========  =========================================
Layout                    Setup, slow, ns    Hold, fast,  Worst hold into a macro, ns
                                             ns
========================  =================  ===========  =========================================
``sbt4`` at 6353d52       +0.741             +0.017       +0.017 (bank 6, ``A_DIN[51]``)
``sbt4``, 0.2 ns more     +0.939             +0.091       not measured
``sbt4`` at 7d57a84       +0.979             +0.092       +0.122 (bank 7, ``A_ADDR[7]``)
``sbt`` at cfda02d        +1.008             +0.077       +0.079 (bank 4)
``sbt``, 0.2 ns more      +0.469             +0.071       not measured
``sbt`` at 7d57a84        +0.712             +0.082       +0.084 (bank 2, ``A_DIN[25]``)
========================  =================  ===========  =========================================

``make macro-hold`` on the closure runs gives the worst hold path into each
macro at the fast corner, on sign-off's extraction:

====  ========================================================  ========================================================
Bank  ``sbt``                                                   ``sbt4``
====  ========================================================  ========================================================
0     +0.250 ns, ``A_DIN[54]`` from channel 1's integrator      +0.167 ns, ``A_DIN[43]`` from channel 0's integrator
1     +0.249 ns, ``A_DIN[54]`` from channel 1's integrator      +0.168 ns, ``A_DIN[43]`` from channel 0's integrator
2     +0.084 ns, ``A_DIN[25]`` from channel 0's integrator      +0.218 ns, ``A_WEN`` from ``write_enable[2]``
3     +0.189 ns, ``A_DIN[31]`` from channel 0's integrator      +0.259 ns, ``A_ADDR[7]`` from ``write_enable[3]``
4     +0.205 ns, ``A_ADDR[6]`` from ``u_voter.read_row[6]``     +0.242 ns, ``A_DIN[37]`` from channel 2's integrator
5     +0.181 ns, ``A_ADDR[0]`` from ``write_enable[5]``         +0.241 ns, ``A_ADDR[7]`` from ``u_sample_in.dump_count[7]``
6                                                               +0.217 ns, ``A_DIN[37]`` from channel 2's integrator
7                                                               +0.122 ns, ``A_ADDR[7]`` from ``u_voter.read_row[7]``
====  ========================================================  ========================================================

At four channels the macros are no longer the worst hold endpoints: the
worst is now channel 3's integrator into channel 2's (+0.092 ns), and every
macro keeps 0.122 ns. At three channels the worst macro pin moved only from
+0.079 to +0.084 ns, and the other hold paths sit at +0.082 ns, so the
flow's own 0.1 ns margin, less the estimate's error, now sets hold at both
levels. The path into bank 2 at ``sbt`` shows the same error in full: the net
after its integrator read 0.272 pF on the global route and 0.187 pF
extracted, and its slack fell from 0.268 to 0.083 ns. The hold padding costs
setup at ``sbt`` (+1.008 to +0.712 ns), on the path from channel 2's
integrator into the Costas loop's lock detector, which shares the padded net.

A hold repair on the extracted, routed layout would remove the estimate's
error at its root. It was not made, because no layout has a violation left
after routing, and such a stage would reroute the nets that it touches in
every build.

Placement seeds
~~~~~~~~~~~~~~~

Each level was built again at the same commit with the placer's seed set to
2, 3 and 4 (``GLOBAL_PLACEMENT_ARGS`` in the environment of ``make gds``,
``THREADS=4``), and each layout was timed by sign-off's slack check and
measured by ``make macro-hold`` and ``make clock-tree``:

=====  =======  ===========  ===========  ==============  ==================  ==================  ==============
Level  Seed     Setup, ns    Hold, ns     Hold into a     Read registers,     Read registers,     Latest ``clk``
                                          macro, ns       slow, latest, ns    fast, earliest, ns  pin, slow, ns
=====  =======  ===========  ===========  ==============  ==================  ==================  ==============
sbt4   default  +0.979       +0.092       +0.122          0.259               0.058               1.954
sbt4   2        +0.710       +0.077       +0.209          0.165               0.047               1.779
sbt4   3        +0.627       +0.075       +0.173          0.258               0.034               1.902
sbt4   4        +0.523       +0.071       +0.140          0.231               0.039               2.029
sbt    default  +0.712       +0.082       +0.084          0.175               0.050               1.802
sbt    2        +0.926       +0.095       +0.165          0.247               0.031               1.745
sbt    3        +0.918       +0.097       +0.115          0.207               0.012               1.741
sbt    4        +0.545       +0.092       +0.149          0.203               0.054               1.757
=====  =======  ===========  ===========  ==============  ==================  ==================  ==============

Hold now lies between +0.071 and +0.097 ns over the eight layouts, a spread
of 0.026 ns, where the two four-channel draws of the first pass gave +0.040
and +0.017 ns. Every macro keeps at least 0.084 ns. The setup slack spreads
over 0.46 ns at four channels, and the worst draw keeps +0.523 ns.

Read register alignment
-----------------------

Each bank's 64 read registers must be clocked 0 to 0.3 ns after their
macro's ``A_CLK`` at every corner. On the first pass, the alignment buffers
were set after the tree on the placement estimate, aiming the slow corner at
0.08 to 0.22 ns. Routing then moved bank 2 by 0.07 ns to 0.281 ns, and at
the fast corner banks 0, 1 and 4 came only 0.016 to 0.020 ns after
``A_CLK``. The offset is made of the clock gate and the gated branch on one
side and a macro leaf on the other, and its cells shrink at the fast corner
where its wires do not, so a bank's fast offset lay 0.10 to 0.25 ns under its
slow one. Aiming the slow corner alone left one end of the window or the
other thin.

The alignment now measures each bank at the slow and the fast corner
together and adds buffers, before ``A_CLK`` or before the bank's clock gate,
for as long as each one raises the smaller of the two margins, the fast
offset to 0 and the slow offset to 0.3 ns (flow/align_read.tcl). A buffer
that does not raise it is taken out again. The margins allow for the rise of
0.04 ns (slow) and 0.02 ns (fast) that routing gave on the first pass. The
same alignment runs again on the global route, but only for a bank with less
than 0.03 ns of margin. A first version aligned every bank there, and with
placement seed 2 at four channels the buffers that it added moved their banks
by up to 0.08 ns less than the global route's estimate said, which took bank
3's read registers 0.012 ns ahead of ``A_CLK``. The banks that the global
route leaves alone came within 0.06 ns of its estimate.

``make clock-tree`` on the final layouts, with the flow's extraction and the
late derate, gives every bank within the window at the three corners:

=====  ===========  ===================  ===================  ===================
Level  Layout       Slow, ns             Typical, ns          Fast, ns
=====  ===========  ===================  ===================  ===================
sbt4   6353d52      0.133 to 0.281       0.058 to 0.182       0.016 to 0.119
sbt4   7d57a84      0.137 to 0.259       0.091 to 0.146       0.058 to 0.098
sbt    cfda02d      0.140 to 0.261       0.096 to 0.152       0.065 to 0.092
sbt    7d57a84      0.123 to 0.175       0.078 to 0.104       0.050 to 0.068
=====  ===========  ===================  ===================  ===================

The smallest margin to either end went from 0.016 to 0.041 ns at four
channels (bank 0, slow corner) and from 0.039 to 0.050 ns at three (bank 5,
fast corner). By bank, on the final layouts, the read registers come after
their ``A_CLK`` by, in ns:

====  =============  =============  =============  =============  =============  =============
Bank  sbt4 slow      sbt4 typ       sbt4 fast      sbt slow       sbt typ        sbt fast
====  =============  =============  =============  =============  =============  =============
0     0.252-0.259    0.135-0.141    0.072-0.076    0.147-0.151    0.088-0.091    0.060-0.063
1     0.243-0.250    0.130-0.134    0.068-0.072    0.131-0.137    0.078-0.082    0.054-0.057
2     0.159-0.170    0.106-0.112    0.067-0.072    0.173-0.175    0.101-0.104    0.065-0.068
3     0.137-0.143    0.091-0.095    0.058-0.061    0.171-0.175    0.100-0.104    0.065-0.068
4     0.252-0.256    0.130-0.132    0.063-0.065    0.136-0.139    0.088-0.091    0.055-0.057
5     0.200-0.215    0.114-0.123    0.065-0.070    0.123-0.128    0.080-0.085    0.050-0.054
6     0.167-0.176    0.103-0.109    0.071-0.076
7     0.225-0.232    0.141-0.146    0.095-0.098
====  =============  =============  =============  =============  =============  =============

Bank 0 of ``sbt4`` still comes within 0.041 ns of the late end, because its
fast offset lies 0.18 ns under its slow one and the window is only 0.3 ns
wide.

Over the eight layouts of section Placement seeds, every bank stayed in the
window at the three corners, but the thinnest margin was 0.012 ns, at the
fast corner with seed 3 at three channels. Routing moves a bank by up to
0.06 ns from the global route's estimate in either direction, and that is
about the margin that a bank with a wide spread between corners has. A
stage that aligns the registers again on the routed, extracted layout, as
an engineering change, would remove that uncertainty, and it is open.

Clock trunk at three channels
-----------------------------

``sbt`` took ``clk`` from its pin through the tree builder alone, with a
buffer at least every 300 um. Eight draws of two commits spread its latest
arrival over 1.861 to 2.665 ns (run record Clock tree, section Insertion
from the routing record to the closure run), and the last signed-off layout,
at cfda02d, kept 0.40 ns to the 2.7 ns bound. flow/sbt.mk now gives ``sbt``
the trunk of ``sbt4``: two ``sg13g2_buf_16``, one beside the west pin and
the root at the core's centre, a tree buffer at least every 900 um and the
clock nets above the sinks on Metal4 and Metal5. The flow's clock check at
the slow corner, on the layouts of section Placement seeds, gives:

=====  ===========  ================  ======
Level  Layout       Insertion, ns     Skew,
                                      ns
=====  ===========  ================  ======
sbt    cfda02d      1.966 to 2.300    0.334
sbt    default      1.567 to 1.802    0.236
sbt    seed 2       1.353 to 1.745    0.393
sbt    seed 3       1.397 to 1.741    0.345
sbt    seed 4       1.422 to 1.757    0.334
sbt4   6353d52      1.482 to 1.901    0.419
sbt4   default      1.585 to 1.954    0.369
sbt4   seed 2       1.507 to 1.779    0.272
sbt4   seed 3       1.504 to 1.902    0.398
sbt4   seed 4       1.645 to 2.029    0.384
=====  ===========  ================  ======

The trunk took the latest pin at three channels from 2.300 to 1.802 ns and
the spread of four draws from 0.5 to 0.8 ns to 0.061 ns, so it stays. The
top of the tree, where the builder alone placed its root and first stages
differently in each draw, is now laid by the trunk. At four channels the
latest pin rose by 0.05 ns, to 1.954 ns, because the read registers of bank 0
now take one more alignment buffer, and four draws spread it over 0.25 ns.
Every layout keeps at least 0.67 ns to the 2.7 ns bound. Sign-off reads a
mean arrival at the port registers of 1.693 ns at ``sbt`` and 1.753 ns at
``sbt4`` at the slow corner, with a port skew of 0.145 and 0.149 ns.

Port drive and load
-------------------

The integration guide's port figures had been measured by hand on release
1.0's layout. ``make port-report`` now measures them with scripts/port_report.tcl,
one corner in each session on sign-off's extraction, and fails on a group
without ports, a figure that cannot be read, or any slew, capacitance or
fanout miss at a port (``make port-report-bad`` sees it refuse east loads ten
times too large). Both run after every whole sign-off. At four channels the
pins keep their order and pitch, and every port buffer again sits within
14.7 um of its pin, so the port figures of the two levels differ by at most
0.09 ns of hold and 0.33 ns of setup, except at the APB inputs, which have
1.1 ns more setup slack at ``sbt4``. The guide (sections Port drive and load and
Port timing) gives both levels' figures. The slews are now the larger of the
rising and falling ones, where the hand measurement had read the falling one.

Mutant 5
--------

Sign-off counts the default draw's mutant 5 equivalent at both levels. It was
applied by hand in both of the forms that its report's wording allows, and
run through the bench at both levels in both simulators. The form that
sign-off applies cannot reach a port, and the bench catches the other form
in 11 of 12 runs (run record Verification, section Default-draw mutant 5).
No test was added.

CI
--

CI took 23 minutes (1,361 s on the previous landed commit), set by the ``sbt``
leg, which ran the mutants after the flow. Three changes took out work that was done twice or waited without
need. Sign-off's quick checks (lock, design, bench, and mutants or coverage)
need no layout, so each leg now starts them beside the flow and collects them
at the end. ``make test`` is no longer run in CI, because sign-off's bench
makes the same 12 runs in the same simulator at each level. The floorplan
check's bad inputs test the check rather than the layout, so they run at
``sbt4`` only. Each target now prints its time. ``.ci/run`` in a clean clone
of commit 5ebca17, with the machine otherwise idle, passed in 10.9 minutes::

    ci: both levels in 653 s
    ci: sbt: 13 passed, 0 failed in 653 s
    ci: sbt4: 15 passed, 0 failed in 227 s

The ``sbt`` leg is now set by ``history-figure-bad`` (531 s), which runs the
history through both simulators on an RTL copy with one more read stage. The
CI run of the previous landed commit took 1,361 s.

View check
----------

``make views-check LEVEL=sbt4`` after the record run compared 72 figures a
corner of the timing models with the block's own port timing in OpenROAD and
found one outside its 10 ps::

    check_liberty: FAIL rec_ready hold clk fall: model 0.8150 ns, block 0.8011 ns, difference +13.9 ps
    check_liberty: FAIL rec_ready hold clk fall: model 0.5503 ns, block 0.5334 ns, difference +16.9 ps

Both timers take the same path, from ``rec_ready`` through eight cells to
``u_records.occupied[6]``, and differ at one of them: the router's timer gives
the falling output of ``_068531_`` (sg13g2_a22oi_1, from ``B2``) 0.0993 ns,
OpenROAD 0.1255 ns. The cell's arcs from ``B2`` depend on the state of its other
inputs, and the two timers resolve them differently. The model's figure is the
safe one for the chip, since it asks for more hold. The check now bounds a
model's difference on its safe side (a larger setup, hold or late
clock-to-output, or a smaller early one) at 25 ps and keeps 10 ps on the other
side. ``make views-check-bad`` now also feeds it a model 0.93 ns optimistic on
one setup figure, and its abstract case takes the level's die width, so it
passes at both levels. Run again on the record run's views, the check passed
at both levels, with this figure the only one outside 10 ps.

Closure runs
------------

Both levels were recorded by ``make signoff-record`` from an empty build
folder at commit 7d57a84, each in a second checkout beside the project's, so
that sign-off compared the lock. The two ran side by side on 15 cores and
took 46 (``sbt``) and 64 minutes (``sbt4``). Both sign-off runs ended::

    SIGNOFF PASS sbt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sbt4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed after the run of ``sbt``, including the port report
and the macro hold report with their bad inputs. After the run of ``sbt4``
every own check passed but the view check, whose timing models fell outside
its tolerance for one figure (section View check). Both routed layouts are
byte for byte those on which sections Hold into the macros and Read register
alignment were measured.

=============================================  ======================  ======================
Figure                                         ``sbt``                 ``sbt4``
=============================================  ======================  ======================
Setup slack, slow corner                       +0.712 ns               +0.979 ns
Hold slack, fast corner                        +0.082 ns               +0.092 ns
Hold into a macro, fast corner                 +0.084 ns               +0.122 ns
Clock insertion, slow corner (flow check)      1.567 to 1.802 ns       1.585 to 1.954 ns
Bank read registers after A_CLK, 3 corners     0.050 to 0.175 ns       0.058 to 0.259 ns
Power, typical corner, full histories          64.1 mW                 79.4 mW
Static drop                                    VDD 0.20%, VSS 0.13%    VDD 0.17%, VSS 0.14%
Current density                                worst 0.195 of the      worst 0.239 of the
                                               limit                   limit
Cells synthesized                              53,777                  65,638
DRC and LVS                                    0 markers, LVS clean    0 markers, LVS clean
=============================================  ======================  ======================

With both levels' figures recorded in runs/signoff.csv, plain ``make signoff``
and ``make signoff LEVEL=sbt4`` ran from empty build folders at commit 3c81aae,
which adds the records and the view check's safe-side bound to 7d57a84, each in
a second checkout with the lock beside it. They ran side by side and took 50
(``sbt``) and 67 minutes (``sbt4``). Both rebuilt their layouts byte for byte,
compared the record and ended::

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed after both, the view check included. The commits after
3c81aae change only documents and run records, and release 1.1 is tagged
``v1.1`` on the last of them.
