Power-rail stitches and antenna margin
======================================

Run: ``make final`` and ``make handoff`` on commit ``4a89148`` (netlist of run 01, the
same RTL), then a whole ``signoff run signoff/cire.toml --record``. It was made in a
separate checkout of that commit, which had no copy of the locked limits beside it, so
the lock check printed N/A there; ``signoff run --only lock`` passes in the main checkout.

Changes since run 03
--------------------

* The power rails get Metal4 stitches every 60 um, offset from the ground stitches.
* The ECO stage repairs antennas to a 20% margin below the rule and routes the repairs.

Result
------

.. code-block:: text

   PASS  design, bench, size, coverage, structure, placement, antenna, equiv, mutants,
         crossings, grid, parasitics, electrical, slack, corners, macros, gatesim, power,
         exceptions, constrained, clocks, sdc, ir, rtl, routing, lvs, drc, goals
   PASS  ir    drop/VDD: 0.39733 % (at most 3), 4.77 mV at clkbuf_8_125__f_clk_tap_2
         drop/VSS: 0.30267 % (at most 3), 3.63 mV at _148698_
   note: the kit's extra rules were not run: decks.extra_rules is false in a design of
         over 10,000 cells
   N/A   record  17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cire: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
         record

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - setup slack, func, slow (ns)
     - 0.494
     - 0.500
   * - setup slack, shift and capture, slow (ns)
     - 6.133
     - 6.134
   * - hold slack, fast, every mode (ns)
     - 0.126
     - 0.127
   * - clock latency / skew, sign-off (ns)
     - 2.587 / 0.174
     - 2.597 / 0.187
   * - ``clk_core`` insertion / skew, ``make check-clock`` (ns)
     - 2.638 / 0.221
     - 2.643 / 0.234
   * - port skew (ns)
     - 0.089
     - 0.100
   * - static drop VDD / VSS
     - 11.25% / passed
     - 0.40% / 0.30%
   * - antenna nets over the rule
     - 1
     - 0
   * - power on the workload (mW)
     - 220.3
     - 220.4
   * - placed cells, utilization
     - 154,050, 70.5%
     - 154,265, 70.6%
   * - router / DRC violations
     - 0 / 0
     - 0 / 0
   * - global-route congestion (edges)
     - 95
     - 107
   * - trunk segments below Metal4
     - 1,123
     - 1,213

What stays open
---------------

* The compliance report reads 1,213 clock trunk segments below Metal4, so the block does
  not meet the manufacturability rules yet, although sign-off passes. The segments are
  short Metal2 and Metal3 jogs between the via stacks of trunk buffer pins; routing the
  trunks first, on Metal4 and Metal5 only, with the wide-wire rule off, left them.
* DRC ran the kit's main rules; the extra rules run only at a release.
