# cire: Compton image reconstruction engine

`cire` turns a stream of Compton cones into a deconvolved 64x64 far-field image. Eight
rasterizer lanes backproject each cone into one of two accumulated frames, and a
Richardson-Lucy loop deconvolves a closed frame with a point-spread kernel while counting
goes on in the other. The result leaves on a 64-bit valid/ready link, and a 32-bit
AHB-Lite slave on its own clock sets it up. The block is one flat level on IHP SG13G2 at
125 MHz, with 13 single-port SRAMs from the kit.

The same RTL builds two levels:

| level | lanes | top | state |
|---|---|---|---|
| `cire` | 8 | `cire` | release 2.1, signed off (runs 21, 22), and again at the two-level RTL (run 24) |
| `cire4` | 4 | `cire4`, the block at LANES = 4 | RTL frozen; first full pass to GDS; whole sign-off SIGNOFF PASS (run 28), one clock margin short (see below); not released |

<img src="doc/layout.png" width="640" alt="routed cire: placed cells by unit, SRAM columns, the clk_core trunk and the spares of release 2.1">

The routed block of release 2.1 (`make picture` on the layout of run 21): placed cells
coloured by unit, the frame columns A0/B0 to A3/B3 of the two rasterizer slices, the work
banks W0 to W3 and the kernel RAM K of the deconvolution slice, the `clk_core` trunk and
spines from the southwest corner, and in magenta the 23 spare cells of the metal-only
change with the nets on their pins.

**Signed off.** Release 2.1 adds an error interrupt (IRQ bits 2 and 3) to release 2.0 by
a change in the metal and via layers only, with 23 of the spare cells. In a clean
checkout of commit `7a35cb8`, `make signoff` builds release 2.0's layout from its commit,
makes the change and gives SIGNOFF PASS at `cire` with the locked limits and the outline
goal, with the frozen check confirming release 2.0's placement, base layers, pins and
outline, and every project script passes, with the compliance report at zero for all
three rules (run 21, recorded with `--record`). The kit's extra DRC rules found no marker
on the same layout (run 20). Releases are below.

The RTL now serves both levels. In a clean checkout of commit `e9fccad`, `make signoff`
gives SIGNOFF PASS at `cire` again, on release 2.1's layout with every figure of run 21,
and the metal equivalence, the lockstep against release 2.1's RTL and every project check
pass (run 24).

## Targets of `cire`

Figures are from run 21 (a clean checkout of commit `7a35cb8`, sign-off with `--record`)
unless the run column says otherwise. Run 17 gives release 2.0's; where the two differ,
both are given.

| target | specification | measured | run |
|---|---|---|---|
| setup, three modes, three corners, 5% OCV, extracted | met at 125 MHz (test modes 20 MHz) | +0.492 ns (func, slow); +5.875 ns (shift, capture; +6.034 in run 17) | 21, sign-off `slack` |
| hold, three modes, three corners | met | +0.095 ns (fast), +0.341 ns (slow) | 21, sign-off `slack` |
| event link input delay | 3.2 ns | constrained as given, met | 21, sign-off `sdc`, `slack` |
| image link output delay | 4.0 ns | as above | 21 |
| AHB-Lite input and output delay | 9 ns | as above; the worst input path through the change has 6.9 ns of slack | 21, `make check-metal-paths` |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.826 ns (slow corner, hand-off parasitics) | 21, `make check-clock` |
| `clk_core` skew over every sink, SRAM clock pins included | at most 0.6 ns | 0.296 ns; 0.589 ns from the earliest early to the latest late arrival with derates | 21, `make check-clock` |
| clock pin slew at typical | at most 150 ps (sign-off) | 141.4 ps at the synchronizer of release 2.1 on a long `hclk` leaf (34.3 ps in run 17) | 21, sign-off `clocks` |
| static IR drop | at most 3% per rail | 0.33% on the worse rail, fed at the 664 VDD and 678 VSS assumed TopMetal2 crossings | 21, sign-off `ir` |
| clock trunk segments below Metal4 | 0 | 0 (2,121 trunk nets) | 21, `make check-compliance` |
| block shapes on reserved Metal5 tracks | 0 | 0 | 21, `make check-compliance` |
| unpadded cells of five or more signal pins | 0 | 0 | 21, `make check-compliance` |
| outline | 1.4:1, 61% at the start, fixed at freeze | 3,007.20 x 2,155.44 um (6,481,839 um2, in the locked band), 71.0% routed | 21, sign-off `goals` |
| metal-only change | base layers, placement, pins, pin order and outline of release 2.0 kept | cells added, removed, resized, moved: 0; 60 nets routed again; Metal1 to Metal4 and Via1 to Via3 differ, every other layer equal | 21, sign-off `frozen`; `make mask-layers` |
| throughput | one event per 8,192/LANES cycles | 1,024 cycles at 8 lanes | 21, bench `+test=workload` |
| Richardson-Lucy pass at K = 15 | about 116,000 cycles at 8 lanes | 115,472 cycles (`FIGURE pass_cycles`) | 21, bench `+test=k15` |
| size | about 105,000 instances (estimate); at most 115,000 synthesized for release 2.0 | release 2.0: 110,096 cells synthesized; 140,071 placed, of which 704 spare cells and 242 tie cells for them. Release 2.1 keeps every cell; its RTL synthesizes fresh to 110,015 cells | 17, 21 |
| DRC, LVS | clean, no waiver | 0 markers in the main rules, LVS clean; 0 markers in all 862 rules with the extra decks | 21, sign-off `drc`, `lvs`; 20 |
| power on the workload | at most 170 mW for release 2.0; clock and sequential below release 1.1's | 141.6 mW, of which clock 44.2 mW (66.7 in 1.1) and sequential 45.5 mW (99.8 in 1.1) | 21, sign-off `power` |

The locked planned size of 210,000 cells is set at twice the requirements' estimate, and
sign-off's size check passes. The 110,096 synthesized cells of release 2.0 are 5% over the
estimate, most of it in the lanes' arithmetic and the tables' read multiplexers.

## Level `cire4`

<img src="doc/layout_cire4.png" width="640" alt="routed cire4: placed cells by unit, SRAM columns and the clk_core trunk">

The routed four-lane level (`make LEVEL=cire4 picture`, run 28): the macro columns of
`cire` on a die of 2,739.36 x 1,965.60 um, a south band of 120 um with the clock trunk, a
north band of 226 um with the AHB-Lite slave and the row table, and channels of 414, 414
and 552 um, the widest for the deconvolution slice (Specification, section Floorplan of
`cire4`). Each `clk_core` spine carries two repeaters.

**Signed off by the command, not yet at every target.** In a clean checkout of commit
`06ddbbe`, `SIGNOFF_FLAGS=--record make LEVEL=cire4 signoff` built the level from RTL to
GDS, ran the whole sign-off of `signoff/cire4.toml` (every mode and corner) and every
project check: SIGNOFF PASS, 29 checks, and 10 of 10 steps passed (run 28). The first
whole run, on commit `20f2b12`, passed every check but the record, which asks for a first
run with `--record` (run 25). The `clk_core` spread keeps 43 ps of margin where the plan
asks for 50 (Open, below). Figures are from run 28 unless the run column says otherwise:

| target | specification | measured | run |
|---|---|---|---|
| setup, three modes, three corners, 5% OCV, extracted | met at 125 MHz (test modes 20 MHz) | +0.264 ns (func, slow); +6.489 ns (shift, capture) | 28, sign-off `slack` |
| hold, three modes, three corners | met | +0.103 ns (fast), +0.333 ns (slow) | 28, sign-off `slack` |
| port budgets | as `cire` | constrained as given, met | 28, sign-off `sdc`, `slack` |
| throughput | one event per 8,192/LANES cycles | 2,048 cycles at 4 lanes (`FIGURE event_cycles`, `FIGURE lanes 4`); the limit's product 8,192 | 28, bench `+test=workload` |
| Richardson-Lucy pass at K = 15 | about 230,400 cycles at 4 lanes; product with the lanes at most 937,280 | 230,669 cycles, product 922,676 | 28, bench `+test=k15` |
| size | about 70,000 instances (estimate), planned size 140,000 | 76,306 cells synthesized (Specification gives the cause); 100,762 placed, with 448 spare cells | 23, 28 |
| outline | 1.4:1, 61% at the start, fixed at freeze | 2,739.36 x 1,965.60 um (5,384,486 um2), 72.8% routed; cell density 42.0% in the south band, 59.2% between the columns, 62.4% in the north band | 28, sign-off `goals`, `make LEVEL=cire4 check-utilization` |
| `clk_core` insertion from the southwest entry | at most 3.0 ns | 2.673 ns | 28, `make LEVEL=cire4 check-clock` |
| `clk_core` spread, earliest early to latest late with derates | at most 0.6 ns with 50 ps of margin | 0.557 ns, 43 ps inside the target and 7 ps short of the margin (0.586 ns in run 25) | 28, `make LEVEL=cire4 check-clock` |
| clock pin slew at typical | at most 150 ps | 32.2 ps | 28, sign-off `clocks` |
| static IR drop | at most 3% per rail | 0.32% | 28, sign-off `ir` |
| compliance: trunk below Metal4, reserved Metal5 tracks, unpadded cells | 0, 0, 0 | 0, 0, 0 | 28, `make LEVEL=cire4 check-compliance` |
| DRC, LVS | clean, no waiver | 0 markers in the main rules, LVS clean | 28, sign-off `drc`, `lvs` |
| function checks | bench, coverage, mutants | 12 runs, the 5 error interrupt runs and the 8 frame maximum runs pass; lines 99.9%, branches 98.5%; mutants 93% (28 of 30) and control 100% caught | 29, sign-off |
| power on the workload | (release 2.1: 141.6 mW) | 112.8 mW: clock 33.8, sequential 37.0, combinational 10.1, SRAM 31.9 mW | 28, sign-off `power`, `make LEVEL=cire4 power-breakdown` |

The clock buffers and inverters take 33.2 mW, 29.4% of the power (43 mW and 31% in release
2.0). The scan shift simulation passes through all 16 chains and the four-state reset
simulation passes (run 28). Records: `runs/23_cire4_first_synthesis.rst`,
`runs/25_cire4_first_full_pass.rst`, `runs/26_cire4_clock_spread.rst`,
`runs/28_cire4_signoff.rst`, `runs/29_cire4_frame_maximum_bench.rst`.

## RTL freeze

The RTL was frozen at commit `c26ed0d` and reopened for release 2.0, because the power
breakdown of release 1.1 (run 15) showed that the 8,192 table flops, written only at
setup, took 43.5 mW of the 219.7 mW with 21.1 mW more in the clock buffers that served only
them, and that their hold multiplexers were most of the cells above the estimate. The
divider and the post unit also ran on the free clock while no pass ran. The RTL was frozen
again at commit `29c8a3e` for release 2.0.

It was reopened once more for release 2.1, to add an error interrupt (IRQ bits 2 and 3,
Interface, section IRQ bits): STATUS errors could be seen only by polling over the bus.
The change went into the Specification and a fresh review first (Design review, rows ER1
to ER20), and the RTL was frozen again as of commit `42f1bfb`.

It was reopened for the four-lane level `cire4`, which a lower-cost camera takes: the
accumulation control, the sequencer, the rasterizer lane's column table, the post unit's
capture and the window select assumed eight lanes (design review, rows D1 to D4). The
four-lane logic went into `LANES == 4` generate branches, so that the eight-lane block
keeps release 2.1's registers with their names, and the RTL of both levels is frozen as of
commit `296f447`; no file under `rtl/` has changed since. At eight lanes it is shown
equal to release 2.1's by a strict proof of the synthesized netlists, by the lockstep
(17 runs) and by run 24.

**RTL freeze of `cire4`:** commit `296f447`. Its outline, from its first synthesis
(3,196,636 um2 of cells and macros) at 61% starting utilization and 1.4:1, is a core of
2,708.64 x 1,935.36 um and a die of 2,739.36 x 1,965.60 um, 5,384,486 um2, 1,170
reserved pitches high, fixed in `flow/settings_cire4.tcl` and held by the outline goal in
`signoff/cire4.toml`. After the freeze an RTL change needs a reason from a report, a
review or a failing test. Release 2.1 is made in the metal layers of release 2.0's layout, so the
flow from RTL (`make layout`) stays for the next full release and runs in CI, but is not
what is released.

The outline stays that of the first freeze: from 3,860,270 um2 of cells and macros at 61%
starting utilization and 1.4:1, a core of 2,976.48 x 2,124.36 um and a die of
3,007.20 x 2,155.44 um, whose height is 1,283 pitches of the reserved Metal5 tracks. It is
fixed in `flow/settings.tcl`. After freeze an RTL change needs a reason from a report, a
review or a failing test.

## Status

Closed for both levels:

* LANES in {4, 8} from one RTL, with the Specification, the Interface (event period
  8,192/LANES, CLOSE-to-swap bound 8,192/LANES + 76 cycles, ID[7:0] = LANES) and design
  review rows D1 to D4 written first.
* One bench source for both levels: its dut comes from the level's design description
  (`CIRE_DUT`), and every lane-dependent bound follows the lanes read from ID. On `cire`
  every run prints release 2.1's figures; on `cire4` every run passes with every result
  beat equal to the model's, 2,048 cycles per event and 230,669 per pass at K = 15 (run
  25). The error interrupt bench, the table bench, the four-state reset simulation and
  the scan shift simulation run on both levels, and the 67- and 134-million-cycle
  `frame_saturation` runs passed at both lane counts outside sign-off.

Closed for `cire`:

* Specification (`doc/specification.rst`, `doc/interface.rst`, `doc/arithmetic.rst`),
  integration notes and the design review (`doc/design_review.rst`), including reviews of
  the clock tree as built (rows CT1 to CT8) and of the clock gates of release 2.0 (rows
  GC1 to GC8).
* Bit-exact reference model (`model/`) and generated cases (`tests/cases/`).
* Release 2.1's error interrupt (Interface, section IRQ bits): specification and review
  before the RTL (rows ER1 to ER20), the RTL, a bench at the ports (`make bench-irq`, five
  runs in sign-off as an extra bench, gate simulation of the final netlist included),
  seven faults of the new RTL that the bench catches (sign-off `faults`, in CI), the
  lockstep against release 2.0 with ERROR_ENABLE at 0, and the metal-only change itself:
  23 spares, 60 nets, the frozen check passing (run 21), the extra DRC rules clean on its
  layout (run 20), and the Integration notes' part Changes from release 2.0.
* Full RTL at LANES = 8 with 448 clock gates: every table word, the lanes, the bank
  interfaces, the divider, the post unit's serializer and estimate product and each result
  slot pixel (Specification, section Clock gates).
* The locked testbench (12 runs, about 6 s in Verilator), a table bench that writes every
  table word around each reset and counts every gate's edges (`make bench-tables`), and a
  lockstep that runs the sign-off bench on the release 2.0 and current RTL and compares
  every output port every cycle (`make bench-lockstep`, 12 runs equal).
* Power: 141.6 mW on the workload against 219.7 mW for release 1.1 (runs 15 and 17).
* Clock tree: the spine tap outputs carry the trunk wire rule, the trunk splits at the
  core middle, the spines are balanced on global-route parasitics and the gated branches
  on the extracted wires, and every trunk pin has its via stack (Specification, section
  Clock tree).
* Pins: every pin keeps its release 1.1 place from a table, and `ahb_htrans[0]` now lies
  beside `ahb_htrans[1]`; the floorplan check fails on an AHB-Lite pin outside the group.
* Spare cells: 704 in 22 clusters over every slice and band, inputs tied, kept through
  repair (Integration notes, section Spare cells).
* A whole sign-off run from a clean checkout: SIGNOFF PASS, 31 checks, and every project
  check passed (run 21, commit `7a35cb8`); the release run on commit `739d195`: SIGNOFF
  PASS, 32 checks (run 22); at the two-level RTL, SIGNOFF PASS, 32 checks, with the same
  figures (run 24).
* CI of both levels (`.ci/run` in a clean clone with an empty `HOME`): 26 passed, 0
  failed, in 25 minutes at `20f2b12` and again at `825330e`.
* Equivalence of the synthesized and of the final netlist with the RTL, and coverage, in
  CI.
* The project's own checks (floorplan, flow gate, clock, scan enable timing, utilization,
  compliance, LEF tracks, four-state reset simulation, scan shift simulation through all
  16 chains, hand-off view checks, power breakdown, table bench, lockstep) pass, and each
  was seen to fail on a bad input (`runs/checks_seen_failing.rst`).
* Hand-off views (`make handoff`): GDS, LEF abstract, scan netlist and chain order,
  Liberty and SPEF per corner, SDC per mode and corner; see Integration notes, section
  Hand-off views.

Open for `cire4` (run 28 unless said otherwise):

* The `clk_core` spread with derates is 0.557 ns, 7 ps short of the 50 ps margin to 0.6 ns
  that the plan asks for, after three attempts (runs 26, 27 and 30): the gate balance
  window narrowed from 0.24 to 0.16 ns took it from 0.586 ns, narrower leaf trees stopped
  the flow in the ECO stage, and a window of 0.12 ns overshot to 0.583 ns. The flow's extraction reads the spread about 0.06 ns narrower
  than the hand-off parasitics on which it is checked.
* The trees behind the clock gates were asked for smaller buffers, but the tree builder
  sizes by load against its own slew aim: 4,535 of the 5,540 tree buffers are
  `sg13g2_buf_16`, and the clock buffers take 33.1 mW (29.4%).
* Placed timing before the clock tree is -0.595 ns at the slow corner, 7.4% of the
  period, against the aim of about 5% (release 2.0's flow read -0.527 ns at the same
  stage). The worst paths start at rasterizer lane registers whose outputs drive a long
  unbuffered wire at placement (0.21 pF, 1.3 ns slew). The clock tree stage meets setup
  (+0.019 ns) and the routed block +0.265 ns, so no RTL change was made for it.
* Global routing in the route stage leaves 120 gcell edges over capacity (at most 3
  tracks), where the plan asked for none; detailed routing clears them with no
  violation, as it did for release 2.0's 108. The tightest area lies in the deconvolution
  channel beside the work banks.
* The outline goal stands in `signoff/cire4.toml`; the locked limits of `cire4` do not
  carry it yet.
* Sign-off of `cire4` lists no faults: the seven faults of the error interrupt run on
  `cire`, whose RTL the two levels share.
* Two mutants of the `cire4` draw survive (28 of 30 caught, control logic 20 of 20, run
  29). Lane 2's `row_cos_q` without its reset is always loaded for a group before anything
  derived from it is kept, and the other (slot 2's fill also marking slot 3 for a write)
  makes slot 3 write its own target word once more before its real write, which nothing
  reads in between. The port traces of all 12 bench runs on `cire4` equal those of the
  unmutated design for both. A third survivor of run 25, a bit of the frame maximum's
  compare tree, is caught by the frame maximum bench (`tb/cire_mutant_tb.sv`, an extra
  bench of `cire4`).
* The kit's extra DRC rules and `signoff run --release` were not run for `cire4`, and its
  hand-off views were written and checked but are not described in the Integration notes;
  its closure and release are later work.

Open for `cire`:

* The `clk_core` spread from the earliest early to the latest late arrival with derates is
  0.589 ns against 0.6 ns, 11 ps of margin. The ECO stage balances the gated branches on
  the flow's own extraction, which reads the spread 0.06 ns narrower than the hand-off
  parasitics on which the target is checked.
* A release run leaves the kit's extra DRC rules out at this size; they ran on release
  2.1's layout as a run of their own (run 20, 2.4 hours).
* The lanes' registers are not fenced beside their banks. The trial on the gated netlist
  cost 4 to 11% more wire for little insertion (run 16).
* `scan_en` reaches the flops through a chain of small buffers rather than a tree; its
  change is timed and meets the test period with 18.1 ns to spare.
* No ATPG was run, so the fault coverage of the scan chains is not known.
* Known weaknesses of the exponent rules (Arithmetic, section Error budget): a kernel with
  a zero quadrant gives a blank image, and a very light quadrant or a sharply falling
  ratio maximum costs precision.
* At a release only the locked bench counts for mutants, and it never sets ERROR_ENABLE,
  so run 22's draw has a sixth survivor, `u_ahb.u_error_sync.q` stuck at 1. The error
  interrupt bench catches it in all five runs (run 22 record), and it counts in every
  other sign-off run, where it was caught (run 21).
* Five mutants survive. Two remove the asynchronous clear of a register that the first
  clock edge of reset clears anyway (`valid_a` of convolution lane 4, the sequencer's
  `issue_group`); the reset run checks every port between clock edges and neither can be
  seen there. The other three change nothing a legal input can show at the ports (a bank
  write grant no kernel size reaches, an SRAM read enable during writes, a kernel-wait
  flag the one-at-a-time bridge cannot expose).
* The locked bench's `+seed` does not change the stimulus in the simulator of
  `tools/README.rst`, so the two `resets` runs (seeds 6 and 11) are the same run there.
  The lockstep gives the simulator the seed itself. How sign-off's own bench run seeds it
  was not checked.
* The table bench reads the table registers inside the block, which sign-off's bench
  rules do not allow, so it runs in CI and not in sign-off. It is a zero-delay RTL run:
  runt pulses at reset assertion and the gates' timing checks are left to the timer.
* `frame_saturation`, a 67-million-cycle bench run that saturates a pixel, lies outside
  the sign-off bench and the lockstep; `make bench-long` runs it, and `make
  bench-irq-long` runs the error interrupt's version of it.
* Sign-off's RTL comparison rests 2,260 of its 77,730 compare points (partial products
  of the convolution lanes) on 20,000 random cycles rather than a proof; the project's own
  equivalence job in CI proves the final netlist against the RTL.
* Not checked on the hand-off views: the abstract was only read back, and no router has
  placed it or routed to it; its antenna areas were not tried in a chip-level antenna
  run. The GDS holds no metal fill, and the kit's density rules were not run on the block
  (sign-off's density check is off); the chip fills the block's area.
* The timing models have no arc for the asynchronous reset paths to the outputs that
  reset without a clock edge, so the chip does not time them.
* Release 2.1's five new flops are spare flops outside the scan chains: their 23 cells
  carry 162 stuck-at faults that no scan test of the chains reaches, and the captures of
  `irq` and `ahb_hrdata[3:2]` must be masked after a shift (Specification, section Clocks,
  modes and resets; Integration notes, section Test).
* Release 2.1's error interrupt bench cannot set up a STATUS write and an error setting
  on one `clk_core` edge, nor an IRQ write in the same `hclk` cycle as an error, from the
  ports (review rows ER1, ER5); its run `frame_saturation` (67 million cycles) lies
  outside sign-off (`make bench-irq-long`). No run landed on the edge where the view of
  the error bits may go either way.
* Sign-off's `equiv` compares the changed layout with release 2.0's synthesized netlist
  patched with the 2.1 synthesis' cones of the eight changed registers, not with a fresh
  synthesis of the 2.1 RTL, whose restructured post-unit multipliers it could not decide
  (run 19). The project's equivalence jobs prove the patched netlist and the changed
  layout's netlist against the 2.1 RTL.
* The setup arcs of the AHB-Lite address-phase inputs grew by up to 1.17 ns in release
  2.1, since the IRQ read decode passes through spares 200 um away; they meet their
  budget with more than 6.5 ns to spare.
* The clock pin slew at the typical corner reads 141.4 ps against sign-off's 150 ps at
  release 2.1's synchronizer, whose `hclk` leaf now runs 757 um into the deconvolution
  channel (34.3 ps worst in release 2.0). A later change on that leaf has little room.
* Crosstalk on the 60 changed nets, the crossing's first stage among them, was not
  analysed; sign-off has no noise check (review row ER6 kept that wire short).
* Two spare flops of the north_deconvolution cluster have their output pins covered by
  release 2.0's wiring and cannot be used by a metal-only change. Spares left in each
  cluster (inv_2, nand2_1, nor2_1, mux2_1, flops): deconvolution_2 7, 7, 5, 4, 4;
  deconvolution_3 8, 8, 8, 4, 1; north_deconvolution 4, 1, 8, 2, 2 (both covered); each of
  the other 19 clusters 8, 8, 8, 4, 4.

## Releases

A fresh clone holds no tags, so each release is named by its commit first and its tag
second. Each release builds from its own commit with `make signoff`.

### Release 2.1

Release 2.1 is the block of commit `739d195` (tag `v2.1` on the commit that records it).
Commit `7a35cb8` builds the same block; the commits between them add the record of
sign-off figures, run records, the picture and documents. It rests on run 20 (the kit's extra DRC rules
on its layout: no marker in 862 rules), run 21 (in a clean checkout of `7a35cb8`: `make
signoff` with `--record`, which builds release 2.0's layout from `ef2e364`, makes the
change and the hand-off views and runs the whole sign-off and every project check:
SIGNOFF PASS, 31 checks) and run 22 (the same checkout at `739d195`: `signoff run
signoff/cire.toml --release`: SIGNOFF PASS, 32 checks). Records: `runs/19_metal_change_trial.rst`,
`runs/20_extra_rules.rst`, `runs/21_release_2_1_signoff.rst`, `runs/22_release.rst`.

What a chip team and the firmware change between 2.0 and 2.1 is in the Integration notes,
section Changes from release 2.0. In short: new GDS (Metal1 to Metal4 and Via1 to Via3
differ), netlist, SPEF, timing models and SDC files; the abstract, the pins, their order
and the scan chain order file are unchanged; the AHB-Lite address-phase setup arcs grow
by up to 1.17 ns; the tester masks the captures of `irq` and `ahb_hrdata[3:2]`.

Release 2.0 stays buildable from its commit: `make base` builds its layout here, and
`make signoff` in a checkout of `ef2e364` builds and signs it off.

### Release 2.0

Release 2.0 is the block of commit `ef2e364` (tag `v2.0` on the commit that records it).
It rests on run 17 (the sign-off of record of the same layout, with `--record`) and run 18
(in a clean checkout of `ef2e364`: `make signoff`, which builds the block and the
hand-off views and runs the whole sign-off and every project check, then `signoff run
signoff/cire.toml --release`: SIGNOFF PASS, 30 checks). Records: `runs/15_power_baseline.rst`,
`runs/17_gated_signoff.rst`, `runs/18_release.rst`.

What a chip team changes between 1.1 and 2.0 is in the Integration notes, section
Changes from release 1.1. In short: every view is new, the outline, the supply pins and
every pin but `ahb_htrans[0]` keep their places, and the timing models and constraints
carry the new block's figures.

### Release 1.1

Release 1.1 is the block of commit `d81dbe8` (tag `v1.1`), with the same layout as release 1.0 (DEF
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
used. Open at that release: the items under Open in the README of its commit. Release 1.1
was not rebuilt for release 2.0; the lockstep of release 2.0 takes its RTL from commit
`d81dbe8`.

### Release 1.0

Release 1.0 is the block of commit `12249eb` (tag `v1.0`). It is recorded in commit `5fedb91` and
tagged `v1.0` on `1f3ee9a`, one change to the integration notes later. It rests on run 11
(one `make signoff` from a clean checkout: SIGNOFF PASS and every project check passed)
and run 12 (`signoff run signoff/cire.toml --release` on the same build: SIGNOFF PASS, 30
checks). Its extra DRC rules' front-end deck was open at the time (run 09).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the steps of the two levels side by side. For `cire4`: sign-off's function checks
with mutants and coverage, the error interrupt and table benches, synthesis, `signoff run
--early` on the netlist and on the placed DEF, the flow at full size through the ECO stage,
the floorplan check, the flow gate and the equivalence of the last netlist. For `cire` it
runs sign-off's function checks with mutants, coverage and the faults of
`tests/faults`, the error interrupt bench, the table bench and the lockstep against
release 2.0 (which, like the base layout, needs the history of a full clone), synthesis,
the release 2.0 base layout from its commit, the metal-only change, the equivalence of
the patched synthesized netlist and of the changed layout's netlist with the RTL, the
compliance report of the change, `signoff run --early` on the netlist and on the placed
DEF, the flow from RTL at full size through the ECO stage, the floorplan check, the flow
gate and the equivalence of its last netlist, and ends with a count of passed and failed
steps.

A clean clone of commit `20f2b12` ran `.ci/run` with an empty `HOME` in 1,517 s (25
minutes): 26 passed, 0 failed. A clean clone of `825330e`, with the frame maximum bench,
passed the same 26 steps in 1,878 s while a sign-off ran beside it. The later commits
change documents, run records, the picture, the run record file and the utilization
script's report.

`make signoff` builds the block from a clean checkout to GDS, runs the whole sign-off and
every project check, and builds the hand-off views; `make LEVEL=cire4 signoff` does the same
for the four-lane level, with its power breakdown; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`. The released block is built as `make base` (release 2.0's routed
layout from commit `ef2e364`, checked against the DEF that run 18 signed off), then
`make metal` (the change of `flow/metal_change.tcl`, spliced by `scripts/splice_def.py`).
Other targets: `make final` (GDS and DEF), `make mask-layers`, `make check-metal-paths`,
`make bench-irq`, `make bench-irq-long`, `make layout` (the flow from RTL), `make handoff`, the `check-*` targets for the project's own checks,
`make clock-stages`, `make power-sources`, `make power-breakdown`, `make picture`,
`make bench-tables`, `make bench-lockstep` and `make bench-long`. `build/`
holds every result and is rebuilt from committed files; a stage is redone when its
inputs' content changes.

Needed on the machine: the `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator, OpenROAD
(hand-off parasitics), KLayout's Python module, the IHP SG13G2 kit at `$PDK_ROOT` and the
open flow's IHP platform files at `$FLOW_HOME` (extraction rules and KLayout layer map).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cire4.sv` is the four-lane top |
| `designs/` | the design description of `cire4` (`design.json` is `cire`'s) |
| `tb/`, `tests/` | locked testbench and cases, error interrupt bench, table bench, port trace, four-state and scan shift benches, faults of the 2.1 RTL, open-item list (`tb/pending`) |
| `model/` | reference model and case generator |
| `constraints/` | the SDC for synthesis, layout and the three sign-off modes |
| `flow/` | layout stages: rules, floorplan, grid, placement, clock tree, routing, ECO; settings of each level (`settings.tcl`, `settings_cire4.tcl`) and pin tables; the metal-only change of release 2.1 and its register list |
| `scripts/` | the project's own checks, view writers, GDS merge, picture, CI steps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, grid feed points |
| `doc/` | specification, interface, arithmetic, integration notes, review table |
| `runs/` | table of runs and a record of each deciding run |
