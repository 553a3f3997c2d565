// Image link sender: header beat and 1,024 pixel beats from a small buffer.
module cire_img_out (
  input  logic         clk,
  input  logic         rst_n,

  // header fields
  input  logic         push_header,
  input  logic [15:0]  frame_number,
  input  logic [15:0]  exponent,
  input  logic [7:0]   iterations,
  input  logic [15:0]  sat_count,

  // pixel words from the work banks
  output logic         space,           // a word may be reserved this cycle
  input  logic         reserve,         // a word read was issued
  input  logic         push_word,
  input  logic [1:0]   push_bank,
  input  logic [255:0] bank_data,

  // image link
  output logic         img_valid,
  input  logic         img_ready,
  output logic         img_last,
  output logic [63:0]  img_data,
  output logic         result_done
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0]       entry_open;
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [1:0]             current;
  logic                   loaded;
  logic                   available;
  logic                   send_enable;
  logic [2:0]             reserved;
  logic [9:0]             pixel_count;
  logic                   push;
  logic [63:0]            push_data;
  logic                   push_last;

  // BUFFER WRITE
  assign push      = push_header | push_word;
  assign push_data = push_header ? {frame_number, exponent, 8'd0, iterations, sat_count}
                                 : bank_data[64*push_bank +: 64];
  assign push_last = push_word & (pixel_count == 10'd1023);

  // The entry sent at the last edge is known only through the registered load flag, so img_ready
  // reaches nothing but the edge registers.
  assign current   = read_ptr + {1'b0, loaded};
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_open[e] = entry_valid[e] & !(loaded & (read_ptr == 2'(e)));
    end
  end
  assign available = entry_open[current];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_data  <= '0;
      entry_last  <= '0;
      entry_valid <= '0;
      write_ptr   <= '0;
      read_ptr    <= '0;
      pixel_count <= '0;
      reserved    <= '0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        entry_valid[e] <= entry_open[e];
      end
      if (push) begin
        entry_data[write_ptr]  <= push_data;
        entry_last[write_ptr]  <= push_last;
        entry_valid[write_ptr] <= 1'b1;
        write_ptr              <= write_ptr + 2'd1;
      end
      read_ptr <= current;

      if (push_header) begin
        pixel_count <= '0;
      end else if (push_word) begin
        pixel_count <= pixel_count + 10'd1;
      end

      reserved <= reserved + {2'd0, reserve | push_header} - {2'd0, loaded};
    end
  end

  assign space = reserved < 3'(DEPTH);

  // LINK REGISTERS
  assign send_enable = !img_valid | img_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      img_valid   <= 1'b0;
      img_last    <= 1'b0;
      img_data    <= '0;
      loaded      <= 1'b0;
      result_done <= 1'b0;
    end else begin
      if (send_enable) begin
        img_valid <= available;
        img_last  <= entry_last[current];
        img_data  <= entry_data[current];
      end
      loaded      <= send_enable & available;
      result_done <= img_valid & img_ready & img_last;
    end
  end

endmodule
