Review of the clock tree as built
=================================

Run: timing of the ECO database of run 07 in laypnr's timer, with the layout's own SPEF
and with the slow and fast hand-off SPEF of the same layout, in ``func``, ``shift`` and
``capture``. The review took the requirements and the Clock tree part of the
specification and tried to break the tree on concrete cases. Its findings are rows CT1 to
CT8 of the design review; the fixes are in commit ``3fe305f``.

What was measured
-----------------

.. list-table::
   :header-rows: 1

   * - case
     - result
   * - insertion of ``clk_core``, slow corner
     - 2.566 ns on the layout's nominal SPEF, 2.653 ns with the capacitance scaled for
       the corner, 2.767 ns on the slow hand-off SPEF (``make check-clock``); limit 3.0
   * - insertion of ``clk_core``, fast corner
     - 1.136 ns nominal, 1.099 ns scaled
   * - skew, late arrivals over 21,020 sinks
     - 0.184 ns nominal, 0.174 ns on the slow hand-off SPEF; limit 0.6
   * - spread from the earliest early arrival to the latest late one, 5% derates
     - 0.460 ns nominal, 0.476 ns scaled, 0.477 ns on the slow hand-off SPEF
   * - gated against ungated flops, every mode
     - gated 2.382 to 2.566 ns, ungated 2.398 to 2.524 ns (nominal), the same in all
       three modes; clock-gating setup at least +1.58 ns, hold at least +0.37 ns
   * - trunk rule at every buffer pin
     - 5,592 pins on 944 trunk nets, each with one straight Via1 to Via3 stack; no shape
       below Metal4 longer than the 0.72 um patch
   * - hold at the SRAM pins, 13 macros, three modes
     - worst +0.330 ns slow and +0.133 ns fast with scaled capacitance
   * - capture with both clocks pulsed, cross-clock hold exceptions taken out
     - 45 ``clk_core`` endpoints fail hold, worst -1.729 ns slow and -0.860 ns fast on
       the hand-off SPEF; all are receivers in the clock bridge
       (``u_cdc_bridge.u_req_sync.meta``, ``u_cdc_bridge.u_hclk_rst_sync.meta`` and the
       held request bus ``creq_addr``, ``creq_wdata``, ``creq_write``); ``clk_core`` to
       ``hclk`` has none
   * - ``scan_en`` free in capture
     - settles about 12 ns after the pin through a chain of small buffers; setup slack
       25.758 ns (``clk_core``) and 31.803 ns (``hclk``), hold 0.156 ns and 1.461 ns
       (``make check-scan-enable``)

Outcome
-------

Nothing in functional use fails. The two test-mode cases are settled by the capture
protocol (one clock per capture pattern) and by the new scan enable check. The clock report
now reads the slow hand-off SPEF, which is extracted as sign-off extracts and gives 0.2 ns
more insertion than the layout's own file. The Clock tree part of the specification was
brought to run 07's figures.

Not checked: the typical corner, crosstalk on the clock nets, dynamic drop on the tree,
the hclk tree against the AHB-Lite budgets beyond sign-off's own timing, and any ATPG or
gate-level simulation of the switch from shift to capture.
