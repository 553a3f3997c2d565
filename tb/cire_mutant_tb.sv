`ifndef CIRE_DUT
`define CIRE_DUT cire
`endif

module cire_mutant_tb;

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
  localparam logic [11:0] A_FRAME_NUMBER = 12'h014;
  localparam logic [11:0] A_FRAME_EVENTS = 12'h018;
  localparam logic [11:0] A_FRAME_SUM_LO = 12'h01C;
  localparam logic [11:0] A_FRAME_SUM_HI = 12'h020;
  localparam logic [11:0] A_FRAME_MAX    = 12'h024;
  localparam logic [11:0] A_RESULT_COUNT = 12'h030;

  localparam logic [31:0] ST_BUSY       = 32'h0001;
  localparam logic [31:0] ST_COUNTING_B = 32'h0002;
  localparam logic [31:0] ST_CLEARING   = 32'h0004;
  localparam logic [31:0] ST_FLAGS      = 32'h1F00;

  localparam int BEATS = 1025;

  // RUN STATE
  string       case_name;
  int          seed;
  int          errors = 0;
  longint      cycle = 0;
  int          lanes = 0;
  bit          monitors_on = 1'b0;
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 50) $display("BENCH FAIL [%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic note(string message);
    $display("[%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic finish();
    note($sformatf("cycles %0d, errors %0d", cycle, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL %0d errors", errors);
    end
  endtask

  // CLOCKS
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.0;
    clk_core = 1'b0;
    forever #(period / 2.0) clk_core = ~clk_core;
  end

  // hclk at 20 ns with a start phase that follows the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    hclk = 1'b0;
    #(3.7 + 0.1 * ((phase_seed * 37) % 80));
    forever begin
      hclk = 1'b1;
      #10.0;
      hclk = 1'b0;
      #10.0;
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // CASE DATA
  logic [43:0] writes_mem [0:255];
  logic [95:0] events_mem [0:63];
  logic [31:0] expect_mem [0:7];
  logic [63:0] beats_mem  [0:BEATS-1];

  localparam int X_MAGIC        = 0;
  localparam int X_WRITES       = 1;
  localparam int X_EVENTS       = 2;
  localparam int X_FRAME_EVENTS = 3;
  localparam int X_SUM_LO       = 4;
  localparam int X_SUM_HI       = 5;
  localparam int X_FRAME_MAX    = 6;

  task automatic load_case();
    string folder;
    folder = {"tests/mutant_cases/", case_name};
    for (int i = 0; i < 8; i++) expect_mem[i] = 32'h0;
    $readmemh({folder, "/writes.hex"}, writes_mem);
    $readmemh({folder, "/events.hex"}, events_mem);
    $readmemh({folder, "/expect.hex"}, expect_mem);
    $readmemh({folder, "/beats.hex"}, beats_mem);
    if (expect_mem[X_MAGIC] !== 32'h4349_5245) begin
      fail({"case files missing or unreadable in ", folder});
      finish();
    end
  endtask

  // AHB-LITE MASTER
  // One transfer at a time on a bus with this slave alone, so HREADY follows HREADYOUT.
  // Signals change at the falling edge of hclk, where the registered outputs are stable.
  assign ahb_hready = ahb_hreadyout;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(random_word());
    ahb_hwrite = 1'(random_word());
    ahb_hsize = 3'd2;
  endtask

  task automatic ahb_transfer(logic write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write ? wdata : random_word();
    waits = 0;
    while (!ahb_hreadyout) begin
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB %03h: no response after 400 hclk cycles", addr));
        finish();
      end
      @(negedge hclk);
    end
    if (ahb_hresp) fail($sformatf("AHB %s %03h: ERROR response", write ? "write" : "read", addr));
    rdata = ahb_hrdata;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    ahb_transfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_check(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, addr, data, expected & mask));
    else note($sformatf("%s: %08h as expected", what, data & mask));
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
  // img_ready is dropped at random, and the held beat must not change while it is low.
  int          beat_index = 0;
  int          beat_errors = 0;
  int          results_done = 0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [63:0] previous_data = 64'h0;
  logic        previous_last = 1'b0;

  task automatic check_beat();
    if (img_data !== beats_mem[beat_index]) begin
      beat_errors++;
      if (beat_errors <= 4)
        fail($sformatf("beat %0d: expected %016h got %016h", beat_index, beats_mem[beat_index], img_data));
    end
    if (img_last !== (beat_index == BEATS - 1)) fail($sformatf("beat %0d: img_last %b", beat_index, img_last));
    beat_index++;
    if (beat_index == BEATS) begin
      note($sformatf("result of %0d beats taken, %0d differ from the model", BEATS, beat_errors));
      beat_index = 0;
      results_done++;
    end
  endtask

  always @(negedge clk_core) begin
    if (!monitors_on) begin
      img_ready = 1'b0;
    end else begin
      if ($isunknown(img_valid) || $isunknown(evt_ready)) fail("img_valid or evt_ready unknown");
      if (previous_valid && !previous_ready) begin
        if (!img_valid) fail("img_valid fell before its beat was taken");
        else if (img_data !== previous_data || img_last !== previous_last)
          fail("img_data or img_last changed while img_ready was low");
      end
      img_ready = (random_word() % 4) != 0;
      if (img_valid && img_ready) begin
        if (results_done > 0) fail("a second result was sent for one CLOSE");
        else check_beat();
      end
      previous_valid = img_valid;
      previous_ready = img_ready;
      previous_data = img_data;
      previous_last = img_last;
    end
  end

  // SEQUENCE
  initial begin
    logic [31:0] data;
    longint      start;
    longint      limit;

    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("case=%s", case_name)) case_name = "max_slot2";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    note($sformatf("case %s seed %0d", case_name, seed));
    load_case();

    // reset, longer than the 160 ns minimum
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    evt_valid = 1'b0;
    evt_data = '0;
    ahb_idle();
    ahb_hwdata = '0;
    repeat (12) @(posedge hclk);
    #1;
    core_rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    monitors_on = 1'b1;

    // An access within 4 hclk cycles of the core reset's release may end with ERROR.
    repeat (8) @(posedge hclk);

    // frame clear, then the lane count
    start = cycle;
    do reg_read(A_STATUS, data); while ((data & ST_CLEARING) != 0 && cycle - start < 5000);
    if ((data & ST_CLEARING) != 0) begin
      fail("CLEARING still set 5000 cycles after reset");
      finish();
    end
    reg_read(A_ID, data);
    lanes = int'(data[7:0]);
    if (data[31:8] !== 24'h4349_01 || (lanes != 4 && lanes != 8)) begin
      fail($sformatf("ID reads %08h", data));
      finish();
    end
    note($sformatf("ID %08h, %0d lanes", data, lanes));

    // tables, kernel and CONFIG
    for (int i = 0; i < int'(expect_mem[X_WRITES]); i++)
      reg_write(writes_mem[i][43:32], writes_mem[i][31:0]);

    // events back to back, then one event period and margin for the last to be rasterized
    for (int i = 0; i < int'(expect_mem[X_EVENTS]); i++) send_event(events_mem[i]);
    events_idle();
    repeat (8192 / lanes + 176) @(posedge clk_core);

    // CLOSE, then the swap, allowing 100 cycles for the crossing on top of its bound
    reg_write(A_CONTROL, 32'h1);
    start = cycle;
    do reg_read(A_STATUS, data); while ((data & ST_COUNTING_B) == 0 && cycle - start < 8192 / lanes + 176);
    if ((data & ST_COUNTING_B) == 0) fail("COUNTING_B not set after the CLOSE");
    if ((data & ST_FLAGS) != 0) fail($sformatf("STATUS %08h has an error flag", data));

    // closed frame figures
    reg_check(A_FRAME_NUMBER, 32'h1, 32'hFFFF, "FRAME_NUMBER");
    reg_check(A_FRAME_EVENTS, expect_mem[X_FRAME_EVENTS], 32'hFFFF_FFFF, "FRAME_EVENTS");
    reg_check(A_FRAME_SUM_LO, expect_mem[X_SUM_LO], 32'hFFFF_FFFF, "FRAME_SUM_LO");
    reg_check(A_FRAME_SUM_HI, expect_mem[X_SUM_HI], 32'h0FFF, "FRAME_SUM_HI");
    reg_check(A_FRAME_MAX, expect_mem[X_FRAME_MAX], 32'hFFFF_FFFF, "FRAME_MAX");

    // the result, compared beat for beat with the model
    limit = 4_000_000 / lanes;
    start = cycle;
    while (results_done == 0 && cycle - start < limit) @(posedge clk_core);
    if (results_done == 0) fail($sformatf("no result within %0d cycles of the CLOSE", limit));
    else begin
      repeat (20) @(posedge clk_core);
      reg_check(A_RESULT_COUNT, 32'h1, 32'hFFFF, "RESULT_COUNT");
      start = cycle;
      do reg_read(A_STATUS, data); while ((data & ST_BUSY) != 0 && cycle - start < 2000);
      if ((data & ST_BUSY) != 0) fail("ENGINE_BUSY still set after the result");
    end
    finish();
  end

  // WATCHDOG
  initial begin
    #10ms;
    fail("watchdog: the run took over 10 ms of simulated time");
    finish();
  end

endmodule
