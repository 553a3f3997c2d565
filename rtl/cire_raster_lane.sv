// Rasterizer lane giving the Gaussian weight of one pixel of each group for the current cone.
module cire_raster_lane #(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TABLE WRITES
  input  logic        tbl_we,
  input  logic [1:0]  tbl_sel,
  input  logic [5:0]  tbl_index,
  input  logic [31:0] tbl_data,

  // GROUP BROADCAST
  input  logic        grp_valid,
  input  logic [2:0]  grp_col,         // group column, g mod 8
  // Only four lanes read the half bit, which selects the column word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        grp_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        grp_first,

  // EVENT
  input  logic [19:0] evt_axis_x,
  input  logic [19:0] evt_axis_z,
  input  logic [23:0] evt_recip,

  // ROW TERMS
  input  logic [15:0] row_cos,
  input  logic [21:0] row_term,

  output logic [15:0] weight           // fourteen cycles after the group
);

  localparam logic [1:0] SEL_COL   = 2'd1;
  localparam logic [1:0] SEL_GAUSS = 2'd2;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int COL_WORDS = 64 / LANES;
  localparam int WORD_BITS = 6 - LANE_BITS;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("cire_raster_lane supports LANES = 4 or 8 only");
  end

  logic [31:0] col_table [COL_WORDS];  // columns LANE + LANES i: [15:0] sin, [31:16] cos
  logic [15:0] gauss_table [32];
  logic        col_write;
  logic        gauss_write;

  logic        gclk;
  logic        lane_busy;

  // Stage k of valid and first holds the group that left the broadcast register k + 1 cycles ago.
  logic [12:0] valid;
  logic [8:0]  first;

  logic [2:0]  col;
  logic [WORD_BITS-1:0] col_word;
  logic [15:0] col_sin;
  logic [15:0] col_cos;
  logic [19:0] axis_x;
  logic [19:0] axis_z;
  logic signed [28:0] h_sin_low;
  logic signed [27:0] h_sin_high;
  logic signed [28:0] h_cos_low;
  logic signed [27:0] h_cos_high;
  logic signed [22:0] h;
  logic [15:0] row_cos_q;
  logic signed [31:0] t_low;
  logic signed [31:0] t_high;
  logic signed [23:0] t;
  logic signed [21:0] row_term_q;
  logic signed [23:0] dot;
  logic [22:0] miss;
  logic [23:0] recip;
  logic [34:0] scaled_low;
  logic [34:0] scaled_high;
  logic [4:0]  index;

  logic [19:0] h_axis;
  logic [15:0] h_table;
  logic signed [28:0] h_low;
  logic signed [27:0] h_high;
  logic signed [36:0] h_sum;
  logic signed [8:0]  t_factor;
  logic signed [31:0] t_product;
  logic signed [37:0] t_sum;
  logic [11:0] recip_half;
  logic [34:0] scaled_product;
  logic [46:0] scaled;

  // TABLES
  // Each word has its own clock gate, opened by the write of that word.
  assign col_write   = tbl_we && tbl_sel == SEL_COL && tbl_index[LANE_BITS-1:0] == LANE_BITS'(LANE);
  assign gauss_write = tbl_we && tbl_sel == SEL_GAUSS && !tbl_index[5];

  for (genvar j = 0; j < COL_WORDS; j++) begin : g_column_word
    logic gclk_word;

    cire_clock_gate u_gate (
      .clk         (clk),
      .enable      (col_write && tbl_index[5:LANE_BITS] == WORD_BITS'(j)),
      .test_enable (scan_en),
      .gclk        (gclk_word)
    );

    always_ff @(posedge gclk_word or negedge rst_n) begin
      if (!rst_n) begin
        col_table[j] <= '0;
      end else begin
        col_table[j] <= tbl_data;
      end
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_gauss_word
    logic gclk_word;

    cire_clock_gate u_gate (
      .clk         (clk),
      .enable      (gauss_write && tbl_index[4:0] == 5'(k)),
      .test_enable (scan_en),
      .gclk        (gclk_word)
    );

    always_ff @(posedge gclk_word or negedge rst_n) begin
      if (!rst_n) begin
        gauss_table[k] <= '0;
      end else begin
        gauss_table[k] <= tbl_data[15:0];
      end
    end
  end

  // COLUMN WORD
  // At four lanes a group passes twice, and the half bit picks the word of its second four
  // columns.
  if (LANES == 4) begin : g_half
    logic col_half;

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        col_half <= 1'b0;
      end else begin
        col_half <= grp_half;
      end
    end

    assign col_word = {col, col_half};
  end else begin : g_whole
    assign col_word = col;
  end

  // CLOCK GATE
  // The gate stays open until the last group has reached the weight register.
  assign lane_busy = grp_valid | (valid != '0);

  cire_clock_gate u_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ARITHMETIC
  // A pixel arrives every other cycle, so each multiplier forms one half of its product in
  // the pixel's first cycle and the other half in the second, and the halves are added in
  // the stage after.
  always_comb begin
    h_axis         = valid[2] ? axis_z : axis_x;
    h_table        = valid[2] ? col_cos : col_sin;
    h_low          = $signed(h_axis) * $signed({1'b0, h_table[7:0]});
    h_high         = $signed(h_axis) * $signed(h_table[15:8]);
    h_sum          = ((37'(h_sin_high) + 37'(h_cos_high)) <<< 8) + 37'(h_sin_low) + 37'(h_cos_low);
    t_factor       = valid[5] ? 9'($signed(row_cos_q[15:8])) : $signed({1'b0, row_cos_q[7:0]});
    t_product      = h * t_factor;
    t_sum          = (38'(t_high) <<< 8) + 38'(t_low);
    recip_half     = valid[10] ? recip[23:12] : recip[11:0];
    scaled_product = miss * recip_half;
    scaled         = {scaled_high, 12'd0} + 47'(scaled_low);
  end

  // PIPELINE
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= '0;
      first       <= '0;
      col         <= '0;
      col_sin     <= '0;
      col_cos     <= '0;
      axis_x      <= '0;
      axis_z      <= '0;
      h_sin_low   <= '0;
      h_sin_high  <= '0;
      h_cos_low   <= '0;
      h_cos_high  <= '0;
      h           <= '0;
      row_cos_q   <= '0;
      t_low       <= '0;
      t_high      <= '0;
      t           <= '0;
      row_term_q  <= '0;
      dot         <= '0;
      miss        <= '0;
      recip       <= '0;
      scaled_low  <= '0;
      scaled_high <= '0;
      index       <= '0;
      weight      <= '0;
    end else begin
      valid <= {valid[11:0], grp_valid};
      first <= {first[7:0], grp_valid & grp_first};
      col   <= grp_col;

      // column table read and event axis
      if (valid[0]) begin
        col_sin <= col_table[col_word][15:0];
        col_cos <= col_table[col_word][31:16];
      end
      if (first[0]) begin
        axis_x <= evt_axis_x;
        axis_z <= evt_axis_z;
      end

      // h: sin times axis x, then cos times axis z
      if (valid[1]) begin
        h_sin_low  <= h_low;
        h_sin_high <= h_high;
      end
      h_cos_low  <= h_low;
      h_cos_high <= h_high;
      if (valid[3]) begin
        h         <= h_sum[36:14];
        row_cos_q <= row_cos;
      end

      // t: h times the low byte of the row cosine, then the high byte
      if (valid[4]) begin
        t_low <= t_product;
      end
      t_high     <= t_product;
      t          <= t_sum[37:14];
      row_term_q <= row_term;

      // miss distance
      dot <= t + 24'(row_term_q);
      if (valid[8]) begin
        miss <= dot[23] ? 23'(-dot) : 23'(dot);
      end
      if (first[8]) begin
        recip <= evt_recip;
      end

      // miss times the reciprocal, low half then high half
      if (valid[9]) begin
        scaled_low <= scaled_product;
      end
      scaled_high <= scaled_product;
      index       <= (scaled[46:26] != '0) ? 5'd31 : scaled[25:21];

      // Gaussian weight
      weight <= gauss_table[index];
    end
  end

endmodule
