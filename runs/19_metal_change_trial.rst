Metal-only change, first sign-off
=================================

Run: ``signoff run signoff/cire.toml --out build/signoff/try1`` in the working tree at
commit ``51db779``, on the layout of ``make metal`` (DEF sha256 ``5fcbbcff...``, the same
in every later build of the change). Beside it ran the extra-rules DRC of run 20, the
hand-off views and two equivalence jobs. The kernel ended the run for want of memory
after its power check, so ``rtl``, ``crossings``, ``drc``, ``lvs``, ``ir``, ``mutants``
and the layout checks did not report in this run.

What it showed
--------------

.. code-block:: text

   PASS  slack        63 of 63 items passed
   FAIL  frozen       5 of 12 items passed
           fail layer/Metal1: 44 changes: _004468_ (Via1_XY new at 2238.24 2121.42), ...
   ERROR equiv        5 of 6 items passed
           error registers: 60 of 21126 registers' next states are undecided:
           u_post.partial_high[10], ...
   PASS  clocks       24 of 24 items passed
   PASS  gatesim      24 of 24 items passed
   figures: period_ns=8 setup_slack_ns=0.49223 hold_slack_ns=0.095308

* ``frozen``: the configuration listed Metal1 to Metal4 under ``layers``, but the section
  names what stays unchanged, so every changed layer failed. It now names Via4, Metal5,
  TopVia1 and TopMetal1, and the layers that the change may use are given in its comment.
  The five kept items (placement, base layers, pins, pin order, outline) passed.
* ``equiv``: ``files.synth`` was a fresh synthesis of the 2.1 RTL. It came out 94 cells
  smaller than release 2.0's, with other structures in units that the change never
  touched. The changed layout's 16 x 20 multipliers of the post unit
  (``partial_low``, ``partial_high``) could not be proved against the new ones within the
  checker's conflict limit. ``scripts/patch_netlist.py`` now builds ``files.synth`` from
  release 2.0's synthesized netlist with the input cones of the eight changed registers
  taken from the 2.1 synthesis (40 cells in, 3 out). A run of ``--only equiv,frozen``
  with that netlist and the corrected section gave ``PASS equiv 6 of 6`` (92 s) and
  ``PASS frozen 9 of 9``. The project's equivalence job proves both the patched netlist
  and the changed layout's netlist against the 2.1 RTL.

Setup, hold and the clock checks equal release 2.0's: the worst paths are the same
(SRAM reads into ``u_frame_b_bank3``, scan data into lane 7). The memory lesson: a whole
sign-off beside the extra-rules DRC leaves no room for other jobs.
