`ifndef CIRE_DUT
`define CIRE_DUT cire
`endif

module cire_tb;

  // PORTS
  logic        clk_core;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        evt_valid;
  logic        evt_ready;
  logic [95:0] evt_data;
  logic        img_valid;
  logic        img_ready;
  logic        img_last;
  logic [63:0] img_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `CIRE_DUT dut (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .img_valid     (img_valid),
    .img_ready     (img_ready),
    .img_last      (img_last),
    .img_data      (img_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REGISTER MAP
  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CONTROL      = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_CONFIG       = 12'h00C;
  localparam logic [11:0] A_IRQ          = 12'h010;
  localparam logic [11:0] A_FRAME_NUMBER = 12'h014;
  localparam logic [11:0] A_FRAME_EVENTS = 12'h018;
  localparam logic [11:0] A_FRAME_SUM_LO = 12'h01C;
  localparam logic [11:0] A_FRAME_SUM_HI = 12'h020;
  localparam logic [11:0] A_FRAME_MAX    = 12'h024;
  localparam logic [11:0] A_SAT_COUNT    = 12'h028;
  localparam logic [11:0] A_EVENT_COUNT  = 12'h02C;
  localparam logic [11:0] A_RESULT_COUNT = 12'h030;
  localparam logic [11:0] A_ROW          = 12'h100;
  localparam logic [11:0] A_COL          = 12'h200;
  localparam logic [11:0] A_GAUSS        = 12'h300;
  localparam logic [11:0] A_KERNEL       = 12'h400;

  localparam int ST_BUSY         = 0;
  localparam int ST_COUNTING_B   = 1;
  localparam int ST_FRAME_SAT    = 11;
  localparam int ST_RATIO_SAT    = 12;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ANY   = 2;

  localparam int BEATS = 1025;
  localparam int CLEAR_CYCLES = 512;

  // RUN STATE
  string  test;
  string  case_dir;
  int     seed;
  int     errors = 0;
  longint cycle = 0;
  real    core_half;
  longint watchdog_cycles = 0;
  longint watchdog_eight_lanes = 0;
  int     lanes = 0;                      // from ID, read in power_on
  bit     started = 1'b0;

  // CASE DATA
  logic [63:0] frames_mem [0:16*8-1];
  logic [31:0] tables_mem [0:160*4-1];
  logic [23:0] kernel_mem [0:511];
  logic [95:0] events_mem [0:63];
  logic [63:0] beats_mem  [0:BEATS*8-1];

  localparam int R_K            = 0;
  localparam int R_ITERATIONS   = 1;
  localparam int R_TABLE_SET    = 2;
  localparam int R_KERNEL_START = 3;
  localparam int R_KERNEL_COUNT = 4;
  localparam int R_EVENT_START  = 5;
  localparam int R_EVENT_COUNT  = 6;
  localparam int R_FRAME_EVENTS = 7;
  localparam int R_SUM          = 8;
  localparam int R_MAX          = 9;
  localparam int R_SATURATIONS  = 10;
  localparam int R_FLAGS        = 11;
  localparam int R_NUMBER       = 12;
  localparam int R_REPEAT       = 14;
  localparam int R_BEAT_START   = 15;

  function automatic logic [63:0] rec(int frame, int field);
    return frames_mem[16 * (frame + 1) + field];
  endfunction

  // REPORTING
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL [%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic note(string message);
    $display("[%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  // CLOCKS
  initial begin
    real period;
    period = 8.0;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.0;
    core_half = period / 2.0;
    clk_core = 1'b0;
    forever #(core_half) clk_core = ~clk_core;
  end

  // hclk runs 7 ps slow against 20 ns so that its phase to clk_core drifts over the run.
  initial begin
    hclk = 1'b0;
    #3.7;
    forever begin
      hclk = 1'b1;
      #10.003;
      hclk = 1'b0;
      #10.004;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  localparam real HCLK_PERIOD = 20.007;

  real core_rise_time = 0.0;
  real hclk_rise_time = 0.0;

  always @(posedge clk_core) core_rise_time = $realtime;
  always @(posedge hclk) hclk_rise_time = $realtime;

  // EVENT LINK DRIVER
  longint evt_taken_cycle [0:63];
  int     evt_taken = 0;
  int     events_since_reset = 0;
  longint core_release_cycle = 0;
  bit     monitors_on = 1'b0;

  task automatic send_event(logic [95:0] data, int gap);
    @(negedge clk_core);
    evt_valid = 1'b0;
    repeat (gap) @(negedge clk_core);
    evt_valid = 1'b1;
    evt_data = data;
    while (!evt_ready) @(negedge clk_core);
    if (evt_taken < 64) evt_taken_cycle[evt_taken] = cycle;
    evt_taken++;
    events_since_reset++;
    @(posedge clk_core);
  endtask

  task automatic events_idle();
    @(negedge clk_core);
    evt_valid = 1'b0;
    evt_data = {$urandom, $urandom, $urandom};
  endtask

  task automatic send_frame_events(int frame, int max_gap);
    int first;
    int count;
    int repeats;
    first = int'(rec(frame, R_EVENT_START));
    count = int'(rec(frame, R_EVENT_COUNT));
    repeats = int'(rec(frame, R_REPEAT));
    for (int r = 0; r < repeats; r++) begin
      for (int n = 0; n < count; n++) begin
        send_event(events_mem[first + n], max_gap > 0 ? int'($urandom_range(max_gap, 0)) : 0);
      end
    end
    events_idle();
  endtask

  // LANE-DEPENDENT BOUNDS
  // Bounds that follow the event or pass time are stated for eight lanes and scaled to the lanes
  // read from ID.
  function automatic longint lane_scaled(longint eight_lane_cycles);
    return eight_lane_cycles * 8 / lanes;
  endfunction

  // One event period and 176 cycles: 1,200 at eight lanes, 2,224 at four.
  function automatic int settle_cycles();
    return 8192 / lanes + 176;
  endfunction

  // Waits until the last event taken is in the rasterizer, so that a CLOSE finds no event queued.
  task automatic settle_events();
    repeat (settle_cycles()) @(posedge clk_core);
  endtask

  // EVENT LINK AND RESET MONITORS
  always @(negedge clk_core) begin
    if (monitors_on) begin
      if (!core_rst_n && evt_ready) fail("evt_ready high while core_rst_n is asserted");
      if (core_rst_n && evt_ready && (cycle - core_release_cycle) < 64'(CLEAR_CYCLES))
        fail($sformatf("evt_ready high %0d cycles after core reset release, before the frame clear",
                       cycle - core_release_cycle));
    end
  end

  // IMAGE LINK MONITOR
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STALLS = 2;
  localparam int READY_HOLD   = 3;

  int          ready_mode = READY_ALWAYS;
  int          stall_left = 0;
  int          expect_queue [0:7];
  int          expect_head = 0;
  int          expect_tail = 0;
  int          current_frame = -1;
  int          beat_index = 0;
  int          results_done = 0;
  int          results_aborted = 0;
  int          result_errors = 0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data = 64'h0;
  logic        previous_last = 1'b0;

  task automatic expect_result(int frame);
    expect_queue[expect_tail % 8] = frame;
    expect_tail++;
  endtask

  function automatic bit choose_ready();
    case (ready_mode)
      READY_ALWAYS: return 1'b1;
      READY_RANDOM: return $urandom_range(99, 0) < 60;
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(999, 0) < 4) stall_left = int'($urandom_range(1500, 40));
        return $urandom_range(99, 0) < 85;
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic check_beat();
    logic [63:0] expected;
    int base;
    if (current_frame < 0) begin
      if (expect_head == expect_tail) begin
        fail($sformatf("image beat %016h with no result expected", img_data));
        return;
      end
      current_frame = expect_queue[expect_head % 8];
      expect_head++;
      beat_index = 0;
      result_errors = 0;
    end
    base = int'(rec(current_frame, R_BEAT_START));
    expected = beats_mem[base + beat_index];
    if (img_last !== (beat_index == BEATS - 1))
      fail($sformatf("frame %0d beat %0d: img_last %b", current_frame, beat_index, img_last));
    if (img_data !== expected) begin
      result_errors++;
      if (result_errors <= 8) begin
        if (beat_index == 0) begin
          fail($sformatf("frame %0d header: expected %016h got %016h", current_frame, expected, img_data));
          fail($sformatf("frame %0d header fields: saturations %0d/%0d, iterations %0d/%0d, x_e %0d/%0d, frame number %0d/%0d",
                         current_frame, expected[15:0], img_data[15:0], expected[31:16], img_data[31:16],
                         $signed(expected[47:32]), $signed(img_data[47:32]), expected[63:48], img_data[63:48]));
        end else begin
          for (int k = 0; k < 4; k++) begin
            int pixel;
            pixel = 4 * (beat_index - 1) + k;
            if (img_data[16*k +: 16] !== expected[16*k +: 16])
              fail($sformatf("frame %0d beat %0d pixel %0d (row %0d, column %0d): expected %0d got %0d",
                             current_frame, beat_index, pixel, pixel / 64, pixel % 64,
                             expected[16*k +: 16], img_data[16*k +: 16]));
          end
        end
      end else begin
        errors++;
      end
    end
    beat_index++;
    if (beat_index == BEATS) begin
      if (result_errors > 0)
        $display("BENCH FAIL frame %0d: %0d of %0d beats differ from the model", current_frame, result_errors, BEATS);
      else
        note($sformatf("frame %0d result matches the model (%0d beats)", current_frame, BEATS));
      current_frame = -1;
      results_done++;
    end
  endtask

  always @(negedge clk_core) begin
    if (!monitors_on) begin
      img_ready = 1'($urandom);
    end else if (!core_rst_n) begin
      if (img_valid) fail("img_valid high while core_rst_n is asserted");
      if (current_frame >= 0) begin
        note($sformatf("frame %0d result dropped by core reset after %0d beats", current_frame, beat_index));
        results_aborted++;
        current_frame = -1;
      end
      expect_head = expect_tail;
      previous_valid = 1'b0;
      img_ready = 1'($urandom);
    end else begin
      bit ready;
      if (previous_valid && !previous_ready) begin
        if (!img_valid) fail("img_valid fell before its beat was taken");
        else if (img_data !== previous_data || img_last !== previous_last)
          fail("img_data or img_last changed while img_ready was low");
      end
      ready = choose_ready();
      img_ready = ready;
      if (img_valid && ready) check_beat();
      previous_valid = img_valid;
      previous_ready = ready;
      previous_data = img_data;
      previous_last = img_last;
    end
  end

  // DECONVOLUTION TIME
  longint close_cycle = 0;
  longint header_cycle = 0;
  bit     header_watch = 1'b0;

  always @(negedge clk_core) begin
    if (header_watch && img_valid) begin
      header_cycle = cycle;
      header_watch = 1'b0;
    end
  end

  // AHB-LITE MASTER
  localparam int AHB_MAX = 16;

  logic [11:0] q_addr        [0:AHB_MAX-1];
  logic        q_write       [0:AHB_MAX-1];
  logic [31:0] q_wdata       [0:AHB_MAX-1];
  logic [2:0]  q_size        [0:AHB_MAX-1];
  logic [1:0]  q_trans       [0:AHB_MAX-1];
  logic        q_sel         [0:AHB_MAX-1];
  int          q_other_waits [0:AHB_MAX-1];
  int          q_expect      [0:AHB_MAX-1];
  string       q_what        [0:AHB_MAX-1];
  logic        r_resp        [0:AHB_MAX-1];
  logic [31:0] r_rdata       [0:AHB_MAX-1];
  int          r_waits       [0:AHB_MAX-1];
  int          r_status      [0:AHB_MAX-1];
  longint      r_cycle       [0:AHB_MAX-1];   // clk_core cycle in which the response ended
  int          q_count = 0;
  bit          bus_ready;
  bit          ahb_go = 1'b0;
  int          irq_allowed = 0;
  int          ahb_accesses = 0;
  int          wait_min = 1000;
  int          wait_max = 0;

  localparam int S_DONE    = 0;
  localparam int S_ABORTED = 1;
  localparam int S_PENDING = 2;

  assign ahb_hready = bus_ready;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
  endtask

  function automatic void ahb_push(logic [11:0] addr, logic write, logic [31:0] wdata, int expect_resp,
                                   string what, logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                   logic sel = 1'b1, int other_waits = 0);
    q_addr[q_count] = addr;
    q_write[q_count] = write;
    q_wdata[q_count] = wdata;
    q_size[q_count] = size;
    q_trans[q_count] = trans;
    q_sel[q_count] = sel;
    q_other_waits[q_count] = other_waits;
    q_expect[q_count] = expect_resp;
    q_what[q_count] = what;
    q_count++;
  endfunction

  // Hands the queued transfers to the master process and waits until they are done.
  task automatic ahb_run();
    ahb_go = 1'b1;
    wait (!ahb_go);
  endtask

  function automatic bit core_side(logic [11:0] addr);
    return addr != A_IRQ;
  endfunction

  // Checks the outcome of queued transfer n against what was expected of it.
  task automatic ahb_check(int n);
    if (r_status[n] != S_DONE) begin
      if (q_expect[n] != ANY) fail($sformatf("%s: AHB %03h did not complete", q_what[n], q_addr[n]));
      return;
    end
    if (!q_sel[n]) return;
    if (q_trans[n][1] == 1'b0) begin
      if (r_resp[n] || r_waits[n] != 0)
        fail($sformatf("%s: IDLE or BUSY transfer got resp %0d after %0d wait states", q_what[n], r_resp[n],
                       r_waits[n]));
      return;
    end
    if (q_expect[n] != ANY && r_resp[n] != q_expect[n][0])
      fail($sformatf("%s: AHB %s %03h size %0d expected %s, got %s", q_what[n], q_write[n] ? "write" : "read",
                     q_addr[n], q_size[n], q_expect[n] == OKAY ? "OKAY" : "ERROR", r_resp[n] ? "ERROR" : "OKAY"));
    if (r_resp[n] && !q_write[n] && r_rdata[n] !== 32'h0)
      fail($sformatf("%s: read of %03h ended with ERROR but returned %08h", q_what[n], q_addr[n], r_rdata[n]));
    if (!r_resp[n] && core_side(q_addr[n])) begin
      if (r_waits[n] < wait_min) wait_min = r_waits[n];
      if (r_waits[n] > wait_max) wait_max = r_waits[n];
    end
    if (!r_resp[n]) begin
      if (core_side(q_addr[n]) && r_waits[n] == 0)
        fail($sformatf("%s: core-side access %03h ended with no wait state", q_what[n], q_addr[n]));
      if (!core_side(q_addr[n]) && r_waits[n] != 0)
        fail($sformatf("%s: IRQ register access took %0d wait states", q_what[n], r_waits[n]));
    end
  endtask

  // Runs the queued transfers back to back. Signals change at the falling edge of hclk, so the
  // slave samples them at the next rising edge; HREADYOUT seen at the falling edge decides that edge.
  initial begin
    int present;
    int upcoming;
    int data;
    int waits;
    int other_left;
    bit accepted;
    bit error_first;
    bit ready_now;
    forever begin
      wait (ahb_go);
      present = -1;
      upcoming = 0;
      data = -1;
      waits = 0;
      other_left = 0;
      accepted = 1'b1;
      error_first = 1'b0;
      for (int i = 0; i < q_count; i++) begin
        r_status[i] = S_PENDING;
        r_resp[i] = 1'b0;
        r_rdata[i] = 32'h0;
        r_waits[i] = 0;
      end
      forever begin
        @(negedge hclk);
        if (!hresetn) begin
          for (int i = 0; i < q_count; i++) if (r_status[i] == S_PENDING) r_status[i] = S_ABORTED;
          ahb_idle();
          bus_ready = 1'b1;
          break;
        end

        if (data >= 0 && q_sel[data]) ready_now = ahb_hreadyout;
        else if (data >= 0) ready_now = (other_left == 0);
        else ready_now = 1'b1;
        bus_ready = ready_now;

        if (accepted) begin
          present = upcoming < q_count ? upcoming : -1;
          if (upcoming < q_count) upcoming++;
        end
        if (present >= 0) begin
          ahb_hsel = q_sel[present];
          ahb_haddr = q_addr[present];
          ahb_htrans = q_trans[present];
          ahb_hwrite = q_write[present];
          ahb_hsize = q_size[present];
        end else begin
          ahb_idle();
        end
        ahb_hwdata = (data >= 0 && q_write[data]) ? q_wdata[data] : $urandom;

        if (data >= 0 && q_sel[data]) begin
          if (ahb_hreadyout) begin
            if (ahb_hresp && !error_first) fail($sformatf("AHB %03h: one-cycle ERROR response", q_addr[data]));
            r_resp[data] = ahb_hresp;
            r_rdata[data] = ahb_hrdata;
            r_waits[data] = waits;
            r_status[data] = S_DONE;
            r_cycle[data] = cycle;
            error_first = 1'b0;
          end else begin
            if (ahb_hresp) begin
              if (error_first) fail($sformatf("AHB %03h: ERROR with HREADYOUT low for two cycles", q_addr[data]));
              error_first = 1'b1;
            end else if (error_first) begin
              fail($sformatf("AHB %03h: HRESP fell inside an ERROR response", q_addr[data]));
              error_first = 1'b0;
            end
            waits++;
            if (waits > 400) begin
              fail($sformatf("AHB %03h: no response after 400 hclk cycles", q_addr[data]));
              r_status[data] = S_ABORTED;
              ahb_idle();
              bus_ready = 1'b1;
              break;
            end
          end
        end else if (data >= 0) begin
          if (other_left > 0) other_left--;
          else r_status[data] = S_DONE;
        end

        accepted = ready_now;
        if (ready_now) begin
          data = present;
          waits = 0;
          if (data >= 0) other_left = q_other_waits[data];
        end
        if (data < 0 && present < 0 && upcoming >= q_count) break;
      end
      for (int n = 0; n < q_count; n++) ahb_check(n);
      ahb_accesses += q_count;
      ahb_go = 1'b0;
    end
  end

  task automatic reg_access(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                            input int expect_resp, output logic [31:0] rdata, output logic resp,
                            input string what = "register access", input logic [2:0] size = 3'd2);
    q_count = 0;
    ahb_push(addr, write, wdata, expect_resp, what, size);
    ahb_run();
    rdata = r_rdata[0];
    resp = r_resp[0];
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, string what = "register write");
    q_count = 0;
    ahb_push(addr, 1'b1, data, OKAY, what);
    ahb_run();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input string what = "register read");
    q_count = 0;
    ahb_push(addr, 1'b0, 32'h0, OKAY, what);
    ahb_run();
    data = r_rdata[0];
  endtask

  logic [11:0] check_addr;
  logic [31:0] check_expected;
  logic [31:0] check_mask;
  string       check_what;
  bit          check_go = 1'b0;

  // Register checks run in one process of their own, which keeps the many call sites small.
  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    check_addr = addr;
    check_expected = expected;
    check_mask = mask;
    check_what = what;
    check_go = 1'b1;
    wait (!check_go);
  endtask

  initial begin
    logic [31:0] data;
    forever begin
      wait (check_go);
      reg_read(check_addr, data, check_what);
      if ((data & check_mask) !== (check_expected & check_mask))
        fail($sformatf("%s: register %03h expected %08h got %08h (mask %08h)", check_what, check_addr,
                       check_expected, data, check_mask));
      check_go = 1'b0;
    end
  end

  task automatic expect_error(logic [11:0] addr, logic write, logic [2:0] size, string what);
    q_count = 0;
    ahb_push(addr, write, $urandom, ERROR, what, size);
    ahb_run();
  endtask

  // IRQ MONITOR
  bit irq_previous = 1'b0;

  always @(negedge hclk) begin
    if (monitors_on) begin
      if (!hresetn && irq) fail("irq high while hresetn is asserted");
      if (irq && !irq_previous && irq_allowed == 0) fail("irq rose with no result pending");
      irq_previous = irq;
    end
  end

  // RESETS
  task automatic core_reset_pulse(real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    events_since_reset = 0;
  endtask

  // Asserts core_rst_n at a falling edge of clk_core and releases it exactly 160 ns later.
  task automatic core_reset_minimum();
    @(negedge clk_core);
    core_rst_n = 1'b0;
    #160.0;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    events_since_reset = 0;
  endtask

  task automatic hreset_minimum();
    @(negedge hclk);
    hresetn = 1'b0;
    #160.0;
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!evt_ready && waited < 4 * CLEAR_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (!evt_ready) fail("evt_ready did not rise after the frame clear");
  endtask

  // Every lane-dependent bound follows the lane count in ID, so a run stops here without 4 or 8
  // lanes. This read drives the bus itself and draws no random numbers, and it ends within the
  // frame clear, so the stimulus and timing of the rest of the run do not depend on it.
  task automatic read_lanes();
    logic [31:0] id;
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = A_ID;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    bus_ready = 1'b1;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    while (!ahb_hreadyout && waits < 400) begin
      bus_ready = 1'b0;
      waits++;
      @(negedge hclk);
    end
    bus_ready = 1'b1;
    id = ahb_hrdata;
    if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("ID read for the lane count: HREADYOUT %b, HRESP %b after %0d wait states", ahb_hreadyout,
                     ahb_hresp, waits));
      finish();
    end
    lanes = int'(id[7:0]);
    if (lanes != 4 && lanes != 8) begin
      fail($sformatf("ID reads %08h, a lane count of neither 4 nor 8", id));
      finish();
    end
    watchdog_cycles = lane_scaled(watchdog_eight_lanes);
  endtask

  task automatic power_on();
    monitors_on = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    bus_ready = 1'b1;
    repeat (6) begin
      @(negedge clk_core);
      evt_valid = 1'($urandom);
      evt_data = {$urandom, $urandom, $urandom};
      ahb_hsel = 1'($urandom);
      ahb_haddr = 12'($urandom);
      ahb_htrans = 2'($urandom);
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_hwdata = $urandom;
      bus_ready = 1'($urandom);
      scan_in = 16'($urandom);
    end
    #1.3;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    monitors_on = 1'b1;
    ahb_idle();
    bus_ready = 1'b1;
    fork
      begin
        #(160.0 + 20.0 * $urandom_range(3, 0));
        @(negedge clk_core);
        evt_valid = 1'b0;
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        #(160.0 + 20.0 * $urandom_range(3, 0));
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    events_since_reset = 0;
    repeat (6) @(negedge hclk);
    reg_check(A_STATUS, 32'h4, 32'h1F07, "STATUS during the frame clear after reset");
    read_lanes();
    wait_core_ready();
    reg_check(A_STATUS, 32'h0, 32'h1F07, "STATUS after the frame clear");
    reg_check(A_EVENT_COUNT, 32'h0, 32'hFFFF_FFFF, "EVENT_COUNT after reset");
  endtask

  // SETUP
  task automatic load_case(string name);
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 16 * 8; i++) frames_mem[i] = 64'h0;
    $readmemh({case_dir, "/frames.hex"}, frames_mem);
    $readmemh({case_dir, "/tables.hex"}, tables_mem);
    $readmemh({case_dir, "/kernel.hex"}, kernel_mem);
    $readmemh({case_dir, "/events.hex"}, events_mem);
    $readmemh({case_dir, "/beats.hex"}, beats_mem);
    if (frames_mem[0][63:32] !== 32'h4349_5245) begin
      fail({"case files missing or unreadable in ", case_dir});
      finish();
    end
    note($sformatf("case %s: %0d frames", name, frames_mem[0][15:0]));
  endtask

  // Writes the 160 table registers in bursts of eight back-to-back transfers. The order is
  // random, so that a write which also lands on another entry is not hidden by that entry's own
  // later write.
  task automatic load_tables(int set);
    int order [0:159];
    for (int i = 0; i < 160; i++) order[i] = i;
    for (int i = 159; i > 0; i--) begin
      int j;
      int swap;
      j = int'($urandom_range(i, 0));
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int burst = 0; burst < 20; burst++) begin
      q_count = 0;
      for (int n = 0; n < 8; n++) begin
        int index;
        logic [11:0] addr;
        index = order[8 * burst + n];
        if (index < 64) addr = A_ROW + 12'(4 * index);
        else if (index < 128) addr = A_COL + 12'(4 * (index - 64));
        else addr = A_GAUSS + 12'(4 * (index - 128));
        ahb_push(addr, 1'b1, tables_mem[160 * set + index], OKAY, "table write");
      end
      ahb_run();
    end
  endtask

  task automatic load_kernel(int frame);
    int first;
    int count;
    first = int'(rec(frame, R_KERNEL_START));
    count = int'(rec(frame, R_KERNEL_COUNT));
    for (int n = 0; n < count; n++) begin
      reg_write(A_KERNEL + 12'(4 * kernel_mem[first + n][23:16]), {16'h0, kernel_mem[first + n][15:0]},
                "kernel write");
    end
  endtask

  task automatic set_config(int k, int iterations);
    reg_write(A_CONFIG, {16'($urandom), 8'(iterations), 4'($urandom), 4'(k)}, "CONFIG write");
    reg_check(A_CONFIG, {16'h0, 8'(iterations), 4'h0, 4'(k)}, 32'hFFFF_FFFF, "CONFIG read back");
  endtask

  task automatic set_frame_config(int frame);
    set_config(int'(rec(frame, R_K)), int'(rec(frame, R_ITERATIONS)));
  endtask

  task automatic close_frame();
    reg_write(A_CONTROL, 32'h1 | (32'($urandom) & 32'hFFFF_FFFE), "CLOSE");
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(A_STATUS, status, "STATUS read");
  endtask

  // The limit is given for eight lanes.
  task automatic wait_results(int count, longint eight_lane_limit);
    longint start;
    longint limit;
    limit = lane_scaled(eight_lane_limit);
    start = cycle;
    while (results_done < count && cycle - start < limit) @(posedge clk_core);
    if (results_done < count)
      fail($sformatf("no result after %0d cycles (%0d of %0d done)", limit, results_done, count));
  endtask

  // The counting frame changes once the closing frame holds its last write, so this polls for it.
  task automatic wait_counting(logic counting_b);
    logic [31:0] status;
    longint start;
    int limit;
    limit = settle_cycles();
    start = cycle;
    do begin
      read_status(status);
    end while (status[ST_COUNTING_B] !== counting_b && cycle - start < limit);
    if (status[ST_COUNTING_B] !== counting_b)
      fail($sformatf("COUNTING_B not %0d %0d cycles after an accepted CLOSE", counting_b, limit));
    else
      note($sformatf("COUNTING_B is %0d %0d cycles after the CLOSE write ended", counting_b, cycle - start));
  endtask

  task automatic wait_not_busy(int limit_hclk);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      repeat (8) @(posedge hclk);
    end while (status[ST_BUSY] && polls * 14 < limit_hclk);
    if (status[ST_BUSY]) fail("ENGINE_BUSY did not fall after the result");
  endtask

  // Figures of a closed frame and its result, read once the result is out.
  task automatic check_frame_registers(int frame, int results, int events_total, string what);
    logic [63:0] frame_sum;
    frame_sum = rec(frame, R_SUM);
    reg_check(A_FRAME_NUMBER, 32'(rec(frame, R_NUMBER)), 32'hFFFF_FFFF, {what, ": FRAME_NUMBER"});
    reg_check(A_FRAME_EVENTS, 32'(rec(frame, R_FRAME_EVENTS)), 32'hFFFF_FFFF, {what, ": FRAME_EVENTS"});
    reg_check(A_FRAME_SUM_LO, frame_sum[31:0], 32'hFFFF_FFFF, {what, ": FRAME_SUM_LO"});
    reg_check(A_FRAME_SUM_HI, {20'h0, frame_sum[43:32]}, 32'hFFFF_FFFF, {what, ": FRAME_SUM_HI"});
    reg_check(A_FRAME_MAX, 32'(rec(frame, R_MAX)), 32'hFFFF_FFFF, {what, ": FRAME_MAX"});
    reg_check(A_SAT_COUNT, 32'(rec(frame, R_SATURATIONS)), 32'hFFFF_FFFF, {what, ": SAT_COUNT"});
    reg_check(A_RESULT_COUNT, 32'(results), 32'hFFFF_FFFF, {what, ": RESULT_COUNT"});
    reg_check(A_EVENT_COUNT, 32'(events_total), 32'hFFFF_FFFF, {what, ": EVENT_COUNT"});
  endtask

  // Sticky flags expected after a result; they are cleared again with a write of ones.
  task automatic check_flags(int frame, logic [31:0] extra, string what);
    logic [31:0] expected;
    logic [31:0] status;
    expected = extra;
    expected[ST_FRAME_SAT] = rec(frame, R_FLAGS) & 64'h1;
    expected[ST_RATIO_SAT] = (rec(frame, R_FLAGS) >> 1) & 64'h1;
    reg_check(A_STATUS, expected, 32'h1F00, {what, ": STATUS flags"});
    reg_write(A_STATUS, 32'hFFFF_FFFF, "STATUS clear");
    read_status(status);
    if (status[12:8] !== 5'h0) fail($sformatf("%s: STATUS flags %02h after a write of ones", what, status[12:8]));
  endtask

  // Expects the interrupt of one new result, then clears it.
  task automatic take_interrupt(string what);
    logic [31:0] value;
    repeat (10) @(posedge hclk);
    if (!irq) fail({what, ": irq low after the result was sent"});
    reg_check(A_IRQ, 32'h3, 32'hFFFF_FFFF, {what, ": IRQ pending and enabled"});
    reg_write(A_IRQ, 32'h3, "IRQ clear");
    irq_allowed--;
    repeat (4) @(negedge hclk);
    if (irq) fail({what, ": irq still high after the pending bit was cleared"});
    reg_read(A_IRQ, value, "IRQ read");
    if (value !== 32'h2) fail($sformatf("%s: IRQ reads %08h after the clear", what, value));
  endtask

  // Runs one frame from the setup to the checked result. The caller has loaded the tables.
  task automatic run_frame(int frame, int results, ref int events_total, input int max_gap = 0);
    logic [31:0] status_before;
    logic [31:0] status_after;
    int target;
    load_kernel(frame);
    set_frame_config(frame);
    send_frame_events(frame, max_gap);
    events_total += int'(rec(frame, R_EVENT_COUNT) * rec(frame, R_REPEAT));
    settle_events();
    read_status(status_before);
    irq_allowed++;
    expect_result(frame);
    target = results_done + 1;
    close_frame();
    close_cycle = r_cycle[0];
    header_watch = 1'b1;
    read_status(status_after);
    if (!status_after[ST_BUSY]) fail("ENGINE_BUSY low after an accepted CLOSE");
    wait_counting(!status_before[ST_COUNTING_B]);
    wait_results(target, 64'd4_000_000);
    wait_not_busy(2000);
    check_frame_registers(frame, results, events_total, $sformatf("frame %0d", frame));
    check_flags(frame, 32'h0, $sformatf("frame %0d", frame));
    take_interrupt($sformatf("frame %0d", frame));
  endtask

  task automatic enable_irq();
    reg_write(A_IRQ, 32'h2, "IRQ enable");
  endtask

  task automatic finish();
    $display("FIGURE cycles %0d", cycle);
    $display("%0d AHB transfers (core side %0d to %0d wait states), %0d events, %0d results, %0d dropped",
             ahb_accesses, wait_min, wait_max, evt_taken, results_done, results_aborted);
    if (current_frame >= 0 || expect_head != expect_tail) fail("a result was still expected at the end");
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
  endtask

  // TESTS

  task automatic test_workload();
    int events_total;
    logic [31:0] id;
    longint span;
    int mean;
    events_total = 0;
    load_case("workload");
    power_on();
    reg_read(A_ID, id, "ID read");
    if (id[31:8] !== 24'h4349_01) fail($sformatf("ID reads %08h", id));
    if (int'(id[7:0]) != lanes) fail($sformatf("ID reads %08h, where power-on read %0d lanes", id, lanes));
    $display("FIGURE lanes %0d", lanes);
    enable_irq();
    load_tables(0);
    load_kernel(0);
    set_frame_config(0);
    ready_mode = READY_RANDOM;
    send_frame_events(0, 0);
    events_total += int'(rec(0, R_EVENT_COUNT));
    settle_events();
    irq_allowed++;
    expect_result(0);
    close_frame();

    // frame 1 counts back to back while frame 0 deconvolves
    evt_taken = 0;
    send_frame_events(1, 0);
    events_total += int'(rec(1, R_EVENT_COUNT));
    if (results_done != 0) note("frame 0 result finished before the last event of frame 1");
    span = evt_taken_cycle[10] - evt_taken_cycle[2];
    mean = int'(span / 8);
    $display("FIGURE event_cycles %0d", mean);
    if (mean * lanes > 8192) fail($sformatf("%0d cycles per event at %0d lanes, over 8192/lanes", mean, lanes));
    for (int n = 3; n <= 10; n++)
      if (evt_taken_cycle[n] - evt_taken_cycle[n - 1] > 64'(8192 / lanes))
        fail($sformatf("event %0d taken %0d cycles after the previous one", n,
                       evt_taken_cycle[n] - evt_taken_cycle[n - 1]));

    wait_results(1, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(0, 1, events_total, "frame 0");
    check_flags(0, 32'h0, "frame 0");
    take_interrupt("frame 0");

    settle_events();
    irq_allowed++;
    expect_result(1);
    close_frame();
    wait_results(2, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(1, 2, events_total, "frame 1");
    check_flags(1, 32'h0, "frame 1");
    take_interrupt("frame 1");
  endtask

  task automatic ahb_protocol_checks();
    logic [31:0] config_value;

    // register reset values and unused bits
    reg_check(A_ID, 32'h4349_0100, 32'hFFFF_FF00, "ID");
    reg_check(A_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG reset value");
    reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ reset value");
    reg_check(A_FRAME_NUMBER, 32'h0, 32'hFFFF_FFFF, "FRAME_NUMBER reset value");
    reg_check(A_RESULT_COUNT, 32'h0, 32'hFFFF_FFFF, "RESULT_COUNT reset value");
    reg_write(A_CONFIG, 32'hFFFF_FFFF, "CONFIG all ones");
    reg_check(A_CONFIG, 32'h0000_FF0F, 32'hFFFF_FFFF, "CONFIG unused bits");
    config_value = 32'h0000_0103;
    reg_write(A_CONFIG, config_value, "CONFIG write");
    reg_write(A_STATUS, 32'hFFFF_FFFF, "STATUS write of ones");
    reg_check(A_STATUS, 32'h0, 32'h1F07, "STATUS live bits ignore writes");
    reg_check(A_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL reads 0");
    reg_check(A_ROW + 12'h14, 32'h0, 32'hFFFF_FFFF, "ROW reads 0");
    reg_check(A_COL + 12'h0C, 32'h0, 32'hFFFF_FFFF, "COL reads 0");
    reg_check(A_GAUSS + 12'h08, 32'h0, 32'hFFFF_FFFF, "GAUSS reads 0");

    // refused accesses
    expect_error(A_CONFIG, 1'b1, 3'd0, "byte write");
    expect_error(A_CONFIG, 1'b1, 3'd1, "halfword write");
    expect_error(A_CONFIG, 1'b0, 3'd1, "halfword read");
    expect_error(A_CONFIG, 1'b0, 3'd3, "doubleword read");
    expect_error(A_CONFIG + 12'h2, 1'b1, 3'd2, "misaligned write");
    expect_error(A_ID + 12'h1, 1'b0, 3'd2, "misaligned read");
    expect_error(A_KERNEL + 12'h3, 1'b1, 3'd2, "misaligned kernel write");
    expect_error(A_IRQ, 1'b1, 3'd0, "byte write to IRQ");
    expect_error(A_IRQ + 12'h2, 1'b0, 3'd2, "misaligned IRQ read");
    expect_error(12'h034, 1'b0, 3'd2, "unmapped read 034");
    expect_error(12'h0FC, 1'b1, 3'd2, "unmapped write 0FC");
    expect_error(12'h380, 1'b1, 3'd2, "unmapped write after GAUSS");
    expect_error(12'h3FC, 1'b0, 3'd2, "unmapped read 3FC");
    expect_error(12'h800, 1'b0, 3'd2, "unmapped read 800");
    expect_error(12'hFFC, 1'b1, 3'd2, "unmapped write FFC");
    expect_error(A_ID, 1'b1, 3'd2, "write to ID");
    expect_error(A_FRAME_NUMBER, 1'b1, 3'd2, "write to FRAME_NUMBER");
    expect_error(A_FRAME_EVENTS, 1'b1, 3'd2, "write to FRAME_EVENTS");
    expect_error(A_FRAME_SUM_LO, 1'b1, 3'd2, "write to FRAME_SUM_LO");
    expect_error(A_FRAME_SUM_HI, 1'b1, 3'd2, "write to FRAME_SUM_HI");
    expect_error(A_FRAME_MAX, 1'b1, 3'd2, "write to FRAME_MAX");
    expect_error(A_SAT_COUNT, 1'b1, 3'd2, "write to SAT_COUNT");
    expect_error(A_EVENT_COUNT, 1'b1, 3'd2, "write to EVENT_COUNT");
    expect_error(A_RESULT_COUNT, 1'b1, 3'd2, "write to RESULT_COUNT");
    reg_check(A_CONFIG, config_value, 32'hFFFF_FFFF, "CONFIG after refused writes");
    reg_check(A_FRAME_NUMBER, 32'h0, 32'hFFFF_FFFF, "FRAME_NUMBER after a refused write");

    // back-to-back transfers, with IDLE, BUSY, another slave and an ERROR in the stream
    q_count = 0;
    ahb_push(A_KERNEL + 12'h010, 1'b1, 32'h0000_1234, OKAY, "burst kernel write");
    ahb_push(A_KERNEL + 12'h014, 1'b1, 32'h0000_ABCD, OKAY, "burst kernel write");
    ahb_push(A_KERNEL + 12'h010, 1'b0, 32'h0, OKAY, "burst kernel read");
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, "burst IRQ read");
    ahb_push(A_KERNEL + 12'h014, 1'b0, 32'h0, OKAY, "burst kernel read");
    ahb_push(A_ID, 1'b0, 32'h0, OKAY, "burst ID read");
    ahb_push(12'h000, 1'b0, 32'h0, OKAY, "burst IDLE", 3'd2, 2'b00);
    ahb_push(A_CONFIG, 1'b1, 32'h0000_0207, OKAY, "burst CONFIG write");
    ahb_push(12'h050, 1'b1, 32'h0, ERROR, "burst unmapped write");
    ahb_push(A_CONFIG, 1'b0, 32'h0, OKAY, "burst CONFIG read");
    ahb_push(A_CONFIG, 1'b1, 32'h0000_0999, OKAY, "transfer to another slave", 3'd2, 2'b10, 1'b0, 3);
    ahb_push(A_CONFIG, 1'b0, 32'h0, OKAY, "burst CONFIG read after another slave");
    ahb_push(A_IRQ, 1'b1, 32'h0000_0000, OKAY, "burst BUSY", 3'd2, 2'b01);
    ahb_push(A_KERNEL + 12'h010, 1'b1, 32'h0000_5678, ERROR, "burst halfword kernel write", 3'd1);
    ahb_push(A_KERNEL + 12'h010, 1'b0, 32'h0, OKAY, "burst kernel read after refused write");
    ahb_push(A_STATUS, 1'b0, 32'h0, OKAY, "burst STATUS read");
    ahb_run();
    if (r_rdata[2] !== 32'h0000_1234) fail($sformatf("burst kernel read %08h", r_rdata[2]));
    if (r_rdata[3] !== 32'h0) fail($sformatf("burst IRQ read %08h", r_rdata[3]));
    if (r_rdata[4] !== 32'h0000_ABCD) fail($sformatf("burst kernel read %08h", r_rdata[4]));
    if (r_rdata[5][31:8] !== 24'h4349_01) fail($sformatf("burst ID read %08h", r_rdata[5]));
    if (r_rdata[9] !== 32'h0000_0207) fail($sformatf("burst CONFIG read %08h", r_rdata[9]));
    if (r_rdata[11] !== 32'h0000_0207) fail($sformatf("CONFIG %08h after a transfer to another slave", r_rdata[11]));
    if (r_rdata[14] !== 32'h0000_1234) fail($sformatf("kernel %08h after a refused halfword write", r_rdata[14]));
    reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ after a BUSY write");
    reg_check(A_KERNEL + 12'h014, 32'h0000_ABCD, 32'hFFFF_FFFF, "kernel word 5");

    // core-side transfers right behind IRQ writes
    q_count = 0;
    ahb_push(A_IRQ, 1'b1, 32'h0000_0002, OKAY, "IRQ write before an ID read");
    ahb_push(A_ID, 1'b0, 32'h0, OKAY, "ID read right after an IRQ write");
    ahb_push(A_IRQ, 1'b1, 32'h0000_0000, OKAY, "IRQ write before a CONFIG write");
    ahb_push(A_CONFIG, 1'b1, 32'h0000_0305, OKAY, "CONFIG write right after an IRQ write");
    ahb_push(A_IRQ, 1'b1, 32'h0000_0002, OKAY, "IRQ write before a kernel read");
    ahb_push(A_KERNEL + 12'h014, 1'b0, 32'h0, OKAY, "kernel read right after an IRQ write");
    ahb_push(A_IRQ, 1'b1, 32'h0000_0000, OKAY, "IRQ write before a halfword write");
    ahb_push(A_CONFIG, 1'b1, 32'h0000_0101, ERROR, "halfword write right after an IRQ write", 3'd1);
    ahb_push(A_CONFIG, 1'b0, 32'h0, OKAY, "CONFIG read after the IRQ writes");
    ahb_run();
    if (r_rdata[1][31:8] !== 24'h4349_01) fail($sformatf("ID read after an IRQ write %08h", r_rdata[1]));
    if (r_rdata[5] !== 32'h0000_ABCD) fail($sformatf("kernel read after an IRQ write %08h", r_rdata[5]));
    if (r_rdata[8] !== 32'h0000_0305) fail($sformatf("CONFIG %08h after a write behind an IRQ write", r_rdata[8]));
    reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ after the burst of IRQ writes");
  endtask

  task automatic test_stalls();
    int events_total;
    events_total = 0;
    load_case("stalls");
    power_on();
    ahb_protocol_checks();
    enable_irq();
    load_tables(0);
    ready_mode = READY_STALLS;
    run_frame(0, 1, events_total, 40);
  endtask

  task automatic test_asymmetric();
    int events_total;
    events_total = 0;
    load_case("asymmetric");
    power_on();
    enable_irq();
    load_tables(0);
    ready_mode = READY_RANDOM;
    load_kernel(0);
    set_frame_config(0);
    send_frame_events(0, 5);
    events_total += int'(rec(0, R_EVENT_COUNT));
    settle_events();
    irq_allowed++;
    expect_result(0);
    close_frame();

    // frame 1 counts while frame 0 deconvolves
    send_frame_events(1, 100);
    events_total += int'(rec(1, R_EVENT_COUNT));
    wait_results(1, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(0, 1, events_total, "frame 0");
    check_flags(0, 32'h0, "frame 0");
    take_interrupt("frame 0");

    load_kernel(1);
    set_frame_config(1);
    settle_events();
    irq_allowed++;
    expect_result(1);
    close_frame();
    wait_counting(1'b0);
    wait_results(2, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(1, 2, events_total, "frame 1");
    check_flags(1, 32'h0, "frame 1");
    take_interrupt("frame 1");
  endtask

  task automatic test_single(string name);
    int events_total;
    int table_set;
    events_total = 0;
    load_case(name);
    power_on();
    enable_irq();
    table_set = 0;
    load_tables(table_set);
    ready_mode = READY_RANDOM;
    for (int frame = 0; frame < int'(frames_mem[0][15:0]); frame++) begin
      if (int'(rec(frame, R_TABLE_SET)) != table_set) begin
        table_set = int'(rec(frame, R_TABLE_SET));
        load_tables(table_set);
      end
      run_frame(frame, frame + 1, events_total);
    end
  endtask

  task automatic test_core_reset();
    int events_total;
    logic [31:0] status;
    logic [31:0] value;
    load_case("core_reset");
    power_on();
    enable_irq();
    load_tables(0);
    ready_mode = READY_RANDOM;

    // reset in the middle of the passes of frame 0
    load_kernel(0);
    set_frame_config(0);
    send_frame_events(0, 0);
    settle_events();
    expect_result(0);
    close_frame();
    repeat ($urandom_range(lane_scaled(6000), lane_scaled(1500))) @(posedge clk_core);
    read_status(status);
    if (!status[ST_BUSY]) fail("frame 0 no longer busy when the core reset was to hit its deconvolution");
    if (results_done != 0 || current_frame >= 0) fail("frame 0 result started before the core reset");
    #($urandom_range(7000, 100) / 1000.0);
    fork
      core_reset_pulse(160.0 + 3.0 * $urandom_range(10, 0));
      begin
        #1.0;
        evt_valid = 1'b1;
        evt_data = {$urandom, $urandom, $urandom};
      end
    join
    @(negedge clk_core);
    evt_valid = 1'b0;
    repeat (6) @(negedge hclk);
    reg_check(A_STATUS, 32'h4, 32'h1F07, "STATUS after a core reset");
    reg_check(A_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after a core reset");
    reg_check(A_FRAME_NUMBER, 32'h0, 32'hFFFF_FFFF, "FRAME_NUMBER after a core reset");
    reg_check(A_EVENT_COUNT, 32'h0, 32'hFFFF_FFFF, "EVENT_COUNT after a core reset");
    reg_check(A_IRQ, 32'h2, 32'hFFFF_FFFF, "IRQ register kept through a core reset");
    wait_core_ready();
    if (results_done != 0) fail("a result came out of the reset deconvolution");

    // frame 1 with K = 1 from the kept kernel, result cut by a core reset
    events_total = 0;
    load_tables(0);
    set_frame_config(1);
    send_frame_events(1, 0);
    events_total += int'(rec(1, R_EVENT_COUNT));
    settle_events();
    expect_result(1);
    close_frame();
    while (!(current_frame == 1 && beat_index >= 300)) @(posedge clk_core);
    core_reset_pulse(160.0);
    if (results_aborted != 1) fail("frame 1 result was not cut by the core reset");
    repeat (6) @(negedge hclk);
    reg_check(A_RESULT_COUNT, 32'h0, 32'hFFFF_FFFF, "RESULT_COUNT after a core reset");
    reg_read(A_IRQ, value, "IRQ read");
    if (value !== 32'h2) fail($sformatf("IRQ reads %08h after a result cut by a core reset", value));
    wait_core_ready();

    // frame 2 from clean state, with an hclk reset while it deconvolves
    events_total = 0;
    load_tables(0);
    set_frame_config(2);
    send_frame_events(2, 3);
    events_total += int'(rec(2, R_EVENT_COUNT));
    settle_events();
    expect_result(2);
    close_frame();
    repeat ($urandom_range(lane_scaled(3000), lane_scaled(500))) @(posedge clk_core);
    hreset_minimum();
    reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ register after hresetn");
    reg_check(A_STATUS, 32'h1, 32'h0005, "engine busy through an hclk reset");
    enable_irq();
    irq_allowed++;
    wait_results(1, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(2, 1, events_total, "frame 2");
    check_flags(2, 32'h0, "frame 2");
    take_interrupt("frame 2");
  endtask

  task automatic test_refusals();
    int events_total;
    logic [31:0] status;
    logic [31:0] value;
    logic resp;
    logic [23:0] refused_tap;
    events_total = 0;
    load_case("refusals");
    power_on();
    enable_irq();
    load_tables(0);
    load_kernel(0);
    ready_mode = READY_RANDOM;

    // a CLOSE with a zero iteration count or K is refused and changes nothing
    send_event(events_mem[int'(rec(0, R_EVENT_START))], 0);
    events_idle();
    set_config(3, 0);
    close_frame();
    reg_check(A_STATUS, 32'h0200, 32'h1F03, "CLOSE with zero iterations");
    reg_check(A_FRAME_NUMBER, 32'h0, 32'hFFFF_FFFF, "FRAME_NUMBER after a refused CLOSE");
    reg_write(A_STATUS, 32'h0200, "STATUS clear");
    set_config(0, 1);
    close_frame();
    reg_check(A_STATUS, 32'h0200, 32'h1F03, "CLOSE with K = 0");
    reg_write(A_STATUS, 32'h0200, "STATUS clear");
    reg_check(A_STATUS, 32'h0, 32'h1F03, "STATUS after the clear");

    // frame 0 then holds every event, counted before and after the refused CLOSE
    for (int n = 1; n < int'(rec(0, R_EVENT_COUNT)); n++) send_event(events_mem[int'(rec(0, R_EVENT_START)) + n], 0);
    events_idle();
    events_total += int'(rec(0, R_EVENT_COUNT));
    set_frame_config(0);
    settle_events();
    irq_allowed++;
    expect_result(0);
    ready_mode = READY_HOLD;
    close_frame();
    close_frame();
    reg_check(A_STATUS, 32'h0101, 32'h1F01, "second CLOSE in a row");
    wait_counting(1'b1);
    reg_check(A_FRAME_NUMBER, 32'h1, 32'hFFFF_FFFF, "FRAME_NUMBER after two CLOSE writes");
    reg_write(A_STATUS, 32'h0100, "STATUS clear");

    // kernel access refused, CONFIG and tables taken, during the deconvolution
    refused_tap = kernel_mem[int'(rec(0, R_KERNEL_START)) + 1];
    reg_write(A_KERNEL + 12'(4 * refused_tap[23:16]), {16'h0, refused_tap[15:0] ^ 16'h5555}, "kernel write while busy");
    reg_access(A_KERNEL + 12'(4 * refused_tap[23:16]), 1'b0, 32'h0, OKAY, value, resp, "kernel read while busy");
    if (value !== 32'h0) fail($sformatf("kernel read while busy returned %08h", value));
    reg_check(A_STATUS, 32'h0401, 32'h1F01, "kernel access while busy");
    reg_write(A_STATUS, 32'h0400, "STATUS clear");
    set_frame_config(1);
    load_tables(int'(rec(1, R_TABLE_SET)));
    read_status(status);
    if (!status[ST_BUSY]) fail("ENGINE_BUSY low after the table writes of a held result");

    // a CLOSE after the passes, with the result held on the link, is refused
    while (!img_valid) @(posedge clk_core);
    close_frame();
    reg_check(A_STATUS, 32'h0103, 32'h1F03, "CLOSE while the result waits on the link");
    reg_check(A_FRAME_NUMBER, 32'h1, 32'hFFFF_FFFF, "FRAME_NUMBER after a CLOSE refused at the link");
    repeat (200) @(posedge clk_core);
    if (!img_valid) fail("img_valid fell while img_ready was held low");
    ready_mode = READY_RANDOM;
    wait_results(1, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(0, 1, events_total, "frame 0");
    check_flags(0, 32'h0100, "frame 0");
    take_interrupt("frame 0");

    // frame 1 uses the new tables, the iteration count written while busy and the unchanged kernel
    send_frame_events(1, 10);
    events_total += int'(rec(1, R_EVENT_COUNT));
    settle_events();
    irq_allowed++;
    expect_result(1);
    close_frame();
    wait_results(2, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(1, 2, events_total, "frame 1");
    check_flags(1, 32'h0, "frame 1");
    take_interrupt("frame 1");
  endtask

  // One reset step of the sweep: a kernel write is in flight when the reset falls.
  task automatic sweep_step(bit core, int offset, int step, ref logic [15:0] kernel_shadow [0:15]);
    logic [11:0] addr;
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] later_value;
    logic [31:0] value;
    logic resp;
    int index;
    index = step % 16;
    addr = A_KERNEL + 12'(4 * (16 * 2 + index));
    old_value = kernel_shadow[index];
    new_value = 16'($urandom);
    later_value = 16'($urandom);
    fork
      begin
        q_count = 0;
        ahb_push(addr, 1'b1, {16'h0, new_value}, ANY, "kernel write across a reset");
        ahb_run();
      end
      begin
        @(negedge hclk);
        if (core) begin
          repeat (offset) @(posedge clk_core);
          #(0.3 + 0.9 * (step % 8));
          core_reset_pulse(160.0);
        end else begin
          repeat (offset) @(posedge hclk);
          #(0.7 + 1.7 * (step % 10));
          hresetn = 1'b0;
          #160.0;
        end
      end
    join
    if (core) begin
      if (r_status[0] != S_DONE) fail($sformatf("core reset step %0d: write did not end", step));
      else if (!r_resp[0]) kernel_shadow[index] = new_value;
    end else begin
      @(negedge hclk);
      if (r_status[0] == S_DONE && !r_resp[0]) kernel_shadow[index] = new_value;
    end

    // the first access after the release
    if (core) begin
      reg_access(A_CONFIG, 1'b1, 32'h0000_0100 | 32'(step % 16), ANY, value, resp, "CONFIG write after core reset");
      repeat (5) @(negedge hclk);
      reg_check(A_CONFIG, resp ? 32'h0 : 32'h0000_0100 | 32'(step % 16), 32'hFFFF_FFFF,
                $sformatf("core reset step %0d: CONFIG", step));
    end else begin
      // release 2 ns before a falling edge, where the master presents its first address
      @(posedge hclk);
      #8.0;
      hresetn = 1'b1;
      q_count = 0;
      ahb_push(A_CONFIG, 1'b1, 32'h0000_0200 | 32'(step % 16), OKAY, "first access after hresetn");
      ahb_run();
      reg_check(A_CONFIG, 32'h0000_0200 | 32'(step % 16), 32'hFFFF_FFFF,
                $sformatf("hclk reset step %0d: CONFIG", step));
      reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, $sformatf("hclk reset step %0d: IRQ cleared", step));
      enable_irq();
    end

    // the interrupted write had its full effect or none, and is not repeated later
    reg_read(addr, value, "kernel read after reset");
    if (value[15:0] !== kernel_shadow[index] && value[15:0] !== new_value)
      fail($sformatf("%s reset step %0d offset %0d: kernel word reads %04h, neither old %04h nor new %04h",
                     core ? "core" : "hclk", step, offset, value[15:0], old_value, new_value));
    if (core && r_resp[0] && value[15:0] === new_value)
      note($sformatf("core reset step %0d: a write that ended with ERROR had been done", step));
    kernel_shadow[index] = value[15:0];
    reg_write(addr, {16'h0, later_value}, "kernel write after reset");
    kernel_shadow[index] = later_value;
    if (step % 2 == 1) reg_check(A_ID, 32'h4349_0100, 32'hFFFF_FF00, "ID after reset");
    repeat (20) @(negedge hclk);
    reg_check(addr, {16'h0, later_value}, 32'hFFFF_FFFF, $sformatf("reset step %0d: kernel word not replayed", step));
  endtask

  task automatic test_resets();
    int events_total;
    logic [15:0] kernel_shadow [0:15];
    logic [31:0] value;
    logic resp;
    events_total = 0;
    load_case("resets");
    power_on();
    enable_irq();
    load_tables(0);
    ready_mode = READY_RANDOM;
    run_frame(0, 1, events_total);

    for (int i = 0; i < 16; i++) begin
      kernel_shadow[i] = 16'($urandom);
      reg_write(A_KERNEL + 12'(4 * (32 + i)), {16'h0, kernel_shadow[i]}, "kernel preset");
    end

    // hclk reset across every cycle of a bridged write
    for (int offset = 0; offset < 13; offset++) sweep_step(1'b0, offset, offset, kernel_shadow);

    // core reset across every clk_core cycle of a bridged write
    for (int offset = 0; offset < 32; offset++) sweep_step(1'b1, offset, 13 + offset, kernel_shadow);

    // an access while the core is held in reset
    fork
      core_reset_minimum();
      begin
        repeat (5) @(negedge hclk);
        reg_access(A_STATUS, 1'b0, 32'h0, ERROR, value, resp, "STATUS read while the core is in reset");
        reg_access(A_IRQ, 1'b0, 32'h0, OKAY, value, resp, "IRQ read while the core is in reset");
        if (value !== 32'h2) fail($sformatf("IRQ reads %08h while the core is in reset", value));
      end
    join

    // both resets at their minimum length, together
    fork
      core_reset_minimum();
      hreset_minimum();
    join
    repeat (6) @(negedge hclk);
    reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ after both resets");
    reg_check(A_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after both resets");
    reg_check(A_STATUS, 32'h4, 32'h1F07, "STATUS after both resets");
    enable_irq();
    wait_core_ready();

    // a clean frame after all that
    events_total = 0;
    load_tables(0);
    run_frame(1, 1, events_total);
  endtask

  // Cycles from the end of the CLOSE write to the first offer of the header beat, divided by the
  // two passes of each iteration. The kernel sums, frame swap and estimate fill are included, so
  // the figure is a little above one pass. A pass takes at least 4096 x K x K / lanes cycles, and
  // we allow 1% over the requirements' 116,000 x 8 / lanes at K = 15 (117,160 at eight lanes).
  task automatic report_pass_length();
    longint passes;
    longint pass_cycles;
    longint least;
    longint most;
    passes = 2 * longint'(rec(0, R_ITERATIONS));
    pass_cycles = (header_cycle - close_cycle) / passes;
    least = 4096 * longint'(rec(0, R_K)) * longint'(rec(0, R_K)) / lanes;
    most = 937_280 / lanes;
    note($sformatf("header beat offered %0d cycles after the CLOSE write, %0d passes at K = %0d",
                   header_cycle - close_cycle, passes, rec(0, R_K)));
    $display("FIGURE pass_cycles %0d", pass_cycles);
    if (rec(0, R_K) != 64'd15) fail($sformatf("pass length measured at K = %0d, not 15", rec(0, R_K)));
    if (header_cycle <= close_cycle) fail("no header beat seen after the CLOSE write");
    else if (pass_cycles < least || pass_cycles > most)
      fail($sformatf("one pass takes %0d cycles, outside %0d to %0d", pass_cycles, least, most));
  endtask

  // RESET ASSERTION IN TRAFFIC
  // Moves to a point of a clk_core cycle with evt_ready high that lies at least 1 ns after and
  // 3 ns before every rising edge of either clock.
  task automatic quiet_point(string what);
    real next_core;
    real next_hclk;
    real point;
    for (int tries = 0; tries < 64; tries++) begin
      @(posedge clk_core);
      #0.5;
      if (evt_ready) begin
        next_core = core_rise_time + 2.0 * core_half;
        next_hclk = hclk_rise_time + HCLK_PERIOD;
        for (real offset = 1.0; core_rise_time + offset <= next_core - 3.0; offset += 0.25) begin
          point = core_rise_time + offset;
          if (point >= $realtime
              && ((point >= hclk_rise_time + 1.0 && point <= next_hclk - 3.0)
                  || (point >= next_hclk + 1.0 && point <= next_hclk + HCLK_PERIOD - 3.0))) begin
            #(point - $realtime);
            return;
          end
        end
      end
    end
    fail({what, ": no clk_core cycle with evt_ready high away from both clocks' edges"});
  endtask

  task automatic expect_level(string what, string port, logic value, logic expected);
    if (value !== expected)
      fail($sformatf("%s: %s is %b 1 ns after the reset fell, expected %b", what, port, value, expected));
  endtask

  task automatic wait_offer(string what);
    longint start;
    start = cycle;
    while (!img_valid && cycle - start < lane_scaled(100_000)) @(posedge clk_core);
    if (!img_valid) fail({what, ": no image beat offered"});
  endtask

  // Expects the interrupt of a new result and leaves it pending.
  task automatic keep_interrupt(string what);
    repeat (10) @(posedge hclk);
    if (!irq) fail({what, ": irq low after the result was sent"});
    irq_allowed--;
  endtask

  // Asserts core_rst_n, hresetn or both between clock edges while an event beat is offered with
  // evt_ready high, an image beat is held with img_ready low and a core-side read waits on the
  // AHB. Each output is checked 1 ns later, before any clock edge.
  task automatic assert_in_traffic(bit core, bit bus, logic [95:0] beat, ref int events_total);
    string what;
    logic valid_before;
    logic last_before;
    logic [63:0] data_before;
    logic irq_before;
    real length;
    what = core && bus ? "both resets" : core ? "core_rst_n alone" : "hresetn alone";
    length = 160.0 + 20.0 * $urandom_range(3, 0);
    fork
      begin
        q_count = 0;
        ahb_push(A_STATUS, 1'b0, 32'h0, ANY, {what, ": STATUS read across the reset"});
        ahb_run();
      end
      begin
        @(negedge hclk);
        while (ahb_hreadyout !== 1'b0) @(negedge hclk);
        quiet_point(what);
        if (ahb_hreadyout !== 1'b0) fail({what, ": the AHB read was no longer waiting"});
        if (img_valid !== 1'b1 || img_ready !== 1'b0) fail({what, ": no image beat held on the link"});
        if (irq !== 1'b1) fail({what, ": irq low before the reset"});
        evt_valid = 1'b1;
        evt_data = beat;
        valid_before = img_valid;
        last_before = img_last;
        data_before = img_data;
        irq_before = irq;
        if (core) core_rst_n = 1'b0;
        if (bus) hresetn = 1'b0;
        note({what, " asserted"});
        #1.0;

        // core side: cleared at once, or untouched by hresetn alone
        expect_level(what, "evt_ready", evt_ready, !core);
        expect_level(what, "img_valid", img_valid, core ? 1'b0 : valid_before);
        if (!core && (img_data !== data_before || img_last !== last_before))
          fail({what, ": img_data or img_last changed"});

        // hclk side: cleared at once, or untouched until the synchronizer sees the core reset
        expect_level(what, "ahb_hreadyout", ahb_hreadyout, bus);
        expect_level(what, "ahb_hresp", ahb_hresp, 1'b0);
        expect_level(what, "irq", irq, bus ? 1'b0 : irq_before);

        if (!core) begin
          @(posedge clk_core);
          @(negedge clk_core);
          evt_valid = 1'b0;
          events_total++;
        end
        if (core && bus) begin
          fork
            begin
              #(length);
              @(negedge clk_core);
              evt_valid = 1'b0;
              core_rst_n = 1'b1;
              core_release_cycle = cycle;
            end
            begin
              #(length);
              @(negedge hclk);
              hresetn = 1'b1;
            end
          join
          events_since_reset = 0;
        end else if (core) begin
          #(length);
          @(negedge clk_core);
          evt_valid = 1'b0;
          core_rst_n = 1'b1;
          core_release_cycle = cycle;
          events_since_reset = 0;
        end else begin
          #(length);
          @(negedge hclk);
          hresetn = 1'b1;
        end
      end
    join
    if (core && !bus && r_status[0] != S_DONE) fail({what, ": the AHB read did not end"});
    else if (core && !bus) note($sformatf("%s: the AHB read ended with %s", what, r_resp[0] ? "ERROR" : "OKAY"));
    if (bus && r_status[0] == S_DONE) fail({what, ": the AHB read ended inside the hclk reset"});
    events_idle();
  endtask

  task automatic test_reset_assertion();
    int events_total;
    int target;
    logic [95:0] beat;
    events_total = 0;
    load_case("resets");
    power_on();
    enable_irq();
    load_tables(0);
    ready_mode = READY_RANDOM;

    // frame 0, whose interrupt stays pending
    load_kernel(0);
    set_frame_config(0);
    send_frame_events(0, 0);
    events_total += int'(rec(0, R_EVENT_COUNT));
    settle_events();
    irq_allowed++;
    expect_result(0);
    close_frame();
    wait_results(1, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(0, 1, events_total, "frame 0");
    check_flags(0, 32'h0, "frame 0");
    keep_interrupt("frame 0");

    // core reset alone, while an empty frame's result is held
    ready_mode = READY_HOLD;
    close_frame();
    wait_offer("empty frame");
    beat = events_mem[int'(rec(1, R_EVENT_START))];
    assert_in_traffic(1'b1, 1'b0, beat, events_total);
    repeat (6) @(negedge hclk);
    reg_check(A_STATUS, 32'h4, 32'h1F07, "STATUS after core_rst_n alone");
    reg_check(A_IRQ, 32'h3, 32'hFFFF_FFFF, "IRQ register kept through core_rst_n alone");
    wait_core_ready();
    reg_check(A_EVENT_COUNT, 32'h0, 32'hFFFF_FFFF, "EVENT_COUNT after an event offered through the core reset");

    // hclk reset alone, while frame 1's result is held
    events_total = 0;
    load_tables(int'(rec(1, R_TABLE_SET)));
    load_kernel(1);
    set_frame_config(1);
    send_frame_events(1, 0);
    events_total += int'(rec(1, R_EVENT_COUNT));
    settle_events();
    close_frame();
    wait_offer("frame 1");
    assert_in_traffic(1'b0, 1'b1, beat, events_total);
    repeat (2) @(negedge hclk);
    reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ register after hresetn alone");
    enable_irq();
    irq_allowed++;
    expect_result(1);
    target = results_done + 1;
    ready_mode = READY_RANDOM;
    wait_results(target, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(1, 1, events_total, "frame 1 across hresetn");
    check_flags(1, 32'h0, "frame 1 across hresetn");
    keep_interrupt("frame 1");

    // both resets together, while the next frame's result is held
    ready_mode = READY_HOLD;
    close_frame();
    wait_offer("frame after frame 1");
    assert_in_traffic(1'b1, 1'b1, beat, events_total);
    repeat (6) @(negedge hclk);
    reg_check(A_IRQ, 32'h0, 32'hFFFF_FFFF, "IRQ after both resets");
    reg_check(A_CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG after both resets");
    reg_check(A_STATUS, 32'h4, 32'h1F07, "STATUS after both resets");
    enable_irq();
    wait_core_ready();
    reg_check(A_EVENT_COUNT, 32'h0, 32'hFFFF_FFFF, "EVENT_COUNT after an event offered through both resets");

    // a clean frame after all three
    events_total = 0;
    load_tables(0);
    ready_mode = READY_RANDOM;
    run_frame(0, 1, events_total);
  endtask

  task automatic test_kernel_change();
    int events_total;
    events_total = 0;
    load_case("kernel_change");
    power_on();
    enable_irq();
    load_tables(0);
    ready_mode = READY_RANDOM;
    set_config(15, 1);
    load_kernel(0);
    set_frame_config(0);
    send_frame_events(0, 0);
    events_total += int'(rec(0, R_EVENT_COUNT));
    settle_events();
    irq_allowed++;
    expect_result(0);
    close_frame();
    set_config(15, 3);
    wait_results(1, 64'd2_000_000);
    wait_not_busy(2000);
    check_frame_registers(0, 1, events_total, "frame 0");
    check_flags(0, 32'h0, "frame 0");
    take_interrupt("frame 0");
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 1, " ns", 1);
    evt_valid = 1'b0;
    evt_data = 96'h0;
    img_ready = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    bus_ready = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_hwdata = 32'h0;
    ahb_idle();

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    watchdog_eight_lanes = (test == "k15") ? 64'd1_500_000 : (test == "frame_saturation") ? 64'd80_000_000 : 64'd400_000;
    watchdog_cycles = watchdog_eight_lanes;
    note($sformatf("test %s seed %0d", test, seed));

    case (test)
      "workload", "stalls", "asymmetric", "flat", "ratio_limits", "k15", "frame_saturation", "core_reset",
      "refusals", "resets", "reset_assertion", "kernel_change": started = 1'b1;
      default: begin
        fail({"unknown test ", test});
        finish();
      end
    endcase
  end

  // Each test starts from a process of its own, so that the simulator compiles them apart.
  initial begin
    wait (started);
    if (test == "workload") begin
      test_workload();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "stalls") begin
      test_stalls();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "asymmetric") begin
      test_asymmetric();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "flat") begin
      test_single("flat");
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "ratio_limits") begin
      test_single("ratio_limits");
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "k15") begin
      test_single("k15");
      report_pass_length();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "frame_saturation") begin
      test_single("frame_saturation");
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "core_reset") begin
      test_core_reset();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "refusals") begin
      test_refusals();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "resets") begin
      test_resets();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "reset_assertion") begin
      test_reset_assertion();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "kernel_change") begin
      test_kernel_change();
      finish();
    end
  end

  // WATCHDOG
  initial begin
    #1;
    wait (watchdog_cycles > 0);
    while (cycle < watchdog_cycles) @(posedge clk_core);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    finish();
  end

endmodule
