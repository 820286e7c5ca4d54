Sampit-SBT integration
======================

``sbt_top`` is a hard block of 2,310.72 x 1,549.80 um with its origin at the
lower left corner. It holds three tracker channels and their history in six
512x64 SRAM macros, runs its core on ``clk`` at 115 MHz and its APB slave on
``pclk`` at 50 MHz, and has a single 1.20 V supply. Signals are routed on
Metal1 to Metal5 and the supply straps are on TopMetal1. TopMetal2 is left to
the chip. This guide gives what you need to place the block, feed it, clock
it, test it and time it.

Release 1.4 ships this block, ``sbt``, its four-channel derivative,
``sbt4``, ``sbt4_eco1``, which is ``sbt4`` with sticky loss-of-lock flags
added by a functional ECO, ``sbt4_compact``, the function of ``sbt4_eco1``
in a die of 80% of its area, and ``sbt4_lp``, the compact block with clock
gates inferred by synthesis, all five signed off at one commit. Section
Four-channel derivative gives what differs at ``sbt4``, section Loss-of-lock
flags at sbt4_eco1 what changes for you at ``sbt4_eco1``, section Compact
block at sbt4_compact what changes at ``sbt4_compact``, and section
Low-power block at sbt4_lp what changes at ``sbt4_lp``.
``sbt`` and ``sbt4`` are the designs of release 1.1. Since release 1.0, ``sbt`` takes ``clk``
through a designed trunk, hold into its macros is repaired with more margin
and its read registers are aligned at two corners, so its layout and clock
figures changed (run record Closure of the four-channel derivative).
Sections Clocks, Port drive and load, Port timing and the arrival table of
section Constraints give the figures of the release 1.1 closure runs. The
other figures come from the closure run of release 1.0 (run record Closure
run) unless another run is named beside them, and the release 1.1 runs
passed the same checks.

Views
-----

``make gds views`` writes the hand-off views to ``build/views``:

=======================  =====================================================
File                     Content
=======================  =====================================================
``sbt_top.gds``          Routed layout with the six SRAM macros merged in
``sbt_top.lef``          Abstract with pins and obstructions
``sbt_top_slow.lib``     Timing model, 1.08 V and 125 C
``sbt_top_typ.lib``      Timing model, 1.20 V and 25 C
``sbt_top_fast.lib``     Timing model, 1.32 V and -40 C (macros at -55 C)
``sbt_top.v``            Final netlist with the scan chains stitched, without
                         fill cells
``sbt_top.spef``         Parasitics extracted by the flow
``sbt_top_func.sdc``     Constraints in functional mode
``sbt_top_shift.sdc``    Constraints in shift mode
``sbt_top.pins``         Pin order (section Pins)
=======================  =====================================================

Each timing model is written in a session with only its own corner loaded,
because with several corners loaded a model takes another corner's delays.
The models contain the block's own clock tree and leave the source latency
up to the pins to you. They are written from the flow's constraints, in which
``scan_en`` and ``scan_mode`` are free, and without the driving cells, which
would count in every arc.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

The constraints of each mode are written from the project's constraints with
the mean clock arrival of the routed layout at each corner filled in, since
the port budgets count from it (section Port timing). Set the Tcl variable
``sbt_corner`` to ``slow``, ``typ`` or ``fast`` before you read one.

=============  ===========================  ========  ========  =========================
Mode           File                         ``clk``   ``pclk``  ``scan_en``, ``scan_mode``
=============  ===========================  ========  ========  =========================
Functional     ``sbt_top_func.sdc``         8.70 ns   20 ns     held at 0
Shift          ``sbt_top_shift.sdc``        40 ns     40 ns     held at 1
=============  ===========================  ========  ========  =========================

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Every view is built from the repository. ``make gds views`` runs synthesis,
floorplan, placement, clock tree, routing, fill, the GDS merge and the views,
and reruns only the stages whose inputs have changed. Pass ``BUILD=folder`` to
build somewhere other than ``build/``.

``make signoff`` first empties the build folder, so it rebuilds every view
from a clean checkout. It then runs the whole sign-off and the project's own
checks, and passes only on ``SIGNOFF PASS`` with every own check passing. The
closure run went through it end to end as ``make signoff-record``, which also
records sign-off's figures, and passed in about an hour.

Checking the views
------------------

``make views-check`` compares each view in ``build/views`` with the routed block that
it was written from, and prints a pass or FAIL line for the abstract, the timing models
and the constraints. It reads the views and the routed layout as they stand and
rebuilds neither, so run ``make views`` first. In the closure run it took 7 minutes,
most of it in 15 timing sessions. ``make views-check-bad`` runs each check on a copy of
its view with one fault, and passes only if the check refuses the copy for that fault:
``smp_valid`` moved from the west edge to the east edge of the abstract, the first setup
value of ``smp_i[0]`` in the slow model set to 0, and the reason taken from the reset
exceptions of the functional constraints.

The figures below come from the closure run's ``make views-check``, where every check
passed.

Abstract
~~~~~~~~

The abstract is read in OpenROAD beside the routed DEF. Its outline must equal
``DIE_AREA`` of the flow settings. Each signal pin must lie on the edge that the pin
order gives it, on the layer that the floorplan puts on that edge, in the listed order
and with the same shape as the routed block's pin. The supply pins must be the routed
block's TopMetal1 straps, at the width, pitch and offset of the flow settings.

============  =====  ============  ====================================  ======
Item          Count  Layer         Position                              Result
============  =====  ============  ====================================  ======
Outline       1                    2,310.72 x 1,549.80 um, class BLOCK   pass
West pins     27     Metal3        x = 0, south to north                 pass
East pins     66     Metal3        x = 2,310.72 um, south to north       pass
North pins    101    Metal2        y = 1,549.80 um, west to east         pass
VDD straps    15     TopMetal1     x = 99.28 to 2,216.08 um              pass
VSS straps    16     TopMetal1     x = 23.68 to 2,291.68 um              pass
Obstructions  6      Metal1 to     over the whole block                  pass
                     Metal5,
                     TopMetal1
============  =====  ============  ====================================  ======

The straps are 2.2 um wide and alternate between VDD and VSS every 75.6 um. TopVia2 and
TopMetal2 carry neither an obstruction nor a pin shape, so your supply grid can drop its
vias on the straps wherever it crosses them.

Timing models
~~~~~~~~~~~~~

The routed block is timed in OpenROAD at each corner from its DEF and SPEF, with the
constraints that the models were written with. These are the flow's final constraints
without the driving cells, with ``scan_en`` and ``scan_mode`` left free, so the models
hold the paths of both modes. For a few ports of each interface, the check compares
setup and hold at each input and the early and late clock-to-output at each output, for
rising and falling data, with the model's tables at ideal slews and at the constraints'
loads (77 fF east, 173 fF north). That makes 72 figures at each corner.

=========  ================================================================
Interface  Ports
=========  ================================================================
Samples    ``smp_i[0]``, ``smp_i[11]``, ``smp_q[6]``, ``smp_valid``
Records    ``rec_ready``, ``rec_valid``, ``rec_data[0]``, ``rec_data[63]``
APB        ``apb_psel``, ``apb_paddr[11]``, ``apb_pwdata[0]``, ``apb_prdata[31]``,
           ``apb_pready``, ``apb_pslverr``
Scan       ``scan_in[0]``, ``scan_in[7]``, ``scan_out[0]``, ``scan_out[7]``
=========  ================================================================

A figure passes within 10 ps, or within 25 ps where the model lies on its safe side
(a larger setup, hold or late clock-to-output, or a smaller early clock-to-output, which
only asks more of the chip). The models come from the router's own timer while the
check times the block in OpenROAD on the same parasitics, and the two timers differ by a
few ps on most port paths. The 10 ps is a fifth of the 0.05 ns hold uncertainty. On the
release 1.1 layout of ``sbt4`` the two resolve the state-dependent arcs of an
sg13g2_a22oi_1 on ``rec_ready``'s path 26 ps apart, and the model asks 13.9 ps (slow)
and 16.9 ps (typical) more hold of a falling ``rec_ready``. The 10 ps check failed
there after the derivative's release 1.1 record run, and the safe side was then given
its own bound. At ``sbt`` every figure of release 1.1 lies within 10 ps. The worst
differences on release 1.0, model less block, were:

======  ========  ========  ===============  ================  ======
Corner  Setup,    Hold,     Clock-to-output  Clock-to-output   Result
        ps        ps        late, ps         early, ps
======  ========  ========  ===============  ================  ======
slow    +3.0      +8.1      +3.6             -1.5              pass
typ     +2.7      +3.9      +3.0             -1.2              pass
fast    +1.8      +1.7      +1.0             -0.8              pass
======  ========  ========  ===============  ================  ======

The largest setup difference is at ``apb_paddr[11]`` and the largest hold difference at
``apb_pwdata[0]``, at every corner.

The setup and hold of the models include the block's on-chip variation derate of 5%,
but their clock-to-output and clock tree arcs do not. The check therefore scales the
model's clock-to-output by the derates of the constraints (0.95 early, 1.05 late), as
your timer does when the same derate applies to the block's instance. Derate the block's
instance like your own cells, and time it with propagated clocks. Without the derate the
slow model gives ``rec_data[0]`` 2.806 ns after the rising ``clk``, where the block's own
late figure is 2.943 ns.

``scan_en`` and ``scan_mode`` have no input delay in the block's constraints, and
``rst_n`` and ``presetn`` have only a maximum delay, so the arcs of these four ports
are not compared.

Constraints
~~~~~~~~~~~

The constraints come as one file for each mode, ``sbt_top_func.sdc`` and
``sbt_top_shift.sdc``. ``make views`` writes them with ``flow/handoff_sdc.tcl`` from the
project's constraints, which they follow in clocks, case analysis, drive, loads, budgets
and exceptions, with the reason for each exception above it. The project's constraints
count the port budgets from the mean clock arrival at the registers through sign-off's
helper. The files give that arrival instead as a plain value for each corner, measured
on the routed layout with the kit's libraries:

=====  =========  ========  ========  ========
Level  Clock      slow, ns  typ, ns   fast, ns
=====  =========  ========  ========  ========
sbt    ``clk``    1.569     1.012     0.688
sbt    ``pclk``   1.110     0.710     0.477
sbt4   ``clk``    1.615     1.043     0.712
sbt4   ``pclk``   1.232     0.802     0.552
=====  =========  ========  ========  ========

Set the Tcl variable ``sbt_corner`` to ``slow``, ``typ`` or ``fast`` before you read a
file (``set sbt_corner slow``), or reading stops with an error.

The check first reads each file as text. The header must name the script that wrote
it, no line may read or name another file, and each of the 9 exceptions (case analysis,
four maximum delays and four hold false paths) must have a reason above it. Then, for
each mode and corner, sta reads the kit's cell and SRAM Liberty and the views' timing
model, netlist, SPEF and constraints, and nothing else. That session must report no
warning or error, and ``check_setup`` must find no unconstrained endpoint, unclocked
register, clock on a clock, loop or faulty generated clock. Its check for inputs without
an input delay is left out, because ``rst_n`` and ``presetn`` have a maximum delay
instead. A second session reads ``constraints/sbt.sdc`` as sign-off does. The port
delays of the two sessions must agree within 0.2 ps once the project's reference
register is replaced by the mean arrival, and every other constraint must be the same.

=====  ======  ========  ===========  ======================  ==================  ======
Mode   Corner  Warnings  check_setup  ``scan_en``,            Constraints         Result
                                      ``scan_mode``           compared
=====  ======  ========  ===========  ======================  ==================  ======
func   slow    none      clean        0, 0                    376 port delays,    pass
                                                              299 others
func   typ     none      clean        0, 0                    376, 299            pass
func   fast    none      clean        0, 0                    376, 299            pass
shift  slow    none      clean        1, 1                    376, 298            pass
shift  typ     none      clean        1, 1                    376, 298            pass
shift  fast    none      clean        1, 1                    376, 298            pass
=====  ======  ========  ===========  ======================  ==================  ======

The netlist in the views keeps the seven antenna diodes that the flow's own netlist
leaves out as physical cells. The SPEF loads their pins, so a session that reads the
flow's netlist with the SPEF warns about them.

Both sessions also report their worst slacks. In functional mode at the slow corner,
the files gave a worst setup slack of +0.490 ns and a worst hold slack of +0.129 ns,
the same as with the project's constraints, because both worst paths lie inside the
block. Hold over all paths agreed at every mode and corner, but on the port paths the
two differ by up to 0.21 ns. The table gives the files' worst slack less the
project's, in ns:

=====  ======  =========  ======  ======  ======  ======
Mode   Corner  All paths  Input   Input   Output  Output
               setup      setup   hold    setup   hold
=====  ======  =========  ======  ======  ======  ======
func   slow    0.000      +0.149  +0.207  -0.149  -0.207
func   typ     +0.179     +0.179  +0.141  -0.179  -0.141
func   fast    +0.089     +0.089  +0.103  -0.089  -0.103
shift  slow    +0.122     +0.122  +0.207  -0.149  -0.206
shift  typ     +0.082     +0.082  +0.141  -0.179  -0.141
shift  fast    +0.060     +0.060  +0.103  -0.089  -0.103
=====  ======  =========  ======  ======  ======  ======

The difference comes from where a budget counts from. Sign-off's helper names one
register near the mean as the reference, and the timer takes that register's clock
arrival with the 5% derate, late for setup and early for hold. The files count from the
mean arrival itself, without a derate, so their inputs show more slack and their
outputs less. The block's sign-off stays with the project's constraints.

The GDS and the SPEF in the views are copies of the flow's final files, and the
checks compare neither with the layout beyond reading the SPEF. The scan connections of
the netlist are not traced here.

Pins
----

The pin order is kept in ``flow/sbt.pins``, which the floorplan reads and
``make views`` copies to ``sbt_top.pins``. West and east pins are listed from
south to north, north pins from west to east. You should order the neighbouring blocks' pins the same way to keep the
wires between them straight.

=====  =====  ========  =========  ===============================================
Edge   Pins   Layer     Pitch, um  Pins and position
=====  =====  ========  =========  ===============================================
West   27     Metal3    8.40       ``smp_q``, ``smp_valid``, ``clk``, ``rst_n``,
                                   ``smp_i``, with ``clk`` at y = 774.90 um
East   66     Metal3    6.72       ``rec_data``, ``rec_valid``, ``rec_ready``,
                                   centred on y = 774.90 um
North  101    Metal2    4.32       ``pclk``, ``presetn``, APB, ``scan_en``,
                                   ``scan_mode``, ``scan_in``, ``scan_out``, from
                                   x = 30.24 um
=====  =====  ========  =========  ===============================================

The functions of the ports are given in the interface description (section
Ports).

Supply
------

The supply pins are the block's TopMetal1 straps. They are 2.2 um wide, run
upright from y = 11.12 to 1,538.68 um, and alternate VSS and VDD every
75.6 um:

=====  ======  =========================  ==========
Net    Straps  Centres, um                Pitch, um
=====  ======  =========================  ==========
VSS    16      x = 23.68 to 2,291.68      151.2
VDD    15      x = 99.28 to 2,216.08      151.2
=====  ======  =========================  ==========

Inside the block, Metal1 rails under every row reach the straps through via
stacks, and Metal5 straps over the macros join the macros' Metal4 supply
stripes to them.

Chip supply grid
~~~~~~~~~~~~~~~~

The block's static drop was signed off with the chip's TopMetal2 straps run
horizontally across it as follows, and you should lay them the same way:

=====================================  =====================================
Setting                                Value
=====================================  =====================================
Strap width                            10 um
Spacing of VSS and VDD straps          75.6 um, alternating
Pitch of each net                      151.2 um
VSS strap centres (10), block frame    y = 49.14 to 1,409.94 um
VDD strap centres (10), block frame    y = 124.74 to 1,485.54 um
Feed points                            150 VDD and 160 VSS
=====================================  =====================================

Drop a TopVia2 array at every crossing of a TopMetal2 strap with a TopMetal1
strap of the same net. Sign-off feeds the block at exactly those crossings,
which ``make supply`` writes from the strap settings of the flow and the
TopMetal2 pitch, width and first centre in the Makefile. Where your grid lies
at another height, change ``CHIP_STRAP_OFFSET`` and rerun ``make supply``. The
height matters little, because nearly all of the block's drop lies in its
rails and via stacks:

================================  ========  ==========  ==========  ================
Feeding                           Power     VDD drop    VSS drop    Run
================================  ========  ==========  ==========  ================
TopMetal2 crossings as above      61.8 mW   0.160%      0.109%      closure run
TopMetal2 crossings as above      55.8 mW   0.173%      0.099%      Layout sign-off
Crossings a quarter pitch higher  55.8 mW   0.167%      0.096%      Layout sign-off
Whole TopMetal1 straps            55.8 mW   0.163%      0.091%      Layout sign-off
================================  ========  ==========  ==========  ================

The feedings were compared on the earlier workload of run record Layout
sign-off. At the closure run's 61.8 mW (typical corner, 1.20 V), a VDD feed
point carries 0.34 mA on average and the busiest TopMetal1 segment 0.43 mA,
against 10 mA for one TopVia2 cut and 33 mA for the strap.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 3% of the supply on each rail,
36 mV at 1.20 V, from the chip's bumps down to the cells. The drop in the
chip's grid and the drop inside the block add, so the 3% is shared out:

=======================================  =====  =====  ======================  ================
Level                                    Share  mV     Result                  Run
=======================================  =====  =====  ======================  ================
Block, TopMetal2 crossings to the cells  2%     24     VDD 0.160% (1.92 mV),   closure run
                                                       VSS 0.109% (1.31 mV)
Chip, bumps, TopMetal2 and TopVia2       1%     12     yours to sign off
=======================================  =====  =====  ======================  ================

The block takes the larger share because its current passes through the
0.44 um Metal1 rails and the via stacks, and because its figure rests on a
short workload. Its power figure of 61.8 mW comes from the testbench's
history run on the final netlist, counted over the 285 us between dumps
1,026 and 1,042, when every channel's history is full. The power is counted
from toggles, which miss most of the macros' read energy, so 0.46 mW is added
to each macro, 2.8 mW of the total (run record Closure run).

The chip's part is thick metal. Each of the ten VDD TopMetal2 straps over the
block carries a tenth of the 51.5 mA, drawn evenly over about 2,290 um at
1.45 mOhm/um (10 um of 14.5 mOhm/sq). Fed from bumps at both ends of the
block, a strap drops I R L / 8 = 2.1 mV (0.18%) at its middle, and fed from
one end only, I R L / 2 = 8.5 mV (0.71%). Both leave room for the bumps and
TopVia2 within the chip's 1%.

Fill and density
----------------

The block holds filler cells only, with no metal fill. In the closure run its
layout passed the kit's main and extra DRC rules without the density rules,
so you must run the kit's metal fill and density check over the block at chip
level.

Clocks
------

``clk`` enters on the west edge at mid-height and ``pclk`` on the north edge.
Inside the block, ``clk`` runs through a trunk of two sg13g2_buf_16 along the
middle band, one beside the pin and the root at the core's centre, and the
tree below the root is balanced by the tree builder. The specification bounds
the ``clk`` tree to 2.7 ns of insertion and 0.6 ns of skew at the slow corner.
Balance the neighbours' trees with these insertion delays from the pin to
every register and macro clock pin:

========  =======  ==============  =========  ======
Clock     Corner   Insertion, ns   Skew, ns   Sinks
========  =======  ==============  =========  ======
``clk``   slow     1.567 to 1.802  0.235      7,146
``clk``   typical  1.006 to 1.158  0.152      7,146
``clk``   fast     0.681 to 0.792  0.110      7,146
``pclk``  slow     1.155 to 1.189  0.034      651
========  =======  ==============  =========  ======

These are late rising arrivals with the 5% late derate, on the flow's
extracted parasitics, with each clock input driven by an sg13g2_buf_4, from
``make clock-tree`` and, for ``pclk``, the flow's final clock check on the
layout of the release 1.1 closure run. Clock gates are counted as part of the
tree. The mean arrivals without the derate, which the port budgets count
from, are in section Constraints. This layout and three more built with
other placement seeds kept the latest ``clk`` pin at the slow corner between
1.741 and 1.802 ns, where the tree builder alone had spread it over 0.8 ns.

The port budgets count from the mean arrival at the block's registers. If you
balance a neighbour's tree to another insertion delay, such as the 2.7 ns
bound, the difference comes off the budgets of that interface (section Port
timing). The clock arcs of the timing models include the block's own tree, so
time the chip against the models rather than against the bound:

==================================  =============  ========================
Arc in the slow model               Delay, ns      Run
==================================  =============  ========================
``clk`` to ``rec_valid``, 13.4 fF   2.60           release 1.0 closure run
``clk`` to ``rec_valid``, 77 fF     2.88           release 1.0 closure run
==================================  =============  ========================

The first row is the model's lightest load. The second is interpolated in its
table at the load assumed in section Port drive and load. With the trunk of
release 1.1 the tree is about 0.5 ns shorter, and these arcs with it, so read
them from the release's models.

Reset and test
--------------

``rst_n`` and ``presetn`` are asserted asynchronously, and each is released
through its own two-flop synchronizer, so you can drive them from any clock.
Because ``rec_valid`` falls with ``rst_n`` and not at a ``clk`` edge, reset
the decoder's record input with ``rst_n``, or assert ``rst_n`` synchronously
to ``clk``. The internal core reset ends 18 ``clk`` cycles after ``rst_n``
rises, and a sample can be accepted from then on (interface description,
section Resets). When ``pclk`` may be stopped, and when it must run through
a core reset, is given in the interface description, section Ports.

Tie ``scan_en`` and ``scan_mode`` low in functional mode. In shift mode both
are high and both clocks run at 25 MHz. With ``scan_mode`` high, each reset
synchronizer passes its reset pin straight through, so shifting never resets
a domain. While ``scan_en`` is high, the macros' memory enables are held low,
so shifting never writes a macro. The macros' BIST inputs are tied to 0 inside
the block, so the macros can be tested only through the block's function.

Every flop is a scan flop, and each chain holds flops of one clock only.
Chain n enters at ``scan_in[n]`` and leaves at ``scan_out[n]``:

=======  ========  =====  ===============
Chain    Clock     Flops  Run
=======  ========  =====  ===============
0        ``clk``   1,020  closure run
1        ``clk``   1,020  closure run
2        ``clk``   1,020  closure run
3        ``clk``   1,020  closure run
4        ``clk``   1,020  closure run
5        ``clk``   1,020  closure run
6        ``clk``   1,020  closure run
7        ``pclk``  651    closure run
=======  ========  =====  ===============

The chains were traced from ``scan_in`` through the final netlist, and a
pattern was shifted through each of them in simulation. In shift mode the
tester is given 10 ns on each side of the 40 ns period at the scan ports. The
chains are stitched by location after the first global placement, so a
rebuild can change their order and lengths.

Port drive and load
-------------------

The constraints assume the neighbours below. Each drives the block's inputs
from a flop through a buffer and takes its outputs in a register or buffer,
with the wire between them running straight out from the pin on the pin's
own layer. The west and east neighbours are taken within 400 um of the
block's edge, which allows for a routing channel and port cells that do not
sit at the neighbour's own edge. The APB bridge and the chip's test control
are taken within 1,000 um, since they serve other blocks too.

=====  ==================  ===========================  ====================
Edge   Neighbour           Ports                        Wire
=====  ==================  ===========================  ====================
West   Down-converter      ``smp_*``, ``rst_n``,        400 um, Metal3
                           ``clk``
East   Telemetry decoder   ``rec_valid``,               400 um, Metal3
                           ``rec_data``, ``rec_ready``
North  APB bridge and      ``pclk``, ``presetn``,       1,000 um, Metal2
       test control        ``apb_*``, ``scan_*``
=====  ==================  ===========================  ====================

The wire capacitance is the flow's setting for the kit, 0.1828 fF/um on
Metal3 and 0.1691 fF/um on Metal2. The receiving cell is taken as an
sg13g2_buf_4, whose input is 3.46 fF at the slow corner. That is the largest
of the likely receivers (a flop's data input takes 1.3 to 2.6 fF and an
sg13g2_buf_2 2.5 fF).

=====  ==================  =====================  ===========  ===================
Edge   Wire, fF            Output load, fF        Input load,  Driver
                                                  fF
=====  ==================  =====================  ===========  ===================
West   400 x 0.1828 = 73   none                   73           sg13g2_buf_1
East   400 x 0.1828 = 73   73 + 3.5 = 77          73           sg13g2_buf_1
North  1,000 x 0.1691      169 + 3.5 = 173        169          sg13g2_buf_2
       = 169
=====  ==================  =====================  ===========  ===================

An output's load is its wire and the receiving cell. An input's load is the
wire alone, which the neighbour's driver sees on top of the block's own pin
capacitance. The drivers are the flow's port buffer, sg13g2_buf_1, and
sg13g2_buf_2 on the APB and scan inputs of the north edge, where the wire and
the block's own input come to 0.179 pF, too close to the 0.3 pF that an
sg13g2_buf_1 may drive. The clocks are driven by an sg13g2_buf_4 and carry no
wire load, because the chip's tree times its own wire up to the pins.

Inside the block every port meets one buffer of its own, placed beside its
pin. Both levels have the same pins, drive and loads, and ``make port-report``
(``LEVEL=sbt4`` for the derivative) measures them on the routed layout with
sign-off's extraction, one corner in each session:

=================================================  ===============  ===============
Figure                                             ``sbt``          ``sbt4``
=================================================  ===============  ===============
Farthest port buffer from its pin                  14.7 um          14.7 um
Own input capacitance, west and east inputs        3.3 to 4.1 fF    3.3 to 3.7 fF
Own input capacitance, APB inputs                  10.3 fF          10.1 fF
Own input capacitance, ``scan_in``                 4.7 fF           5.2 fF
Outputs driven by an sg13g2_buf_1                  78               73
Outputs driven by an sg13g2_buf_2                  29               34
=================================================  ===============  ===============

The outputs' drivers differ because the flow sizes the APB output buffers
by their own paths. The figures come from the release 1.1 closure runs (run
record Closure of the four-channel derivative).

The loads lump the wire's capacitance at the pin and leave out its
resistance (1.54 ohm/um on Metal3 and 2.54 ohm/um on Metal2). The wire's own
delay, half of its resistance times its capacitance, is about 0.02 ns on the
west and east edges and 0.21 ns on the north edge. Count it in the part of
each budget outside the block.

Port timing
~~~~~~~~~~~

The block meets its timing with these delays outside it, measured from the
mean clock arrival at its registers:

==================  ==========  =================  ==================
Ports               Clock       Input delay, ns    Output delay, ns
==================  ==========  =================  ==================
``smp_*``           ``clk``     0 to 3.9
``rec_*``           ``clk``     0 to 3.9           0 to 3.5
``apb_*``           ``pclk``    0 to 10.0          0 to 10.0
``scan_*``          either      0 to 3.9 (func),   0 to 3.5 (func),
                                0 to 10.0 (shift)  0 to 10.0 (shift)
==================  ==========  =================  ==================

``scan_in[7]`` and ``scan_out[7]`` belong to ``pclk`` and the other scan bits
to ``clk``. ``rst_n`` and ``presetn`` are asynchronous, and each is bounded
instead to one period of its own clock. With the drive and load above, the
ports have this slack in functional mode at both levels, with the worst slew
at a pin and the largest load on the cell that drives a port's net. The
figures are ``make port-report`` on the layouts of the release 1.1 closure
runs, on sign-off's extraction:

===================  ===============  ===============  ===============  ===============
Ports                Setup, slow, ns  Hold, fast, ns   Slew, slow, ns   Load, pF
                     sbt / sbt4       sbt / sbt4       sbt / sbt4       sbt / sbt4
===================  ===============  ===============  ===============  ===============
``smp_*``            2.359 / 2.288    0.184 / 0.162    0.485 / 0.484    0.076 / 0.076
``rec_ready``        1.189 / 1.218    0.384 / 0.364    0.489 / 0.487    0.077 / 0.077
``rec_valid``,       3.664 / 3.755    0.240 / 0.251    0.502 / 0.502    0.079 / 0.079
``rec_data``
``apb_*`` inputs     2.584 / 3.719    0.424 / 0.512    0.568 / 0.567    0.179 / 0.179
``apb_*`` outputs    6.983 / 7.258    0.395 / 0.474    1.105 / 0.561    0.176 / 0.176
``scan_in``          1.776 / 2.098    0.386 / 0.380    0.550 / 0.552    0.174 / 0.174
``scan_out``         2.354 / 2.436    0.479 / 0.445    1.106 / 1.107    0.175 / 0.176
``rst_n``            7.179 / 7.202                     0.487 / 0.487    0.077 / 0.077
``presetn``          18.163 / 18.053                   0.548 / 0.548    0.173 / 0.173
===================  ===============  ===============  ===============  ===============

The slew is the larger of the rising and falling one. Every slew is within
the kit's 2.5 ns limit and every load within the driving cell's own limit,
and no port has a slew, capacitance or fanout violation at the slow or the
fast corner. ``apb_paddr[0]``, ``apb_paddr[1]`` and ``apb_penable`` reach no
cell (interface description, section APB). Release 1.0's figures were
measured by hand on the flow's extraction, before the port buffers were
placed beside their pins, which is why its APB loads were up to 0.257 pF.

History banks and the channel count
-----------------------------------

Each channel keeps its history in two banks, so three channels use six
macros. Channels 0 and 1 form the north block of four banks and channel 2 the
south block of two. A history read selects 4:1 within the north block and
2:1 within the south block, then 2:1 between the blocks into the mux register
in the middle band, so the read select is 6:1 in all. The RTL keeps the
select of four channels with the two missing banks of the south block reading
0, and synthesis reduces it. At four channels both blocks hold four banks and
the select is 8:1. The read latency is four cycles at either count.

The channel count comes from the define ``SBT_CHANNELS`` of each level's
design file, which sets the default of ``sbt_top``'s parameter ``CHANNELS`` and
the model's count. The released block, level ``sbt``, has three channels. The
four-channel derivative, level ``sbt4``, is built from the same checkout with
``LEVEL=sbt4`` on every make command, and its results lie in ``build/sbt4``.
The ports and the pin order are the same at both levels.

Four-channel derivative
-----------------------

``sbt4`` is the same design at four channels, signed off with ``sbt`` for
release 1.1 (run record Closure of the four-channel derivative). Build its
views with ``make gds views LEVEL=sbt4``, in ``build/sbt4/views``, and check
them with ``make views-check LEVEL=sbt4``. They have the file names of
``sbt``. This section gives what differs from ``sbt``, and every figure in it
comes from the release 1.1 closure run of ``sbt4`` at commit 7d57a84.

==============================  ======================  ======================
Item                            ``sbt``                 ``sbt4``
==============================  ======================  ======================
Channels, macros, history mux   3, 6, 6:1               4, 8, 8:1
Die, um                         2,310.72 x 1,549.80     2,616.96 x 1,753.92
Record queue                    6 records               8 records
Synthesized cells               53,777                  65,638
Power, typical corner           64.1 mW                 79.4 mW
==============================  ======================  ======================

Pins
~~~~

The pins keep their order, layers and pitch and stay on the same edges. The
west and east pins sit around mid-height and the north pins start at the west
end, so the west and east pins move up with the larger die while the north
pins keep their x positions. Pin centres, read from the abstracts:

=====  =====  ==================================  ==================================
Edge   Pins   ``sbt``                             ``sbt4``
=====  =====  ==================================  ==================================
West   27     y = 665.70 (``smp_q[0]``) to        y = 767.76 (``smp_q[0]``) to
              884.10 um (``smp_i[11]``)           986.16 um (``smp_i[11]``)
East   66     y = 556.50 (``rec_data[0]``) to     y = 658.56 (``rec_data[0]``) to
              993.30 um (``rec_ready``)           1,095.36 um (``rec_ready``)
North  101    x = 30.24 (``pclk``) to 462.24 um   x = 30.24 (``pclk``) to 462.24 um
              (``scan_out[7]``)                   (``scan_out[7]``)
=====  =====  ==================================  ==================================

Supply straps
~~~~~~~~~~~~~

The block's TopMetal1 straps keep their width, pitch and offset, so ``sbt4``
has 17 VDD and 18 VSS straps from x = 23.68 to 2,594.08 um. Lay the chip's
TopMetal2 straps over the derivative as over ``sbt``, at a pitch of 151.2 um
for each net from 37.8 um above the core, and feed each strap from both
ends. signoff/sbt4.supply.toml holds the derivative's feed points. At 79.4 mW
each of the 11 VDD straps carries about 6.0 mA, drawn evenly over the
2,597 um width at 1.45 mOhm/um. Fed from one end, a strap then drops
I R L / 2 = 11.3 mV at its far end, nearly all of the chip's 12 mV share. Fed
from both ends it drops I R L / 8 = 2.8 mV at its middle. The block's own drop
from the crossings to the cells is VDD 0.17% (2.0 mV) and VSS 0.14% (1.7 mV).

Clocks
~~~~~~

The derivative's ``clk`` enters through the same trunk as at ``sbt``. The
insertion that you balance your tree against, from ``make clock-tree
LEVEL=sbt4`` with the late derate over every register and macro clock pin,
and the mean arrival without the derate that the port budgets count from:

========  ===============  =========  ========  ==============  ======================
Corner    Insertion, ns    Skew, ns   Sinks     Mean arrival,   Bank read registers
                                                ns              after A_CLK, ns
========  ===============  =========  ========  ==============  ======================
slow      1.586 to 1.954   0.368      9,063     1.615           0.137 to 0.259
typ       1.034 to 1.263   0.228      9,063     1.043           0.091 to 0.146
fast      0.711 to 0.869   0.158      9,063     0.712           0.058 to 0.098
========  ===============  =========  ========  ==============  ======================

``pclk`` reaches its 720 registers 1.290 to 1.309 ns after its pin at the
slow corner, with a mean arrival of 1.232 ns (typ 0.802, fast 0.552 ns).
Sign-off reads a mean ``clk`` arrival at the port registers of 1.753 ns at
the slow corner. The same design built with three other placement seeds kept
its latest pin between 1.779 and 2.029 ns at the slow corner.

Port timing
~~~~~~~~~~~

The derivative keeps the budgets, drive and loads of ``sbt``, and its port
slack is given beside that of ``sbt`` in section Port timing. Its APB inputs
have 1.1 ns more setup slack than at ``sbt``, and every other group is within
0.33 ns of it.

Open points
~~~~~~~~~~~

* Bank 0's read registers come 0.259 ns after its ``A_CLK`` at the slow
  corner, 0.041 ns inside the 0.3 ns bound, because its offset shrinks by
  0.18 ns from the slow to the fast corner.
* The timing model asks 13.9 ps (slow) and 16.9 ps (typical) more hold of a
  falling ``rec_ready`` than the block's own timing in OpenROAD, because the
  two timers resolve a cell's state-dependent arcs differently. The model is
  the safe side of the two (section Checking the views).

Loss-of-lock flags at sbt4_eco1
-------------------------------

``sbt4_eco1`` is the routed ``sbt4`` with 85 cells added by a functional ECO
(run record Functional ECO 1 on the four-channel block). Build its views with
``make gds views LEVEL=sbt4_eco1``, in ``build/sbt4_eco1/views``, and check
them with ``make views-check LEVEL=sbt4_eco1``. The make target rebuilds
``sbt4`` first and stops unless it matches release 1.1.

=====================================  ==========================================================
Item                                   At ``sbt4_eco1``
=====================================  ==========================================================
Outline, pins, layers, supply straps   As ``sbt4``. The abstract ``sbt_top.lef`` is the same file.
Supply feed points                     As ``sbt4`` (signoff/sbt4.supply.toml)
``ID``                                 Version 2 (``0x53420204``)
``STATUS``                             Bits 8 to 15 hold ``LOST_U`` and ``LOST_L`` of each channel
                                       (interface description, section Loss-of-lock flags)
Scan                                   Chain 7 on ``pclk`` holds 728 registers, 8 more than at
                                       ``sbt4``. The other seven chains are unchanged.
Timing models and constraints          New files, see below
Power, typical corner                  79.41 mW (79.37 mW at ``sbt4``), static drop VDD 0.17% and
                                       VSS 0.14% as at ``sbt4``
=====================================  ==========================================================

Software that reads the flags should read ``STATUS`` and write back the value
that it read, which clears only the flags that it has seen.

Take the new timing views and constraints, because the decode of the flags
loads the APB inputs. On the block's own timing at the slow corner the worst
APB input setup slack falls from 3.719 ns to 3.070 ns (``apb_paddr[9]``,
through the decode beside the north pins), and the timing model asks up to
0.82 ns more setup of ``apb_psel`` than at ``sbt4``, well inside the 10 ns
budget. APB input hold at the fast corner is 0.509 ns (0.512 ns at ``sbt4``),
and every other port group is within 7 ps of ``sbt4``. The mean ``pclk``
arrival in the constraints is 1.233 ns at the slow corner (1.232 ns at
``sbt4``), and ``clk``'s is unchanged. These figures come from the record
run of ``sbt4_eco1`` at commit 4896cf1 (``make port-report`` and the views).

Compact block at sbt4_compact
-----------------------------

``sbt4_compact`` is the four-channel block with ``sbt4_eco1``'s function in
the next chip's slot of at most 3.70 mm2 (run record The compact four-channel
block). Build its views with ``make gds views LEVEL=sbt4_compact``, in
``build/sbt4_compact/views``, and check them with ``make views-check
LEVEL=sbt4_compact``. The function, ``ID`` (version 2), the registers, the
ports, the pin order, the clocks, the modes and the port budgets are those of
``sbt4_eco1``. The outline, the pin positions on the west and east edges, the
supply straps and feed points, the abstract and the timing views change.
Every figure in this section comes from the record run of ``sbt4_compact``
(``make signoff-record LEVEL=sbt4_compact``) at commit 2b37779.

=====================================  ==========================================================
Item                                   At ``sbt4_compact``
=====================================  ==========================================================
Die, um                                2,344.80 x 1,572.48 (3,687,151 um2, 80% of ``sbt4_eco1``)
Core, um                               10.08, 11.34 to 2,334.72, 1,561.14
Macros                                 Eight banks, the north block 472.6 um from the west core
                                       edge, a middle band of 620.1 um
Function, ``ID``, registers            As ``sbt4_eco1``
Scan                                   As ``sbt4_eco1``: chains 0 to 6 on ``clk`` with 1,293 or
                                       1,294 flops, chain 7 on ``pclk`` with 728
Power, typical corner                  79.15 mW (79.41 mW at ``sbt4_eco1``)
=====================================  ==========================================================

Pins
~~~~

The pins keep their order, layers and pitch and stay on the same edges. The
north pins keep their x positions from the west corner, because the macro
blocks still start far enough east. The west and east pins stay centred on
the middle band and move down with the smaller die:

=====  =====  ==================================  ==================================
Edge   Pins   ``sbt4`` and ``sbt4_eco1``          ``sbt4_compact``
=====  =====  ==================================  ==================================
West   27     y = 767.76 (``smp_q[0]``) to        y = 677.04 (``smp_q[0]``) to
              986.16 um (``smp_i[11]``)           895.44 um (``smp_i[11]``)
East   66     y = 658.56 (``rec_data[0]``) to     y = 567.84 (``rec_data[0]``) to
              1,095.36 um (``rec_ready``)         1,004.64 um (``rec_ready``)
North  101    x = 30.24 (``pclk``) to 462.24 um   x = 30.24 (``pclk``) to 462.24 um
              (``scan_out[7]``)                   (``scan_out[7]``)
=====  =====  ==================================  ==================================

Supply
~~~~~~

The block's TopMetal1 straps keep their width, pitch and offset: 15 VDD
straps from x = 99.28 to 2,216.08 um and 16 VSS straps from x = 23.68 to
2,291.68 um. Lay the chip's TopMetal2 straps at a pitch of 151.2 um for each
net from 37.8 um above the core, which gives 10 of each over the block and
150 VDD and 160 VSS feed points (signoff/sbt4_compact.supply.toml). At 79.15
mW each of the 10 VDD straps carries about 6.6 mA over the 2,325 um width, so
feed each strap from both ends, as at ``sbt4``: at 1.45 mOhm/um a strap then
drops I R L / 8 = 2.8 mV at its middle, against 11.1 mV from one end. The
block's own drop from the crossings to the cells is 0.18% (2.2 mV) at the
1.20 V supply.

Clocks
~~~~~~

``clk`` enters through the same trunk as at ``sbt4``, with its root at the
smaller core's centre. From ``make clock-tree LEVEL=sbt4_compact`` with the
late derate over every register and macro clock pin:

========  ===============  =========  ========  ==============  ======================
Corner    Insertion, ns    Skew, ns   Sinks     Mean arrival,   Bank read registers
                                                ns              after A_CLK, ns
========  ===============  =========  ========  ==============  ======================
slow      1.500 to 1.760   0.260      9,063     1.528           0.065 to 0.185
typ       0.980 to 1.159   0.179      9,063     0.991           0.063 to 0.118
fast      0.667 to 0.810   0.144      9,063     0.678           0.058 to 0.093
========  ===============  =========  ========  ==============  ======================

The mean ``pclk`` arrival in the constraints is 1.104 ns at the slow corner
(typ 0.709, fast 0.479 ns), against 1.233 ns at ``sbt4_eco1``. Take the
compact block's own constraints and timing views, because both mean
arrivals changed.

Port timing
~~~~~~~~~~~

The budgets, drive and loads are those of ``sbt4``. The worst port slack of
each group on sign-off's extraction of the routed block, from ``make
port-report LEVEL=sbt4_compact`` in the record run:

=================  ==================  ==================
Ports              Setup, slow, ns     Hold, fast, ns
=================  ==================  ==================
``smp_*``          +2.729              +0.197
``rec_ready``      +0.349              +0.394
``rec_*`` outputs  +3.302              +0.263
APB inputs         +3.751              +0.450
APB outputs        +7.050              +0.506
``scan_in``        +1.958              +0.341
``scan_out``       +2.480              +0.488
=================  ==================  ==================

``rec_ready`` has the least setup slack, into the record queue's drop
counters, and it sets the block's worst setup path. Its timing model asks 33 ps more
hold of a falling ``rec_ready`` at the slow corner than OpenROAD's timing of
the block, for the reason given in section Checking the views, which is the
chip's safe side.

Low-power block at sbt4_lp
--------------------------

``sbt4_lp`` is ``sbt4_compact`` with clock gates that synthesis infers from
the load enables of its registers (run record The low-power compact block).
It fits the same slot with the same abstract: the die, the pins, their
positions, layers and shapes, the supply straps and feed points
(signoff/sbt4_lp.supply.toml, the same points as ``sbt4_compact``'s) and the
function, ``ID`` (version 2), registers, clocks, modes and port budgets do not
change. ``make views-same LEVEL=sbt4_lp`` compares the two abstracts. Build the
views with ``make gds views LEVEL=sbt4_lp`` and check them with ``make
views-check LEVEL=sbt4_lp``.

What changes for the chip is the timing views, the constraints' mean clock
arrivals, and the power. Take ``sbt4_lp``'s own views and constraints, and
budget its supply at its own figure. Every figure in this section comes from
the record run of ``sbt4_lp`` (``make signoff-record LEVEL=sbt4_lp``) at
commit d20d336.

=====================================  ====================  ======================
Item                                   ``sbt4_compact``      ``sbt4_lp``
=====================================  ====================  ======================
Power, typical corner, full histories  79.15 mW              40.41 mW
Clock gates                            14, in the RTL        14 and 1,036 inferred
Flops behind an inferred gate          none                  7,730 of 9,783
Scan                                   eight chains          eight chains, the same
                                                             lengths; every gate's
                                                             test enable on
                                                             ``scan_en``
=====================================  ====================  ======================

Clocks
~~~~~~

``clk`` enters through the same trunk. Each gated branch is one gate and one
buffer deeper, and the tree builder balances it against the free ones. From
``make clock-tree LEVEL=sbt4_lp`` with the late derate over every register
and macro clock pin:

========  ===============  =========  ========  ======================
Corner    Insertion, ns    Skew, ns   Sinks     Bank read registers
                                                after A_CLK, ns
========  ===============  =========  ========  ======================
slow      1.591 to 1.930   0.340      9,063     0.134 to 0.198
typ       1.033 to 1.253   0.220      9,063     0.087 to 0.129
fast      0.708 to 0.862   0.154      9,063     0.061 to 0.096
========  ===============  =========  ========  ======================

Port timing
~~~~~~~~~~~

The worst port slack of each group on sign-off's extraction, from ``make
port-report LEVEL=sbt4_lp``:

=================  ==================  ==================
Ports              Setup, slow, ns     Hold, fast, ns
=================  ==================  ==================
``smp_*``          +3.345              +0.147
``rec_ready``      +0.542              +0.404
``rec_*`` outputs  +3.276              +0.254
APB inputs         +3.212              +0.438
APB outputs        +7.015              +0.518
``scan_in``        +1.152              +0.390
``scan_out``       +1.472              +0.464
=================  ==================  ==================

``rec_ready`` has the least setup slack, now into the enable of an inferred
gate in front of eight bits of the record queue's slots rather than into its
drop counters. The
gate samples its enable at its own clock pin, one gate earlier than the
registers it feeds.
