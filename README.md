# cire: Compton image reconstruction engine

`cire` turns a stream of Compton cones into a deconvolved 64x64 far-field image. Eight
rasterizer lanes backproject each cone into one of two accumulated frames, and a
Richardson-Lucy loop deconvolves a closed frame with a point-spread kernel while counting
goes on in the other. The result leaves on a 64-bit valid/ready link, and a 32-bit
AHB-Lite slave on its own clock sets it up. The block is one flat level on IHP SG13G2 at
125 MHz, with 13 single-port SRAMs from the kit.

<img src="doc/layout.png" width="640" alt="routed cire: placed cells by unit, SRAM columns and the clk_core trunk">

The routed block of run 07: placed cells coloured by unit, the frame columns A0/B0 to
A3/B3 of the two rasterizer slices, the work banks W0 to W3 and the kernel RAM K of the
deconvolution slice, and the `clk_core` trunk and spines from the southwest corner.

**Signed off.** One `make signoff` from a clean checkout of commit `12249eb` (run 11)
gives SIGNOFF PASS at `cire` with the locked limits and the outline goal, every project
script passes, and the compliance report reads zero for all three rules. A whole
sign-off of the same layout with the kit's extra DRC rules also gives SIGNOFF PASS, with
no marker in any of the 862 rules (run 13). Releases are below.

## Targets

Figures are from run 11 (commit `12249eb`) unless the run column says otherwise; the
release run 14 (commit `d81dbe8`) repeats every sign-off figure of run 11, and runs 07 to
14 have the same layout, DEF for DEF.

| target | specification | measured | run |
|---|---|---|---|
| setup, three modes, three corners, 5% OCV, extracted | met at 125 MHz (test modes 20 MHz) | +0.520 ns (func, slow), +6.177 ns (shift, capture) | 11, sign-off `slack` |
| hold, three modes, three corners | met | +0.119 ns (fast), +0.374 ns (slow) | 11, sign-off `slack` |
| event link input delay | 3.2 ns | constrained as given, met | 11, sign-off `sdc`, `slack` |
| image link output delay | 4.0 ns | as above | 11 |
| AHB-Lite input and output delay | 9 ns | as above | 11 |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.767 ns (slow corner, hand-off parasitics) | 11, `make check-clock` |
| `clk_core` skew over every sink, SRAM clock pins included | at most 0.6 ns | 0.174 ns; 0.477 ns from the earliest early to the latest late arrival with derates | 11, `make check-clock` |
| static IR drop | at most 3% per rail | 0.37% VDD, 0.33% VSS, fed at the 664 and 678 assumed TopMetal2 crossings | 11, sign-off `ir` |
| clock trunk segments below Metal4 | 0 | 0 (1,213 in run 04) | 11, `make check-compliance` |
| block shapes on reserved Metal5 tracks | 0 | 0 | 11, `make check-compliance` |
| unpadded cells of five or more signal pins | 0 | 0 | 11, `make check-compliance` |
| outline | 1.4:1, 61% at the start, fixed at freeze | 3,007.20 x 2,155.44 um (6,481,839 um2, in the locked band), 61.1% at the floorplan, 70.6% routed | 11, sign-off `goals` |
| throughput | one event per 8,192/LANES cycles | 1,024 cycles at 8 lanes | 11, bench `+test=workload` |
| Richardson-Lucy pass at K = 15 | about 116,000 cycles at 8 lanes | 115,472 cycles (`FIGURE pass_cycles`) | 11, bench `+test=k15` |
| size | about 105,000 instances (estimate) | 128,848 cells synthesized, 154,081 placed (buffers, scan and repair included) | 01, 11 |
| DRC, LVS | clean, no waiver | 0 markers in 862 rules, main and extra, LVS clean | 13, sign-off `drc`, `lvs` (main rules and LVS also 11) |
| power on the workload | (no target) | 219.7 mW, of which clock 66.7 mW and SRAMs 37.1 mW | 11, sign-off `power` |

The size row is over the estimate because the angle and row tables are flip-flops with a
hold multiplexer and the divider keeps its registers; the locked planned size of 210,000
cells is set at twice the estimate on purpose, and sign-off's size check passes.

## RTL freeze

The RTL is frozen as of commit `c26ed0d`; no file under `rtl/` has changed since.
From the first synthesis (run 01) the block has 3,860,270 um2 of cells and macros
(1,829,356 um2 of macros). At 61% starting utilization and 1.4:1 that gives a core of
2,976.48 x 2,124.36 um, snapped to the rows and sites, and a die of 3,007.20 x 2,155.44 um,
whose height is 1,283 pitches of the reserved Metal5 tracks.
That outline is fixed in `flow/settings.tcl`. After freeze an RTL change needs a reason
from a report, a review or a failing test.

## Status

Closed:

* Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/arithmetic.rst`),
  integration notes and the design review (`doc/design_review.rst`), including a review
  of the clock tree as built (rows CT1 to CT8).
* Bit-exact reference model (`model/`) and generated cases (`tests/cases/`).
* Full RTL at LANES = 8 and the self-checking testbench (12 runs, about 6 s in
  Verilator), with a run that checks every port's reset value between clock edges.
* Clock trunk compliance: every trunk pin gets a straight via stack before detailed
  routing, and the ECO stage mends any that the router moves (run 07).
* A whole sign-off run from a clean checkout: SIGNOFF PASS with the drop fed at the
  assumed TopMetal2 crossings (run 11); before run 11 the drop check fed the whole
  straps, because the feed point file was not included in the configuration.
* The kit's extra DRC rules: a whole sign-off with them switched on gives SIGNOFF PASS,
  with no marker in any deck (run 13; its DRC check took 2.7 hours, most of it in the
  front-end deck).
* Equivalence of the synthesized and of the final netlist with the RTL, and coverage, in
  CI.
* The project's own checks (floorplan, flow gate, clock, scan enable timing, utilization,
  compliance, LEF tracks, four-state reset simulation, scan shift simulation through all
  16 chains, hand-off view checks) pass, and each was seen to fail on a bad input
  (`runs/checks_seen_failing.rst`).
* Hand-off views (`make handoff`): GDS, LEF abstract, scan netlist and chain order,
  Liberty and SPEF per corner, SDC per mode and corner; see Integration notes, section
  Hand-off views.

Open:

* LANES = 4 is not available: the accumulation control and the sequencer are written for
  eight lanes. LANES = 4 (about 88,000 cells, estimated) would come nearer the
  requirements' 105,000 instances.
* The clock tree's own open points (Specification, section Clock tree): the spine tap
  outputs have no wide-wire rule, the balance step runs on placement parasitics, the last
  corner buffer is not at the core middle, and the lanes' registers spread over both
  rasterizer slices because no region fences them.
* `scan_en` reaches the flops through a chain of small buffers rather than a tree; its
  change is timed and meets the test period with 25.8 ns to spare.
* No ATPG was run, so the fault coverage of the scan chains is not known.
* Known weaknesses of the exponent rules (Arithmetic, section Error budget): a kernel with
  a zero quadrant gives a blank image, and a very light quadrant or a sharply falling
  ratio maximum costs precision.
* Five mutants survive. Two remove the asynchronous clear of a register that the first
  clock edge of reset clears anyway (`valid_a` of convolution lane 4, the sequencer's
  `issue_group`); the reset run checks every port between clock edges and neither can be
  seen there. The other three change nothing a legal input can show at the ports (a bank
  write grant no kernel size reaches, an SRAM read enable during writes, a kernel-wait
  flag the one-at-a-time bridge cannot expose).
* `frame_saturation`, a 67-million-cycle bench run that saturates a pixel, lies outside
  the sign-off bench; `make bench-long` runs it (it passed in about 21 minutes).
* Sign-off's equivalence check rests 2,259 of its 77,715 compare points (partial products
  of the convolution lanes) on 20,000 random cycles rather than a proof; the project's own
  equivalence job in CI proves the final netlist against the RTL.
* Not checked on the hand-off views: the abstract was only read back, and no router has
  placed it or routed to it; its antenna areas were not tried in a chip-level antenna
  run. The GDS holds no metal fill, and the kit's density rules were not run on the block
  (sign-off's density check is off); the chip fills the block's area.
* The timing models have no arc for the asynchronous reset paths to the outputs that
  reset without a clock edge, so the chip does not time them.
* The unread input `ahb_htrans[0]` has its pin at the northwest corner, about 2.1 mm from
  the other AHB-Lite pins, where the pin placer put it.

## Releases

### Release 1.1

Release 1.1 is the block of commit `d81dbe8`, with the same layout as release 1.0 (DEF
identical; the GDS differs only in the dates of its library and structure headers). It
rests on run 13 (the whole sign-off with the kit's extra DRC rules: SIGNOFF PASS, no
marker in 862 rules) and run 14 (`signoff run signoff/cire.toml --release` in a clean
checkout of `d81dbe8`: SIGNOFF PASS, 30 checks), and on `make handoff` and every project
check passing in that checkout. It is tagged `v1.1` on the commit that records it.
Records: `runs/13_extra_rules.rst`, `runs/14_release.rst`.

| view | file | checked on it |
|---|---|---|
| routed GDS | `cire.gds` | sign-off's DRC with the main and extra rules, and LVS |
| LEF abstract | `cire.lef` | reserved tracks open, height in whole reserved pitches, clock pins marked, read back with the kit's LEF |
| scan netlist and chain order | `cire.v`, `cire_scan_chains.tsv` | chains traced in the netlist, scan shift simulation through all 16 chains |
| constraints | `cire_func.sdc`, `cire_shift.sdc`, `cire_capture.sdc`, and `_fast` and `_typical` versions | read with the netlist and SPEF: no unconstrained endpoint or unmatched pattern, port slacks as under the block's own constraints |
| timing models | `cire_slow.lib`, `cire_typical.lib`, `cire_fast.lib` | every port's arcs, no arc between the clocks, held against the routed block within 6 ps at all three corners |
| parasitics | `cire_slow.spef`, `cire_typical.spef`, `cire_fast.spef` | extracted as sign-off extracts |

Changes from 1.0: the extra DRC rules are closed; the abstract marks `clk_core` and `hclk`
as clock pins; each timing model's area is the outline; the constraints come at the
typical corner too, and the typical model is held against the routed block; the
integration notes were corrected against the views. `make handoff` writes the views to
`build/handoff/`; Integration notes, section Hand-off views, says how each is built and
used. Open at the release: the items under Open above.

### Release 1.0

Release 1.0 is the block of commit `12249eb`. It is recorded in commit `5fedb91` and
tagged `v1.0` on `1f3ee9a`, one change to the integration notes later. It rests on run 11
(one `make signoff` from a clean checkout: SIGNOFF PASS and every project check passed)
and run 12 (`signoff run signoff/cire.toml --release` on the same build: SIGNOFF PASS, 30
checks). Its extra DRC rules' front-end deck was open at the time (run 09).

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks with mutants and coverage, synthesis, `signoff run
--early` on the netlist and on the placed DEF, the flow at full size through the ECO
stage, the floorplan check, the flow gate and the equivalence of the last netlist, and
ends with a count of passed and failed steps.

`make signoff` builds the block from a clean checkout to GDS, runs the whole sign-off and
every project check, and builds the hand-off views. Other targets: `make final` (GDS and
DEF), `make handoff`, the `check-*` targets for the project's own checks,
`make clock-stages`, `make power-sources`, `make picture` and `make bench-long`. `build/`
holds every result and is rebuilt from committed files; a stage is redone when its
inputs' content changes.

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD
(hand-off parasitics), KLayout's Python module, the IHP SG13G2 kit at `$PDK_ROOT` and the
open flow's IHP platform files at `$FLOW_HOME` (extraction rules and KLayout layer map).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | testbench, generated cases, four-state and scan shift benches |
| `model/` | reference model and case generator |
| `constraints/` | the SDC for synthesis, layout and the three sign-off modes |
| `flow/` | layout stages: rules, floorplan, grid, placement, clock tree, routing, ECO |
| `scripts/` | the project's own checks, view writers, GDS merge, picture, CI steps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, pending list, grid feed points |
| `doc/` | specification, interface, arithmetic, integration notes, review table |
| `runs/` | table of runs and a record of each deciding run |
