# Nacrite-WVU

Nacrite-WVU (`nacrite`) is the cascaded warp-and-variance unit of a phone
SoC's multi-view depth processor, hardened as one flat block on ASAP7 at
937.5 ps (1,066.7 MHz) with six SRAM macros and about 53,000 placed cells. For
every pixel of a 16 x 16 reference tile it generates the stage's
inverse-depth hypotheses, projects each one into two source views, samples
both views bilinearly from a standard-cell window and returns an 8-channel
variance cost vector. The current release is release 1.1.2, run 20
(`runs/release_1.1.2.rst`), and it is signed off: one `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 6dcaac4 passed end to
end, with SIGNOFF PASS and every project check passing. Release 1.1.2 is
release 1.1.1 with new minimum-delay views, in which each data input
carries its net's effective capacitance for the SDC's driving cell
(commit 6dcaac4); run 20 rebuilt run 19's layout byte for byte, apart
from the date stamps of the GDS and SPEF. `signoff run --release` passed at commit
6bc17a3 (30 checks, the record 18 of 18).
The north pin order and the outline are frozen, and the RTL is frozen at
commit 8650440. Release 1.1.1 (`runs/release_1.1.1.rst`, run 19) stays
buildable from commit 59e8eb5, release 1.1 (`runs/release_1.1.rst`, run
18) from commit 6c74995, and release 1.0.1 (`runs/release_1.0.1.rst`, run
16) from commit f379d69.

<img src="runs/release_1.1.2/routed.png" width="480" alt="Routed nacrite, run 20: warp and control in the west half, the four source banks and the channel in the east, u_ref and u_depth in the west half">

## Targets and results

The figures below come from run 20 (`runs/release_1.1.2.rst`): RTL commit
8650440 and the flow of commit 6dcaac4, built from synthesis at 8 threads
by one `make signoff SIGNOFF_FLAGS=--record` on a clean clone, whose
sign-off run gave SIGNOFF PASS with 28 checks passed and the others not
applicable (`lock` passed from the project's checkout). Run 20 repeats
run 19 byte for byte, so run 19's report excerpts
(`runs/release_1.1.1/`) hold for it too; `runs/signoff.csv` holds the
figures and `runs/release_1.1.2/` the report excerpts. Rows whose source
is another run name it.

| Target | Specification | Measured (run 20) | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 28 ps uncertainty | 937.5 ps, slack >= 0 | +9.2 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 5 ps for the parent (integration notes 3.3) | +9.7 ps at SS, +8.0 ps at FF | sign-off `slack`, `make check-parent` |
| Shift mode at 100 MHz | slack >= 0 | setup +5,182 ps, hold +8.0 ps | sign-off `slack` |
| Port registers from the mean clock arrival | at most 47 ps | 25.6 ps | sign-off `clocks` |
| `clk` tree, every sink at SS | gated groups within 25 ps, skew at most 60 ps | -24.7 to +17.9 ps, 55.6 ps, mean insertion 307.5 ps | `make check-clock` |
| Clock-pin slew at TT | at most 60 ps | 25.0 ps | sign-off `clocks` |
| Static IR drop, 3 mW and 1.5 mW per macro | at most 3% per rail | 1.77% (12.4 mV on VDD), 1.68% on VSS | sign-off `ir` |
| Power on the workload, TT | | 53.1 mW, 34.6 mW of it in the macros | sign-off `power` |
| Cells | about 50,000 (ceiling 100,000) | 48,197 synthesized, 54,711 placed (1,372 spare cells) | sign-off `size`, `placement` |
| Issue interval over window hits | 2.0 cycles | 2.00 | bench `+test=hits` |
| Frame rate, 640x480 | at least 30 fps (7.72 cycles a vector) | 3.70 cycles a vector, 62.6 fps | bench `+test=workload` |
| Frame rate against hypothesis step | 30 fps at the supported 1/4 pixel | 62.6, 43.8 and 27.8 fps at 1/4, 1/2 and 1 pixel (1 pixel is a stated limit) | `make throughput` (specification 1.1) |
| Coverage | 90% of lines and branches | 100% and 99.6% | sign-off `coverage` |
| Window refill bound | at most 6 cycles | 5 cycles | `scripts/refill_bound.py` |
| SLVT share | at most 35% | 0.3% | `scripts/check_slvt.tcl` |
| Scan | 16 chains, full scan | 16 chains of 348 to 446 flops, shift simulation passes | `scripts/shift_sim.py` |
| Control outputs after reset | never unknown | known for 32 cycles after both resets | `scripts/xprop_sim.py` |
| Outline, utilization | 52% at floorplan, aspect 1.4 | 51.9%, 1.400; 56.4% placed | `scripts/check_floorplan.tcl`, sign-off `placement` |
| Pins | sides and north order of `constraints/pin_order.txt` | 462 pins as planned | `scripts/check_floorplan.tcl`, `make check-lef` |
| Signal and power layers | M1 to M7, M8 and M9 | as specified | sign-off `routing` |
| DRC, LVS | no class of error beyond a stock block's | run 20: the default sample passes; on run 19's GDS, equal to run 20's but for its dates, 12 drc runs pass (default sample and 11 seeds), drawing 170 of 234 windows, and the other 64 pass `make drc-undrawn` (the project's check); LVS passes | sign-off `drc`, `lvs`, `make drc-undrawn` |
| Hand-off SDC against the block's constraints | within 1 ps | 0.000 ps at SS and FF in both modes | `make check-sdc` |
| Liberty views against flat timing at the parent | every port, setup and hold, SS and FF, both clock edges: view at most 0.5 ps above flat, at most 20 ps below | -6.3 to +0.15 ps, clocks driven by BUFx12 directly and at an 80 ps edge | `make check-parent` |
| ECO stage's port-path hold at FF against the final block's | within 1 ps | 0.524 ps | `make check-eco-ports` |
| Spare groups | every logic cell within 15 um | 98 groups, 2.25% of the logic cell area, farthest cell 13.28 um | `make check-spares` |
| Clock nets rewired by the ECO stage | none that a change does not reach | 0 of 933 | `make eco-clock` |
| Supply stacks over the macros | each strap crossing a stripe has its stack, or its reason is listed; pads and cuts regular | 4 of 8 bank-edge crossings stacked, the 4 at the pin edges left out; every pad and cut regular | `flow/pdn.tcl` log, `make check-stacks` |
| Metal-only changes | base layers unchanged, equivalent, routed clean | run 18 (release 1.1, commit 6c74995): revision 0x01 and a gate-level change on copies of run 18, the stage's own checks and seven sign-off checks pass; not run on runs 19 and 20 | `make metal-eco` (`runs/release_1.1.rst`, section 5) |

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
  corner a session and which holds every clock net's wires and rules
  through its route, spare-cell groups and revision cells, fill,
  parasitics, timing views and GDS, the project's checks and the whole
  sign-off run on its result: run 20, one `make signoff` from a clean
  clone, passed end to end with SIGNOFF PASS in 1 h 53 min 15 s.
- Spare cells: 98 groups of 14 cells on run 20, 2.25% of the logic cell
  area, every logic cell within 13.28 um of a group (bar 15 um), the flops
  clocked from their
  neighbours' clock nets and off the chains (`make check-spares`,
  specification 7.4).
- Metal revision: the ID register's low byte comes from eight tie-cell
  pairs, 0x00 in the base layers (interface datasheet section 6,
  specification 7.5).
- The ECO stage rewires no clock net that no change reaches: 0 of 933 on
  run 20 (68 in run 16), `make eco-clock`.
- The metal-only ECO stage (`flow/metal_eco.tcl`, `make metal-eco`) with
  its own checks of cells, base-layer XOR, equivalence by `signoff`, router
  and opens, and clock wires, each seen to fail on its bad input; both test
  cases (`tests/cases/metal_eco_*`) pass them on copies of run 18, and
  seven checks of `signoff/nacrite_metal_eco.toml` (slack in both modes at
  SS, TT and FF, routing, frozen, equivalence, LVS, parasitics,
  electrical). The cases were written for run 18's layout and run at
  commit 6c74995 (release 1.1); they are outside the build and CI, and
  were not run on runs 19 and 20.
- The hand-off views in `views/` (LEF, Liberty views and minimum-delay views
  at SS, FF and TT, a stand-alone SDC for each mode and corner, the scan
  chain file), each compared with its rebuilt copy by the sign-off run, and
  the project's checks on them (`make checks`: LEF pins, hand-off SDC,
  chain file, and the views against flat timing on every port at the
  parent, SS and FF, setup and hold, with the clocks driven by a BUFx12
  directly and at an 80 ps edge: -6.3 to +0.15 ps on run 20, bar +0.5 and
  -20 ps). The tables are indexed by the clock pin's transition, and each
  data input's capacitance in the minimum-delay views is its net's
  effective capacitance for the SDC's driving cell.
  The Liberty views are the parent's sign-off views of the port paths in
  `func` (integration notes, sections 1.2 and 3.3).
- The ECO stage's port-path hold at FF agrees with the final block's within
  0.524 ps on run 20 (`make check-eco-ports`); the hand-made buffer of release 1.0 on
  `scan_in[3]` is gone.
- M7.W.2 over the SRAMs (run 13, seeds 2 and 3): the SRAM supply stacks
  are narrowed in `flow/pdn.tcl`; seeds 2 and 3 pass on run 15.
- Bank-edge stacks (run 17, seeds 2 and 3): the stacks copied to the
  straps over the source banks' outer edges stand at the strap's centre
  with pdngen's patches (specification 8); `make check-stacks` passes on
  runs 18, 19 and 20. On run 19's GDS, which run 20's equals but for its
  dates, twelve drc runs of the command pass (the default sample and seeds
  1, 2, 3, 29, 69, 23, 13, 96, 12, 124 and 35), and every one of the 234
  windows is drawn by one of them or passed by `make drc-undrawn`
  (`runs/release_1.1.1.rst`, section 5).
- Reproduction: release 1.0 was rebuilt byte for byte by one `make
  signoff` of 2 h 27 min 40 s from a clean clone (`runs/release_1.0.rst`,
  section 4); release 1.0.1 likewise by one `make signoff` of 3 h 18 min 10 s
  from a clean clone of commit 0a7abea, SIGNOFF PASS with the record check
  (`runs/release_1.0.1.rst`, section 8).
  Release 1.1 was rebuilt by one `make signoff SIGNOFF_FLAGS=--record` of
  2 h 25 min 0 s (on a shared machine) from a clean clone of commit
  6c74995, SIGNOFF PASS, its database, netlist, DEF and views byte for byte
  run 18's (`runs/release_1.1.rst`, section 8). Release 1.1.2 is one
  `make signoff SIGNOFF_FLAGS=--record` of 1 h 53 min 15 s from a clean
  clone of commit 6dcaac4, which repeated run 19's databases, netlist and
  DEF byte for byte (`runs/release_1.1.2.rst`, section 4).
- RTL freeze: the RTL was frozen at commit 5be4a2e and changed twice after
  it, for the metal revision (commit f2093a7) and for writes cut by
  `hresetn` (commit 8650440), and the north pin order
  and the outline (core 169.722 x 121.230 um, die 174.042 x 125.550 um) with
  it (`runs/runs.rst`, interface datasheet section 1.1). After the freeze
  an RTL change needs a reason from a report, a review or a failing test,
  named in its commit.
- CI runs the bench, coverage and mutants, the flow through global
  placement and the early sign-off.

Open and weak points:

- The minimum-delay views' input capacitance is measured for the SDC's
  driving cell, and `make check-parent` drives the inputs from
  `DFFHQNx1_ASAP7_75t_L` registers; stronger drivers at the block's inputs
  have not been measured against flat timing (integration notes, section
  1.2).
- DRC of the 64 windows that no passing drc run drew on run 19's GDS rests on
  `make drc-undrawn`, the project's stand-in, not on the command
  (`runs/release_1.1.1.rst`, section 5); it counts without judging markers
  between two shapes of a macro's LEF abstract.
- DRC: the command draws 47 of the die's 234 windows a seed, weighted by
  signal wires; `make drc-undrawn` (the platform deck on the windows that
  no run drew) and `make drc-full-die` are the project's checks, not a
  sign-off. The macros have no layout, so DRC and LVS see only their LEF
  pins.
- SRAM supply stacks: four of the eight strap crossings over bank edges
  (the banks' pin edges) have no stack, because stacks there stopped the
  router at 83 violations in run 17's first route. Drop is 1.77% on VDD
  and 1.68% on VSS on run 20 (limit 3%).
- A revision bit is flipped by rerouting its net: on run 18's revision copy
  the flip differs on M1, V1, M2, V2 and M3. The pair is not laid out so
  that one change in one layer flips it.
- `clk` at SS on run 20: skew 55.6 ps against the 60 ps design value, and
  the earliest gated group 24.7 ps from the ungated mean against 25 ps,
  with the 196 spare flops on the tree.
- The logic metal-only test case leaves its spare flop off the scan chains;
  the scan hook-up of a production fix was not exercised.
- The metal-only copies were judged by DRC only in a sample that draws the
  window of their change (`runs/release_1.1.rst`, section 5).
- The ECO stage leaves held clock pins without preferred access points,
  and the router does not apply non-default-rule spacing to held wires.
- The Liberty views serve `func` only; scan shift is timed flat at the
  parent. A parent must
  read the minimum-delay views for hold: the others alone give each
  output's hold from its late path.
- Setup margin is 9.2 ps at SS on run 20 (23.2 ps in run 18); the path of
  least slack runs from the variance's stage-3 compressor tree to the cost
  registers.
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
`$FLOW_HOME/platforms/asap7`. The block is signed off when one `make
signoff` from a clean checkout gives SIGNOFF PASS from `signoff` and the
project's own checks in it pass; until then each miss stands in
`signoff/pending` with its figure.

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
| `make metal-eco CASE=NAME`, `check-metal-eco-selftest` | a metal-only change list of `tests/cases/NAME` on a copy of the final database, its checks and their failing cases, in `build/metal_eco/NAME/` (`METAL_ECO_DIR`) |
| `make check-spares` | distance from every logic cell to a spare group, histogram and picture in `build/reports/spares/` |
| `make check-stacks`, `check-stacks-selftest` | supply pads and cuts over the macros, in `build/stacks/`; its failing case |
| `make signoff` | everything to GDS, the project's checks and the whole sign-off run in `build/signoff/nacrite/` (`SIGNOFF_JOBS`, `SIGNOFF_FLAGS=--record`) |
| `make images` | routed layout, congestion and IR-drop pictures in `build/images/`, after `make signoff` |
| `make stage-report`, `image` | stage timing report and placed layout picture |

`build/` is created by make and is never committed. The back-end stages run at `BACKEND_THREADS` = 8; a rebuild repeats the databases only at the same count.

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
