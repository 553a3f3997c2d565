Releases and open items
=======================

``cire`` is released as a flat hard block of eight lanes, and ``cire4``, the same RTL at
four lanes, as a hard block of its own. We name each release by its commit, since the
repository carries no tags. Each release builds from its own commit
with ``make signoff`` (``make LEVEL=cire4 signoff`` for ``cire4``).

Release 1.0 of ``cire4``
------------------------

Release 1.0 of ``cire4`` is the four-lane block of commit ``96ebfda``, the first release of the level. It is built from the RTL by the flow, and
the Integration notes, section Four-lane level ``cire4``, describe its views. Commit
``394e546`` builds the same block, and ``96ebfda`` adds only run records and the record
of sign-off figures.

The release rests on these runs:

* Run 46, in a clean checkout of ``394e546``, ran ``SIGNOFF_FLAGS=--record make
  LEVEL=cire4 signoff`` in 38 minutes. It built the level from RTL to GDS, proved the
  synthesized and the last netlist equal to the RTL, ran the whole sign-off of
  ``signoff/cire4.toml`` with the locked limits and ``--record``, wrote and checked the
  hand-off views with the scan shift simulation, and ran every project check with the
  power breakdown. Sign-off gave SIGNOFF PASS with 30 checks, the lock check included,
  all 10 steps passed, and the compliance report was at zero for all three rules. The
  routed DEF has sha256 ``ced9ec3a...``. Commit ``96ebfda`` records the run's figures in
  ``runs/signoff.csv``.
* Run 47 ran the kit's extra DRC rules on the layout of run 46 (``signoff run signoff/cire4.toml --only drc`` with ``[decks] extra_rules = true`` in a copy of the configuration, not committed): ``drc`` passed 3 of 3 items in 4,782 s, with no marker in the main or the extra decks.
* Run 48 ran ``signoff run signoff/cire4.toml --release`` in the checkout of run 46,
  brought to ``96ebfda``: SIGNOFF PASS, 31 checks (lock, record and every other check; frozen, rebuilt and levels not applicable). At a release only the level's own bench counts for mutants, so the draw has a third survivor (the frame maximum's compare bit, which the frame maximum bench catches); the bar is still met.
* Run 49, in a clean checkout of ``96ebfda``, ran ``make signoff`` for ``cire``, to show
  that release 2.1 still builds from the same tree: SIGNOFF PASS, 32 checks, the record check
  equal to run 21's figures, 9 of 9 steps, and release 2.1's DEF (sha256 ``5fcbbcff...``).

Run 44 used the same command in a clean checkout of ``84058bf`` and gave SIGNOFF PASS
with 29 checks. No locked limits stood beside that checkout, so the lock check did not
compare. Its hand-off views passed every check, but the slow timing model gave
``clk_core`` a minimum period of 8.099 ns, over the 8 ns period. On the path that set it,
a weak gate drove a long net at 1.78 ns of slew, inside the libraries' 2.5 ns, and the
hand-off views read that path 0.23 ns worse than sign-off. In run 45 the ECO stage's
timing repair held signal nets to 1.0 ns of slew at the slow corner (``signal_max_slew``,
a setting of ``cire4`` alone). It inserted 134 buffers and resized 37 cells, and the slow
model's minimum period fell to 7.757 ns with the clock unchanged (run record cire4
sign-off before the release and the slow timing model). Up to the route stage, run 46
built the same layout as run 44. The other flow changes between the two commits serve
``cire``'s flow from RTL. They make the scan tail buffers a level setting, which
``cire4`` keeps on, and let the ECO stage's trunk rounds remove an antenna diode from a
trunk net and bridge antennas in metal, where the rounds of ``cire4`` met neither (run
record cire4 placement, congestion, trunk stacks and gate balance, section Trunk stacks).

At a release only the level's own bench counts for coverage and mutants. Run 46 gives
those shares as lines 99.4%, branches 98.1% and mutants 90.0% (27 of 30), because the
frame maximum bench, an extra bench, catches the third (a bit of the frame maximum's
compare tree).

Run 28 had given SIGNOFF PASS on the same RTL, but the ``clk_core`` spread missed the
plan's margin. These changes since then closed it and the placed timing:

* The ECO stage's clock gate balance reads the route stage's DEF extracted as the clock
  check extracts it, at the slow and fast corners (run record cire4 clock spread on the
  check's parasitics, section Fix: the balance reads what the check reads).
* The balance takes each gate's gain from the timer and moves a gate up only where its
  earliest register stays inside the window (run record cire4 placement, congestion,
  trunk stacks and gate balance, section Gate balance).
* The spine trees' cluster drivers are ``sg13g2_buf_2`` to ``sg13g2_buf_8`` at a slew aim
  of 90 ps, where the tree builder had taken ``sg13g2_buf_16`` and ``sg13g2_buf_8`` (cire4
  clock spread on the check's parasitics, section Clock buffers).
* A buffer beside each scan chain's last flop takes the wire to the ``scan_out`` pin off
  that flop's functional loads (cire4 placement, congestion, trunk stacks and gate
  balance, section Placed timing).
* The ECO stage mends the trunk via stacks and routes them again for up to three rounds,
  and returns to its own net a moved gate whose two stacks do not fit. Trunk cells moved
  off the stitches also clear the held spare cells (same record, section Trunk stacks).
* The locked limits of ``cire4`` carry its outline goal, and the seven faults of the error
  interrupt run on ``cire4`` as well.

The placement density stays at 0.68, because every lower density that cut the congestion
cost the clock its targets (same record, section Congestion). Run 46 gives these figures
against runs 28 and 44, and the items still open at the release are listed under Status.

=======================================  ==================  ==================  ==================
figure                                   run 28              run 44              run 46
=======================================  ==================  ==================  ==================
setup, func, slow                        +0.264 ns           +0.126 ns           +0.321 ns
setup, shift and capture, slow           +6.489 ns           +6.499 ns           +6.499 ns
hold, fast / slow                        +0.103 / +0.333 ns  +0.067 / +0.257 ns  +0.067 / +0.257 ns
``clk_core`` insertion, skew             2.673, 0.283 ns     2.694, 0.235 ns     2.694, 0.235 ns
spread with derates                      0.557 ns            0.528 ns            0.528 ns
slow model, ``clk_core`` minimum period  7.812 ns            8.099 ns            7.757 ns
clock pin slew at typical                32.2 ps             57.5 ps             57.5 ps
placed WNS before the clock tree         -0.595 ns (7.4%)    -0.225 ns (2.8%)    -0.225 ns (2.8%)
route-stage global-route overflow        120 edges           102 edges           102 edges
power on the workload                    112.8 mW            108.1 mW            108.1 mW
clock group                              33.8 mW             29.4 mW             29.4 mW
static IR drop, worse rail               0.32%               0.42%               0.42%
placed cells                             100,762             98,872              99,010
utilization, routed                      72.8%               72.2%               72.2%
=======================================  ==================  ==================  ==================

Releases of ``cire``
--------------------

Release 3.0
~~~~~~~~~~~

Release 3.0 is the block of commit ``ccc3a86``. It is release 2.1's RTL laid out again
from a fresh synthesis in every layer, on release 2.1's outline and pins, with the locked
limits and their outline goal unchanged. Commit ``faa5888`` adds the run's rows of
``runs/signoff.csv`` and changes no input of the build. The release rests on these runs:

* Run 64, in a clean checkout of ``ccc3a86``, ran ``make signoff`` with ``--record``. It
  builds the block from RTL to GDS, runs the whole sign-off and every project check and
  writes and checks the hand-off views. Sign-off gave SIGNOFF PASS with 30 checks, and 12
  of 12 steps passed. The routed DEF has sha256 ``5d7a4ac4...``.
* Run 65 ran the kit's extra DRC rules on run 64's layout. The main decks and five of
  the six extra decks found no marker; the extra 0 deck reached sign-off's time-out of
  180 minutes, since the run's configuration copy left out ``patience = 3``, so ``drc``
  failed.
* Run 69 ran them again with ``patience = 3``: ``drc`` passed 3 of 3 items in 14,019 s,
  with no marker in any of the nine decks (862 rules). The extra rules are clean on
  release 3.0's layout.
* Run 66 ran ``signoff run signoff/cire.toml --release`` in the same checkout at
  ``faa5888`` and gave SIGNOFF PASS with 31 checks.
* Run 67 rebuilt release 2.1 at the head (``make release-2.1``), and run 68 rebuilt
  ``cire4``'s layout at ``ccc3a86`` with run 46's DEF.

The run records are Release 3.0 layout (runs 50 to 63) and Release 3.0 (runs 64 to 69).
Against release 2.1 the setup slack is +0.460 ns (+0.492), hold +0.109 ns at the fast
corner (+0.095), the ``clk_core`` insertion 2.847 ns (2.826) and the spread with derates
0.553 ns (0.589), the clock pin slew at typical 32.0 ps (141.4), and the power 139.7 mW
(141.6), of which the clock group takes 42.8 mW (44.2). Every flop is in a scan chain,
704 spare cells are usable with none covered, and the abstract keeps release 2.1's
outline and all 292 pins. What a chip team changes is in the Integration notes, section
Changes from release 2.1.

Release 2.1
~~~~~~~~~~~

Release 2.1 is the block of commit ``739d195``, the commit that records it. Commit ``7a35cb8`` builds the same block, and the commits between them add the record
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
     - The worst input path through the change has 6.9 ns of slack (``make check-metal-paths`` at release 2.1's commit).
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
In a clean checkout of ``96ebfda``, the release commit of ``cire4``, ``make signoff``
gives SIGNOFF PASS with 32 checks and every figure of run 21, on the same DEF (run 49).

What a chip team and the firmware change between 2.0 and 2.1 is in the Integration notes,
section Changes from release 2.0. In short, the GDS (Metal1 to Metal4 and Via1 to Via3
differ), netlist, SPEF, timing models and SDC files are new. The abstract, the pins, their
order and the scan chain order file are unchanged. The AHB-Lite address-phase setup arcs
grow by up to 1.17 ns, and the tester masks the captures of ``irq`` and
``ahb_hrdata[3:2]``.

Release 2.1 stays buildable from its commit. At the head, ``make release-2.1`` clones the
repository at ``96ebfda``, runs that commit's ``make final``, which builds release 2.0's
layout from ``ef2e364`` and makes the change, and checks the routed DEF against run 21's
(sha256 ``5fcbbcff...``). ``make signoff`` in a checkout of ``ef2e364`` builds and signs
off release 2.0.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the block of commit ``ef2e364``, the commit that records it. It rests on run 17, the sign-off of record of the same layout with ``--record``, and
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

Release 1.1 is the block of commit ``d81dbe8``, the commit that records it, with the same layout as release 1.0. The DEF is identical, and the GDS differs only in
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

Release 1.0 is the block of commit ``12249eb``. It is recorded in commit
``5fedb91``, and ``1f3ee9a``, one change to the Integration notes later, is the release
commit.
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

In a clean checkout of commit ``394e546``, ``SIGNOFF_FLAGS=--record make LEVEL=cire4
signoff`` built the level from RTL to GDS, ran the whole sign-off of
``signoff/cire4.toml`` in every mode and corner with the locked limits, wrote and checked
the hand-off views, and ran every project check. It gave SIGNOFF PASS with 30 checks, and
10 of 10 steps passed (run 46). The scan shift simulation passes through all 16 chains and
the four-state reset simulation passes. The level is signed off by that run, and release
1.0 of ``cire4`` rests on it.

The first whole run, on commit ``20f2b12``, passed every check but the record, which asks
for a first run with ``--record`` (run 25). Run 28, on commit ``06ddbbe``, gave SIGNOFF
PASS with 29 checks, but the ``clk_core`` spread kept 43 ps of margin to 0.6 ns where the
plan asks for 50 ps, after three attempts (runs 26, 27 and 30), so the level was not
signed off then. Run 44, on commit ``84058bf``, gave SIGNOFF PASS with 29 checks and met
the margin, but its slow timing model gave ``clk_core`` a minimum period above the period,
which run 45 repaired (section Release 1.0 of ``cire4``). The open items are listed under
Status below.

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The routed level of run 46 keeps the macro columns of ``cire`` on a die of 2,739.36 x
1,965.60 um (Specification, section Floorplan of ``cire4``). A south band of 120 um holds
the clock trunk, and a north band of 226 um holds the AHB-Lite slave and the row table.
The channels are 414, 414 and 552 um wide, the widest for the deconvolution slice. The
placed design holds 448 spare cells. The cell density by band
(``make LEVEL=cire4 check-utilization``) is 41.9% in the south band, 58.4% between the
columns and 61.1% in the north band (run 46; 42.0, 59.2 and 62.4% in run 28).

Each ``clk_core`` spine carries two repeaters (Specification, section Clock tree of
``cire4``). On the hand-off parasitics of the slow corner the ``clk_core`` insertion is
2.694 ns, the skew 0.235 ns and the spread with derates 0.528 ns, 72 ps inside 0.6 ns
(``make LEVEL=cire4 check-clock``, run 46). The leaf buffers that drive the register
clusters of the spine trees are ``sg13g2_buf_2`` to ``sg13g2_buf_8`` at a slew aim of
90 ps at the slow corner, and the clock pin slew at typical is 57.5 ps against sign-off's
150 ps. The trees behind the clock gates keep 4,501 ``sg13g2_buf_16`` (run 44, whose
clock tree run 46 repeats), because barring that cell while the spine trees were built
took the insertion to 3.104 ns and the spread to 0.682 ns, both over their limits
(run 33). The clock group takes 29.4 mW of the 108.1 mW on the workload (run 46, 33.8 mW
in run 28).

The route stage's congestion is pictured in ``doc/congestion_cire4_run28.png`` (run 28)
and ``doc/congestion_cire4_release.png`` (the placement and clock settings of the
release).

Size and function
~~~~~~~~~~~~~~~~~

The synthesized size (run 23) is above the estimate of about 70,000 instances, and the
Specification, section Four-lane level ``cire4``, gives the cause. In run 46 synthesis
reports the same 76,306 cells as in run 23, which sign-off counts as 76,293, and sign-off
counts 99,010 placed cells, 138 more than in run 44 for the slew repair and the hold
buffers after it. The workload run prints ``FIGURE event_cycles`` and ``FIGURE lanes 4``,
and the limit holds their product to 8,192. The draw catches 93% of the mutants and 100%
of the control mutants (runs 29 and 46).

The run records are cire4 first synthesis (run 23), cire4 first full pass and whole
sign-off (run 25), cire4 clock spread (runs 26, 27 and 30), cire4 sign-off of record
(run 28), cire4 frame maximum bench (run 29), cire4 clock spread on the check's
parasitics (runs 31 to 33), cire4 placement, congestion, trunk stacks and gate balance
(runs 34 to 43) and cire4 sign-off before the release and the slow timing model (runs 44
and 45).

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

* Release 3.0 from RTL to GDS in every layer at the head, with sign-off's equivalence
  against a fresh synthesis and no frozen table (run 64). Release 2.1 stays buildable
  from its commit (``make release-2.1``, run 67).
* Release 3.0's outline and pins are release 2.1's, held by ``make check-abstract`` at
  sign-off (seen to fail on one moved pin).
* Scan: every flop is in a chain, the five of the error interrupt included, the 15
  ``clk_core`` chains are within one flop of each other, and no capture is masked. The
  scan shift simulation passes through all 16 chains (run 64).
* Spare cells: 704 in 22 clusters with Metal2 kept off their open outputs while routing,
  704 usable and none covered (``make check-spares``, run 64; 83 covered without the
  keep-out).
* Clock: insertion 2.847 ns, clock pin slew at typical 32.0 ps against the aim of 120 ps,
  and the ``hclk`` synchronizer 17 and 25 um from its leaf buffer (run 64).
* Placed timing before the tree is +0.169 ns. The slow model's minimum period (7.626 ns)
  and sign-off's setup slack (+0.460 ns) lie 86 ps apart, traced to the hand-off
  parasitics on one long lane path (run record Release 3.0).
* Power on the workload is 139.7 mW, below release 2.1's 141.6 mW, with the breakdown by
  group in the run record.
* The kit's extra DRC rules on release 3.0's layout: no marker in all nine decks (862
  rules) in run 69, a run of its own with ``patience = 3`` in the configuration copy. A
  release run leaves these rules out at this size. Run 65 without patience had stopped
  at sign-off's 180-minute time-out in the extra 0 deck, which needed 13,169 s in run 69.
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
  and 0 failed, at ``20f2b12`` in 25 minutes, at ``825330e`` in 1,878 s beside a
  sign-off run, and at the release commit ``96ebfda`` of ``cire4`` in 1,809 s beside run 49.
  From release 3.0 on, the steps that served only release 2.1 (its base layout, the
  metal-only change and their equivalence and compliance) run in ``make release-2.1``
  outside CI, and CI at ``ccc3a86`` gave 21 passed and 0 failed in 1,636 s beside run 64.
* Equivalence of the synthesized and of the final netlist with the RTL, and coverage, run
  in CI.
* The project's own checks pass (floorplan, flow gate, clock, scan enable timing,
  utilization, compliance, LEF tracks, four-state reset simulation, scan shift simulation
  through all 16 chains, hand-off view checks, power breakdown, table bench, lockstep),
  and each was seen to fail on a bad input (run record Project checks seen to fail).
* Hand-off views (``make handoff``) are GDS, LEF abstract, scan netlist and chain order,
  Liberty and SPEF per corner, and SDC per mode and corner (Integration notes, section
  Hand-off views).

Closed for ``cire4``
~~~~~~~~~~~~~~~~~~~~

* The ``clk_core`` spread with derates is 0.528 ns, 72 ps inside 0.6 ns, so the plan's
  margin of 50 ps is met (runs 44 and 46). Runs 26, 27 and 30 had missed it, at best
  0.557 ns. The gate balance now reads the check's own parasitics and each gate's gain
  from the timer, and the spine trees' cluster drivers are small buffers (runs 31 to 43).
* Placed timing before the clock tree is -0.225 ns at the slow corner, 2.8% of the
  period, within the aim of about 5% (run 46, 7.4% in run 28). A buffer beside each scan
  chain's last flop took the long wire to the ``scan_out`` pin off the functional paths.
* The seven faults of the error interrupt run on ``cire4``, and the error interrupt bench
  at four lanes catches all seven (sign-off ``faults``, run 46).
* The locked limits of ``cire4`` carry the outline goal of its RTL freeze (5,383,000 to
  5,386,000 um2), and sign-off's ``goals`` passed with a die of 5,384,486 um2 (run 46).
* The slow timing model's ``clk_core`` minimum period is 7.757 ns, inside the 8 ns period
  (runs 45 and 46). Run 44's model gave 8.099 ns, set by a weak gate's net at 1.78 ns of
  slew, and the ECO stage's timing repair now holds signal nets to 1.0 ns at the slow
  corner. Why the hand-off views read that path 0.23 ns worse than sign-off was not
  traced.
* The hand-off views of ``cire4`` were written and passed every check in run 46, and the
  Integration notes describe them with that run's figures (section Four-lane level
  ``cire4``).
* The kit's extra DRC rules on the release layout: no marker (run 47).
* ``signoff run signoff/cire4.toml --release``: SIGNOFF PASS, 31 checks (run 48).

Open for ``cire4``
~~~~~~~~~~~~~~~~~~

Figures are from run 46 unless said otherwise.

* Global routing in the route stage leaves 102 gcell edges over capacity by 104 tracks (75
  on Metal2, 22 on Metal3), where the plan asks for none. Detailed routing clears them
  with no violation, as it did for run 28's 120. The cause found on run 28's layout
  stands: the frame data of the four B banks and the frame maximum's compare tree meet in
  the middle channel, at the east face of column B2 (run record cire4 placement,
  congestion, trunk stacks and gate balance, section Congestion). In run 46 the tightest
  area lies in the deconvolution channel near (2,261, 1,066) um. Routability-driven
  placement (run 34, 109 edges) and density caps over the hot areas (run 35, 798 edges
  after the clock tree) did not help. A placement density of 0.62 or 0.60 took the
  overflow to 17 to 43 edges, but the insertion to 2.891 to 3.084 ns and the spread to
  0.572 to 0.670 ns (runs 36, 38 and 40), so the density stays at 0.68. The fix that
  remains lies in the floorplan, which the frozen outline and the Specification's macro
  arrangement do not allow without a new review.
* The trunk repair depends on where the router puts the clock wires. The ECO stage mends
  the trunk via stacks and routes again for up to three rounds and fails after that. In
  run 46 the first round mended 10 trunk nets, the second 2 and the third found none, and
  another layout may need more.
* The clock buffers' power is set by the tree builder's balance of the gated branches,
  not by the slew limit. The trees behind the gates keep 4,501 ``sg13g2_buf_16`` (run 44,
  whose clock tree run 46 repeats), because barring them cost insertion (3.104 ns) and
  spread (0.682 ns) in run 33. The clock group
  takes 29.4 mW, 27.2% of the power, and the clock buffers and inverters 28.8 mW (33.2 mW
  in run 28), against 44.2 mW for the clock group of release 2.1.
* Two mutants of the ``cire4`` draw survive (28 of 30 caught, control logic 20 of 20, runs
  29 and 46). Lane 2's ``row_cos_q`` without its reset is always loaded for a group before
  anything derived from it is kept. The other (slot 2's fill also marking slot 3 for a
  write) makes slot 3 write its own target word once more before its real write, which
  nothing reads in between. The port traces of all 12 bench runs on ``cire4`` equal those
  of the unmutated design for both (run 29). A third survivor of run 25, a bit of the
  frame maximum's compare tree, is caught by the frame maximum bench
  (``tb/cire_mutant_tb.sv``, an extra bench of ``cire4``), which does not count at a
  release.
* No ATPG was run on ``cire4``, so the fault coverage of its scan chains is not known.
* What ``cire`` leaves unchecked on its hand-off views is unchecked on those of ``cire4``
  as well (Open for ``cire``: the abstract in a chip router and antenna run, metal fill and
  the density rules).

Open for ``cire``
~~~~~~~~~~~~~~~~~

Figures are from run 64, release 3.0's sign-off of record, unless said otherwise.

* The ``clk_core`` spread from the earliest early to the latest late arrival with derates
  is 0.553 ns, inside the limit of 0.6 ns but over the plan's aim of 0.55 ns (50 ps of
  margin). Run 59 read 0.538 ns with the same clock settings, before the spare output
  keep-out changed the routes beside the spare clusters, so the spread moves by about
  15 ps with the gated branches' detailed routes. Narrower gate balance windows (runs 62
  and 63) gave 0.565 ns (run record Release 3.0 layout, section Gate balance window).
* The clock group draws 42.8 mW on the workload against the aim of 40 mW (44.2 mW in
  release 2.1). Smaller buffers behind the gates or at the leaves, ``cire4``'s method,
  cost the insertion limit or the spread margin in three runs (runs 50, 52 to 54), so the
  tree keeps release 2.1's buffer sets (5,666 ``sg13g2_buf_16`` and 1,108
  ``sg13g2_buf_8``).
* Global routing in the route stage leaves 67 gcell edges over the adjusted
  capacity, where the plan asks for none, and detailed routing clears them with no
  violation. Most lie where the rotator's selection logic for the work banks gathers in
  the deconvolution channel, at the height of the gap between W2 and W3. Density caps
  over that band (runs 55 and 56), routability-driven placement (run 57) and a lower
  placement density (run 58, 49 edges but -0.284 ns placed) did not clear it.
* The crossing wire from ``u_regs.error_flag`` to the ``hclk`` synchronizer runs about
  0.5 mm, since the placer puts the register near the STATUS bits that it gathers and the
  synchronizer beside its ``hclk`` leaf at the north edge. Release 2.1 had placed the two together (review row ER6). The path is
  bounded at 8 ns and timed, but crosstalk on it was not analysed, and sign-off has no
  noise check.
* Chain 15 holds the 118 ``hclk`` flops alone, so the 16 chains are not all within one
  flop of each other, though the 15 ``clk_core`` chains hold 1,400 or 1,401 flops. Mixing the
  clocks in a chain would need a lockup latch and shift timing across both clocks.
* The lanes' registers are not fenced beside their banks. The trial on the gated netlist
  cost 4 to 11% more wire for little insertion (run 16).
* ``scan_en`` reaches the flops through a chain of small buffers rather than a tree. Its
  change is timed and met the test period with 18.1 ns to spare on release 2.1's layout
  (24.9 ns of setup and 0.154 ns of hold to spare in run 64).
* No ATPG was run, so the fault coverage of the scan chains is not known.
* The exponent rules have known weaknesses (Arithmetic, section Error budget). A kernel
  with a zero quadrant gives a blank image, and a very light quadrant or a sharply falling
  ratio maximum costs precision. A largest ratio at a dim pixel costs precision too, more
  so over many iterations: the pass-two shift, set by a bound, leaves the estimate a few
  hundred mantissa steps, and two camera frames under 5x5 Gaussian kernels give 1.1 to
  1.3% error (run 70).
* Five mutants survive the draw of run 64, the same five as at release 2.1. Two remove
  the asynchronous clear of a register that the first clock edge of reset clears anyway
  (``valid_a`` of convolution lane 4, the sequencer's ``issue_group``), and the reset run
  checks every port between clock edges, where neither can be seen. The other three
  change nothing a legal input can show at the ports (a bank write grant no kernel size
  reaches, an SRAM read enable during writes, a kernel-wait flag the one-at-a-time bridge
  cannot expose).
* At a release only the locked bench counts for mutants, and it never sets ERROR_ENABLE.
  The error interrupt bench catches the mutants of the error interrupt's logic in every
  other sign-off run.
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
* The error interrupt bench cannot set up a STATUS write and an error setting on one
  ``clk_core`` edge, nor an IRQ write in the same ``hclk`` cycle as an error, from the
  ports (review rows ER1, ER5). No run landed on the edge where the view of the error bits
  may go either way.
* Not checked on the hand-off views: the abstract was only read back, and no router has
  placed it or routed to it. Its antenna areas were not tried in a chip-level antenna
  run. The GDS holds no metal fill, and the kit's density rules were not run on the block
  (sign-off's density check is off). The chip fills the block's area.
* The timing models have no arc for the asynchronous reset paths to the outputs that
  reset without a clock edge, so the chip does not time them.
* The spare check judges a pin reachable only by a Via1 on a Metal2 track whose Metal1
  lies inside the pin, and it reads no Via1 cut spacing, Metal2 end-of-line or minimum
  area, nor the SRAMs' Metal2. No metal-only change was tried on release 3.0's spares.
