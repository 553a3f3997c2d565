Release 2.1
===========

Run: ``signoff run signoff/cire.toml --release`` in the clone of run 21, pulled to commit
``739d195`` (the commit that holds run 21's ``runs/signoff.csv``; the commits after
``7a35cb8`` change no input of the build). The build folder was run 21's. Started at
22:13, ended at 22:52.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  equiv        6 of 6 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 502 s
           note: survivor 16 (all): rtl/cire_sync.sv:13: u_ahb.u_error_sync.q stuck at 1
   PASS  lvs          11 of 11 items passed, 2247 s
   PASS  drc          3 of 3 items passed, 2318 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       7 of 7 items passed, 12 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cire: 32 passed; not applicable: rebuilt, levels

Every figure equals run 21's. The extra DRC rules, which a release run leaves out at this
size, ran on the same DEF in run 20.

At a release only the design's own bench counts for mutants and coverage, and that bench
is the locked one, which never sets ERROR_ENABLE. The draw of this run therefore has a
sixth survivor beside the five of release 2.0: ``u_ahb.u_error_sync.q`` stuck at 1. The
error interrupt bench catches it: the same change planted by hand in a copy of the RTL
fails all five of its runs (``make bench-irq``). In run 21, where that bench counts, it was
not a survivor. The bench's bar at a release (26 of 30 and 14 of 20) is still met.
