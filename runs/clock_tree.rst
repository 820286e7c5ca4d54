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
