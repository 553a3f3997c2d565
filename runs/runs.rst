Runs
====

Every run of the full-size block that decided something. Slack is the flow's own at the
slow corner (1.08 V, 125 C) with OCV and uncertainty, and hold the worse of the slow and
fast corners; ``-`` means the stage was not reached or the figure was not taken. Sign-off
figures are in the records.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - global-route overflow (edges)
     - router DRC
     - area (core mm2, utilization)
   * - 01 first synthesis
     - ``c26ed0d``
     - synthesis
     - +0.15 (estimate)
     - 0
     - -
     - -
     - -
     - 3.86 mm2 of cells and macros
   * - 02 first route
     - ``e0922e6``
     - routed, GDS, sign-off stopped during DRC
     - -0.264
     - -1.594
     - -1.554
     - 136
     - 0
     - 6.13, 73.2%
   * - 03 balanced tree, frozen outline
     - ``9861bd2``
     - ECO, GDS, whole sign-off
     - +0.433
     - 0
     - +0.120
     - 95
     - 0
     - 6.32, 70.5%

   * - 04 power-rail stitches
     - ``4a89148``
     - ECO, GDS, whole sign-off: SIGNOFF PASS
     - +0.469
     - 0
     - +0.120
     - 107
     - 0
     - 6.32, 70.6%

   * - 05 whole sign-off with the lock
     - ``4a89148``
     - whole sign-off of run 04's layout: SIGNOFF PASS, lock and record included
     - +0.469
     - 0
     - +0.120
     - 107
     - 0
     - 6.32, 70.6%

   * - 06 trunk shapes by class and cause
     - ``200a381``
     - run 04's layout rebuilt, classified
     - +0.469
     - 0
     - +0.120
     - 107
     - 0
     - 6.32, 70.6%

   * - 07 via stacks on trunk pins, outline of 1,283 reserved pitches
     - ``f949dca``
     - ECO; trunk segments below Metal4 1,158 to 0
     - +0.522
     - 0
     - +0.114
     - 114
     - 0
     - 6.32, 70.6%

   * - 08 clock tree review
     - ``3fe305f``
     - timing of run 07's layout in three modes and two corners
     - +0.522
     - 0
     - +0.114
     - 114
     - 0
     - 6.32, 70.6%

   * - 09 DRC with the kit's extra rules
     - ``811dacb``
     - whole sign-off with the extra rules on run 07's layout; see the record
     - +0.520 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 114
     - 0
     - 6.32, 70.6%

   * - 10 clean-checkout sign-off
     - ``99e342e``
     - ``make signoff``: SIGNOFF PASS, 10 project steps passed; drop fed over whole straps
     - +0.520 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 114
     - 0
     - 6.32, 70.6%

   * - 11 clean-checkout sign-off with the feed points
     - ``12249eb``
     - ``make signoff``: SIGNOFF PASS with the feed points, 10 project steps passed
     - +0.520 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 114
     - 0
     - 6.32, 70.6%

   * - 12 release 1.0
     - ``12249eb``
     - ``signoff run --release``: SIGNOFF PASS, 30 checks
     - +0.520 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 114
     - 0
     - 6.32, 70.6%

   * - 13 whole sign-off with the extra rules
     - ``1f3ee9a``
     - ``signoff run`` with ``extra_rules = true``: SIGNOFF PASS, 862 DRC rules, no marker
     - +0.520 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 114
     - 0
     - 6.32, 70.6%

   * - 14 release 1.1
     - ``d81dbe8``
     - clean checkout: hand-off views and project checks passed; ``signoff run --release``:
       SIGNOFF PASS, 30 checks
     - +0.520 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 114
     - 0
     - 6.32, 70.6%

   * - 15 power baseline of release 1.1
     - ``d81dbe8``
     - run 14's sign-off power by unit, kind and clock: 219.7 mW, of which table words and
       their own clock buffers 64.6 mW
     - +0.520 (sign-off)
     - 0
     - +0.119 (sign-off)
     - 114
     - 0
     - 6.32, 70.6%

   * - 16 lanes beside their banks
     - ``91d02fd`` and variants
     - clock-tree stage, five region variants on the gated netlist; none kept
     - -0.360 at placement without a region
     - -
     - -
     - 62 tracks without a region, 15 to 115 with one
     - -
     - -

   * - 17 gated tables, sign-off of record
     - ``a08f5e7``
     - ECO, GDS, ``signoff run --record``: SIGNOFF PASS, 29 checks, 141.6 mW
     - +0.492 (sign-off)
     - 0
     - +0.095 (sign-off)
     - -
     - 0
     - 6.32, 71.0%

   * - 18 release 2.0
     - ``ef2e364``
     - clean checkout: ``make signoff`` 10 passed, SIGNOFF PASS, 30 checks; hand-off views and
       project checks passed; ``signoff run --release``: SIGNOFF PASS, 30 checks
     - +0.492 (sign-off)
     - 0
     - +0.095 (sign-off)
     - -
     - 0
     - 6.32, 71.0%
   * - 19 metal-only change, first sign-off
     - ``51db779``
     - ``frozen`` failed on layers named the wrong way round and ``equiv`` left 60
       multiplier registers undecided against a fresh synthesis; ended for want of memory
     - +0.492 (sign-off)
     - 0
     - +0.095 (sign-off)
     - -
     - 0
     - 6.32, 71.0%
   * - 20 extra DRC rules on release 2.1
     - ``51db779`` (copy)
     - ``--only drc`` with the extra rules: 862 rules, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
   * - 21 release 2.1 sign-off of record
     - ``7a35cb8``
     - clean checkout: ``make signoff`` with ``--record``, 9 passed, SIGNOFF PASS, 31
       checks; frozen 9 of 9, 60 nets rerouted, no cell added, removed, moved or resized
     - +0.492 (sign-off)
     - 0
     - +0.095 (sign-off)
     - -
     - 0
     - 6.32, 71.0%
   * - 22 release 2.1
     - ``739d195``
     - the clone of run 21, pulled to the commit of its record: ``signoff run --release``
     - +0.492 (sign-off)
     - 0
     - +0.095 (sign-off)
     - -
     - 0
     - 6.32, 71.0%

   * - 23 cire4 first synthesis
     - ``296f447``
     - synthesis of ``cire4``: 76,306 cells, outline derived
     - +0.22 (estimate)
     - 0
     - -
     - -
     - -
     - 3.20 mm2 of cells and macros
   * - 24 cire sign-off at the two-level RTL
     - ``e9fccad``
     - clean checkout: ``make signoff``, SIGNOFF PASS, 32 checks; hand-off rerun at
       ``c8934c7`` after a fix of the Liberty writer
     - +0.492 (sign-off)
     - 0
     - +0.095 (sign-off)
     - -
     - 0
     - 6.32, 71.0%
   * - 25 cire4 first full pass
     - ``20f2b12``
     - clean checkout: ``make LEVEL=cire4 signoff``, ECO, GDS, whole sign-off: every check
       but ``record`` passed
     - +0.265 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 120
     - 0
     - 5.24, 72.7%
   * - 26 cire4 gate balance window 0.16 ns
     - ``20f2b12`` and the setting
     - ECO; ``clk_core`` spread with derates 0.557 ns
     - +0.242
     - 0
     - +0.101
     - 120
     - 0
     - 5.24
   * - 27 cire4 leaf skew share 0.10 ns
     - ``20f2b12`` and the settings
     - stopped in the ECO stage (trunk pin without room)
     - -
     - -
     - -
     - -
     - -
     - 5.24

   * - 30 cire4 gate balance window 0.12 ns
     - ``9038ea8`` and the setting
     - ECO; ``clk_core`` spread with derates 0.583 ns, window set back to 0.16 ns
     - +0.241
     - 0
     - +0.099
     - 120
     - 0
     - 5.24
   * - 28 cire4 sign-off of record
     - ``06ddbbe``
     - clean checkout: ``make LEVEL=cire4 signoff`` with ``--record``, 10 passed, SIGNOFF
       PASS, 29 checks
     - +0.264 (sign-off)
     - 0
     - +0.103 (sign-off)
     - 120
     - 0
     - 5.24, 72.8%
   * - 29 cire4 frame maximum bench
     - ``825330e``
     - ``--only design,bench,mutants,coverage``: mutants 28 of 30
     - -
     - -
     - -
     - -
     - -
     - -
   * - 31 cire4 balance on the check's parasitics
     - ``4efa99c`` and the change
     - stopped in the ECO stage (trunk stacks after the second route)
     - -
     - -
     - -
     - -
     - -
     - 5.24
   * - 32 cire4 cluster drivers from small buffers
     - ``4efa99c`` and the changes
     - ECO; spread with derates 0.545 ns, insertion 2.729 ns
     - +0.190
     - 0
     - +0.099
     - 112
     - 0
     - 5.24
   * - 33 cire4 sg13g2_buf_16 barred in the spine trees
     - as run 32 and the change
     - ECO; insertion 3.104 ns, spread 0.682 ns: not kept
     - +0.151
     - 0
     - +0.092
     - -
     - 0
     - 5.24
   * - 34 cire4 routability-driven placement
     - working tree
     - ECO; spread 0.557 ns; placed -0.378 ns
     - +0.118
     - 0
     - +0.100
     - 109
     - 0
     - 5.24
   * - 35 cire4 density caps over the hot areas
     - working tree
     - clock tree; 798 edges, placed -2.320 ns: not kept
     - -
     - -
     - -
     - 798 (tree stage)
     - -
     - 5.24
   * - 36 cire4 placement density 0.62
     - working tree
     - ECO; insertion 3.014 ns, spread 0.670 ns: not kept
     - +0.155
     - 0
     - +0.106
     - 43
     - 0
     - 5.24
   * - 37 cire4 density 0.62 and gap mouth caps
     - working tree
     - stopped in the ECO stage (trunk stacks)
     - -
     - -
     - -
     - 142
     - 0
     - 5.24
   * - 38 cire4 placement density 0.60
     - working tree
     - ECO; insertion 2.891 ns, spread 0.572 ns: not kept
     - +0.133
     - 0
     - +0.103
     - 17
     - 0
     - 5.24
   * - 39 cire4 scan tails, first form
     - working tree
     - stopped in the ECO stage (trunk stacks); placed -0.821 ns
     - -
     - -
     - -
     - 112
     - 0
     - 5.24
   * - 40 cire4 scan tails at the flop, density 0.60
     - working tree
     - ECO; insertion 3.084 ns, spread 0.576 ns: not kept
     - +0.092
     - 0
     - +0.101
     - 21
     - 0
     - 5.24
   * - 41 cire4 final placement settings
     - working tree
     - stopped in the ECO stage (trunk stacks); placed -0.225 ns
     - -
     - -
     - -
     - 102
     - 0
     - 5.24
   * - 42 cire4 three rounds of trunk mending
     - run 41's route
     - ECO; spread 0.595 ns (gates overshot)
     - +0.216
     - 0
     - +0.100
     - 102
     - 0
     - 5.24
   * - 43 cire4 gate gain from the timer
     - run 41's route
     - ECO; spread 0.528 ns, insertion 2.694 ns
     - +0.204
     - 0
     - +0.100
     - 102
     - 0
     - 5.24
   * - 44 cire4 sign-off before the release
     - ``84058bf``
     - clean checkout: ``make LEVEL=cire4 signoff`` with ``--record``, 10 passed, SIGNOFF PASS, 29 checks; slow timing model's minimum period 8.099 ns
     - +0.126 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 102
     - 0
     - 5.24, 72.2%
   * - 45 cire4 signal slew held to 1.0 ns in the ECO stage
     - run 41's route and the change
     - ECO; slow model minimum period 7.757 ns, spread 0.528 ns
     - +0.305
     - 0
     - +0.100
     - 102
     - 0
     - 5.24
   * - 46 cire4 sign-off of record, release 1.0
     - ``394e546``
     - clean checkout: ``make LEVEL=cire4 signoff`` with ``--record``, 10 passed, SIGNOFF PASS, 30 checks; spread 0.528 ns
     - +0.321 (sign-off)
     - 0
     - +0.067 (sign-off)
     - 102
     - 0
     - 5.24, 72.2%
   * - 47 cire4 extra DRC rules
     - ``394e546`` and the setting
     - ``--only drc`` with the extra rules on run 46's layout: 862 rules, no marker
     - -
     - -
     - -
     - -
     - -
     - -
   * - 48 cire4 release run
     - ``96ebfda``
     - ``--release`` in run 46's checkout: SIGNOFF PASS, 31 checks
     - +0.321 (sign-off)
     - 0
     - +0.067 (sign-off)
     - -
     - 0
     - 5.24, 72.2%
   * - 49 cire sign-off at cire4's release commit
     - ``96ebfda``
     - clean checkout: ``make signoff``, 9 passed, SIGNOFF PASS, 32 checks, run 21's DEF and figures
     - +0.492 (sign-off)
     - 0
     - +0.095 (sign-off)
     - -
     - 0
     - 6.48, 71.0%
   * - 50 cire 3.0, cire4's clock buffers
     - working tree on ``84fcfd7``
     - ECO; insertion 3.124 ns, spread 0.741 ns
     - +0.498
     - 0
     - +0.101
     - 50
     - 0
     - -
   * - 51 cire 3.0, release 2.1's clock buffers
     - working tree on ``076fd15``
     - ECO; insertion 2.824 ns, spread 0.531 ns
     - +0.427
     - 0
     - +0.100
     - 64
     - 0
     - -
   * - 52 gated trees from small buffers
     - as 51
     - ECO; insertion 2.930 ns, spread 0.559 ns
     - +0.434
     - 0
     - +0.100
     - 66
     - 0
     - -
   * - 53 leaves from buf_2 to buf_8
     - as 51
     - ECO; insertion 3.114 ns, spread 0.570 ns
     - +0.505
     - 0
     - +0.102
     - 58
     - 0
     - -
   * - 54 leaves from buf_4 and buf_8
     - as 51
     - ECO; insertion 3.071 ns, spread 0.602 ns
     - +0.452
     - 0
     - +0.104
     - 47
     - 0
     - -
   * - 55 60% cap at the W2/W3 gap
     - as 51
     - route (stopped); 830 edges
     - -
     - -
     - -
     - 830
     - -
     - -
   * - 56 50% cap at the W2/W3 gap
     - as 51
     - route (stopped); 863 edges
     - -
     - -
     - -
     - 863
     - -
     - -
   * - 57 routability-driven placement
     - as 51
     - ECO; spread 0.714 ns
     - +0.468
     - 0
     - +0.101
     - 73
     - 0
     - -
   * - 58 placement density 0.64
     - as 51
     - ECO; placed -0.284 ns, spread 0.549 ns
     - +0.473
     - 0
     - +0.102
     - 49
     - 0
     - -
   * - 59 spare keep-out, longest shape
     - ``04f1269``
     - ECO; 107 covered spares, spread 0.538 ns
     - +0.419
     - 0
     - +0.101
     - 58
     - 0
     - -
   * - 60 spare keep-out, every shape
     - working tree on ``10163ec``
     - ECO; 0 covered, 2 Metal2 min-area faults
     - -
     - -
     - -
     - -
     - 2
     - -
   * - 61 spare keep-out, widest shape
     - ``f5465a3``
     - ECO; 0 covered, flow gate passed, spread 0.553 ns
     - +0.425
     - 0
     - +0.078
     - 67
     - 0
     - -
   * - 62 gate window 0.16 ns
     - working tree on ``f5465a3``
     - ECO; spread 0.565 ns
     - +0.428
     - 0
     - +0.102
     - 67
     - 0
     - -
   * - 63 gate window 0.20 ns
     - as 62
     - ECO; spread 0.565 ns
     - +0.427
     - 0
     - +0.103
     - 67
     - 0
     - -
   * - 64 cire 3.0 sign-off of record
     - ``ccc3a86``
     - clean checkout: ``make signoff`` with ``--record``, 12 passed, SIGNOFF PASS, 30 checks; spread 0.553 ns
     - +0.460 (sign-off)
     - 0
     - +0.109 (sign-off)
     - 67
     - 0
     - 6.32, 70.9%
   * - 65 cire 3.0 extra DRC rules
     - ``ccc3a86``, run 64's GDS
     - ``signoff run --only drc`` with the extra rules: FAIL, extra 0 deck stopped at the 180-minute time-out (no ``patience``); the other eight decks 0 markers
     - -
     - -
     - -
     - -
     - -
     - -
   * - 66 cire 3.0 release run
     - ``faa5888``
     - ``signoff run --release``: SIGNOFF PASS, 31 checks
     - -
     - -
     - -
     - -
     - -
     - -
   * - 67 release 2.1 at the head
     - ``ccc3a86``
     - ``make release-2.1``: DEF ``5fcbbcff...``, run 21's, 11 minutes
     - -
     - -
     - -
     - -
     - -
     - -
   * - 68 cire4 at the head
     - ``ccc3a86``
     - ECO; DEF ``ced9ec3a...``, run 46's
     - -
     - -
     - -
     - -
     - -
     - -
   * - 69 cire 3.0 extra DRC rules with patience
     - ``ccc3a86``, run 64's GDS
     - ``signoff run --only drc`` with the extra rules and ``patience = 3``: PASS, 3 of 3 items, 0 markers in all nine decks (862 rules), 14,019 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - 70 documents: error budget cases and interface bounds
     - ``7101b09``, RTL and benches
     - no layout: the model on two camera frames, and the main bench's runs of both levels with a timing probe (24 of 24 BENCH PASS)
     - -
     - -
     - -
     - -
     - -
     - -

Records: ``01_first_synthesis.rst`` to ``05_signoff_with_lock.rst``,
``06_trunk_classes.rst``, ``07_trunk_stacks.rst``, ``08_clock_review.rst``,
``09_extra_rules.rst``, ``10_clean_signoff.rst``, ``11_signoff_of_record.rst``,
``12_release.rst``, ``13_extra_rules.rst``, ``14_release.rst``, ``15_power_baseline.rst``, ``16_lane_regions.rst``, ``17_gated_signoff.rst``, ``18_release.rst``, ``19_metal_change_trial.rst``,
``20_extra_rules.rst``, ``21_release_2_1_signoff.rst``, ``22_release.rst``,
``23_cire4_first_synthesis.rst``, ``24_cire_signoff_at_new_rtl.rst``, ``25_cire4_first_full_pass.rst``,
``26_cire4_clock_spread.rst`` (runs 26, 27 and 30), ``28_cire4_signoff.rst``, ``29_cire4_frame_maximum_bench.rst``,
``31_cire4_clock_extraction.rst`` (runs 31 to 33), ``34_cire4_placement_and_routes.rst`` (runs 34 to 43), ``44_cire4_timing_model.rst`` (runs 44
and 45), ``46_cire4_release.rst`` (runs 46 to 49), ``50_release_3_0_layout.rst`` (runs 50 to 63), ``64_release_3_0.rst`` (runs 64 to 69),
``70_documents.rst`` with ``70_timing_probe.sv``, and
``checks_seen_failing.rst`` for the project's own checks.
``signoff.csv`` holds the figures of run 64's layout (``cire``) and run 46's (``cire4``) that sign-off's record check compares.
