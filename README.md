# cire: Compton image reconstruction engine

`cire` turns a stream of Compton cones into a deconvolved 64x64 far-field image. Eight
rasterizer lanes backproject each cone into one of two accumulated frames, and a
Richardson-Lucy loop deconvolves a closed frame with a point-spread kernel while counting
goes on in the other. The result leaves on a 64-bit valid/ready link, and a 32-bit
AHB-Lite slave on its own clock sets it up. The block is one flat level on IHP SG13G2 at
125 MHz, with 13 single-port SRAMs from the kit.

<img src="doc/layout.png" width="480" alt="routed cire: six upright SRAM columns, three channels">

The routed block of run 03 (TopMetal1 supply straps shown): frame columns A0/B0 to A3/B3
in the two rasterizer slices, the work banks and kernel RAM in the deconvolution slice.

**Not signed off.** The figures below come from commit `9861bd2` (run 03). Open items
are listed under Status and in `signoff/pending`.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| clock | 125 MHz (`clk_core`), 50 MHz (`hclk`) | setup WNS +0.433 ns, TNS 0 in the flow (slow corner, OCV 5%) | 03 |
| hold | met in every mode, slow and fast | +0.120 ns in the flow | 03 |
| setup and hold at sign-off, three modes, three corners | met | see `runs/03_balanced_tree.rst` | 03 |
| event link budget | 3.2 ns in and out | constrained as given; sign-off `sdc` passes | 03 |
| image link budget | 4.0 ns in and out | constrained as given; sign-off `sdc` passes | 03 |
| AHB-Lite budget | 9 ns in and out | constrained as given; sign-off `sdc` passes | 03 |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.638 ns | 03, `make check-clock` |
| `clk_core` skew over every sink, SRAM clock pins included | at most 0.6 ns | 0.221 ns | 03, `make check-clock` |
| static IR drop | at most 3% per rail | see `runs/03_balanced_tree.rst` | 03 |
| clock trunk segments below Metal4 | 0 | **1,123** (open) | 03, `make check-compliance` |
| block shapes on reserved Metal5 tracks | 0 | 0 | 03, `make check-compliance` |
| unpadded cells of five or more signal pins | 0 | 0 | 03, `make check-compliance` |
| throughput | one event per 8,192/LANES cycles | 1,024 cycles at 8 lanes | bench `+test=workload` |
| utilization | 61% at the start, 1.4:1 | 61.05% at the floorplan, 70.5% routed; core 2,976.48 x 2,124.36 um | 03 |
| size | about 105,000 instances (estimate) | 128,861 cells synthesized, 154,048 placed (buffers, scan and repair included) | 01, 03 |

## RTL freeze

The RTL is frozen at commit `9861bd2` (files under `rtl/`, unchanged since `c26ed0d`).
From the first synthesis (run 01) the block has 3,860,270 um2 of cells and macros
(1,829,356 um2 of macros). At 61% starting utilization and 1.4:1 that gives a core of
2,976.48 x 2,124.36 um, snapped to the rows and sites, and a die of 3,007.20 x 2,154.60 um.
That outline is fixed in `flow/settings.tcl`. After freeze an RTL change needs a reason
from a report, a review or a failing test.

## Status

Closed:

* Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/arithmetic.rst`),
  integration notes and the design review table (`doc/design_review.rst`).
* Bit-exact reference model (`model/`) and generated cases (`tests/cases/`).
* Full RTL at LANES = 8 and the self-checking testbench (12 runs, about 6 s in
  Verilator); sign-off's bench, coverage (90% lines and branches) and mutants (28 of 30,
  17 of 20 in control) pass.
* Equivalence: the synthesized netlist and the final routed netlist are proved equal to
  the RTL (`make equivalence`, `make ci-equivalence`).
* The flow at full size through routing and a routed-timing ECO: no router violation,
  setup and hold met in the flow, clock insertion and skew within target.
* The project's own checks: floorplan, flow gate, clock, compliance, utilization, LEF
  tracks, four-state reset simulation and a scan shift simulation through all 16 chains,
  each seen to fail on a bad input (records in `runs/`).
* Hand-off views from the final database (`make handoff`).

Open:

* Clock trunk segments below Metal4: 1,123 short Metal2 and Metal3 jogs at buffer pins
  remain after routing the trunks first on Metal4 and Metal5; the compliance report is not
  zero.
* The clock tree differs from the plan's (two trunk stages to the split, gates on the
  spine taps). The change has not had a review of its own.
* Sign-off items that run 03 left open stand in `signoff/pending`.
* LANES = 4 is not available: the accumulation control and the sequencer are written for
  eight lanes. Against the requirements' 105,000 instances, LANES = 4 (about 88,000 cells,
  estimated) would come nearer than LANES = 8; against the locked planned size of 210,000,
  LANES = 8 is nearer.
* The cell count is 23% over the plan, mainly from flip-flop tables (run 01).
* Known weaknesses of the exponent rules (Arithmetic, section Error budget): a kernel with
  a zero quadrant gives a blank image, and a very light quadrant or a sharply falling
  ratio maximum costs precision.
* The LEF abstract is written without merging shapes, so that the reserved tracks stay
  open, and is about 300 MB.
* `frame_saturation`, a 67-million-cycle bench run, lies outside the sign-off bench; it is
  run by `make bench-long`.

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
