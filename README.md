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

<img src="doc/sbt4_lp_layout.png" alt="Routed layout of sbt4_lp" width="480">

The picture shows the routed low-power block, `sbt4_lp`, without its wires.
Each bank is labelled with its channel, and the pins are on the west
(samples), east (records) and north (APB and scan) edges. It is drawn by
`make pictures LEVEL=sbt4_lp` from the routed layout of commit `d20d336`,
and [doc/sbt4_lp_floorplan.png](doc/sbt4_lp_floorplan.png) colours its cells
by unit and draws its clock tree. Release 1.4 holds five levels, built from
one checkout:

| Level | Channels | Macros | History mux | Die, um | State |
|---|---|---|---|---|---|
| `sbt4_lp` | 4 | 8 | 8:1 | 2,344.80 x 1,572.48 | release 1.4: `sbt4_compact` with clock gates inferred from the load enables, in the same slot with the same abstract, signed off |
| `sbt4_compact` | 4 | 8 | 8:1 | 2,344.80 x 1,572.48 | release 1.3: release 1.2's function laid out from the start in the next chip's slot, signed off again for release 1.4 |
| `sbt4_eco1` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.2: `sbt4` with sticky loss-of-lock flags, made as an ECO on its routed database, signed off again for releases 1.3 and 1.4 |
| `sbt4` | 4 | 8 | 8:1 | 2,616.96 x 1,753.92 | release 1.1, the start of the ECO, signed off again for releases 1.2 to 1.4 |
| `sbt` | 3 | 6 | 6:1 | 2,310.72 x 1,549.80 | release 1.0, signed off again for releases 1.1 to 1.4 |

## Release 1.4

Release 1.4 adds `sbt4_lp`, the compact block with the load enables of its
registers turned into clock gates by synthesis. Its sources, function, die,
pins, grid and floorplan are those of `sbt4_compact`, so the chip can place
either block in the same slot, and its power on the same workload is about
half. Synthesis puts 1,036 `sg13g2_slgcp_1` gates, of 2 to 8 register bits
each, in front of 7,730 of the 9,783 flops, and every gate's test enable is
on `scan_en` (run record [The low-power compact block](runs/sbt4_lp.rst),
plan section Low-power compact derivative). The other four levels keep their
sources and layouts, and `sbt4` still rebuilds byte for byte.

Release 1.4 is the design of commit `504ad73`, which holds the figures of
`sbt4_lp`'s record run, `make signoff-record LEVEL=sbt4_lp` at commit
`d20d336` (`SIGNOFF PASS sbt4_lp: 29 passed`, every own check passing). At
commit `504ad73`, plain `make signoff` at each level ended:

    SIGNOFF PASS sbt: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS sbt4_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS sbt4_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record was compared and every own check passed after each. Every run
started from an empty build folder in its own checkout with the lock beside
it, two at a time (41 to 72 minutes each). `sbt4` was rebuilt byte for byte
against release 1.1's checksums, and so was the ECO's start inside the
`sbt4_eco1` run, whose ECO layout equals release 1.2's. The `sbt4_compact`
and `sbt4_lp` layouts equal those of their record runs. The later commits
change only documents and run records.

## Targets and results, `sbt4_lp`

`sbt4_lp` keeps every limit and budget of `sbt4_compact` and adds the power
goal. Its figures come from the record run, `make signoff-record
LEVEL=sbt4_lp` at commit `d20d336`, unless another run is named; the
`sbt4_compact` figures come from release 1.3's record run at `2b37779`.

| Target | Specification | `sbt4_lp` | `sbt4_compact` |
|---|---|---|---|
| Power, typical corner, full histories | at most 59.4 mW, three quarters of `sbt4_compact`'s | 40.41 mW: clock 12.08, sequential 13.59, combinational 10.77, macros 3.97 | 79.15 mW |
| Die area | `sbt4_compact`'s die, at most 3,687,152 um2 | 2,344.80 x 1,572.48 um, 3,687,151 um2, with `sbt4_compact`'s abstract | the same |
| Function | release 1.2's, from the patched RTL and bench | bench 12 of 12 runs on RTL and both netlists, `ID` version 2, throughput 4 cycles a sample, history read in 4 cycles | the same |
| Clock gates | inferred from the load enables, 2 to 8 bits a gate | 1,036 inferred gates in front of 7,730 of 9,783 flops, beside the RTL's 14 | the RTL's 14 |
| Cells | at most 1.5 times the planned 62,000 | 51,979 synthesized; 62,338 placed (sign-off's count) | 65,736; 75,030 |
| Cell area and utilization | no bar of its own | 1,135,025 um2, 64.8% of the core with the macros | 1,223,092 um2, 67.3% |
| Repair and tie cells | only those that a limit needs | 11,262 (81,921 um2), 1,036 of them the gates' unloaded tie cells | 12,377 (90,981 um2) |
| Core clock, setup at the slow corner | 8.70 ns, 0.26 ns uncertainty | met, +0.271 ns (`u_voter.sum`) | +0.349 ns |
| Hold at the fast corner | 0.05 ns uncertainty | met, +0.064 ns; +0.167 ns into the macros | +0.071 ns; +0.174 ns |
| Gating checks | setup and hold at every corner in both modes | met; the inferred gates' enables +0.542 ns setup (slow), +0.298 ns hold (fast) | no inferred gate |
| Clock insertion and skew, slow corner | at most 2.7 ns and 0.6 ns over every register and macro clock pin | 1.591 to 1.930 ns, skew 0.340 ns | 1.500 to 1.760 ns, 0.260 ns |
| Bank read registers | 0 to 0.3 ns after `A_CLK` at three corners | 0.061 to 0.198 ns | 0.058 to 0.185 ns |
| Port budgets | as `sbt4` | met; the least setup slack +0.542 ns at `rec_ready` | +0.349 ns at `rec_ready` |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.21%, VSS 0.13% at 40.41 mW | VDD 0.18%, VSS 0.16% |
| DC current density | within the kit's limits | worst 0.199 of the limit | 0.229 |
| DRC and LVS | clean | 0 markers with the kit's main and extra rules, LVS clean | the same |
| Scan | eight chains, shifted on the routed netlist | chains of 1,293 or 1,294 flops on `clk` and 728 on `pclk`, all eight shift, every gate's test enable on `scan_en` | the same chains |
| Testbench | matches the model cycle for cycle | 100% of lines and branches, mutants 29 of 30 and 18 of 20 | the same |
| Hand-off | views and their check | new timing views and constraints, the abstract equal to `sbt4_compact`'s; `make views-check` and `make views-same` pass | |

## What is closed and open

Closed for release 1.4 (run record The low-power compact block), with the
items closed by earlier releases in the [release history](doc/release_history.rst):

- `sbt4_lp` in the compact block's slot with its abstract, signed off at
  40.41 mW against the locked 59.4 mW, with the first set of gating settings.
- Every inferred gate's test enable on `scan_en`, counted by the floorplan and
  scan check, which refuses a gate whose test enable is elsewhere; all eight
  chains shift on the routed netlist.
- The four-state reset run on the gated netlist, where an unknown enable
  would become an unknown clock, with no unknown control output.
- The gating checks in both modes at every corner (`make gating-slack`), the
  gates by unit (`make gating-report`), and power by group and unit with the
  gates' own row, their open shares and the never-loading registers counted
  on `sbt4_compact`'s report (run record Power by group and unit).

Open and known:

- Synthesis gates no register behind a clear that it cannot time, and every
  clear here passes the reset pin straight through in scan mode. A
  synthesis-only constraints file (flow/synth_gating.sdc) times the reset and
  test pins for it. Layout and sign-off read the block's constraints as they
  stand.
- 385 load-enable flops stay ungated: the APB side's snapshot and mirror words
  (341 bits), which load words from the core across the clock domains, and
  single bits or late enables. Two gates in front of the sample input's dump
  counter open at every cycle of the workload, and 283 never open.
- The scan swap leaves the 1,036 tie cells that held the inferred gates' test
  enables low without a load. Removing them gave another draw of the clock
  tree, in which routing moved four banks' read registers to 0.315 to 0.470
  ns after `A_CLK`, past the 0.3 ns window that the alignment had met on the
  global route's estimate, so the removal was taken back. The read window
  rests on that estimate, and a stage that aligns again on the routed layout
  is not built (earlier releases saw routing move a bank by up to 0.06 ns).
- The tree builder puts a buffer behind every inferred gate, though none
  drives more than eight flops. Skew is 0.340 ns, against 0.260 ns at
  `sbt4_compact`.
- Sign-off's RTL comparison leaves the middle bits of the mixer and voter
  products, 249 to 421 of about 31,700 compare points at the four-channel
  levels, to random runs, and the count moves between runs on the same
  input. `make equivalence-routed`, which each whole `make signoff` runs,
  proves the routed netlist against the RTL, at `sbt4_lp` with the gates as
  enables (run record Testbench, coverage and mutants, section Products left
  to random cycles).
- The timing models of `sbt4_compact` ask 33 ps more hold of a falling
  `rec_ready` than OpenROAD's timing of the block, and the view check allows
  40 ps on that safe side.
- The hold padding costs setup at `sbt` (+1.008 to +0.712 ns), and no hold
  repair on the extracted layout is built. No violation was left after
  routing at any level, so there is no timing ECO stage.
- Power is sign-off's figure at the typical corner over 16 dumps with every
  history full, without glitches. The macros' read energy that toggle counts
  miss (0.46 mW a bank) is added by hand from the macro's Liberty.
- The density rules were not run. The blocks have filler cells and no metal
  fill, and fill and density are left to the chip (integration guide).
- The hand-off constraints count the port budgets from the mean clock
  arrival, and sign-off from one register near it, which differed by up to
  0.21 ns of port slack on release 1.0 (integration guide, section Checking
  the views). The timing models carry no derate on their clock-to-output
  arcs.
- Synthesis, layout and sign-off use the flow's copy of the kit's Liberty;
  the kit's own, newer Liberty gave +0.490 against +0.721 ns of setup slack
  on the release 1.0 layout.
- The mutant bars pass at every level on sign-off's default draw (29 of 30
  and 18 of 20); no run of the bench can catch the survivors (run record
  Testbench, coverage and mutants).
- In the simulator's two-state mode from a random start, registers behind a
  closed clock gate miss a core reset that has no falling edge. Sign-off's
  gate simulation from random starts passes, and in silicon the clear is
  level-sensitive.

## Using the repository

Commands take `LEVEL=sbt` (the default), `LEVEL=sbt4`, `LEVEL=sbt4_eco1`,
`LEVEL=sbt4_compact` or `LEVEL=sbt4_lp`, and each level builds in
`build/LEVEL`. The locked limits in `signoff/` also hold those of
`sbt4_spare`, a level that the repository does not build.

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run, `sbt` and then `sbt4_compact` beside `sbt4`, `sbt4_eco1` and then `sbt4_lp`: lock, design and bench through sign-off at each level, started beside the flow, with mutants at `sbt` and coverage at `sbt4`; synthesis, floorplan and placement, the global route judge, the floorplan and scan check, equivalence of the placed netlist, early sign-off on the placed design and the supply check at `sbt`, `sbt4`, `sbt4_compact` and `sbt4_lp`; at `sbt4_eco1` the patched synthesis, the start check and its bad input (which rebuilds `sbt4` to GDS and compares it with release 1.1), the ECO through its placement, equivalence of the placed ECO with the patched RTL, early sign-off and the four-state reset run; and at one level each the floorplan check's bad inputs (at `sbt4`, `sbt4_compact` and `sbt4_lp`), the withdrawn-macro test and the project's own checks with their bad inputs |
| `make gds views` | Clock tree, routing, fill, GDS and the hand-off views in `build/LEVEL/views`; at `sbt4_eco1` it rebuilds `sbt4`, checks the start and applies the ECO first |
| `make eco-start`, `make eco-start-bad` | At `sbt4_eco1`, the start check against eco/sbt4_start.sha256, and the same check on a start with one cell moved, which must fail |
| `make views-check` | Checks the abstract, timing models and constraints against the routed block |
| `make signoff` | The level from clean build folders to the views (at `sbt4_eco1`, `sbt4` and then the ECO), then the whole sign-off and every own check; `make signoff-record` also records the figures |
| `make clock-tree` | Clock insertion, skew and each bank's read registers at three corners on the routed layout |
| `make port-report`, `make macro-hold` | Port slack, slew and load, and hold into every macro, on sign-off's extraction once sign-off has run |
| `make equivalence-routed` | Equivalence of the routed netlist with the RTL |
| `make regions`, `make repair-cells`, `make power-breakdown` | Cell area by unit and region with a density map of the placement; repair cells by group and stage; power by group and unit from a sign-off run, at `sbt4_lp` beside `sbt4_compact` |
| `make gating-report`, `make gating-slack` | The inferred clock gates and the flops behind them by unit; the gates' setup and hold at the slow and fast corners in both modes on sign-off's extraction |
| `make views-same` | At `sbt4_lp`, the abstract against `sbt4_compact`'s: size, pins and pin shapes |
| `make pictures` | The layout and floorplan pictures in `build/LEVEL/pictures` |
| `make synth-trial` | Synthesis at 3, 4 and 5 channels for the channel count |

The test command is `make ci`. Coverage and mutants run at one level each in
CI because the RTL and the bench are shared, and `make signoff` runs both at
every level. In a clean clone of commit `53de93f`, with `.ci/run` and a whole
sign-off running beside it, CI took 14.5 minutes on 15 cores: the `sbt` leg
11.1 minutes and `sbt4_compact` 3.4 after it, `sbt4` 4.1, `sbt4_eco1` 3.5 and
`sbt4_lp` 3.3 after it. In the release 1.4 runs a whole `make signoff` took
41 to 72 minutes a level, two side by side. Three whole sign-off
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
- [doc/release_history.rst](doc/release_history.rst): the verdicts, targets and closed items of releases 1.0 to 1.3
- [runs/](runs/): the run table and a record of each run that decided something
