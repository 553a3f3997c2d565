Release 3.0 (runs 64 to 69)
===========================

Run 64 is release 3.0's sign-off of record: in a clean clone of commit ``ccc3a86`` beside
the locked limits, ``SIGNOFF_FLAGS=--record make signoff`` synthesized the RTL, ran the
flow to GDS, ran the whole sign-off of ``signoff/cire.toml`` and every project check, and
wrote and checked the hand-off views. It took 57 minutes at four threads.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 432 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  clocks       24 of 24 items passed, 1575 s
   PASS  lvs          11 of 11 items passed, 2285 s
   PASS  drc          3 of 3 items passed, 2346 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cire: 30 passed; not applicable: frozen, rebuilt, levels, record
   12 passed, 0 failed

The routed DEF has sha256 ``5d7a4ac4...``, the same as run 61's in the working tree, so
the flow repeats exactly at four threads from a clean checkout. Sign-off's equivalence
compares the layout with the fresh synthesis of the RTL (110,138 cells) and passes, with
no frozen table and no patched netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run 21)
     - release 3.0 (run 64)
   * - setup, func, slow
     - +0.492 ns
     - +0.460 ns
   * - setup, shift and capture, slow
     - +5.875 ns
     - +5.901 ns
   * - hold, fast / slow
     - +0.095 / +0.341 ns
     - +0.109 / +0.332 ns
   * - ``clk_core`` insertion, hand-off parasitics
     - 2.826 ns
     - 2.847 ns
   * - skew, spread with derates
     - 0.296, 0.589 ns
     - 0.260, 0.553 ns
   * - clock pin slew at typical
     - 141.4 ps
     - 32.0 ps
   * - scan
     - 21,121 flops in the chains, 5 outside
     - 21,126 in the chains, 15 ``clk_core`` chains of 1,400 or 1,401
   * - spare cells usable, covered
     - 681 left after the change, 2 of them covered
     - 704, 0
   * - placed WNS before the tree
     - (release 2.0's layout)
     - +0.169 ns
   * - route-stage overflow
     - (release 2.0's layout)
     - 67 gcell edges
   * - slow model, ``clk_core`` minimum period
     - 7.563 ns
     - 7.626 ns
   * - static IR drop, worse rail
     - 0.33%
     - 0.30%
   * - placed cells, routed utilization
     - 140,071, 71.0%
     - 139,867, 70.9%
   * - power on the workload
     - 141.6 mW
     - 139.7 mW
   * - clock group
     - 44.2 mW
     - 42.8 mW

The ``scan_en`` check reads 24.9 ns of setup slack against the 50 ns test period at the
slow corner and 0.154 ns of hold at the fast one. The ``hclk`` synchronizer's two flops
stand 17 and 25 um from their leaf buffer ``clkbuf_leaf_16_hclk``. The abstract has the
292 pins and the outline of release 2.1 (``make check-abstract``), and compliance reads 0
trunk segments below Metal4 on 2,082 trunk nets, 0 reserved-track shapes and 0 unpadded
cells.

Power by group on the workload (``make power-breakdown``): clock 42.8 mW, sequential
45.2 mW, combinational 14.5 mW, SRAMs 37.1 mW. By kind the clock buffers and inverters take
41.9 mW and the 448 clock gates 0.95 mW.

Timing model against sign-off
-----------------------------

The slow model's ``clk_core`` minimum period is 7.626 ns, and sign-off's setup slack of
+0.460 ns at the slow corner gives 7.540 ns, so the two lie 86 ps apart. We timed the
hand-off netlist with the hand-off SPEF of the slow corner in the same way as the model
writer: its worst path is lane 6's sine product, from ``g_lane[6].u_lane.valid[2]`` to
``g_lane[6].u_lane.h_sin_high[25]``, 38 cells with no net over 0.04 pF, at +0.374 ns,
which is 8 ns less the model's period. Sign-off reads the same endpoint at +0.653 ns. Its
own worst path, the read of frame bank B0 into ``dout[59]``, reads +0.460 ns there and
+0.427 ns on the hand-off parasitics. The hand-off SPEF scales the nominal extraction by
1.12 for the slow corner, and a long logic path of short nets gains a few ps a stage from
that, so the model is 86 ps more pessimistic than sign-off and 0.28 ns on that one path.
The path itself meets sign-off with 0.65 ns.

Other runs
----------

* Run 65: the kit's extra DRC rules on run 64's GDS, ``signoff run signoff/cire.toml
  --only drc --out build/signoff/extra`` with ``[decks] extra_rules = true`` set in a
  clone of ``ccc3a86`` and not committed. The clone's ``make final`` rebuilt run 64's
  layout first (DEF sha256 ``5d7a4ac4...``, the same; GDS ``00ba706b...``). An earlier
  attempt, beside run 64 and CI, ran out of memory and was stopped; this one ran from
  19:27 to 22:47 on a replacement machine, beside CI for its first half hour. It ended
  with an error:

  .. code-block:: text

     ERROR drc          2 of 3 items passed, 11940 s
     SIGNOFF FAIL cire (not signed off): 0 passed; failed: drc; not run: ...

  The ``gds`` items passed (0 shapes of the database missing from the GDS, 0 cells that
  differ). The ``run`` item failed: the extra 0 deck (seal ring, implants, contacts,
  wells, devices, pads, active and gate fill) had not finished after 180 minutes, which
  is sign-off's time-out when the configuration sets no ``patience`` (its message adds
  that ``patience = 3`` triples every time-out). Runs 09, 13 and 20
  had set ``patience = 3`` in their copies, and this run's copy left it out. The other
  eight decks ended, each report with no marker:

  .. list-table::
     :header-rows: 1

     * - deck
       - markers
       - time (run 20 on release 2.1)
     * - main rules: front end, back end, wells
       - 0, 0, 0
       - 1,333 s, 1,251 s, 977 s (814, 748, 703)
     * - extra 1 to 5
       - 0 each
       - 2,110 s, 3,288 s, 3,161 s, 9,596 s, 1,991 s (1,422, 1,894, 1,795, 5,174, 1,145)
     * - extra 0
       - not read
       - stopped at 10,800 s (7,610)

  Every deck took 1.3 to 1.9 times as long as in run 20, so the extra 0 deck needs about
  four hours on this machine. Run 69 repeats this run with ``patience = 3``.
* Run 69: the kit's extra DRC rules on run 64's GDS again, in the same clone of
  ``ccc3a86`` (DEF sha256 ``5d7a4ac4...``, GDS ``00ba706b...``, as sign-off's report lists
  its inputs), with ``patience = 3`` added at the top of the configuration copy beside
  ``[decks] extra_rules = true``; neither line is committed. ``signoff run
  signoff/cire.toml --only drc --out build/signoff/extra`` ran alone on the machine from
  23:40 to 03:34 (UTC, 24 to 25 December), four decks at a time:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 14019 s
             note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
             note: density was not checked
     SIGNOFF PARTIAL cire (not signed off): 1 passed; not run: lock, design, ...

  The ``gds`` items passed (0 shapes of the database missing from the GDS, 0 cells that
  differ), and the ``deck`` item ran 862 KLayout rules. Each deck's report holds no
  marker (items counted in each report database):

  .. list-table::
     :header-rows: 1

     * - deck
       - markers
       - time (run 65)
     * - main rules: front end, back end, wells
       - 0, 0, 0
       - 1,628 s, 1,203 s, 1,307 s (1,333, 1,251, 977)
     * - extra 1 to 5
       - 0 each
       - 1,954 s, 3,029 s, 2,852 s, 9,789 s, 1,832 s (2,110, 3,288, 3,161, 9,596, 1,991)
     * - extra 0
       - 0
       - 13,169 s (stopped at 10,800)

  The deck times are taken from the first line of each deck's log to the time its report
  was written. The extra 0 deck needed 13,169 s, beyond the 180-minute time-out without
  patience and inside the 540 minutes that ``patience = 3`` allows. With this run the
  kit's extra DRC rules are clean on release 3.0's layout, no marker and no waiver. The
  report's two notes stand as written: the decks do not look inside the kit's SRAM
  macros, and density was not checked in this run.
* Run 66: ``signoff run signoff/cire.toml --release`` in run 64's checkout, brought to the
  release commit ``faa5888`` (its build untouched): SIGNOFF PASS with 31 checks in 35
  minutes, the record check comparing all 20 figures with ``runs/signoff.csv``. The
  release draw has a sixth survivor, ``u_ahb.u_error_sync.q`` stuck at 1, as at release
  2.1: only the locked bench counts at a release, and it never sets ERROR_ENABLE, while
  the error interrupt bench catches that mutant.
* Run 67: ``make release-2.1`` in the working tree at ``ccc3a86``. It cloned the
  repository at ``96ebfda``, ran that commit's ``make final`` and checked the routed DEF:
  sha256 ``5fcbbcff...``, run 21's, in 11 minutes beside run 65.
* Run 68: ``make LEVEL=cire4 layout`` in a clean clone of ``ccc3a86`` (synthesis
  included, 6 minutes): the routed DEF has sha256 ``ced9ec3a...``, run 46's, so ``cire4``
  release 1.0 is unchanged at the head.
* CI: ``.ci/run`` in a clean clone of ``ccc3a86`` with an empty ``HOME``, beside run 64:
  21 passed, 0 failed, 1,636 s.
* CI again: ``.ci/run`` in a clean clone of ``aa06e7e`` (the record commit, which changes
  no input of the build) with an empty ``HOME``, on the replacement machine beside run 65,
  its packages installed from nothing: 21 passed, 0 failed, 1,750 s.
* CI at ``f7e506e`` (the record of run 69, which changes no input of the build): ``.ci/run``
  in a clean clone with an empty ``HOME``: 21 passed, 0 failed, about 1,520 s, alone on the
  machine. A first attempt that also cleared every other variable of the environment
  stopped at the benches, since the kit's SRAM models are found through ``PDK_ROOT``: 2
  passed, 19 failed. It is not a CI run, which keeps the machine's environment and only
  empties ``HOME``.

Not run: ATPG, a noise analysis of the crossing wire from ``u_regs.error_flag``, a
metal-only change on the new spares, and the abstract in a chip-level router.
