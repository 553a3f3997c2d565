cire4 sign-off before the release and the slow timing model (runs 44 and 45)
============================================================================

Run 44: in a clean clone of commit ``84058bf`` (the flow of run 43),
``SIGNOFF_FLAGS=--record make LEVEL=cire4 signoff`` from 06:22 to 07:00.

.. code-block:: text

   SIGNOFF PASS cire4: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   clk_core insertion_ns 2.694, skew_ns 0.235, skew_with_derates_ns 0.528
   reserved_track_shapes 0, clock_trunk_segments_below_Metal4 0 (1,856 trunk nets), unpadded_cells 0
   10 passed, 0 failed

The routed DEF was the one of run 43 (sha256 ``465ad709...``), so the flow repeated
exactly from a clean clone. Sign-off read setup +0.126 ns and hold +0.067 ns, against
+0.264 and +0.103 ns in run 28, and 108.09 mW on the workload, with the clock group at
29.44 mW (33.8 mW in run 28). The clone stood where no locked limits were beside it, so
``lock`` did not compare; its limits files equal the locked ones byte for byte.

The slow timing model
---------------------

The hand-off views of run 44 passed every check of the views, but the slow model gives
``clk_core`` a minimum period of 8.099 ns, over the 8 ns period; run 28's model gave
7.812 ns. The model's figure is the period less the worst ``clk_core`` slack that the
layout tool's timer reads on the hand-off netlist and slow extraction, -0.099 ns, on a
path from ``u_frame_a_bank0.dout[0]`` to ``u_accum.g_bank[0].din_b[21]``. Sign-off reads
+0.126 ns on the same path. On it an ``sg13g2_a21oi_1`` drives 0.14 pF at a slew of 1.78 ns:
the libraries allow 2.5 ns, so no repair touched the net. On so slow an edge sign-off and
the hand-off views differ by 0.23 ns; we did not separate the extraction from the timers'
handling of slew. On the hand-off extraction 304 drivers had a slew over 1.0 ns and 83
over 1.2 ns.

Fix: the ECO stage's timing repair holds signal nets to 1.0 ns at the slow corner
(``signal_max_slew`` in the settings of ``cire4``; sign-off's own limits are unchanged).
Run 45 (run 41's route with that ECO stage): the repair found 153 slew violations, resized
37 cells and inserted 134 buffers; the flow's setup slack rose from +0.204 to +0.305 ns,
and the slow model's minimum period fell to 7.757 ns. The clock figures did not move
(insertion 2.694 ns, spread 0.528 ns).

=====================================  ==============  ==============
figure                                 run 44          run 45
=====================================  ==============  ==============
slow model, ``clk_core`` min. period   8.099 ns        7.757 ns
flow setup / hold after ECO            +0.204 /        +0.305 /
                                       +0.100 ns       +0.100 ns
``clk_core`` spread with derates       0.528 ns        0.528 ns
=====================================  ==============  ==============

Sign-off of the release layout follows in the record of the cire4 release.
