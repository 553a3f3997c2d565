Via stacks on the clock trunk pins, at the fixed outline
=======================================================

Run: ``make layout`` from rules to ECO on commit ``f949dca`` (netlist of run 01, the same
RTL), then ``make check-compliance``, ``make check-clock`` and ``scripts/trunk_shapes.tcl``
on the ECO database.

Changes since run 04
--------------------

* The die is 0.84 um taller (2,155.44 um, 1,283 reserved pitches); rows and core are
  unchanged.
* After the tree is built, every trunk cell whose pin lies under a Metal4 power stitch
  moves along its row to the nearest site where each of its trunk pins has room for a
  stack (153 cells, 7.1 um at most).
* Just before detailed routing, each pin of a trunk net gets Via1, Via2 and Via3 at one
  point on a Metal2 and Metal3 track crossing, with minimum-area patches on Metal2 and
  Metal3 (5,592 pins). The clock gate's CLK pin is too narrow for a Via1 pad inside it on
  a track, so its Via1 pad reaches 25 nm out of the pin, clear of the cell's other Metal1.
* The ECO stage lays again the stacks of any trunk net that the router left with wire
  below Metal4 and reroutes the nets in the way.

Result
------

The same outline without the stacks (the first build at 2,155.44 um) counted 1,158
segments. A first try with the stacks alone, off-track stacks at the gates and no ECO
step, left 35: 31 at clock gate CLK pins, where the router pulled an off-track Via2 back
onto a track, and 4 at buffer outputs. With the gate pads on track it left one, a stack
whose Via3 the router moved aside for another net's Metal4 wire
(``clkbuf_leaf_337_clk_tap_1/A``). The ECO step laid that stack again, rerouted 11 nets,
and the router ended with 0 violations.

.. code-block:: text

   trunk_stacks moved 153 trunk cells off the power stitches, 0 without a free site
   trunk_stacks laid 5592, without room 0
   trunk_stacks mended 1 trunk nets, 1 laid anew, 11 other nets to route again, 0 pins without room
   trunk_stacks none to mend
   clock_trunk_nets 944
   clock_trunk_landings_below_Metal4 11184
   clock_trunk_segments_below_Metal4 0

.. list-table::
   :header-rows: 1

   * - figure (flow's own timing, slow corner)
     - run 04
     - run 07
   * - trunk segments below Metal4
     - 1,213
     - 0
   * - setup / hold slack after the ECO (ns)
     - +0.469 / +0.120
     - +0.522 / +0.114
   * - ``clk_core`` insertion / skew, ``make check-clock`` (ns)
     - 2.643 / 0.234
     - 2.566 / 0.184
   * - router violations after the ECO
     - 0
     - 0

Sign-off of this layout, with the kit's extra rules, is run 09.
