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
`sbt4_eco1`, without its wires. Each bank is labelled with its channel, and
the pins are on the west (samples), east (records) and north (APB and scan)
edges. It is drawn by `make pictures LEVEL=sbt4_eco1` from the routed ECO
layout of commit `4896cf1`. Release 1.2 holds three levels, built from one
checkout:

| Level | Channels | Macros | History mux | Die, um | State |
|---|---|---|---|---|---|
| `sbt4_eco1` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.2: `sbt4` with sticky loss-of-lock flags, made as an ECO on its routed database, signed off |
| `sbt4` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.1, the start of the ECO, signed off again for release 1.2 |
| `sbt` | 3 | 6 | 6:1 | 2,310.72 x 1,549.80 | release 1.0, signed off again for releases 1.1 and 1.2 |

RELEASE-1.3-GOES-HERE

## What is closed and open

CLOSED-1.3-GOES-HERE

Open and known:

- The read register window rests on the global route's estimate, which
  routing moves by up to 0.06 ns. Over eight layouts every bank stayed in the
  window, with a thinnest margin of 0.012 ns (`sbt`, seed 3, fast corner). A
  stage that aligns again on the routed layout is not built.
- The hold padding costs setup at `sbt` (+1.008 to +0.712 ns) on channel 2's
  integrator output, which feeds both the bank's write data and the Costas
  loop's lock detector. A hold repair on the extracted layout would need less
  padding, and it is not built.
- Power is sign-off's figure at the typical corner over 16 dumps with every
  history full. Power from toggle counts weighs the macros' read energy as if
  their enable and read pins were independent, which gave 0.036 mW a macro,
  so the rest of each bank's 0.495 mW of reads (0.46 mW) is added by hand.
  That part, 2.8 mW at `sbt` and 3.7 mW at `sbt4`, is an estimate from the
  macro's Liberty.
- No violation was left after routing at `sbt` or `sbt4`, and the ECO needed
  no repair round on its routed database, so there is no timing ECO stage.
- The bench finds the cycle in which a flag is set from its own copy of the
  status handshake, so a change of that handshake would make the flag tests
  fail rather than pass. A fall that the core makes less than one snapshot
  period before `rst_n` falls, or just after `presetn` is released, may be
  flagged or not, and the bench accepts either (interface description).
- The density rules were not run. The blocks have filler cells and no metal
  fill, and fill and density are left to the chip (integration guide).
- The hand-off constraints count the port budgets from the mean clock
  arrival, and sign-off from one register near it with the 5% derate, which
  differed by up to 0.21 ns of port slack on release 1.0
  ([integration guide](doc/integration.rst), section Checking the views).
  The timing models carry no derate on their clock-to-output arcs, so derate
  the block's instance at chip level.
- Synthesis, the layout and sign-off use the flow's copy of the kit's
  Liberty. The kit's own, newer Liberty, which the view check's sessions
  read, gave +0.490 ns of setup slack at the slow corner against sign-off's
  +0.721 ns on the release 1.0 layout.
- The mutant bars pass at `sbt` and `sbt4` on sign-off's default draw (29
  of 30 and 18 of 20). The draw `--seed 2` catches 26 of 30 at `sbt`, 27 of
  30 at `sbt4` and 20 of 20 at both. No run of the bench can catch the survivors
  (the NCO's carry register, the stuck bank read enable, and `DROPS`
  saturation, which needs 134 million cycles). At `sbt4` the second draw's
  mutant 7 fails 10 of 12 bench runs when applied as its report names it, yet
  sign-off counts it a survivor. The bar passes, so nothing is pending (run
  record [Testbench, coverage and mutants](runs/verification.rst)).
- In the simulator's two-state mode from a random start, registers behind a
  closed clock gate miss a core reset that has no falling edge, and the first
  record of channel 2 then differs. Sign-off's gate simulation from random
  starts passes, and in silicon the clear is level-sensitive (run record
  Testbench, coverage and mutants).
- The unit counts of the floorplan pictures give each synthesized cell
  without a hierarchical name the unit of most of the cells it drives.

## Using the repository

Commands take `LEVEL=sbt` (the default), `LEVEL=sbt4` or `LEVEL=sbt4_eco1`,
and each level builds in `build/LEVEL`.

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run, `sbt` beside `sbt4` and then `sbt4_eco1`: lock, design and bench through sign-off at each level, started beside the flow, with mutants at `sbt` and coverage at `sbt4`; synthesis, floorplan and placement, the global route judge, the floorplan and scan check, equivalence of the placed netlist, early sign-off on the placed design and the supply check at `sbt` and `sbt4`; at `sbt4_eco1` the patched synthesis, the start check and its bad input, the ECO through its placement, equivalence of the placed ECO with the patched RTL, early sign-off and the four-state reset run; and at one level each the floorplan check's bad inputs, the withdrawn-macro test and the project's own checks with their bad inputs |
| `make gds views` | Clock tree, routing, fill, GDS and the hand-off views in `build/LEVEL/views`; at `sbt4_eco1` it rebuilds `sbt4`, checks the start and applies the ECO first |
| `make eco-start`, `make eco-start-bad` | At `sbt4_eco1`, the start check against eco/sbt4_start.sha256, and the same check on a start with one cell moved, which must fail |
| `make views-check` | Checks the abstract, timing models and constraints against the routed block |
| `make signoff` | The level from clean build folders to the views (at `sbt4_eco1`, `sbt4` and then the ECO), then the whole sign-off and every own check; `make signoff-record` also records the figures |
| `make clock-tree` | Clock insertion, skew and each bank's read registers at three corners on the routed layout |
| `make port-report`, `make macro-hold` | Port slack, slew and load, and hold into every macro, on sign-off's extraction once sign-off has run |
| `make pictures` | The layout and floorplan pictures in `build/LEVEL/pictures` |
| `make synth-trial` | Synthesis at 3, 4 and 5 channels for the channel count |

The test command is `make ci`. Coverage and mutants run at one level each in
CI because the RTL and the bench are shared, and `make signoff` runs both at
every level. In a clean clone of commit `d29c5e2` with the bench patch of
the next commit, while a whole sign-off ran beside it, CI took 12.7 minutes
on 15 cores. The `sbt` leg set that time, and the `sbt4` leg took 4.9
minutes and `sbt4_eco1` 4.2 after it. That run failed only the ECO level's
supply check, which commit `4f4b535` mended. A whole `make signoff` took 50
minutes at `sbt` and 67 at `sbt4`, the two side by side on 15 cores, and
about 65 minutes at `sbt4_eco1`. Three whole sign-off runs side by side need
more than 47 GB of memory. Results go to `build/`, which can be a link to a
folder outside the checkout, and stages rerun only when the content of their
inputs changes.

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
- [doc/release_history.rst](doc/release_history.rst): the verdicts, targets and closed items of releases 1.0 to 1.2
- [runs/](runs/): the run table and a record of each run that decided something
