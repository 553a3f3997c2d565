Releases and open items
=======================

``cire`` is released as a flat hard block of eight lanes. ``cire4``, the same RTL at four
lanes, gives SIGNOFF PASS but misses one clock margin, so it is not signed off, and it is
not released. A fresh clone holds no tags, so we name each release by its commit first and
its tag second. Each release builds from its own commit with ``make signoff``.

Releases of ``cire``
--------------------

Release 2.1
~~~~~~~~~~~

Release 2.1 is the block of commit ``739d195`` (tag ``v2.1`` on the commit that records
it). Commit ``7a35cb8`` builds the same block, and the commits between them add the record
of sign-off figures, run records, the picture and documents. Release 2.1 adds an error
interrupt (IRQ bits 2 and 3) to release 2.0 by a change in the metal and via layers only,
with 23 of the spare cells.

The release rests on three runs:

* Run 20 ran the kit's extra DRC rules on its layout and found no marker in 862 rules.
* Run 21, in a clean checkout of ``7a35cb8``, ran ``make signoff`` with ``--record``. It
  builds release 2.0's layout from ``ef2e364``, makes the change and the hand-off views,
  and runs the whole sign-off and every project check. Sign-off gave SIGNOFF PASS with 31
  checks at ``cire`` with the locked limits and the outline goal. The frozen check
  confirmed release 2.0's placement, base layers, pins and outline, every project script
  passed, and the compliance report was at zero for all three rules.
* Run 22, in the same checkout at ``739d195``, ran ``signoff run signoff/cire.toml
  --release`` and gave SIGNOFF PASS with 32 checks.

The run records are Metal-only change, first sign-off (run 19), Extra DRC rules on the
release 2.1 layout (run 20), Release 2.1 sign-off of record (run 21) and Release 2.1
(run 22).

Run 21 also gives these figures behind the targets:

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
   * - AHB-Lite ports
     - The worst input path through the change has 6.9 ns of slack (``make check-metal-paths``).
   * - clock pin slew at typical
     - 141.4 ps at the synchronizer of release 2.1 on a long ``hclk`` leaf, against 34.3 ps in run 17.
   * - ``clk_core`` skew
     - 0.296 ns over every sink, and 0.589 ns from the earliest early to the latest late arrival with derates.
   * - static IR drop
     - 0.33% on the worse rail, fed at the 664 VDD and 678 VSS assumed TopMetal2 crossings.
   * - outline
     - 3,007.20 x 2,155.44 um (6,481,839 um2, in the locked band), 71.0% routed.
   * - metal-only change
     - Cells added, removed, resized and moved are 0, and the pins and pin order of release 2.0 are kept.
       60 nets are routed again. Metal1 to Metal4 and Via1 to Via3 differ, and every other layer is equal.
   * - Richardson-Lucy pass at K = 15
     - 115,472 cycles (``FIGURE pass_cycles``).
   * - size
     - Release 2.0 synthesizes to 110,096 cells (at most 115,000 for release 2.0) and places 140,071,
       of which 704 are spare cells and 242 tie cells for them. Release 2.1 keeps every cell, and its
       RTL synthesizes fresh to 110,015 cells.
   * - power on the workload
     - 141.6 mW, of which clock 44.2 mW (66.7 in release 1.1) and sequential 45.5 mW (99.8 in release 1.1).

The locked planned size of 210,000 cells is set at twice the requirements' estimate, and
sign-off's size check passes. The 110,096 synthesized cells of release 2.0 are 5% over the
estimate of about 105,000 instances, most of it in the lanes' arithmetic and the tables'
read multiplexers.

The RTL now serves both levels. In a clean checkout of commit ``e9fccad``, ``make
signoff`` gives SIGNOFF PASS at ``cire`` again (32 checks), on release 2.1's layout with
every figure of run 21, and the metal equivalence, the lockstep against release 2.1's RTL
and every project check pass (run 24, run record cire sign-off at the two-level RTL).

What a chip team and the firmware change between 2.0 and 2.1 is in the Integration notes,
section Changes from release 2.0. In short, the GDS (Metal1 to Metal4 and Via1 to Via3
differ), netlist, SPEF, timing models and SDC files are new. The abstract, the pins, their
order and the scan chain order file are unchanged. The AHB-Lite address-phase setup arcs
grow by up to 1.17 ns, and the tester masks the captures of ``irq`` and
``ahb_hrdata[3:2]``.

Release 2.0 stays buildable from its commit. ``make base`` builds its layout here, and
``make signoff`` in a checkout of ``ef2e364`` builds and signs it off.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the block of commit ``ef2e364`` (tag ``v2.0`` on the commit that records
it). It rests on run 17, the sign-off of record of the same layout with ``--record``, and
on run 18. Run 18, in a clean checkout of ``ef2e364``, ran ``make signoff``, which builds
the block and the hand-off views and runs the whole sign-off and every project check, and
then ``signoff run signoff/cire.toml --release``, which gave SIGNOFF PASS with 30 checks.
The run records are Power baseline of release 1.1 (run 15), Gated tables: layout and
sign-off of record (run 17) and Release 2.0 (run 18).

What a chip team changes between 1.1 and 2.0 is in the Integration notes, section Changes
from release 1.1. In short, every view is new. The outline, the supply pins and every pin
but ``ahb_htrans[0]`` keep their places, and the timing models and constraints carry the
new block's figures.

Release 1.1
~~~~~~~~~~~

Release 1.1 is the block of commit ``d81dbe8`` (tag ``v1.1`` on the commit that records
it), with the same layout as release 1.0. The DEF is identical, and the GDS differs only in
the dates of its library and structure headers. It rests on run 13, the whole sign-off with
the kit's extra DRC rules (SIGNOFF PASS, no marker in 862 rules), and on run 14,
``signoff run signoff/cire.toml --release`` in a clean checkout of ``d81dbe8`` (SIGNOFF
PASS, 30 checks). ``make handoff`` and every project check passed in that checkout. The
run records are Whole sign-off with the kit's extra rules (run 13) and Release 1.1
(run 14).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - checked on it
   * - routed GDS
     - ``cire.gds``
     - sign-off's DRC with the main and extra rules, and LVS
   * - LEF abstract
     - ``cire.lef``
     - reserved tracks open, height in whole reserved pitches, clock pins marked, read back
       with the kit's LEF
   * - scan netlist and chain order
     - ``cire.v``, ``cire_scan_chains.tsv``
     - chains traced in the netlist, scan shift simulation through all 16 chains
   * - constraints
     - ``cire_func.sdc``, ``cire_shift.sdc``, ``cire_capture.sdc``, and ``_fast`` and
       ``_typical`` versions
     - read with the netlist and SPEF, with no unconstrained endpoint or unmatched pattern,
       and port slacks as under the block's own constraints
   * - timing models
     - ``cire_slow.lib``, ``cire_typical.lib``, ``cire_fast.lib``
     - every port's arcs, no arc between the clocks, held against the routed block within
       6 ps at all three corners
   * - parasitics
     - ``cire_slow.spef``, ``cire_typical.spef``, ``cire_fast.spef``
     - extracted as sign-off extracts

Changes from 1.0:

* The extra DRC rules are closed.
* The abstract marks ``clk_core`` and ``hclk`` as clock pins.
* Each timing model's area is the outline.
* The constraints come at the typical corner too, and the typical model is held against
  the routed block.
* The Integration notes were corrected against the views.

``make handoff`` writes the views to ``build/handoff/``, and the Integration notes, section
Hand-off views, say how each is built and used. The items open at that release are those
that the README of commit ``d81dbe8`` lists in its section Status. Release 1.1 was not
rebuilt for release 2.0, and the lockstep of release 2.0 takes its RTL from commit
``d81dbe8``.

Release 1.0
~~~~~~~~~~~

Release 1.0 is the block of commit ``12249eb`` (tag ``v1.0``). It is recorded in commit
``5fedb91`` and tagged ``v1.0`` on ``1f3ee9a``, one change to the Integration notes later.
It rests on run 11, one ``make signoff`` from a clean checkout in which SIGNOFF PASS was
given and every project check passed, and on run 12, ``signoff run signoff/cire.toml
--release`` on the same build (SIGNOFF PASS, 30 checks). The front-end deck of its extra
DRC rules was open at the time (run 09).

RTL freeze
----------

The RTL was first frozen at commit ``c26ed0d``. It was reopened for release 2.0, because
the power breakdown of release 1.1 (run 15) showed that the 8,192 table flops, written
only at setup, took 43.5 mW of the 219.7 mW, with 21.1 mW more in the clock buffers that
served only them, and that their hold multiplexers were most of the cells above the
estimate. The divider and the post unit also ran on the free clock while no pass ran. The
RTL was frozen again at commit ``29c8a3e`` for release 2.0.

It was reopened once more for release 2.1, to add an error interrupt (IRQ bits 2 and 3,
Interface, section Register map, table IRQ bits), because STATUS errors could be seen only
by polling over the bus. The change went into the Specification and a fresh review first
(Design review, rows ER1 to ER20), and the RTL was frozen again as of commit ``42f1bfb``.

It was reopened for the four-lane level ``cire4``, which a lower-cost camera takes. The
accumulation control, the sequencer, the rasterizer lane's column table, the post unit's
capture and the window select assumed eight lanes (Design review, rows D1 to D4). The
four-lane logic went into ``LANES == 4`` generate branches, so that the eight-lane block
keeps release 2.1's registers with their names. The RTL of both levels is frozen as of
commit ``296f447``, and no file under ``rtl/`` has changed since. At eight lanes it is
shown equal to release 2.1's by a strict proof of the synthesized netlists, by the
lockstep (17 runs) and by run 24.

The outline of ``cire`` stays that of the first freeze. From 3,860,270 um2 of cells and
macros at 61% starting utilization and 1.4:1 we get a core of 2,976.48 x 2,124.36 um and a
die of 3,007.20 x 2,155.44 um, whose height is 1,283 pitches of the reserved Metal5
tracks. It is fixed in ``flow/settings.tcl``.

The RTL freeze of ``cire4`` is commit ``296f447``. Its outline follows from its first
synthesis (3,196,636 um2 of cells and macros) at 61% starting utilization and 1.4:1. The
core is 2,708.64 x 1,935.36 um and the die 2,739.36 x 1,965.60 um (5,384,486 um2), 1,170
reserved pitches high. It is fixed in ``flow/settings_cire4.tcl`` and held by the outline
goal of the locked limits of ``cire4`` (5,383,000 to 5,386,000 um2).

After a freeze an RTL change needs a reason from a report, a review or a failing test.
Release 2.1 is made in the metal layers of release 2.0's layout, so the flow from RTL
(``make layout``) stays for the next full release and runs in CI, but is not what is
released.

The four-lane level ``cire4``
-----------------------------

Sign-off
~~~~~~~~

In a clean checkout of commit ``06ddbbe``, ``SIGNOFF_FLAGS=--record make LEVEL=cire4
signoff`` built the level from RTL to GDS, ran the whole sign-off of
``signoff/cire4.toml`` in every mode and corner, and ran every project check. It gave
SIGNOFF PASS with 29 checks, and 10 of 10 steps passed (run 28). The first whole run, on
commit ``20f2b12``, passed every check but the record, which asks for a first run with
``--record`` (run 25). The scan shift simulation passes through all 16 chains and the
four-state reset simulation passes (run 28).

The level is not signed off, because the ``clk_core`` spread keeps 43 ps of margin to
0.6 ns where the plan asks for 50 ps, after three attempts. It is not released either. The
open items are listed under Status below.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The routed level of run 28 keeps the macro columns of ``cire`` on a die of 2,739.36 x
1,965.60 um (Specification, section Floorplan of ``cire4``). A south band of 120 um holds
the clock trunk, and a north band of 226 um holds the AHB-Lite slave and the row table.
The channels are 414, 414 and 552 um wide, the widest for the deconvolution slice. The
placed design holds 448 spare cells. The cell density by band
(``make LEVEL=cire4 check-utilization``) is 42.0% in the south band, 59.2% between the
columns and 62.4% in the north band.

Each ``clk_core`` spine carries two repeaters (Specification, section Clock tree of
``cire4``).

Size and function
~~~~~~~~~~~~~~~~~

The synthesized size (run 23) is above the estimate of about 70,000 instances, and the
Specification, section Four-lane level ``cire4``, gives the cause. The workload run prints
``FIGURE event_cycles`` and ``FIGURE lanes 4``, and the limit holds their product to
8,192. The draw of run 29 catches 93% of the mutants and 100% of the control mutants.

The run records are cire4 first synthesis (run 23), cire4 first full pass and whole
sign-off (run 25), cire4 clock spread (runs 26, 27 and 30), cire4 sign-off of record
(run 28) and cire4 frame maximum bench (run 29).

Status
------

Closed for both levels
~~~~~~~~~~~~~~~~~~~~~~

* LANES in {4, 8} from one RTL, with the Specification, the Interface (event period
  8,192/LANES, CLOSE-to-swap bound 8,192/LANES + 76 cycles, ID[7:0] = LANES) and Design
  review rows D1 to D4 written first.
* One bench source for both levels. Its dut comes from the level's design description
  (``CIRE_DUT``), and every lane-dependent bound follows the lanes read from ID. On
  ``cire`` every run prints release 2.1's figures. On ``cire4`` every run passes with
  every result beat equal to the model's, 2,048 cycles per event and 230,669 per pass at
  K = 15 (run 25). The error interrupt bench, the table bench, the four-state reset
  simulation and the scan shift simulation run on both levels, and the 67- and
  134-million-cycle ``frame_saturation`` runs passed at both lane counts outside
  sign-off.

Closed for ``cire``
~~~~~~~~~~~~~~~~~~~

* The Specification with its Interface and Arithmetic parts, the Integration notes and
  the Design review, including reviews of the clock tree as built (rows CT1 to CT8) and of
  the clock gates of release 2.0 (rows GC1 to GC8).
* The bit-exact reference model (``model/``) and generated cases (``tests/cases/``).
* Release 2.1's error interrupt (Interface, section Register map, table IRQ bits). The
  specification and review came before the RTL (rows ER1 to ER20). It has the RTL, a
  bench at the ports (``make bench-irq``, five runs in sign-off as an extra bench, gate
  simulation of the final netlist included), seven faults of the new RTL that the bench
  catches (sign-off ``faults``, in CI), and the lockstep against release 2.0 with
  ERROR_ENABLE at 0. The metal-only change itself uses 23 spares and 60 nets, the frozen
  check passes (run 21), the extra DRC rules are clean on its layout (run 20), and the
  Integration notes have the part Changes from release 2.0.
* Full RTL at LANES = 8 with 448 clock gates on every table word, the lanes, the bank
  interfaces, the divider, the post unit's serializer and estimate product and each result
  slot pixel (Specification, section Clock gates).
* The locked testbench (12 runs, about 6 s in Verilator), a table bench that writes every
  table word around each reset and counts every gate's edges (``make bench-tables``), and
  a lockstep that runs the sign-off bench on the release 2.0 and current RTL and compares
  every output port every cycle (``make bench-lockstep``, 12 runs equal).
* Power is 141.6 mW on the workload against 219.7 mW for release 1.1 (runs 15 and 17).
* Clock tree. The spine tap outputs carry the trunk wire rule, the trunk splits at the
  core middle, the spines are balanced on global-route parasitics and the gated branches
  on the extracted wires, and every trunk pin has its via stack (Specification, section
  Clock tree).
* Pins. Every pin keeps its release 1.1 place from a table, and ``ahb_htrans[0]`` now
  lies beside ``ahb_htrans[1]``. The floorplan check fails on an AHB-Lite pin outside the
  group.
* Spare cells. There are 704 in 22 clusters over every slice and band, with inputs tied,
  kept through repair (Integration notes, section Spare cells).
* A whole sign-off run from a clean checkout gave SIGNOFF PASS with 31 checks, and every
  project check passed (run 21, commit ``7a35cb8``). The release run on commit
  ``739d195`` gave SIGNOFF PASS with 32 checks (run 22), and at the two-level RTL sign-off
  gave SIGNOFF PASS with 32 checks and the same figures (run 24).
* CI of both levels (``.ci/run`` in a clean clone with an empty ``HOME``) gave 26 passed
  and 0 failed, at ``20f2b12`` in 25 minutes and again at ``825330e`` in 1,878 s beside a
  sign-off run.
* Equivalence of the synthesized and of the final netlist with the RTL, and coverage, run
  in CI.
* The project's own checks pass (floorplan, flow gate, clock, scan enable timing,
  utilization, compliance, LEF tracks, four-state reset simulation, scan shift simulation
  through all 16 chains, hand-off view checks, power breakdown, table bench, lockstep),
  and each was seen to fail on a bad input (run record Project checks seen to fail).
* Hand-off views (``make handoff``) are GDS, LEF abstract, scan netlist and chain order,
  Liberty and SPEF per corner, and SDC per mode and corner (Integration notes, section
  Hand-off views).

Open for ``cire4``
~~~~~~~~~~~~~~~~~~

Figures are from run 28 unless said otherwise.

* The ``clk_core`` spread with derates is 0.557 ns, 7 ps short of the 50 ps margin to
  0.6 ns that the plan asks for, after three attempts (runs 26, 27 and 30). Narrowing the
  gate balance window from 0.24 to 0.16 ns took it from 0.586 ns, narrower leaf trees
  stopped the flow in the ECO stage, and a window of 0.12 ns overshot to 0.583 ns. The
  flow's extraction reads the spread about 0.06 ns narrower than the hand-off parasitics
  on which it is checked.
* The trees behind the clock gates were asked for smaller buffers, but the tree builder
  sizes by load against its own slew aim. Of the 5,540 tree buffers, 4,535 are
  ``sg13g2_buf_16``. The clock buffers and inverters take 33.2 mW, 29.4% of the power
  (33.1 mW in run 25), against 43 mW and 31% in release 2.0.
* Placed timing before the clock tree is -0.595 ns at the slow corner, 7.4% of the
  period, against the aim of about 5% (release 2.0's flow read -0.527 ns at the same
  stage). The worst paths start at rasterizer lane registers whose outputs drive a long
  unbuffered wire at placement (0.21 pF, 1.3 ns slew). The clock tree stage meets setup
  (+0.019 ns) and the routed block +0.265 ns, so no RTL change was made for it.
* Global routing in the route stage leaves 120 gcell edges over capacity (at most 3
  tracks), where the plan asked for none. Detailed routing clears them with no
  violation, as it did for release 2.0's 108. The tightest area lies in the deconvolution
  channel beside the work banks.
* Two mutants of the ``cire4`` draw survive (28 of 30 caught, control logic 20 of 20, run
  29). Lane 2's ``row_cos_q`` without its reset is always loaded for a group before
  anything derived from it is kept. The other (slot 2's fill also marking slot 3 for a
  write) makes slot 3 write its own target word once more before its real write, which
  nothing reads in between. The port traces of all 12 bench runs on ``cire4`` equal those
  of the unmutated design for both. A third survivor of run 25, a bit of the frame
  maximum's compare tree, is caught by the frame maximum bench (``tb/cire_mutant_tb.sv``,
  an extra bench of ``cire4``).
* The kit's extra DRC rules and ``signoff run --release`` were not run for ``cire4``, and
  its hand-off views were written and checked but are not described in the Integration
  notes. Its closure and release are later work.

Open for ``cire``
~~~~~~~~~~~~~~~~~

* The ``clk_core`` spread from the earliest early to the latest late arrival with derates
  is 0.589 ns against 0.6 ns, 11 ps of margin. The ECO stage balances the gated branches
  on the flow's own extraction, which reads the spread 0.06 ns narrower than the hand-off
  parasitics on which the target is checked.
* A release run leaves the kit's extra DRC rules out at this size. They ran on release
  2.1's layout as a run of their own (run 20, 2.4 hours).
* The lanes' registers are not fenced beside their banks. The trial on the gated netlist
  cost 4 to 11% more wire for little insertion (run 16).
* ``scan_en`` reaches the flops through a chain of small buffers rather than a tree. Its
  change is timed and meets the test period with 18.1 ns to spare.
* No ATPG was run, so the fault coverage of the scan chains is not known.
* The exponent rules have known weaknesses (Arithmetic, section Error budget). A kernel
  with a zero quadrant gives a blank image, and a very light quadrant or a sharply falling
  ratio maximum costs precision.
* At a release only the locked bench counts for mutants, and it never sets ERROR_ENABLE,
  so run 22's draw has a sixth survivor, ``u_ahb.u_error_sync.q`` stuck at 1. The error
  interrupt bench catches it in all five runs (run 22 record), and it counts in every
  other sign-off run, where it was caught (run 21).
* Five mutants survive. Two remove the asynchronous clear of a register that the first
  clock edge of reset clears anyway (``valid_a`` of convolution lane 4, the sequencer's
  ``issue_group``), and the reset run checks every port between clock edges, where
  neither can be seen. The other three change nothing a legal input can show at the ports
  (a bank write grant no kernel size reaches, an SRAM read enable during writes, a
  kernel-wait flag the one-at-a-time bridge cannot expose).
* The locked bench's ``+seed`` does not change the stimulus in the simulator (Tools,
  section Versions), so the two ``resets`` runs (seeds 6 and 11) are the same run there.
  The lockstep gives the simulator the seed itself. How sign-off's own bench run seeds it
  was not checked.
* The table bench reads the table registers inside the block, which sign-off's bench
  rules do not allow, so it runs in CI and not in sign-off. It is a zero-delay RTL run, so
  runt pulses at reset assertion and the gates' timing checks are left to the timer.
* ``frame_saturation``, a 67-million-cycle bench run that saturates a pixel, lies outside
  the sign-off bench and the lockstep. ``make bench-long`` runs it, and ``make
  bench-irq-long`` runs the error interrupt's version of it.
* Sign-off's RTL comparison rests 2,260 of its 77,730 compare points (partial products of
  the convolution lanes) on 20,000 random cycles rather than a proof. The project's own
  equivalence job in CI proves the final netlist against the RTL.
* Not checked on the hand-off views: the abstract was only read back, and no router has
  placed it or routed to it. Its antenna areas were not tried in a chip-level antenna
  run. The GDS holds no metal fill, and the kit's density rules were not run on the block
  (sign-off's density check is off). The chip fills the block's area.
* The timing models have no arc for the asynchronous reset paths to the outputs that
  reset without a clock edge, so the chip does not time them.
* Release 2.1's five new flops are spare flops outside the scan chains. Their 23 cells
  carry 162 stuck-at faults that no scan test of the chains reaches, and the captures of
  ``irq`` and ``ahb_hrdata[3:2]`` must be masked after a shift (Specification, section
  Clocks, modes and resets, and Integration notes, section Test).
* Release 2.1's error interrupt bench cannot set up a STATUS write and an error setting
  on one ``clk_core`` edge, nor an IRQ write in the same ``hclk`` cycle as an error, from
  the ports (review rows ER1, ER5). Its run ``frame_saturation`` (67 million cycles) lies
  outside sign-off (``make bench-irq-long``). No run landed on the edge where the view of
  the error bits may go either way.
* Sign-off's ``equiv`` compares the changed layout with release 2.0's synthesized netlist
  patched with the 2.1 synthesis' cones of the eight changed registers, not with a fresh
  synthesis of the 2.1 RTL, whose restructured post-unit multipliers it could not decide
  (run 19). The project's equivalence jobs prove the patched netlist and the changed
  layout's netlist against the 2.1 RTL.
* The setup arcs of the AHB-Lite address-phase inputs grew by up to 1.17 ns in release
  2.1, since the IRQ read decode passes through spares 200 um away. They meet their
  budget with more than 6.5 ns to spare.
* The clock pin slew at the typical corner reads 141.4 ps against sign-off's 150 ps at
  release 2.1's synchronizer, whose ``hclk`` leaf now runs 757 um into the deconvolution
  channel (34.3 ps worst in release 2.0). A later change on that leaf has little room.
* Crosstalk on the 60 changed nets, the crossing's first stage among them, was not
  analysed, and sign-off has no noise check (review row ER6 kept that wire short).
* Two spare flops of the north_deconvolution cluster have their output pins covered by
  release 2.0's wiring and cannot be used by a metal-only change. The spares left in each
  cluster are these:

  ========================  =====  =======  ======  ======  ================
  cluster                   inv_2  nand2_1  nor2_1  mux2_1  flops
  ========================  =====  =======  ======  ======  ================
  deconvolution_2           7      7        5       4       4
  deconvolution_3           8      8        8       4       1
  north_deconvolution       4      1        8       2       2 (both covered)
  each of the other 19      8      8        8       4       4
  ========================  =====  =======  ======  ======  ================
