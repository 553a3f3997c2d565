# cire: Compton image reconstruction engine

`cire` turns a stream of Compton cones into a deconvolved 64x64 far-field image. Eight
rasterizer lanes backproject each cone into one of two accumulated frames, and a
Richardson-Lucy loop deconvolves a closed frame with a point-spread kernel while counting
goes on in the other. The result leaves on a 64-bit valid/ready link, and a 32-bit
AHB-Lite slave on its own clock sets it up. The block is one flat level on IHP SG13G2 at
125 MHz, with 13 single-port SRAMs from the kit.

<img src="doc/layout.png" width="480" alt="routed cire: six upright SRAM columns, three channels">

The routed block of run 04 (TopMetal1 supply straps shown): frame columns A0/B0 to A3/B3
in the two rasterizer slices, the work banks and kernel RAM in the deconvolution slice.

**Not signed off yet.** A whole sign-off run on the routed block gives SIGNOFF PASS
(run 05: 30 checks passed, lock and record included, DRC with the kit's main rules), but
the project's compliance report still counts 1,213 clock trunk segments below Metal4,
where the rule asks for zero. The figures below come from commit `4a89148` (runs 04 and
05, records in `runs/`).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| setup, three modes, slow corner, 5% OCV, extracted | met at 125 MHz and 50 MHz | +0.500 ns (func), +6.134 ns (shift, capture) | 04, sign-off `slack` |
| hold, three modes, slow and fast | met | +0.127 ns (fast), +0.364 ns (slow) | 04, sign-off `slack` |
| event link budget | 3.2 ns in and out | constrained as given, timed from the mean clock arrival | 04, sign-off `sdc`, `slack` |
| image link budget | 4.0 ns in and out | as above | 04 |
| AHB-Lite budget | 9 ns in and out | as above | 04 |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.643 ns | 04, `make check-clock` |
| `clk_core` skew over every sink, SRAM clock pins included | at most 0.6 ns | 0.234 ns | 04, `make check-clock` |
| static IR drop | at most 3% per rail | 0.40% VDD, 0.30% VSS at the assumed TopMetal2 crossings | 04, sign-off `ir` |
| clock trunk segments below Metal4 | 0 | **1,213** (open) | 04, `make check-compliance` |
| block shapes on reserved Metal5 tracks | 0 | 0 | 04, `make check-compliance` |
| unpadded cells of five or more signal pins | 0 | 0 | 04, `make check-compliance` |
| throughput | one event per 8,192/LANES cycles | 1,024 cycles at 8 lanes (8,192 lane-cycles) | 04, bench `+test=workload` |
| utilization | 61% at the start, 1.4:1 | 61.1% at the floorplan, 70.6% routed | 04 |
| size | about 105,000 instances (estimate) | 128,848 cells synthesized, 154,265 placed (buffers, scan and repair included) | 01, 04 |
| DRC, LVS | clean, no waiver | 0 markers (main rules), LVS clean | 04, sign-off `drc`, `lvs` |
| power on the workload | (no target) | 220.4 mW, of which clock 67.5 mW and SRAMs 37.1 mW | 04, sign-off `power` |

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
  integration notes and the design review table (`doc/design_review.rst`).
* Bit-exact reference model (`model/`) and generated cases (`tests/cases/`).
* Full RTL at LANES = 8 and the self-checking testbench (12 runs, about 6 s in
  Verilator); sign-off's bench, coverage and mutants (28 of 30, and 17 of 20 in control
  logic) pass.
* A whole sign-off run on the routed full-size block in all three modes and three
  corners: SIGNOFF PASS with 30 checks passed (run 05).
* Equivalence of the synthesized and of the final netlist with the RTL, in CI.
* The project's own checks (floorplan, flow gate, clock, utilization, LEF tracks,
  four-state reset simulation, scan shift simulation through all 16 chains) pass, and
  each was seen to fail on a bad input (`runs/checks_seen_failing.rst`).
* Hand-off views from the final database (`make handoff`).
* RTL freeze, below.

Open:

* Clock trunk segments below Metal4: 1,213 short Metal2 and Metal3 jogs at trunk buffer
  pins remain after routing the trunks first on Metal4 and Metal5. Listed in
  `signoff/pending`.
* The clock tree as built differs from the plan's (two trunk stages to the split, gates
  on the spine taps) and has not had a review of its own as an architecture change.
* DRC ran without the kit's extra rules, which sign-off leaves out below a release.
* LANES = 4 is not available: the accumulation control and the sequencer are written for
  eight lanes. Against the requirements' 105,000 instances, LANES = 4 (about 88,000 cells,
  estimated) would come nearer than LANES = 8; against the locked planned size of 210,000,
  LANES = 8 is nearer.
* The cell count is 24% over the plan, mainly from flip-flop tables (run 01).
* Known weaknesses of the exponent rules (Arithmetic, section Error budget): a kernel with
  a zero quadrant gives a blank image, and a very light quadrant or a sharply falling
  ratio maximum costs precision.
* The LEF abstract is written without merging shapes, so that the reserved tracks stay
  open, and is about 300 MB.
* Five mutants survive; each was examined and found to change nothing that a legal input
  can show at the ports (valid and group registers cleared on the first clock edge of
  reset, a bank write grant no kernel size reaches, an SRAM read enable during writes, a
  kernel-wait flag the one-at-a-time bridge cannot expose).
* `frame_saturation`, a 67-million-cycle bench run that saturates a pixel, lies outside
  the sign-off bench; `make bench-long` runs it (it passed in about 21 minutes).

## Building and testing

The test command, which CI runs, is

    make ci

It runs sign-off's function checks with mutants, synthesis, `signoff run --early` on the
netlist and on the placed DEF, the flow at full size through the ECO stage, the floorplan
check, the flow gate and the equivalence of the last netlist, and ends with a count of
passed and failed steps.

Other targets: `make final` (GDS and DEF), `make signoff` (the whole sign-off),
`make handoff` (GDS, LEF, Liberty and SPEF per corner, scan netlist and chain file, SDC per
mode, scan shift simulation), the `check-*` targets for the project's own checks,
`make power-sources`, `make picture` and `make bench-long`. `build/` holds every result
and is rebuilt from committed files; a stage is redone when its inputs' content changes.

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD
(pictures), KLayout's Python module, the IHP SG13G2 kit at `$PDK_ROOT` and the open flow's
IHP platform files at `$FLOW_HOME` (extraction rules and KLayout layer map).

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
