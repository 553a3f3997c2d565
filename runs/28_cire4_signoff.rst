cire4 sign-off of record
========================

Run: in a clean clone of commit ``06ddbbe`` (run 26's settings: gate balance window
0.16 ns), ``SIGNOFF_FLAGS=--record make LEVEL=cire4 signoff``: synthesis, the flow to GDS,
the equivalence of the synthesized and of the last netlist with the RTL, the whole sign-off
of ``signoff/cire4.toml`` with ``--record``, the hand-off views with the scan shift
simulation, and every project check with the power breakdown.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS cire4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   scan shift: all 16 chains pass
   clk_core insertion_ns 2.673, skew_ns 0.283, skew_with_derates_ns 0.557
   reserved_track_shapes 0, clock_trunk_segments_below_Metal4 0, unpadded_cells 0
   10 passed, 0 failed

``--record`` wrote the ``cire4`` rows of ``runs/signoff.csv``, which the next run's record
check compares against; the layout's DEF has sha256 ``4f77035b...``. The run's mutant draw
is that of run 25 (90%, the bar is 26 of 30); the frame maximum bench of run 29 came
later and catches one more.

=====================================  ===================  ===================
figure                                 run 25               run 28
=====================================  ===================  ===================
setup, func, slow                      +0.265 ns            +0.264 ns
setup, shift and capture, slow         +6.489 ns            +6.489 ns
hold, fast / slow                      +0.100 / +0.324 ns   +0.103 / +0.333 ns
``clk_core`` insertion, skew           2.682, 0.303 ns      2.673, 0.283 ns
spread with derates                    0.586 ns             0.557 ns
clock pin slew at typical              32.2 ps              32.2 ps
power on the workload                  112.76 mW            112.79 mW
IR drop                                0.32%                0.32%
placed cells                           100,625              100,762
utilization                            72.7%                72.8%
=====================================  ===================  ===================

Power by part on the workload, against release 2.1's 141.6 mW (sign-off's groups and
``make LEVEL=cire4 power-breakdown``):

=================  =========  =========
part               cire4      release 2.1
=================  =========  =========
clock              33.8 mW    44.2 mW
sequential         37.0 mW    45.5 mW
combinational      10.1 mW    14.8 mW
SRAM               31.9 mW    37.1 mW
total              112.8 mW   141.6 mW
=================  =========  =========

The clock buffers and inverters take 33.2 mW (29.4%); of the 5,540 tree buffers, 4,535 are
``sg13g2_buf_16`` and 1,004 ``sg13g2_buf_8``, since the tree builder sizes by load against
its own slew aim whatever list it is given.

The cell density by band (``make LEVEL=cire4 check-utilization`` on the same layout in the
working tree): south band 42.0%, between the macro columns 59.2%, north band 62.4%.

Left open: the spread's margin (7 ps short), placed WNS of 7.4% of the period, 120
global-route overflow edges in the route stage that detailed routing clears, and no run
of the extra DRC rules or ``--release``.
