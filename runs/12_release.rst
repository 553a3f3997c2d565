Release 1.0
===========

Run: ``signoff run signoff/cire.toml --release`` in the clone of commit ``12249eb`` in
which run 11 had built the block, with ``signoff/pending`` empty. It took 38 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=219.7 period_ns=8 setup_slack_ns=0.52018 hold_slack_ns=0.11866 ...
   SIGNOFF PASS cire: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run 11. The equivalence check notes that 2,259 of its 77,715
compare points, in the partial products of the convolution lanes, rest on 20,000 random
cycles rather than a full proof; it passes, as it did in run 11.

The release holds the views that run 11 built with ``make handoff`` (Integration notes,
section Hand-off views). Not part of it: the extra DRC rules' front-end deck (run 09),
metal density (sign-off's density check is off), and ATPG.
