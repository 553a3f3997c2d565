Clock trunk shapes below Metal4, by class and cause
===================================================

Run: the layout of run 04 rebuilt from commit ``200a381`` (same flow and netlist as
``4a89148``; ``make check-compliance`` again counts 1,213 segments), then
``scripts/trunk_shapes.tcl`` on its ECO database. Nothing was changed before this count.

The script traces the trunk nets exactly as the compliance check does and lists every
path segment below Metal4 with its net, layer, length and the pin it starts from. The net
class comes from the cell that drives the net. The cause comes from the segment's ends: a
via down to a cell pin at one end is a pin offset (up to 0.5 um) or a pin detour (longer),
a short segment between two vias away from any pin is a via step, and the rest are
detours.

Result
------

.. list-table::
   :header-rows: 1

   * - net class
     - layer
     - cause
     - segments
   * - tree level (ungated)
     - Metal2
     - pin offset
     - 650
   * - tree level (ungated)
     - Metal3
     - pin offset
     - 274
   * - tree level (ungated)
     - Metal2 / Metal3
     - pin detour
     - 6 / 22
   * - tree level (ungated)
     - Metal3
     - via step / detour
     - 19 / 5
   * - gated tree level
     - Metal2 / Metal3
     - pin offset
     - 155 / 22
   * - gated tree level
     - Metal3
     - pin detour
     - 9
   * - gated branch root (clock gate output)
     - Metal2 / Metal3
     - pin offset
     - 3 / 12
   * - gated branch root
     - Metal3
     - pin detour
     - 2
   * - balance buffer
     - Metal1 / Metal3
     - pin offset
     - 1 / 2
   * - balance buffer
     - Metal2 / Metal3
     - detour
     - 14 / 10
   * - balance buffer
     - Metal2 / Metal3
     - pin detour / via step
     - 3 / 4
   * - corner trunk, split branches, spine taps
     - any
     - any
     - 0
   * - total
     -
     -
     - 1,213 in 939 trunk nets

By length, 757 segments are Metal2 jogs of exactly 0.42 um (one Metal3 track) and 132 are
Metal3 jogs of 0.48 um (one Metal2 track). The rest are shorter offsets of 25 to 100 nm
and a few detours of up to 1 um.

Cause
-----

The trunk nets of run 04 were routed first and kept to Metal4 and Metal5, with access vias
allowed inside the pins up to Metal3. Most pins still stepped aside by one track. At a
typical one, a tree buffer's input at (2,016.00, 2,122.68) um, Via1 sits on the pin, a
Metal2 jog runs 0.42 um up to Via2 and Via3, and Metal4 runs back down to Via4 at the
pin's own y. The Metal3 track over the pin was taken by the buffer's own output net
(``clknet_leaf_2_hclk``, a leaf net), so no Via2 could stand on Via1. Where the Metal4 track
was taken instead, the step came on Metal3. Pins under a Metal4 power stitch (153 trunk
cells) had no Metal4 landing at all, and the clock gate's CLK pin is too narrow for a
Via1 whose pad lies inside it on a Metal3 track.

So nearly every shape is a pin whose straight stack was blocked, by another net's wire or
by a power stitch, when the router came to it. The fix follows in run 07: move trunk
cells off the stitches, lay every trunk pin's stack before detailed routing, and mend in
the ECO stage any stack that the router moves.

The balance-buffer detours (24 segments) are nearly all on ``clk_tap_1``, spine 1's wire
from its last balance buffer up to the tree root, which the router laid on Metal2 and
Metal3 (456 and 61 um) although the net had the trunk layers and the wide-wire rule. That
was found with ``scripts/clock_stages.tcl``, after this table.
