Sampit-SBT design review
========================

The plan was reviewed before design work by engineers who had no part in it,
against the requirements alone. Each finding below has the case that fails,
its severity, the fix taken into the specification and the bench run or flow
run that shows it. Bench runs are named as ``signoff`` names them
(``test=NAME``). Severity is high where the block would miss a requirement or
sign-off as planned.

First review
------------

====  ========================================================  ========  ========================================================  =============================================
ID    Failing case                                              Severity  Fix                                                       Covered by
====  ========================================================  ========  ========================================================  =============================================
R1    Cell estimates were low. Mapped on the slow library, the  High      Sine and cosine from a 12-bit phase with two 1,024-entry  Trial synthesis at 3, 4 and 5 channels
      planned units came to about 43,000 cells at 4 channels,             quarter tables. ``CHANNELS`` chosen by cell and macro     (runs/trial_synthesis.rst)
      so "nearest 31,000 cells" picked 3 channels and six                 area against the planned 1.7 mm2.
      macros, which the floorplan did not cover.
R2    A 48-bit ripple adder takes 8.13 ns at the slow corner,   Medium    Every 48-bit and 49-bit NCO addition is split into        Placed timing at the slow corner with no
      so the NCO path needs 9.13 ns against 8.70 ns.                      halves with a registered carry. No multicycle exception.  exception on the NCO (runs/routed_layout.rst)
R3    Predicts applied at "the next dump boundary" land on a    High      Predicts carry their target dump count. The dump count    ``test=predict``
      boundary software cannot know; a 0.589-cycle phase step             is readable. A late predict is refused and flagged.
      slips the arm half a cycle.
R4    Adding the rate every sample gives a 2.94 Hz/s step,      Medium    The rate is added once a dump (5.7 mHz/s step).           ``test=predict``
      coarser than the Earth-rotation Doppler rate.
R5    An APB access whose setup phase falls in the reset        High      ``apb_pready`` resets low. An access phase without a      ``test=apb_reset``
      release is missed, and a registered ready hangs the bus             seen setup phase gets one wait state and is answered
      or answers with reset data.                                         normally.
R6    ``presetn`` falling inside the core's capture window      High      Held-data registers take no reset and load only when      ``test=apb_reset``, ``test=core_reset``
      clears the held word, so the core captures a mixed word.            their side starts a transfer. A reset clears only the
      The same holds for the status snapshot on a core reset.             request or acknowledge.
R7    The APB side sees ``rst_n`` late, so a write in that      High      A core write waits for the acknowledge and ends in        ``test=core_reset``, ``test=registers``
      window completes OKAY and is applied after the reset;               PSLVERR when the core-reset flag rises first. The mirror
      read-back then shows discarded values.                              is reset with the core, and a sticky status bit records
                                                                          the reset.
R8    Both stages of each reset synchronizer are scan flops,    High      In ``scan_mode`` each reset synchronizer passes its       Scan shift simulation through every chain on
      so the first 0 shifted into a second stage resets the               reset pin straight through.                               the routed netlist (``make scan-shift``)
      domain.
R9    At 5 channels the macros do not fit two blocks and an     Medium    Queue depth 2 x ``CHANNELS``; the floorplan is derived    ``test=stall``
      8-entry queue covers 1.6 dumps.                                     for the chosen count.
R10   With the 8:1 mux at the voter, each pin channel sends     Medium    4:1 select inside each block and one shared write bus;    Global route judge (runs/floorplan_three_channels.rst)
      about 414 signals through a 40 um column gap of 166                 60 um column gap.
      tracks.
R11   The read-path margin used a 0.12 ns setup; a scan flop    Medium    Bank read register clocks arrive 0 to 0.3 ns after their  Clock script at every corner and sign-off
      needs 0.30 ns, leaving 1.33 ns, half of which a 0.6 ns              macro's A_CLK.                                            setup slack (``make clock-tree``, runs/clock_tree.rst)
      skew would take.
====  ========================================================  ========  ========================================================  =============================================

Second review
-------------

====  ========================================================  ========  ========================================================  =============================================
ID    Failing case                                              Severity  Fix                                                       Covered by
====  ========================================================  ========  ========================================================  =============================================
S1    Arm phases kept modulo one cycle make (U + L) / 2 and (U  High      Every predict and loop phase keeps a whole-cycle bit      ``test=phase``, checked against the closed-
      - L) / 2 jump half a cycle whenever one arm wraps.                  through every addition; sum and difference are formed     form phase advance as well as the model
                                                                          with it and then halved.
S2    A record built when its vote completes reads phases that  Medium    Both arm phases are latched at the last sample of the     ``test=gaps``
      have advanced by a channel-dependent, gap-dependent                 dump, and the record is built from the latched values.
      number of samples since the dump.
S3    A core reset of a few ns lets the core apply a write      High      The core's internal reset and its flag last at least 16   ``test=short_reset``
      that APB reports as failed, or clears the configuration             ``clk`` cycles, so the APB side always withdraws a
      with no flag seen on the APB side.                                  waiting write before the core leaves reset.
S4    After ``presetn`` alone the mirror reads 0 while the      High      The mirror is reloaded from the core's configuration by   ``test=apb_reset``
      core runs on, so a read-modify-write of ``CTRL`` stops              the first status snapshot after the APB reset, and core
      the other channels.                                                 register accesses wait until then.
====  ========================================================  ========  ========================================================  =============================================

Closure review
--------------

A reading of the frozen design and its records before the closure found these
cases open.

====  ========================================================  ========  ========================================================  =============================================
ID    Failing case                                              Severity  Fix                                                       Covered by
====  ========================================================  ========  ========================================================  =============================================
C1    No run passed dump 520, so fill-count saturation, the     High      The history run goes to dump 1,063 and sets and clears    ``test=history``
      vote over 256 entries and the write pointer wrapping                one channel's decision with a half-cycle offset once
      under live reads never ran.                                         every history is full.
C2    The read latency came from a unit bench, not from the     Medium    The top-level bench infers the latency from the records'  ``test=workload``, ``test=history``,
      run that matches the model.                                         decisions and fails above 4 cycles.                       ``make history-figure-bad``
C3    At 3 channels the second mixer held 24 phase registers    Low       The mixer builds phase registers only for the slots that  Synthesis (runs/rtl_freeze.rst) and
      at constants.                                                       carry an arm.                                             equivalence
C4    Ports were driven by sg13g2_buf_4 and loaded with 10      Medium    Drive and load derived from the neighbours' wires and     Sign-off ``sdc`` and ``electrical``
      fF, kinder than 400 um to 1,000 um of wire.                         cells (77 fF east, 173 fF north).
C5    Power rested on an empty history with the reads added     Medium    Power is counted over 16 dumps of full histories, with    Sign-off ``power`` and ``ir``
      by hand, and power from toggle counts weighs the                    the read energy that the count misses added to each       (runs/closure.rst)
      macro's read energy as if its enable and read pins                  macro.
      were independent.
====  ========================================================  ========  ========================================================  =============================================

Four-channel derivative review
------------------------------

The plan of the four-channel derivative was read against the requirements, the
plan and the released block as built.

====  ========================================================  ========  ========================================================  =============================================
ID    Failing case                                              Severity  Fix                                                       Covered by
====  ========================================================  ========  ========================================================  =============================================
D1    The released outline goal (3,581,154 um2) would carry     High      The derivative's outline is fixed at its first            Trial synthesis at four channels with the
      over, and the four-channel die of about 4.59 mm2 could              synthesis and given as a goal in its own sign-off         outline (runs/sbt4_first_pass.rst), sign-off
      never pass it.                                                      configuration (die_area_um2 at most 4,589,939).           ``goals`` at ``sbt4``
D2    A cell setting of twice 66,000 would let sign-off accept  Medium    The derivative keeps the cell setting of 62,000. The      Sign-off ``size`` at ``sbt4``
      198,000 cells.                                                      planned size of about 66,000 cells is a document figure.
D3    The flow scripts stop at six banks, and one outline,      High      Per-level settings (flow/sbt.mk, flow/sbt4.mk) and build  Floorplan and scan check, supply check and
      results folder and supply file serve one level, so the              folders. Banks, pairs and blocks are found by query for   global route judge at both levels in CI;
      levels overwrite each other and the derivative's east               any even count. Both column gaps keep the cell-free       ``make signoff`` at both levels
      straps and top row stay unfed.                                      mouth. Each level has its own supply file.
D4    The sign-off design file names ``sbt_top`` with no        High      One design file a level (design.json, designs/sbt4.json)  Sign-off ``bench``, ``coverage``, ``mutants``,
      parameter and the model fixes three channels, so bench,             whose define ``SBT_CHANNELS`` sets the top's default      ``equiv`` and ``gatesim`` at ``sbt4``, where
      mutants and proof would run at three channels against               channel count and the model's.                            ``test=registers`` reads four channels from
      an eight-macro netlist.                                                                                                       the ID register
D5    At about 82 mW a TopMetal2 strap fed from one end drops   Low       The integration notes of the derivative state that its    Supply check and sign-off ``ir`` at ``sbt4``;
      about 11.8 mV of the chip's 12 mV share.                            straps are fed from both ends (about 2.9 mV).             integration notes
====  ========================================================  ========  ========================================================  =============================================

Functional ECO 1 review
-----------------------

The plan of functional ECO 1 (loss-of-lock flags on the released ``sbt4``
database) was read against the requirements, the plan and the released
``sbt4`` as built, for faults in operation, at resets and mode changes, and
against the sign-off rules for an ECO.

====  ========================================================  ========  ========================================================  =============================================
ID    Failing case                                              Severity  Fix                                                       Covered by
====  ========================================================  ========  ========================================================  =============================================
E1    Copying the fan-in cones of the changed read data         High      The change is made at the existing read data register     Sign-off ``equiv`` and ``frozen`` at
      registers from the patched synthesis brings each bit's              inputs: bits 8 to 15 take the old input or a ``STATUS``   ``sbt4_eco1``, with the frozen figures in the
      whole read selection (about 176 register bits, 150 to               read of the flag, bits 8 and 9 change for the ID          ECO's run record (runs/sbt4_eco1.rst)
      250 cells added, 100 removed, 180 nets rerouted), and               version, and the decode takes the APB inputs behind
      joining its leaves by name loads the APB port nets.                 their port buffers. Size goals come from a trial run of
                                                                          the ECO script with a written margin.
E2    The start is whatever make rebuilds, so a tool, kit or    Medium    The lock holds the released constraints, flow scripts,    ``make eco-start`` (the checksums in
      flow change, or a placement seed left in the                        synthesis script and design files. The checksums of the   eco/sbt4_start.sha256), seen to stop on a
      environment, rebuilds ``sbt4`` differently and the                  release's routed DEF and netlist are committed, and the   changed start by ``make eco-start-bad``;
      frozen check compares against that new start.                       ECO stops before any edit when the rebuilt start          ``make signoff LEVEL=sbt4`` rebuilding the
                                                                          differs.                                                  release byte for byte
E3    Re-enabling a locked channel sets its flags at a time     Low       A flag is set only by an update that also shows the       ``test=enable`` at ``sbt4_eco1``
      software cannot predict, because the channel start                  channel's fill count above 0. The channel start clears
      clears the held lock and the next snapshot shows a                  lock and fill count at one edge, and the count never
      fall.                                                               returns to 0 while the channel runs.
====  ========================================================  ========  ========================================================  =============================================

Also taken into the interface description: a fall within the first snapshot
period after an APB reset is not flagged. New flag registers join ``pclk``
leaf buffers only within the fanout limit of 8, and the new leaf buffer is
listed in the frozen table.

Compact derivative review
-------------------------

The plan of the compact four-channel derivative was read against the
requirements, the plan and the released ``sbt4`` and ``sbt4_eco1`` as built,
for the floorplan in the smaller slot, the lock and the supply grid.

====  ========================================================  ========  ========================================================  =============================================
ID    Failing case                                              Severity  Fix                                                       Covered by
====  ========================================================  ========  ========================================================  =============================================
C1    A west region of about 380 um with a 3.4 um north pin     Medium    The west region is 470 um, which keeps the 4.32 um pitch  Floorplan runs and density map in the compact
      pitch packs the west units at 74 to 80% beside the pin              and positions of the north pins and leaves 212 um for     level's run record (runs/sbt4_compact.rst,
      wires, the clock root and the input delay cells, while              the east region. The placer then fills west, middle       ``make regions``); ``make check-floorplan`` with
      the east region holds only the record queue.                        and east to 55 to 56% each.                               the pin pitch item and its bad input; the
                                                                                                                                    global route judge
C2    With the compact outline outside the lock, a landing      Medium    The lock holds the chip's slot as a goal on               Sign-off ``goals`` at ``sbt4_compact``
      that lowers the starting utilization to 60% gives a                 ``die_area_um2`` of at most 3,700,000 um2, and the
      die of about 3.98 mm2 and every check still passes.                 level's configuration carries the 3,687,152 um2 derived
                                                                          at 65% from the first synthesis.
C3    A shared repair setting changed to cut ``sbt4``'s         Medium    The lock holds ``rtl/``, ``tb/``, ``constraints/``, the   ``make eco-start`` in CI's ``sbt4_eco1`` leg on
      repair cells changes ``sbt4``'s routed database, and                released design files and eco/ with the start             every landing; ``make signoff LEVEL=sbt4`` at
      rewritten checksums make release 1.2's ECO a new                    checksums. Every compact setting stands behind a          the release rebuilding release 1.1 byte for
      implementation with every check passing.                            per-level variable that ``sbt4`` leaves unset.            byte
C4    With the same power over 80% of the core, fewer straps    Low       The strap pitch stays 151.2 um, set from ``sbt4``'s       Sign-off ``ir`` and ``make em-check`` at
      carry about 12% more current each and the current                   measured 0.17% and 0.14% and 0.239 of the                 ``sbt4_compact``
      density under the denser cells rises by up to 37%, not              electromigration limit scaled by those factors, which
      the same current as the plan said.                                  stays far inside the block's 2% and the kit's limits.
====  ========================================================  ========  ========================================================  =============================================

Low-power derivative review
---------------------------

The plan of the low-power compact derivative was read against the
requirements and the whole plan, for ordinary operation, resets, scan and mode
changes, and the clock, timing and power budgets.

====  ========================================================  ========  ========================================================  =============================================
ID    Failing case                                              Severity  Fix                                                       Covered by
====  ========================================================  ========  ========================================================  =============================================
L1    If the power figure took the clock pins' activity from    High      Sign-off runs the power workload on the final netlist     Sign-off ``power`` at ``sbt4_lp``; the gated
      a run without the inferred gates, every clock pin                   and takes the activity of the clock pins from it, so a    clock pins sampled in the run record Power by
      behind a shut gate would still count two edges a                    shut gate stops its registers' clock pins in the          group and unit; ``make power-breakdown`` with
      period, the never-loading registers would stay in the               figure.                                                   the inferred gates as a row of their own
      figure, and the level would miss 59.4 mW while the
      silicon saves the power.
L2    The plan gave the clock root two ways: near ``sbt4``'s    Low       The plan takes the tree as built at ``sbt4_compact``,     ``make clock-tree`` on the routed layout at
      insertion from the west pin, which leaves about 0.1 ns              root at the core's centre, with its measured 1.500 to     three corners, and sign-off ``clocks``
      under the 2.7 ns cap for a gate level, and the built                1.760 ns, which leaves about 0.94 ns for a gate and the
      tree from the core's centre.                                        buffer behind it.
L3    The power of the never-loading registers was quoted as    Low       The figure is quoted as ``sbt4_eco1``'s, and the run      The count on ``sbt4_compact``'s report in the
      release 1.3's but counted at ``sbt4_eco1``, so the                  record counts it again on ``sbt4_compact``'s report.      run record Power by group and unit
      room left for the gates and their trees under the
      59.4 mW limit was not known for the level it applies
      to.
====  ========================================================  ========  ========================================================  =============================================

Sign-off's power at ``sbt4_lp`` was 40.41 mW in the record run and in an
earlier run on the same layout. In the earlier run's activity, a flop behind
a gate that never opened shows no clock transition while the clock shows
65,535 in the window (L1). The tree
measured 1.591 to 1.930 ns at the slow corner with a skew of 0.340 ns (L2).
On ``sbt4_compact``'s report, the 4,782 load-enable registers that never
loaded drew 23.17 mW, against 23.9 mW at ``sbt4_eco1`` (L3).
