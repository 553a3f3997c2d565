# cire: Compton image reconstruction engine

`cire` turns a stream of Compton cones into a deconvolved 64x64 far-field image. Eight
rasterizer lanes backproject each cone into one of two accumulated frames, and a
Richardson-Lucy loop deconvolves a closed frame with a point-spread kernel while counting
goes on in the other. The result leaves on a 64-bit valid/ready link, and a 32-bit
AHB-Lite slave on its own clock sets it up. The block is one flat level on IHP SG13G2 at
125 MHz, with 13 single-port SRAMs from the kit.

The same RTL builds two levels. `cire` has eight lanes and is the block of release 2.1.
`cire4` has four lanes for a lower-cost camera, and its top `cire4` wraps `cire` at
LANES = 4.

| level | lanes | top | state |
|---|---|---|---|
| `cire` | 8 | `cire` | release 2.1, signed off (runs 21, 22), and again at the two-level RTL (run 24) |
| `cire4` | 4 | `cire4`, the block at LANES = 4 | RTL frozen, SIGNOFF PASS (run 28), not signed off because one clock margin is short, not released |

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
every figure of run 21 (run 24). Releases, further figures and the history are in
`doc/releases.rst`.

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

In a clean checkout of commit `06ddbbe`, `SIGNOFF_FLAGS=--record make LEVEL=cire4 signoff`
built the level from RTL to GDS and ran the whole sign-off of `signoff/cire4.toml` and
every project check (run 28). Every figure below is from that run unless its row says
otherwise. `cire4` is not signed off, because the `clk_core` spread misses the plan's
margin after three attempts, and it is not released. The routed level is pictured in
[doc/layout_cire4.png](doc/layout_cire4.png) (`make LEVEL=cire4 picture`, run 28).

| target | specification | measured | run |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, 10 of 10 steps | 28 |
| setup, three modes and corners, 5% OCV, extracted | met at 125 MHz (test modes 20 MHz) | +0.264 ns (func, slow), +6.489 ns (shift, capture) | 28, sign-off `slack` |
| hold, three modes and corners | met | +0.103 ns (fast), +0.333 ns (slow) | 28, sign-off `slack` |
| port budgets | as `cire` | constrained as given, met | 28, sign-off `sdc`, `slack` |
| throughput | one event per 8,192/LANES cycles | 2,048 cycles at 4 lanes, product 8,192 | 28, bench `+test=workload` |
| Richardson-Lucy pass at K = 15 | about 230,400 cycles, product with the lanes at most 937,280 | 230,669 cycles, product 922,676 | 28, bench `+test=k15` |
| size | about 70,000 instances (estimate), planned size 140,000 | 76,306 synthesized, 100,762 placed | 23, 28 |
| outline | 1.4:1, 61% at the start, fixed at freeze | 2,739.36 x 1,965.60 um, 72.8% routed | 28, sign-off `goals` |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.673 ns | 28, `make LEVEL=cire4 check-clock` |
| `clk_core` spread with derates | at most 0.6 ns with 50 ps of margin | 0.557 ns, 7 ps short of the margin | 28, `make LEVEL=cire4 check-clock` |
| clock pin slew at typical | at most 150 ps | 32.2 ps | 28, sign-off `clocks` |
| static IR drop | at most 3% per rail | 0.32% | 28, sign-off `ir` |
| compliance (trunk below Metal4, reserved Metal5 tracks, unpadded cells) | 0, 0, 0 | 0, 0, 0 | 28, `make LEVEL=cire4 check-compliance` |
| DRC, LVS | clean, no waiver | 0 markers in the main rules, LVS clean | 28, sign-off `drc`, `lvs` |
| function checks | bench, coverage, mutants | 12 runs, 5 error interrupt runs and 8 frame maximum runs pass, lines 99.9%, branches 98.5%, mutants 28 of 30 caught | 29, sign-off |
| power on the workload | (release 2.1: 141.6 mW) | 112.8 mW (clock 33.8, sequential 37.0, combinational 10.1, SRAM 31.9 mW) | 28, sign-off `power`, `make LEVEL=cire4 power-breakdown` |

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
* `cire4` closed: one RTL and one bench source for LANES in {4, 8}, and a first full pass
  from RTL to GDS with the whole sign-off.
* `cire4` open: the `clk_core` spread misses the plan's margin after three attempts, and
  placed timing before the clock tree is above its aim.
* `cire4` open: two mutants survive, and the extra DRC rules, the release run and its
  part of the integration notes are later work.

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

A clean clone of commit `20f2b12` ran `.ci/run` with an empty `HOME` in 1,517 s (25
minutes): 26 passed, 0 failed. A clean clone of `825330e`, with the frame maximum bench,
passed the same 26 steps in 1,878 s while a sign-off ran beside it. The later commits
change documents, run records, the picture, the run record file and the utilization
script's report.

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
