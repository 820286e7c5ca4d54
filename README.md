# Sampit-SBT

Sampit-SBT is the suppressed-carrier sideband tracker of a deep-space ground
receiver's baseband ASIC. It sits between the digital down-converter and the
telemetry decoder, follows the upper and lower telemetry sidebands of a
downlink with no residual carrier on each of its channels, and sends one
64-bit record per channel and dump of 512 samples. Each channel keeps a
history of 1,024 dumps in two 512x64 SRAM macros and votes over every fourth
of them to resolve the half-cycle ambiguity. The block is placed flat on IHP
SG13G2 with a 115 MHz core clock and an APB control port on its own 50 MHz
clock.

<img src="doc/sbt4_eco1_layout.png" alt="Routed layout of sbt4_eco1" width="480">

The picture shows the routed four-channel block after functional ECO 1,
`sbt4_eco1`, with its routing hidden: the eight banks, labelled with the
channel whose history they hold, the standard cells in grey and the pins on
the west (samples), east (records) and north (APB and scan) edges. Release
1.2 holds three levels, built from one checkout:

| Level | Channels | Macros | History mux | Die, um | State |
|---|---|---|---|---|---|
| `sbt4_eco1` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.2: `sbt4` with sticky loss-of-lock flags, made as an ECO on its routed database, signed off |
| `sbt4` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.1, the start of the ECO, signed off again for release 1.2 |
| `sbt` | 3 | 6 | 6:1 | 2,310.72 x 1,549.80 | release 1.0, signed off again for releases 1.1 and 1.2 |

The picture is drawn by `make pictures LEVEL=sbt4_eco1` from the routed ECO
layout of commit `4896cf1`.
[doc/sbt4_floorplan.png](doc/sbt4_floorplan.png) colours the cells of `sbt4`
by unit and draws its clock tree, and [doc/layout.png](doc/layout.png) and
[doc/floorplan.png](doc/floorplan.png) show `sbt`. Those three are drawn by
`make pictures` (with `LEVEL=sbt4` for the derivative) from the routed
layouts of commit `7d57a84`, which the later commits rebuild byte for byte.

## Release 1.2

Release 1.2 adds a sticky loss-of-lock flag for each arm, so that a cycle
slip between two polls of `LOCK` is still seen (doc/interface.rst, section
Loss-of-lock flags). It is made as functional ECO 1 on the released `sbt4`:
make rebuilds the release 1.1 database from the frozen sources, stops unless
it matches the release's checksums, applies the patches in `eco/` to a copy
of the RTL and bench, and edits the routed database with a script
(runs/sbt4_eco1.rst).

Release 1.2 is the design of commit `7d534aa`. `sbt4_eco1` was
recorded by `make signoff-record LEVEL=sbt4_eco1` from empty build folders at
commit `4896cf1` in a second checkout with the lock beside it
(`SIGNOFF PASS sbt4_eco1: 30 passed`). Its own checks passed but the
supply check, which read the ECO level's settings file into the supply
points' header and was mended in commit `4f4b535`. At commit `7d534aa`, plain
`make signoff`, `make signoff LEVEL=sbt4` and `make signoff LEVEL=sbt4_eco1`
from empty build folders, each in a second checkout with the lock beside it,
ended:

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4_eco1: 31 passed; not applicable: rebuilt, levels, faults

with the record compared and every own check passing after each. `sbt4` was
rebuilt byte for byte, and so was the ECO's start inside the `sbt4_eco1`
run, whose ECO layout equals the record run's. The first `sbt4_eco1` run
beside the other two ran out of the machine's memory in sign-off and was run
again from an empty build folder. The later commits change only documents
and run records.

## Targets and results, `sbt4_eco1`

The ECO level keeps every target of `sbt4` and adds its own goals on the
size of the change. Its figures come from the record run at commit
`4896cf1` unless another run is named.

| Target | Specification | Result |
|---|---|---|
| Change | sticky loss-of-lock flag per arm in `STATUS`, `ID` version 2 | bench 12 of 12 runs on RTL and both netlists, every `STATUS` read checked against the model; equivalence with the patched RTL's synthesis |
| Start | the routed `sbt4` of release 1.1, byte for byte | DEF and netlist match eco/sbt4_start.sha256 (`make eco-start`); a changed start is refused (`make eco-start-bad`) |
| Frozen | pins, pin order, outline, placement and clock tree of the start | unchanged but for the eight flag registers and one leaf buffer on the `pclk` tree |
| Cells added, removed, moved | at most 102, 0 and 0 (trial run with 20% margin) | 85, 0 and 0, none resized |
| Nets rerouted | at most 264 | 220 |
| Core clock, setup at the slow corner | 8.70 ns, 0.26 ns uncertainty | met, +0.972 ns (`sbt4`: +0.979 ns) |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.093 ns; +0.121 ns into the macros |
| Port budgets | as `sbt4` | met, APB input setup +3.070 ns (`sbt4`: +3.719 ns), every other group within 7 ps of `sbt4` |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.17%, VSS 0.14% at 79.41 mW |
| DC current density | within the kit's limits | worst 0.239 of the limit |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean |
| Scan | eight chains, shifted on the routed netlist | chain 7 on `pclk` 728 flops (720 at `sbt4`), all eight shift |
| Testbench | matches the model cycle for cycle | 100% of lines and branches, mutants 29 of 30 and 18 of 20 (`--seed 2`: 27 of 30, 20 of 20), no survivor in the new logic |
| Hand-off | views and their check | abstract identical to `sbt4`'s, new timing views and constraints, `make views-check LEVEL=sbt4_eco1` passes |

## Release 1.1

Release 1.1 is the design of commit `3c81aae`, at which both levels were
signed off. The later commits up to `31783d3` change only documents and run
records. Both levels were recorded by `make
signoff-record` and `make signoff-record LEVEL=sbt4` from empty build folders
at commit `7d57a84`, each in a second checkout with the lock beside it, and
both sign-off runs ended `SIGNOFF PASS` with 29 checks (runs/sbt4_closure.rst).
With the figures recorded, plain `make signoff` and `make signoff LEVEL=sbt4`
from empty build folders at commit `3c81aae`, again each in a second checkout
with the lock beside it, rebuilt both layouts byte for byte and ended:

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record compared and every own check passing after each.

Every figure below comes from those runs, on the routed and extracted layout
of commit `7d57a84`, unless another run is named. Timing, clock latency,
power and drop are sign-off's figures, and the clock tree and read register
figures are the flow's own check at three corners.

## Targets and results, `sbt4`

The figures of this table come from the release 1.1 runs, and the release
1.2 run of `sbt4` rebuilt the same layout byte for byte.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV) | 8.70 ns, 0.26 ns uncertainty | met, +0.979 ns |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.092 ns; +0.122 ns into the macros (`make macro-hold`); +0.071 to +0.092 ns over four placement draws |
| Sample input, record output and APB budgets | 3.9, 3.5 and 10 ns from the mean clock arrival | met, worst port setup +1.218 ns at `rec_ready` (`make port-report`) |
| Clock insertion delay at the slow corner | at most 2.7 ns | 1.585 to 1.954 ns (`make clock-tree`); latest pin 1.779 to 2.029 ns over four draws |
| Clock skew at the slow corner | at most 0.6 ns | 0.369 ns (`make clock-tree`), port skew 0.149 ns by sign-off |
| Bank read register clock after its macro's A_CLK | 0 to 0.3 ns at three corners | 0.058 to 0.259 ns |
| History read, voter address to data register | at most 4 cycles | 4 cycles, 10,916 reads in `make history-latency` and the bench runs that match the model |
| Throughput | one sample every 4 cycles on every channel | 4.000 cycles a sample (`test=workload`) |
| Outline | fixed at the first synthesis, 52%, 1.5:1 | 2,616.96 x 1,753.92 um die (4,589,938 um2, the locked goal) |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.17%, VSS 0.14% at 79.4 mW |
| DC current density | within the kit's limits | worst 0.239 of the limit (`make em-check`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, routing check clean |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean |
| Port buffers | every port meets a buffer beside its pin | within 14.7 um (`make port-report`) |
| Size | ceiling 62,000 cells, allowed 1.5 times | 65,638 cells synthesized |
| Scan | eight chains, shifted on the routed netlist | 7 on `clk` (1,293 to 1,294 flops), 1 on `pclk` (720), all shift |
| Testbench | matches the model cycle for cycle | 12 of 12 runs on RTL and both netlists, 100% of lines and branches, mutants 29 of 30 and 18 of 20 |

## Targets and results, `sbt`

Release 1.0 was the design of commit `b6230ec` (runs/closure.rst). For release 1.1, `sbt` takes the derivative's clock
trunk, hold repair and read register alignment, so its layout changed and it
was signed off again.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV) | 8.70 ns, 0.26 ns uncertainty | met, +0.712 ns |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.082 ns; +0.084 ns into the macros; +0.082 to +0.097 ns over four draws |
| Sample input, record output and APB budgets | 3.9, 3.5 and 10 ns from the mean clock arrival | met, worst port setup +1.189 ns at `rec_ready` |
| Clock insertion delay at the slow corner | at most 2.7 ns | 1.567 to 1.802 ns (`make clock-tree`); latest pin 1.741 to 1.802 ns over four draws |
| Clock skew at the slow corner | at most 0.6 ns | 0.235 ns, port skew 0.145 ns by sign-off |
| Bank read register clock after its macro's A_CLK | 0 to 0.3 ns at three corners | 0.050 to 0.175 ns |
| History read, voter address to data register | at most 4 cycles | 4 cycles, 7,706 reads in `make history-latency` |
| Throughput | one sample every 4 cycles on every channel | 4.000 cycles a sample |
| Outline | 52% starting utilization, 1.5:1, fixed at RTL freeze | 2,310.72 x 1,549.80 um die |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.20%, VSS 0.13% at 64.1 mW |
| DC current density | within the kit's limits | worst 0.195 of the limit |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean |
| Withdrawn 2048x64 macro | any build that instantiates it fails | fails (`make withdrawn-test`) |
| Size | planned about 31,000 cells, ceiling 62,000 | 53,777 cells synthesized |
| Testbench | matches the model cycle for cycle | 12 of 12 runs on RTL and both netlists, 100% of lines and branches, mutants 29 of 30 and 18 of 20 |

## What is closed and open

Closed for release 1.2 (runs/sbt4_eco1.rst):

- The loss-of-lock flags, as functional ECO 1 on the routed `sbt4`: 85 cells
  added, none removed or moved, 220 nets rerouted, pins, outline, placement
  and clock tree frozen but for the eight flag registers and their leaf
  buffer. Equivalence with the patched RTL's synthesis and every other check
  pass at `sbt4_eco1`, and the abstract is the same file as `sbt4`'s.
- The start check. The ECO runs only on a start whose DEF and netlist match
  the checksums of release 1.1 (`make eco-start`), and `make eco-start-bad`
  sees it stop on a start with one cell moved.
- The bench tests the flags inside the twelve runs, in each case of the
  interface description, and every `STATUS` read is checked against the
  model. No mutant of the new logic survives either draw.

Closed for release 1.1 (runs/sbt4_closure.rst):

- Hold into the macros. The global route's estimate read the long nets into
  the macros up to 0.2 ns slower than sign-off's extraction, so the flow's
  0.1 ns hold margin did not reach sign-off there (+0.017 ns at `sbt4`). The
  repair now keeps 0.1 ns more at the macros' clock pins. Hold is +0.071 to
  +0.097 ns over eight layouts of both levels, and no macro pin is the worst.
- Read register window. The alignment aims each bank at the largest margin
  to both ends of the window at the slow and fast corners together, after the
  tree and, for a bank left with under 0.03 ns, again on the global route.
  The thinnest margin went from 0.016 to 0.041 ns at `sbt4`.
- `sbt`'s clock. The designed trunk took its latest pin from 2.300 to
  1.802 ns and the spread of four placement draws from 0.5 to 0.8 ns to
  0.06 ns.
- Port drive and load. `make port-report` measures both levels on sign-off's
  extraction after every whole sign-off (doc/integration.rst).
- Mutant 5 of the default draw cannot reach a port in the form that sign-off
  applies (runs/verification.rst, section Default-draw mutant 5).
- CI. Sign-off's quick checks now start beside the flow, the floorplan
  check's bad inputs run at one level, and `make test` is left out, because
  sign-off's bench makes the same 12 runs at each level. `.ci/run` in a clean
  clone of commit `5ebca17` took 10.9 minutes, against 23 before, with the
  `sbt` leg set by the simulators' run of `history-figure-bad` (531 s).

Open and known:

- The read register window rests on the global route's estimate, which
  routing moves by up to 0.06 ns. Over eight layouts every bank stayed in the
  window, but the thinnest margin was 0.012 ns (`sbt`, seed 3, fast corner).
  A stage that aligns again on the routed layout is not built.
- The hold padding costs setup at `sbt` (+1.008 to +0.712 ns) on channel 2's
  integrator output, which feeds both the bank's write data and the Costas
  loop's lock detector. A hold repair on the extracted layout would need less
  padding, and it is not built.
- Power is sign-off's figure at the typical corner over 16 dumps in which every
  history is full. Power from toggle counts weighs the macros' read energy as
  if their enable and read pins were independent, which gave 0.036 mW a macro,
  so the rest of each bank's 0.495 mW of reads (0.46 mW) is added by hand. That
  part, 2.8 mW at `sbt` and 3.7 mW at `sbt4`, is an estimate from the macro's
  Liberty.
- No violation was left after routing at `sbt` or `sbt4`, and the
  functional ECO needed no repair round on its routed database, so there is
  no timing ECO stage.
- The bench finds the cycle in which a flag is set from its own copy of the
  status handshake, which follows the RTL's acknowledge timing. A change of
  that handshake would make the flag tests fail rather than pass. A fall that
  the core makes less than one snapshot period before `rst_n` falls, or just
  after `presetn` is released, may be flagged or not, and the bench accepts
  either (doc/interface.rst).
- The density rules were not run. The blocks have filler cells and no metal
  fill, and fill and density are left to the chip (doc/integration.rst).
- The hand-off constraints count the port budgets from the mean clock arrival
  itself, where sign-off counts from one register near it with the 5% derate.
  On port paths the two differed by up to 0.21 ns of slack on release 1.0
  (doc/integration.rst, section Checking the views). The timing models carry
  no derate on their clock-to-output arcs, so derate the block's instance at
  chip level.
- Synthesis, the layout and sign-off time the cells with the flow's copy of the
  kit's Liberty. The kit's own, newer Liberty, which the view check's sessions
  read, gave +0.490 ns of setup slack at the slow corner against sign-off's
  +0.721 ns on the release 1.0 layout.
- The mutant bars pass at both levels on sign-off's default draw (29 of 30
  and 18 of 20). The draw `--seed 2` catches 26 of 30 at `sbt` and 27 of 30 at
  `sbt4`, and 20 of 20 at both. The survivors cannot be caught by any run of
  the bench: the NCO's carry register mutant changes nothing because a sample
  never follows another on the next edge, the stuck bank read enable only
  adds reads whose words are never selected, and `DROPS` saturation needs
  134 million cycles (runs/verification.rst).
- At `sbt4` the second draw's mutant 7, as its report names it, fails 10 of
  12 bench runs when applied by hand, yet sign-off counts it a survivor. The
  mutant bar passes, so nothing is pending, and runs/verification.rst
  describes it.
- In the simulator's two-state mode from a random start, registers behind a
  closed clock gate miss a core reset that has no falling edge, and the first
  record of channel 2 then differs. Sign-off's gate simulation from random
  starts passes, and in silicon the clear is level-sensitive
  (runs/verification.rst).
- The unit counts of the floorplan pictures include the synthesized cells
  without a hierarchical name, each given the unit of most of the cells it
  drives.

## Using the repository

Every command takes `LEVEL=sbt` (the default) or `LEVEL=sbt4`, and each level
builds in `build/LEVEL`.

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run, `sbt` beside `sbt4` and then `sbt4_eco1`: lock, design and bench through sign-off at each level, started beside the flow, with mutants at `sbt` and coverage at `sbt4`; synthesis, floorplan and placement, the global route judge, the floorplan and scan check, equivalence of the placed netlist, early sign-off on the placed design and the supply check at `sbt` and `sbt4`; at `sbt4_eco1` the patched synthesis, the start check and its bad input, the ECO through its placement, equivalence of the placed ECO with the patched RTL, early sign-off and the four-state reset run; and at one level each the floorplan check's bad inputs, the withdrawn-macro test and the project's own checks with their bad inputs |
| `make gds views` | Clock tree, routing, fill, GDS and the hand-off views of `sbt` in `build/sbt/views` |
| `make gds views LEVEL=sbt4` | The same for `sbt4`, in `build/sbt4/views` |
| `make gds views LEVEL=sbt4_eco1` | Rebuilds `sbt4`, checks its start, applies the ECO and writes the views of `sbt4_eco1` in `build/sbt4_eco1/views` |
| `make eco-start LEVEL=sbt4_eco1`, `make eco-start-bad LEVEL=sbt4_eco1` | The start check against eco/sbt4_start.sha256, and the same check on a start with one cell moved, which must fail |
| `make views-check` | Checks the abstract, timing models and constraints against the routed block |
| `make signoff` | `sbt` from a clean build folder to the views, then the whole sign-off and every own check; `make signoff-record` also records the figures |
| `make signoff LEVEL=sbt4` | The same for `sbt4` |
| `make signoff LEVEL=sbt4_eco1` | Both `sbt4` and the ECO level from clean build folders to the ECO's views, then the whole sign-off of the ECO and every own check |
| `make clock-tree` | Clock insertion, skew and each bank's read registers at three corners on the routed layout |
| `make port-report`, `make macro-hold` | Port slack, slew and load, and hold into every macro, on sign-off's extraction once sign-off has run |
| `make pictures` | The layout and floorplan pictures in `build/LEVEL/pictures` |
| `make synth-trial` | Synthesis at 3, 4 and 5 channels for the channel count |

The test command is `make ci`. Coverage and mutants run at one level each in
CI because the RTL and the bench are shared, and the mutants take the longer
runs, so they go with the released level; `make signoff` runs both at both
levels. In a clean clone of commit `d29c5e2` with the bench patch of the next
commit, while a whole sign-off ran beside it, CI took 12.7 minutes on 15 cores:
12.7 for the `sbt` leg, and 4.9 for the `sbt4` leg followed by 4.2 for
`sbt4_eco1`, each target's time printed in its log. That run failed only the
ECO level's supply check, which commit `4f4b535` mended. The `sbt` leg took
10.9 minutes with the machine otherwise idle (commit `5ebca17`). The build folder is `build/`;
make it a link to a folder outside the checkout if you want the results kept
elsewhere. Stages rerun only when the content of their inputs changes. A
whole `make signoff` took 50 minutes at `sbt` and 67 at `sbt4`, the two side
by side on 15 cores, and about 65 minutes at `sbt4_eco1`. Three whole
sign-off runs side by side need more than 47 GB of memory.

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, KLayout, Yosys, Verilator, Python 3,
ImageMagick and the DejaVu fonts for the pictures, and the installed sign-off
command `signoff`, which judges every result and is the project's sign-off.
The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking of both levels
- [doc/interface.rst](doc/interface.rst): ports, registers, record timing and collision outcomes
- [doc/integration.rst](doc/integration.rst): the guide for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the reviews of the plan and the tests that cover them
- [runs/](runs/): the run table and a record of each run that decided something
