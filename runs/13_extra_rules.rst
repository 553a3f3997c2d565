Whole sign-off with the kit's extra rules
=========================================

Run: ``signoff run signoff/cire.toml`` in a clone of commit ``1f3ee9a``, with
``[decks] extra_rules = true`` and ``patience = 3`` set in its copy of the configuration
and not committed. The block was the build of run 12 (DEF identical to runs 07, 09, 10 and
11). The run started at 06:00. Beside it ran hand-off view sessions, the layout build of a
release clone and, from 08:15, a release run, all with the higher out-of-memory score.
The kernel ended that release run at 08:50 when memory ran out, and this run went on
undisturbed.

Two earlier tries (run 09) had been ended by the machine running out of memory while
other timing jobs ran beside them. This run held about 36 GB while the six extra decks,
LVS and the drop check ran side by side, and about 20 GB while deck 0 ran alone.

Result
------

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 2422 s
   PASS  drc          3 of 3 items passed, 9783 s
           note: density was not checked
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cire: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``drc`` item ``deck`` reads ``ran 862 KLayout rules``: the main rules and all six
extra decks, with no marker in any report. Every other check and figure equals run 11
(setup +0.520 ns, hold +0.119 ns, 219.7 mW).

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - markers
     - time
   * - extra 0: seal ring, implants, contacts, wells, devices, pads, active and gate fill
     - 179
     - 0
     - 8,310 s
   * - extra 1: LU.a
     - 1
     - 0
     - 1,527 s
   * - extra 2: LU.d
     - 1
     - 0
     - 2,077 s
   * - extra 3: LU.d1
     - 1
     - 0
     - 2,049 s
   * - extra 4: LU.c, LU.c1
     - 2
     - 0
     - 6,256 s
   * - extra 5: Metal1 to Metal5 and their fill, TopMetal fill, Via1 to Via4, slots
     - 88
     - 0
     - 1,194 s
   * - main rules (front end, back end, wells)
     - the rest of the 862
     - 0
     - within the same run

.. code-block:: text

   Rule NW.a: 0 error(s)
   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   KLayout DRC run for maximum ruleSet completed in 8310.16 seconds   (deck 0)

Most of the front-end rules of deck 0 find no layer of theirs in the block (no seal
ring, pad, resistor, bipolar or MIM layer is drawn), so they pass by having nothing to
check. The rules on wells, implants, contacts and gates do run over the kit's cells and
SRAMs and their abutment.

Not covered
-----------

* Metal density: sign-off's density check is off and the GDS holds no metal fill, so the
  kit's density rules were not run.
* The SRAMs are the kit's black boxes; their insides are not checked.
