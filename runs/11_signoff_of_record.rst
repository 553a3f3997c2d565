Sign-off of record
==================

Run: ``make signoff`` in a fresh clone of commit ``12249eb``, the first commit whose
sign-off configuration includes the drop check's feed points. It builds the block from
the RTL to GDS (the DEF equals that of runs 07, 09 and 10), runs the whole
``signoff run`` and every project check, and builds the hand-off views. It took 56
minutes, of which sign-off took 40.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 664 points of power.sources; VSS at the 678 points of power.sources
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        3 of 3 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS cire: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clk_core insertion_ns 2.767, skew_ns 0.174, skew_with_derates_ns 0.477
   check_scan_enable: clk_core setup slack 25.758 ns, hold slack 0.156 ns
   clock_trunk_segments_below_Metal4 0, reserved_track_shapes 0, unpadded_cells 0, clock_mixed_nets 0
   scan shift: all 16 chains pass
   10 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 11
   * - setup slack, func, slow (ns)
     - 0.500
     - 0.520
   * - setup slack, shift and capture, slow (ns)
     - 6.134
     - 6.177
   * - hold slack, fast, every mode (ns)
     - 0.127
     - 0.119
   * - ``clk_core`` insertion / skew, ``make check-clock`` (ns)
     - 2.643 / 0.234 (nominal parasitics)
     - 2.767 / 0.174 (slow hand-off parasitics)
   * - static drop VDD / VSS
     - 0.40% / 0.30% (over whole straps)
     - 0.37% / 0.33% (at the feed points)
   * - trunk segments below Metal4
     - 1,213
     - 0
   * - power on the workload (mW)
     - 220.4
     - 219.7
   * - die (um)
     - 3,007.20 x 2,154.60
     - 3,007.20 x 2,155.44

Not run here: DRC with the kit's extra rules (run 09), ATPG, and the 67-million-cycle
``frame_saturation`` bench run.
