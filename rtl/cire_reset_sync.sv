// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module cire_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,   // scan takes the reset straight from the pin
  output logic rst_out_n
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : sync;

endmodule
