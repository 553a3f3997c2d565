cire4 first full pass and whole sign-off
========================================

Run: in a clean clone of commit ``20f2b12``, ``make LEVEL=cire4 signoff``: synthesis, the
flow at full size through the ECO stage, GDS, the equivalence of the synthesized and of the
last netlist with the RTL, the whole sign-off of ``signoff/cire4.toml`` (every mode and
corner), the hand-off views with the scan shift simulation, and every project check. The
routed DEF is the same, byte for byte, as the working tree's build of that commit.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cire4: run once with --record, and commit it
   SIGNOFF FAIL cire4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   9 passed, 1 failed

Every sign-off check but ``record`` passed; that check needs a first run with ``--record``
(runs below). The project checks passed: floorplan, flow gate, clock, scan enable,
compliance (0, 0, 0 over 1,760 trunk nets), utilization (72.7%, 58.1% outside the
macros), LEF tracks, four-state reset simulation (1,025 result beats), scan shift through
all 16 chains, and the power breakdown.

How the flow got there
----------------------

The first passes of the same floorplan (trial builds outside the repository's build
folder, started while run 24 ran) stopped in the ECO stage on the project's own trunk
check: two ``clk_core`` spine nets had wire below Metal4. The antenna repair had hung an
``sg13g2_antennanp`` on each spine, a 1,140 um wire into the one ``sg13g2_buf_8`` at the
root of its tree. The kit's LEF allows a cumulative area ratio of 200 on a gate with no
diffusion joined, 0.7254 um2 of gate for the ``sg13g2_buf_8`` input, so a piece of
double-width Metal4 longer than about 360 um that joins its driver only on Metal5 breaks
the rule. A diode's pin has no room for a via stack, so the router reached it on the
lower layers. Moving the spine tap under the root of its tree and placing a diode beside
the root by design both failed the same way (the diode still had no room for its stack).

The fix stands two repeaters (``sg13g2_buf_16``) evenly up each spine and makes the root a
trunk buffer (``clock_spine_repeaters`` in ``flow/settings_cire4.tcl``; ``cire`` keeps
none), and the spine balance buffers now go in after the tap, ahead of the repeaters.
With it no diode lands on the trunk, and the compliance report is at zero.

==========================================  ========================  ==================
figure                                      trial, first pass         run 25
==========================================  ========================  ==================
placed WNS, slow corner (before the tree)   -0.595 ns                 -0.595 ns
setup after the tree / routed / ECO         -, +0.231, stopped        +0.019, +0.246, +0.242 ns
hold after ECO (flow)                       stopped                   +0.100 ns
sign-off setup / hold                       -                         +0.265 / +0.100 ns
trunk segments below Metal4                 2 nets                    0
router DRC                                  0                         0
global-route overflow in the route stage    94 at placement           120 gcell edges
==========================================  ========================  ==================

Left open
---------

* The ``clk_core`` spread with derates read 0.586 ns on the hand-off parasitics, inside
  0.6 ns but short of the 50 ps margin that the plan asks for (runs 26 and 27).
* Placed WNS before the tree is 7.4% of the period against the aim of about 5%; the tree
  stage and the routed block meet setup.
* Global routing leaves 120 gcell edges over capacity, which detailed routing clears.
* Three mutants of the draw survive (27 of 30 caught, control 20 of 20).
