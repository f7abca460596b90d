# Nacrite-WVU

Nacrite-WVU (`nacrite`) is the cascaded warp-and-variance unit of a phone
SoC's multi-view depth processor, hardened as one flat block on ASAP7 at
937.5 ps (1,066.7 MHz) with six SRAM macros and about 53,000 placed cells. For
every pixel of a 16 x 16 reference tile it generates the stage's
inverse-depth hypotheses, projects each one into two source views, samples
both views bilinearly from a standard-cell window and returns an 8-channel
variance cost vector. The block is signed off: the whole `signoff run
signoff/nacrite.toml` on the routed GDS of run 13 gave SIGNOFF PASS
(`runs/signoff_13.rst`), with a balanced `clk` tree and a hold margin for
flat timing at the parent. The RTL, the north pin order and the outline are
frozen. Release 1.0 is not declared yet (see Status).

<img src="runs/signoff_13/routed.png" width="480" alt="Routed nacrite: warp and control in the west half, the four source banks and the channel in the east, u_ref and u_depth in the west half">

## Targets and results

The figures below come from run 13 (`runs/signoff_13.rst`): RTL commit
5be4a2e, flow commit 1a4211c (views committed at 0a45099), whose whole
sign-off run (`signoff run signoff/nacrite.toml -j 8 --record`) gave SIGNOFF
PASS with 29 checks passed and the others not applicable.
`runs/signoff.csv` holds that run's recorded figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps, slack >= 0 | +14.7 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 5 ps for the parent (integration notes 3.3) | +11.8 ps at SS, +6.6 ps at FF | sign-off `slack`, `make check-parent` |
| Shift mode at 100 MHz | slack >= 0 | setup +5,174 ps, hold +6.6 ps | sign-off `slack` |
| Port registers from the mean clock arrival | at most 47 ps | 24.7 ps | sign-off `clocks` |
| `clk` tree, every sink at SS | gated groups within 25 ps, skew at most 60 ps | -15.5 to +21.7 ps, 57.0 ps, mean insertion 303.7 ps | `make check-clock` |
| Clock-pin slew at TT | at most 60 ps | 21.6 ps | sign-off `clocks` |
| Static IR drop, 3 mW and 1.5 mW per macro | at most 3% per rail | 1.59% (11.1 mV on VDD) | sign-off `ir` |
| Power on the workload, TT | | 52.8 mW, 34.6 mW of it in the macros | sign-off `power` |
| Cells | about 50,000 (ceiling 100,000) | 48,082 synthesized, 53,227 placed | sign-off `size`, `placement` |
| Issue interval over window hits | 2.0 cycles | 2.00 | bench `+test=hits` |
| Frame rate, 640x480 | at least 30 fps (7.72 cycles a vector) | 3.70 cycles a vector, 62.6 fps | bench `+test=workload` |
| Frame rate against hypothesis step | 30 fps at the supported 1/4 pixel | 62.6, 43.8 and 27.8 fps at 1/4, 1/2 and 1 pixel (1 pixel is a stated limit) | `make throughput` |
| Coverage | 90% of lines and branches | 100% and 99.6% | sign-off `coverage` |
| Window refill bound | at most 6 cycles | 5 cycles | `scripts/refill_bound.py` |
| SLVT share | at most 35% | 0.3% | `scripts/check_slvt.tcl` |
| Scan | 16 chains, full scan | 16 chains of 348 to 446 flops, shift simulation passes | `scripts/shift_sim.py` |
| Control outputs after reset | never unknown | known for 32 cycles after both resets | `scripts/xprop_sim.py` |
| Outline, utilization | 52% at floorplan, aspect 1.4 | 51.9%, 1.400; 55.6% placed | `scripts/check_floorplan.tcl`, sign-off `placement` |
| Pins | sides and north order of `constraints/pin_order.txt` | 462 pins as planned | `scripts/check_floorplan.tcl` |
| Signal and power layers | M1 to M7, M8 and M9 | as specified | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | 0 violations on the 47 windows drawn, 26,887 stock markers; LVS passes | sign-off `drc`, `lvs` |

## Status

Closed:

- The specification (`doc/specification.rst`), the interface datasheet
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with
  every finding covered by a named test or run.
- The bit-exact model (`model/`), its generated cases (`tests/cases/`), the
  full-size RTL (`LANES` = 1) and the self-checking testbench (12 runs).
- The flow from RTL to GDS (`make signoff`), with scan, clock trees, routing,
  a routed-database ECO stage, fill, parasitics, timing views and GDS, and
  the whole sign-off run on its result (run 13, SIGNOFF PASS), and the
  hand-off views in `views/` (LEF, Liberty at SS, FF and TT, stand-alone SDC
  for each mode, scan chain file).
- RTL freeze: the RTL is frozen at commit 5be4a2e, and the north pin order
  and the outline (core 169.722 x 121.230 um, die 174.042 x 125.550 um) with
  it (`runs/runs.rst`, interface datasheet section 1.1). After the freeze
  an RTL change needs a reason from a report, a review or a failing test,
  named in its commit.
- CI runs the bench, coverage and mutants, the flow through global
  placement and the early sign-off.

Open and weak points:

- Release 1.0 is not declared: `signoff run --release`, the release record
  and a repeat of `make signoff` from a clean clone of the release commit
  have not been run on run 13's layout.
- The DRC deck ran on the command's default sample of 47 of the die's 234
  windows. Further seeds were enumerated on run 10's layout only (41 seeds
  drew 167 windows, none of the windows that lie wholly on the macros), and
  the runs that would draw every window of run 13's layout were not made.
  Two of four further seeds on run 13's layout (2 and 3) failed on M7.W.2,
  the maximum horizontal width of M7, with 21 markers each over the east
  SRAM bank (x 166 to 171 um), a rule that stock blocks do not break. Its
  cause is not found and not fixed (`runs/signoff_13.rst`, section 6), so
  the block is signed off only on the command's default DRC sample.
  The macros have no layout, so DRC and LVS see only their LEF pins.
- `make check-sdc` fails: the hand-off SDC reads port paths up to 2.0 ps
  away from the block's own constraints (limit 1 ps), because it resolves
  the port delays against one reference register for both corners. It is
  listed in `signoff/pending`.
- The Liberty views read port paths up to 44 ps more setup and 16 ps more
  hold than flat timing (`make check-parent`), because `write_timing_model`
  puts no derate on check arcs. Port paths must be signed off flat at the
  parent (integration notes, section 3.3).
- The ungated `clk` registers alone spread over about 45 ps at SS, so the
  skew over every sink (57.0 ps) is near its 60 ps design value although the
  gated groups now lie within 25 ps of the ungated mean.
- The setup endpoints of least slack are the variance unit's stage-3 trees
  into the cost registers, 26 cells deep (`runs/signoff_13/setup_endpoints.rpt`);
  a shallower tree needs an RTL change, and the RTL is frozen.
- One mutant survives although the mutant bars pass: bit 26 of Booth digit
  8 in the warp's projection trees stuck at 1. That digit reads r1[16:15],
  which is 01 for every point inside range, so no input reaches it.
- The warp is about 19,000 cells against the plan's 14,000, and the
  interpolator about 6,250 against 5,000.
- Fills run at half rate once the first tile is full (1,408 cycles a tile
  set at stages 2 and 3, against 832 beats).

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
| `make handoff` | final DEF, netlist, SPEF at SS, FF and TT, Liberty, LEF and GDS in `build/final/`, abstract, SDC and chain file in `build/handoff/` |
| `make views-commit`, `release-record` | copy the rebuilt text views into `views/`; size and sha256 of GDS, netlist, DEF and SPEF |
| `make throughput` | cycles per vector and frame rate at hypothesis steps of 1/4, 1/2 and 1 pixel |
| `make checks`, `check-final`, `check-selftest` | the project's own checks (shift, four-state, SLVT, refill, clock report, LEF pins, hand-off SDC, chain file, parent-level flat timing) and their failing cases |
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
