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

Two levels build from this checkout:

| Level | Channels | Macros | History mux | Die, um | State |
|---|---|---|---|---|---|
| `sbt` | 3 | 6 | 6:1 | 2,310.72 x 1,549.80 | release 1.0, signed off again at commit 6353d52 |
| `sbt4` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | first full pass, not signed off |

![Routed layout of sbt](doc/layout.png)

The picture shows the routed `sbt` block with its routing hidden: the six
banks, labelled with the channel whose history they hold, the standard cells
in grey and the pins on the west (samples), east (records) and north (APB and
scan) edges. [doc/floorplan.png](doc/floorplan.png) colours the cells by unit
and draws the clock tree. [doc/sbt4_layout.png](doc/sbt4_layout.png) and
[doc/sbt4_floorplan.png](doc/sbt4_floorplan.png) show the derivative. All four
are drawn by `make pictures` (with `LEVEL=sbt4` for the derivative) from the
routed layouts of commit `6353d52`.

## Targets and results, `sbt`

Release 1.0 is the design of commit `b6230ec`, signed off by its closure run
and tagged `v1.0` (runs/closure.rst). Building both levels from one checkout
changed the inputs of `sbt`: the scripts now find the banks by query, and
every port buffer is now placed beside its pin. So `sbt` was signed off again
by `make signoff-record` from an empty build folder at commit
`6353d52`, and every figure below comes from that run (recorded in
runs/signoff.csv) unless another run is named. Timing, clock, power and drop
figures are sign-off's, on the routed and extracted layout.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at the slow corner (1.08 V, 125 C, 5% OCV) | 8.70 ns, 0.26 ns uncertainty | met, +1.008 ns |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.077 ns |
| Sample input, record output and APB budgets | 3.9, 3.5 and 10 ns from the mean clock arrival | met within the setup slack above |
| Clock insertion delay at the slow corner | at most 2.7 ns | 1.966 to 2.300 ns (`make clock-tree`) |
| Clock skew at the slow corner | at most 0.6 ns | 0.334 ns (`make clock-tree`), 0.304 ns by sign-off |
| Bank read register clock after its macro's A_CLK | 0 to 0.3 ns | 0.140 to 0.261 ns (`make clock-tree`) |
| History read, voter address to data register | at most 4 cycles | 4 cycles, measured by the bench runs `test=workload` and `test=history` that match the model |
| Throughput | one sample every 4 cycles on every channel | 4.000 cycles a sample (`test=workload`) |
| Outline | 52% starting utilization, 1.5:1, fixed at RTL freeze | 2,310.72 x 1,549.80 um die, 52.1% starting and 54.1% final utilization |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.154%, VSS 0.112% at 63.0 mW |
| DC current density | within the kit's limits | worst 0.196 of the limit (`make em-check`) |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, routing check clean |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean |
| Port buffers | (integration guide, port drive and load) | every port buffer within 14.7 um of its pin |
| Withdrawn 2048x64 macro | any build that instantiates it fails | fails (`make withdrawn-test`) |
| Size | planned about 31,000 cells, ceiling 62,000 | 53,777 cells synthesized at 3 channels |
| Testbench | matches the model cycle for cycle | 12 of 12 runs on RTL and both netlists, 100% of lines and branches, mutants 29 of 30 and 18 of 20 |

## Targets and results, `sbt4`

The derivative is not signed off. Its first full pass, `make signoff
LEVEL=sbt4` from an empty build folder at commit `ad1cbf3` in a second
checkout, reached the views with no stage failing and ended `SIGNOFF FAIL
sbt4: 29 passed; failed: record`, because runs/signoff.csv holds no figures
of `sbt4` yet. A second whole run at commit `6353d52`, with the trunk's inner
net marked a clock net and the bench's new checks, ended the same way. Every
own check passed after both. The figures below come from the second run
(runs/sbt4_first_pass.rst).

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at the slow corner | 8.70 ns, 0.26 ns uncertainty | met, +0.741 ns |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.017 ns |
| Clock insertion delay at the slow corner | at most 2.7 ns | 1.482 to 1.901 ns (`make clock-tree LEVEL=sbt4`); 1.764 to 1.916 ns latest over three more placement seeds |
| Clock skew at the slow corner | at most 0.6 ns | 0.419 ns (`make clock-tree`), 0.274 ns by sign-off |
| Bank read register clock after its macro's A_CLK | 0 to 0.3 ns at three corners | 0.133 to 0.281 ns at the slow corner, 0.016 to 0.182 ns at the others |
| History read, voter address to data register | at most 4 cycles | 4 cycles at four channels, in the bench runs that match the model |
| Throughput | one sample every 4 cycles on every channel | 4.000 cycles a sample |
| Outline | fixed at the first synthesis, 52%, 1.5:1 | 2,616.96 x 1,753.92 um die (4,589,938 um2), 52.1% starting and 54.2% final utilization |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.166%, VSS 0.140% at 79.4 mW |
| DC current density | within the kit's limits | worst 0.220 of the limit (`make em-check LEVEL=sbt4`) |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean |
| Size | ceiling 62,000 cells, allowed 1.5 times | 65,638 cells synthesized, 61,397 logic cells |
| Scan | eight chains, shifted on the routed netlist | 7 on `clk` (1,293 to 1,294 flops), 1 on `pclk` (720), all shift |
| Testbench | matches the model cycle for cycle | 12 of 12 runs on RTL and both netlists at four channels, 100% of lines and branches, mutants 29 of 30 and 18 of 20 |

## What is closed and open

`sbt` is signed off at commit `6353d52`: `make signoff-record` from an empty build folder in a second checkout ended `SIGNOFF PASS sbt: 29 passed` in both modes, and every
own check passed. Against release 1.0 the setup slack moved from +0.721 ns to +1.008 ns and
the power from 61.8 mW to 63.0 mW, because the port buffers locked at their
pins gave another placement draw, in which the old worst path (channel 2's
integrator to the record queue) came out 0.56 ns shorter
(runs/sbt_two_levels.rst). The figures were recorded by that run. With them
committed, a plain `make signoff` from an empty build folder at commit
`cfda02d`, whose design inputs are those of `6353d52`, rebuilt the same layout
and ended `SIGNOFF PASS sbt: 30 passed`, its record compared, with every own
check passing. The commits after it change only documents and run records.
No item is open at `sbt`: `tb/pending` is empty and there is no
`signoff/pending`.

Open for `sbt4`, whose closure and release follow:

- Its figures are not recorded, so the whole sign-off run fails its record
  check. The closure run records them.
- Hold at the fast corner is met by 0.017 ns, on the path from channel 3's
  integrator to the data pins of bank 6, and bank 2's read registers come
  0.281 ns after its `A_CLK` against the 0.3 ns bound.
- Its integration notes (doc/integration.rst, section Four-channel
  derivative) state that the chip's TopMetal2 straps over it must be fed from
  both ends; the port drive and load figures were derived on `sbt`.

Things to know at both levels:

- Power is sign-off's figure at the typical corner over 16 dumps in which every
  history is full. Power from toggle counts weighs the macros' read energy as
  if their enable and read pins were independent, which gave 0.036 mW a macro,
  so the rest of each bank's 0.495 mW of reads (0.46 mW) is added by hand. That
  part, 2.8 mW at `sbt` and 3.7 mW at `sbt4`, is an estimate from the macro's
  Liberty.
- No violation was left after routing at either level, so there is no ECO
  stage.
- The density rules were not run. The blocks have filler cells and no metal
  fill, and fill and density are left to the chip (doc/integration.rst).
- The hand-off constraints count the port budgets from the mean clock arrival
  itself, where sign-off counts from one register near it with the 5% derate.
  On port paths the two differ by up to 0.21 ns of slack (doc/integration.rst,
  section Checking the views). The timing models carry no derate on their
  clock-to-output arcs, so derate the block's instance at chip level.
- Synthesis, the layout and sign-off time the cells with the flow's copy of the
  kit's Liberty. The kit's own, newer Liberty, which the view check's sessions
  read, gave +0.490 ns of setup slack at the slow corner against sign-off's
  +0.721 ns on the release 1.0 layout.
- The tree builder's draws spread the clock insertion over 0.5 to 0.8 ns
  between placements of one `sbt` design (runs/clock_tree.rst). `sbt` has no
  trunk, so a single layout tells little about its margin to 2.7 ns. The
  designed trunk of `sbt4` took the spread of four draws to 0.15 ns.
- The mutant bars pass at both levels on sign-off's default draw (29 of 30
  and 18 of 20). The draw `--seed 2` catches 26 of 30 at `sbt` and 27 of 30 at
  `sbt4`, and 20 of 20 at both. The survivors cannot be caught by any run of
  the bench: the NCO's carry register mutant changes nothing because a sample
  never follows another on the next edge, the stuck bank read enable only
  adds reads whose words are never selected, and `DROPS` saturation needs
  134 million cycles (runs/verification.rst). `OVERRUN` saturation and an
  OKAY write cleared by a short core reset are now checked by the bench.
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
| `make ci` | The continuous integration run, both levels side by side: lock, design and bench through sign-off at each level, mutants at `sbt` and coverage at `sbt4`, synthesis, floorplan and placement, the global route judge, the floorplan and scan check with its bad inputs, equivalence of the placed netlist, early sign-off on the placed design and the supply check at each level, and at one level each the withdrawn-macro test and the project's own checks with their bad inputs |
| `make gds views` | Clock tree, routing, fill, GDS and the hand-off views of `sbt` in `build/sbt/views` |
| `make gds views LEVEL=sbt4` | The same for `sbt4`, in `build/sbt4/views` |
| `make views-check` | Checks the abstract, timing models and constraints against the routed block |
| `make signoff` | `sbt` from a clean build folder to the views, then the whole sign-off and every own check; `make signoff-record` also records the figures |
| `make signoff LEVEL=sbt4` | The same for `sbt4` |
| `make pictures` | The layout and floorplan pictures in `build/LEVEL/pictures` |
| `make synth-trial` | Synthesis at 3, 4 and 5 channels for the channel count |

The test command is `make ci`. Coverage and mutants run at one level each in
CI because the RTL and the bench are shared, and the mutants take the longer
runs, so they go with the released level; `make signoff` runs both at both
levels. CI took 23 minutes on 15 cores, against an aim of 20: the `sbt` leg,
with the mutants over the longer bench runs and the simulator's history runs,
sets it, and the `sbt4` leg took 17. The build folder is
`build/`; make it a link to a folder outside the checkout if you want the
results kept elsewhere. Stages rerun only when the content of their inputs
changes. A whole `make signoff` took 52 minutes at `sbt` and 78
at `sbt4` on 15 cores shared with other runs.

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
