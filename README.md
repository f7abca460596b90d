# Nacrite-WVU

Nacrite-WVU (`nacrite`) is the cascaded warp-and-variance unit of a phone
SoC's multi-view depth processor, hardened as one flat block on ASAP7 at
937.5 ps (1,066.7 MHz) with six SRAM macros and about 51,000 placed cells. For
every pixel of a 16 x 16 reference tile it generates the stage's
inverse-depth hypotheses, projects each one into two source views, samples
both views bilinearly from a standard-cell window and returns an 8-channel
variance cost vector. The block is not signed off: placement meets timing,
and routing and the whole sign-off run are open (see Status).

<img src="runs/place_6.png" width="420" alt="Placed nacrite: warp and control in the west half, the four source banks and the channel in the east, u_ref and u_depth in the west half">

## Targets and results

The figures below come from run 6 (`runs/place_6.rst`) on RTL commit
5be4a2e, and from `signoff run --only lock,design,bench,coverage,mutants`
(`make function`) on commit 3fa9ebe.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps, slack >= 0 | +2.2 ps placed, +0.4 ps after the clock tree, +0.1 ps after repair on the global-route estimate (not routed) | run 6 |
| Placed timing bar of the trial netlist | WNS no worse than -47 ps | +2.2 ps | run 6 |
| Hold at SS and FF | slack >= 0 | +7.6 ps after the tree, +9.9 ps after repair on the global-route estimate | run 6 |
| Cells | about 50,000 (ceiling 100,000) | 52,631 synthesized, 50,869 placed | runs 1, 6 |
| Issue interval over window hits | 2.0 cycles | 2.00 | bench `+test=hits` |
| Frame rate, 640x480 | at least 30 fps (7.72 cycles a vector) | 3.70 cycles a vector, 62.6 fps | bench `+test=workload` |
| Window refill bound | at most 6 cycles | 5 cycles | `scripts/refill_bound.py` |
| Starting utilization, aspect | 52%, 1.4 | 52.1%, 1.400 | `scripts/check_floorplan.tcl` |
| Bank channel utilization | at most 55% | 46.2% | run 6 |
| SLVT share | at most 35% | 0.2% placed | run 6 |
| Scan | 16 chains, full scan | 16 chains (14 on `clk`, 2 on `hclk`) | run 6 |
| Static IR drop | at most 3% per rail | not measured (hand estimate 2.0%) | `doc/specification.rst` section 8 |
| Signal and power layers | M1 to M7, M8 and M9 | M1 to M7 in the flow settings | `scripts/check_floorplan.tcl` |

## Status

Closed:

- The specification (`doc/specification.rst`), the interface datasheet
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- The bit-exact model (`model/`) and its generated cases (`tests/cases/`).
- The full-size RTL with `LANES` = 1. All 12 bench runs pass in `signoff run
  --only lock,design,bench`. Coverage passes (90% lines and branches) and
  mutants pass (`signoff run --only mutants`), and CI runs all three.
- Constraints for `func` and `shift`, and the flow through placement meeting
  the -47 ps bar. `signoff run --early` on the globally placed database
  passes (lock, placement taps, exceptions, constrained, sdc).

Open:

- Detailed routing, the final database, GDS, parasitics and the whole
  `signoff run signoff/nacrite.toml` have not completed on the full design.
  Routing of run 6 stalled at 22,108 violations, nearly all M3 shorts under
  the grid's rail-to-M9 via stacks. The stacks were narrowed to two cuts a
  layer, and run 7 from the grid on converges: 13,593, 1,921 and 1,345
  violations after iterations 0 to 2, against 58,655, 22,835 and 22,108,
  and two M4 spacing violations from the eighth iteration on
  (`runs/route_7.rst`). Its routing had not finished when this README was
  written. After the tree and repair on the global-route estimate, run 6 stood at
  +0.1 ps setup and +9.9 ps hold, with 195 ps of `clk` skew because the
  tree builder clocks the 28 clock gates as macro sinks.
- Static IR drop, power, DRC, LVS, equivalence and crossings are not yet run.
  The `[[crossing]]` entries of `signoff/nacrite.toml` are not written yet.
- One mutant survives although the mutant bars pass: bit 26 of Booth digit
  8 in the warp's projection trees stuck at 1. That digit reads r1[16:15],
  which is 01 for every point inside range, so no input reaches it; the
  tool's proof did not finish in time to set it aside.
- RTL freeze and the frozen north pin order and outline wait for the
  routed run.
- The warp is about 19,000 cells against the plan's 14,000, and the
  interpolator about 6,250 against 5,000.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and
Python 3 with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from `signoff` counts as
signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the bench,
coverage and mutants through `signoff`, the flow through global placement
with its constraint, macro and supply checks and the floorplan check,
`signoff run --early` on the placed database, and the floorplan check's
failing case. `make signoff` rebuilds everything from a clean checkout to GDS
and runs the whole sign-off and the project's own checks (`make checks`).

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `pdn`, `global_place`, `place` | `build/synth/nacrite.v`, `build/*.odb` |
| `make scan`, `cts`, `route`, `finish` | `build/scan.odb`, `cts.odb`, `routed.odb`, `final/nacrite.odb` |
| `make handoff` | final DEF, netlist, SPEF, Liberty, LEF and GDS in `build/final/` |
| `make checks`, `check-selftest` | the project's own checks and their failing cases |
| `make stage-report`, `image` | stage timing report and layout picture |

`build/` is created by make and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and the simulation models of the kit's macros and clock gate |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated test vectors (made by `model/gen_cases.py`) |
| `constraints/` | SDC by mode and the pin order |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface datasheet and review table |
| `runs/` | the table of runs and their records |
