Whole sign-off with the lock
============================

Run: a second whole ``signoff run signoff/cire.toml`` on the layout of run 04 (commit
``4a89148``, same build), now with the locked limits beside the checkout, so that the
lock check runs and the record check compares with ``runs/signoff.csv``. Nothing in the
design or the flow changed. It took 34 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  mutants      2 of 2 items passed, 330 s
   PASS  crossings    10 of 10 items passed, 343 s
   PASS  placement    3 of 3 items passed, 494 s
   PASS  grid         7 of 7 items passed, 691 s
   PASS  parasitics   3 of 3 items passed, 878 s
   PASS  electrical   28 of 28 items passed, 880 s
   PASS  macros       11 of 11 items passed, 901 s
   PASS  slack        63 of 63 items passed, 908 s
   PASS  corners      15 of 15 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 1033 s
   PASS  power        4 of 4 items passed, 1168 s
   PASS  exceptions   3 of 3 items passed, 1372 s
   PASS  constrained  26 of 26 items passed, 1373 s
   PASS  clocks       24 of 24 items passed, 1374 s
   PASS  sdc          30 of 30 items passed, 1374 s
   PASS  rtl          7 of 7 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 1510 s
   PASS  routing      6 of 6 items passed, 1598 s
   PASS  lvs          11 of 11 items passed, 1954 s
   PASS  drc          3 of 3 items passed, 2022 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS cire: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 04's: setup slack 0.500 ns, hold slack 0.127 ns, power 220.4 mW,
IR drop 0.40% on VDD. DRC ran the kit's main rules; the note says that the extra rules
were left out, as they are below a release for a design of over 10,000 cells.

The block is still not signed off by the requirements' measure, because the project's
compliance report reads 1,213 clock trunk segments below Metal4 (run 04).
