// Richardson-Lucy sequencer: kernel sums, exponents, tap stream, work-bank slots and result stream.
module cire_rl_seq #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // control from the registers
  input  logic                close_go,
  input  logic [3:0]          cfg_k,
  input  logic [7:0]          cfg_iter,
  input  logic [15:0]         frame_number,
  output logic                engine_busy,

  // closed frame
  input  logic                swap_done,
  input  logic [43:0]         closed_sum,
  input  logic [31:0]         closed_max,
  output logic                frm_rd_en,
  output logic [8:0]          frm_rd_addr,
  output logic                frm_clr_en,
  output logic [8:0]          frm_clr_addr,

  // kernel port of the registers
  input  logic                ker_req,
  input  logic                ker_we,
  input  logic [7:0]          ker_addr,
  input  logic [15:0]         ker_wdata,
  output logic                ker_rsp,
  output logic [15:0]         ker_rdata,

  // work banks and kernel RAM
  output logic [3:0]          work_ce,
  output logic [3:0]          work_we,
  output logic [4*9-1:0]      work_addr,
  output logic [4*64-1:0]     work_din,
  output logic                ker_ram_ce,
  output logic                ker_ram_we,
  output logic [7:0]          ker_ram_addr,
  output logic [15:0]         ker_ram_din,
  input  logic [15:0]         ker_ram_dout,

  // rotator and lanes
  output logic                rot_valid,
  output logic [1:0]          rot_first_bank,
  output logic [1:0]          rot_offset,
  output logic [7:0]          rot_mask,
  output logic                lane_valid,
  output logic                lane_first,
  output logic                lane_half,

  // post unit
  output logic                pass_two,
  output logic [15:0]         ratio_shift,
  output logic [5:0]          product_shift,
  output logic                clear_ratio_max,
  output logic                clear_estimate_max,
  output logic                load_estimate_max,
  output logic [15:0]         estimate_start,
  output logic                clear_sat_count,
  output logic                capture,
  output logic [1:0]          capture_slot,
  output logic                capture_half,
  output logic [3:0]          return_en,
  output logic [3:0]          return_upper,
  input  logic [4*128-1:0]    slot_words,
  input  logic                slot_filled,
  input  logic [1:0]          slot_filled_id,
  input  logic [15:0]         ratio_max,
  input  logic [15:0]         estimate_max,

  // result stream
  output logic                push_header,
  output logic [15:0]         header_frame,
  output logic [15:0]         header_exponent,
  output logic [7:0]          header_iterations,
  input  logic                out_space,
  output logic                out_reserve,
  output logic                push_word,
  output logic [1:0]          push_bank,
  input  logic                result_done
);

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("cire_rl_seq supports LANES = 4 or 8 only");
  end

  localparam int SLOTS = 4;

  function automatic logic [5:0] bit_length(input logic [43:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int b = 0; b < 44; b++) begin
      if (value[b]) begin
        length = 6'(b + 1);
      end
    end
    return length;
  endfunction

  typedef enum logic [3:0] {
    IDLE,
    KERNEL_SCAN,
    KERNEL_SUM,
    WAIT_SWAP,
    START,
    FILL,
    RATIO_EXP,
    PASS_ONE_SHIFT,
    PASS,
    PASS_TWO_SHIFT,
    ESTIMATE_EXP,
    HEADER,
    STREAM,
    WAIT_SENT,
    WAIT_CLEAR
  } state_t;

  state_t state;

  // LATCHED SETTINGS
  logic [3:0]  kernel_size;
  logic [3:0]  center;
  logic [7:0]  iterations;
  logic [7:0]  iteration;
  logic [15:0] frame_latched;
  logic        frame_pending;
  logic        swap_seen;

  // KERNEL SUMS
  logic [3:0]  scan_i;
  logic [3:0]  scan_j;
  logic        scan_issue;
  logic [3:0]       scan_valid_d;
  logic [3:0][3:0]  scan_quadrant_d;   // top left, top right, bottom left, bottom right
  logic [23:0] kernel_sum;
  logic [3:0][23:0] quadrant_sum;
  logic [23:0] quadrant_min;
  logic [23:0] quadrant_least;
  logic [15:0] scan_tap;
  logic [4:0]  length_qmin;
  logic [4:0]  length_sum;

  // EXPONENTS
  logic [5:0]  length_fsum;
  logic [5:0]  length_fmax;
  logic [15:0] start_mantissa;
  logic [15:0] estimate_exp;     // xe
  logic [15:0] ratio_exp;        // xr
  logic [15:0] first_ratio_base;
  logic [8:0]  fill_addr;

  // TAP STREAM
  logic [9:0]  issue_group;
  logic [9:0]  alloc_group;
  logic [3:0]  tap_i;
  logic [3:0]  tap_j;
  logic        tap_first;
  logic        tap_last;
  logic [1:0]  tap_slot;
  logic        tap_issue;
  logic        group_step;
  logic [2:0]  gap;
  logic        pass_drained;

  // SLOTS
  logic [SLOTS-1:0]       slot_busy;
  logic [SLOTS-1:0]       slot_filled_flag;
  logic [SLOTS-1:0][1:0]  pend_read;
  logic [SLOTS-1:0][1:0]  pend_write;
  logic [SLOTS-1:0][6:0]  slot_group;    // group bits [8:2]
  logic [SLOTS-1:0][1:0]  read_grant;
  logic [SLOTS-1:0][1:0]  write_grant;

  // FRAME CLEAR
  logic        clearing;
  logic        clear_started;
  logic [2:0]  frame_read_left;

  // RESULT STREAM
  logic [10:0] out_word;

  // STATE
  logic        scan_done;
  logic        stream_issue;
  logic [6:0]  length_shift_sum;

  assign center    = (kernel_size - 4'd1) >> 1;
  assign scan_done = (scan_i == kernel_size) && (scan_valid_d == 4'd0);

  assign stream_issue = (state == STREAM) && !out_word[10] && out_space;

  // v = max(0, L(Me) + L(Mr) + L(S) - 16)
  assign length_shift_sum = 7'(bit_length({28'd0, estimate_max})) + 7'(bit_length({28'd0, ratio_max}))
                          + 7'(length_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      engine_busy        <= 1'b0;
      kernel_size        <= '0;
      iterations         <= '0;
      iteration          <= '0;
      frame_latched      <= '0;
      frame_pending      <= 1'b0;
      swap_seen          <= 1'b0;
      pass_two           <= 1'b0;
      quadrant_least     <= '0;
      length_qmin        <= '0;
      length_sum         <= '0;
      length_fsum        <= '0;
      length_fmax        <= '0;
      start_mantissa     <= '0;
      estimate_exp       <= '0;
      ratio_exp          <= '0;
      first_ratio_base   <= '0;
      ratio_shift        <= '0;
      product_shift      <= '0;
      fill_addr          <= '0;
      clear_started      <= 1'b0;
      out_word           <= '0;
    end else begin
      if (frame_pending) begin
        frame_latched <= frame_number;
        frame_pending <= 1'b0;
      end
      if (swap_done) begin
        swap_seen <= 1'b1;
      end
      clear_started <= 1'b0;

      case (state)
        IDLE: begin
          if (close_go) begin
            state         <= KERNEL_SCAN;
            engine_busy   <= 1'b1;
            kernel_size   <= cfg_k;
            iterations    <= cfg_iter;
            iteration     <= 8'd1;
            frame_pending <= 1'b1;
            swap_seen     <= swap_done;
          end
        end

        KERNEL_SCAN: begin
          if (scan_done) begin
            state <= KERNEL_SUM;
          end
        end

        KERNEL_SUM: begin
          quadrant_least <= quadrant_min;
          state          <= WAIT_SWAP;
        end

        WAIT_SWAP: begin
          length_qmin <= 5'(bit_length({20'd0, quadrant_least}));
          length_sum  <= 5'(bit_length({20'd0, kernel_sum}));
          if (swap_seen) begin
            length_fsum <= bit_length(closed_sum);
            length_fmax <= bit_length({12'd0, closed_max});
            state       <= START;
          end
        end

        // s0 = max(0, L(F_sum) - 16), m0 = F_sum >> s0, xe = s0 - 12
        START: begin
          if (length_fsum > 6'd16) begin
            start_mantissa   <= 16'(closed_sum >> (length_fsum - 6'd16));
            estimate_exp     <= 16'(length_fsum) - 16'd28;
            first_ratio_base <= 16'(length_fmax) - 16'd14 - 16'(length_qmin);
          end else begin
            start_mantissa   <= closed_sum[15:0];
            estimate_exp     <= -16'sd12;
            first_ratio_base <= 16'(length_fmax) + 16'd2 - 16'(length_fsum) - 16'(length_qmin);
          end
          fill_addr <= '0;
          state     <= FILL;
        end

        FILL: begin
          fill_addr <= fill_addr + 9'd1;
          if (fill_addr == 9'd255) begin
            state <= RATIO_EXP;
          end
        end

        RATIO_EXP: begin
          if (iteration == 8'd1) begin
            ratio_exp <= first_ratio_base - estimate_exp;
          end else begin
            ratio_exp <= ratio_exp + 16'(bit_length({28'd0, ratio_max})) - 16'd15;
          end
          state <= PASS_ONE_SHIFT;
        end

        PASS_ONE_SHIFT: begin
          ratio_shift <= 16'd16 - estimate_exp - ratio_exp;
          pass_two    <= 1'b0;
          state       <= PASS;
        end

        PASS: begin
          if (pass_drained) begin
            if (!pass_two) begin
              if (iteration == iterations) begin
                clear_started <= 1'b1;
              end
              state <= PASS_TWO_SHIFT;
            end else begin
              state <= ESTIMATE_EXP;
            end
          end
        end

        PASS_TWO_SHIFT: begin
          if (length_shift_sum > 7'd16) begin
            product_shift <= 6'(length_shift_sum - 7'd16);
          end else begin
            product_shift <= 6'd0;
          end
          pass_two <= 1'b1;
          state    <= PASS;
        end

        ESTIMATE_EXP: begin
          estimate_exp <= estimate_exp + ratio_exp - 16'd16 + 16'(product_shift);
          if (iteration == iterations) begin
            state <= HEADER;
          end else begin
            iteration <= iteration + 8'd1;
            state     <= RATIO_EXP;
          end
        end

        HEADER: begin
          out_word <= '0;
          if (out_space) begin
            state <= STREAM;
          end
        end

        STREAM: begin
          if (stream_issue) begin
            out_word <= out_word + 11'd1;
          end
          if (out_word[10]) begin
            state <= WAIT_SENT;
          end
        end

        WAIT_SENT: begin
          if (result_done) begin
            state <= WAIT_CLEAR;
          end
        end

        WAIT_CLEAR: begin
          if (!clearing && !clear_started) begin
            state       <= IDLE;
            engine_busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // POST CONTROLS
  assign clear_sat_count    = (state == IDLE) && close_go;
  assign load_estimate_max  = (state == FILL) && (fill_addr == 9'd0);
  assign estimate_start     = start_mantissa;
  assign clear_ratio_max    = (state == PASS_ONE_SHIFT);
  assign clear_estimate_max = (state == PASS_TWO_SHIFT);

  assign push_header       = (state == HEADER) && out_space;
  assign header_frame      = frame_latched;
  assign header_exponent   = estimate_exp;
  assign header_iterations = iterations;
  assign out_reserve       = stream_issue;

  // KERNEL SCAN
  assign scan_issue = (state == KERNEL_SCAN) && (scan_i != kernel_size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_i          <= '0;
      scan_j          <= '0;
      scan_valid_d    <= '0;
      scan_quadrant_d <= '0;
      scan_tap        <= '0;
      kernel_sum      <= '0;
      quadrant_sum    <= '0;
    end else begin
      if (state == IDLE) begin
        scan_i       <= '0;
        scan_j       <= '0;
        kernel_sum   <= '0;
        quadrant_sum <= '0;
      end else if (scan_issue) begin
        if (scan_j == kernel_size - 4'd1) begin
          scan_j <= '0;
          scan_i <= scan_i + 4'd1;
        end else begin
          scan_j <= scan_j + 4'd1;
        end
      end

      scan_valid_d[0]    <= scan_issue;
      scan_quadrant_d[0] <= {(scan_i >= center) && (scan_j >= center),
                             (scan_i >= center) && (scan_j <= center),
                             (scan_i <= center) && (scan_j >= center),
                             (scan_i <= center) && (scan_j <= center)};
      for (int d = 1; d < 4; d++) begin
        scan_valid_d[d]    <= scan_valid_d[d-1];
        scan_quadrant_d[d] <= scan_quadrant_d[d-1];
      end

      if (scan_valid_d[2]) begin
        scan_tap <= ker_ram_dout;
      end
      if (scan_valid_d[3]) begin
        kernel_sum <= kernel_sum + {8'd0, scan_tap};
        for (int q = 0; q < 4; q++) begin
          if (scan_quadrant_d[3][q]) begin
            quadrant_sum[q] <= quadrant_sum[q] + {8'd0, scan_tap};
          end
        end
      end
    end
  end

  always_comb begin
    quadrant_min = quadrant_sum[0];
    for (int q = 1; q < 4; q++) begin
      if (quadrant_sum[q] < quadrant_min) begin
        quadrant_min = quadrant_sum[q];
      end
    end
  end

  // TAP ISSUE
  assign tap_first = (tap_i == 4'd0) && (tap_j == 4'd0);
  assign tap_last  = (tap_i == kernel_size - 4'd1) && (tap_j == kernel_size - 4'd1);
  assign tap_slot  = issue_group[1:0];

  // The last tap of a group waits LANES cycles after the previous group's last tap, because the
  // post unit takes one pixel per cycle. In pass two it also waits for the estimate words. At four
  // lanes a group is two half groups of K x K taps each, and each has a last tap.
  assign tap_issue = (state == PASS) && !issue_group[9] && (alloc_group != issue_group)
                     && (!tap_last || ((gap >= 3'(LANES - 1)) && (!pass_two || pend_read[tap_slot] == 2'b00)));

  assign pass_drained = issue_group[9] && (slot_busy == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_group <= '0;
      tap_i       <= '0;
      tap_j       <= '0;
      gap         <= 3'd7;
    end else begin
      if (state != PASS) begin
        issue_group <= '0;
        tap_i       <= '0;
        tap_j       <= '0;
      end else if (tap_issue) begin
        if (tap_j != kernel_size - 4'd1) begin
          tap_j <= tap_j + 4'd1;
        end else if (tap_i != kernel_size - 4'd1) begin
          tap_j <= '0;
          tap_i <= tap_i + 4'd1;
        end else begin
          tap_j <= '0;
          tap_i <= '0;
          if (group_step) begin
            issue_group <= issue_group + 10'd1;
          end
        end
      end

      if (tap_issue && tap_last) begin
        gap <= '0;
      end else if (gap != 3'd7) begin
        gap <= gap + 3'd1;
      end
    end
  end

  // WINDOW GEOMETRY
  logic signed [5:0] offset_row;
  logic signed [5:0] offset_col;
  logic signed [7:0] window_row;
  logic signed [7:0] window_col;
  logic signed [5:0] window_word;
  logic              row_inside;
  logic [3:0]        geo_used;
  logic [3:0][8:0]   geo_addr;
  logic [7:0]        geo_mask;

  always_comb begin
    if (pass_two) begin
      offset_row = 6'(tap_i) - 6'(center);
      offset_col = 6'(tap_j) - 6'(center);
    end else begin
      offset_row = 6'(center) - 6'(tap_i);
      offset_col = 6'(center) - 6'(tap_j);
    end
    window_row  = 8'({2'd0, issue_group[8:3]}) + 8'(offset_row);
    window_col  = 8'({2'd0, issue_group[2:0], 3'd0}) + 8'(offset_col);
    window_word = 6'(window_col >>> 2);
    row_inside  = (window_row >= 8'sd0) && (window_row <= 8'sd63);

    geo_used = '0;
    geo_addr = '0;
    for (int m = 0; m < 3; m++) begin
      logic signed [5:0] word;
      logic              needed;
      word   = window_word + 6'(m);
      needed = (m < 2) || (window_col[1:0] != 2'd0);
      if (row_inside && needed && (word >= 6'sd0) && (word <= 6'sd15)) begin
        geo_used[word[1:0]] = 1'b1;
        geo_addr[word[1:0]] = {pass_two, window_row[5:0], word[3:2]};
      end
    end

    for (int n = 0; n < 8; n++) begin
      logic signed [7:0] column;
      column      = window_col + 8'(n);
      geo_mask[n] = row_inside && (column >= 8'sd0) && (column <= 8'sd63);
    end
  end

  // TAP PIPELINE
  // Stage 1 holds the geometry, stage 2 the bank inputs, stage 4 the read data, stage 5 the lane
  // inputs and stage 8 the finished accumulators.
  logic [8:1]       tok_valid;
  logic [8:1]       tok_first;
  logic [8:1]       tok_last;
  logic [8:1][1:0]  tok_slot;
  logic [3:0]       t1_used;
  logic [3:0][8:0]  t1_addr;
  logic [7:0]       t1_kernel_addr;
  logic [4:1][1:0]  geo_first_bank;
  logic [4:1][1:0]  geo_offset;
  logic [4:1][7:0]  geo_mask_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid      <= '0;
      tok_first      <= '0;
      tok_last       <= '0;
      tok_slot       <= '0;
      t1_used        <= '0;
      t1_addr        <= '0;
      t1_kernel_addr <= '0;
      geo_first_bank <= '0;
      geo_offset     <= '0;
      geo_mask_d     <= '0;
    end else begin
      tok_valid[1]      <= tap_issue;
      tok_first[1]      <= tap_first;
      tok_last[1]       <= tap_last;
      tok_slot[1]       <= tap_slot;
      t1_used           <= tap_issue ? geo_used : 4'd0;
      t1_addr           <= geo_addr;
      t1_kernel_addr    <= {tap_i, tap_j};
      geo_first_bank[1] <= window_word[1:0];
      geo_offset[1]     <= window_col[1:0];
      geo_mask_d[1]     <= geo_mask;
      for (int s = 2; s <= 8; s++) begin
        tok_valid[s] <= tok_valid[s-1];
        tok_first[s] <= tok_first[s-1];
        tok_last[s]  <= tok_last[s-1];
        tok_slot[s]  <= tok_slot[s-1];
      end
      for (int s = 2; s <= 4; s++) begin
        geo_first_bank[s] <= geo_first_bank[s-1];
        geo_offset[s]     <= geo_offset[s-1];
        geo_mask_d[s]     <= geo_mask_d[s-1];
      end
    end
  end

  // HALF GROUPS
  // At four lanes the half bit follows each tap to the lanes, which take the low or high four
  // pixels of the window, and to the post unit's capture.
  if (LANES == 4) begin : g_half
    logic        tap_half;
    logic [8:1]  tok_half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_half <= 1'b0;
        tok_half <= '0;
      end else begin
        if (state != PASS) begin
          tap_half <= 1'b0;
        end else if (tap_issue && tap_last) begin
          tap_half <= !tap_half;
        end
        tok_half <= {tok_half[7:1], tap_half};
      end
    end

    assign group_step   = tap_half;
    assign lane_half    = tok_half[5];
    assign capture_half = tok_half[8];
  end else begin : g_whole
    assign group_step   = 1'b1;
    assign lane_half    = 1'b0;
    assign capture_half = 1'b0;
  end

  assign rot_valid      = tok_valid[4];
  assign rot_first_bank = geo_first_bank[4];
  assign rot_offset     = geo_offset[4];
  assign rot_mask       = geo_mask_d[4];
  assign lane_valid     = tok_valid[5];
  assign lane_first     = tok_first[5];
  assign capture        = tok_valid[8] & tok_last[8];
  assign capture_slot   = tok_slot[8];

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_group      <= '0;
      slot_busy        <= '0;
      slot_filled_flag <= '0;
      pend_read        <= '0;
      pend_write       <= '0;
      slot_group       <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [1:0] write_next;
        write_next = pend_write[s] & ~write_grant[s];
        if (slot_filled && slot_filled_id == 2'(s)) begin
          write_next = 2'b11;
        end
        pend_write[s] <= write_next;
        pend_read[s]  <= pend_read[s] & ~read_grant[s];
        if (slot_filled && slot_filled_id == 2'(s)) begin
          slot_filled_flag[s] <= 1'b1;
        end
        if (slot_filled_flag[s] && write_next == 2'b00) begin
          slot_busy[s]        <= 1'b0;
          slot_filled_flag[s] <= 1'b0;
        end
      end

      if (state != PASS) begin
        alloc_group <= '0;
      end else if (!alloc_group[9] && !slot_busy[alloc_group[1:0]]) begin
        slot_busy[alloc_group[1:0]]  <= 1'b1;
        pend_read[alloc_group[1:0]]  <= {2{pass_two}};
        slot_group[alloc_group[1:0]] <= alloc_group[8:2];
        alloc_group                  <= alloc_group + 10'd1;
      end
    end
  end

  // BANK ARBITRATION
  // A window uses at most three banks. Estimate reads and result writes of a slot go to the
  // banks of its group's two words, and they take a bank in a cycle that the window leaves free.
  logic [3:0]        bank_ce_next;
  logic [3:0]        bank_we_next;
  logic [3:0][8:0]   bank_addr_next;
  logic [3:0][63:0]  bank_din_next;
  logic [3:0]        side_read;
  logic [3:0]        side_upper;
  logic [3:0]        stream_read;

  always_comb begin
    read_grant     = '0;
    write_grant    = '0;
    side_read      = '0;
    side_upper     = '0;
    stream_read    = '0;
    bank_ce_next   = '0;
    bank_we_next   = '0;
    bank_addr_next = '0;
    bank_din_next  = '0;

    for (int k = 0; k < 4; k++) begin
      logic [1:0] slot_low;
      logic [1:0] slot_high;
      slot_low  = {1'b0, 1'(k >> 1)};
      slot_high = {1'b1, 1'(k >> 1)};

      if (state == FILL) begin
        bank_ce_next[k]   = 1'b1;
        bank_we_next[k]   = 1'b1;
        bank_addr_next[k] = fill_addr;
        bank_din_next[k]  = {4{start_mantissa}};
      end else if (state == STREAM) begin
        if (stream_issue && out_word[1:0] == 2'(k)) begin
          bank_ce_next[k]   = 1'b1;
          bank_addr_next[k] = {1'b0, out_word[9:2]};
          stream_read[k]    = 1'b1;
        end
      end else if (t1_used[k]) begin
        bank_ce_next[k]   = 1'b1;
        bank_addr_next[k] = t1_addr[k];
      end else if (pend_read[slot_low][k%2]) begin
        bank_ce_next[k]            = 1'b1;
        bank_addr_next[k]          = {1'b0, slot_group[slot_low], slot_low[1]};
        read_grant[slot_low][k%2]  = 1'b1;
        side_read[k]               = 1'b1;
        side_upper[k]              = 1'b0;
      end else if (pend_read[slot_high][k%2]) begin
        bank_ce_next[k]            = 1'b1;
        bank_addr_next[k]          = {1'b0, slot_group[slot_high], slot_high[1]};
        read_grant[slot_high][k%2] = 1'b1;
        side_read[k]               = 1'b1;
        side_upper[k]              = 1'b1;
      end else if (pend_write[slot_low][k%2]) begin
        bank_ce_next[k]             = 1'b1;
        bank_we_next[k]             = 1'b1;
        bank_addr_next[k]           = {!pass_two, slot_group[slot_low], slot_low[1]};
        bank_din_next[k]            = slot_words[128*slot_low + 64*(k%2) +: 64];
        write_grant[slot_low][k%2]  = 1'b1;
      end else if (pend_write[slot_high][k%2]) begin
        bank_ce_next[k]             = 1'b1;
        bank_we_next[k]             = 1'b1;
        bank_addr_next[k]           = {!pass_two, slot_group[slot_high], slot_high[1]};
        bank_din_next[k]            = slot_words[128*slot_high + 64*(k%2) +: 64];
        write_grant[slot_high][k%2] = 1'b1;
      end
    end
  end

  // BANK INTERFACES
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic       gclk;
    logic       ce_q;
    logic       we_q;
    logic [8:0] addr_q;
    logic [63:0] din_q;

    cire_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_ce_next[k] | ce_q),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        ce_q <= 1'b0;
        we_q <= 1'b0;
      end else begin
        ce_q <= bank_ce_next[k];
        we_q <= bank_we_next[k];
      end
    end

    always_ff @(posedge gclk) begin
      addr_q <= bank_addr_next[k];
      din_q  <= bank_din_next[k];
    end

    assign work_ce[k]           = ce_q;
    assign work_we[k]           = we_q;
    assign work_addr[9*k +: 9]  = addr_q;
    assign work_din[64*k +: 64] = din_q;
  end

  // READ RETURNS
  logic [2:0][3:0] side_read_d;
  logic [2:0][3:0] side_upper_d;
  logic [2:0][3:0] stream_read_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_read_d   <= '0;
      side_upper_d  <= '0;
      stream_read_d <= '0;
    end else begin
      side_read_d[0]   <= side_read;
      side_upper_d[0]  <= side_upper;
      stream_read_d[0] <= stream_read;
      for (int d = 1; d < 3; d++) begin
        side_read_d[d]   <= side_read_d[d-1];
        side_upper_d[d]  <= side_upper_d[d-1];
        stream_read_d[d] <= stream_read_d[d-1];
      end
    end
  end

  assign return_en    = side_read_d[2];
  assign return_upper = side_upper_d[2];
  assign push_word    = stream_read_d[2] != 4'd0;
  always_comb begin
    push_bank = 2'd0;
    for (int k = 0; k < 4; k++) begin
      if (stream_read_d[2][k]) begin
        push_bank = 2'(k);
      end
    end
  end

  // KERNEL RAM INTERFACE
  logic        ker_ce_next;
  logic        ker_we_next;
  logic [7:0]  ker_addr_next;
  logic        ker_gclk;
  logic        ker_ce_q;
  logic [2:0]  ker_rsp_d;

  always_comb begin
    if (!engine_busy) begin
      ker_ce_next   = ker_req;
      ker_we_next   = ker_we;
      ker_addr_next = ker_addr;
    end else if (state == KERNEL_SCAN) begin
      ker_ce_next   = scan_issue;
      ker_we_next   = 1'b0;
      ker_addr_next = {scan_i, scan_j};
    end else begin
      ker_ce_next   = tok_valid[1];
      ker_we_next   = 1'b0;
      ker_addr_next = t1_kernel_addr;
    end
  end

  cire_clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (ker_ce_next | ker_ce_q),
    .test_enable (scan_en),
    .gclk        (ker_gclk)
  );

  always_ff @(posedge ker_gclk or negedge rst_n) begin
    if (!rst_n) begin
      ker_ce_q   <= 1'b0;
      ker_ram_we <= 1'b0;
    end else begin
      ker_ce_q   <= ker_ce_next;
      ker_ram_we <= ker_we_next;
    end
  end

  always_ff @(posedge ker_gclk) begin
    ker_ram_addr <= ker_addr_next;
    ker_ram_din  <= ker_wdata;
  end

  assign ker_ram_ce = ker_ce_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ker_rsp_d <= '0;
    end else begin
      ker_rsp_d <= {ker_rsp_d[1:0], ker_req & !engine_busy};
    end
  end

  assign ker_rsp   = ker_rsp_d[2];
  assign ker_rdata = ker_ram_dout;

  // CLOSED FRAME READ AND CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_rd_en       <= 1'b0;
      frm_rd_addr     <= '0;
      frame_read_left <= '0;
      clearing        <= 1'b0;
      frm_clr_en      <= 1'b0;
      frm_clr_addr    <= '0;
    end else begin
      if (tok_valid[5] && tok_last[5] && !pass_two) begin
        frm_rd_en       <= 1'b1;
        frm_rd_addr     <= {slot_group[tok_slot[5]], tok_slot[5]};
        frame_read_left <= 3'(LANES - 1);
      end else if (frame_read_left != 3'd0) begin
        frame_read_left <= frame_read_left - 3'd1;
      end else begin
        frm_rd_en <= 1'b0;
      end

      if (clear_started) begin
        clearing     <= 1'b1;
        frm_clr_en   <= 1'b1;
        frm_clr_addr <= '0;
      end else if (frm_clr_en) begin
        if (frm_clr_addr == 9'd511) begin
          frm_clr_en <= 1'b0;
          clearing   <= 1'b0;
        end else begin
          frm_clr_addr <= frm_clr_addr + 9'd1;
        end
      end
    end
  end

endmodule
