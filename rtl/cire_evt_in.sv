// Event link receiver with the width reciprocal and a two-event buffer.
module cire_evt_in (
  input  logic        clk,
  input  logic        rst_n,

  // EVENT LINK
  input  logic        evt_valid,
  output logic        evt_ready,
  input  logic [95:0] evt_data,

  // ACCUMULATION CONTROL
  input  logic        clearing,
  input  logic        evt_start,       // the accumulation takes the buffered event
  output logic        evt_avail,       // an event with its reciprocal is buffered
  output logic        event_taken,

  // CURRENT EVENT
  output logic [19:0] evt_axis_x,
  output logic [19:0] evt_axis_y,
  output logic [19:0] evt_axis_z,
  output logic [19:0] evt_cos_half,
  output logic [23:0] evt_recip
);

  localparam int RECIP_BITS = 24;

  logic        link_valid;
  logic [95:0] link_data;
  logic        ready_last;
  logic        take;

  logic        next_full;
  logic [19:0] next_axis_x;
  logic [19:0] next_axis_y;
  logic [19:0] next_axis_z;
  logic [19:0] next_cos_half;
  logic [15:0] next_width;

  logic [4:0]  divide_count;
  logic [15:0] divide_rem;
  logic [23:0] divide_quotient;
  logic [16:0] divide_shifted;
  logic        divide_fits;
  logic [15:0] width_data;

  // LINK EDGE REGISTERS
  // The beat lands unconditionally, and the previous cycle's ready tells whether it was taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_data  <= '0;
      ready_last <= 1'b0;
    end else begin
      link_valid <= evt_valid;
      link_data  <= evt_data;
      ready_last <= evt_ready;
    end
  end

  assign take = link_valid & ready_last;

  // READY
  // Ready is raised for one cycle at a time, because a beat taken in that cycle is only seen
  // one cycle later and then needs the free buffer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_ready   <= 1'b0;
      event_taken <= 1'b0;
    end else begin
      evt_ready   <= ~clearing & ~next_full & ~take & ~evt_ready;
      event_taken <= take;
    end
  end

  // NEXT EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_full     <= 1'b0;
      next_axis_x   <= '0;
      next_axis_y   <= '0;
      next_axis_z   <= '0;
      next_cos_half <= '0;
      next_width    <= '0;
    end else if (take) begin
      next_full     <= 1'b1;
      next_axis_x   <= link_data[19:0];
      next_axis_y   <= link_data[39:20];
      next_axis_z   <= link_data[59:40];
      next_cos_half <= link_data[79:60];
      next_width    <= width_data;
    end else if (evt_start) begin
      next_full     <= 1'b0;
    end
  end

  // A width of 0 is taken as 1.
  assign width_data = (link_data[95:80] == 16'd0) ? 16'd1 : link_data[95:80];

  // RECIPROCAL
  // Restoring division of 2^24 - 1 by the width, one quotient bit per cycle. Every dividend
  // bit is 1.
  assign divide_shifted = {divide_rem, 1'b1};
  assign divide_fits    = divide_shifted >= {1'b0, next_width};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count    <= '0;
      divide_rem      <= '0;
      divide_quotient <= '0;
    end else if (take) begin
      divide_count    <= 5'(RECIP_BITS);
      divide_rem      <= '0;
      divide_quotient <= '0;
    end else if (divide_count != 5'd0) begin
      divide_count    <= divide_count - 5'd1;
      divide_rem      <= divide_fits ? 16'(divide_shifted - {1'b0, next_width}) : divide_shifted[15:0];
      divide_quotient <= {divide_quotient[22:0], divide_fits};
    end
  end

  assign evt_avail = next_full & (divide_count == 5'd0);

  // CURRENT EVENT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_axis_x   <= '0;
      evt_axis_y   <= '0;
      evt_axis_z   <= '0;
      evt_cos_half <= '0;
      evt_recip    <= '0;
    end else if (evt_start) begin
      evt_axis_x   <= next_axis_x;
      evt_axis_y   <= next_axis_y;
      evt_axis_z   <= next_axis_z;
      evt_cos_half <= next_cos_half;
      evt_recip    <= divide_quotient;
    end
  end

endmodule
