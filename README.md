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

<img src="doc/sbt4_compact_layout.png" alt="Routed layout of sbt4_compact" width="480">

The picture shows the routed compact four-channel block, `sbt4_compact`,
without its wires. Each bank is labelled with its channel, and the pins are
on the west (samples), east (records) and north (APB and scan) edges. It is
drawn by `make pictures LEVEL=sbt4_compact` from the routed layout of commit
`2b37779`, and [doc/sbt4_compact_floorplan.png](doc/sbt4_compact_floorplan.png)
colours its cells by unit and draws its clock tree. Release 1.3 holds four
levels, built from one checkout:

| Level | Channels | Macros | History mux | Die, um | State |
|---|---|---|---|---|---|
| `sbt4_compact` | 4 | 8 | 8:1 | 2,344.80 x 1,572.48 | release 1.3: release 1.2's function laid out from the start in the next chip's slot, signed off |
| `sbt4_eco1` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.2: `sbt4` with sticky loss-of-lock flags, made as an ECO on its routed database, signed off again for release 1.3 |
| `sbt4` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.1, the start of the ECO, signed off again for releases 1.2 and 1.3 |
| `sbt` | 3 | 6 | 6:1 | 2,310.72 x 1,549.80 | release 1.0, signed off again for releases 1.1 to 1.3 |

## Release 1.3

Release 1.3 adds `sbt4_compact`, the four-channel block for the next chip's
slot of at most 3.70 mm2, with the shape, edges and pin order of `sbt4`. Its
function is release 1.2's: make applies the patches in `eco/` to a copy of
the frozen RTL and bench, and the level synthesizes and lays them out from
the start, so `ID` reads version 2 and the loss-of-lock flags are there. The
outline was derived at 65% starting utilization from its first synthesis and
fixed there. Soft blockages keep logic out of the pin channels, and three
settings of the level remove repair and tie cells that no limit needs (run
records [The compact four-channel block](runs/sbt4_compact.rst) and
[Repair cells of the four-channel derivative](runs/repair_cells.rst)). The
other three levels keep their sources, and `sbt4` still rebuilds byte for
byte.

Release 1.3 is the design of commit `54d121a`, which holds the figures of
`sbt4_compact`'s record run, `make signoff-record LEVEL=sbt4_compact` at
commit `2b37779` (`SIGNOFF PASS sbt4_compact: 29 passed`, every own check
passing). At commit `54d121a`, plain `make signoff` at each level ended:

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sbt4_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record was compared and every own check passed after each. Every run
started from empty build folders in a second checkout with the lock beside
it, two at a time. `sbt4` was rebuilt byte for byte against release 1.1's
checksums, and so was the ECO's start inside the `sbt4_eco1` run, whose ECO
layout equals release 1.2's. The `sbt4_compact` layout equals that of its
record run. The later commits change only documents and run records.

## Targets and results, `sbt4_compact`

`sbt4_compact` keeps every limit and budget of `sbt4`, whose table is in the
[release history](doc/release_history.rst), and adds the slot. Its figures
come from the record run, `make signoff-record LEVEL=sbt4_compact` at commit
`2b37779`, unless another run is named; the `sbt4_eco1` figures come from
release 1.2's record run at `4896cf1`.

| Target | Specification | Result |
|---|---|---|
| Die area | the chip's slot, at most 3,700,000 um2 at 1.5:1; the outline derived at 65% starting utilization, 3,687,152 um2 | 2,344.80 x 1,572.48 um, 3,687,151 um2 (`sbt4_eco1`: 4,589,938 um2) |
| Starting utilization | 65% at the first synthesis | 65.0%: 1,140,674 um2 of cells with scan flops and 1,200,819 um2 of macros |
| Function | release 1.2's, from the patched RTL and bench | bench 12 of 12 runs on RTL and both netlists, `ID` version 2, throughput 4 cycles a sample, history read in 4 cycles |
| Cells | at most 1.5 times the planned 62,000 (sign-off's size check) | 65,736 synthesized; 75,028 placed without fill and antenna cells (`sbt4_eco1`: 77,222) |
| Cell area | no bar of its own | 1,223,092 um2 (`sbt4_eco1`: 1,240,405 um2) |
| Repair and tie cells | only those that a limit needs | 12,377 (`sbt4_eco1`: 15,140), 90,981 um2 (111,108 um2) |
| Power, typical corner, full histories | at most `sbt4_eco1`'s 79.41 mW | 79.15 mW, of which flops 44.60 and clock tree 18.73 mW |
| Core clock, setup at the slow corner | 8.70 ns, 0.26 ns uncertainty | met, +0.349 ns, on `rec_ready` into the record queue (`sbt4_eco1`: +0.972 ns) |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.071 ns; +0.174 ns into the macros |
| Clock insertion and skew, slow corner | at most 2.7 ns and 0.6 ns over every register and macro clock pin | 1.500 to 1.760 ns, skew 0.260 ns |
| Bank read registers | 0 to 0.3 ns after `A_CLK` at three corners | 0.058 to 0.185 ns |
| Port budgets | as `sbt4` | met; the least setup slack +0.349 ns at `rec_ready` |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.18%, VSS 0.16% at 79.15 mW |
| DC current density | within the kit's limits | worst 0.229 of the limit |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean |
| Scan | eight chains, shifted on the routed netlist | chains of 1,293 or 1,294 flops on `clk` and 728 on `pclk`, all eight shift |
| Testbench | matches the model cycle for cycle | 100% of lines and branches, mutants 29 of 30 and 18 of 20 |
| Hand-off | views and their check | new abstract, timing views and constraints; `make views-check LEVEL=sbt4_compact` passes |

## What is closed and open

Closed for release 1.3 (run record The compact four-channel block), with the
items closed by earlier releases in the release history:

- `sbt4_compact` in the chip's slot, with release 1.2's function, signed off
  with its outline fixed as a goal under the locked slot.
- No overflow in the pin channels or column gaps at global route, after soft
  blockages kept logic out of the pin channels.
- 2,763 repair and tie cells (19,640 um2) fewer than at `sbt4_eco1`, each
  group traced to the stage and command that adds it (run record Repair cells
  of the four-channel derivative). The `rebuffer` cells of timing-driven
  placement stay, because the fanout, slew and capacitance limits need them.
- The power breakdown by group and unit at both four-channel levels from
  sign-off's per-instance report (`make power-breakdown`, run record Power by
  group and unit).
- The routed netlist is proved equal to the RTL in every whole sign-off run
  (`make equivalence-routed`).

Open and known:

- Power is 79.15 mW at `sbt4_compact`, only 0.26 mW under `sbt4_eco1`. The
  flops' clock pins and the clock tree take about three quarters of it, and
  the load-enable registers that never loaded drew 23.9 mW at `sbt4_eco1`.
  Large cuts need register clock gating in the RTL, which the frozen RTL
  rules out. Clock gates that synthesis could infer from the load enables
  were not tried.
- Sign-off's RTL comparison passes at every level that was run, but leaves
  the middle bits of the mixer and voter products, 249 to 421 of about
  31,700 compare points, to 64 random runs of 20,000 cycles, which find no
  difference. The count moves between runs on the same input. It is a limit
  of its proof on the multipliers that synthesis rebuilds, not a fault of the
  design, and `make equivalence-routed`, which each whole `make signoff`
  runs, proves the routed netlist against the RTL at the outputs and macro
  inputs (run record Testbench, coverage and mutants, section Products left
  to random cycles).
- The timing models of `sbt4_compact` ask 33 ps more hold of a falling
  `rec_ready` than OpenROAD's timing of the block, where the two timers
  resolve an `sg13g2_a22oi_1`'s state-dependent arcs differently. The view
  check allows 40 ps on that safe side (25 ps before this release).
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
  That part, 2.8 mW at `sbt` and 3.7 mW at each four-channel level, is an
  estimate from the macro's Liberty.
- No violation was left after routing at any level, and the ECO needed no
  repair round on its routed database, so there is no timing ECO stage.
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
- The mutant bars pass at every level on sign-off's default draw (29 of 30
  and 18 of 20). The draw `--seed 2` catches 26 of 30 at `sbt`, 27 of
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
- The unit counts of the floorplan pictures and of `make regions` give each
  synthesized cell without a hierarchical name the unit of most of the cells
  it drives.

## Using the repository

Commands take `LEVEL=sbt` (the default), `LEVEL=sbt4`, `LEVEL=sbt4_eco1` or
`LEVEL=sbt4_compact`, and each level builds in `build/LEVEL`.

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run, `sbt` and then `sbt4_compact` beside `sbt4` and then `sbt4_eco1`: lock, design and bench through sign-off at each level, started beside the flow, with mutants at `sbt` and coverage at `sbt4`; synthesis, floorplan and placement, the global route judge, the floorplan and scan check, equivalence of the placed netlist, early sign-off on the placed design and the supply check at `sbt`, `sbt4` and `sbt4_compact`; at `sbt4_eco1` the patched synthesis, the start check and its bad input (which rebuilds `sbt4` to GDS and compares it with release 1.1), the ECO through its placement, equivalence of the placed ECO with the patched RTL, early sign-off and the four-state reset run; and at one level each the floorplan check's bad inputs (at `sbt4` and `sbt4_compact`), the withdrawn-macro test and the project's own checks with their bad inputs |
| `make gds views` | Clock tree, routing, fill, GDS and the hand-off views in `build/LEVEL/views`; at `sbt4_eco1` it rebuilds `sbt4`, checks the start and applies the ECO first |
| `make eco-start`, `make eco-start-bad` | At `sbt4_eco1`, the start check against eco/sbt4_start.sha256, and the same check on a start with one cell moved, which must fail |
| `make views-check` | Checks the abstract, timing models and constraints against the routed block |
| `make signoff` | The level from clean build folders to the views (at `sbt4_eco1`, `sbt4` and then the ECO), then the whole sign-off and every own check; `make signoff-record` also records the figures |
| `make clock-tree` | Clock insertion, skew and each bank's read registers at three corners on the routed layout |
| `make port-report`, `make macro-hold` | Port slack, slew and load, and hold into every macro, on sign-off's extraction once sign-off has run |
| `make equivalence-routed` | Equivalence of the routed netlist with the RTL |
| `make regions`, `make repair-cells`, `make power-breakdown` | Cell area by unit and region with a density map of the placement; repair cells by group and stage; power by group and unit from a sign-off run |
| `make pictures` | The layout and floorplan pictures in `build/LEVEL/pictures` |
| `make synth-trial` | Synthesis at 3, 4 and 5 channels for the channel count |

The test command is `make ci`. Coverage and mutants run at one level each in
CI because the RTL and the bench are shared, and `make signoff` runs both at
every level. In a clean clone of commit `2b37779`, with `.ci/run` and a whole
sign-off running beside it, CI took 13.4 minutes on 15 cores: the `sbt` leg
10.0 minutes and `sbt4_compact` 3.4 after it, `sbt4` 3.7 and `sbt4_eco1` 3.4
after it. In the release runs a whole `make signoff` took 47 minutes at
`sbt` and 53 at `sbt4_compact` side by side, and 64 at `sbt4` and 66 at
`sbt4_eco1` side by side. Three whole sign-off
runs side by side need more than 47 GB of memory, so run two at a time. Results go to
`build/`, which can be a link to a folder outside the checkout, and stages
rerun only when the content of their inputs changes.

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and OpenSTA, KLayout, Yosys, Verilator, Python 3,
ImageMagick and the DejaVu fonts for the pictures, and the installed sign-off
command `signoff`, which judges every result and is the project's sign-off.
The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking of every level
- [doc/interface.rst](doc/interface.rst): ports, registers, record timing and collision outcomes
- [doc/integration.rst](doc/integration.rst): the guide for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the reviews of the plan and the tests that cover them
- [doc/release_history.rst](doc/release_history.rst): the verdicts, targets and closed items of releases 1.0 to 1.2
- [runs/](runs/): the run table and a record of each run that decided something
