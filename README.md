# cire: Compton image reconstruction engine

`cire` turns a stream of Compton cones into a deconvolved 64x64 far-field image. Eight
rasterizer lanes backproject each cone into one of two accumulated frames, and a
Richardson-Lucy loop deconvolves a closed frame with a point-spread kernel while counting
goes on in the other. The result leaves on a 64-bit valid/ready link, and a 32-bit
AHB-Lite slave on its own clock sets it up. The block is one flat level on IHP SG13G2 at
125 MHz, with 13 single-port SRAMs from the kit.

The same RTL builds two levels. `cire` has eight lanes and is the block of release 2.1.
`cire4` has four lanes for a lower-cost camera, and its top `cire4` wraps `cire` at
LANES = 4. It is the block of release 1.0 of `cire4`.

| level | lanes | top | state |
|---|---|---|---|
| `cire` | 8 | `cire` | release 2.1, signed off (runs 21, 22), and again at the two-level RTL (run 24) |
| `cire4` | 4 | `cire4`, the block at LANES = 4 | release 1.0 of `cire4`, signed off (run 46), release run SIGNOFF PASS (run 48) |

<img src="doc/layout.png" width="640" alt="routed cire: placed cells by unit, SRAM columns, the clk_core trunk and the spares of release 2.1">

The routed block of release 2.1 (`make picture` on the layout of run 21): placed cells
coloured by unit, the frame columns A0/B0 to A3/B3 of the two rasterizer slices, the work
banks W0 to W3 and the kernel RAM K of the deconvolution slice, the `clk_core` trunk and
spines from the southwest corner, and in magenta the 23 spare cells of the metal-only
change with the nets on their pins.

## Targets of `cire`

Release 2.1 adds an error interrupt (IRQ bits 2 and 3) to release 2.0 by a change in the
metal and via layers only. The figures are from run 21, in which `make signoff` with
`--record` in a clean checkout of commit `7a35cb8` built release 2.0's layout from its
commit, made the change and gave SIGNOFF PASS with the locked limits and the outline goal,
and every project script passed. Run 17 gives release 2.0's figures, and where the two
differ both are given. At the two-level RTL (commit `e9fccad`) sign-off passes again with
every figure of run 21 (run 24), and at the release commit of `cire4` (`96ebfda`) it gives
SIGNOFF PASS with 32 checks, release 2.1's DEF (sha256 `5fcbbcff...`) and every figure of run 21 (run 49). Releases, further figures and the history are in `doc/releases.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup, three modes and corners, 5% OCV, extracted | met at 125 MHz (test modes 20 MHz) | +0.492 ns (func, slow), +5.875 ns (shift, capture; +6.034 in run 17) | 21, sign-off `slack` |
| hold, three modes and corners | met | +0.095 ns (fast), +0.341 ns (slow) | 21, sign-off `slack` |
| event link input delay | 3.2 ns | constrained as given, met | 21, sign-off `sdc`, `slack` |
| image link output delay | 4.0 ns | constrained as given, met | 21, sign-off `sdc`, `slack` |
| AHB-Lite input and output delay | 9 ns | constrained as given, met | 21, sign-off `sdc`, `slack` |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.826 ns (slow, hand-off parasitics) | 21, `make check-clock` |
| `clk_core` skew, SRAM clock pins included | at most 0.6 ns | 0.296 ns, 0.589 ns with derates | 21, `make check-clock` |
| clock pin slew at typical | at most 150 ps (sign-off) | 141.4 ps (34.3 ps in run 17) | 21, sign-off `clocks` |
| static IR drop | at most 3% per rail | 0.33% on the worse rail | 21, sign-off `ir` |
| clock trunk segments below Metal4 | 0 | 0 (2,121 trunk nets) | 21, `make check-compliance` |
| block shapes on reserved Metal5 tracks | 0 | 0 | 21, `make check-compliance` |
| unpadded cells of five or more signal pins | 0 | 0 | 21, `make check-compliance` |
| outline | 1.4:1, 61% at the start, fixed at freeze | 3,007.20 x 2,155.44 um, 71.0% routed | 21, sign-off `goals` |
| metal-only change | release 2.0's base layers, placement, pins and outline kept | 0 cells changed, 60 nets routed again, only Metal1 to Metal4 and Via1 to Via3 differ | 21, sign-off `frozen`, `make mask-layers` |
| throughput | one event per 8,192/LANES cycles | 1,024 cycles at 8 lanes | 21, bench `+test=workload` |
| Richardson-Lucy pass at K = 15 | about 116,000 cycles at 8 lanes | 115,472 cycles | 21, bench `+test=k15` |
| size | about 105,000 instances (estimate), at most 115,000 synthesized for release 2.0 | 110,096 synthesized, 140,071 placed | 17, kept in 21 |
| DRC, LVS | clean, no waiver | 0 markers, LVS clean, 0 markers in the 862 extra rules | 21, sign-off `drc`, `lvs`; 20 |
| power on the workload | at most 170 mW, clock and sequential below release 1.1's | 141.6 mW (clock 44.2 mW, sequential 45.5 mW) | 21, sign-off `power` |

## Targets of `cire4`

In a clean checkout of commit `394e546`, `SIGNOFF_FLAGS=--record make LEVEL=cire4 signoff`
built the level from RTL to GDS, ran the whole sign-off of `signoff/cire4.toml` with the
locked limits, wrote and checked the hand-off views and ran every project check (run 46).
Every figure below is from that run unless its row says otherwise. Release 1.0 of `cire4`
is the block of commit `96ebfda`. The picture in
[doc/layout_cire4.png](doc/layout_cire4.png) is the release layout of run 46 (the picture
script of `make LEVEL=cire4 picture` on its final DEF).

| target | specification | measured | run |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, 10 of 10 steps | 46 |
| setup, three modes and corners, 5% OCV, extracted | met at 125 MHz (test modes 20 MHz) | +0.321 ns (func, slow), +6.499 ns (shift, capture) | 46, sign-off `slack` |
| hold, three modes and corners | met | +0.067 ns (fast), +0.257 ns (slow) | 46, sign-off `slack` |
| port budgets | as `cire` | constrained as given, met | 46, sign-off `sdc`, `slack` |
| throughput | one event per 8,192/LANES cycles | 2,048 cycles at 4 lanes, product 8,192 | 46, bench `+test=workload` |
| Richardson-Lucy pass at K = 15 | about 230,400 cycles, product with the lanes at most 937,280 | 230,669 cycles, product 922,676 | 46, bench `+test=k15` |
| size | about 76,000 cells planned (Specification, Size), locked ceiling 140,000 | 76,293 synthesized, 99,010 placed | 46, sign-off `size` |
| outline | 1.4:1, 61% at the start, fixed at freeze | 2,739.36 x 1,965.60 um, 72.2% routed | 46, sign-off `goals` |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.694 ns | 46, `make LEVEL=cire4 check-clock` |
| `clk_core` spread with derates | at most 0.6 ns with 50 ps of margin | 0.528 ns, 72 ps of margin (skew 0.235 ns) | 46, `make LEVEL=cire4 check-clock` |
| clock pin slew at typical | at most 150 ps | 57.5 ps | 46, sign-off `clocks` |
| static IR drop | at most 3% per rail | 0.42% on the worse rail | 46, sign-off `ir` |
| compliance (trunk below Metal4, reserved Metal5 tracks, unpadded cells) | 0, 0, 0 | 0 (1,856 trunk nets), 0, 0 | 46, `make LEVEL=cire4 check-compliance` |
| placed timing before the clock tree | about 5% of the period | -0.225 ns, 2.8% | 46, placement stage |
| global-route overflow at the route stage | none | 102 gcell edges, cleared by detailed routing (open) | 46, route stage |
| slow timing model, `clk_core` minimum period | within the 8 ns period | 7.757 ns (8.099 ns in run 44, before run 45's slew repair) | 46, `make LEVEL=cire4 handoff`; 44, 45 |
| DRC, LVS | clean, no waiver | 0 markers in the main rules, LVS clean; 0 markers in the extra rules | 46, sign-off `drc`, `lvs`; 47 |
| function checks | bench, coverage, mutants, faults | 12 runs pass, lines 99.9%, branches 98.5%, mutants 28 of 30 caught, faults 7 of 7 | 46, sign-off |
| power on the workload | (release 2.1: 141.6 mW) | 108.1 mW (clock 29.4, sequential 36.9, combinational 9.9, SRAM 31.9 mW) | 46, sign-off `power`, `make LEVEL=cire4 power-breakdown` |

## Status

The full lists of closed and open items of both levels, each with its figures and reason,
are in `doc/releases.rst`, section Status.

* `cire` closed: release 2.1's error interrupt, reviewed before its RTL and made as a
  metal-only change of 23 spare cells and 60 nets, with its own bench, faults and lockstep.
* Closed: CI of both levels (26 of 26 steps), and at `cire` the project's own checks,
  each seen to fail on a bad input.
* `cire` open: the `clk_core` spread keeps only 11 ps of margin, and the clock pin slew
  at release 2.1's synchronizer leaves little room on its leaf.
* `cire` open: no ATPG was run, and release 2.1's five new flops lie outside the chains.
* `cire` open: five mutants survive, crosstalk on the changed nets was not analysed, and
  the abstract was not tried in a chip-level router or antenna run.
* `cire4` closed: one RTL and one bench source for LANES in {4, 8}, the `clk_core` spread
  margin, placed timing and the slow timing model (runs 44 to 46), the error interrupt
  faults, the hand-off views, the extra DRC rules (0 markers, run 47) and the release run (SIGNOFF PASS, 31 checks, run 48).
* `cire4` open: 102 gcell edges over capacity at the route stage, the trunk repair's
  dependence on the router, the clock buffers' power, two surviving mutants, and no ATPG.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the steps of the two levels side by side. For each level it runs sign-off's
function checks with mutants and coverage, the error interrupt and table benches,
synthesis, `signoff run --early` on the netlist and on the placed DEF, the flow from RTL at
full size through the ECO stage, the floorplan check, the flow gate and the equivalence of
the last netlist. For `cire` it also runs the faults of `tests/faults`, the lockstep
against release 2.0, the release 2.0 base layout from its commit, the metal-only change,
the equivalence of the patched synthesized netlist and of the changed layout's netlist
with the RTL, and the compliance report of the change. The lockstep and the base layout
need the history of a full clone. CI ends with a count of passed and failed steps.

A clean clone of the release commit `96ebfda` ran `.ci/run` with an empty `HOME` in
1,809 s (30 minutes) while `make signoff` for `cire` ran beside it: 26 passed, 0 failed.
Alone, CI took 1,517 s at `20f2b12`. The later commits change documents and run records
only.

`make signoff` builds the block from a clean checkout to GDS, runs the whole sign-off and
every project check, and builds the hand-off views. `make LEVEL=cire4 signoff` does the
same for the four-lane level, with its power breakdown. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. The released block is built as `make base` (release 2.0's routed
layout from commit `ef2e364`, checked against the DEF that run 18 signed off), then
`make metal` (the change of `flow/metal_change.tcl`, spliced by `scripts/splice_def.py`).

Other targets are `make final` (GDS and DEF), `make layout` (the flow from RTL),
`make handoff`, `make mask-layers`, `make check-metal-paths`, the `check-*` targets for
the project's own checks, `make clock-stages`, `make power-sources`,
`make power-breakdown`, `make picture`, `make bench-irq`, `make bench-irq-long`,
`make bench-tables`, `make bench-lockstep` and `make bench-long`. `build/` holds every
result and is rebuilt from committed files, and a stage is redone when its inputs'
content changes.

Needed on the machine are the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools (`tools/README.rst` gives their versions and the
step each runs), Verilator, OpenROAD (hand-off parasitics), KLayout's Python module, the
IHP SG13G2 kit at `$PDK_ROOT` and the open flow's IHP platform files at `$FLOW_HOME`
(extraction rules and KLayout layer map).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cire4.sv` is the four-lane top |
| `designs/` | the design description of `cire4` (`design.json` is `cire`'s) |
| `tb/`, `tests/` | locked testbench and cases, error interrupt, table, frame maximum, four-state and scan shift benches, port trace, faults of the 2.1 RTL, open-item list (`tb/pending`) |
| `model/` | reference model and case generator |
| `constraints/` | the SDC for synthesis, layout and the three sign-off modes |
| `flow/` | layout stages (rules, floorplan, grid, placement, clock tree, routing, ECO), settings of each level (`settings.tcl`, `settings_cire4.tcl`), pin tables, the metal-only change of release 2.1 and its register list |
| `scripts/` | the project's own checks, view writers, GDS merge, picture, CI steps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, grid feed points |
| `doc/` | specification, interface, arithmetic, integration notes, review table, releases and open items |
| `runs/` | table of runs and a record of each deciding run |
