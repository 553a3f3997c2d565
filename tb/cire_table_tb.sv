module cire_table_tb;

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
`ifndef CIRE_BLOCK
  `define CIRE_BLOCK dut
`endif
`ifndef CIRE_LANES
  `define CIRE_LANES 8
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
  localparam logic [11:0] A_CONTROL      = 12'h004;
  localparam logic [11:0] A_STATUS       = 12'h008;
  localparam logic [11:0] A_CONFIG       = 12'h00C;
  localparam logic [11:0] A_FRAME_NUMBER = 12'h014;
  localparam logic [11:0] A_ROW          = 12'h100;
  localparam logic [11:0] A_COL          = 12'h200;
  localparam logic [11:0] A_GAUSS        = 12'h300;
  localparam logic [11:0] A_KERNEL       = 12'h400;

  // Word w of the checks: 0..63 row word w, 64 + COLUMNS l + j column word j of lane l
  // (COL[LANES j + l]),
  // 128 + 32l + k Gaussian word k of lane l (GAUSS[k]).
  localparam int LANES     = `CIRE_LANES;
  localparam int COLUMNS   = 64 / LANES;          // column words in each lane
  localparam int WORDS     = 128 + 32 * LANES;
  localparam int REGISTERS = 160;
  localparam int SETS      = 4;
  localparam int BEATS     = 1025;

  // GATE NUMBERS
  localparam int LANE_GATE   = WORDS;
  localparam int CONV_GATE   = LANE_GATE + LANES;
  localparam int BANK_GATE   = CONV_GATE + LANES;
  localparam int WORK_GATE   = BANK_GATE + 8;
  localparam int KERNEL_GATE = WORK_GATE + 4;
  localparam int SLOT_GATE   = KERNEL_GATE + 4;
  localparam int GATES       = SLOT_GATE + 32;

  localparam int S_PENDING = 0;
  localparam int S_OKAY    = 1;
  localparam int S_ERROR   = 2;
  localparam int S_ABORTED = 3;

  // RUN STATE
  int     errors = 0;
  longint cycle = 0;
  longint hcycle = 0;
  bit     checks_on = 1'b0;
  int     seed;
  string  only;

  // Figures for the summary
  longint word_checks = 0;
  longint gate_edge_total = 0;
  longint table_write_total = 0;
  longint ahb_write_total = 0;
  int     sequences = 0;
  int     images = 0;
  int     ahb_error_first = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 60) $display("TABLES FAIL [%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic note(string message);
    $display("[%0t, cycle %0d] %s", $realtime, cycle, message);
  endtask

  task automatic verdict(string what, int errors_before);
    if (errors == errors_before) $display("PASS %s", what);
    else $display("FAIL %s (%0d errors)", what, errors - errors_before);
  endtask

  // CLOCKS
  // The edge times are taken before each edge, so that a process woken by a gated clock can
  // tell whether it moved with clk_core.
  real core_half = 4.0;
  real hclk_high = 10.003;
  real hclk_low = 10.004;
  real core_edge_time = -1.0;
  real core_rise_time = -1.0;

  initial begin
    clk_core = 1'b0;
    forever begin
      #(core_half);
      core_edge_time = $realtime;
      if (!clk_core) core_rise_time = $realtime;
      clk_core = ~clk_core;
    end
  end

  // hclk drifts against clk_core, so the sweeps meet the crossing at many phases.
  initial begin
    hclk = 1'b0;
    #3.7;
    forever begin
      hclk = 1'b1;
      #(hclk_high);
      hclk = 1'b0;
      #(hclk_low);
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge hclk) hcycle <= hcycle + 1;

  task automatic set_periods(bit test);
    @(negedge clk_core);
    core_half = test ? 25.0 : 4.0;
    hclk_high = test ? 25.0 : 10.003;
    hclk_low = test ? 25.0 : 10.004;
  endtask

  // CASE DATA
  logic [31:0] tables_mem [0:SETS*REGISTERS-1];
  logic [63:0] beats_mem  [0:SETS*BEATS-1];
  logic [95:0] event_mem  [0:0];
  logic [23:0] kernel_mem [0:0];

  // TABLE WORDS AND THEIR GATES
  wire        word_gclk  [WORDS];
  wire [31:0] word_value [WORDS];

  for (genvar i = 0; i < 64; i++) begin : g_row
    assign word_gclk[i]  = `CIRE_BLOCK.u_angle_tables.g_row_word[i].u_gate.gclk;
    assign word_value[i] = `CIRE_BLOCK.u_angle_tables.row_table[i];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_words
    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      assign word_gclk[64 + COLUMNS * l + j]  = `CIRE_BLOCK.g_lane[l].u_lane.g_column_word[j].u_gate.gclk;
      assign word_value[64 + COLUMNS * l + j] = `CIRE_BLOCK.g_lane[l].u_lane.col_table[j];
    end
    for (genvar k = 0; k < 32; k++) begin : g_gauss
      assign word_gclk[128 + 32 * l + k]  = `CIRE_BLOCK.g_lane[l].u_lane.g_gauss_word[k].u_gate.gclk;
      assign word_value[128 + 32 * l + k] = {16'h0, `CIRE_BLOCK.g_lane[l].u_lane.gauss_table[k]};
    end
  end

  function automatic bit word_selected(int w, logic [1:0] sel, logic [5:0] index);
    if (w < 64) return sel == 2'd0 && index == 6'(w);
    if (w < 128) return sel == 2'd1 && int'(index) % LANES == (w - 64) / COLUMNS && int'(index) / LANES == (w - 64) % COLUMNS;
    return sel == 2'd2 && !index[5] && index[4:0] == 5'((w - 128) % 32);
  endfunction

  function automatic logic [31:0] word_data(int w, logic [31:0] data);
    return w < 128 ? data : {16'h0, data[15:0]};
  endfunction

  function automatic string word_name(int w);
    if (w < 64) return $sformatf("u_angle_tables.row_table[%0d]", w);
    if (w < 128) return $sformatf("g_lane[%0d].u_lane.col_table[%0d]", (w - 64) / COLUMNS, (w - 64) % COLUMNS);
    return $sformatf("g_lane[%0d].u_lane.gauss_table[%0d]", (w - 128) / 32, (w - 128) % 32);
  endfunction

  // The registered table write as the specification decodes it, read before the edge's updates
  function automatic bit write_pending(int w);
    return `CIRE_BLOCK.lane_tbl_we === 1'b1 && word_selected(w, `CIRE_BLOCK.lane_tbl_sel, `CIRE_BLOCK.lane_tbl_index);
  endfunction

  longint gate_edges    [WORDS];
  longint gate_expected [WORDS];
  longint word_writes   [WORDS];
  real    open_time     [WORDS];
  logic [31:0] open_value [WORDS];

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      gate_edges[w] = 0;
      gate_expected[w] = 0;
      word_writes[w] = 0;
      open_time[w] = -1.0;
      open_value[w] = '0;
    end
  end

  // A word's gate must pass exactly the edges for which its write is pending or scan_en is
  // high, and the word may change only on such an edge, to the registered write data.
  for (genvar w = 0; w < WORDS; w++) begin : g_word_check
    always @(posedge clk_core) begin
      if (checks_on) begin
        bit pending;
        pending = write_pending(w);
        if (pending || scan_en === 1'b1) begin
          gate_expected[w]++;
          open_time[w] = $realtime;
          open_value[w] = word_data(w, `CIRE_BLOCK.lane_tbl_data);
        end
        if (pending) word_writes[w]++;
      end
    end

    always @(word_gclk[w]) begin
      if (checks_on) begin
        if ($realtime != core_edge_time || word_gclk[w] !== clk_core)
          fail($sformatf("%s: gate output went to %b away from a clk_core edge", word_name(w), word_gclk[w]));
        if (word_gclk[w] === 1'b1) begin
          gate_edges[w]++;
          gate_edge_total++;
          if (!write_pending(w) && scan_en !== 1'b1)
            fail($sformatf("%s: gate passed an edge with no write of this word pending", word_name(w)));
        end
      end
    end

    always @(word_value[w]) begin
      if (checks_on) begin
        if (`CIRE_BLOCK.core_rst_sync_n === 1'b0) begin
          if (word_value[w] !== '0) fail($sformatf("%s: %08h in reset", word_name(w), word_value[w]));
        end else if ($realtime != open_time[w]) begin
          fail($sformatf("%s: changed to %08h with no write edge", word_name(w), word_value[w]));
        end else if (word_value[w] !== open_value[w]) begin
          fail($sformatf("%s: took %08h on its write edge, the registered data was %08h", word_name(w),
                         word_value[w], open_value[w]));
        end
      end
    end

    always @(negedge clk_core) begin
      if (checks_on && open_time[w] == core_rise_time && `CIRE_BLOCK.core_rst_sync_n === 1'b1
          && word_value[w] !== open_value[w])
        fail($sformatf("%s: holds %08h after its write edge, the registered data was %08h", word_name(w),
                       word_value[w], open_value[w]));
    end
  end

  // EVERY GATE
  // Each gate's output against its own enable and test enable, in every mode
  wire all_gclk   [GATES];
  wire all_enable [GATES];
  wire all_test   [GATES];

  for (genvar i = 0; i < 64; i++) begin : g_all_row
    assign all_gclk[i]   = `CIRE_BLOCK.u_angle_tables.g_row_word[i].u_gate.gclk;
    assign all_enable[i] = `CIRE_BLOCK.u_angle_tables.g_row_word[i].u_gate.enable;
    assign all_test[i]   = `CIRE_BLOCK.u_angle_tables.g_row_word[i].u_gate.test_enable;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_all_lane
    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      assign all_gclk[64 + COLUMNS * l + j]   = `CIRE_BLOCK.g_lane[l].u_lane.g_column_word[j].u_gate.gclk;
      assign all_enable[64 + COLUMNS * l + j] = `CIRE_BLOCK.g_lane[l].u_lane.g_column_word[j].u_gate.enable;
      assign all_test[64 + COLUMNS * l + j]   = `CIRE_BLOCK.g_lane[l].u_lane.g_column_word[j].u_gate.test_enable;
    end
    for (genvar k = 0; k < 32; k++) begin : g_gauss
      assign all_gclk[128 + 32 * l + k]   = `CIRE_BLOCK.g_lane[l].u_lane.g_gauss_word[k].u_gate.gclk;
      assign all_enable[128 + 32 * l + k] = `CIRE_BLOCK.g_lane[l].u_lane.g_gauss_word[k].u_gate.enable;
      assign all_test[128 + 32 * l + k]   = `CIRE_BLOCK.g_lane[l].u_lane.g_gauss_word[k].u_gate.test_enable;
    end
    assign all_gclk[LANE_GATE + l]   = `CIRE_BLOCK.g_lane[l].u_lane.u_gate.gclk;
    assign all_enable[LANE_GATE + l] = `CIRE_BLOCK.g_lane[l].u_lane.u_gate.enable;
    assign all_test[LANE_GATE + l]   = `CIRE_BLOCK.g_lane[l].u_lane.u_gate.test_enable;
    assign all_gclk[CONV_GATE + l]   = `CIRE_BLOCK.g_conv_lane[l].u_conv_lane.u_gate.gclk;
    assign all_enable[CONV_GATE + l] = `CIRE_BLOCK.g_conv_lane[l].u_conv_lane.u_gate.enable;
    assign all_test[CONV_GATE + l]   = `CIRE_BLOCK.g_conv_lane[l].u_conv_lane.u_gate.test_enable;
  end

  for (genvar k = 0; k < 4; k++) begin : g_all_bank
    assign all_gclk[BANK_GATE + 2 * k]   = `CIRE_BLOCK.u_accum.g_bank[k].u_gate_a.gclk;
    assign all_enable[BANK_GATE + 2 * k] = `CIRE_BLOCK.u_accum.g_bank[k].u_gate_a.enable;
    assign all_test[BANK_GATE + 2 * k]   = `CIRE_BLOCK.u_accum.g_bank[k].u_gate_a.test_enable;
    assign all_gclk[BANK_GATE + 1 + 2 * k]   = `CIRE_BLOCK.u_accum.g_bank[k].u_gate_b.gclk;
    assign all_enable[BANK_GATE + 1 + 2 * k] = `CIRE_BLOCK.u_accum.g_bank[k].u_gate_b.enable;
    assign all_test[BANK_GATE + 1 + 2 * k]   = `CIRE_BLOCK.u_accum.g_bank[k].u_gate_b.test_enable;
    assign all_gclk[WORK_GATE + k]     = `CIRE_BLOCK.u_rl_seq.g_bank[k].u_gate.gclk;
    assign all_enable[WORK_GATE + k]   = `CIRE_BLOCK.u_rl_seq.g_bank[k].u_gate.enable;
    assign all_test[WORK_GATE + k]     = `CIRE_BLOCK.u_rl_seq.g_bank[k].u_gate.test_enable;
  end

  assign all_gclk[KERNEL_GATE]   = `CIRE_BLOCK.u_rl_seq.u_kernel_gate.gclk;
  assign all_enable[KERNEL_GATE] = `CIRE_BLOCK.u_rl_seq.u_kernel_gate.enable;
  assign all_test[KERNEL_GATE]   = `CIRE_BLOCK.u_rl_seq.u_kernel_gate.test_enable;
  assign all_gclk[KERNEL_GATE + 1]   = `CIRE_BLOCK.u_post.u_divider.u_gate.gclk;
  assign all_enable[KERNEL_GATE + 1] = `CIRE_BLOCK.u_post.u_divider.u_gate.enable;
  assign all_test[KERNEL_GATE + 1]   = `CIRE_BLOCK.u_post.u_divider.u_gate.test_enable;
  assign all_gclk[KERNEL_GATE + 2]   = `CIRE_BLOCK.u_post.u_serial_gate.gclk;
  assign all_enable[KERNEL_GATE + 2] = `CIRE_BLOCK.u_post.u_serial_gate.enable;
  assign all_test[KERNEL_GATE + 2]   = `CIRE_BLOCK.u_post.u_serial_gate.test_enable;
  assign all_gclk[KERNEL_GATE + 3]   = `CIRE_BLOCK.u_post.u_product_gate.gclk;
  assign all_enable[KERNEL_GATE + 3] = `CIRE_BLOCK.u_post.u_product_gate.enable;
  assign all_test[KERNEL_GATE + 3]   = `CIRE_BLOCK.u_post.u_product_gate.test_enable;

  for (genvar s = 0; s < 4; s++) begin : g_all_slot
    for (genvar p = 0; p < 8; p++) begin : g_pixel
      assign all_gclk[SLOT_GATE + 8 * s + p]   = `CIRE_BLOCK.u_post.g_slot[s].g_pixel[p].u_gate.gclk;
      assign all_enable[SLOT_GATE + 8 * s + p] = `CIRE_BLOCK.u_post.g_slot[s].g_pixel[p].u_gate.enable;
      assign all_test[SLOT_GATE + 8 * s + p]   = `CIRE_BLOCK.u_post.g_slot[s].g_pixel[p].u_gate.test_enable;
    end
  end

  longint all_edges    [GATES];
  longint all_expected [GATES];
  longint all_edge_total = 0;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      all_edges[g] = 0;
      all_expected[g] = 0;
    end
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate_check
    always @(posedge clk_core) begin
      if (checks_on) begin
        if (all_test[g] !== scan_en) fail($sformatf("gate %0d: test enable %b, scan_en %b", g, all_test[g], scan_en));
        if (all_enable[g] === 1'b1 || all_test[g] === 1'b1) all_expected[g]++;
      end
    end

    always @(all_gclk[g]) begin
      if (checks_on) begin
        if ($realtime != core_edge_time || all_gclk[g] !== clk_core)
          fail($sformatf("gate %0d: output went to %b away from a clk_core edge", g, all_gclk[g]));
        if (all_gclk[g] === 1'b1) begin
          all_edges[g]++;
          all_edge_total++;
          if (all_enable[g] !== 1'b1 && all_test[g] !== 1'b1)
            fail($sformatf("gate %0d: passed an edge with enable %b and test enable %b", g, all_enable[g],
                           all_test[g]));
        end
      end
    end
  end

  // Compares the edge counts with what the enables asked for; in func each table gate's
  // count must also equal its writes.
  task automatic check_gate_counts(string what, bit func);
    int start_errors;
    start_errors = errors;
    for (int w = 0; w < WORDS; w++) begin
      if (gate_edges[w] != gate_expected[w])
        fail($sformatf("%s: %s gate passed %0d edges, %0d asked for", what, word_name(w), gate_edges[w],
                       gate_expected[w]));
      if (func && gate_edges[w] != word_writes[w])
        fail($sformatf("%s: %s gate passed %0d edges for %0d writes", what, word_name(w), gate_edges[w],
                       word_writes[w]));
    end
    for (int g = 0; g < GATES; g++)
      if (all_edges[g] != all_expected[g])
        fail($sformatf("%s: gate %0d passed %0d edges, its enable asked for %0d", what, g, all_edges[g],
                       all_expected[g]));
    if (errors != start_errors) $display("FAIL %s: gate edge counts", what);
  endtask

  // WRITE SCOREBOARD
  // Every registered table write must be the oldest open AHB table write. A write that ended
  // OKAY must arrive, one that ended with ERROR or was cut by hresetn may be missing, and none
  // may arrive twice or after a core reset.
  localparam int LOG_MAX = 8192;

  logic [11:0] log_addr   [LOG_MAX];
  logic [31:0] log_data   [LOG_MAX];
  int          log_status [LOG_MAX];
  bit          log_open   [LOG_MAX];
  int          log_head = 0;
  int          log_tail = 0;

  function automatic int log_issue(logic [11:0] addr, logic [31:0] data);
    int n;
    n = log_tail % LOG_MAX;
    log_addr[n] = addr;
    log_data[n] = data;
    log_status[n] = S_PENDING;
    log_open[n] = 1'b1;
    log_tail++;
    return n;
  endfunction

  function automatic logic [11:0] table_address(logic [1:0] sel, logic [5:0] index);
    return 12'h100 * (12'(sel) + 12'd1) + 12'(4 * index);
  endfunction

  always @(posedge clk_core) begin
    if (checks_on && `CIRE_BLOCK.lane_tbl_we === 1'b1) begin
      logic [11:0] addr;
      bit found;
      addr = table_address(`CIRE_BLOCK.lane_tbl_sel, `CIRE_BLOCK.lane_tbl_index);
      found = 1'b0;
      table_write_total++;
      for (int n = log_head; n < log_tail && !found; n++) begin
        int slot;
        slot = n % LOG_MAX;
        if (!log_open[slot]) continue;
        if (log_addr[slot] == addr && log_data[slot] == `CIRE_BLOCK.lane_tbl_data) begin
          found = 1'b1;
          log_open[slot] = 1'b0;
          for (int m = log_head; m < n; m++) begin
            int earlier;
            earlier = m % LOG_MAX;
            if (log_open[earlier] && (log_status[earlier] == S_OKAY || log_status[earlier] == S_PENDING))
              fail($sformatf("table write %03h <- %08h overtook the %s write %03h <- %08h", addr, `CIRE_BLOCK.lane_tbl_data,
                             log_status[earlier] == S_OKAY ? "completed" : "pending", log_addr[earlier],
                             log_data[earlier]));
            log_open[earlier] = 1'b0;
          end
          log_head = n + 1;
        end
      end
      if (!found)
        fail($sformatf("registered table write %03h <- %08h matches no open AHB write", addr, `CIRE_BLOCK.lane_tbl_data));
    end
  end

  // A core reset ends every open write: none may land after it.
  task automatic log_close_all();
    for (int n = log_head; n < log_tail; n++) log_open[n % LOG_MAX] = 1'b0;
    log_head = log_tail;
  endtask

  task automatic log_check_done(string what);
    for (int n = log_head; n < log_tail; n++) begin
      int slot;
      slot = n % LOG_MAX;
      if (log_open[slot] && log_status[slot] == S_OKAY)
        fail($sformatf("%s: write %03h <- %08h ended OKAY and never reached its table", what, log_addr[slot],
                       log_data[slot]));
    end
  endtask

  // AHB-LITE MASTER
  localparam int AHB_MAX = 200;

  logic [11:0] q_addr   [AHB_MAX];
  logic        q_write  [AHB_MAX];
  logic [31:0] q_wdata  [AHB_MAX];
  int          q_log    [AHB_MAX];
  longint      q_start  [AHB_MAX];   // hclk cycle of the address phase
  logic        r_resp   [AHB_MAX];
  logic [31:0] r_rdata  [AHB_MAX];
  int          r_status [AHB_MAX];
  int          q_count = 0;
  bit          bus_ready = 1'b1;

  assign ahb_hready = bus_ready;

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'd2;
  endtask

  function automatic void ahb_push(logic [11:0] addr, logic write, logic [31:0] wdata);
    q_addr[q_count] = addr;
    q_write[q_count] = write;
    q_wdata[q_count] = wdata;
    q_log[q_count] = -1;
    q_count++;
  endfunction

  function automatic string status_name(int status);
    case (status)
      S_OKAY: return "OKAY";
      S_ERROR: return "with ERROR";
      S_ABORTED: return "cut by hresetn";
      default: return "pending";
    endcase
  endfunction

  function automatic bit is_table(logic [11:0] addr);
    return addr >= A_ROW && addr < A_KERNEL;
  endfunction

  // Runs the queued transfers back to back, changing the bus at the falling edge of hclk, as
  // the locked bench does. A table write enters the scoreboard with its address phase.
  task automatic ahb_run();
    int present;
    int upcoming;
    int data;
    int waits;
    bit accepted;
    bit ready_now;
    present = -1;
    upcoming = 0;
    data = -1;
    waits = 0;
    accepted = 1'b1;
    for (int i = 0; i < q_count; i++) begin
      r_status[i] = S_PENDING;
      r_resp[i] = 1'b0;
      r_rdata[i] = '0;
    end
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        for (int i = 0; i < q_count; i++) begin
          if (r_status[i] == S_PENDING) begin
            r_status[i] = S_ABORTED;
            if (q_log[i] >= 0) log_status[q_log[i]] = S_ABORTED;
          end
        end
        ahb_idle();
        bus_ready = 1'b1;
        break;
      end

      ready_now = data >= 0 ? ahb_hreadyout : 1'b1;
      bus_ready = ready_now;
      if (accepted) begin
        present = upcoming < q_count ? upcoming : -1;
        if (upcoming < q_count) upcoming++;
        if (present >= 0) begin
          q_start[present] = hcycle;
          if (q_write[present] && is_table(q_addr[present])) begin
            q_log[present] = log_issue(q_addr[present], q_wdata[present]);
            ahb_write_total++;
          end
        end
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
      ahb_hwdata = (data >= 0 && q_write[data]) ? q_wdata[data] : $urandom;

      if (data >= 0) begin
        if (ahb_hreadyout) begin
          r_resp[data] = ahb_hresp;
          r_rdata[data] = ahb_hrdata;
          r_status[data] = ahb_hresp ? S_ERROR : S_OKAY;
          if (q_log[data] >= 0) log_status[q_log[data]] = r_status[data];
        end else begin
          waits++;
          if (waits > 400) begin
            fail($sformatf("AHB %03h: no response after 400 hclk cycles", q_addr[data]));
            ahb_idle();
            bus_ready = 1'b1;
            break;
          end
        end
      end

      accepted = ready_now;
      if (ready_now) begin
        data = present;
        waits = 0;
      end
      if (data < 0 && present < 0 && upcoming >= q_count) break;
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, string what);
    q_count = 0;
    ahb_push(addr, 1'b1, data);
    ahb_run();
    if (r_status[0] != S_OKAY) fail($sformatf("%s: write %03h did not end OKAY", what, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input string what);
    q_count = 0;
    ahb_push(addr, 1'b0, 32'h0);
    ahb_run();
    if (r_status[0] != S_OKAY) fail($sformatf("%s: read %03h did not end OKAY", what, addr));
    data = r_rdata[0];
  endtask

  // TABLE SHADOW
  logic [31:0] shadow [WORDS];
  int          gauss_serial = 1;

  // The hardware keeps GAUSS[15:0], so the upper half carries a serial number that keeps every
  // write distinct for the scoreboard.
  function automatic logic [31:0] register_value(int set, int register);
    logic [31:0] value;
    value = tables_mem[REGISTERS * set + register];
    if (register >= 128) begin
      value[31:16] = 16'(gauss_serial);
      gauss_serial = gauss_serial % 65535 + 1;
    end
    return value;
  endfunction

  function automatic logic [11:0] register_address(int register);
    if (register < 64) return A_ROW + 12'(4 * register);
    if (register < 128) return A_COL + 12'(4 * (register - 64));
    return A_GAUSS + 12'(4 * (register - 128));
  endfunction

  function automatic void shadow_write(int register, logic [31:0] value);
    if (register < 64) begin
      shadow[register] = value;
    end else if (register < 128) begin
      int c;
      c = register - 64;
      shadow[64 + COLUMNS * (c % LANES) + c / LANES] = value;
    end else begin
      for (int l = 0; l < LANES; l++) shadow[128 + 32 * l + register - 128] = {16'h0, value[15:0]};
    end
  endfunction

  function automatic bit register_holds_word(int register, int w);
    if (register < 64) return w == register;
    if (register < 128) return w >= 64 && w < 128 && 64 + COLUMNS * ((register - 64) % LANES) + (register - 64) / LANES == w;
    return w >= 128 && (w - 128) % 32 == register - 128;
  endfunction

  task automatic check_words(string what);
    int start_errors;
    int differ;
    start_errors = errors;
    differ = 0;
    for (int w = 0; w < WORDS; w++) begin
      logic [31:0] expected;
      expected = shadow[w];
      word_checks++;
      if (word_value[w] === expected) continue;
      differ++;
      if (differ <= 4)
        fail($sformatf("%s: %s holds %08h, expected %08h", what, word_name(w), word_value[w], expected));
      else
        errors++;
    end
    verdict($sformatf("%s: %0d table words", what, WORDS), start_errors);
  endtask

  // Writes all 160 table registers of a set back to back in random order, starting at once.
  // An access that starts within 4 hclk cycles of a core reset release may end with ERROR, and
  // is written again.
  longint core_release_hcycle = -100;

  task automatic load_set(int set, string what);
    int order [REGISTERS];
    int retry [REGISTERS];
    int retries;
    int pass;
    for (int i = 0; i < REGISTERS; i++) order[i] = i;
    for (int i = REGISTERS - 1; i > 0; i--) begin
      int j;
      int swap;
      j = int'($urandom_range(i, 0));
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    retries = REGISTERS;
    for (int i = 0; i < REGISTERS; i++) retry[i] = order[i];
    pass = 0;
    while (retries > 0 && pass < 3) begin
      int count;
      int again;
      count = retries;
      q_count = 0;
      for (int i = 0; i < count; i++) ahb_push(register_address(retry[i]), 1'b1, register_value(set, retry[i]));
      ahb_run();
      again = 0;
      for (int i = 0; i < count; i++) begin
        if (r_status[i] == S_OKAY) begin
          shadow_write(retry[i], q_wdata[i]);
        end else begin
          if (r_status[i] == S_ERROR && q_start[i] - core_release_hcycle <= 4) begin
            ahb_error_first++;
            note($sformatf("%s: write %03h, %0d hclk cycles after the core reset release, ended with ERROR",
                           what, q_addr[i], q_start[i] - core_release_hcycle));
          end else begin
            fail($sformatf("%s: write %03h ended %s, %0d hclk cycles after the core reset release",
                           what, q_addr[i], status_name(r_status[i]), q_start[i] - core_release_hcycle));
          end
          retry[again] = retry[i];
          again++;
        end
      end
      retries = again;
      pass++;
    end
    if (retries > 0) fail($sformatf("%s: %0d table writes never ended OKAY", what, retries));
    repeat (12) @(posedge clk_core);
    log_check_done(what);
  endtask

  // IMAGE CHECK
  int frame_number = 0;

  task automatic wait_core_ready(string what);
    int waited;
    waited = 0;
    while (evt_ready !== 1'b1 && waited < 4096) begin
      @(posedge clk_core);
      waited++;
    end
    if (evt_ready !== 1'b1) fail({what, ": evt_ready did not rise"});
  endtask

  task automatic check_image(int set, string what);
    int start_errors;
    int beat;
    int differ;
    longint start;
    logic [31:0] status;
    start_errors = errors;
    wait_core_ready(what);
    reg_write(A_KERNEL, {16'h0, kernel_mem[0][15:0]}, {what, ": kernel tap"});
    reg_write(A_CONFIG, 32'h0000_0101, {what, ": CONFIG"});

    @(negedge clk_core);
    evt_valid = 1'b1;
    evt_data = event_mem[0];
    while (evt_ready !== 1'b1) @(negedge clk_core);
    @(negedge clk_core);
    evt_valid = 1'b0;
    evt_data = {$urandom, $urandom, $urandom};
    repeat (1200) @(posedge clk_core);

    reg_write(A_CONTROL, 32'h1, {what, ": CLOSE"});
    frame_number++;
    beat = 0;
    differ = 0;
    start = cycle;
    img_ready = 1'b1;
    while (beat < BEATS && cycle - start < 200_000) begin
      @(negedge clk_core);
      if (img_valid === 1'b1) begin
        logic [63:0] expected;
        expected = beats_mem[BEATS * set + beat];
        if (beat == 0) expected[63:48] = 16'(frame_number);
        if (img_data !== expected || img_last !== (beat == BEATS - 1)) begin
          differ++;
          if (differ <= 4)
            fail($sformatf("%s: table set %0d beat %0d: expected %016h got %016h, img_last %b", what, set, beat,
                           expected, img_data, img_last));
        end
        beat++;
      end
    end
    if (beat < BEATS) fail($sformatf("%s: %0d of %0d beats after 200000 cycles", what, beat, BEATS));
    do begin
      reg_read(A_STATUS, status, {what, ": STATUS"});
    end while (status[0] && cycle - start < 400_000);
    if (status[0]) fail({what, ": ENGINE_BUSY did not fall"});
    if (differ > 4) errors += differ - 4;
    images++;
    verdict($sformatf("%s: image of table set %0d against the model (%0d beats)", what, set, BEATS), start_errors);
  endtask

  // RESETS
  task automatic release_core();
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_release_hcycle = hcycle;
    log_close_all();
  endtask

  // hresetn is released just after a rising edge of hclk, as a bus reset is, so the master's
  // first address phase is sampled on the first edge after it.
  task automatic release_bus();
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
  endtask

  task automatic power_on();
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    evt_valid = 1'b0;
    evt_data = '0;
    img_ready = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    ahb_hwdata = '0;
    ahb_idle();
    repeat (4) @(negedge clk_core);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (30) @(negedge clk_core);
    checks_on = 1'b1;
    fork
      release_core();
      release_bus();
    join
    wait_core_ready("power on");
    reg_write(A_KERNEL, {16'h0, kernel_mem[0][15:0]}, "kernel tap");
  endtask

  int table_set = 0;

  // After a reset, the tables are written in the first access the bridge allows, checked word
  // by word and then through an image.
  task automatic reload_and_check(string what, bit image);
    table_set = (table_set + 1) % SETS;
    load_set(table_set, what);
    check_words({what, ", after the reload"});
    if (image) check_image(table_set, what);
    sequences++;
  endtask

  // Core reset held for its minimum length, released in the first access the bridge allows
  task automatic first_after_core(bit bus);
    string what;
    what = bus ? "both resets, first access" : "core_rst_n alone, first access";
    @(negedge clk_core);
    core_rst_n = 1'b0;
    if (bus) hresetn = 1'b0;
    #160.0;
    for (int w = 0; w < WORDS; w++) shadow[w] = '0;
    check_words({what, ", in reset"});
    if (bus) begin
      fork
        release_core();
        release_bus();
      join
    end else begin
      release_core();
    end
    frame_number = 0;
    reload_and_check(what, 1'b1);
  endtask

  task automatic first_after_bus();
    string what;
    what = "hresetn alone, first access";
    @(negedge hclk);
    hresetn = 1'b0;
    #160.0;
    release_bus();
    check_words({what, ", at release"});
    reload_and_check(what, 1'b1);
  endtask

  // One step of a sweep: a reset falls at a given offset into a table write's path through
  // the bridge, then the tables are written again in the first access allowed.
  task automatic sweep_step(bit core, bit bus, int offset, int step, bit image);
    string what;
    int register;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] kept;
    int w;
    what = $sformatf("%s sweep, offset %0d", core && bus ? "both resets" : core ? "core_rst_n" : "hresetn", offset);
    register = (37 * step + 11) % REGISTERS;
    new_value = {16'($urandom_range(65535, 1)), 16'($urandom_range(65535, 1))};
    if (register >= 128) new_value[31:16] = 16'hC000 | 16'(step);
    w = 0;
    while (!register_holds_word(register, w)) w++;
    old_value = shadow[w];
    fork
      begin
        q_count = 0;
        ahb_push(register_address(register), 1'b1, new_value);
        ahb_run();
      end
      begin
        @(negedge hclk);
        if (core) begin
          repeat (offset) @(posedge clk_core);
          #(0.3 + 0.45 * (step % 16));
        end else begin
          repeat (offset) @(posedge hclk);
          #(0.7 + 1.1 * (step % 16));
        end
        if (core) core_rst_n = 1'b0;
        if (bus) hresetn = 1'b0;
        #160.0;
      end
    join

    if (core) begin
      note($sformatf("%s: write %03h ended %s and %s its table before the reset", what, register_address(register),
                     status_name(r_status[0]), q_log[0] >= 0 && !log_open[q_log[0]] ? "reached" : "did not reach"));
      for (int i = 0; i < WORDS; i++) shadow[i] = '0;
      check_words({what, ", in reset"});
      if (bus) begin
        fork
          release_core();
          release_bus();
        join
      end else begin
        release_core();
      end
      frame_number = 0;
    end else begin
      release_bus();
      repeat (12) @(posedge clk_core);
      kept = word_value[w];
      if (kept === word_data(w, new_value)) shadow_write(register, new_value);
      else if (kept !== old_value) fail($sformatf("%s: %s holds %08h, neither old %08h nor new %08h", what,
                                                  word_name(w), kept, old_value, word_data(w, new_value)));
      check_words({what, ", at release"});
      note($sformatf("%s: write %03h ended %s and %s", what, register_address(register), status_name(r_status[0]),
                     kept === word_data(w, new_value) ? "took effect" : "had no effect"));
    end
    reload_and_check(what, image);
  endtask

  // SCAN MODES
  // Shift: scan_en opens every gate for every edge, and the table words follow the registered
  // table data. Capture: each gate passes only the edges that its enable asks for.
  task automatic scan_checks();
    int start_errors;
    longint edges_before [GATES];
    start_errors = errors;
    set_periods(1'b1);
    @(negedge clk_core);
    scan_mode = 1'b1;
    for (int g = 0; g < GATES; g++) edges_before[g] = all_edges[g];
    @(negedge clk_core);
    #5.0;
    scan_en = 1'b1;
    repeat (16) @(negedge clk_core);
    #5.0;
    scan_en = 1'b0;
    for (int g = 0; g < GATES; g++)
      if (all_edges[g] - edges_before[g] != 16)
        fail($sformatf("shift: gate %0d passed %0d of 16 edges", g, all_edges[g] - edges_before[g]));
    check_gate_counts("shift", 1'b0);
    verdict($sformatf("shift: each of %0d gates passed all 16 edges", GATES), start_errors);

    // capture, a full table load with scan_en low
    start_errors = errors;
    for (int w = 0; w < WORDS; w++) begin
      gate_edges[w] = 0;
      gate_expected[w] = 0;
      word_writes[w] = 0;
    end
    table_set = (table_set + 1) % SETS;
    load_set(table_set, "capture");
    check_words("capture, after the load");
    check_gate_counts("capture", 1'b1);
    verdict("capture: table gates passed only the edges of their writes", start_errors);

    // scan_en pulses in the high and low phases while table writes cross
    start_errors = errors;
    fork
      begin
        q_count = 0;
        for (int i = 0; i < 24; i++) ahb_push(register_address((7 * i) % REGISTERS), 1'b1, {16'hE000 | 16'(i), 16'(i + 1)});
        ahb_run();
      end
      begin
        repeat (40) begin
          @(posedge clk_core);
          #($urandom_range(48, 2) + 0.5);
          scan_en = 1'b1;
          #($urandom_range(60, 10) + 0.25);
          scan_en = 1'b0;
          repeat ($urandom_range(12, 1)) @(posedge clk_core);
        end
      end
    join
    repeat (4) @(negedge clk_core);
    check_gate_counts("shift and capture", 1'b0);
    verdict("shift and capture: every gate passed exactly the edges its enable and scan_en asked for", start_errors);

    @(negedge clk_core);
    scan_mode = 1'b0;
    set_periods(1'b0);
  endtask

  // MAIN
  initial begin
    int start_errors;
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh("tests/tables/tables.hex", tables_mem);
    $readmemh("tests/tables/beats.hex", beats_mem);
    $readmemh("tests/tables/event.hex", event_mem);
    $readmemh("tests/tables/kernel.hex", kernel_mem);
    if (tables_mem[0] === 'x || beats_mem[BEATS * SETS - 1] === 'x || event_mem[0] === 'x) begin
      $display("TABLES FAIL case files missing in tests/tables");
      $fatal(1, "TABLES FAIL");
    end
    note($sformatf("seed %0d", seed));

    power_on();
    for (int w = 0; w < WORDS; w++) shadow[w] = '0;
    check_words("after power on");
    reload_and_check("first load", 1'b1);

    // first access after each reset
    first_after_core(1'b0);
    first_after_bus();
    first_after_core(1'b1);

    // each reset swept over a table write
    start_errors = errors;
    for (int offset = 0; offset < 32; offset++) sweep_step(1'b1, 1'b0, offset, offset, offset % 4 == 3);
    verdict("core_rst_n swept over 32 clk_core cycles of a table write", start_errors);
    start_errors = errors;
    for (int offset = 0; offset < 14; offset++) sweep_step(1'b0, 1'b1, offset, 32 + offset, offset % 4 == 3);
    verdict("hresetn swept over 14 hclk cycles of a table write", start_errors);
    start_errors = errors;
    for (int offset = 0; offset < 14; offset++) sweep_step(1'b1, 1'b1, offset, 46 + offset, offset % 4 == 3);
    verdict("both resets swept over 14 hclk cycles of a table write", start_errors);

    start_errors = errors;
    repeat (8) @(negedge clk_core);
    check_gate_counts("func", 1'b1);
    verdict("func: table gates passed only the edges of their writes", start_errors);

    scan_checks();

    // back in func, a clean load and image
    first_after_core(1'b0);

    check_gate_counts("end", 1'b0);
    $display("%0d sequences, %0d images, %0d table word checks, %0d AHB table writes, %0d registered table writes",
             sequences, images, word_checks, ahb_write_total, table_write_total);
    $display("%0d table gate edges and %0d edges over all %0d gates counted, %0d first accesses ended with ERROR",
             gate_edge_total, all_edge_total, GATES, ahb_error_first);
    if (errors == 0) begin
      $display("TABLES PASS");
      $finish;
    end
    $display("TABLES FAIL %0d errors", errors);
    $fatal(1, "TABLES FAIL");
  end

  // WATCHDOG
  initial begin
    #30ms;
    $display("TABLES FAIL watchdog");
    $fatal(1, "TABLES FAIL");
  end

endmodule
