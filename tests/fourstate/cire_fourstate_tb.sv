`timescale 1ns/1ps

module cire_fourstate_tb;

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

`ifndef CIRE_DUT
  `define CIRE_DUT cire
`endif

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
  localparam logic [11:0] A_FRAME_SUM_LO = 12'h01C;
  localparam logic [11:0] A_FRAME_MAX    = 12'h024;
  localparam logic [11:0] A_RESULT_COUNT = 12'h030;
  localparam logic [11:0] A_ROW          = 12'h100;
  localparam logic [11:0] A_COL          = 12'h200;
  localparam logic [11:0] A_GAUSS        = 12'h300;
  localparam logic [11:0] A_KERNEL       = 12'h400;

  localparam int BEATS = 1025;
  localparam int KERNEL_SIZE = 3;

  int     errors = 0;
  longint cycle = 0;
  bit     core_judged = 1'b0;
  bit     hclk_judged = 1'b0;
  int     beats = 0;

  // The first twenty misses are reported and the rest only counted.
  task automatic fail(string message);
    errors++;
    if (errors <= 20) $error("[%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #4.0 clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // CONTROL OUTPUTS
  // Outputs leave registers at the rising edge, so they are judged at the falling edge.
  always @(negedge clk_core) begin
    if (core_judged) begin
      if ($isunknown(evt_ready)) fail($sformatf("evt_ready is %b", evt_ready));
      if ($isunknown(img_valid)) fail($sformatf("img_valid is %b", img_valid));
      if ($isunknown(img_last)) fail($sformatf("img_last is %b", img_last));
      if (img_valid === 1'b1 && $isunknown(img_data)) fail($sformatf("img_data is %h while img_valid is high", img_data));
    end
  end

  always @(negedge hclk) begin
    if (hclk_judged) begin
      if ($isunknown(ahb_hreadyout)) fail($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) fail($sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(irq)) fail($sformatf("irq is %b", irq));
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time. HREADY follows HREADYOUT but stays a known value.
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  endtask

  task automatic ahb_transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic resp);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      @(negedge hclk);
      waits++;
    end
    if (ahb_hreadyout !== 1'b1) fail($sformatf("AHB %03h: no response", addr));
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
    if (!write && resp === 1'b0 && $isunknown(rdata)) fail($sformatf("AHB read of %03h returned %h", addr, rdata));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    ahb_transfer(addr, 1'b1, data, rdata, resp);
    if (resp !== 1'b0) fail($sformatf("write of %03h ended with HRESP %b", addr, resp));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic resp;
    ahb_transfer(addr, 1'b0, 32'h0, data, resp);
    if (resp !== 1'b0) fail($sformatf("read of %03h ended with HRESP %b", addr, resp));
  endtask

  // EVENT LINK
  task automatic send_event(logic [95:0] data);
    @(negedge clk_core);
    evt_valid = 1'b1;
    evt_data  = data;
    do @(posedge clk_core); while (evt_ready !== 1'b1);
    @(negedge clk_core);
    evt_valid = 1'b0;
    evt_data  = '0;
  endtask

  // IMAGE LINK
  // The sink holds img_ready low until the result is due, then takes three beats of four.
  bit sink_open = 1'b0;

  always @(negedge clk_core) begin
    if (!sink_open) img_ready = 1'b0;
    else img_ready = (cycle % 4) != 3;
  end

  always @(posedge clk_core) begin
    if (core_judged && img_valid === 1'b1 && img_ready === 1'b1) begin
      beats <= beats + 1;
      if (img_last !== ((beats % BEATS) == BEATS - 1)) fail($sformatf("img_last %b on beat %0d", img_last, beats));
    end
  end

  // RESETS
  // Inputs are unknown while both resets are first asserted and known from then on.
  task automatic release_resets();
    fork
      begin
        #203.0;
        core_rst_n = 1'b1;
      end
      begin
        repeat (12) @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
      end
    join
    fork
      begin
        repeat (4) @(posedge clk_core);
        core_judged = 1'b1;
      end
      begin
        repeat (4) @(posedge hclk);
        hclk_judged = 1'b1;
      end
    join
  endtask

  task automatic wait_event_ready();
    int waited;
    waited = 0;
    while (evt_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (evt_ready !== 1'b1) fail("evt_ready did not rise after the frame clear");
  endtask

  // SCENARIO
  initial begin
    logic [31:0] value;
    int waited;

    $timeformat(-9, 1, " ns", 1);
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 'x;
    evt_valid  = 1'bx;
    evt_data   = 'x;
    ahb_hsel   = 1'bx;
    ahb_haddr  = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hwdata = 'x;

    #80.0;
    scan_in    = '0;
    evt_valid  = 1'b0;
    evt_data   = '0;
    ahb_hwdata = '0;
    ahb_idle();
    release_resets();

    // setup while the frames clear
    reg_read(A_ID, value);
    if (value[31:8] !== 24'h4349_01) fail($sformatf("ID reads %08h", value));
    reg_write(A_IRQ, 32'h2);
    for (int i = 0; i < 64; i += 9) begin
      reg_write(A_ROW + 12'(4 * i), {16'(i * 200), 16'h4000 - 16'(i * 3)});
      reg_write(A_COL + 12'(4 * i), {16'h4000 - 16'(i * 5), 16'(i * 150)});
    end
    for (int i = 0; i < 32; i++) reg_write(A_GAUSS + 12'(4 * i), 32'(3000 - 90 * i));
    for (int i = 0; i < KERNEL_SIZE; i++) begin
      for (int j = 0; j < KERNEL_SIZE; j++) reg_write(A_KERNEL + 12'(4 * (16 * i + j)), 32'(7000 + 100 * (i + j)));
    end
    reg_read(A_KERNEL + 12'h004, value);
    reg_write(A_CONFIG, {16'h0, 8'd1, 4'h0, 4'(KERNEL_SIZE)});
    wait_event_ready();

    // two events, then the frame is closed and its result taken
    send_event({16'h0200, 20'h3F000, 20'h20000, 20'h08000, 20'h10000});
    send_event({16'h0400, 20'h3E000, 20'h30000, 20'hF8000, 20'h04000});
    repeat (2200) @(posedge clk_core);
    reg_write(A_CONTROL, 32'h1);
    reg_read(A_STATUS, value);
    sink_open = 1'b1;
    waited = 0;
    while (beats < BEATS && waited < 60000) begin
      @(posedge clk_core);
      waited++;
    end
    if (beats < BEATS) fail($sformatf("%0d of %0d result beats after %0d cycles", beats, BEATS, waited));
    repeat (40) @(posedge hclk);
    if (irq !== 1'b1) fail("irq low after the result");
    reg_read(A_FRAME_SUM_LO, value);
    reg_read(A_FRAME_MAX, value);
    reg_read(A_RESULT_COUNT, value);
    reg_write(A_IRQ, 32'h3);

    // a core reset alone, with the hclk side running
    @(negedge clk_core);
    core_rst_n = 1'b0;
    #160.0;
    core_rst_n = 1'b1;
    reg_read(A_IRQ, value);
    wait_event_ready();
    reg_read(A_STATUS, value);

    // an hclk reset alone, with the core running
    @(posedge hclk);
    #1.0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    reg_read(A_IRQ, value);
    reg_read(A_CONFIG, value);
    repeat (20) @(posedge hclk);

    $display("%0d cycles, %0d result beats", cycle, beats);
    if (errors == 0) $display("FOURSTATE PASS");
    else $fatal(1, "FOURSTATE FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000.0;
    $fatal(1, "FOURSTATE FAIL watchdog at %0t", $realtime);
  end

endmodule
