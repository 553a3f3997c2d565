cire sign-off at the two-level RTL
==================================

Run: in a clean clone of commit ``e9fccad`` (the RTL generalised for LANES in {4, 8}, the
bench that reads its bounds from ID), ``make signoff``: release 2.0's base layout rebuilt
from ``ef2e364`` and checked against run 18's DEF, the metal-only change, the synthesis of
the new RTL, the patched synthesized netlist, the three equivalence jobs, the whole
sign-off of ``signoff/cire.toml``, the hand-off views and every project check. It shows
that LANES = 8 still elaborates release 2.1's registers and logic with their names
(design review, row D3).

.. code-block:: text

   Verdict: EQUIVALENT (exit 0) ...      synthesized netlist, patched netlist and the
                                         changed layout's netlist, each against the new RTL
   PASS  frozen       9 of 9 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   SIGNOFF PASS cire: 32 passed; not applicable: rebuilt, levels
   failed: handoff-and-scan-shift
   8 passed, 1 failed

The failed step was the project's Liberty writer, which stopped on an unbalanced brace in
the cell-area pattern that the level change had put in (``STA-0341``). It was fixed in
``c8934c7``, and ``make handoff`` ran again in the same clone at that commit: every view
written and checked, the scan shift simulation through all 16 chains included, exit 0.
The other project checks (clock, scan enable, compliance, utilization, LEF tracks,
four-state) had passed in the first call.

Every figure equals run 21's:

=====================================  ================  ================
figure                                 run 21            run 24
=====================================  ================  ================
setup, func, slow                      +0.492 ns         +0.492 ns
setup, shift and capture, slow         +5.875 ns         +5.875 ns
hold, fast                             +0.095 ns         +0.095 ns
power on the workload                  141.61 mW         141.61 mW
IR drop                                0.33%             0.33%
clock pin slew at typical              141.4 ps          141.4 ps
``clk_core`` insertion, skew           2.826, 0.296 ns   2.826, 0.296 ns
``FIGURE event_cycles``, ``pass``      1,024, 115,472    1,024, 115,472
cells added, removed, moved, resized   0                 0
=====================================  ================  ================

The lockstep against release 2.1's RTL (``make bench-lockstep``, the main bench and the
error interrupt bench with ERROR_ENABLE set, every output port every cycle) gave
``LOCKSTEP PASS 17 runs`` on the same RTL. A strict proof between the synthesized
netlists of ``42f1bfb`` and of this RTL paired all 21,574 registers; the new RTL
synthesizes to 136 more cells at eight lanes, spread over units that did not change, which
the proof shows to be equal logic.
