cire4 first full pass and whole sign-off
========================================

Run: in a clean clone of commit ``20f2b12``, ``make LEVEL=cire4 signoff``: synthesis, the
flow at full size through the ECO stage, GDS, the equivalence of the synthesized and of the
last netlist with the RTL, the whole sign-off of ``signoff/cire4.toml`` (every mode and
corner), the hand-off views with the scan shift simulation, and every project check. The
routed DEF is the same, byte for byte, as the working tree's build of that commit.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        4 of 4 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cire4: run once with --record, and commit it
   SIGNOFF FAIL cire4 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   9 passed, 1 failed

Every sign-off check but ``record`` passed; that check needs a first run with ``--record``
(runs below). The project checks passed: floorplan, flow gate, clock, scan enable,
compliance (0, 0, 0 over 1,760 trunk nets), utilization (72.7%, 58.1% outside the
macros), LEF tracks, four-state reset simulation (1,025 result beats), scan shift through
all 16 chains, and the power breakdown.

How the flow got there
----------------------

The first passes of the same floorplan (trial builds outside the repository's build
folder, started while run 24 ran) stopped in the ECO stage on the project's own trunk
check: two ``clk_core`` spine nets had wire below Metal4. The antenna repair had hung an
``sg13g2_antennanp`` on each spine, a 1,140 um wire into the one ``sg13g2_buf_8`` at the
root of its tree. The kit's LEF allows a cumulative area ratio of 200 on a gate with no
diffusion joined, 0.7254 um2 of gate for the ``sg13g2_buf_8`` input, so a piece of
double-width Metal4 longer than about 360 um that joins its driver only on Metal5 breaks
the rule. A diode's pin has no room for a via stack, so the router reached it on the
lower layers. Moving the spine tap under the root of its tree and placing a diode beside
the root by design both failed the same way (the diode still had no room for its stack).

The fix stands two repeaters (``sg13g2_buf_16``) evenly up each spine and makes the root a
trunk buffer (``clock_spine_repeaters`` in ``flow/settings_cire4.tcl``; ``cire`` keeps
none), and the spine balance buffers now go in after the tap, ahead of the repeaters.
With it no diode lands on the trunk, and the compliance report is at zero.

==========================================  ========================  ==================
figure                                      trial, first pass         run 25
==========================================  ========================  ==================
placed WNS, slow corner (before the tree)   -0.595 ns                 -0.595 ns
setup after the tree / routed / ECO         -, +0.231, stopped        +0.019, +0.246, +0.242 ns
hold after ECO (flow)                       stopped                   +0.100 ns
sign-off setup / hold                       -                         +0.265 / +0.100 ns
trunk segments below Metal4                 2 nets                    0
router DRC                                  0                         0
global-route overflow in the route stage    94 at placement           120 gcell edges
==========================================  ========================  ==================

Left open
---------

* The ``clk_core`` spread with derates read 0.586 ns on the hand-off parasitics, inside
  0.6 ns but short of the 50 ps margin that the plan asks for (runs 26, 27 and 30).
* Placed WNS before the tree is 7.4% of the period against the aim of about 5%; the tree
  stage and the routed block meet setup.
* Global routing leaves 120 gcell edges over capacity, which detailed routing clears.
* Three mutants of the draw survive (27 of 30 caught, control 20 of 20).

Bench change
------------

The run is the first in which the bench passed on ``cire4``. Its one change against release
2.1's bench, ``git diff 42f1bfb 20f2b12 -- tb/cire_tb.sv``:

.. code-block:: diff

   diff --git a/tb/cire_tb.sv b/tb/cire_tb.sv
   index 22df795..7dbb23c 100644
   --- a/tb/cire_tb.sv
   +++ b/tb/cire_tb.sv
   @@ -1,3 +1,7 @@
   +`ifndef CIRE_DUT
   +`define CIRE_DUT cire
   +`endif
   +
    module cire_tb;
    
      // PORTS
   @@ -28,7 +32,7 @@ module cire_tb;
      logic [15:0] scan_in;
      logic [15:0] scan_out;
    
   -  cire dut (
   +  `CIRE_DUT dut (
        .clk_core      (clk_core),
        .core_rst_n    (core_rst_n),
        .hclk          (hclk),
   @@ -96,7 +100,8 @@ module cire_tb;
      longint cycle = 0;
      real    core_half;
      longint watchdog_cycles = 0;
   -  int     lanes;
   +  longint watchdog_eight_lanes = 0;
   +  int     lanes = 0;                      // from ID, read in power_on
      bit     started = 1'b0;
    
      // CASE DATA
   @@ -209,9 +214,21 @@ module cire_tb;
        events_idle();
      endtask
    
   +  // LANE-DEPENDENT BOUNDS
   +  // Bounds that follow the event or pass time are stated for eight lanes and scaled to the lanes
   +  // read from ID.
   +  function automatic longint lane_scaled(longint eight_lane_cycles);
   +    return eight_lane_cycles * 8 / lanes;
   +  endfunction
   +
   +  // One event period and 176 cycles: 1,200 at eight lanes, 2,224 at four.
   +  function automatic int settle_cycles();
   +    return 8192 / lanes + 176;
   +  endfunction
   +
      // Waits until the last event taken is in the rasterizer, so that a CLOSE finds no event queued.
      task automatic settle_events();
   -    repeat (1200) @(posedge clk_core);
   +    repeat (settle_cycles()) @(posedge clk_core);
      endtask
    
      // EVENT LINK AND RESET MONITORS
   @@ -657,6 +674,43 @@ module cire_tb;
        if (!evt_ready) fail("evt_ready did not rise after the frame clear");
      endtask
    
   +  // Every lane-dependent bound follows the lane count in ID, so a run stops here without 4 or 8
   +  // lanes. This read drives the bus itself and draws no random numbers, and it ends within the
   +  // frame clear, so the stimulus and timing of the rest of the run do not depend on it.
   +  task automatic read_lanes();
   +    logic [31:0] id;
   +    int waits;
   +    @(negedge hclk);
   +    ahb_hsel = 1'b1;
   +    ahb_haddr = A_ID;
   +    ahb_htrans = 2'b10;
   +    ahb_hwrite = 1'b0;
   +    ahb_hsize = 3'd2;
   +    bus_ready = 1'b1;
   +    @(negedge hclk);
   +    ahb_hsel = 1'b0;
   +    ahb_htrans = 2'b00;
   +    waits = 0;
   +    while (!ahb_hreadyout && waits < 400) begin
   +      bus_ready = 1'b0;
   +      waits++;
   +      @(negedge hclk);
   +    end
   +    bus_ready = 1'b1;
   +    id = ahb_hrdata;
   +    if (!ahb_hreadyout || ahb_hresp) begin
   +      fail($sformatf("ID read for the lane count: HREADYOUT %b, HRESP %b after %0d wait states", ahb_hreadyout,
   +                     ahb_hresp, waits));
   +      finish();
   +    end
   +    lanes = int'(id[7:0]);
   +    if (lanes != 4 && lanes != 8) begin
   +      fail($sformatf("ID reads %08h, a lane count of neither 4 nor 8", id));
   +      finish();
   +    end
   +    watchdog_cycles = lane_scaled(watchdog_eight_lanes);
   +  endtask
   +
      task automatic power_on();
        monitors_on = 1'b0;
        scan_mode = 1'b0;
   @@ -700,6 +754,7 @@ module cire_tb;
        events_since_reset = 0;
        repeat (6) @(negedge hclk);
        reg_check(A_STATUS, 32'h4, 32'h1F07, "STATUS during the frame clear after reset");
   +    read_lanes();
        wait_core_ready();
        reg_check(A_STATUS, 32'h0, 32'h1F07, "STATUS after the frame clear");
        reg_check(A_EVENT_COUNT, 32'h0, 32'hFFFF_FFFF, "EVENT_COUNT after reset");
   @@ -778,8 +833,11 @@ module cire_tb;
        reg_read(A_STATUS, status, "STATUS read");
      endtask
    
   -  task automatic wait_results(int count, longint limit);
   +  // The limit is given for eight lanes.
   +  task automatic wait_results(int count, longint eight_lane_limit);
        longint start;
   +    longint limit;
   +    limit = lane_scaled(eight_lane_limit);
        start = cycle;
        while (results_done < count && cycle - start < limit) @(posedge clk_core);
        if (results_done < count)
   @@ -790,12 +848,14 @@ module cire_tb;
      task automatic wait_counting(logic counting_b);
        logic [31:0] status;
        longint start;
   +    int limit;
   +    limit = settle_cycles();
        start = cycle;
        do begin
          read_status(status);
   -    end while (status[ST_COUNTING_B] !== counting_b && cycle - start < 1200);
   +    end while (status[ST_COUNTING_B] !== counting_b && cycle - start < limit);
        if (status[ST_COUNTING_B] !== counting_b)
   -      fail($sformatf("COUNTING_B not %0d 1200 cycles after an accepted CLOSE", counting_b));
   +      fail($sformatf("COUNTING_B not %0d %0d cycles after an accepted CLOSE", counting_b, limit));
        else
          note($sformatf("COUNTING_B is %0d %0d cycles after the CLOSE write ended", counting_b, cycle - start));
      endtask
   @@ -908,8 +968,8 @@ module cire_tb;
        load_case("workload");
        power_on();
        reg_read(A_ID, id, "ID read");
   -    lanes = int'(id[7:0]);
        if (id[31:8] !== 24'h4349_01) fail($sformatf("ID reads %08h", id));
   +    if (int'(id[7:0]) != lanes) fail($sformatf("ID reads %08h, where power-on read %0d lanes", id, lanes));
        $display("FIGURE lanes %0d", lanes);
        enable_irq();
        load_tables(0);
   @@ -933,7 +993,7 @@ module cire_tb;
        $display("FIGURE event_cycles %0d", mean);
        if (mean * lanes > 8192) fail($sformatf("%0d cycles per event at %0d lanes, over 8192/lanes", mean, lanes));
        for (int n = 3; n <= 10; n++)
   -      if (evt_taken_cycle[n] - evt_taken_cycle[n - 1] > 64'(8192 / (lanes == 0 ? 1 : lanes)))
   +      if (evt_taken_cycle[n] - evt_taken_cycle[n - 1] > 64'(8192 / lanes))
            fail($sformatf("event %0d taken %0d cycles after the previous one", n,
                           evt_taken_cycle[n] - evt_taken_cycle[n - 1]));
    
   @@ -1137,7 +1197,7 @@ module cire_tb;
        settle_events();
        expect_result(0);
        close_frame();
   -    repeat ($urandom_range(6000, 1500)) @(posedge clk_core);
   +    repeat ($urandom_range(lane_scaled(6000), lane_scaled(1500))) @(posedge clk_core);
        read_status(status);
        if (!status[ST_BUSY]) fail("frame 0 no longer busy when the core reset was to hit its deconvolution");
        if (results_done != 0 || current_frame >= 0) fail("frame 0 result started before the core reset");
   @@ -1188,7 +1248,7 @@ module cire_tb;
        settle_events();
        expect_result(2);
        close_frame();
   -    repeat ($urandom_range(3000, 500)) @(posedge clk_core);
   +    repeat ($urandom_range(lane_scaled(3000), lane_scaled(500))) @(posedge clk_core);
        hreset_minimum();
        reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ register after hresetn");
        reg_check(A_STATUS, 32'h1, 32'h0005, "engine busy through an hclk reset");
   @@ -1417,22 +1477,24 @@ module cire_tb;
    
      // Cycles from the end of the CLOSE write to the first offer of the header beat, divided by the
      // two passes of each iteration. The kernel sums, frame swap and estimate fill are included, so
   -  // the figure is a little above one pass. A pass takes at least 512 x K x K cycles, and we allow
   -  // 1% over the requirements' 116,000 at K = 15.
   +  // the figure is a little above one pass. A pass takes at least 4096 x K x K / lanes cycles, and
   +  // we allow 1% over the requirements' 116,000 x 8 / lanes at K = 15 (117,160 at eight lanes).
      task automatic report_pass_length();
        longint passes;
        longint pass_cycles;
        longint least;
   +    longint most;
        passes = 2 * longint'(rec(0, R_ITERATIONS));
        pass_cycles = (header_cycle - close_cycle) / passes;
   -    least = 512 * longint'(rec(0, R_K)) * longint'(rec(0, R_K));
   +    least = 4096 * longint'(rec(0, R_K)) * longint'(rec(0, R_K)) / lanes;
   +    most = 937_280 / lanes;
        note($sformatf("header beat offered %0d cycles after the CLOSE write, %0d passes at K = %0d",
                       header_cycle - close_cycle, passes, rec(0, R_K)));
        $display("FIGURE pass_cycles %0d", pass_cycles);
        if (rec(0, R_K) != 64'd15) fail($sformatf("pass length measured at K = %0d, not 15", rec(0, R_K)));
        if (header_cycle <= close_cycle) fail("no header beat seen after the CLOSE write");
   -    else if (pass_cycles < least || pass_cycles > 64'd117_160)
   -      fail($sformatf("one pass takes %0d cycles, outside %0d to 117160", pass_cycles, least));
   +    else if (pass_cycles < least || pass_cycles > most)
   +      fail($sformatf("one pass takes %0d cycles, outside %0d to %0d", pass_cycles, least, most));
      endtask
    
      // RESET ASSERTION IN TRAFFIC
   @@ -1470,7 +1532,7 @@ module cire_tb;
      task automatic wait_offer(string what);
        longint start;
        start = cycle;
   -    while (!img_valid && cycle - start < 100_000) @(posedge clk_core);
   +    while (!img_valid && cycle - start < lane_scaled(100_000)) @(posedge clk_core);
        if (!img_valid) fail({what, ": no image beat offered"});
      endtask
    
   @@ -1680,7 +1742,6 @@ module cire_tb;
      // MAIN
      initial begin
        $timeformat(-9, 1, " ns", 1);
   -    lanes = 8;
        evt_valid = 1'b0;
        evt_data = 96'h0;
        img_ready = 1'b0;
   @@ -1696,7 +1757,8 @@ module cire_tb;
        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
   -    watchdog_cycles = (test == "k15") ? 64'd1_500_000 : (test == "frame_saturation") ? 64'd80_000_000 : 64'd400_000;
   +    watchdog_eight_lanes = (test == "k15") ? 64'd1_500_000 : (test == "frame_saturation") ? 64'd80_000_000 : 64'd400_000;
   +    watchdog_cycles = watchdog_eight_lanes;
        note($sformatf("test %s seed %0d", test, seed));
    
        case (test)
