Release 1.1
===========

Run: in a clean clone of commit ``d81dbe8`` with an empty build folder, ``make final
equivalence``, then ``make handoff check-clock check-scan-enable check-compliance
check-utilization check-lef check-flow check-fourstate``, then ``signoff run
signoff/cire.toml --release``, with ``signoff/pending`` empty. The first release run was
ended by the kernel when memory ran out beside run 13; the second ran alone and took 34
minutes.

The DEF is identical to that of runs 07 to 13. The GDS differs from run 13's only in the
dates of its library and structure headers (289 records, every other record equal).

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 2015 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=219.7 period_ns=8 setup_slack_ns=0.52018 hold_slack_ns=0.11866 ...
   SIGNOFF PASS cire: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run leaves out the extra rules, which run 13 ran on the same layout with no
marker. The project's checks in the same clone:

.. code-block:: text

   scan shift: all 16 chains pass
   check_lef_readback: ... pins SIGNAL 288 CLOCK 2 POWER 1 GROUND 1
   check_lef_readback: 0 problems
   check_handoff_liberty: PASS
   check_handoff_sdc: func_typical: PASS            (and the eight other files)
   handoff_model_table: 20 figures at slow and typical and fast, largest difference 0.006 ns (bound 0.010)
   clk_core insertion_ns 2.767, skew_ns 0.174, skew_with_derates_ns 0.477
   check_scan_enable: clk_core setup slack 25.758 ns, hold slack 0.156 ns
   clock_trunk_segments_below_Metal4 0, reserved_track_shapes 0, unpadded_cells 0
   utilization_pct 70.6
   FLOW pass flow_setup_slack 0.522, flow_router_drc 0, flow_unrouted_nets 0
   FOURSTATE PASS

Not part of it: metal density (sign-off's density check is off and the GDS holds no
fill), ATPG, and the items under Open in the README.
