Extra DRC rules on the release 2.1 layout
=========================================

Run: ``signoff run signoff/cire.toml --only drc`` in a copy of the working tree taken just
before commit ``51db779`` (the layout scripts as that commit holds them), with ``[decks] extra_rules = true`` and ``patience = 3`` set in the copy's
configuration and not committed, as for run 13. The block was the layout of ``make
metal`` (DEF sha256 ``5fcbbcff...``, GDS ``b9d6d491...``), the same DEF as runs 21 and 22.
It started at 18:59 and ended at 21:22. Beside it ran sign-off runs 19 and 21 and CI;
the kernel ended two of the sign-off runs for want of memory, and this run went on.

Result
------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8582 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist,
           RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The ``deck`` item reads ``ran 862 KLayout rules``, the main rules and all six extra decks,
and every report holds no marker. The ``gds`` items found every wire of the database in
the GDS and no cell that differs.

.. list-table::
   :header-rows: 1

   * - deck
     - markers
     - time
   * - main rules: front end, back end, wells
     - 0
     - 814 s, 748 s, 703 s
   * - extra 0: seal ring, implants, contacts, wells, devices, pads, active and gate fill
     - 0
     - 7,610 s
   * - extra 1: LU.a
     - 0
     - 1,422 s
   * - extra 2: LU.d
     - 0
     - 1,894 s
   * - extra 3: LU.d1
     - 0
     - 1,795 s
   * - extra 4: LU.c, LU.c1
     - 0
     - 5,174 s
   * - extra 5: Metal1 to Metal5 and their fill, TopMetal fill, Via1 to Via4, slots
     - 0
     - 1,145 s

Release 2.0's layout, whose base layers release 2.1 keeps, was never run with these
rules; this run covers both its base layers and release 2.1's metal. Not covered: metal
density (sign-off's density check is off and the GDS holds no fill), and the insides of
the kit's SRAMs.
