cire4 release 1.0 (runs 46 to 49)
=================================

Run 46: in a clean clone of commit ``394e546`` with the locked limits beside it,
``SIGNOFF_FLAGS=--record make LEVEL=cire4 signoff`` from 07:27 to 08:05: synthesis, the
flow to GDS, the equivalence of the synthesized and the last netlist, the whole sign-off
with ``--record``, the hand-off views with the scan shift simulation, and every project
check with the power breakdown.

.. code-block:: text

   SIGNOFF PASS cire4: 30 passed; not applicable: frozen, rebuilt, levels, record
   scan shift: all 16 chains pass
   clk_core insertion_ns 2.694, skew_ns 0.235, skew_with_derates_ns 0.528
   reserved_track_shapes 0, clock_trunk_segments_below_Metal4 0 (1,856 trunk nets), unpadded_cells 0
   10 passed, 0 failed

The routed DEF has sha256 ``ced9ec3a...``; commit ``96ebfda`` holds the run's rows of
``runs/signoff.csv`` and changes no input of the build, and it is the release commit.

Run 47: the kit's extra DRC rules on run 46's DEF and GDS, ``signoff run
signoff/cire4.toml --only drc`` in a clone of ``394e546`` with ``[decks] extra_rules =
true`` set in the clone's configuration and not committed, from 07:35 to 08:56:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4782 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
           RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The deck item reads ``ran 862 KLayout rules``, and each of the nine reports (front end,
back end, wells and the six extra decks) holds no marker.

Run 48: ``signoff run signoff/cire4.toml --release`` in run 46's clone brought to
``96ebfda``, from 08:29 to 08:56:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 502 s
           note: survivor 3 (all): rtl/cire_accum.sv:471: u_cire.u_accum.max_level1[83] stuck at 0 ...
           note: survivor 13 (all): rtl/cire_raster_lane.sv:186: u_cire.g_lane[2].u_lane.row_cos_q is never reset
           note: survivor 20 (all): rtl/cire_rl_seq.sv:640: ... in the logic of u_cire.u_rl_seq.pend_write ...
   PASS  lvs          11 of 11 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 1541 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS cire4: 31 passed; not applicable: frozen, rebuilt, levels

At a release only the level's own bench counts for mutants. Survivor 3 is the bit of the
frame maximum's compare tree that the frame maximum bench catches (run 29), and survivors
13 and 20 are the two that no input at the ports can reach, listed in the releases
document. 28 of 30 is the bar.

===================================  ==============  ==============
figure                               run 28          run 46
===================================  ==============  ==============
setup, func, slow                    +0.264 ns       +0.321 ns
setup, shift and capture, slow       +6.489 ns       +6.499 ns
hold, fast / slow                    +0.103 /        +0.067 /
                                     +0.333 ns       +0.257 ns
``clk_core`` insertion, skew         2.673, 0.283    2.694, 0.235
spread with derates                  0.557 ns        0.528 ns
clock pin slew at typical            32.2 ps         57.5 ps
power on the workload                112.79 mW       108.10 mW
clock group                          33.8 mW         29.4 mW
IR drop                              0.32%           0.42%
placed cells, utilization            100,762, 72.8%  99,010, 72.2%
placed WNS before the tree           -0.595 ns       -0.225 ns
route-stage overflow (edges)         120             102
slow model, min. period              7.812 ns        7.757 ns
===================================  ==============  ==============

Run 49: ``make signoff`` for ``cire`` in a clean clone of ``96ebfda`` from 09:12 to 10:07,
since the hand-off scripts, the make rules and the ECO stage changed for this release.
``make base`` built release 2.0's layout from its commit and ``make metal`` made release
2.1's change; the final DEF has sha256 ``5fcbbcff...``, run 21's.

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS cire: 32 passed; not applicable: rebuilt, levels
   9 passed, 0 failed

CI ran beside it in a clean clone of ``96ebfda`` with an empty ``HOME``: 26 passed, 0 failed,
in 1,809 s.

Left open at the release: the route-stage overflow of 102 gcell edges (cleared by
detailed routing; cause in the record of runs 34 to 43), the clock buffers' power set by
the tree builder's balance of the gated branches (record of runs 31 to 33), the trunk
repair's need for up to three rounds, no ATPG, and the two unreachable mutant survivors.
