// Post unit: ratio and estimate update per pixel, maxima, saturation count and result packing.
module cire_post #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // pass settings
  input  logic                   pass_two,
  input  logic [15:0]            ratio_shift,       // u
  input  logic [5:0]             product_shift,     // v
  input  logic                   clear_ratio_max,
  input  logic                   clear_estimate_max,
  input  logic                   load_estimate_max,
  input  logic [15:0]            estimate_start,    // m0
  input  logic                   clear_sat_count,

  // finished group from the lanes
  input  logic                   capture,
  input  logic [1:0]             capture_slot,
  input  logic                   capture_half,      // second four pixels, at four lanes
  input  logic [LANES*40-1:0]    lane_acc,
  input  logic [255:0]           frame_data,        // closed-frame group, pixel j at [32j +: 32]

  // estimate words read back from the work banks
  input  logic [3:0]             return_en,
  input  logic [3:0]             return_upper,      // bank k returns into slot {return_upper[k], k[1]}
  input  logic [255:0]           bank_data,

  // result words
  output logic [511:0]           slot_words,        // slot s word h at [64(2s+h) +: 64]
  output logic                   slot_filled,
  output logic [1:0]             slot_filled_id,

  output logic [15:0]            ratio_max,         // Mr
  output logic [15:0]            estimate_max,      // Me
  output logic [15:0]            sat_count,
  output logic                   ratio_sat
);

  localparam int SLOTS = 4;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("cire_post supports LANES = 4 or 8 only");
  end

  // SERIAL ORDER
  // A finished group is held and fed out one pixel per cycle, lane 0 first. At four lanes each
  // half group is captured on its own and fills pixels 0 to 3 or 4 to 7 of the group.
  logic [LANES-1:0][39:0] hold;
  logic             serial_active;
  logic [2:0]       serial_pixel;
  logic [1:0]       serial_slot;
  logic             serial_gclk;
  logic [2:0]       serial_start;
  logic             serial_end;

  assign serial_start = (LANES == 4) ? {capture_half, 2'b00} : 3'd0;
  assign serial_end   = (LANES == 4) ? serial_pixel[1:0] == 2'd3 : serial_pixel == 3'd7;

  cire_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (capture | serial_active),
    .test_enable (scan_en),
    .gclk        (serial_gclk)
  );

  always_ff @(posedge serial_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hold          <= '0;
      serial_active <= 1'b0;
      serial_pixel  <= '0;
      serial_slot   <= '0;
    end else if (capture) begin
      for (int l = 0; l < LANES; l++) begin
        hold[l] <= lane_acc[40*l +: 40];
      end
      serial_active <= 1'b1;
      serial_pixel  <= serial_start;
      serial_slot   <= capture_slot;
    end else begin
      for (int l = 0; l < LANES - 1; l++) begin
        hold[l] <= hold[l+1];
      end
      hold[LANES-1] <= '0;
      serial_pixel  <= serial_pixel + 3'd1;
      if (serial_end) begin
        serial_active <= 1'b0;
      end
    end
  end

  // RATIO DIVIDER
  logic        divide_valid;
  logic [4:0]  divide_tag;
  logic [15:0] divide_quotient;
  logic        divide_sat;

  cire_divider #(
    .TAG_WIDTH (5)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (serial_active & !pass_two),
    .in_tag    ({serial_slot, serial_pixel}),
    .frame     (frame_data[32*serial_pixel +: 32]),
    .conv      (hold[0]),
    .shift     (ratio_shift),
    .out_valid (divide_valid),
    .out_tag   (divide_tag),
    .quotient  (divide_quotient),
    .saturated (divide_sat)
  );

  // ESTIMATE PRODUCT
  logic [SLOTS-1:0][7:0][15:0] slot_pixels;
  logic        scale_valid;
  logic [4:0]  scale_tag;
  logic [15:0] scale_estimate;
  logic [39:0] scale_corr;
  logic        partial_valid;
  logic [4:0]  partial_tag;
  logic [35:0] partial_low;
  logic [35:0] partial_high;
  logic        product_valid;
  logic [4:0]  product_tag;
  logic [55:0] product;
  logic        update_valid;
  logic [4:0]  update_tag;
  logic [15:0] update_value;
  logic        product_gclk;

  cire_clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((serial_active & pass_two) | scale_valid | partial_valid | product_valid | update_valid),
    .test_enable (scan_en),
    .gclk        (product_gclk)
  );

  always_ff @(posedge product_gclk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid    <= 1'b0;
      scale_tag      <= '0;
      scale_estimate <= '0;
      scale_corr     <= '0;
      partial_valid  <= 1'b0;
      partial_tag    <= '0;
      partial_low    <= '0;
      partial_high   <= '0;
      product_valid  <= 1'b0;
      product_tag    <= '0;
      product        <= '0;
      update_valid   <= 1'b0;
      update_tag     <= '0;
      update_value   <= '0;
    end else begin
      scale_valid    <= serial_active & pass_two;
      scale_tag      <= {serial_slot, serial_pixel};
      scale_estimate <= slot_pixels[serial_slot][serial_pixel];
      scale_corr     <= hold[0];

      partial_valid <= scale_valid;
      partial_tag   <= scale_tag;
      partial_low   <= scale_estimate * scale_corr[19:0];
      partial_high  <= scale_estimate * scale_corr[39:20];

      product_valid <= partial_valid;
      product_tag   <= partial_tag;
      product       <= {partial_high, 20'd0} + {20'd0, partial_low};

      update_valid <= product_valid;
      update_tag   <= product_tag;
      update_value <= 16'(product >> product_shift);
    end
  end

  // RESULT WRITE
  logic        result_valid;
  logic [1:0]  result_slot;
  logic [2:0]  result_pixel;
  logic [15:0] result_value;

  assign result_valid = pass_two ? update_valid : divide_valid;
  assign result_slot  = pass_two ? update_tag[4:3] : divide_tag[4:3];
  assign result_pixel = pass_two ? update_tag[2:0] : divide_tag[2:0];
  assign result_value = pass_two ? update_value : divide_quotient;

  assign slot_filled    = result_valid & (result_pixel == 3'd7);
  assign slot_filled_id = result_slot;

  // SLOT STORAGE
  // Each pixel of each slot has its own clock gate, opened by a returned estimate word or
  // a result for that pixel. A result wins over a return in the same cycle.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar p = 0; p < 8; p++) begin : g_pixel
      localparam int BANK = 2 * (s % 2) + p / 4;

      logic returned;
      logic written;
      logic gclk;

      assign returned = return_en[BANK] && return_upper[BANK] == 1'(s / 2);
      assign written  = result_valid && result_slot == 2'(s) && result_pixel == 3'(p);

      cire_clock_gate u_gate (
        .clk         (clk),
        .enable      (returned | written),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          slot_pixels[s][p] <= '0;
        end else if (written) begin
          slot_pixels[s][p] <= result_value;
        end else begin
          slot_pixels[s][p] <= bank_data[64*BANK + 16*(p % 4) +: 16];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < 8; p++) begin
        slot_words[128*s + 16*p +: 16] = slot_pixels[s][p];
      end
    end
  end

  // MAXIMA AND SATURATION COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_max    <= '0;
      estimate_max <= '0;
      sat_count    <= '0;
      ratio_sat    <= 1'b0;
    end else begin
      if (clear_ratio_max) begin
        ratio_max <= '0;
      end else if (divide_valid && !pass_two && divide_quotient > ratio_max) begin
        ratio_max <= divide_quotient;
      end

      if (load_estimate_max) begin
        estimate_max <= estimate_start;
      end else if (clear_estimate_max) begin
        estimate_max <= '0;
      end else if (update_valid && pass_two && update_value > estimate_max) begin
        estimate_max <= update_value;
      end

      if (clear_sat_count) begin
        sat_count <= '0;
      end else if (divide_valid && !pass_two && divide_sat && sat_count != 16'hffff) begin
        sat_count <= sat_count + 16'd1;
      end

      ratio_sat <= divide_valid & !pass_two & divide_sat;
    end
  end

endmodule
