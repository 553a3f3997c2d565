Clean-checkout sign-off of the stacked layout
=============================================

Run: ``make signoff`` in a fresh clone of commit ``99e342e``, which builds the block from
its RTL to GDS, runs the whole ``signoff run`` and every project check, and builds the
hand-off views. The clone's DEF is byte for byte the DEF of runs 07 and 09, so the flow
repeats exactly at its fixed thread count. The build took about 7 minutes, sign-off 34
and the hand-off views and checks 6.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1466 s
           note: static, with ideal supplies: VDD over its 32 pin shapes on TopMetal1; VSS over its 33 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 1948 s
   PASS  drc          3 of 3 items passed, 2011 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cire: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock_trunk_segments_below_Metal4 0
   clock_mixed_nets 0
   10 passed, 0 failed

Every project step passed: sign-off, hand-off views with their checks and the scan shift
simulation, clock, scan enable, compliance, utilization, LEF tracks, flow gate and the
four-state simulation.

What it did not check
---------------------

The note of the drop check shows that it fed each net over its whole TopMetal1 straps.
The feed points at the assumed TopMetal2 crossings (``signoff/power_sources.toml``) had
been written since run 03 but were never included in the configuration, so the drop
figures of runs 04, 05 and this one rest on ideal straps, not on the feed points that
the integration notes describe. Commit ``12249eb`` includes them, and run 11 repeats the
whole sign-off with them. On this layout the drop at the feed points is 0.367% VDD and
0.327% VSS, against 0.366% and 0.326% over the straps.

The clock report of this commit took the derated early arrival as a scaled late one
(0.421 ns); from commit ``370f5ce`` on it asks the timer (0.477 ns).
