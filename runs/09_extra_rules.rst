DRC with the kit's extra rules
==============================

Run: the layout of run 07 (commit ``811dacb``, DEF identical to runs 10 and 11), with
``[decks] extra_rules = true`` and ``patience = 3`` set in a copy of the configuration
that was not committed. Sign-off splits the extra rules into six KLayout decks that run on
one core each.

First try: the whole sign-off
-----------------------------

``signoff run signoff/cire.toml --record`` started at 00:45. Every check up to ``sdc``
passed (lock, design, bench, size, coverage, structure, placement, equiv, mutants,
crossings, grid, antenna, electrical, parasitics, slack, corners, macros, gatesim, power,
exceptions, constrained, clocks, sdc). At 01:08 the machine ran out of memory while two
other timing jobs of 28 to 30 GB ran beside it, and the kernel ended the sign-off
process. Its KLayout jobs ran on without it: decks 1, 2 and 4 finished with no marker;
deck 0 was still running after two hours and was stopped.

Second try: the DRC check alone
-------------------------------

``signoff run signoff/cire.toml --only drc`` started at 03:04. At 04:31, while the
clean-checkout sign-off of run 11 ran beside it, the machine ran out of memory again, and
the kernel ended this process and the deck 0 job (both had been given the higher
out-of-memory score, so that run 11 would be kept). Decks 1, 2, 3 and 5 had finished.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - result
   * - 1, 2, 3, 4
     - latch-up (LU.a, LU.d, LU.d1, LU.c, LU.c1)
     - 0 markers (deck 4 from the first try, 89 minutes)
   * - 5
     - 88 rules: Metal1 to Metal5 and their fill, TopMetal fill, Via1 to Via4, slots
     - 0 markers (24 minutes)
   * - 0
     - 179 rules: seal ring, implants, contacts, wells, devices, pads, active and gate fill
     - not finished in either try
   * - main rules
     - the kit's main deck
     - 0 markers in runs 10 and 11

.. code-block:: text

   Rule LU.a: 0 error(s)
   Rule LU.d: 0 error(s)
   Rule LU.d1: 0 error(s)
   Number of DRC errors for maximum rule set: 0 ... completed in 1451.68 seconds   (deck 5)

Result
------

The extra rules are not closed. Every extra rule on metal and vias and every latch-up rule
passed with no marker, but deck 0, with the front-end, device, seal and fill rules, never
finished, so no whole sign-off with the extra rules exists. The block uses only the kit's
standard cells and SRAMs and draws no device layer of its own, so deck 0 checks the
kit's own layouts and their abutment. The run needs about two hours of one core for deck 0
on a machine that runs nothing else of this size.

The whole sign-off with the extra rules was completed later, alone on the machine but for
jobs that would be ended first, and passed with no marker in any deck (run 13).
