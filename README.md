# Nacrite-WVU

Nacrite-WVU (`nacrite`) is the cascaded warp-and-variance unit of a phone
SoC's multi-view depth processor, hardened as one flat block on ASAP7 at
937.5 ps (1,066.7 MHz) with six SRAM macros and about 53,000 placed cells. For
every pixel of a 16 x 16 reference tile it generates the stage's
inverse-depth hypotheses, projects each one into two source views, samples
both views bilinearly from a standard-cell window and returns an 8-channel
variance cost vector. This is release 1.0.1 (`runs/release_1.0.1.rst`):
the whole `signoff run signoff/nacrite.toml` on the GDS of run 16 gave
SIGNOFF PASS (`runs/signoff_16.rst`), and so did `signoff run --release`.
Against release 1.0 (run 15), its Liberty views are the parent's sign-off
views of the port paths, within 0.5 ps of flat timing on every port, and
its ECO stage repairs each corner with the port reference that sign-off
uses and keeps the clock tree's rules. The RTL, the north pin order and the
outline are frozen. What is open is listed under Status.

<img src="runs/release_1.0.1/routed.png" width="480" alt="Routed nacrite, run 16: warp and control in the west half, the four source banks and the channel in the east, u_ref and u_depth in the west half">

## Targets and results

The figures below come from run 16 (`runs/signoff_16.rst`): RTL commit
5be4a2e, flow commits db5f6fa and ffaf5d0 (hand-off views committed in
ffaf5d0), run 15's routed database, whose whole sign-off run (`make signoff
SIGNOFF_FLAGS=--record`, that is `signoff run signoff/nacrite.toml -j 8
--record`) gave SIGNOFF PASS with 29 checks passed and the others not
applicable. `runs/signoff.csv` holds that run's recorded figures (commit
0a7abea); the release report files are in `runs/release_1.0.1/`. Run 16
reused run 15's synthesis, placement, clock tree and routed database; its
sign-off run measured the rows below on run 16's build, and the other
sources name their run.

| Target | Specification | Measured (run 16) | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps, slack >= 0 | +7.1 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 5 ps for the parent (integration notes 3.3) | +14.2 ps at SS, +6.8 ps at FF | sign-off `slack`, `make check-parent` |
| Shift mode at 100 MHz | slack >= 0 | setup +5,174 ps, hold +6.8 ps | sign-off `slack` |
| Port registers from the mean clock arrival | at most 47 ps | 20.1 ps | sign-off `clocks` |
| `clk` tree, every sink at SS | gated groups within 25 ps, skew at most 60 ps | -12.5 to +18.9 ps, 50.4 ps, mean insertion 304.1 ps | `make check-clock` |
| Clock-pin slew at TT | at most 60 ps | 23.1 ps | sign-off `clocks` |
| Static IR drop, 3 mW and 1.5 mW per macro | at most 3% per rail | 1.83% (12.8 mV on VDD) | sign-off `ir` |
| Power on the workload, TT | | 52.8 mW, 34.6 mW of it in the macros | sign-off `power` |
| Cells | about 50,000 (ceiling 100,000) | 48,082 synthesized, 53,240 placed | sign-off `size`, `placement` |
| Issue interval over window hits | 2.0 cycles | 2.00 | bench `+test=hits` |
| Frame rate, 640x480 | at least 30 fps (7.72 cycles a vector) | 3.70 cycles a vector, 62.6 fps | bench `+test=workload` |
| Frame rate against hypothesis step | 30 fps at the supported 1/4 pixel | 62.6, 43.8 and 27.8 fps at 1/4, 1/2 and 1 pixel (1 pixel is a stated limit) | `make throughput` (specification 1.1) |
| Coverage | 90% of lines and branches | 100% and 99.6% | sign-off `coverage` |
| Window refill bound | at most 6 cycles | 5 cycles | `scripts/refill_bound.py` |
| SLVT share | at most 35% | 0.3% | `scripts/check_slvt.tcl` |
| Scan | 16 chains, full scan | 16 chains of 348 to 446 flops, shift simulation passes | `scripts/shift_sim.py` |
| Control outputs after reset | never unknown | known for 32 cycles after both resets | `scripts/xprop_sim.py` |
| Outline, utilization | 52% at floorplan, aspect 1.4 | 51.9%, 1.400; 55.6% placed | `scripts/check_floorplan.tcl`, sign-off `placement` |
| Pins | sides and north order of `constraints/pin_order.txt` | 462 pins as planned | `scripts/check_floorplan.tcl`, `make check-lef` |
| Signal and power layers | M1 to M7, M8 and M9 | as specified | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | run 16: 0 violations in 53 drc runs (default sample and 52 seeds, 218 of 234 windows); whole-die upper metals and the 6 windows undrawn on run 15 pass the project's checks; LVS passes | sign-off `drc`, `lvs`, `scripts/drc_undrawn.py` |
| Hand-off SDC against the block's constraints | within 1 ps | 0.000 ps at SS and FF in both modes | `make check-sdc` |
| Liberty views against flat timing at the parent | every port, setup and hold, SS and FF: view at most 0.5 ps above flat, at most 20 ps below | -0.4 to +0.3 ps | `make check-parent` |
| ECO stage's port-path hold at FF against the final block's | within 1 ps | 0.024 ps | `make check-eco-ports` |

The throughput row comes from `make throughput` (the bench at RTL 5be4a2e),
whose table is in the specification, section 1.1.

## Status

Closed:

- The specification (`doc/specification.rst`), the interface datasheet
  (`doc/interface.rst`), the integration notes (`doc/integration.rst`) and
  the review table (`doc/design_review.rst`), with every finding covered by
  a named test or run.
- The bit-exact model (`model/`), its generated cases (`tests/cases/`), the
  full-size RTL (`LANES` = 1) and the self-checking testbench (12 runs).
- The flow from RTL to GDS (`make signoff`), with scan, a balanced clock
  tree, routing, a routed-database ECO stage whose timing repairs run one
  corner a session and which keeps the clock tree's rules, fill,
  parasitics, timing views and GDS, and the whole sign-off run on its result
  (run 16, SIGNOFF PASS; `signoff run --release` PASS).
- The hand-off views in `views/` (LEF, Liberty views and minimum-delay views
  at SS, FF and TT, a stand-alone SDC for each mode and corner, the scan
  chain file), each compared with its rebuilt copy by the sign-off run, and
  the project's checks on them (`make checks`: LEF pins, hand-off SDC,
  chain file, and the views against flat timing on every port at the
  parent, SS and FF, setup and hold: -0.4 to +0.3 ps, bar +0.5 and -20 ps).
  The Liberty views are the parent's sign-off views of the port paths in
  `func` (integration notes, sections 1.2 and 3.3).
- The ECO stage's port-path hold at FF agrees with the final block's within
  0.024 ps (`make check-eco-ports`); the hand-made buffer of release 1.0 on
  `scan_in[3]` is gone.
- M7.W.2 over the SRAMs (run 13, seeds 2 and 3): the SRAM supply stacks
  are narrowed in `flow/pdn.tcl`; seeds 2 and 3 pass on run 15.
- Reproduction: release 1.0 was rebuilt byte for byte by one `make
  signoff` of 2 h 27 min 40 s from a clean clone (`runs/release_1.0.rst`,
  section 4); release 1.0.1 likewise by one `make signoff` of 3 h 18 min 10 s
  from a clean clone of commit 0a7abea, SIGNOFF PASS with the record check
  (`runs/release_1.0.1.rst`, section 8).
- RTL freeze: the RTL is frozen at commit 5be4a2e, and the north pin order
  and the outline (core 169.722 x 121.230 um, die 174.042 x 125.550 um) with
  it (`runs/runs.rst`, interface datasheet section 1.1). After the freeze
  an RTL change needs a reason from a report, a review or a failing test,
  named in its commit.
- CI runs the bench, coverage and mutants, the flow through global
  placement and the early sign-off.

Open and weak points:

- DRC: the command draws 47 of the die's 234 windows a seed, weighted by
  signal wires. On run 16's GDS, 53 whole drc runs (the default sample and
  52 of run 15's 62 cover seeds; ten were not run, for time) passed with 0
  violations and drew 218 windows; 16 were not drawn (`runs/signoff_16.rst`,
  section 4). On run 15, 63 runs drew 228. The project's `make drc-undrawn`
  (platform deck, every section) passes on the six windows no seed drew on
  run 15, with the stock rules of 13 runs (it failed with the default
  sample's alone), and `make drc-full-die` finds only stock rules; those
  are the project's checks, not a sign-off. The macros have no layout, so DRC and LVS see only their LEF
  pins.
- The router of the ECO stage rewires clock nets that the stage does not
  route again: 68 in run 16 (the 62 with a non-default rule among them),
  rules kept, which moved gated groups by -1.4 to +1.8 ps at SS
  (`make eco-clock`, `runs/signoff_16.rst` section 2). Holding the tree's
  wires would need them made special in a scratch session from the DEF.
- The narrower SRAM stacks dropped the stacks at the four M9 straps that
  overhang a macro edge; the drop rose from 1.59% to 1.83% (limit 3%).
- The Liberty views read the inputs' hold up to 0.31 ps better than flat
  timing (within the 0.5 ps bar), from their lumped input capacitance. They
  serve `func` only; scan shift is timed flat at the parent. A parent must
  read the minimum-delay views for hold: the others alone give each
  output's hold from its late path.
- Setup margin is 7.1 ps at SS (8.8 in run 15, lost to the ECO's other
  routing around the path); the endpoints of least slack are the
  interpolator and the variance unit's stage-3 trees into the cost
  registers, 26 cells deep (`runs/signoff_13/setup_endpoints.rpt`); a
  shallower tree needs an RTL change, and the RTL is frozen.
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
| `make handoff` | final DEF, netlist, SPEF at SS, FF and TT, Liberty views and minimum-delay views, LEF and GDS in `build/final/`, abstract, SDC for each mode and corner and chain file in `build/handoff/` |
| `make views-commit`, `release-record` | copy the rebuilt text views into `views/`; size and sha256 of GDS, netlist, DEF and SPEF |
| `make release-reports` | the release record's report files in `RELEASE_DIR` (after `make signoff` and `make images`) |
| `make drc-full-die` | the platform deck's M2 to M9 and V2 to V9 rules over the whole GDS, in `build/drc_full_die/` |
| `make drc-undrawn`, `drc-undrawn-selftest` | the platform deck, every section, on the windows that no sampled drc run drew (`DRC_WINDOWS`, after `make signoff`), in `build/drc_undrawn/`; its failing case |
| `make throughput` | cycles per vector and frame rate at hypothesis steps of 1/4, 1/2 and 1 pixel |
| `make checks`, `check-final`, `check-selftest` | the project's own checks (shift, four-state, SLVT, refill, clock report, LEF pins, hand-off SDC, chain file, the views against flat timing on every port at the parent, the ECO stage's port-path hold at FF) and their failing cases |
| `make eco-clock` | clock reports at SS of the tree, routed and ECO databases and the clock nets whose wires or rule the ECO changed, in `build/eco/clock/` |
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
| `tests/cases/` | generated test vectors (made by `model/gen_cases.py`), and in `views_1.0/` and `clock_wires/` the failing inputs of two checks, each with a README on its source |
| `constraints/` | SDC by mode and the pin order |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and report generators |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface datasheet and review table |
| `runs/` | the table of runs and their records |
