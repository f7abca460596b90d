# Nacrite-WVU

Nacrite-WVU (`nacrite`) is the cascaded warp-and-variance unit of a phone
SoC's multi-view depth processor, hardened as one flat block on ASAP7 at
937.5 ps (1,066.7 MHz) with six SRAM macros and about 53,000 placed cells. For
every pixel of a 16 x 16 reference tile it generates the stage's
inverse-depth hypotheses, projects each one into two source views, samples
both views bilinearly from a standard-cell window and returns an 8-channel
variance cost vector. The block is signed off: the whole `signoff run
signoff/nacrite.toml` on the routed GDS of run 10 gave SIGNOFF PASS
(`runs/signoff_10.rst`). The RTL, the north pin order and the outline are
frozen.

<img src="runs/signoff_10/routed.png" width="480" alt="Routed nacrite: warp and control in the west half, the four source banks and the channel in the east, u_ref and u_depth in the west half">

## Targets and results

The figures below come from run 10 (`runs/signoff_10.rst`): RTL commit
5be4a2e and flow commit 14cbb9a, put through `make signoff
SIGNOFF_FLAGS=--record`, whose whole sign-off run gave SIGNOFF PASS with 28
checks passed and the others not applicable. `runs/signoff.csv` holds that
run's recorded figures. `make signoff` from a clean clone of commit 20eb28d
repeated the same figures and SIGNOFF PASS in 66 minutes.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps, slack >= 0 | +15.7 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +1.2 ps at SS, +0.7 ps at FF | sign-off `slack` |
| Shift mode at 100 MHz | slack >= 0 | setup +5,121 ps, hold +0.7 ps | sign-off `slack` |
| Port registers from the mean clock arrival | at most 47 ps | 28.0 ps | sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 52.2 ps | sign-off `clocks` |
| Static IR drop, 3 mW and 1.5 mW per macro | at most 3% per rail | 1.59% (11.1 mV on VDD) | sign-off `ir` |
| Power on the workload, TT | | 52.7 mW, 34.6 mW of it in the macros | sign-off `power` |
| Cells | about 50,000 (ceiling 100,000) | 48,082 synthesized, 53,195 placed | sign-off `size`, `placement` |
| Issue interval over window hits | 2.0 cycles | 2.00 | bench `+test=hits` |
| Frame rate, 640x480 | at least 30 fps (7.72 cycles a vector) | 3.70 cycles a vector, 62.6 fps | bench `+test=workload` |
| Coverage | 90% of lines and branches | 100% and 99.6% | sign-off `coverage` |
| Window refill bound | at most 6 cycles | 5 cycles | `scripts/refill_bound.py` |
| SLVT share | at most 35% | 0.3% | `scripts/check_slvt.tcl` |
| Scan | 16 chains, full scan | 16 chains of 348 to 446 flops, shift simulation passes | `scripts/shift_sim.py` |
| Control outputs after reset | never unknown | known for 32 cycles after both resets | `scripts/xprop_sim.py` |
| Outline, utilization | 52% at floorplan, aspect 1.4 | 51.9%, 1.400; 55.6% placed | `scripts/check_floorplan.tcl`, sign-off `placement` |
| Pins | sides and north order of `constraints/pin_order.txt` | 462 pins as planned | `scripts/check_floorplan.tcl` |
| Signal and power layers | M1 to M7, M8 and M9 | as specified | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations, LVS passes | sign-off `drc`, `lvs` |

## Status

Closed:

- The specification (`doc/specification.rst`), the interface datasheet
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with
  every finding covered by a named test or run.
- The bit-exact model (`model/`), its generated cases (`tests/cases/`), the
  full-size RTL (`LANES` = 1) and the self-checking testbench (12 runs).
- The flow from RTL to GDS (`make signoff`), with scan, clock trees, routing,
  a routed-database ECO stage, fill, parasitics, timing views and GDS, and
  the whole sign-off run on its result (run 10, SIGNOFF PASS).
- RTL freeze: the RTL is frozen at commit 5be4a2e, and the north pin order
  and the outline (core 169.722 x 121.230 um, die 174.042 x 125.550 um) with
  it (`runs/runs.rst`, interface datasheet section 1.1). After the freeze
  an RTL change needs a reason from a report, a review or a failing test,
  named in its commit.
- CI runs the bench, coverage and mutants, the flow through global
  placement and the early sign-off.

Open and weak points:

- Hold has +0.7 ps at FF and +1.2 ps at SS. Flat timing at the parent reads
  hold inside a block a few picoseconds worse than the block alone, so the
  parent must time the block flat, or the block needs a hold margin and
  another run.
- The ECO stage cannot yet add cells to the routed block. A trial with a
  5 ps hold margin (run 11) added 3 hold buffers, and detailed routing then
  stopped with DRT-1231 on a pin of an untouched net. The stage's retry
  reads the router's log, which `log_begin` left empty, so it stopped too.
- The DRC deck ran on 47 of the die's 234 windows, as `signoff` samples a
  die of this size. The macros have no layout, so DRC and LVS see only their
  LEF pins.
- The `clk` tree has 54 ps of `clock_skew_ns` in sign-off, and up to 208 ps
  of setup skew between clock gates and registers after the tree, because
  the tree builder clocks the 28 clock gates as macro sinks. It costs 1,119
  hold buffers.
- One mutant survives although the mutant bars pass: bit 26 of Booth digit
  8 in the warp's projection trees stuck at 1. That digit reads r1[16:15],
  which is 01 for every point inside range, so no input reaches it.
- The warp is about 19,000 cells against the plan's 14,000, and the
  interpolator about 6,250 against 5,000.
- No timing view of the block has been checked at a parent level.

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
| `make scan`, `cts`, `route`, `eco`, `finish` | `build/scan.odb`, `cts.odb`, `routed.odb`, `eco.odb`, `final/nacrite.odb` |
| `make handoff` | final DEF, netlist, SPEF, Liberty, LEF and GDS in `build/final/` |
| `make checks`, `check-final`, `check-selftest` | the project's own checks and their failing cases |
| `make signoff` | everything to GDS, the project's checks and the whole sign-off run in `build/signoff/nacrite/` (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`) |
| `make images` | routed layout, congestion and IR-drop pictures in `build/images/`, after `make signoff` |
| `make stage-report`, `image` | stage timing report and placed layout picture |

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
