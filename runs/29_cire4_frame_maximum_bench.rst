cire4 frame maximum bench
=========================

Run 25's mutant draw for ``cire4`` caught 27 of 30. Of the three survivors, one changes
an output under legal inputs: bit 19 of ``max_level1[1]`` stuck at 0 in the compare
``max_level1[0] > max_level1[1]`` of the accumulation control's frame maximum. It shows
when the frame's largest pixel lies in write slot 2 or 3 of its group with bit 19 set and
a pixel in slot 0 or 1 within 2^19 of it: the compare then picks the smaller one, and
FRAME_MAX and every result beat change. No case had such a frame.

``tb/cire_mutant_tb.sv`` drives eight frames made by ``tests/mutant_cases/make_mutant_cases.py``
with the model, one for each slot of the maximum, and checks the frame registers and every
result beat at the ports. A patched copy of the RTL with the mutant fails ``max_slot2`` and
``max_slot3`` at both lane counts, and the unmutated RTL passes all eight at both.

Run: ``signoff run signoff/cire4.toml --only design,bench,mutants,coverage`` at commit
``825330e``, with the bench as an extra bench of ``cire4``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   3,all,caught,"cire_mutant_tb.case=max_slot3,seed=4", ... max_level1[83] stuck at 0 ...
   mutants_percent 93.3, control_mutants_percent 100.0

The two that survive are not reachable from the ports. Lane 2's ``row_cos_q`` without its
reset is loaded on ``valid[3]`` of every group and read only by that group's ``t_low`` and
``t_high``, and everything after reaches the weight through ``miss``, whose valid chain is
reset. The other makes slot 2's fill mark slot 3 for a write as well; slot 3 then holds the
next group, allocated and not yet filled, and writes its own target word once more before
its real write, which nothing reads in between. For both, the port traces of all 12 bench
runs on ``cire4`` equal the unmutated design's cycle by cycle. No formal proof was run.
