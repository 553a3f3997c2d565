`ifndef CIRE_DUT
`define CIRE_DUT cire
`endif

module cire_irq_tb;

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
  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_STATUS  = 12'h008;
  localparam logic [11:0] A_CONFIG  = 12'h00C;
  localparam logic [11:0] A_IRQ     = 12'h010;
  localparam logic [11:0] A_ROW     = 12'h100;
  localparam logic [11:0] A_COL     = 12'h200;
  localparam logic [11:0] A_GAUSS   = 12'h300;
  localparam logic [11:0] A_KERNEL  = 12'h400;

  localparam logic [31:0] ST_BUSY            = 32'h0001;
  localparam logic [31:0] ST_CLEARING        = 32'h0004;
  localparam logic [31:0] ST_REFUSED_BUSY    = 32'h0100;
  localparam logic [31:0] ST_REFUSED_CONFIG  = 32'h0200;
  localparam logic [31:0] ST_KERNEL_REFUSED  = 32'h0400;
  localparam logic [31:0] ST_FRAME_SATURATED = 32'h0800;
  localparam logic [31:0] ST_RATIO_SATURATED = 32'h1000;
  localparam logic [31:0] ST_FLAGS           = 32'h1F00;
  localparam logic [31:0] ST_ALL             = 32'h1F07;

  localparam logic [31:0] IRQ_PENDING      = 32'h1;
  localparam logic [31:0] IRQ_ENABLE       = 32'h2;
  localparam logic [31:0] IRQ_ERROR_ENABLE = 32'h4;
  localparam logic [31:0] IRQ_ERROR        = 32'h8;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ANY   = 2;

  localparam int BEATS = 1025;
  localparam int CLEAR_CYCLES = 512;

  // RUN STATE
  string       test;
  int          seed;
  int          errors = 0;
  longint      cycle = 0;
  longint      hedge = 0;                 // hclk rising edges so far
  longint      watchdog_cycles = 0;
  longint      watchdog_eight_lanes = 0;
  int          lanes = 0;                 // from ID, read in power_on
  bit          started = 1'b0;
  bit          monitors_on = 1'b0;
  int unsigned random_state = 32'h1;

  // Stimulus comes from the bench's own generator, so that +seed reaches every process.
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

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

  // REPORTING
  task automatic fail(string message);
    errors++;
    if (errors <= 200) $display("BENCH FAIL [%0t, cycle %0d, hclk edge %0d] %s", $realtime, cycle, hedge, message);
  endtask

  task automatic note(string message);
    $display("[%0t, cycle %0d, hclk edge %0d] %s", $realtime, cycle, hedge, message);
  endtask

  // CLOCKS
  real core_half;

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.0;
    core_half = period / 2.0;
    clk_core = 1'b0;
    forever #(core_half) clk_core = ~clk_core;
  end

  // hclk runs 7 ps slow against 20 ns, so that its phase to clk_core drifts over the run, and
  // each seed starts it at another phase.
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    hclk = 1'b0;
    #(3.7 + 0.1 * ((phase_seed * 37) % 80));
    forever begin
      hclk = 1'b1;
      #10.003;
      hclk = 1'b0;
      #10.004;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge hclk) hedge <= hedge + 1;

  // CASE DATA
  string       case_dir;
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
  localparam int R_FLAGS        = 11;
  localparam int R_REPEAT       = 14;
  localparam int R_BEAT_START   = 15;

  function automatic logic [63:0] rec(int frame, int field);
    return frames_mem[16 * (frame + 1) + field];
  endfunction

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
  endtask

  // IRQ HISTORY AND RULE
  // irq is sampled at each falling edge of hclk, so entry e holds its value after rising edge e.
  localparam int HISTORY = 32768;
  localparam int RULE_LOW  = 0;
  localparam int RULE_HIGH = 1;
  localparam int RULE_ANY  = 2;

  logic  irq_after [0:HISTORY-1];
  int    irq_rule = RULE_ANY;
  string irq_reason = "";
  int    rule_misses = 0;                 // reported once for each rule setting

  function automatic logic irq_at(longint edge_number);
    return irq_after[int'(edge_number % longint'(HISTORY))];
  endfunction

  task automatic set_rule(int rule, string reason);
    if (rule_misses > 1) note($sformatf("irq broke the previous rule on %0d hclk edges", rule_misses));
    irq_rule = rule;
    irq_reason = reason;
    rule_misses = 0;
  endtask

  task automatic rule_miss(string message);
    rule_misses++;
    if (rule_misses == 1) fail(message);
  endtask

  always @(negedge hclk) begin
    irq_after[int'(hedge % longint'(HISTORY))] = irq;
    if (monitors_on) begin
      if ($isunknown(irq)) fail("irq unknown after reset");
      else if (!hresetn && irq) fail("irq high while hresetn is asserted");
      else if (hresetn && irq_rule == RULE_LOW && irq) rule_miss({"irq high: ", irq_reason});
      else if (hresetn && irq_rule == RULE_HIGH && !irq) rule_miss({"irq low: ", irq_reason});
    end
  end

  // Returns once the falling edge after rising edge edge_number has been sampled.
  task automatic wait_edge(longint edge_number);
    while (hedge <= edge_number) @(posedge hclk);
    #0.1;
  endtask

  // EVENT LINK
  task automatic send_event(logic [95:0] data);
    @(negedge clk_core);
    evt_valid = 1'b1;
    evt_data = data;
    while (!evt_ready) @(negedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic events_idle();
    @(negedge clk_core);
    evt_valid = 1'b0;
    evt_data = {random_word(), random_word(), random_word()};
  endtask

  // IMAGE LINK MONITOR
  bit          image_hold = 1'b0;
  int          model_frame = -1;          // frame of the case whose beats are expected, else -1
  logic [15:0] header_frame_number = 16'h0;
  logic [15:0] header_iterations = 16'h0;
  int          beat_index = 0;
  int          results_done = 0;
  int          beat_errors = 0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data = 64'h0;
  logic        previous_last = 1'b0;

  task automatic check_beat();
    logic [63:0] expected;
    if (beat_index == 0) begin
      if (img_data[63:48] !== header_frame_number || img_data[31:16] !== header_iterations)
        fail($sformatf("header %016h: frame number %0d and iterations %0d expected", img_data,
                       header_frame_number, header_iterations));
    end
    if (model_frame >= 0) begin
      expected = beats_mem[int'(rec(model_frame, R_BEAT_START)) + beat_index];
      if (beat_index == 0) expected[63:48] = header_frame_number;
      if (img_data !== expected) begin
        beat_errors++;
        if (beat_errors <= 4)
          fail($sformatf("beat %0d: expected %016h got %016h", beat_index, expected, img_data));
      end
    end
    if (img_last !== (beat_index == BEATS - 1)) fail($sformatf("beat %0d: img_last %b", beat_index, img_last));
    beat_index++;
    if (beat_index == BEATS) begin
      if (model_frame >= 0) note($sformatf("result of %0d beats taken, %0d differ from the model", BEATS, beat_errors));
      else note($sformatf("result of %0d beats taken", BEATS));
      beat_index = 0;
      beat_errors = 0;
      results_done++;
    end
  endtask

  always @(negedge clk_core) begin
    if (!monitors_on || !core_rst_n) begin
      if (monitors_on && img_valid) fail("img_valid high while core_rst_n is asserted");
      img_ready = monitors_on ? 1'b0 : 1'(random_word());
      previous_valid = 1'b0;
      beat_index = 0;
    end else begin
      if (previous_valid && !previous_ready) begin
        if (!img_valid) fail("img_valid fell before its beat was taken");
        else if (img_data !== previous_data || img_last !== previous_last)
          fail("img_data or img_last changed while img_ready was low");
      end
      img_ready = !image_hold;
      if (img_valid && img_ready) check_beat();
      previous_valid = img_valid;
      previous_ready = img_ready;
      previous_data = img_data;
      previous_last = img_last;
    end
  end

  // The limit is given for eight lanes.
  task automatic wait_results(int count, longint eight_lane_limit);
    longint start;
    longint limit;
    limit = lane_scaled(eight_lane_limit);
    start = cycle;
    while (results_done < count && cycle - start < limit) @(posedge clk_core);
    if (results_done < count) fail($sformatf("no result after %0d cycles", limit));
  endtask

  // AHB-LITE MASTER
  localparam int AHB_MAX = 40;

  logic [11:0] q_addr   [0:AHB_MAX-1];
  logic        q_write  [0:AHB_MAX-1];
  logic [31:0] q_wdata  [0:AHB_MAX-1];
  int          q_expect [0:AHB_MAX-1];
  string       q_what   [0:AHB_MAX-1];
  logic        r_resp   [0:AHB_MAX-1];
  logic [31:0] r_rdata  [0:AHB_MAX-1];
  int          r_waits  [0:AHB_MAX-1];
  bit          r_done   [0:AHB_MAX-1];
  longint      r_address_edge [0:AHB_MAX-1];   // rising edge that ends the address phase
  longint      r_end_edge     [0:AHB_MAX-1];   // rising edge that ends the data phase
  int          q_count = 0;
  bit          bus_ready = 1'b1;
  bit          ahb_go = 1'b0;
  bit          start_now = 1'b0;

  assign ahb_hready = bus_ready;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random_word());
    ahb_hwrite = 1'(random_word());
    ahb_hsize = 3'd2;
  endtask

  function automatic void ahb_push(logic [11:0] addr, logic write, logic [31:0] wdata, int expect_resp, string what);
    q_addr[q_count] = addr;
    q_write[q_count] = write;
    q_wdata[q_count] = wdata;
    q_expect[q_count] = expect_resp;
    q_what[q_count] = what;
    q_count++;
  endfunction

  // Runs the queued transfers back to back and checks each. Signals change at the falling edge
  // of hclk; HREADYOUT seen there decides the next rising edge. With start_now set the first
  // address goes out at the current falling edge, which is where hresetn has just been released.
  // The checks wait a moment, so that the irq sample of that falling edge has been taken.
  task automatic ahb_run();
    ahb_go = 1'b1;
    wait (!ahb_go);
    #0.1;
    for (int n = 0; n < q_count; n++) ahb_check(n);
  endtask

  initial begin
    int present;
    int upcoming;
    int data;
    int waits;
    bit accepted;
    bit error_first;
    bit ready_now;
    forever begin
      wait (ahb_go);
      present = -1;
      upcoming = 0;
      data = -1;
      waits = 0;
      accepted = 1'b1;
      error_first = 1'b0;
      for (int i = 0; i < q_count; i++) begin
        r_done[i] = 1'b0;
        r_resp[i] = 1'b0;
        r_rdata[i] = 32'h0;
        r_waits[i] = 0;
        r_address_edge[i] = 0;
        r_end_edge[i] = 0;
      end
      forever begin
        if (start_now) start_now = 1'b0;
        else @(negedge hclk);
        if (!hresetn) begin
          ahb_idle();
          bus_ready = 1'b1;
          break;
        end

        ready_now = data >= 0 ? ahb_hreadyout : 1'b1;
        bus_ready = ready_now;
        if (accepted) begin
          present = upcoming < q_count ? upcoming : -1;
          if (upcoming < q_count) upcoming++;
        end
        if (present >= 0) begin
          ahb_hsel = 1'b1;
          ahb_haddr = q_addr[present];
          ahb_htrans = 2'b10;
          ahb_hwrite = q_write[present];
          ahb_hsize = 3'd2;
        end else begin
          ahb_idle();
        end
        ahb_hwdata = (data >= 0 && q_write[data]) ? q_wdata[data] : random_word();

        if (data >= 0) begin
          if (ahb_hreadyout) begin
            if (ahb_hresp && !error_first) fail($sformatf("AHB %03h: one-cycle ERROR response", q_addr[data]));
            r_resp[data] = ahb_hresp;
            r_rdata[data] = ahb_hrdata;
            r_waits[data] = waits;
            r_done[data] = 1'b1;
            r_end_edge[data] = hedge + 1;
            error_first = 1'b0;
          end else begin
            if (ahb_hresp) error_first = 1'b1;
            waits++;
            if (waits > 400) begin
              fail($sformatf("%s: no response after 400 hclk cycles", q_what[data]));
              ahb_idle();
              bus_ready = 1'b1;
              break;
            end
          end
        end

        accepted = ready_now;
        if (ready_now) begin
          if (present >= 0) r_address_edge[present] = hedge + 1;
          data = present;
          waits = 0;
        end
        if (data < 0 && present < 0 && upcoming >= q_count) break;
      end
      ahb_go = 1'b0;
    end
  end

  function automatic bit behind_irq_write(int n);
    return n > 0 && q_addr[n - 1] == A_IRQ && q_write[n - 1] && r_done[n - 1] && !r_resp[n - 1];
  endfunction

  // Response, wait states and, for a plain IRQ read, the level of irq. The read returns the IRQ
  // bits as they stood before the edge that ends its address phase, and irq takes its value
  // from the same bits on that edge, so the two must agree.
  task automatic ahb_check(int n);
    logic expected_irq;
    if (!r_done[n]) begin
      if (q_expect[n] != ANY) fail({q_what[n], ": did not complete"});
      return;
    end
    if (q_expect[n] != ANY && r_resp[n] != q_expect[n][0])
      fail($sformatf("%s: %s %03h expected %s, got %s", q_what[n], q_write[n] ? "write" : "read", q_addr[n],
                     q_expect[n] == OKAY ? "OKAY" : "ERROR", r_resp[n] ? "ERROR" : "OKAY"));
    if (r_resp[n]) begin
      if (!q_write[n] && r_rdata[n] !== 32'h0) fail($sformatf("%s: ERROR read returned %08h", q_what[n], r_rdata[n]));
      return;
    end
    if (q_addr[n] != A_IRQ) begin
      if (r_waits[n] == 0) fail({q_what[n], ": core-side access ended with no wait state"});
      return;
    end
    if (!q_write[n] && behind_irq_write(n)) begin
      if (r_waits[n] != 1) fail($sformatf("%s: read right behind an IRQ write took %0d wait states", q_what[n], r_waits[n]));
      return;
    end
    if (r_waits[n] != 0) fail($sformatf("%s: IRQ access took %0d wait states", q_what[n], r_waits[n]));
    if (!q_write[n]) begin
      expected_irq = (r_rdata[n][0] & r_rdata[n][1]) | r_rdata[n][3];
      if (irq_at(r_address_edge[n]) !== expected_irq)
        fail($sformatf("%s: IRQ read %08h at edge %0d, but irq was %b after that edge", q_what[n], r_rdata[n],
                       r_address_edge[n], irq_at(r_address_edge[n])));
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, string what);
    q_count = 0;
    ahb_push(addr, 1'b1, data, OKAY, what);
    ahb_run();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input string what);
    q_count = 0;
    ahb_push(addr, 1'b0, 32'h0, OKAY, what);
    ahb_run();
    data = r_rdata[0];
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
  endtask

  task automatic irq_check(logic [31:0] expected, string what);
    reg_check(A_IRQ, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic status_check(logic [31:0] expected, logic [31:0] mask, string what);
    reg_check(A_STATUS, expected, mask, what);
  endtask

  // IRQ write with a read right behind it. data_end is the edge that ends the write's data phase.
  task automatic irq_write(logic [31:0] value, logic [31:0] expected, string what, output longint data_end);
    q_count = 0;
    ahb_push(A_IRQ, 1'b1, value, OKAY, {what, ": IRQ write"});
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, {what, ": IRQ read right behind the write"});
    ahb_run();
    if (r_rdata[1] !== expected)
      fail($sformatf("%s: IRQ write of %08h reads back %08h, expected %08h", what, value, r_rdata[1], expected));
    data_end = r_end_edge[0];
  endtask

  // A write to the IRQ register changes bits 0 to 2 on the edge after its data phase, and irq
  // follows on the edge after that.
  task automatic irq_step(longint data_end, logic old_level, logic new_level, string what);
    wait_edge(data_end + 3);
    for (longint e = data_end - 1; e <= data_end + 1; e++)
      if (irq_at(e) !== old_level)
        fail($sformatf("%s: irq %b after edge %0d, expected %b until the second edge after the data phase (%0d)",
                       what, irq_at(e), e, old_level, data_end));
    for (longint e = data_end + 2; e <= data_end + 3; e++)
      if (irq_at(e) !== new_level)
        fail($sformatf("%s: irq %b after edge %0d, expected %b from the second edge after the data phase (%0d)",
                       what, irq_at(e), e, new_level, data_end));
  endtask

  // A core-side access with an IRQ read right behind it; the read's address phase ends on the
  // edge that ends the access.
  task automatic access_then_irq(logic [11:0] addr, logic write, logic [31:0] wdata, logic [31:0] expected,
                                 string what, output longint address_edge, output longint end_edge);
    q_count = 0;
    ahb_push(addr, write, wdata, OKAY, what);
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, {what, ": IRQ read right behind"});
    ahb_run();
    if (r_rdata[1] !== expected)
      fail($sformatf("%s: IRQ read right behind reads %08h, expected %08h", what, r_rdata[1], expected));
    address_edge = r_address_edge[0];
    end_edge = r_end_edge[0];
  endtask

  // First edge from first_edge on after which irq reads level, or -1.
  function automatic longint irq_change(longint first_edge, longint last_edge, logic level);
    for (longint e = first_edge; e <= last_edge; e++)
      if (irq_at(e) === level) return e;
    return -1;
  endfunction

  // An error flag that sets on the core edge that answers an access cannot reach irq before the
  // third hclk edge after the access's address phase, and irq is high once the access has ended.
  task automatic error_rise(longint address_edge, longint end_edge, string what);
    wait_edge(end_edge + 1);
    for (longint e = address_edge; e <= address_edge + 2; e++)
      if (irq_at(e) !== 1'b0)
        fail($sformatf("%s: irq high after edge %0d, within two edges of the address phase (%0d)", what, e, address_edge));
    if (irq_at(end_edge) !== 1'b1)
      fail($sformatf("%s: irq low after edge %0d, where the access ended", what, end_edge));
    else
      note($sformatf("%s: irq rose on edge %0d after the address phase, the access ended on edge %0d", what,
                     irq_change(address_edge, end_edge, 1'b1) - address_edge, end_edge - address_edge));
  endtask

  task automatic error_fall(longint address_edge, longint end_edge, string what);
    wait_edge(end_edge + 1);
    for (longint e = address_edge; e <= address_edge + 2; e++)
      if (irq_at(e) !== 1'b1)
        fail($sformatf("%s: irq low after edge %0d, within two edges of the address phase (%0d)", what, e, address_edge));
    if (irq_at(end_edge) !== 1'b0)
      fail($sformatf("%s: irq high after edge %0d, where the clearing write ended", what, end_edge));
    else
      note($sformatf("%s: irq fell on edge %0d after the address phase, the write ended on edge %0d", what,
                     irq_change(address_edge, end_edge, 1'b0) - address_edge, end_edge - address_edge));
  endtask

  // Refused access with ERROR_ENABLE at 1 and no interrupt raised before it.
  task automatic raise_error(logic [11:0] addr, logic write, logic [31:0] wdata, logic [31:0] irq_bits,
                             string what);
    longint address_edge;
    longint end_edge;
    set_rule(RULE_ANY, "");
    access_then_irq(addr, write, wdata, irq_bits | IRQ_ERROR, what, address_edge, end_edge);
    error_rise(address_edge, end_edge, what);
    set_rule(RULE_HIGH, {"error flagged and enabled after ", what});
  endtask

  // STATUS write of ones that clears the last error flag, with nothing else holding irq.
  task automatic clear_error(logic [31:0] flags, logic [31:0] irq_bits, string what);
    longint address_edge;
    longint end_edge;
    set_rule(RULE_ANY, "");
    access_then_irq(A_STATUS, 1'b1, flags, irq_bits, what, address_edge, end_edge);
    error_fall(address_edge, end_edge, what);
    set_rule(RULE_LOW, {"no source left after ", what});
    status_check(32'h0, ST_FLAGS, {what, ": STATUS flags"});
  endtask

  // RESETS
  longint core_release_cycle = 0;

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!evt_ready && waited < 4 * CLEAR_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (!evt_ready) fail("evt_ready did not rise after the frame clear");
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(A_STATUS, status, "STATUS poll");
      polls++;
    end while (status[0] && polls < 400);
    if (status[0]) fail("ENGINE_BUSY did not fall");
  endtask

  // Every lane-dependent bound follows the lane count in ID, so a run stops here without 4 or 8
  // lanes. This read drives the bus itself and draws no random numbers, and it ends within the
  // frame clear, so a run that waits for the clear goes on exactly as without it.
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

  // Random inputs and no checks until both resets have acted, since the block starts from any state.
  task automatic power_on(bit wait_clear);
    monitors_on = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    bus_ready = 1'b1;
    repeat (6) begin
      @(negedge clk_core);
      evt_valid = 1'(random_word());
      evt_data = {random_word(), random_word(), random_word()};
      ahb_hsel = 1'(random_word());
      ahb_haddr = 12'(random_word());
      ahb_htrans = 2'(random_word());
      ahb_hwrite = 1'(random_word());
      ahb_hsize = 3'(random_word());
      ahb_hwdata = random_word();
      bus_ready = 1'(random_word());
      scan_in = 16'(random_word());
    end
    #1.3;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    evt_valid = 1'b0;
    ahb_idle();
    bus_ready = 1'b1;
    #1.0;
    monitors_on = 1'b1;
    set_rule(RULE_LOW, "no interrupt source after reset");
    check_reset_outputs(1'b1, 1'b1, "power-on reset");
    fork
      begin
        #(160.0 + 20.0 * random_range(0, 3));
        @(negedge clk_core);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        #(160.0 + 20.0 * random_range(0, 3));
        @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    repeat (6) @(negedge hclk);
    read_lanes();
    if (wait_clear) wait_core_ready();
  endtask

  task automatic check_reset_outputs(bit core, bit bus, string what);
    if (core && evt_ready !== 1'b0) fail({what, ": evt_ready not 0 once core_rst_n fell"});
    if (core && img_valid !== 1'b0) fail({what, ": img_valid not 0 once core_rst_n fell"});
    if (bus && ahb_hreadyout !== 1'b1) fail({what, ": ahb_hreadyout not 1 once hresetn fell"});
    if (bus && ahb_hresp !== 1'b0) fail({what, ": ahb_hresp not OKAY once hresetn fell"});
    if (bus && irq !== 1'b0) fail({what, ": irq not 0 once hresetn fell"});
  endtask

  // Core reset alone during ERROR, asserted offset ns after a rising edge of hclk, under a stream
  // of IRQ reads. Reads whose address phase ends on edge 1 or 2 after the assertion still see
  // the error and later ones do not; irq falls on edge 3 or 4, unless a pending and enabled
  // result holds it.
  task automatic core_reset_in_error(real offset, logic [31:0] kept_bits, string what);
    longint asserted;
    bit result_holds;
    result_holds = kept_bits[0] && kept_bits[1];
    fork
      begin
        q_count = 0;
        for (int i = 0; i < 28; i++) ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, {what, ": IRQ read across the core reset"});
        ahb_run();
      end
      begin
        @(negedge hclk);
        repeat (3) @(posedge hclk);
        #(offset);
        set_rule(result_holds ? RULE_HIGH : RULE_ANY, {what, ": a pending and enabled result"});
        core_rst_n = 1'b0;
        asserted = hedge;
        #1.0;
        check_reset_outputs(1'b1, 1'b0, what);
        #(160.0 + 2.5 * random_range(0, 8));
        @(negedge clk_core);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
    join
    for (int i = 0; i < 28; i++) begin
      logic [31:0] expected;
      expected = kept_bits | ((r_address_edge[i] <= asserted + 2) ? IRQ_ERROR : 32'h0);
      if (r_rdata[i] !== expected)
        fail($sformatf("%s: IRQ read at edge %0d after the assertion reads %08h, expected %08h", what,
                       r_address_edge[i] - asserted, r_rdata[i], expected));
    end
    wait_edge(asserted + 5);
    if (irq_at(asserted + 1) !== 1'b1 || irq_at(asserted + 2) !== 1'b1)
      fail($sformatf("%s: irq fell before the third hclk edge after the core reset", what));
    if (irq_at(asserted + 4) !== result_holds || irq_at(asserted + 5) !== result_holds)
      fail($sformatf("%s: irq %b after the fourth hclk edge after the core reset, expected %b", what,
                     irq_at(asserted + 4), result_holds));
    else if (!result_holds)
      note($sformatf("%s: irq fell on edge %0d after the assertion", what, irq_change(asserted, asserted + 5, 1'b0) - asserted));
    set_rule(result_holds ? RULE_HIGH : RULE_LOW, {what, ": STATUS cleared by the core reset"});
    repeat (6) @(negedge hclk);
    irq_check(kept_bits, {what, ": IRQ after the core reset"});
    status_check(ST_CLEARING, ST_ALL, {what, ": STATUS after the core reset"});
  endtask

  // hresetn alone, asserted offset ns after a rising edge and released on a falling edge, where the
  // first transfer after it starts.
  longint hreset_release_edge = 0;

  task automatic hreset_pulse(real offset, string what);
    @(negedge hclk);
    repeat (2) @(posedge hclk);
    #(offset);
    set_rule(RULE_LOW, {what, ": hresetn clears the IRQ register"});
    hresetn = 1'b0;
    #1.0;
    check_reset_outputs(1'b0, 1'b1, what);
    #(160.0 + 20.0 * random_range(0, 2));
    @(negedge hclk);
    hresetn = 1'b1;
    hreset_release_edge = hedge;
    start_now = 1'b1;
  endtask

  task automatic check_first_access(string what);
    if (r_address_edge[0] != hreset_release_edge + 1)
      fail($sformatf("%s: first address phase ended on edge %0d after the release, not the first", what,
                     r_address_edge[0] - hreset_release_edge));
  endtask

  // SETUP FROM A CASE
  task automatic load_tables(int set);
    for (int burst = 0; burst < 20; burst++) begin
      q_count = 0;
      for (int n = 0; n < 8; n++) begin
        int index;
        logic [11:0] addr;
        index = 8 * burst + n;
        if (index < 64) addr = A_ROW + 12'(4 * index);
        else if (index < 128) addr = A_COL + 12'(4 * (index - 64));
        else addr = A_GAUSS + 12'(4 * (index - 128));
        ahb_push(addr, 1'b1, tables_mem[160 * set + index], OKAY, "table write");
      end
      ahb_run();
    end
  endtask

  task automatic load_frame_setup(int frame);
    int first;
    load_tables(int'(rec(frame, R_TABLE_SET)));
    first = int'(rec(frame, R_KERNEL_START));
    for (int n = 0; n < int'(rec(frame, R_KERNEL_COUNT)); n++)
      reg_write(A_KERNEL + 12'(4 * kernel_mem[first + n][23:16]), {16'h0, kernel_mem[first + n][15:0]}, "kernel write");
    reg_write(A_CONFIG, {16'h0, 8'(rec(frame, R_ITERATIONS)), 4'h0, 4'(rec(frame, R_K))}, "CONFIG write");
  endtask

  // TESTS
  task automatic test_register();
    longint data_end;
    longint address_edge;
    longint end_edge;
    power_on(1'b1);
    irq_check(32'h0, "IRQ after reset");

    // enable bit, read back right behind each write
    irq_write(32'h4, 32'h4, "ERROR_ENABLE set", data_end);
    irq_check(32'h4, "ERROR_ENABLE kept");
    irq_write(32'hC, 32'h4, "bit 3 written with ERROR_ENABLE", data_end);
    irq_write(32'h8, 32'h0, "bit 3 written alone", data_end);
    irq_write(32'hFFFF_FFF6, 32'h6, "unused bits written", data_end);
    irq_write(32'h2, 32'h2, "ERROR_ENABLE cleared, ENABLE kept", data_end);
    irq_write(32'h0, 32'h0, "all cleared", data_end);

    // back-to-back IRQ writes
    q_count = 0;
    ahb_push(A_IRQ, 1'b1, 32'h4, OKAY, "first of three IRQ writes");
    ahb_push(A_IRQ, 1'b1, 32'h0, OKAY, "second of three IRQ writes");
    ahb_push(A_IRQ, 1'b1, 32'h4, OKAY, "third of three IRQ writes");
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, "IRQ read right behind three writes");
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, "second IRQ read behind three writes");
    ahb_run();
    if (r_rdata[3] !== 32'h4 || r_rdata[4] !== 32'h4)
      fail($sformatf("three IRQ writes read back %08h then %08h, expected 00000004", r_rdata[3], r_rdata[4]));
    irq_write(32'h0, 32'h0, "ERROR_ENABLE cleared", data_end);

    // an error flagged with ERROR_ENABLE at 0 leaves irq and IRQ as in release 2.0
    access_then_irq(A_CONTROL, 1'b1, 32'h1, 32'h0, "CLOSE with CONFIG at 0, ERROR_ENABLE 0", address_edge, end_edge);
    status_check(ST_REFUSED_CONFIG, ST_ALL, "STATUS after a CLOSE with CONFIG at 0");
    repeat (8) @(negedge hclk);
    irq_check(32'h0, "IRQ with an error flagged and ERROR_ENABLE 0");
    irq_write(32'h8, 32'h0, "bit 3 written with an error flagged", data_end);
    irq_write(32'h2, 32'h2, "ENABLE alone with an error flagged", data_end);
    repeat (8) @(negedge hclk);
    irq_check(32'h2, "IRQ with ENABLE alone and an error flagged");

    // enable and disable while the error stays flagged
    set_rule(RULE_ANY, "");
    irq_write(32'h4, 32'hC, "ERROR_ENABLE set over a flagged error", data_end);
    irq_step(data_end, 1'b0, 1'b1, "ERROR_ENABLE set over a flagged error");
    set_rule(RULE_HIGH, "error flagged and enabled");
    irq_write(32'hC, 32'hC, "bit 3 written while ERROR reads 1", data_end);
    irq_write(32'h4, 32'hC, "ERROR_ENABLE written again", data_end);
    repeat (6) @(negedge hclk);
    set_rule(RULE_ANY, "");
    irq_write(32'h8, 32'h0, "ERROR_ENABLE cleared over a flagged error", data_end);
    irq_step(data_end, 1'b1, 1'b0, "ERROR_ENABLE cleared over a flagged error");
    set_rule(RULE_LOW, "error flagged, ERROR_ENABLE 0");
    repeat (6) @(negedge hclk);
    irq_check(32'h0, "IRQ after ERROR_ENABLE cleared");
    set_rule(RULE_ANY, "");
    irq_write(32'h6, 32'hE, "ERROR_ENABLE and ENABLE set over a flagged error", data_end);
    irq_step(data_end, 1'b0, 1'b1, "ERROR_ENABLE and ENABLE set over a flagged error");
    set_rule(RULE_HIGH, "error flagged and enabled");

    // STATUS writes of zeros and of other flags leave the error
    reg_write(A_STATUS, 32'h0, "STATUS write of zeros");
    reg_write(A_STATUS, ST_FLAGS & ~ST_REFUSED_CONFIG, "STATUS write of the other flags");
    repeat (6) @(negedge hclk);
    irq_check(32'hE, "IRQ after STATUS writes that clear no set flag");
    status_check(ST_REFUSED_CONFIG, ST_ALL, "STATUS after writes that clear no set flag");

    // cleared by the STATUS write of one
    clear_error(ST_REFUSED_CONFIG, 32'h6, "STATUS write of one to CLOSE_REFUSED_CONFIG");
    repeat (8) @(negedge hclk);
    irq_check(32'h6, "IRQ after the clear");

    // raised with ERROR_ENABLE at 1, then cleared by ERROR_ENABLE alone
    raise_error(A_CONTROL, 1'b1, 32'h1, 32'h6, "CLOSE with CONFIG at 0, ERROR_ENABLE 1");
    set_rule(RULE_ANY, "");
    irq_write(32'h2, 32'h2, "ERROR_ENABLE cleared", data_end);
    irq_step(data_end, 1'b1, 1'b0, "ERROR_ENABLE cleared");
    set_rule(RULE_LOW, "error flagged, ERROR_ENABLE 0");
    reg_write(A_STATUS, ST_FLAGS, "STATUS clear with ERROR_ENABLE 0");

    // an IRQ write right behind the refused CLOSE that flags the error
    set_rule(RULE_ANY, "");
    q_count = 0;
    ahb_push(A_CONTROL, 1'b1, 32'h1, OKAY, "CLOSE with CONFIG at 0");
    ahb_push(A_IRQ, 1'b1, 32'h4, OKAY, "IRQ write right behind the CLOSE");
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, "IRQ read behind them");
    ahb_run();
    if (r_rdata[2] !== 32'hC) fail($sformatf("IRQ reads %08h after an enable written right behind a refused CLOSE", r_rdata[2]));
    data_end = r_end_edge[1];
    wait_edge(data_end + 3);
    if (irq_at(data_end + 2) !== 1'b1) fail("irq low two edges after an enable written behind a refused CLOSE");
    set_rule(RULE_HIGH, "error flagged and enabled");
    clear_error(ST_FLAGS, 32'h4, "STATUS write of ones");
    status_check(32'h0, ST_ALL, "STATUS at the end");
  endtask

  task automatic test_sources();
    longint data_end;
    longint address_edge;
    longint end_edge;
    logic [31:0] value;
    logic [31:0] status;
    power_on(1'b0);

    // CLOSE_REFUSED_BUSY: a CLOSE during the frame clear after reset
    irq_write(32'h4, 32'h4, "ERROR_ENABLE set during the frame clear", data_end);
    reg_write(A_CONFIG, 32'h0000_0101, "CONFIG K 1, one iteration");
    status_check(ST_CLEARING, ST_ALL, "STATUS before the CLOSE in the frame clear");
    raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, "CLOSE during the frame clear");
    reg_read(A_STATUS, status, "STATUS after the CLOSE in the frame clear");
    if ((status & ST_ALL) !== (ST_CLEARING | ST_REFUSED_BUSY))
      fail($sformatf("STATUS %08h after a CLOSE in the frame clear, expected CLEARING and CLOSE_REFUSED_BUSY", status));
    clear_error(ST_REFUSED_BUSY, 32'h4, "STATUS write of one to CLOSE_REFUSED_BUSY");
    wait_core_ready();

    // CLOSE_REFUSED_CONFIG, K and then the iteration count at 0
    reg_write(A_CONFIG, 32'h0000_0100, "CONFIG K 0");
    raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, "CLOSE with K 0");
    status_check(ST_REFUSED_CONFIG, ST_ALL, "STATUS after a CLOSE with K 0");
    clear_error(ST_REFUSED_CONFIG, 32'h4, "STATUS write of one to CLOSE_REFUSED_CONFIG");
    reg_write(A_CONFIG, 32'h0000_0003, "CONFIG iterations 0");
    raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, "CLOSE with no iterations");
    status_check(ST_REFUSED_CONFIG, ST_ALL, "STATUS after a CLOSE with no iterations");
    clear_error(ST_REFUSED_CONFIG | ST_REFUSED_BUSY, 32'h4, "STATUS write of ones to both CLOSE flags");

    // an accepted CLOSE of the empty frame, whose result is held on the link
    reg_write(A_KERNEL, 32'h0000_4000, "kernel tap");
    reg_write(A_CONFIG, 32'h0000_0101, "CONFIG K 1, one iteration");
    image_hold = 1'b1;
    header_frame_number = 16'd1;
    header_iterations = 16'd1;
    access_then_irq(A_CONTROL, 1'b1, 32'h1, 32'h4, "accepted CLOSE", address_edge, end_edge);
    status_check(ST_BUSY, ST_FLAGS | ST_BUSY, "STATUS after the accepted CLOSE");

    // CLOSE_REFUSED_BUSY: a second CLOSE
    raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, "CLOSE while ENGINE_BUSY");
    status_check(ST_BUSY | ST_REFUSED_BUSY, ST_FLAGS | ST_BUSY, "STATUS after a CLOSE while busy");
    clear_error(ST_REFUSED_BUSY, 32'h4, "STATUS write of one to CLOSE_REFUSED_BUSY");

    // KERNEL_REFUSED: a write, then a read
    raise_error(A_KERNEL, 1'b1, 32'h0000_1234, 32'h4, "kernel write while ENGINE_BUSY");
    status_check(ST_BUSY | ST_KERNEL_REFUSED, ST_FLAGS | ST_BUSY, "STATUS after a kernel write while busy");
    clear_error(ST_KERNEL_REFUSED, 32'h4, "STATUS write of one to KERNEL_REFUSED");
    raise_error(A_KERNEL + 12'h014, 1'b0, 32'h0, 32'h4, "kernel read while ENGINE_BUSY");
    if (r_rdata[0] !== 32'h0) fail($sformatf("kernel read while busy returned %08h", r_rdata[0]));
    status_check(ST_BUSY | ST_KERNEL_REFUSED, ST_FLAGS | ST_BUSY, "STATUS after a kernel read while busy");
    clear_error(ST_KERNEL_REFUSED, 32'h4, "STATUS write of one to KERNEL_REFUSED");
    status_check(ST_BUSY, ST_BUSY, "ENGINE_BUSY still set by the held result");

    // the result with ENABLE at 0 raises no interrupt
    image_hold = 1'b0;
    wait_results(1, 64'd200_000);
    repeat (8) @(negedge hclk);
    irq_check(32'h5, "IRQ with the result pending and ENABLE 0");

    // result and error together, the result cleared first
    set_rule(RULE_ANY, "");
    irq_write(32'h6, 32'h7, "ENABLE set over a pending result", data_end);
    irq_step(data_end, 1'b0, 1'b1, "ENABLE set over a pending result");
    set_rule(RULE_HIGH, "result pending and enabled");
    wait_not_busy();
    reg_write(A_CONFIG, 32'h0, "CONFIG cleared");
    access_then_irq(A_CONTROL, 1'b1, 32'h1, 32'hF, "CLOSE with CONFIG at 0 over a pending result", address_edge, end_edge);
    irq_write(32'h7, 32'hE, "pending result cleared with an error flagged", data_end);
    repeat (8) @(negedge hclk);
    set_rule(RULE_HIGH, "error flagged and enabled");
    irq_check(32'hE, "IRQ with the error alone");
    clear_error(ST_REFUSED_CONFIG, 32'h6, "STATUS write of one after the result was cleared");

    // the refused kernel write was dropped
    reg_read(A_KERNEL, value, "kernel tap after the result");
    if (value !== 32'h0000_4000) fail($sformatf("kernel tap reads %08h after a refused write", value));
  endtask

  task automatic test_ratio();
    longint data_end;
    longint address_edge;
    longint end_edge;
    logic [31:0] value;
    int first;
    longint close_cycle;
    load_case("ratio_limits");
    power_on(1'b1);
    irq_write(32'h6, 32'h6, "ENABLE and ERROR_ENABLE set", data_end);

    // frame 1 of the case saturates its ratio in the second iteration
    load_frame_setup(1);
    first = int'(rec(1, R_EVENT_START));
    for (int n = 0; n < int'(rec(1, R_EVENT_COUNT)); n++) send_event(events_mem[first + n]);
    events_idle();
    repeat (settle_cycles()) @(posedge clk_core);
    model_frame = 1;
    header_frame_number = 16'd1;
    header_iterations = 16'(rec(1, R_ITERATIONS));
    if (rec(1, R_FLAGS) != 64'h2) fail("case frame does not saturate its ratio alone");
    access_then_irq(A_CONTROL, 1'b1, 32'h1, 32'h6, "accepted CLOSE", address_edge, end_edge);
    close_cycle = cycle;
    set_rule(RULE_ANY, "");
    while (!irq && cycle < lane_scaled(100_000)) @(negedge hclk);
    if (!irq) fail("irq did not rise for the ratio saturation");
    else note($sformatf("irq rose for the ratio saturation %0d cycles after the CLOSE", cycle - close_cycle));
    if (results_done != 0 || beat_index != 0) fail("the result was sent before the ratio saturation flagged");
    set_rule(RULE_HIGH, "ratio saturation flagged and enabled");
    irq_check(32'hE, "IRQ after the ratio saturated");
    status_check(ST_BUSY | ST_RATIO_SATURATED, ST_FLAGS | ST_BUSY, "STATUS after the ratio saturated");

    // result and error together, the error cleared first
    wait_results(1, 64'd200_000);
    repeat (8) @(negedge hclk);
    irq_check(32'hF, "IRQ with the result and the error");
    access_then_irq(A_STATUS, 1'b1, ST_RATIO_SATURATED, 32'h7, "STATUS write of one to RATIO_SATURATED",
                    address_edge, end_edge);
    set_rule(RULE_HIGH, "result pending and enabled");
    repeat (8) @(negedge hclk);
    irq_check(32'h7, "IRQ with the result alone");

    // a core reset with a result pending and enabled keeps irq high
    wait_not_busy();
    reg_write(A_CONFIG, 32'h0, "CONFIG cleared");
    access_then_irq(A_CONTROL, 1'b1, 32'h1, 32'hF, "CLOSE with CONFIG at 0 over a pending result", address_edge, end_edge);
    core_reset_in_error(11.0, 32'h7, "core reset with a pending result");
    wait_core_ready();
    set_rule(RULE_ANY, "");
    irq_write(32'h7, 32'h6, "pending result cleared", data_end);
    irq_step(data_end, 1'b1, 1'b0, "pending result cleared");
    set_rule(RULE_LOW, "nothing pending");
    reg_read(A_IRQ, value, "IRQ at the end");
  endtask

  task automatic test_core_reset();
    longint data_end;
    logic [31:0] status;
    power_on(1'b1);
    irq_write(32'h4, 32'h4, "ERROR_ENABLE set", data_end);
    for (int step = 0; step < 3; step++) begin
      string what;
      what = $sformatf("core reset %0d", step);
      raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, {what, ": CLOSE with CONFIG at 0"});
      core_reset_in_error(3.0 + 6.5 * step + 0.001 * random_range(0, 500), 32'h4, what);

      // ERROR stays 0 until a flag sets after the release
      reg_write(A_CONFIG, 32'h0000_0101, "CONFIG K 1, one iteration");
      repeat (4) @(negedge hclk);
      irq_check(32'h4, {what, ": IRQ in the frame clear"});
      raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, {what, ": CLOSE during the frame clear"});
      reg_read(A_STATUS, status, {what, ": STATUS after the CLOSE in the frame clear"});
      if ((status & ST_ALL) !== (ST_CLEARING | ST_REFUSED_BUSY))
        fail($sformatf("%s: STATUS %08h after a CLOSE in the frame clear", what, status));
      clear_error(ST_REFUSED_BUSY, 32'h4, {what, ": STATUS clear"});
      wait_core_ready();
      reg_write(A_CONFIG, 32'h0, "CONFIG cleared");
    end
  endtask

  task automatic test_hreset();
    longint data_end;
    power_on(1'b1);
    irq_write(32'h4, 32'h4, "ERROR_ENABLE set", data_end);

    // hresetn alone during ERROR; the first access after it sets ERROR_ENABLE again
    raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, "CLOSE with CONFIG at 0");
    hreset_pulse(4.5 + 0.001 * random_range(0, 500), "hresetn alone during ERROR");
    q_count = 0;
    ahb_push(A_IRQ, 1'b1, 32'h4, OKAY, "first access after hresetn: IRQ write");
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, "IRQ read right behind the first write");
    ahb_run();
    check_first_access("hresetn alone");
    if (r_rdata[1] !== 32'hC) fail($sformatf("IRQ reads %08h right behind the first write after hresetn", r_rdata[1]));
    data_end = r_end_edge[0];
    set_rule(RULE_ANY, "");
    irq_step(data_end, 1'b0, 1'b1, "ERROR_ENABLE set by the first write after hresetn");
    set_rule(RULE_HIGH, "error kept through hresetn and enabled again");
    status_check(ST_REFUSED_CONFIG, ST_ALL, "STATUS kept through hresetn");

    // hresetn alone again; the first access reads the cleared register
    hreset_pulse(13.0 + 0.001 * random_range(0, 500), "second hresetn during ERROR");
    q_count = 0;
    ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, "first access after hresetn: IRQ read");
    ahb_run();
    check_first_access("second hresetn");
    if (r_rdata[0] !== 32'h0) fail($sformatf("IRQ reads %08h as the first access after hresetn", r_rdata[0]));
    repeat (6) @(negedge hclk);
    irq_check(32'h0, "IRQ after hresetn, error still flagged");
    status_check(ST_REFUSED_CONFIG, ST_ALL, "STATUS kept through the second hresetn");
    set_rule(RULE_ANY, "");
    irq_write(32'h4, 32'hC, "ERROR_ENABLE set after hresetn", data_end);
    irq_step(data_end, 1'b0, 1'b1, "ERROR_ENABLE set after hresetn");
    set_rule(RULE_HIGH, "error flagged and enabled");

    // both resets together during ERROR
    @(negedge hclk);
    repeat (2) @(posedge hclk);
    #(7.0 + 0.001 * random_range(0, 500));
    set_rule(RULE_LOW, "both resets");
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #1.0;
    check_reset_outputs(1'b1, 1'b1, "both resets during ERROR");
    fork
      begin
        #(160.0 + 2.5 * random_range(0, 8));
        @(negedge clk_core);
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        #(160.0 + 20.0 * random_range(0, 2));
        @(negedge hclk);
        hresetn = 1'b1;
        hreset_release_edge = hedge;
        start_now = 1'b1;
        q_count = 0;
        ahb_push(A_IRQ, 1'b0, 32'h0, OKAY, "first access after both resets: IRQ read");
        ahb_run();
        check_first_access("both resets");
        if (r_rdata[0] !== 32'h0) fail($sformatf("IRQ reads %08h as the first access after both resets", r_rdata[0]));
      end
    join
    irq_write(32'h4, 32'h4, "ERROR_ENABLE set after both resets", data_end);
    repeat (8) @(negedge hclk);
    irq_check(32'h4, "IRQ after both resets, no flag");
    status_check(ST_CLEARING, ST_ALL, "STATUS after both resets");
    reg_write(A_CONFIG, 32'h0000_0101, "CONFIG K 1, one iteration");
    raise_error(A_CONTROL, 1'b1, 32'h1, 32'h4, "CLOSE during the frame clear after both resets");
    clear_error(ST_REFUSED_BUSY, 32'h4, "STATUS write of one to CLOSE_REFUSED_BUSY");
    wait_core_ready();
  endtask

  // Runs outside sign-off: 65,538 events of full weight take about 67 million cycles at eight
  // lanes. Every pixel saturates on the last event, so its flag keeps setting until that event has
  // left the rasterizer, and the checks after an event wait four event periods for that.

  task automatic test_frame_saturation();
    longint data_end;
    int repeats;
    int taken;
    load_case("frame_saturation");
    power_on(1'b1);
    irq_write(32'h4, 32'h4, "ERROR_ENABLE set", data_end);
    load_frame_setup(0);
    repeats = int'(rec(0, R_REPEAT));
    if (rec(0, R_EVENT_COUNT) != 64'h1 || rec(0, R_FLAGS) != 64'h1) fail("case frame is not one repeated event that saturates");

    // the last add that stays within 2^32 - 1 flags nothing
    @(negedge clk_core);
    evt_valid = 1'b1;
    evt_data = events_mem[int'(rec(0, R_EVENT_START))];
    taken = 0;
    forever begin
      if (evt_ready) begin
        taken++;
        if (taken % 8192 == 0) note($sformatf("%0d events taken", taken));
      end
      if (taken == repeats - 1) break;
      @(negedge clk_core);
    end
    events_idle();
    repeat (lane_scaled(4096)) @(posedge clk_core);
    irq_check(32'h4, "IRQ after 65,537 events");
    status_check(32'h0, ST_ALL, "STATUS after 65,537 events");

    // the next one saturates every pixel
    set_rule(RULE_ANY, "");
    send_event(events_mem[int'(rec(0, R_EVENT_START))]);
    events_idle();
    repeat (lane_scaled(4096)) @(posedge clk_core);
    set_rule(RULE_HIGH, "frame saturation flagged and enabled");
    irq_check(32'hC, "IRQ after the saturating event");
    status_check(ST_FRAME_SATURATED, ST_ALL, "STATUS after the saturating event");
    clear_error(ST_FRAME_SATURATED, 32'h4, "STATUS write of one to FRAME_SATURATED");

    // the saturated frame still deconvolves as the model says
    model_frame = 0;
    header_frame_number = 16'd1;
    header_iterations = 16'(rec(0, R_ITERATIONS));
    q_count = 0;
    ahb_push(A_CONTROL, 1'b1, 32'h1, OKAY, "CLOSE");
    ahb_run();
    wait_results(1, 64'd400_000);
  endtask

  task automatic finish();
    $display("cycles %0d, hclk edges %0d", cycle, hedge);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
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
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_hwdata = 32'h0;
    errors = 0;
    monitors_on = 1'b0;
    ahb_go = 1'b0;
    start_now = 1'b0;
    q_count = 0;
    image_hold = 1'b0;
    model_frame = -1;
    results_done = 0;
    beat_index = 0;
    irq_rule = RULE_ANY;
    for (int i = 0; i < HISTORY; i++) irq_after[i] = 1'bx;

    if (!$value$plusargs("test=%s", test)) test = "register";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5677;
    if (random_state == 0) random_state = 32'h1;
    ahb_idle();
    watchdog_eight_lanes = (test == "frame_saturation") ? 64'd70_000_000 : 64'd120_000;
    watchdog_cycles = watchdog_eight_lanes;
    note($sformatf("test %s seed %0d", test, seed));
    case (test)
      "register", "sources", "ratio", "core_reset", "hreset", "frame_saturation": started = 1'b1;
      default: begin
        fail({"unknown test ", test});
        finish();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test == "register") begin
      test_register();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "sources") begin
      test_sources();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "ratio") begin
      test_ratio();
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
    if (test == "hreset") begin
      test_hreset();
      finish();
    end
  end
  initial begin
    wait (started);
    if (test == "frame_saturation") begin
      test_frame_saturation();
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
