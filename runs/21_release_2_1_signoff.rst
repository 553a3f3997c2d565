Release 2.1 sign-off of record
==============================

Run: in a clean clone of commit ``7a35cb8`` (build folder empty at the start),
``SIGNOFF_FLAGS=--record make signoff``. The first two calls built everything (release
2.0's base from ``ef2e364``, whose DEF matched run 18's sha256; the 2.1 synthesis; the
change; the patched synthesized netlist; the three equivalence jobs; the hand-off views)
and passed every project check, but the kernel ended their sign-off step for want of
memory while run 20 ran beside it. The third call, after run 20 had ended, found every
target built and ran the sign-off and the checks again:

.. code-block:: text

   SIGNOFF PASS cire: 31 passed; not applicable: rebuilt, levels, record
   figures: ... power_mw=141.61 period_ns=8 setup_slack_ns=0.49223 hold_slack_ns=0.095308
   timed_endpoints=1.8956e+05 exceptions=12 excepted_endpoints=522 ...
   9 passed, 0 failed

``--record`` wrote ``runs/signoff.csv`` (commit ``739d195``). The layout's DEF has sha256
``5fcbbcff...``, the same as every build of the change since run 19 and as run 20's.

Frozen check
------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   placement, base_layers, pins, pin_order, outline: 0 changes
   layer/Via4, layer/Metal5, layer/TopVia1, layer/TopMetal1: 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 60

``make mask-layers`` (run in the working tree on the same DEF) compares release 2.0's GDS
with this one: the cell placements are equal, and of the block's own wiring the layers
that differ are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 (XOR area in um2
below). Every other layer is equal; the base layers lie in the cells, which the frozen
check and the placements show unchanged.

.. code-block:: text

   placements: 586820 before, 586820 after, 0 that only one file has
   Metal1 8/0                     4.712
   Metal2 10/0                  137.822
   Via1 19/0                      1.852
   Via2 29/0                      8.751
   Metal3 30/0                  920.755
   Metal3 pin 30/2                0.000
   Metal3 label 30/25             0.000
   Via3 49/0                      4.043
   Metal4 50/0                  702.862
   Metal4 pin 50/2                0.000
   Metal4 label 50/25             0.000
   Via4 66/0                      0.000
   Metal5 67/0                    0.000
   TopMetal1 126/0                0.000
   layers that differ: Metal1 8/0, Metal2 10/0, Via1 19/0, Via2 29/0, Metal3 30/0, Via3 49/0, Metal4 50/0

Spares used
-----------

From ``build/metal/metal_change.tsv``, written by the change script as committed after this
run (the same DEF, with the wire lengths added to its record). The clusters are ``deconvolution_2`` (the OR of the
STATUS bits, beside them), ``deconvolution_3`` (the crossing's three flops) and
``north_deconvolution`` (the IRQ logic, beside the AHB-Lite slave).

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - function
     - routed length of the net on each pin (um)
   * - ``spare_deconvolution_2_26``
     - nor2_1
     - OR of STATUS bits 8, 9 (inverted)
     - A 253, B 240, Y 3
   * - ``spare_deconvolution_2_18``
     - nor2_1
     - OR of bits 10, 11 (inverted)
     - A 243, B 143, Y 9
   * - ``spare_deconvolution_2_25``
     - nand2_1
     - OR of bits 8 to 11
     - A 3, B 9, Y 8
   * - ``spare_deconvolution_2_10``
     - nor2_1
     - OR of bits 8 to 12 (inverted)
     - A 8, B 130, Y 12
   * - ``spare_deconvolution_2_24``
     - inv_2
     - OR of bits 8 to 12, into error_flag
     - A 12, Y 601
   * - ``spare_deconvolution_3_28``
     - sdfrbpq_1
     - synchronizer, first stage
     - D 21, CLK 756, RESET_B 797, Q 15
   * - ``spare_deconvolution_3_20``
     - sdfrbpq_1
     - synchronizer, second stage
     - D 15, CLK 756, RESET_B 797, Q 530
   * - ``spare_deconvolution_3_12``
     - sdfrbpq_1
     - registered OR (clk_core)
     - D 601, CLK 133, RESET_B 110, Q 21
   * - ``spare_north_deconvolution_27``
     - mux2_1
     - hold of irq_wdata[2]
     - A0 27, A1 372, S 341, X 9
   * - ``spare_north_deconvolution_20``
     - sdfrbpq_1
     - irq_wdata[2]
     - D 9, CLK 276, RESET_B 797, Q 27
   * - ``spare_north_deconvolution_19``
     - mux2_1
     - ERROR_ENABLE next value
     - A0 44, A1 27, S 335, X 24
   * - ``spare_north_deconvolution_4``
     - sdfrbpq_1
     - ERROR_ENABLE
     - D 24, CLK 298, RESET_B 331, Q 44
   * - ``spare_north_deconvolution_25``
     - nand2_1
     - ERROR_ENABLE and view (inverted)
     - A 44, B 530, Y 3
   * - ``spare_north_deconvolution_24``
     - inv_2
     - result interrupt (inverted)
     - A 302, Y 7
   * - ``spare_north_deconvolution_17``
     - nand2_1
     - irq next value
     - A 7, B 3, Y 328
   * - ``spare_north_deconvolution_9``
     - nand2_1
     - IRQ read decode
     - A 305, B 317, Y 6
   * - ``spare_north_deconvolution_1``
     - nand2_1
     - read bit 2 (inverted)
     - A 6, B 24, Y 46
   * - ``spare_north_deconvolution_16``
     - inv_2
     - read bit 2
     - A 46, Y 41
   * - ``spare_north_deconvolution_30``
     - nand2_1
     - read bit 3 (inverted)
     - A 41, B 530, Y 8
   * - ``spare_north_deconvolution_8``
     - inv_2
     - core read data bit 2 (inverted)
     - A 230, Y 40
   * - ``spare_north_deconvolution_22``
     - nand2_1
     - ahb_hrdata[2] next value
     - A 40, B 46, Y 279
   * - ``spare_north_deconvolution_0``
     - inv_2
     - core read data bit 3 (inverted)
     - A 228, Y 39
   * - ``spare_north_deconvolution_14``
     - nand2_1
     - ahb_hrdata[3] next value
     - A 39, B 8, Y 286

The flops' clocks and resets: ``error_flag`` on ``clknet_leaf_388_clk_tap_2`` (now 5
loads) and reset branch ``net16400``; the synchronizer on ``clknet_leaf_14_hclk`` and
``net2946`` (8 loads each); ``irq_wdata[2]`` on ``clknet_leaf_18_hclk``; ``error_enable``
on ``clknet_leaf_15_hclk`` and ``net2944``.

Nets routed again
-----------------

60 nets, 8,848 um of wire in all, lengths in um: ``_004239_`` (305), ``_004468_`` (302), ``_020055_`` (230), ``_020056_`` (228), ``_021228_`` (317), ``clknet_leaf_14_hclk`` (756), ``clknet_leaf_15_hclk`` (298), ``clknet_leaf_18_hclk`` (276), ``clknet_leaf_388_clk_tap_2`` (133), ``net16400`` (110), ``net22538`` (372), ``net2944`` (331), ``net2946`` (797), ``spare_deconvolution_2_low4`` (53), ``spare_deconvolution_2_low7`` (8), ``spare_deconvolution_2_low9`` (2), ``spare_deconvolution_3_high3`` (9), ``spare_deconvolution_3_low10`` (11), ``spare_deconvolution_3_low5`` (11), ``spare_deconvolution_3_low8`` (26), ``spare_north_deconvolution_high3`` (14), ``spare_north_deconvolution_low1`` (14), ``spare_north_deconvolution_low10`` (20), ``spare_north_deconvolution_low11`` (8), ``spare_north_deconvolution_low2`` (27), ``spare_north_deconvolution_low4`` (46), ``spare_north_deconvolution_low6`` (7), ``spare_north_deconvolution_low7`` (3), ``spare_north_deconvolution_low8`` (22), ``spare_north_deconvolution_low9`` (43), ``u_ahb.core_rdata_n[2]`` (40), ``u_ahb.core_rdata_n[3]`` (39), ``u_ahb.error_enable`` (44), ``u_ahb.error_enable_next`` (24), ``u_ahb.error_irq_n`` (3), ``u_ahb.irq_apply`` (335), ``u_ahb.irq_next`` (328), ``u_ahb.irq_read`` (6), ``u_ahb.irq_read_enable`` (41), ``u_ahb.irq_read_enable_n`` (46), ``u_ahb.irq_read_error_n`` (8), ``u_ahb.irq_wdata[2]`` (27), ``u_ahb.irq_wdata_next[2]`` (9), ``u_ahb.irq_write_phase`` (341), ``u_ahb.rdata_next[2]`` (279), ``u_ahb.rdata_next[3]`` (286), ``u_ahb.result_irq_n`` (7), ``u_ahb.u_error_sync.meta`` (15), ``u_ahb.u_error_sync.q`` (530), ``u_regs.error_any`` (601), ``u_regs.error_any_n`` (12), ``u_regs.error_flag`` (21), ``u_regs.error_or_four`` (8), ``u_regs.error_or_low_n`` (3), ``u_regs.error_or_mid_n`` (9), ``u_regs.sticky[0]`` (253), ``u_regs.sticky[1]`` (240), ``u_regs.sticky[2]`` (243), ``u_regs.sticky[3]`` (143), ``u_regs.sticky[4]`` (130).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (release 2.0)
     - run 21 (release 2.1)
   * - setup, ``func`` slow, typical, fast (ns)
     - +0.492, +1.930, +2.579
     - +0.492, +1.930, +2.579
   * - setup, ``shift`` and ``capture`` slow, typical, fast (ns)
     - +6.034, +6.779, +7.206
     - +5.875, +6.733, +7.194 (``held_error`` into ``ahb_hrdata[2]``, through the change)
   * - hold, every mode, slow, typical, fast (ns)
     - +0.341, +0.207, +0.095
     - +0.341, +0.207, +0.095
   * - ``clk_core`` insertion, skew, spread with derates (ns)
     - 2.826, 0.296, 0.589
     - 2.826, 0.296, 0.589
   * - clock pin slew at typical, worst (ps; limit 150)
     - 34.3
     - 141.4 (``spare_deconvolution_3_20/CLK``, the synchronizer on the long ``hclk`` leaf)
   * - ``hclk`` port registers' spread from the mean, slow (ns; limit 0.6)
     - 0.004
     - 0.112 (the same flop)
   * - power on the workload (mW): total, clock, sequential, combinational, SRAM
     - 141.58, 44.20, 45.47, 14.77, 37.14
     - 141.61, 44.22, 45.48, 14.77, 37.14
   * - static IR drop, VDD and VSS
     - 0.33%
     - 0.329%, 0.322%
   * - compliance: trunk segments below Metal4, reserved-track shapes, unpadded cells
     - 0, 0, 0 (2,121 trunk nets)
     - 0, 0, 0 (2,121 trunk nets)
   * - timed endpoints, excepted endpoints
     - 189,529, 516
     - 189,559, 522

Setup and hold in ``func`` keep release 2.0's worst paths (SRAM reads into
``u_frame_b_bank3``, scan data into lane 7). In the test modes the worst setup is now the
core read data into ``ahb_hrdata[2]`` through the two new cells ahead of it, at 50 ns.

Worst ``hclk`` paths through the new logic
------------------------------------------

From ``make check-metal-paths`` (slow corner, hand-off parasitics, ``func``):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - path
     - what limits it
   * - +5.838
     - ``u_cdc_bridge.held_error`` to ``u_ahb.ahb_hrdata[2]``
     - the crossing's 8 ns bound on the held response, then the core read decode and the
       inverter and NAND of the change, 200 um east of the slave
   * - +5.863
     - ``u_cdc_bridge.held_error`` to ``u_ahb.ahb_hrdata[3]``
     - as above, for bit 3
   * - +6.918
     - ``ahb_haddr[10]`` to ``u_ahb.ahb_hrdata[3]``
     - the 9 ns input delay of the address phase, the IRQ read decode and four new cells
   * - +7.066
     - ``ahb_haddr[10]`` to ``u_ahb.ahb_hrdata[2]``
     - as above, for bit 2
   * - +7.362
     - ``u_regs.error_flag`` to ``u_ahb.u_error_sync.meta``
     - the crossing's 8 ns bound; the wire between the two neighbours is short

The other ``hclk`` paths through the change have more than 9 ns of slack. Hold between
the synchronizer's stages is +0.511 ns, and the ``clk_core`` paths into ``error_flag``
have +5.750 ns of setup and +0.979 ns of hold.

Not covered
-----------

* The new flops are outside the scan chains; no ATPG was run.
* Crosstalk on the changed nets was not analysed; sign-off has no noise check.
