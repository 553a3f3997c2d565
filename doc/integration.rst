Integration notes
=================

``cire`` is delivered as one hard block for the chip top. Its outline, fixed at RTL
freeze, is 3,007.20 x 2,155.44 um (6.48 mm2, 1.40:1) with the origin at the lower left
corner. The core is 2,976.48 x 2,124.36 um, inset by 15.36 um on the sides, 15.12 um at the
bottom and 15.96 um at the top.
The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its power grid.
TopMetal2 over the block belongs to the chip. The four-lane level ``cire4`` is delivered
the same way on an outline of its own, and section Four-lane level ``cire4`` gives what
differs.

We ask the chip team to place the block in R0 or MX, with its origin on a multiple of
0.48 um in x and of 1.68 um in y. The y step keeps the reserved Metal5 tracks on the
chip's bus tracks, and the height of 2,155.44 um (1,283 reserved pitches) keeps them
there after an MX flip. An MX flip also swaps the north and south edges below, so the
AHB-Lite pins then face south and ``clk_core`` enters at the northwest corner.

Ports by edge
-------------

What the ports do is specified in the Interface part of the specification. The budgets
below are the chip's share of each period, outside the block, for setup. The chip's hold
budget is 0 ns at every port: an input may change at the clock edge and no earlier, and
an output is held until the edge.

=====  ================================================  ====  =========  ============  ==============
edge   ports                                             pins  layer      clock         chip budget
=====  ================================================  ====  =========  ============  ==============
west   ``evt_valid``, ``evt_ready``, ``evt_data[95:0]``  98    Metal3     clk_core      3.2 ns in, out
east   ``img_valid``, ``img_ready``, ``img_last``,       67    Metal3     clk_core      4.0 ns in, out
       ``img_data[63:0]``
north  ``ahb_hsel``, ``ahb_haddr[11:0]``,                86    Metal4     hclk          9 ns in, out
       ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hrdata[31:0]``, ``ahb_hresp``
north  ``irq``                                           1     Metal4     hclk          4 ns (20%)
north  ``hclk``, ``hresetn``                             2     Metal4     clock, reset  ``hresetn`` 4 ns (20%)
south  ``clk_core``, ``core_rst_n``                      2     Metal4     clock, reset  see Resets
south  ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,    34    Metal4     test          20% of period
       ``scan_out[15:0]``
face   ``VDD``, ``VSS``                                  2     TopMetal1  supply
=====  ================================================  ====  =========  ============  ==============

The limits assume a driver of ``sg13g2_buf_4`` on every input and a 20 fF load on every
output. No pin is on Metal5. In the test modes every budget is 20% of the 50 ns test
period. The supply pins are 65 TopMetal1 shapes (VDD 32, VSS 33, see Power grid), and
the clock pins carry ``USE CLOCK`` in the abstract. ``ahb_htrans[0]`` is not connected
inside the block (the slave never reads it) and may be tied or left open. Its pin lies
beside ``ahb_htrans[1]``, two Metal4 tracks (0.96 um) from each neighbour. Every other
pin keeps the place that it had in release 1.1.

Clocks
------

* ``clk_core`` (125 MHz) enters at the southwest corner, at the west end of the south
  edge. At the slow corner release 2.1's Liberty model gives its clock tree path as
  2.28 ns early and 2.62 ns late at a sharp input edge, and the block's own clock report
  gives an insertion of 2.826 ns with the constraints' derates (limit 3.0 ns, run 17).
* ``hclk`` (50 MHz) enters on the north edge beside the AHB-Lite pins. In release 2.1
  its tree path is 0.40 ns early and 0.54 ns late at the slow corner (0.42 ns late in
  release 2.0). The late one is the leaf that reaches the synchronizer of release 2.1's
  metal change.
* The two clocks are asynchronous. Only synchronized toggles and qualified buses cross
  inside the block, so the chip declares the clocks asynchronous to each other.
* In scan both clock pins carry the test clock at 50 ns (20 MHz), in ``shift`` and
  ``capture``. See Test for the capture protocol.

Resets
------

* ``core_rst_n`` and ``hresetn`` are active low and asserted asynchronously. The block
  synchronizes the release of ``core_rst_n`` to ``clk_core``, so the chip may release it
  at any time. Its assertion must reach the pin within 8 ns of the chip's own reset
  event (one ``clk_core`` period). In the test modes the pin drives the flops directly
  and has the 20% budget of the other test inputs.
* ``hresetn`` is the AHB-Lite bus reset and must be released on ``hclk``, like the
  master's. The slave takes it without a synchronizer, so that a transfer in the first
  cycle after release is served, and its release is timed against ``hclk``.
* Each must be held low for at least 8 ``hclk`` cycles and 20 ``clk_core`` cycles (160 ns
  at the rated clocks) with both clocks running. They may be asserted alone or together,
  in any order. What each does at the ports is in Interface, section Resets.
* ``evt_ready`` rises within 516 ``clk_core`` cycles after the core reset ends, once both
  frames are cleared (512 cycles).
* In scan mode the reset pins drive the flops' resets directly (see Test).

Test
----

In functional use ``scan_mode`` and ``scan_en`` are tied low and the scan inputs are
don't-care. In scan mode the reset pins drive the flops' asynchronous resets directly,
bypassing the synchronizers, so the tester must hold them high except where a pattern
tests them.

* ``shift``: ``scan_mode`` and ``scan_en`` high, both clocks pulsed at 50 ns. Every clock
  gate is held open, so every flop shifts.
* ``capture``: ``scan_mode`` high and ``scan_en`` low. A capture pulses one clock per
  pattern, ``clk_core`` or ``hclk``, never both. With both pulsed together, 45
  ``clk_core`` flops of the clock bridge's receivers would take the value that an
  ``hclk`` flop launched on the same edge. On release 1.1's layout their hold was short by
  up to 1.73 ns at the slow corner (run 08), and this was not measured again on release
  2.0's. The block's constraints leave those paths unchecked on that condition.
* ``scan_en`` changes with the same port delays as the other test inputs (20% of the
  test period against each clock). It reaches the flops through a chain of small
  buffers. Release 3.0 keeps that chain rather than building a tree, because on release
  2.1's layout the change settled about 20 ns after the pin and met the 50 ns test
  period with 18.1 ns of setup and 0.20 ns of hold to spare (``make check-scan-enable``,
  run 21).
* The SRAM clocks are not gated in scan and their enables are not blocked, so the SRAM
  contents are undefined after a scan test. The host reloads the kernel and resets the
  core before functional use, which also clears both frames.

Every flop of the block but the 88 spare flops is in a scan chain (see Spare cells). This
includes the five flops of the error interrupt (``u_regs.error_flag`` on ``clk_core``, and
``u_ahb.u_error_sync`` with two stages, ``u_ahb.irq_wdata[2]`` and ``u_ahb.error_enable``
on ``hclk``), which release 2.1 had made from spare flops outside the chains. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain inverts its data.

* Chains 0 to 14 shift on ``clk_core``. They are stitched by location, in strips from
  west to east, and their lengths are within one flop of each other (1,400 or 1,401
  flops). The two stages of a synchronizer stay next to each other in a chain, and where
  a pair would overrun a strip, the next single flop to the east takes its place.
* Chain 15 holds the 118 ``hclk`` flops alone and shifts on ``hclk``. A chain that mixed
  the two clocks would need a lockup latch, and its shift would have to be timed across
  both clocks as one, so no chain crosses a clock.

The chain order file gives each chain's length and the place of every flop (Hand-off
views), and scan patterns must be made from it and the netlist of release 3.0. Release
2.1 kept release 2.0's chains, which held 21,121 scan flops with every ``hclk`` flop of
release 2.0 in chain 15:

=====  ========  ======  ================  =================
chain  clock     length  scan in           scan out
=====  ========  ======  ================  =================
0      clk_core  1,400   ``scan_in[0]``    ``scan_out[0]``
1      clk_core  1,400   ``scan_in[1]``    ``scan_out[1]``
2      clk_core  1,400   ``scan_in[2]``    ``scan_out[2]``
3      clk_core  1,401   ``scan_in[3]``    ``scan_out[3]``
4      clk_core  1,400   ``scan_in[4]``    ``scan_out[4]``
5      clk_core  1,400   ``scan_in[5]``    ``scan_out[5]``
6      clk_core  1,400   ``scan_in[6]``    ``scan_out[6]``
7      clk_core  1,401   ``scan_in[7]``    ``scan_out[7]``
8      clk_core  1,400   ``scan_in[8]``    ``scan_out[8]``
9      clk_core  1,400   ``scan_in[9]``    ``scan_out[9]``
10     clk_core  1,401   ``scan_in[10]``   ``scan_out[10]``
11     clk_core  1,403   ``scan_in[11]``   ``scan_out[11]``
12     clk_core  1,400   ``scan_in[12]``   ``scan_out[12]``
13     clk_core  1,400   ``scan_in[13]``   ``scan_out[13]``
14     clk_core  1,401   ``scan_in[14]``   ``scan_out[14]``
15     hclk      114     ``scan_in[15]``   ``scan_out[15]``
=====  ========  ======  ================  =================

No ATPG was run on the block, so its fault coverage is not known.

Spare cells
-----------

The block carries 704 spare cells for metal-only changes, about 0.5% of the placed cells,
in 22 clusters of 32 (``flow/settings.tcl``, ``flow/spares.tcl``). Each cluster holds
eight ``sg13g2_inv_2``, eight ``sg13g2_nand2_1``, eight ``sg13g2_nor2_1``, four
``sg13g2_mux2_1`` and four ``sg13g2_sdfrbpq_1`` in four rows, one site apart, with eleven
tie cells, and covers about 46 x 15 um. Four clusters stand up each of the three
channels, one lies in the south band below each channel and one in the north band above
it, and two stand in each of the west and east bands. Half of the free core area lies
within about 250 um of a cluster and all of it within 680 um (Manhattan distance).

Every spare input is tied low through an ``sg13g2_tielo`` that serves at most eight pins,
except the flops' ``RESET_B``, which is tied high through an ``sg13g2_tiehi``. Every spare
output is open. The unused flops have no clock, and no spare flop is in a scan chain. The cells are named
``spare_<cluster>_<n>``, their tie cells ``spare_<cluster>_tie<n>`` and the tie nets
``spare_<cluster>_low<n>`` and ``spare_<cluster>_high<n>``. A cluster is named after its
channel and number (``rasterizer0_0`` to ``deconvolution_3``) or after its band
(``south_rasterizer1``, ``west_0``). The cells are fixed and marked dont_touch, and
``make check-utilization`` counts them apart from the function.

While the block is routed, Metal2 is kept off the longest Metal1 shape of every spare
output pin, so that a later metal-only change can put a via on every spare output. The
keep-out is a Metal2 obstruction that the route stage creates and that is removed before
the ECO stage writes the final database (``spare_output_keepout`` in
``flow/settings_cire.tcl``).

``make check-spares`` (``scripts/check_spares.py``) reads the routed DEF with the kit's
LEFs. A signal pin of a spare counts as reachable when a Via1 inside its Metal1 has a
Metal2 pad on a track, at the technology LEF's spacing from every other net's Metal2. A
spare with any pin that cannot be reached is covered. The check lists each cluster's
cells, tie cells, usable and covered spares, names the shapes that cover a pin, and
fails unless it reports 0 covered. It also checks that every tied pin meets its tie
net's Metal1.

A metal-only change takes the nearest spare of the kind that it needs. It disconnects
each input that the change needs from the tie net and connects it to the new signal, and
moves the loads from their old driver to the spare's output. The tie cell stays and keeps
the unused inputs tied. A spare flop also has its ``CLK`` moved to a leaf net of its
clock's free tree that has room under the fanout limit, and its ``RESET_B`` to a branch
of that domain's reset tree. Its ``SCE`` and ``SCD`` stay tied low, so the flop stays out
of the chains and the chain order holds. No cell is added, moved or resized, so the
timing repair of the ECO stage is left out of such a change.

Release 2.1 is the worked example of such a change. It is made by the flow of commit
``96ebfda``, which ``make release-2.1`` runs outside CI. The target clones the repository
at that commit and runs that commit's ``make final``, which builds release 2.0's layout
from release 2.0's commit and then makes the change. It then checks the routed DEF
against run 21's (sha256 ``5fcbbcff...``). The change works on the routed DEF of release
2.0, in which every net that the change leaves alone is made special wiring with its own
shapes, so that the router treats it as fixed metal. Only the changed nets are routed, on
Metal1 to Metal4, and their wiring is spliced into release 2.0's DEF. Sign-off's frozen
check confirmed that the placement, the base layers, the pins and the outline were
release 2.0's. Two spare flops of the north_deconvolution cluster could not be used while
the release 2.0 wiring was held, because a Metal2 wire of another net ran over their
output pins, so the change passed them over. The output keep-out above is there so that
no spare of release 3.0 is covered in this way.

Release 2.1 used 23 spares and left 681:

====================  ======  =======  ======  ======  =====
cluster               inv_2   nand2_1  nor2_1  mux2_1  flops
====================  ======  =======  ======  ======  =====
deconvolution_2       7       7        5       4       4
deconvolution_3       8       8        8       4       1
north_deconvolution   4       1        8       2       2 (output pins covered)
the other 19 each     8       8        8       4       4
====================  ======  =======  ======  ======  =====

Power grid
----------

The supply pins are the block's TopMetal1 straps, 6.0 um wide and running the full height
of the core. VDD and VSS straps alternate, each net at a 100 um pitch, VDD from
x = 40.36 um, 30 of each net. The SRAM grids add two VDD and three VSS pieces of
TopMetal1 over the macro columns (y = 237 to 1,856 um, one of them 1.64 um wide), which
belong to the supply pins too. A crossing counts as a feed point only where a strap lies
under it.

We assume the chip's TopMetal2 carries horizontal VDD and VSS straps at the same 100 um
pitch over the block, VSS 50 um above VDD, and joins each crossing with the block strap of
the same net. The first VDD crossing row lies 25 um above the core's lower edge. That gives
664 VDD and 678 VSS feed points, which ``make power-sources`` writes from the final layout
and sign-off's drop check reads (``signoff/power_sources.toml``). A coarser TopMetal2 pitch
needs a new drop run on the block.

The block's static drop limit is 3% of the supply on each net, counted from the feed
points down to the cell pins. We planned its share as follows before the first power run.

=========================================  =====
part of the grid                           share
=========================================  =====
TopMetal1 straps                           0.5%
TopVia1 and Metal5 straps                  1.0%
via stacks, Metal1 rails, Metal4 stitches  1.5%
=========================================  =====

Sign-off measures 0.33% on VDD and 0.32% on VSS at the feed points (run 21), well inside
the block's 3%. The drop in the chip's TopMetal2, pads and package adds to the block's.
We allot the block 0.5% of each rail at the assumed feed points, the measured drop with
some margin, which leaves the chip 2.5% for its own part if the whole path from the pads
to the cells is held to 3%. A coarser TopMetal2 pitch than the one assumed above raises
the block's share and needs a new drop run.

The hand-off netlist has no supply ports. The chip joins ``VDD`` and ``VSS`` at the
abstract's TopMetal1 pins, and the GDS carries their labels for LVS.

Reserved Metal5 tracks
----------------------

Metal5 is horizontal with a pitch of 0.42 um and offset 0 in the kit's tech LEF, counted
from the block's lower edge. Every fourth track is reserved for the chip's front-end
readout buses, at y = 1.68 k um for k = 0 to 1,283, which is 1,284 tracks including the
two on the block edges.

* A bus wire on a reserved track is expected at the minimum width of 0.20 um.
* No block shape lies on a reserved track, power straps and pins included. Block
  signals on the neighbouring tracks keep 0.22 um to the bus wire and straps keep 0.24 um.
* The LEF abstract leaves a strip of 0.62 um open in its Metal5 obstruction, centred on
  each reserved track, so the chip router keeps its spacing to the block.
* The chip routes nothing else on Metal5 over the block, and nothing on TopMetal1.

Changes from release 2.1
------------------------

Release 3.0 is the same RTL as release 2.1, laid out again from a fresh synthesis in
every layer on release 2.1's outline and pins. The function, the register map and every
port budget are unchanged, so firmware and the chip's constraints see no change. A chip
that integrated release 2.1 changes the following.

* GDS, netlist and SPEF: take the new ones. Every layer differs. The registers keep the
  RTL's names, while the combinational, buffer, clock tree and spare instances are new.
* Scan: take the new chain order file. Every flop of the RTL is in a chain, the five of
  the error interrupt included, and no capture is masked any more. Chains 0 to 14 hold
  1,400 or 1,401 ``clk_core`` flops each (21,008 in all, against 21,007 in release 2.1's
  chains of up to 1,403), and chain 15 holds the 118 ``hclk`` flops (114 in release 2.1).
  The scan shift simulation of ``make handoff`` passes through all 16 chains of the new
  netlist (run 64). Patterns made for release 2.1 do not apply.
* Timing models and SDC files: take the new ones. The ``clk_core`` minimum period of the
  slow model is 7.626 ns (7.563 ns in release 2.1) and 3.240 ns at the fast corner, and
  that of ``hclk`` 5.132 ns (4.421 ns). The AHB-Lite address-phase setup arcs are short
  again, since the IRQ read decode no longer passes through spares (``ahb_haddr[0]``
  2.419 ns against 2.864 ns at the slow corner). The input hold arcs grow by up to
  0.26 ns (``img_ready`` 1.852 ns against 1.591 ns), which the chip's tree allows for as
  before, by reaching the ``clk_core`` pin earlier (Timing model).
* Power on the workload is 139.7 mW against 141.6 mW in release 2.1, of which the clock
  group takes 42.8 mW against 44.2 mW (run 64).
* Unchanged: the outline, the pin names, directions, layers, shapes and edges, held by
  ``make check-abstract`` against release 2.1's abstract (run 64), the supply pin names
  and layers, the register map and the reset values. The power grid is built by the same
  script on the same outline, and sign-off's drop analysis reads the same assumed feed
  points (``signoff/power_sources.toml``), with 0.30% on the worse rail.
* The 704 spare cells are new instances in the same 22 clusters. Their outputs were kept
  clear of Metal2 while routing, and ``make check-spares`` reports 704 usable and none
  covered (run 64). The timer reports the clock pins of the 88 spare flops as unclocked.

Changes from release 2.0
------------------------

Release 2.1 adds the error interrupt (Interface, section IRQ bits) as a change in the
metal and via layers of release 2.0, made by the flow of commit ``96ebfda``
(``make release-2.1``, see Spare cells). Twenty-three spare cells are wired in and 60
nets are routed again, on Metal1 to Metal4 and Via1 to Via3. Every cell and its place,
the pins, the outline, the power grid and every layer from Via4 up are those of release
2.0. A chip that integrated release 2.0 changes the following.

* GDS: take the new one. The masks that differ are Metal1, Via1, Metal2, Via2, Metal3,
  Via3 and Metal4. The base layers and the layers from Via4 up are equal, so a chip
  whose masks of release 2.0 are made needs only those seven anew.
* Netlist: take the new one. The instances and their names are release 2.0's, and 23
  spare instances now carry logic; the five new registers go by their output nets
  (``u_regs.error_flag``, ``u_ahb.u_error_sync.meta``, ``u_ahb.u_error_sync.q``,
  ``u_ahb.irq_wdata[2]``, ``u_ahb.error_enable``).
* SPEF: take the new files. They differ on the 60 changed nets.
* Timing models and SDC files: take the new ones. ``irq`` keeps its register and reads
  1.122 and 0.976 ns clock to output at the slow corner, against 1.120 and 0.974 ns. The
  setup of the AHB-Lite address-phase inputs grows by up to 1.17 ns (``ahb_hsize[1]``
  3.313 ns against 2.145 ns at the slow corner), because the IRQ read decode now passes
  through the new cells 200 um to the east, and that of ``hresetn`` by 0.84 ns, because
  its branch now reaches two flops in the deconvolution channel. Every such input still
  meets the 9 ns budget of Ports by edge with more than 6.5 ns to spare at the block's
  registers (run 21). The reference arrivals of the SDC files moved by at most
  7 ps, so the other ports' figures moved by a few ps. The late ``hclk`` tree path in the
  models grows from 0.42 to 0.54 ns (see Clocks).
* Unchanged: the LEF abstract, the pins and their order, the outline, the supply pins and
  the feed points, and the scan chain order file. The five new flops are outside the
  chains, so the chains, their lengths and their order are release 2.0's. Their state
  after a shift is unknown, so a tester of release 2.1 masks the captures of ``irq`` and
  ``ahb_hrdata[3:2]`` unless both resets were applied after the last shift.
* A timer reports the clock pins of 83 spare flops as unclocked, against 88 (see
  Constraints).

The firmware finds the feature by writing ``(ENABLE << 1) | 4`` to IRQ with bit 0 at 0
and reading bit 2 back; release 2.0 reads it as 0. With ERROR_ENABLE at 1, ``irq`` also
rises while any of STATUS bits 8 to 12 is set: the handler reads IRQ, serves a result if
bit 0 is set, and clears the STATUS bits that it read by writing them back, after which
ERROR reads 0 (Interface, section IRQ bits). Firmware that never sets bit 2 sees release
2.0's block, cycle for cycle.

Changes from release 1.1
------------------------

Release 2.0 gates the clock of every table word, of the divider and of parts of the post
unit (Specification, section Clock gates), and it carries 704 spare cells. The block was
synthesized, placed and routed again inside release 1.1's outline (run 17). A chip that
integrated release 1.1 changes the following.

* Every view is taken anew: GDS, LEF abstract, netlist and chain order file, Liberty
  models, SPEF and SDC files. No view of release 1.1 fits the block of release 2.0.
* The connection to ``ahb_htrans[0]`` moves. Its pin moved along the north edge from
  x = 1.92 um at the northwest corner to x = 2,174.40 um, beside ``ahb_htrans[1]`` (pin
  centres, Metal4). It is still not connected inside the block.
* Nothing else moves. The outline, the core, the other 289 signal and clock pins and the
  65 supply shapes keep their release 1.1 places and sizes, and the abstract lists the
  pins in the same order. The chip budgets under Ports by edge are unchanged.
* The antenna areas of 210 of the 290 signal and clock pins changed with the new netlist
  and routing, so a chip-level antenna run must read the new abstract.
* The timing models carry new figures at every port (table below). The SDC files differ
  from release 1.1's only in their port delays, whose reference arrivals (see
  Constraints) moved by at most 19 ps.
* The block's own ``clk_core`` insertion, which the chip's tree must allow for (see
  Timing model), grew, and its early and late tree paths lie further apart (table below).
* Chains 10 and 11 now hold 1,401 and 1,403 flops (1,402 each in release 1.1). The total
  is still 21,121, but the flops' names and their order changed in every chain, so scan
  patterns must be made from the new netlist and chain order file.
* The 704 spare cells (see Spare cells) need nothing from the chip. A timer reports the
  clock pins of their 88 flops as unclocked (see Constraints).
* ``scan_en`` settles about 20 ns after the pin (about 12 ns in release 1.1), still well
  inside the test period (see Test).
* The block takes 141.6 mW on the testbench's workload at the typical corner, against
  219.7 mW in release 1.1. The feed points are the same, and the static drop at them is
  a little lower (see Power grid).

The timing figures below are those of the slow corner, in ns. The port figures are the
model's, as in the table under Timing model.

=============================================  ============  ============
figure                                         release 1.1   release 2.0
=============================================  ============  ============
``evt_data[0]`` setup                          -1.232        -1.085
``evt_data[0]`` hold                           1.713         1.577
``img_data[0]`` clock to output, latest        3.627         3.523
``ahb_hrdata[0]`` clock to output, latest      1.024         1.146
``clk_core`` tree path in the model, early     2.34          2.28
``clk_core`` tree path in the model, late      2.56          2.62
``clk_core`` insertion in the clock report     2.767         2.826
``hclk`` tree path in the model, early, late   0.38, 0.40    0.40, 0.42
``clk_core`` minimum period in the model       7.509         7.563
``clk_core`` reference arrival, early, late    2.360, 2.671  2.355, 2.672
=============================================  ============  ============

Hand-off views
--------------

``make handoff`` builds every view from the routed database of the ECO stage, with the
checks below, and stops on the first that fails. Release 2.0 holds the views that
``make handoff`` built in a clean checkout of commit ``ef2e364`` (run 18).

The views come at three corners of the kit's libraries. The slow files carry no corner in
their SDC names.

=======  ====================  ===================  ===========  ===================
corner   cell library          SRAM library         capacitance  used for
=======  ====================  ===================  ===========  ===================
slow     1.08 V, 125 C         1.08 V, 125 C        x 1.12       setup
typical  1.20 V, 25 C          1.20 V, 25 C         x 1          power, typical view
fast     1.32 V, -40 C         1.32 V, -55 C        x 0.88       hold
=======  ====================  ===================  ===========  ===================

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - view
     - contents
     - checked
   * - ``cire.gds``
     - routed block with the kit's cells and SRAM layouts merged, no metal fill
     - sign-off's DRC with the main rules, no marker, and LVS (run 64); the kit's extra
       rules, no marker (run 69)
   * - ``cire.lef``
     - abstract: outline, site, pins, merged obstructions on Metal1 to Metal4 and
       TopMetal1, Metal5 strips between the reserved tracks (about 200 KB)
     - reserved tracks open, height in whole reserved pitches, read back with the kit's
       LEF without a warning
   * - ``cire_<corner>.lib``
     - interface timing in ``func``, one file per corner (slow, typical, fast)
     - every port has its arcs, no arc between the clocks, corners in order, held
       against the routed block (table below)
   * - ``cire.v``, ``cire_scan_chains.tsv``
     - final netlist with the sixteen chains, and the chain order file (chain, length,
       scan in, scan out, clock, then each flop's place)
     - chains traced in the netlist and held to the layout's list, scan shift
       simulation through every chain on the netlist
   * - ``cire_<corner>.spef``
     - parasitics at the slow, typical and fast corners
     - extracted as sign-off extracts; no check of its own
   * - ``cire_<mode>.sdc``, ``cire_<mode>_fast.sdc``, ``cire_<mode>_typical.sdc``
     - constraints per mode at the slow corner, at the fast corner for hold, and at the
       typical corner
     - read with the netlist and SPEF: no unconstrained endpoint, no unmatched pattern,
       no unclocked pin but the spare flops', port slacks as under the block's own
       constraints

Not checked on the views: the abstract was only read back, and no router has placed it or
routed to it; its antenna areas were not tried in a chip-level antenna run; the models
were not timed with a chip's own derates. The GDS holds no metal fill and the kit's density rules were not
run on the block. The chip fills the block's area with its own fill and must keep the
reserved Metal5 tracks clear of it.

The LEF abstract covers the whole outline on Metal1 to Metal4 and on TopMetal1, and opens
each pin by the spacing that a wire of the pin's width needs. On Metal5 it is made of
strips between the reserved tracks. Every obstruction carries the layer's minimum width as
its design rule width, so that the chip router keeps minimum spacing at the openings and
not the wide-metal spacing of the merged rectangles. Via4 and TopVia1 are covered over the
whole outline, because the reserved tracks meet the edge pins and pass under the supply
pins, where a via would find both of its landings open. Signal pins carry the gate and
diffusion area, and the metal and cut area per layer, that their nets reach inside the
block. The abstract names the kit's core site, so the kit's cell LEF is read before it. It
offers the MX flip only when the height is a whole number of reserved pitches.

Release 3.0 keeps release 2.1's outline and pins, so that a chip built around release 2.1
takes the new abstract in the same place. ``make check-abstract``
(``scripts/check_abstract_pins.py``) holds the abstract to a table of release 2.1's
outline and pins, which ``scripts/lef_pin_table.py`` generated from release 2.1's abstract
(``tests/abstract/release_2_1_pins.tsv``). The outline must be the same, and so must every
signal and clock pin's name, direction, use, layer, rectangles and edge. The supply pins
are compared by name and layer only, because the power grid is laid out again. Any
difference, or a pin missing on either side, fails the check.

Timing model
------------

The Liberty view is written from the routed block with its SPEF, one file per corner,
each in a session of its own with only that corner's libraries loaded. It is written in
``func`` from the block's own constraints without their driving cell, so that the driver
of the clock port does not count into the arcs. Every arc counts from the block's clock
pin and includes the block's own clock insertion:

* setup and hold at every input against its clock, and clock to output at every output;
* the clock tree path (early and late) and the minimum period on ``clk_core`` and
  ``hclk``;
* no arc at ``scan_mode`` and ``scan_en``, which are held low in ``func``, and none at
  ``ahb_htrans[0]``, which the slave never reads;
* a setup arc only at ``core_rst_n``, from the bound on its assertion;
* no arc between ``clk_core`` and ``hclk``.

The model writer cannot express an exception with ``-to`` and leaves out the four between
the clocks (the 8 ns crossing bound and the two hold false paths, see Constraints). They
cover only paths inside the block from one clock to the other, so no port arc depends on
them. The asynchronous paths from ``core_rst_n`` and ``hresetn`` to the outputs that take
their reset value without a clock edge (``evt_ready``, ``img_valid``, ``ahb_hreadyout``,
``ahb_hresp``, ``irq``) have no arc, so the chip does not time them. The cell's area is
the block's outline, 6,481,839 um2.

The port budgets count from the block's registers, so the chip's tree must reach the
``clk_core`` pin earlier than its own registers by about the block's insertion. With a chip
tree balanced to the pin instead, the event and image inputs would need about 1.7 to
1.9 ns of hold after the edge (table below).

The model must be timed with 5% early and late cell derates, as the chip's own cells
are. Its setup and hold arcs already hold the derates of the paths inside the block, and
its delay arcs (clock to output, clock tree path) take them from the chip's timer, as any
cell's do. Without derates its clock to output reads 5% short.

We hold the model against the routed block's own timing at sample ports of each
interface (``make handoff-compare``). Each figure counts from the clock edge at the
block's pin, with a ``sg13g2_buf_4`` driver on each input, 20 fF on each output, 5%
derates and no uncertainty. The setup figure is the period less the setup slack with no
input delay, the hold figure the hold slack negated. The clock to output figures are the
period less the setup slack and the hold slack with no output delay. The model column is
the corner's Liberty model alone in a top with the block's ports, and the block column
is the hand-off netlist with the corner's SPEF. The check allows 10 ps between them. All
figures are in ns, on the layout of run 64.

==============  =========================  ==========  ==========  =============  =============  ==========  ==========
port            figure                     slow model  slow block  typical model  typical block  fast model  fast block
==============  =========================  ==========  ==========  =============  =============  ==========  ==========
evt_data[0]     setup                          -1.232      -1.232         -0.873         -0.873      -0.661      -0.661
evt_data[0]     hold                            1.710       1.710          1.192          1.192       0.877       0.877
evt_data[95]    setup                          -1.264      -1.264         -0.903         -0.903      -0.689      -0.689
evt_data[95]    hold                            1.750       1.750          1.227          1.227       0.910       0.910
img_ready       setup                          -0.086      -0.086         -0.145         -0.146      -0.181      -0.181
img_ready       hold                            1.852       1.853          1.246          1.247       0.907       0.907
img_data[0]     clock to output, latest         3.554       3.554          2.272          2.271       1.547       1.546
img_data[0]     clock to output, earliest       3.112       3.112          1.977          1.977       1.345       1.345
img_data[63]    clock to output, latest         3.490       3.489          2.252          2.252       1.547       1.547
img_data[63]    clock to output, earliest       3.070       3.073          1.974          1.974       1.349       1.349
ahb_haddr[0]    setup                           2.419       2.419          1.431          1.431       0.874       0.874
ahb_haddr[0]    hold                           -0.410      -0.410         -0.233         -0.233      -0.134      -0.134
ahb_haddr[11]   setup                           2.010       2.010          1.190          1.189       0.746       0.745
ahb_haddr[11]   hold                           -0.270      -0.270         -0.145         -0.145      -0.071      -0.071
ahb_hrdata[0]   clock to output, latest         1.258       1.257          0.778          0.777       0.510       0.509
ahb_hrdata[0]   clock to output, earliest       1.083       1.083          0.665          0.665       0.437       0.437
ahb_hrdata[31]  clock to output, latest         1.167       1.166          0.727          0.726       0.479       0.479
ahb_hrdata[31]  clock to output, earliest       1.013       1.013          0.627          0.628       0.413       0.413
irq             clock to output, latest         1.196       1.195          0.743          0.742       0.489       0.488
irq             clock to output, earliest       1.036       1.036          0.639          0.639       0.421       0.420
==============  =========================  ==========  ==========  =============  =============  ==========  ==========

No path from or to a port passes through an SRAM, so no figure in this table rests on
the kit's SRAM views. The model's minimum period does, since it comes from every path
inside the block, the SRAM read paths among them. It is 7.626 ns for ``clk_core`` at the
slow corner and 3.240 ns at the fast one (run 64). Sign-off's setup slack of +0.460 ns at
the slow corner gives 7.540 ns. The 86 ps lie in the hand-off parasitics: the model's
worst path, 38 cells of lane 6's sine product into ``h_sin_high[25]``, reads +0.374 ns on
them and +0.653 ns in sign-off, while sign-off's worst path, an SRAM read of frame bank
B0, reads +0.427 and +0.460 ns. The long logic path gains a few ps at every stage from
the slow view's capacitance scale, so the model is the more pessimistic of the two. The fast figure is an estimate, because the
kit's fast SRAM view is characterized at -55 C against the cells' -40 C.

Constraints
-----------

Each mode has one SDC file for the slow corner (``cire_func.sdc``, ``cire_shift.sdc``,
``cire_capture.sdc``), one for the fast corner (``cire_func_fast.sdc`` and so on) and one
for the typical corner (``cire_func_typical.sdc`` and so on). A
file holds plain commands and sources nothing. In the order of the block's own
constraints, with their comments, it gives the clocks and their uncertainty, the mode's
case analysis, the 5% derates, the driver and load of every port, the port delays, the
clock-crossing bounds with their reasons, and in ``func`` the bound on ``core_rst_n``.

The block's own constraints count every port budget from the clock at one register
whose arrival is nearest the mean of its tree, given as a reference pin. In the hand-off
files that arrival is written into the numbers, from the timing of the routed block with
the corner's SPEF:

* an input delay is its budget plus the register's late arrival for ``-max``, and plus its
  early arrival for ``-min``;
* an output delay is its budget less the register's early arrival for ``-max``, and less
  its late arrival for ``-min``.

========  =======  ================================================  =====  =====
clock     corner   reference register                                early  late
========  =======  ================================================  =====  =====
clk_core  slow     ``u_frame_b_bank2.dout[49]$_DFF_P_``              2.362  2.665
hclk      slow     ``u_ahb.ahb_hrdata[22]$_DFF_PN0_``                0.428  0.491
clk_core  fast     ``g_lane[6].u_lane.scaled_high[5]$_DFF_PP0_``     1.062  1.220
hclk      fast     ``u_ahb.ahb_hrdata[22]$_DFF_PN0_``                0.183  0.212
clk_core  typical  ``g_lane[0].u_lane.h_sin_low[26]$_DFFE_PP0P_``    1.536  1.750
hclk      typical  ``u_ahb.ahb_hrdata[22]$_DFF_PN0_``                0.270  0.313
========  =======  ================================================  =====  =====

Arrivals are in ns after the clock edge at the block's pin, on the layout of run 21. For
example, the event link's 3.2 ns budget gives ``evt_data`` an input delay of 5.865 ns
(``-max``) and 2.362 ns (``-min``) at the slow corner, and the image link's 4.0 ns gives
``img_data`` an output delay of 1.638 ns (``-max``) and -2.665 ns (``-min``).

The arrival differs by about 1.4 ns between the slow and fast corners, so each file must
be used at its own corner only. ``make handoff-sdc`` reads each file into the timer with
the hand-off netlist and its corner's SPEF. Each file leaves no unconstrained endpoint and
no pattern that matches nothing. The timer reports the clock pins of the unused spare
flops (``spare_*/CLK``, 83 on the layout of run 21) as unclocked, because they are tied
low, and the check finds no other unclocked pin. Every input reads the same setup and
hold slack as under the block's own constraints. Outputs read up to 0.168 ns less at the slow corner, 0.186 ns less at the
typical and 0.150 ns less at the fast one, because a plain number gets no credit for the
part of the block's clock tree that the reference register shares with the output
register. That credit does not exist for a register outside the block, so the plain
number is the right view for the chip.

Parasitics
----------

The SPEF files are extracted from the routed DEF by OpenROAD's extractor with the kit's
nominal rules, as sign-off extracts. The slow and fast files scale every capacitance by
1.12 and 0.88 through their ``C_UNIT``, as sign-off does, and resistance is the same in all
three. Couplings of 0.1 fF and more are kept as coupling capacitance, and smaller ones
are grounded. There is no separate coupling corner, so a crosstalk run on these files
rests on the nominal rules scaled by the corner's factor.

Four-lane level ``cire4``
-------------------------

``cire4`` is the same block at LANES = 4 for a lower-cost camera, built from the same RTL
on an outline of its own (Specification, section Four-lane level ``cire4``). It is
delivered as a hard block of its own. Every view names it ``cire4`` (GDS structure, LEF
macro, Liberty library and cell, netlist module, SPEF design), so its views cannot be
mistaken for those of ``cire``, and a chip may hold either. Whatever this section leaves
out is as described above for ``cire``.

The figures of this section come from the hand-off views that ``make LEVEL=cire4
signoff`` wrote and checked in run 46, a clean checkout of commit ``394e546``, unless
another run is named. Their routed DEF (sha256 ``ced9ec3a...``) is the layout of release
1.0 of ``cire4``, the block of commit ``96ebfda`` (Releases and open items, section Release
1.0 of ``cire4``).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,739.36 x 1,965.60 um (5.38 mm2, 1.39:1) with the origin at the lower left
corner. The core is 2,708.64 x 1,935.36 um, inset by 15.36 um on the sides and 15.12 um
at the bottom and top. The height is 1,170 reserved pitches, so the placement rule of
``cire`` holds unchanged (R0 or MX, with the origin on a multiple of 0.48 um in x and of
1.68 um in y). The reserved Metal5 tracks lie at y = 1.68 k um for k = 0 to 1,170, and the
abstract's Metal5 obstruction is made of 1,170 strips between them. Layers, the reserved
track geometry and the obstruction rules are those of ``cire``.

The 290 signal and clock pins keep their edges, their layers (Metal3 on the west and east
edges, Metal4 on the north and south edges), their order and their budgets (Ports by
edge). A pin within 100 um of a corner keeps its distance from that corner, and every
other pin keeps its share of its edge, on a track of its own layer. ``ahb_htrans[0]``
again lies beside ``ahb_htrans[1]``, two Metal4 tracks (0.96 um) away. The abstract gives
every pin's place. The table gives the pin centres of each group along its edge, in um
from the south (west and east edges) or from the west (north and south edges).

=====  ====================================================  ====  =====================  =====================
edge   ports                                                 pins  ``cire4``              ``cire``
=====  ====================================================  ====  =====================  =====================
west   ``evt_valid``, ``evt_ready``, ``evt_data[95:0]``      98    677.04 to 1,556.52     742.56 to 1,706.88
east   ``img_valid``, ``img_ready``, ``img_last``,           67    657.30 to 1,273.02     720.72 to 1,396.08
       ``img_data[63:0]``
north  AHB-Lite, ``irq``, ``hclk``, ``hresetn``              89    1,735.20 to 2,074.08   1,904.64 to 2,277.12
north  of these, ``hclk``                                    1     1,946.40               2,136.96
south  ``scan_in[0]``, ``scan_in[10]`` to ``scan_in[12]``    4     1.92 to 7.68           1.92 to 7.68
south  ``clk_core``                                          1     17.36                  17.36
south  ``scan_en``                                           1     1,421.76               1,560.96
south  ``scan_out[15:0]``                                    16    1,553.28 to 1,628.16   1,704.96 to 1,787.52
south  ``core_rst_n``, ``scan_mode``                         2     1,911.84, 1,913.28     2,098.56, 2,100.48
south  ``scan_in[1]`` to ``scan_in[9]``,                     12    2,692.80 to 2,736.96   2,960.64 to 3,004.80
       ``scan_in[13]`` to ``scan_in[15]``
=====  ====================================================  ====  =====================  =====================

The supply pins are 59 TopMetal1 shapes (VDD 30, VSS 29). The straps are 6.0 um wide at a
100 um pitch for each net, VDD from x = 40.36 um and VSS from x = 90.36 um, 27 of each net
over the full core height. The SRAM grids add three VDD and two VSS pieces over the macro
columns (y = about 124.5 to 1,735.2 um, one of them 3.0 um wide). With the chip's TopMetal2
assumed as for ``cire`` (Power grid), the first VDD crossing row at y = 40.12 um, there
are 588 VDD and 545 VSS feed points, and sign-off reads a static drop of 0.42% on VDD and
0.36% on VSS at them (run 46). The block's allotment of 0.5% of each rail stands.

Function seen by the firmware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers, their addresses, bits and reset values, the refusals, the interrupts (the
error interrupt of release 2.1 included) and the image format are those of ``cire``. What
differs follows from the lane count, which firmware reads from ID[7:0] (Interface, section
Register map). Firmware that derives its waits from ID[7:0] serves both levels.

=============================================  =======================  =======================
figure                                         ``cire``                 ``cire4``
=============================================  =======================  =======================
ID reset value                                 ``0x4349_0108``          ``0x4349_0104``
ID[7:0], lanes                                 8                        4
event period, 8,192/LANES                      1,024 cycles (8.19 us)   2,048 cycles (16.38 us)
events accepted per second, at most            122,070                  61,035
CLOSE to the swap, at most 8,192/LANES + 76    1,100 cycles             2,124 cycles
pass at ``K`` = 15                             115,200 cycles + fill    230,400 cycles + fill
pass at ``K`` = 15, measured by the testbench  115,472 cycles           230,669 cycles (run 46)
one iteration at ``K`` = 15 (two passes)       about 1.86 ms            about 3.70 ms
=============================================  =======================  =======================

A result with ``N`` iterations takes ``N`` times the iteration, then at least 1,025
cycles on the image link, as in ``cire``. The event period was measured as 2,048 cycles
with ``evt_valid`` always high (run 46). After a core reset ``evt_ready`` rises within the
same 516 cycles, once both frames are cleared.

Instance names
~~~~~~~~~~~~~~

The top ``cire4`` holds the block ``cire`` as ``u_cire``, and the netlist is flat, so
every register and macro of the RTL hierarchy carries the prefix ``u_cire.`` in its name.
For example, the error flag is ``u_cire.u_regs.error_flag$_DFF_PP0_`` and the macro of
the first frame bank is ``u_cire.u_frame_a_bank0.u_mem``. Scan patterns, the chain order
file, the constraints' reference registers and any script that names an instance must
use the prefixed names. The cells that synthesis and the flow add are named anew in each
level, so a gate of one netlist cannot be looked up by name in the other. The spare cells
are placed at the top by the flow and keep their names without the prefix
(``spare_<cluster>_<n>``).

Clocks and timing model
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, modes, resets and the model's arcs are as in ``cire`` (Clocks, Resets, Timing
model). The block's own clock report gives a ``clk_core`` insertion of 2.694 ns from the
southwest entry and a spread with derates of 0.528 ns (run 46). The port budgets count
from the block's registers here too, so the chip's tree must reach the ``clk_core`` pin
earlier than its own registers by about the block's insertion. With a chip tree balanced
to the pin instead, the event and image inputs would need about 1.5 to 1.7 ns of hold
after the edge (table below). The model's area is the outline, 5,384,486 um2.

==========================================  =====  =======  =====
figure, ns                                  slow   typical  fast
==========================================  =====  =======  =====
``clk_core`` tree path in the model, early  2.221    1.444  0.985
``clk_core`` tree path in the model, late   2.502    1.621  1.144
``clk_core`` minimum period in the model    7.757    4.894  3.291
``hclk`` tree path in the model, early      0.546    0.341  0.229
``hclk`` tree path in the model, late       0.570    0.357  0.242
``hclk`` minimum period in the model        3.709    2.524  1.839
==========================================  =====  =======  =====

The tree paths are those at the sharpest input edge. The fast minimum periods are
estimates, for the reason given under Timing model.

The model's minimum period for ``clk_core`` is the period less the worst ``clk_core``
setup slack that the layout tool's timer reads on the hand-off netlist and SPEF under the
block's own constraints. At the slow corner 7.757 ns thus stands for +0.243 ns, where
sign-off reads +0.321 ns (run 46).

Run 44's layout gave 8.099 ns, above the 8 ns period. On its worst path, from
``u_cire.u_frame_a_bank0.dout[0]`` to ``u_cire.u_accum.g_bank[0].din_b[21]``, an
``sg13g2_a21oi_1`` drove a long net at a slew of 1.78 ns, inside the libraries' 2.5 ns, and
the hand-off views read that path 0.23 ns worse than sign-off. Whether the extraction or
the timers' handling of so slow an edge makes the difference was not traced. The ECO
stage's timing repair now holds signal nets to 1.0 ns of slew at the slow corner, which
took the slow model to 7.757 ns with the clock unchanged (run 45, run record cire4
sign-off before the release and the slow timing model).

``make LEVEL=cire4 handoff`` holds each corner's model against the routed block as for
``cire``, with the same sample ports, conditions and bound of 10 ps. The largest
difference is 2 ps.

==============  =========================  ==========  ==========  =============  =============  ==========  ==========
port            figure                     slow model  slow block  typical model  typical block  fast model  fast block
==============  =========================  ==========  ==========  =============  =============  ==========  ==========
evt_data[0]     setup                          -1.054      -1.055         -0.714         -0.714      -0.524      -0.524
evt_data[0]     hold                            1.518       1.518          1.015          1.016       0.728       0.728
evt_data[95]    setup                          -1.048      -1.048         -0.721         -0.721      -0.540      -0.540
evt_data[95]    hold                            1.520       1.520          1.030          1.030       0.749       0.749
img_ready       setup                           0.229       0.229          0.066          0.065      -0.025      -0.025
img_ready       hold                            1.686       1.686          1.117          1.117       0.801       0.801
img_data[0]     clock to output, latest         3.255       3.255          2.107          2.106       1.454       1.453
img_data[0]     clock to output, earliest       2.866       2.868          1.846          1.846       1.265       1.265
img_data[63]    clock to output, latest         3.332       3.332          2.135          2.134       1.458       1.457
img_data[63]    clock to output, earliest       2.935       2.937          1.872          1.872       1.272       1.272
ahb_haddr[0]    setup                           1.882       1.882          1.135          1.135       0.715       0.714
ahb_haddr[0]    hold                           -0.090      -0.089         -0.045         -0.045      -0.016      -0.016
ahb_haddr[11]   setup                           1.804       1.803          1.096          1.096       0.670       0.670
ahb_haddr[11]   hold                            0.069       0.069          0.053          0.053       0.041       0.041
ahb_hrdata[0]   clock to output, latest         1.260       1.259          0.782          0.782       0.514       0.514
ahb_hrdata[0]   clock to output, earliest       1.102       1.102          0.680          0.680       0.448       0.448
ahb_hrdata[31]  clock to output, latest         1.241       1.240          0.771          0.770       0.508       0.508
ahb_hrdata[31]  clock to output, earliest       1.086       1.086          0.671          0.671       0.442       0.442
irq             clock to output, latest         1.272       1.271          0.789          0.789       0.518       0.518
irq             clock to output, earliest       1.113       1.113          0.686          0.686       0.451       0.451
==============  =========================  ==========  ==========  =============  =============  ==========  ==========

Against ``cire`` at the slow corner (the ``cire`` figures are those given above for
release 2.1, on the layout of run 21):

=============================================  ============  ============
figure                                         ``cire``      ``cire4``
=============================================  ============  ============
``evt_data[0]`` setup                          -1.085        -1.054
``evt_data[0]`` hold                           1.577         1.518
``img_data[0]`` clock to output, latest        3.523         3.255
``ahb_hrdata[0]`` clock to output, latest      1.148         1.260
``irq`` clock to output, latest                1.122         1.272
``clk_core`` reference arrival, early, late    2.362, 2.665  2.260, 2.547
=============================================  ============  ============

Constraint files
~~~~~~~~~~~~~~~~

The SDC files are built as for ``cire`` (Constraints) and named ``cire4_<mode>.sdc``,
``cire4_<mode>_fast.sdc`` and ``cire4_<mode>_typical.sdc``. Their reference registers and
arrivals are these:

========  =======  ==================================================================  =====  =====
clock     corner   reference register                                                  early  late
========  =======  ==================================================================  =====  =====
clk_core  slow     ``u_cire.u_angle_tables.s3_row[18]$_DFF_PP0_``                      2.260  2.547
hclk      slow     ``u_cire.u_ahb.ahb_hrdata[31]$_DFF_PN0_``                           0.556  0.630
clk_core  fast     ``u_cire.u_angle_tables.row_table[4][7]$_DFF_PP0_``                 1.005  1.157
hclk      fast     ``u_cire.u_ahb.u_error_sync.meta$_DFF_PN0_``                        0.230  0.264
clk_core  typical  ``u_cire.u_angle_tables.row_table[31][29]$_DFF_PP0_``               1.454  1.665
hclk      typical  ``u_cire.u_ahb.req_addr[10]$_DFFE_PN0P_``                           0.345  0.393
========  =======  ==================================================================  =====  =====

For example, the event link's 3.2 ns budget gives ``evt_data`` an input delay of 5.747 ns
(``-max``) and 2.260 ns (``-min``) at the slow corner, and the image link's 4.0 ns gives
``img_data`` an output delay of 1.740 ns (``-max``) and -2.547 ns (``-min``). Every input
reads the same slack as under the block's own constraints, and outputs read up to
0.166 ns less at the slow corner, 0.127 ns at the typical and 0.072 ns at the fast one.
The timer reports the clock pins of the 56 spare flops as unclocked and no other pin.

Scan chains
~~~~~~~~~~~

The modes, the capture protocol (one clock per pattern) and the chain ports are those of
``cire`` (Test). The sixteen chains hold 16,241 scan flops, which is every flop of the
netlist but the 56 spare flops. Chains 0 to 14 shift on ``clk_core`` and chain 15 on
``hclk``, chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``, and no chain inverts its
data.

==================================  ========  ==============
chains                              clock     flops in each
==================================  ========  ==============
0, 3, 6                             clk_core  1,074
1, 2, 4, 5, 7 to 10, 12 to 14       clk_core  1,075
11                                  clk_core  1,076
15                                  hclk      118
==================================  ========  ==============

The ``clk_core`` chains of ``cire4`` are cut into equal shares of flops and synchronizer
pairs, without the one-flop balance of ``cire``. The five flops of the error interrupt
are ordinary scan flops, as in ``cire``, and shift and capture like every other flop:

============================================  ========  =====  ========
register                                      clock     chain  position
============================================  ========  =====  ========
``u_cire.u_regs.error_flag$_DFF_PP0_``        clk_core  10     604
``u_cire.u_ahb.irq_wdata[2]$_DFFE_PN0P_``     hclk      15     85
``u_cire.u_ahb.error_enable$_DFF_PN0_``       hclk      15     88
``u_cire.u_ahb.u_error_sync.meta$_DFF_PN0_``  hclk      15     106
``u_cire.u_ahb.u_error_sync.q$_DFF_PN0_``     hclk      15     107
============================================  ========  =====  ========

Scan patterns must be made from the netlist and chain order file of ``cire4``. No ATPG
was run on ``cire4`` either.

Spare cells and power
~~~~~~~~~~~~~~~~~~~~~

``cire4`` carries 448 spare cells in 14 clusters of 32, with the cluster contents, ties,
naming and rules of ``cire`` (Spare cells): two clusters up each channel
(``rasterizer0_0`` to ``deconvolution_1``), one up the west and one up the east band, and
one under and one over each channel. None is used, so all 56 spare flops are without a
clock. The ``cire4`` layout was routed without the spare output keep-out of ``cire``.

The block takes 108.1 mW on the testbench's workload at the typical corner, against
141.6 mW for release 2.1 (run 46, sign-off's power groups):

==============  ===========  ==============
part            ``cire4``    release 2.1
==============  ===========  ==============
clock           29.4 mW      44.2 mW
sequential      36.9 mW      45.5 mW
combinational   9.9 mW       14.8 mW
SRAM            31.9 mW      37.1 mW
total           108.1 mW     141.6 mW
==============  ===========  ==============

Hand-off views of ``cire4``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=cire4 handoff`` builds the views of ``cire4`` from the routed database of its
ECO stage, with the checks of ``cire`` (Hand-off views), and stops on the first that fails.
``make LEVEL=cire4 signoff`` runs it after sign-off, and in run 46 it wrote every view and
passed every check. Every one of its checks was also seen to fail on a bad copy of a
``cire4`` view or of the layout data that it is written from (Project checks seen to
fail).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - contents
     - checked
   * - ``cire4.gds``
     - routed block with the kit's cells and SRAM layouts merged, 286 cells, no metal
       fill
     - written from the DEF that run 46 signed off, where sign-off's DRC found no marker
       in the main rules and LVS passed; the kit's extra rules: no marker (run 47)
   * - ``cire4.lef``
     - abstract as for ``cire``, 1,170 Metal5 strips, 192 KB
     - 0 of 76,924 Metal5 shapes of the block within the spacing of a reserved track; 0 of
       1,170 strips touch a reserved track; height 1,170.00 reserved pitches; read back
       with the kit's LEF, 0 problems
   * - ``cire4_<corner>.lib``
     - library ``cire4_<corner>`` with the one cell ``cire4``, 290 pins and 577 arcs at
       each corner
     - names, arcs and corner order pass; held against the routed block within 2 ps
       (table above)
   * - ``cire4.v``, ``cire4_scan_chains.tsv``
     - final netlist with the sixteen chains, and the chain order file
     - chains traced in the netlist and held to the layout's list; scan shift simulation
       passes through all 16 chains
   * - ``cire4_<corner>.spef``
     - parasitics at the slow, typical and fast corners
     - extracted as sign-off extracts; no check of its own
   * - ``cire4_<mode>.sdc``, ``cire4_<mode>_fast.sdc``, ``cire4_<mode>_typical.sdc``
     - constraints per mode at the slow, fast and typical corners
     - nine files, each with no unconstrained endpoint, no unmatched pattern, no
       unclocked pin but the 56 spare flops', and the port slacks of the block's own
       constraints (outputs no more)

Unchanged from ``cire``
~~~~~~~~~~~~~~~~~~~~~~~

* The ports, their names, edges, order and layers, the chip budgets and the assumed
  driver and load (Ports by edge).
* The clocks, modes and resets, the minimum reset length and what each reset does at the
  ports (Clocks, Resets).
* The register map apart from ID, the refusals, the interrupts, the image format and the
  arithmetic (Interface).
* The 13 SRAM macros, the reserved track geometry, the placement rule, the assumed
  TopMetal2 straps and the block's share of the static drop.
* The kinds, corners and construction of the hand-off views and their checks.

What ``cire`` leaves unchecked on its views is unchecked on these as well (Hand-off
views). The ``cire4`` layout also keeps the open items of its release (Releases and open
items, section Status), among them 102 gcell edges over capacity in the route stage's
global routing, which detailed routing clears.
