# Sampit-SBT

Sampit-SBT is the suppressed-carrier sideband tracker of a deep-space ground
receiver's baseband ASIC. It sits between the digital down-converter and the
telemetry decoder, follows the upper and lower telemetry sidebands of a
downlink with no residual carrier on three channels, and sends one 64-bit
record per channel and dump of 512 samples. Each channel keeps a history of
1,024 dumps in two 512x64 SRAM macros, six macros in all. The block is placed
flat on IHP SG13G2 with a 115 MHz core clock and an APB control port on its
own 50 MHz clock.

![Routed layout](doc/layout.png)

The picture is drawn by `make pictures` (flow/picture.tcl) from the routed
layout and reduced to 64 colours.

## Targets and results

Figures come from the runs recorded in [runs/](runs/) on the design at commit
`565b228` (RTL frozen at `48e6c1f`). Timing, clock, drop and deck figures are
sign-off's on the routed, extracted layout; the SRAM timing is the kit's
Liberty at each corner.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, setup at slow corner (1.08 V, 125 C, 5% OCV) | 8.70 ns, 0.26 ns uncertainty | met, +0.778 ns | runs/routed_layout.rst |
| Hold at fast corner | 0.05 ns uncertainty | met, +0.086 ns | runs/routed_layout.rst |
| Sample input, record output, APB budgets | 3.9, 3.5 and 10 ns from the mean clock arrival | met within the setup slack above | runs/routed_layout.rst |
| Clock insertion delay at slow corner | at most 2.7 ns | 1.660 to 1.938 ns | runs/clock_tree.rst |
| Clock skew at slow corner | at most 0.6 ns | 0.278 ns | runs/clock_tree.rst |
| Bank read register clock after its macro's A_CLK | 0 to 0.3 ns | 0.13 to 0.20 ns | runs/clock_tree.rst |
| History read, voter address to data register | at most 4 cycles | 4 cycles (7,706 reads) | `make history-latency` |
| Throughput | at most 4.0 cycles per sample | 4.000 | bench run `test=workload` |
| Outline | 52% starting utilization, 1.5:1 | 52.1%, 2,290.56 x 1,527.12 um core (1.500) | runs/rtl_freeze.rst |
| Static drop per rail | 3%, of which the block takes 2% | VDD 0.173%, VSS 0.099% at 55.8 mW | runs/layout_signoff.rst |
| DC current density | within the kit's limits | worst 0.144 of the limit (Metal1) | runs/layout_signoff.rst |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, routing check clean | runs/routed_layout.rst |
| DRC and LVS | clean | 0 DRC markers (main and extra rules), LVS clean | runs/layout_signoff.rst |
| Withdrawn 2048x64 macro | any build that instantiates it fails | fails | `make withdrawn-test` |
| Size | about 31,000 cells planned, ceiling 62,000 | 53,581 cells synthesized at 3 channels, 61,879 placed | runs/trial_synthesis.rst |
| Testbench | matches the model cycle for cycle | 12 of 12 runs, 100% lines and branches, mutants 29 of 30 and 18 of 20 | sign-off bench, coverage, mutants |

## What is closed and open

The RTL is frozen (runs/rtl_freeze.rst). The block is routed to GDS and the
hand-off views are built by `make gds views`. A whole sign-off run on that
layout ended `SIGNOFF PASS sbt: 29 passed` (runs/layout_signoff.rst, recorded
in runs/signoff.csv), and the project's own checks pass. `signoff/pending` and
`tb/pending` are empty. `make signoff` has been run in pieces, not yet end to
end from a clean build folder.

Things to know:

- The channel count is 3, not the 4 of the first plan. The plan sets it by
  area, and trial synthesis put 3 channels at 1.71 mm2 against the planned
  1.7 mm2 (runs/trial_synthesis.rst). The block therefore has six macros.
- Fill and density are left to the chip (doc/integration.rst).
- The static drop figure rests on a workload that starts from an empty
  history; the missing voter reads are added to each macro as 0.50 mW.
- At 3 channels the second mixer's slots 2 and 3 carry no arm, so its phase
  registers for those slots hold constants and its pipeline runs empty in
  those slots. This is a weakness of the channel count against a mixer built
  for four arms; it costs area and power, not function.
- The mutant bars pass on sign-off's default draw (29 of 30, 18 of 20). Another
  draw (`--seed 2`) caught 25 of 30. The survivors are listed with their
  reasons in runs/verification.rst.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The continuous integration run: bench, coverage and mutants through sign-off, synthesis, floorplan and placement, the floorplan and scan check, equivalence of the placed netlist, early sign-off on the placed design, the withdrawn-macro test and the project's own checks |
| `make gds views` | Clock tree, routing, fill, GDS and the hand-off views (GDS, LEF, Liberty at three corners, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | Every level from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make synth-trial` | Synthesis at 3, 4 and 5 channels for the channel count |

The test command is `make ci`. The build folder is `build/`; make it a link to
a folder outside the checkout if you want the results kept elsewhere. Stages
rerun only when the content of their inputs changes.

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the installed sign-off
command `signoff`, which judges every result and is the project's sign-off.
The synthesis, place-and-route, simulation and equivalence tools, their
versions and which step each runs are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, record timing and collision outcomes
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the tests that cover it
- [runs/](runs/): the run table and a record of each run that decided something
