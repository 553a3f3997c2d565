// Bank rotator: eight consecutive work-image pixels from three bank words, aligned to the lanes.
module cire_rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [255:0] bank_data,     // bank k word at [64k +: 64]
  input  logic [1:0]   first_bank,    // bank that holds the window's first word
  input  logic [1:0]   pixel_offset,  // window start within that word
  input  logic [7:0]   pixel_mask,    // pixel n lies inside the image
  output logic [127:0] window         // lane n at [16n +: 16]
);

  logic [127:0] window_next;

  // PIXEL SELECT
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      logic [3:0] index;
      logic [1:0] bank;
      logic [1:0] position;
      index    = {2'd0, pixel_offset} + 4'(n);
      bank     = first_bank + index[3:2];
      position = index[1:0];
      if (pixel_mask[n]) begin
        window_next[16*n +: 16] = bank_data[64*bank + 16*position +: 16];
      end else begin
        window_next[16*n +: 16] = 16'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (in_valid) begin
      window <= window_next;
    end
  end

endmodule
