// Latch-based clock gate, built from the kit's gate cell.
module cire_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, opens the gate in shift
  output logic gclk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
