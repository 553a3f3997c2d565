Integration notes
=================

``cire`` is delivered as one hard block for the chip top. Its starting outline is
2,940 x 2,100 um (1.4:1), origin at the lower left corner, and it is fixed at RTL freeze.
The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its power grid.
TopMetal2 over the block belongs to the chip.

We ask the chip team to place the block in R0 or MX, with its origin on a multiple of
0.48 um in x and of 1.68 um in y. The y step keeps the reserved Metal5 tracks on the
chip's bus tracks, and the height of 2,100 um (1,250 reserved pitches) keeps them there
after a flip.

Ports by edge
-------------

What the ports do is specified in the Interface part of the specification. The budgets
below are the chip's share of each period, outside the block.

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
north  ``hclk``, ``hresetn``                             2     Metal4     clock, reset
south  ``clk_core``, ``core_rst_n``                      2     Metal4     clock, reset
south  ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,    34    Metal4     test          20% of period
       ``scan_out[15:0]``
face   ``VDD``, ``VSS``                                  60    TopMetal1  supply
=====  ================================================  ====  =========  ============  ==============

The limits assume a driver of ``sg13g2_buf_4`` on every input and a 20 fF load on every
output. No pin is on Metal5.

Clocks
------

* ``clk_core`` (125 MHz) enters at the southwest corner, at the west end of the south
  edge. Inside the block its insertion delay is 2.5 to 2.7 ns at the slow corner
  (estimate, limit 3.0 ns), and the Liberty model carries the measured figure.
* ``hclk`` (50 MHz) enters on the north edge beside the AHB-Lite pins.
* The two clocks are asynchronous. Only synchronized toggles and qualified buses cross
  inside the block, so the chip declares the clocks asynchronous to each other.
* In scan both clock pins carry the test clock at 50 ns (20 MHz), in ``shift`` and
  ``capture``.

Resets
------

* ``core_rst_n`` and ``hresetn`` are active low and asserted asynchronously. The block
  synchronizes the release of ``core_rst_n`` to ``clk_core``, so the chip may release it
  at any time.
* ``hresetn`` is the AHB-Lite bus reset and must be released on ``hclk``, like the
  master's. The slave takes it without a synchronizer, so that a transfer in the first
  cycle after release is served, and its release is timed against ``hclk``.
* Each must be held low for at least 160 ns with both clocks running. They may be
  asserted alone or together, in any order. What each does at the ports is in Interface,
  section Resets.
* ``evt_ready`` stays low for 512 ``clk_core`` cycles after the core reset ends, while both
  frames are cleared.
* In scan mode the reset pins drive the flops' resets directly, so the tester must
  control them. In functional use ``scan_mode`` and ``scan_en`` are tied low.

Power grid
----------

The supply pins are the block's TopMetal1 straps, 6.0 um wide and running the full height
of the core. VDD and VSS straps alternate, each net at a 100 um pitch, VDD from
x = 40.36 um. The block has 32 VDD and 33 VSS straps.

We assume the chip's TopMetal2 carries horizontal VDD and VSS straps at the same 100 um
pitch over the block, VSS 50 um above VDD, and joins each crossing with the block strap of
the same net. The first VDD crossing row lies 25 um above the core's lower edge. That gives
672 VDD and 693 VSS feed points, which ``make power-sources`` writes from the final layout
for sign-off's drop check. A coarser TopMetal2 pitch needs a new drop run on the block.

The block's static drop limit is 3% of the supply on each net, counted from the feed
points down to the cell pins. We plan its share as follows (estimate, before the first
power run):

=========================================  =====
part of the grid                           share
=========================================  =====
TopMetal1 straps                           0.5%
TopVia1 and Metal5 straps                  1.0%
via stacks, Metal1 rails, Metal4 stitches  1.5%
=========================================  =====

The drop in the chip's TopMetal2, pads and package adds to the block's. The chip's own
share must therefore fit in its total limit above these 3%.

Reserved Metal5 tracks
----------------------

Metal5 is horizontal with a pitch of 0.42 um and offset 0 in the kit's tech LEF, counted
from the block's lower edge. Every fourth track is reserved for the chip's front-end
readout buses, at y = 1.68 k um for k = 0 to 1,250, which is 1,251 tracks including the
two on the block edges.

* A bus wire on a reserved track is expected at the minimum width of 0.20 um.
* No block shape lies on a reserved track, power straps, fill and pins included. Block
  signals on the neighbouring tracks keep 0.22 um to the bus wire and straps keep 0.24 um.
* The LEF abstract leaves a strip of 0.62 um open in its Metal5 obstruction, centred on
  each reserved track, so the chip router keeps its spacing to the block.
* The chip routes nothing else on Metal5 over the block, and nothing on TopMetal1.

Hand-off views
--------------

The Makefile builds every view from the routed database.

=============  ========================================================  ==============================
view           contents                                                  per
=============  ========================================================  ==============================
GDS            routed block with the kit's cells and SRAM layouts        one
LEF abstract   outline, pins, TopMetal1 supply pins, obstructions on     one
               Metal1 to Metal4 and TopMetal1, Metal5 obstruction
               with the reserved tracks open
Liberty        interface timing of the routed block in ``func``          slow_1p08V_125C, typ_1p20V_25C,
                                                                         fast_1p32V_m40C
scan netlist   final Verilog netlist with the sixteen chains stitched,   one
               and the order of each chain
SPEF           extracted parasitics of the routed block                  slow, typical, fast corner
SDC            clocks, port budgets, drivers and loads                   mode (``func``, ``shift``,
                                                                         ``capture``)
=============  ========================================================  ==============================

Timing model
------------

The Liberty view is extracted from the routed block with its parasitics, one file per
corner. It gives setup and hold at each input and clock to output at each output, both
to the block's clock pins, with the block's own clock insertion included. The chip's
tree therefore balances to the clock pin, not to the registers inside.

* Every output is driven from a register at the block edge and every input lands in
  one, so most arcs are short.
* ``img_ready`` and the AHB address-phase controls (``ahb_hsel``, ``ahb_htrans``,
  ``ahb_hready``, ``ahb_hwrite``, ``ahb_haddr``) pass one level of logic first. Inside the
  block they have 3.76 ns and 10.4 ns.
* ``irq`` is a register in the ``hclk`` domain.
* No arc joins ``clk_core`` and ``hclk``.

The SRAM figures inside the model come from the kit's SRAM Liberty, whose fast corner is
at -55 C against the cells' -40 C, so the fast-corner arcs are estimates.
