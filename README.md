# cire: Compton image reconstruction engine

`cire` turns a stream of Compton cones into a deconvolved 64x64 far-field image. Eight
rasterizer lanes backproject each cone into one of two accumulated frames, and a
Richardson-Lucy loop deconvolves a closed frame with a point-spread kernel while counting
goes on in the other. The result leaves on a 64-bit valid/ready link, and a 32-bit
AHB-Lite slave on its own clock sets it up. The block is one flat level on IHP SG13G2 at
125 MHz, with 13 single-port SRAMs from the kit.

The same RTL builds two levels. `cire` has eight lanes and is the block of release 3.0,
laid out from the RTL on release 2.1's outline and pins. `cire4` has four lanes for a
lower-cost camera, and its top `cire4` wraps `cire` at LANES = 4. It is the block of
release 1.0 of `cire4`.

| level | lanes | top | state |
|---|---|---|---|
| `cire` | 8 | `cire` | release 3.0, signed off (run 64), release run SIGNOFF PASS (run 66) |
| `cire4` | 4 | `cire4`, the block at LANES = 4 | release 1.0 of `cire4`, signed off (run 46), release run SIGNOFF PASS (run 48) |

<img src="doc/layout.png" width="640" alt="routed cire of release 3.0: placed cells by unit, SRAM columns and the clk_core trunk">

The routed block of release 3.0 (`make picture` on the layout of run 64): placed cells
coloured by unit, the frame columns A0/B0 to A3/B3 of the two rasterizer slices, the work
banks W0 to W3 and the kernel RAM K of the deconvolution slice, and the `clk_core` trunk
and spines from the southwest corner.

## Targets of `cire`

In a clean checkout of commit `ccc3a86`, `SIGNOFF_FLAGS=--record make signoff` built the
block from RTL to GDS, ran the whole sign-off of `signoff/cire.toml` with the locked
limits and the outline goal, wrote and checked the hand-off views and ran every project
check (run 64). Every figure below is from that run unless its row says otherwise. Release
3.0 is the block of commit `ccc3a86`; the commit that records run 64 adds its rows of
`runs/signoff.csv` and changes no input of the build.
Release 2.1's figures (run 21) and the history are in `doc/releases.rst`.

| target | specification | measured | run |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks, 12 of 12 steps | 64 |
| setup, three modes and corners, 5% OCV, extracted | met at 125 MHz (test modes 20 MHz) | +0.460 ns (func, slow), +5.901 ns (shift, capture) | 64, sign-off `slack` |
| hold, three modes and corners | met | +0.109 ns (fast), +0.332 ns (slow) | 64, sign-off `slack` |
| event link input delay | 3.2 ns | constrained as given, met | 64, sign-off `sdc`, `slack` |
| image link output delay | 4.0 ns | constrained as given, met | 64, sign-off `sdc`, `slack` |
| AHB-Lite input and output delay | 9 ns | constrained as given, met | 64, sign-off `sdc`, `slack` |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.847 ns (slow, hand-off parasitics) | 64, `make check-clock` |
| `clk_core` skew, SRAM clock pins included | at most 0.6 ns, with 50 ps of margin | skew 0.260 ns, 0.553 ns with derates: limit met, margin 47 ps (open) | 64, `make check-clock` |
| clock pin slew at typical | at most 150 ps (sign-off), aim 120 ps | 32.0 ps | 64, sign-off `clocks` |
| static IR drop | at most 3% per rail | 0.30% on the worse rail | 64, sign-off `ir` |
| clock trunk segments below Metal4 | 0 | 0 (2,082 trunk nets) | 64, `make check-compliance` |
| block shapes on reserved Metal5 tracks | 0 | 0 | 64, `make check-compliance` |
| unpadded cells of five or more signal pins | 0 | 0 | 64, `make check-compliance` |
| outline and pins | release 2.1's (3,007.20 x 2,155.44 um, 292 pins) | equal, 292 of 292 pins | 64, sign-off `goals`, `make check-abstract` |
| scan | every flop in a chain, chains within one flop | 21,126 flops in 16 chains; 15 `clk_core` chains of 1,400 or 1,401, chain 15 holds the 118 `hclk` flops (open) | 64, `make handoff` scan shift |
| spare cells | about 0.5%, every pin reachable | 704 usable, 0 covered | 64, `make check-spares` |
| placed timing before the clock tree | about 5% of the period | +0.169 ns | 64, placement stage |
| global-route overflow at the route stage | none | 67 gcell edges, cleared by detailed routing (open) | 64, route stage |
| slow timing model, `clk_core` minimum period | against sign-off's slow setup | 7.626 ns; sign-off's +0.460 ns gives 7.540 ns, 86 ps apart, from the hand-off parasitics on a long lane path | 64, `make handoff` |
| throughput | one event per 8,192/LANES cycles | 1,024 cycles at 8 lanes | 64, bench `+test=workload` |
| Richardson-Lucy pass at K = 15 | about 116,000 cycles at 8 lanes | 115,472 cycles | 64, bench `+test=k15` |
| size | about 105,000 instances (estimate) | 110,138 synthesized, 139,867 placed, 70.9% routed | 64, sign-off `size` |
| DRC, LVS | clean, no waiver | 0 markers in the main rules, LVS clean; 0 markers in the extra rules (all nine decks, 862 rules) | 64, sign-off `drc`, `lvs`; 69 |
| function checks | bench, coverage, mutants, faults, lockstep | 16 bench items, lines 99.9%, branches 98.4%, mutants 28 of 30 (control 17 of 20), faults 7 of 7, lockstep equal | 64, sign-off; CI |
| power on the workload | at most 141.6 mW (release 2.1); clock group aim 40 mW | 139.7 mW: clock 42.8 (open), sequential 45.2, combinational 14.5, SRAM 37.1 | 64, sign-off `power` |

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

* `cire` closed: release 3.0 built from RTL in every layer on release 2.1's outline and
  pins, with sign-off's equivalence against a fresh synthesis; every flop in a scan chain
  and no capture masks; spare outputs kept clear for a metal-only change (0 covered);
  the `hclk` synchronizer beside its leaf; power below release 2.1's.
* `cire` closed: the kit's extra DRC rules on release 3.0's layout, 0 markers in all nine
  decks (run 69, with `patience = 3` in the configuration copy; run 65 without it had
  stopped at sign-off's 180-minute time-out in the extra 0 deck).
* `cire` closed: release 2.1 still builds from its commit (`make release-2.1`, run 67).
* Closed: CI of both levels (21 of 21 steps), and the project's own checks, each seen to
  fail on a bad input.
* `cire` open: the `clk_core` spread with derates keeps 47 ps of margin against the plan's
  50 ps, the clock group draws 42.8 mW against the aim of 40 mW, and 67 gcell edges are
  over capacity at the route stage (run record Release 3.0 layout).
* `cire` open: the `hclk` chain is shorter than the 15 `clk_core` chains, the crossing
  wire from `u_regs.error_flag` to its synchronizer runs about 0.5 mm, no ATPG was run,
  five mutants survive, and the abstract was not tried in a chip-level router or antenna
  run.
* Open at both levels: the exponent rules miss the error aim in known cases, among them
  two camera frames under 5x5 Gaussian kernels at 1.1 to 1.3%, because the pass-two shift
  is set by a bound (Arithmetic, section Error budget; run 70).
* `cire4` closed: one RTL and one bench source for LANES in {4, 8}, the `clk_core` spread
  margin, placed timing and the slow timing model (runs 44 to 46), the error interrupt
  faults, the hand-off views, the extra DRC rules (0 markers, run 47) and the release run
  (SIGNOFF PASS, 31 checks, run 48). Its layout is unchanged at the head (DEF
  `ced9ec3a...` rebuilt at `ccc3a86`, run 68).
* `cire4` open: 102 gcell edges over capacity at the route stage, the trunk repair's
  dependence on the router, the clock buffers' power, two surviving mutants, and no ATPG.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the steps of the two levels side by side. For each level it runs sign-off's
function checks with mutants and coverage, the error interrupt and table benches,
synthesis, `signoff run --early` on the netlist and on the placed DEF, the flow from RTL at
full size through the ECO stage, the floorplan check, the flow gate and the equivalence of
the last netlist. For `cire` it also runs the faults of `tests/faults` and the lockstep
against release 2.0's RTL, which needs the history of a full clone. CI ends with a count of
passed and failed steps.

A clean clone of commit `ccc3a86` ran `.ci/run` with an empty `HOME` in 1,636 s
(27 minutes) while run 64's `make signoff` ran beside it: 21 passed, 0 failed. The later
commits change documents, run records, `runs/signoff.csv` and a model script that prints
the error budget cases of run 70 only; none of them is a build input.

`make signoff` builds the block from a clean checkout to GDS, runs the whole sign-off and
every project check, and builds the hand-off views. `make LEVEL=cire4 signoff` does the
same for the four-lane level. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

Release 2.1 stays buildable from its commit: `make release-2.1` clones the repository at
`96ebfda`, runs that commit's `make final` (release 2.0's layout from its own commit, then
the metal-only change) and checks the routed DEF against run 21's. It needs a full clone
and runs outside CI (run 67).

Other targets are `make final` (GDS and DEF), `make layout` (the flow from RTL),
`make handoff`, the `check-*` targets for the project's own checks, `make clock-stages`,
`make power-sources`, `make power-breakdown`, `make picture`, `make congestion-picture`,
`make bench-irq`, `make bench-irq-long`, `make bench-tables`, `make bench-lockstep` and
`make bench-long`. `build/` holds every result and is rebuilt from committed files, and a
stage is redone when its inputs' content changes.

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
| `tb/`, `tests/` | locked testbench and cases, error interrupt, table, frame maximum, four-state and scan shift benches, port trace, faults of the error interrupt, release 2.1's abstract pins, open-item list (`tb/pending`) |
| `model/` | reference model and case generator |
| `constraints/` | the SDC for synthesis, layout and the three sign-off modes |
| `flow/` | layout stages (rules, floorplan, grid, placement, clock tree, routing, ECO), shared settings (`settings.tcl`) and each level's own (`settings_cire.tcl`, `settings_cire4.tcl`), pin tables, spare cells and scan |
| `scripts/` | the project's own checks, view writers, GDS merge, picture, CI steps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, grid feed points |
| `doc/` | specification, interface, arithmetic, integration notes, review table, releases and open items |
| `runs/` | table of runs and a record of each deciding run |
