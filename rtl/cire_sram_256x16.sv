// Single-port 256x16 SRAM with a capture register on the read port.
module cire_sram_256x16 (
  input  logic        clk,
  input  logic        ce,       // access this cycle
  input  logic        we,       // write when ce
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] dout      // read data, two cycles after the request
);

  logic [15:0] macro_dout;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (ce),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // The macro's read data arrives late in the cycle, so it goes straight into a register.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
