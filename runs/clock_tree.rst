Clock tree
==========

The specification (section Floorplan) bounds the ``clk`` tree to 2.7 ns of
insertion and 0.6 ns of skew at the slow corner over every register and macro
clock pin, and its section Read path margin asks that each bank read register
be clocked 0 to 0.3 ns after its macro's ``A_CLK``. ``flow/check_clock.tcl``
measures all three from the late rising arrival at each clock pin (derates
included) and fails the stage when one is missed. It runs after the tree, on
placement parasitics, and again on the final layout with the extracted SPEF.

Tree builder alone
------------------

The first tree came from the router's tree builder with the flow's settings
(leaf clusters of 8, buffer distance asked at 100 um). It failed two of the
three limits::

    check_clock: FAIL clk: 7170 sinks, insertion 1.914 to 2.749 ns, skew 0.835 ns
    check_clock: FAIL read_clock: bank 4 A_CLK at 1.914 ns, its read registers +0.794 to +0.812 ns after it

The builder took 151.2 um between buffers and built 25 to 35 levels, which
made the tree slow. It also spent skew on timing: the macros came earliest,
which helps their read path, and some input registers near the root came
last. A buffer distance of 300 um cut the depth to 13 to 20 levels, and a
bound of 0.45 ns on the builder's skew (0.15 ns of the limit kept for
routing) then met insertion and skew.

The read registers still came up to 0.42 ns after ``A_CLK``. The builder
balances the gated read registers (one gate and a 700 um wide subtree under
it) against the rest of the tree, including the ``A_CLK`` pins, and so leaves
the offset to chance. ``flow/post_cts.tcl`` now sets it before timing repair.
For each bank it measures the mean offset and puts a buffer before ``A_CLK``
while the registers come over 0.22 ns late, or before the bank's clock gate
while they come under 0.08 ns late.

Because the builder met insertion and skew with 0.7 ns and 0.3 ns to spare, no
hand-built trunk was laid. The alignment buffers are the only designed part
of the tree (two each on banks 0, 1, 4 and 5, one each on banks 2 and 3).

===========================  ============  =========  ================  ======
Run                          Insertion,    Skew, ns   Read registers    Check
                             ns                       after A_CLK, ns
===========================  ============  =========  ================  ======
Builder, flow settings       1.914-2.749   0.835      +0.09 to +0.81    fail
Buffer distance 300 um       1.186-1.941   0.755      +0.09 to +0.72    fail
And skew bound 0.45 ns       1.420-1.847   0.427      +0.04 to +0.42    fail
And alignment buffers        1.623-1.923   0.300      +0.15 to +0.21    pass
Final placement, after tree  1.739-2.000   0.261      +0.12 to +0.18    pass
Final layout, extracted      1.660-1.938   0.278      +0.13 to +0.20    pass
===========================  ============  =========  ================  ======

The ``pclk`` tree has 651 sinks, 0.68 to 0.71 ns of insertion and 0.03 ns of
skew on the final layout. The last two rows are from the layout in the routing
record, whose placement differs from the earlier rows.

Timing after the tree
---------------------

The constraints are read again after ``set ::clock_tree_built 1``, so that the
port budgets count from the mean clock arrival, and setup and hold are then
repaired with 0.1 ns of hold margin. On the final placement, with placement
parasitics:

======  =======  =======  =======
Corner  WNS, ns  TNS, ns  Hold, ns
======  =======  =======  =======
slow    +0.805   0.000    +0.233
fast    +3.059   0.000    +0.088
======  =======  =======  =======

The repair added 252 hold buffers. Most drive the scan data inputs of flops,
because the flow leaves ``scan_en`` free and so repairs the shift paths too,
and 18 drive the macros' ``A_DIN`` pins, which need about 0.9 ns of hold at
the slow corner. Global routing added 129 more.

Insertion from the routing record to the closure run
----------------------------------------------------

The final layout above gave 1.660 to 1.938 ns of insertion, and the closure
run at b6230ec gave 2.072 to 2.363 ns with the same tree settings. Both
figures are the flow's own check at the end of ``make gds``, on the SPEF that
the flow extracts::

    check_clock: pass clk: 7170 sinks, insertion 1.660 to 1.938 ns, skew 0.278 ns
    check_clock: pass clk: 7146 sinks, insertion 2.072 to 2.363 ns, skew 0.291 ns

The figures of the routing record belong to the layout that every commit
from 48e6c1f to cdbad50 builds, since none of them changes an input of the
layout, and its check gives them to the picosecond. A rebuild of cdbad50 in a
second checkout gave the same DEF, netlist and SPEF, byte for byte. It is
called the routing layout below.

The rise is not a change of measure. ``make clock-tree`` reads the same
figures as the flow's check on both layouts (2.071 ns for the earliest pin of
the closure layout, because it times in OpenROAD), and both count the
``sg13g2_buf_4`` that the constraints put on the clock port, with the late
derate. Sign-off counts latency in another way. It takes the arrival midway
between early and late, so without the derates, over register pins alone and
on its own extraction, and reports the mean as ``clock_latency_ns`` (2.221 ns
on the closure layout) and the spread as ``clock_skew_ns`` (0.231 ns). An
OpenROAD session that counts it that way, on the layout extracted as the
sign-off run extracts it, gives those two figures exactly on the closure
layout and 1.758 ns and 0.224 ns on the routing layout. By sign-off's measure
the latency rose by 0.463 ns.

Nor did the corner, the libraries or the constraints move. Both builds used
the same slow libraries and kit copy. The clock ports had an ``sg13g2_buf_4``
and no load in both versions of the constraints, before dd28fce through the
line on every input, and the routing layout timed with the constraints of
cdbad50 and of b6230ec gives the same arrivals to the picosecond. On the
closure layout, the flow's written constraints and ``constraints/sbt.sdc``,
and the kit's and the flow's macro Liberty, also give the same arrivals. Only
the extraction matters, and it is the flow's on both figures. Sign-off's own
SPEF puts the late maximum 0.056 ns higher on the routing layout and 0.134 ns
higher on the closure layout.

The whole rise lies in the layout, at the top of the tree. OpenROAD's
arrivals along the path to the latest register of each layout show it:

==================================  ==========  ==========
Path to the latest register         Routing,    Closure,
                                    ns          ns
==================================  ==========  ==========
Pin to the root inverter            0.030       0.098
Root to the seventh stage           0.493       0.800
Seventh stage to the register       1.415       1.465
Insertion                           1.938       2.363
==================================  ==========  ==========

In the closure layout the root, an ``sg13g2_inv_16``, is placed 233 um east
of the pin, and in the routing layout an ``sg13g2_inv_8`` sat beside it. The
closure trunk to the seventh stage, near x = 1,250 um, has ``sg13g2_inv_2``
and ``sg13g2_inv_4`` stages with edges of up to 0.14 ns, where the routing
layout had 8x and 16x stages. With the clock ports made ideal, the driving
cell accounts for 0.057 ns on the routing layout and 0.141 ns on the closure
layout, because there it drives 233 um of wire and a larger inverter. The tree
brought the rise with it. The check after the tree (``make cts``) gave 1.739
to 2.000 ns and 2.096 to 2.371 ns, so 0.371 ns came with the tree and
0.054 ns with repair and routing.

Each commit of the closure that changes the layout was then rebuilt in turn
(``make gds THREADS=2`` in a second checkout), and cdbad50 and b6230ec were
built again with the placer's seed set to 2, 3 and 4 (``GLOBAL_PLACEMENT_ARGS``
in the environment of ``make``). The sign-off columns come from the OpenROAD
session above, on each final DEF. The layout of 1b7b570 is that of the dry
run at 8695bd7 (record Closure run, section Dry run), whose figures it
matches.

=========================  ===========  =====  ===========  =====  =====
Layout                     Check, ns    Skew,  Sign-off,    Skew,  Mean,
                                        ns     ns           ns     ns
=========================  ===========  =====  ===========  =====  =====
cdbad50, routing layout    1.660-1.938  0.278  1.675-1.899  0.224  1.758
869cc85, mixer flops       1.889-2.176  0.287  1.906-2.131  0.225  2.013
dd28fce, port drive        1.871-2.217  0.346  1.913-2.145  0.233  1.987
1b7b570, port buffers      1.882-2.225  0.343  1.921-2.153  0.232  1.997
b6230ec, closure run       2.072-2.363  0.291  2.147-2.378  0.231  2.221
cdbad50, seed 2            1.985-2.305  0.320  2.096-2.253  0.157  2.177
cdbad50, seed 3            2.270-2.665  0.395  2.313-2.573  0.260  2.375
cdbad50, seed 4            1.605-1.861  0.256  1.671-1.840  0.168  1.764
b6230ec, seed 2            1.832-2.181  0.349  1.808-2.139  0.331  1.910
b6230ec, seed 3            1.856-2.116  0.260  1.875-2.070  0.194  1.972
b6230ec, seed 4            2.309-2.644  0.335  2.280-2.537  0.257  2.375
=========================  ===========  =====  ===========  =====  =====

Each step of the chain moved the latest arrival, by +0.238 ns with the
24 fewer mixer flops, +0.041 ns with the port drive and load, +0.008 ns
with the port buffers kept and +0.138 ns with the 30 um mouth. The seeds show
that one commit alone spans more than that. Four draws of cdbad50 reach 1.861
to 2.665 ns (mean 2.192 ns) and four of b6230ec 2.116 to 2.644 ns (mean
2.326 ns). The earliest and latest pins move together, so each draw shifts the
whole tree from the top. The rise from 1.938 to 2.363 ns is therefore another
draw of the tree builder, started by a changed placement, and no closure
change accounts for a share of it that the draws can tell apart. The routing
layout was one of the lower draws of its commit.

The 2.7 ns bound of the specification is judged by the flow's check, the late
arrival with derates over every register and macro clock pin on the flow's
SPEF of the final layout, and ``make gds`` fails when it is missed. Sign-off
sets no limit on insertion, and its mean latency reads 0.142 ns under the
maximum of the check on the closure layout. The closure layout keeps
0.337 ns to the bound, but over the eight draws at three channels the margin
ranged from 0.035 to 0.839 ns, so a single four-channel layout tells little
about its margin. Build the derivative with several seeds and judge it by
the worst, or allow for about 0.8 ns of spread between draws. The extraction
of sign-off adds 0.02 to 0.13 ns to the late maximum, and with it seed 3 of
cdbad50 reaches 2.702 ns. A trunk laid by hand from the pin to the core's centre
would replace the part of the tree where the rise of the closure layout sits,
but no such trunk was tried at three channels, and its effect on the spread
was not known then. Release 1.1 gave ``sbt`` the derivative's trunk, which
took four draws of one commit to a latest pin of 1.741 to 1.802 ns (run record
Closure of the four-channel derivative, section Clock trunk at three
channels).

Only the slow corner was measured, and four draws per commit give a rough
spread, not a distribution. Why the tree builder places the root away from the
pin or picks small trunk stages in some draws was not found, only the result.
The ``pclk`` tree rose as well, its latest pin from 0.65 to 0.80 ns over the
draws of cdbad50 to 0.85 to 1.13 ns over those of b6230ec, and it came with the
port drive and load (1.255 ns at dd28fce). That was not pursued. The sign-off
figures of the routing record (1.817 ns mean, 0.220 ns skew, section
Sign-off) were not reproduced. Its layout counted as sign-off counts gives
1.758 ns and 0.224 ns, and the run that made them is not at hand.
