Balanced clock tree and frozen outline
======================================

Run: ``make final`` and ``make handoff`` on commit ``9861bd2`` (netlist of run 01, the
same RTL), then a whole ``signoff run signoff/cire.toml``. The flow took about eight
minutes from rules to the GDS at four threads.

Changes since run 02
--------------------

* The outline is fixed from 61% of the synthesized area at 1.4:1: core 2,976.48 x
  2,124.36 um, die 3,007.20 x 2,154.60 um.
* The clock gates hang from the spine taps with the registers, the gated trees are built
  first, each leaf tree holds 0.15 ns of skew, and trunk buffers are added ahead of early
  spines until the spines' arrival windows line up.
* The SDC is read again after the tree, so port delays follow the mean arrival.
* Every port is buffered after the chain stitch; each chain enters its port's buffer.
* Hold is repaired at both corners with a 0.1 ns margin, and an ECO stage repairs routed
  timing on extracted wires.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 03
   * - setup WNS / TNS, slow (ns)
     - -0.264 / -1.594
     - +0.433 / 0
   * - hold WNS (ns)
     - -1.554
     - +0.120
   * - ``clk_core`` insertion / skew (ns)
     - 3.319 / 1.503
     - 2.638 / 0.221
   * - earliest sink
     - SRAM clock pin at 1.816 ns
     - SRAM clock pin at 2.417 ns
   * - global-route congestion (edges)
     - 136
     - 95
   * - router violations
     - 0
     - 0
   * - utilization, routed
     - 73.2%
     - 70.5% (154,048 cells, 2.63 mm2, macros 1.83 mm2)
   * - trunk segments below Metal4
     - 11,231
     - 1,123
   * - reserved-track shapes, unpadded cells
     - 0, 0
     - 0, 0

Hand-off views: all built from ``eco.odb`` in about two minutes; the abstract has 0 of
25,212 Metal5 rectangles on a reserved track, and the scan shift simulation passed on all
16 chains of the routed netlist.

Sign-off
--------

.. code-block:: text

   PASS  design, bench, size, coverage, structure, placement, mutants, equiv, crossings,
         grid, parasitics, electrical, slack (63 of 63), corners, gatesim (24 of 24),
         macros, power, exceptions, constrained, clocks (24 of 24), sdc, routing, rtl
         lvs, drc (main rules; the extra rules are left out at this size and run at a
         release)
   ERROR record   runs/signoff.csv has no row for cire: run once with --record
   FAIL  antenna  fail nets: 1 nets break an antenna rule: net7974 on Metal2 at
                  u_work_bank0.u_mem/A_ADDR[2] (ratio 235.57, at most 200.00)
   FAIL  ir       fail drop/VDD: 11.25 % (at most 3), 135 mV at clkbuf_leaf_121_clk_tap_2
                  (2973.56, 231.032)

Sign-off's figures: setup slack 0.494 ns (func, slow), hold slack 0.126 ns (fast, every
mode), clock latency 2.587 ns and skew 0.174 ns, port skew 0.089 ns, power 220.3 mW on
the workload (clock 67.4 mW, SRAMs 37.1 mW), utilization 70.5%, 154,050 placed cells,
wire length 8.70 m, 0 router and 0 DRC violations.

Diagnosis
---------

* Antenna: the ECO's timing rounds rerouted the net after the router's antenna repair,
  and the router's own check passed it where sign-off's did not.
* Drop: the map of ``VDD.voltage.csv`` in 250 um squares reads 1.17 to 1.20 V over the
  macro columns and channels, but 1.065 to 1.12 V in the north and south bands. The power
  straps lie a Metal5 track off the power rails, too little overlap for a via stack, so the
  power rails reached the grid through 1,570 via stacks in all, against 10,657 for ground,
  which has its Metal4 stitches. The long rails of the bands carry the current furthest.

Fixes that followed
-------------------

* The ECO repairs antennas to a 20% margin and routes the repairs. On a copy of this run it
  added diodes to 223 nets, routed clean and left slack unchanged.
* The power rails get Metal4 stitches every 60 um, as the ground rails have (run 04).
