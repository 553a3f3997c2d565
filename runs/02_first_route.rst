First routed layout
===================

Run: ``make final`` on commit ``e0922e6``, netlist of run 01, four threads. The flow ran
rules, floorplan with the scan swap, grid, placement with the chain stitch, clock tree,
routing and the GDS merge in about 25 minutes.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 2,935 x 2,090 um (6.13 mm2)
   * - utilization after routing
     - 73.2% (cells 2.66 mm2, macros 1.83 mm2)
   * - placed WNS / TNS (slow, ideal clocks)
     - -1.244 / -1,369 ns, reset recovery
   * - routed WNS / TNS / hold (slow, extracted)
     - -0.264 / -1.594 / -1.554 ns
   * - global route congestion
     - 136 gcell edges over capacity, tightest area at 99%
   * - router violations, antenna violations
     - 0, 0
   * - ``clk_core`` insertion / skew
     - 3.319 / 1.503 ns (target 3.0 / 0.6)
   * - compliance: reserved-track shapes, unpadded cells, trunk segments below Metal4
     - 0, 0, 11,231

Lines from the reports:

.. code-block:: text

   clk_core insertion_ns 3.319 at g_lane[7].u_lane.first[5]$_DFF_PP0_/CLK
   clk_core earliest_ns 1.816 at u_frame_b_bank0.u_mem/A_CLK
   clk_core skew_ns 1.503
   u_img_out.img_data[5]$_DFFE_PP0P_/D   9.50   11.66   -2.15 (VIOLATED)
   scan_mode (input port clocked by hclk) ... RESET_B   7.76   8.48   -0.72 (VIOLATED)

Diagnosis
---------

* The trees behind the clock gates are built apart from the rest, so gated flops are
  clocked at 3.0 to 3.3 ns while SRAM clock pins see 1.8 ns. That spread is the skew, and
  it drives the reset recovery and removal misses on the 21,000-sink core reset.
* With the flow's SDC, ``scan_mode`` was left free and its reset-bypass paths were timed
  against ``hclk``. The router repaired them with thousands of buffers, and they showed as
  the worst recovery paths, although no sign-off mode times them: ``scan_mode`` is
  constant in all three.
* The image-link output registers sit on an early branch (about 1.5 ns), so the 4.0 ns
  budget of ``img_ready`` counted from the mean arrival leaves them 2.15 ns short.
* The trunk-layer count comes from detailed routing at the buffer pins. Global routing
  kept the trunks on Metal4 and Metal5.

Sign-off
--------

A whole ``signoff run`` started on this layout and was stopped after 35 minutes, during
DRC, once run 03 was ready; DRC, LVS, routing and the RTL comparison did not finish. What it
reported before that:

.. code-block:: text

   FAIL  structure  fail drivers: 8 nets with drivers that can fight ...: scan_out[10], ...
   FAIL  crossings  fail unlisted/func: u_cdc_bridge.core_alive (clk_core) to
                    u_cdc_bridge.u_core_rst_sync.meta (hclk)
   FAIL  equiv      fail registers: 11 of 21121 registers' next states differ ...
   FAIL  gatesim    12 of 24 items passed (every run on the final netlist)
   FAIL  electrical fail port_buffers: 151 ports meet logic with no buffer or pad between
   FAIL  slack      fail setup/func/slow_1p08V_125C: -2.2319 ns, img_ready to
                    u_img_out.img_data[5]; removal/shift/fast_1p32V_m40C: -0.030594 ns,
                    core_rst_n to u_core_rst_sync.sync
   FAIL  clocks     fail port_skew/func/slow_1p08V_125C/clk_core: 0.83424 ns (at most 0.5)
   ERROR mutants    the bench did not start: ... Text file busy
   PASS  design, bench, coverage, size, placement, grid, antenna, parasitics, macros,
         corners, exceptions, constrained, sdc

* The scan stitch had moved each ``scan_out`` port onto its chain but left eight of the
  synthesis buffers that drove the ports low on nets of the same name. The final netlist
  then had two drivers on those nets, which also explains the equivalence and gate-level
  failures (off-by-one pixels from table bits tied to the chain).
* The mutant error came from the sign-off command's own bench launcher; the mutant check
  passed in a run of its own.

Fixes that followed
-------------------

* The chain now enters the port's existing buffer, the crossing entry names
  ``core_alive``, ``ahb_htrans[0]`` is listed as unread with its reason, every port is
  buffered after the stitch, and the flow repairs removal at the core reset synchronizer.

* The flow's SDC holds ``scan_mode`` at 0 and times ``scan_en`` for hold only
  (commit "Hold scan_mode in the flow...").
* The clock tree is rebuilt so that gated and ungated branches are balanced, and the
  trunk nets are routed on Metal4 and Metal5 with pin access by via (run 04).
