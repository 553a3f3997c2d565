// Convolution lane: tap times pixel in two stages, then the 40-bit accumulate.
module cire_conv_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,   // tap and pixel present
  input  logic        in_first,   // first tap of a group
  input  logic        tap_load,   // kernel RAM read data holds the next tap
  input  logic [15:0] tap,
  input  logic [15:0] pixel,
  output logic [39:0] acc
);

  logic        gclk;
  logic        active;
  logic [15:0] tap_q;
  logic        valid_a;
  logic        first_a;
  logic [23:0] partial_low;
  logic [23:0] partial_high;
  logic        valid_b;
  logic        first_b;
  logic [31:0] product;
  logic [39:0] acc_base;

  // CLOCK GATE
  assign active = tap_load | in_valid | valid_a | valid_b;

  cire_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // TAP REGISTER
  // Each lane keeps its own copy of the tap, which spares the multipliers a wide buffer tree.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_q <= '0;
    end else if (tap_load) begin
      tap_q <= tap;
    end
  end

  // PRODUCT STAGE A
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a      <= 1'b0;
      first_a      <= 1'b0;
      partial_low  <= '0;
      partial_high <= '0;
    end else begin
      valid_a <= in_valid;
      first_a <= in_first;
      if (in_valid) begin
        partial_low  <= tap_q * pixel[7:0];
        partial_high <= tap_q * pixel[15:8];
      end
    end
  end

  // PRODUCT STAGE B
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      first_b <= 1'b0;
      product <= '0;
    end else begin
      valid_b <= valid_a;
      first_b <= first_a & valid_a;
      if (valid_a) begin
        product <= {partial_high, 8'd0} + {8'd0, partial_low};
      end else begin
        product <= '0;
      end
    end
  end

  // ACCUMULATE
  // An idle product stage holds zero, so the loop is one adder and the clear with no load enable.
  assign acc_base = first_b ? 40'd0 : acc;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
    end else begin
      acc <= acc_base + {8'd0, product};
    end
  end

endmodule
