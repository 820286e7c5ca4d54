# Sampit-SBT

Sampit-SBT is the suppressed-carrier sideband tracker of a deep-space ground
receiver's baseband ASIC. It sits between the digital down-converter and the
telemetry decoder, follows the upper and lower telemetry sidebands of a
downlink with no residual carrier on three channels, and sends one 64-bit
record per channel and dump of 512 samples. Each channel keeps a history of
1,024 dumps in two 512x64 SRAM macros, six macros in all, and votes over every
fourth of them to resolve the half-cycle ambiguity. The block is placed flat
on IHP SG13G2 with a 115 MHz core clock and an APB control port on its own 50
MHz clock.

![Routed layout](doc/layout.png)

The picture shows the routed block with its routing hidden: the six banks,
labelled with the channel whose history they hold, the standard cells in grey
and the pins on the west (samples), east (records) and north (APB and scan)
edges. [doc/floorplan.png](doc/floorplan.png) colours the cells by unit and
draws the clock tree. Both are drawn by `make pictures` from the routed layout
of the closure run.

## Targets and results

Release 1.0 is the design of commit `b6230ec`; the commits after it add only
records and documents, and the tag `v1.0` marks the last of them. Every figure
below comes from the closure run of that commit, `make signoff-record` from an
empty build folder (runs/closure.rst, recorded in runs/signoff.csv), unless
another run is named. Timing, clock, power and drop figures are sign-off's, on
the routed and extracted layout.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV) | 8.70 ns, 0.26 ns uncertainty | met, +0.721 ns |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.091 ns |
| Sample input, record output and APB budgets | 3.9, 3.5 and 10 ns from the mean clock arrival | met within the setup slack above |
| Clock insertion delay at the slow corner | at most 2.7 ns | 2.071 to 2.363 ns (`make clock-tree`) |
| Clock skew at the slow corner | at most 0.6 ns | 0.291 ns (`make clock-tree`) |
| Bank read register clock after its macro's A_CLK | 0 to 0.3 ns | 0.130 to 0.198 ns (`make clock-tree`) |
| History read, voter address to data register | at most 4 cycles | 4 cycles, measured by the bench runs `test=workload` and `test=history` that match the model |
| Throughput | one sample every 4 cycles on every channel | 4.000 cycles a sample (`test=workload`) |
| Outline | 52% starting utilization, 1.5:1, fixed at RTL freeze | 2,310.72 x 1,549.80 um die, 52.1% starting and 54.1% final utilization |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.160%, VSS 0.109% at 61.8 mW |
| DC current density | within the kit's limits | worst 0.193 of the limit (`make em-check`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, routing check clean |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean |
| Withdrawn 2048x64 macro | any build that instantiates it fails | fails (`make withdrawn-test`) |
| Size | planned about 31,000 cells, ceiling 62,000 | 53,777 cells synthesized at 3 channels |
| Testbench | matches the model cycle for cycle | 12 of 12 runs on RTL and both netlists, 100% of lines and branches, mutants 29 of 30 and 18 of 20 |

## What is closed and open

The block is signed off. The closure run, `make signoff-record` from an empty
build folder at commit b6230ec, ended `SIGNOFF PASS sbt: 28 passed` in both
modes, and every own check passed: scan shift through all eight chains, the
four-state reset run, the clock tree at three corners, the bank read register
alignment, current density, the floorplan and scan check, the history read
latency, the withdrawn-macro build and the check of the hand-off views. It ran
in a second checkout with no locked limits beside it, so its lock check was
not applicable. The release run, `signoff run signoff/sbt.toml --release` in
the project's own checkout on a rebuild of the same commit from an empty build
folder (DEF and netlist identical to the closure run's), compared the lock and
the recorded figures and ended `SIGNOFF PASS sbt: 30 passed`
(runs/closure.rst). At a release the kit's extra DRC rules are left out, and
the closure run had passed them on that layout. No item is open: `tb/pending`
is empty and there is no `signoff/pending`.

The hand-off views (GDS, LEF, Liberty at three corners, netlist with its scan
chains, SPEF, constraints by mode and the pin order) are built by `make gds
views` and checked by `make views-check`, and doc/integration.rst tells the
chip team how to use them.

Things to know:

- The channel count is 3, set by the plan's area rule (runs/trial_synthesis.rst),
  so the block has six macros and a 6:1 bank mux. doc/integration.rst says
  what a four-channel build would change.
- Power is sign-off's figure at the typical corner over 16 dumps in which every
  history is full. Power from toggle counts weighs the macros' read energy as
  if their enable and read pins were independent, which gave 0.036 mW a macro,
  so the rest of each bank's 0.495 mW of reads (0.46 mW) is added by hand. That
  part, 2.8 mW of the total, is an estimate from the macro's Liberty.
- No violation was left after routing, so the closure has no ECO stage.
- The density rules were not run. The block has filler cells and no metal
  fill, and fill and density are left to the chip (doc/integration.rst).
- The hand-off constraints count the port budgets from the mean clock arrival
  itself, where sign-off counts from one register near it with the 5% derate.
  On port paths the two differ by up to 0.21 ns of slack (doc/integration.rst,
  section Checking the views). The timing models carry no derate on their
  clock-to-output arcs, so derate the block's instance at chip level.
- Synthesis, the layout and sign-off time the cells with the flow's copy of the
  kit's Liberty. The kit's own, newer Liberty, which the view check's sessions
  read, gives +0.490 ns of setup slack at the slow corner against sign-off's
  +0.721 ns.
- The clock insertion delay at the slow corner (2.363 ns) leaves 0.34 ns to
  the 2.7 ns bound.
- The mutant bars pass on sign-off's default draw (29 of 30, 18 of 20). The
  draw `--seed 2` catches 26 of 30 and 20 of 20. Saturation of `DROPS` and
  `OVERRUN` and an OKAY write left applied by a short core reset are not
  covered by any run (runs/verification.rst).
- In the simulator's two-state mode from a random start, registers behind a
  closed clock gate miss a core reset that has no falling edge, and the first
  record of channel 2 then differs. Sign-off's gate simulation from random
  starts passes, and in silicon the clear is level-sensitive
  (runs/verification.rst).
- The unit counts of doc/floorplan.png include 41,872 synthesized cells without
  a hierarchical name, each given the unit of most of the cells it drives.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run: bench, coverage and mutants through sign-off, synthesis, floorplan and placement, the global route judge, the floorplan and scan check, equivalence of the placed netlist, early sign-off on the placed design, the withdrawn-macro test and the project's own checks with their bad inputs |
| `make gds views` | Clock tree, routing, fill, GDS and the hand-off views in `build/views` |
| `make views-check` | Checks the abstract, timing models and constraints against the routed block |
| `make signoff` | Everything from a clean build folder to the views, then the whole sign-off and every own check; `make signoff-record` also records the figures |
| `make pictures` | The layout and floorplan pictures in `build/pictures` |
| `make synth-trial` | Synthesis at 3, 4 and 5 channels for the channel count |

The test command is `make ci`. The build folder is `build/`; make it a link to
a folder outside the checkout if you want the results kept elsewhere. Stages
rerun only when the content of their inputs changes. A whole `make signoff`
took 61 minutes on 15 cores.

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, KLayout, Yosys, Verilator, Python 3,
ImageMagick and the DejaVu fonts for the pictures, and the installed sign-off
command `signoff`, which judges every result and is the project's sign-off.
The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, record timing and collision outcomes
- [doc/integration.rst](doc/integration.rst): the guide for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the tests that cover it
- [runs/](runs/): the run table and a record of each run that decided something
