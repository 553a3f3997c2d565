// Accumulation control with the group sequence, frame read-modify-write, swap, clear and frame figures.
module cire_accum #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // EVENT INPUT
  input  logic                evt_avail,
  output logic                evt_start,

  // GROUP BROADCAST
  output logic                grp_valid,
  output logic [8:0]          grp_index,
  output logic                grp_half,
  output logic                grp_first,
  input  logic [LANES*16-1:0] lane_weight,

  // REGISTERS
  input  logic                close_go,
  output logic                counting_b,
  output logic                clearing,
  output logic                frame_sat,
  output logic                swap_done,
  output logic [31:0]         closed_events,
  output logic [43:0]         closed_sum,
  output logic [31:0]         closed_max,

  // CLOSED FRAME ACCESS
  input  logic                frm_rd_en,
  input  logic [8:0]          frm_rd_addr,
  output logic [255:0]        frm_rd_data,
  input  logic                frm_clr_en,
  input  logic [8:0]          frm_clr_addr,

  // FRAME BANKS
  output logic [3:0]          frame_a_ce,
  output logic [3:0]          frame_a_we,
  output logic [35:0]         frame_a_addr,
  output logic [255:0]        frame_a_din,
  input  logic [255:0]        frame_a_dout,
  output logic [3:0]          frame_b_ce,
  output logic [3:0]          frame_b_we,
  output logic [35:0]         frame_b_addr,
  output logic [255:0]        frame_b_din,
  input  logic [255:0]        frame_b_dout
);

  // Cycles after a group leaves the broadcast register until its frame read is requested, its
  // read data and weights are in their registers, its write is requested, and the frame
  // figures hold its last update.
  localparam int READ_CYCLE    = 13;
  localparam int DATA_CYCLE    = 15;
  localparam int WRITE_CYCLE   = 16;
  localparam int SUM_CYCLE     = 18;
  localparam int MAX_CYCLE     = 20;
  // Cycles from the swap to swap_done, counted from the last group of the closing frame,
  // which leaves the broadcast register two cycles before the swap.
  localparam int DRAIN         = MAX_CYCLE - 1;
  localparam int TAG_STAGES    = MAX_CYCLE - 1;

  if (LANES != 8 && LANES != 4) begin : g_lanes_check
    $error("cire_accum supports LANES = 4 or 8 only");
  end

  // SEQUENCE STATE
  logic        phase;
  logic        running;
  logic [8:0]  next_group;
  logic        swap_pending;
  logic [4:0]  drain_count;
  logic [31:0] event_count;
  logic [31:0] closing_events;
  logic [8:0]  clear_addr;

  logic        slot;
  logic        boundary;
  logic        swap_now;
  logic        start_now;
  logic        issue;
  logic        issue_frame;
  logic        group_step;
  logic        sequence_end;

  // GROUP TAGS
  logic [TAG_STAGES:0] tag_valid;
  logic [TAG_STAGES:0] tag_frame;
  logic [READ_CYCLE-1:0] tag_first;
  logic        grp_frame;
  logic [8:0]  read_group;
  logic [8:0]  read_group_next;
  logic [8:0]  write_group;
  logic        read_step;

  // READ-MODIFY-WRITE
  logic [LANES*16-1:0] weights;
  logic [255:0] old_pixels;
  logic [255:0] new_pixels;
  logic [LANES*32-1:0] lane_pixels;
  logic [LANES*32-1:0] lane_sums;
  logic [LANES*16-1:0] added;
  logic [LANES-1:0]    saturated;
  logic [LANES*16-1:0] added_q;
  logic [17:0] half_sum [LANES/4];

  // FRAME FIGURES
  logic [43:0] sum_a;
  logic [43:0] sum_b;
  logic [31:0] max_a;
  logic [31:0] max_b;
  logic [255:0] written;
  logic [31:0] max_level1 [4];
  logic [31:0] max_level2 [2];
  logic [31:0] max_level3;
  logic [43:0] sum_update;

  // BANK REQUESTS
  logic        read_a;
  logic        read_b;
  logic        write_a;
  logic        write_b;
  logic        seq_a;
  logic        seq_b;
  logic [3:0]  read_banks;
  logic [3:0]  write_banks;
  logic [3:0]  store_a;
  logic [3:0]  store_b;
  logic [3:0]  access_a;
  logic [3:0]  access_b;
  logic [3:0]  we_a;
  logic [3:0]  we_b;
  logic [8:0]  addr_a;
  logic [8:0]  addr_b;
  logic [8:0]  seq_addr;

  // GROUP SEQUENCE
  // Groups leave on every other cycle, so that reads of the counting frame fall on one
  // phase and writes on the other. An event starts at the slot after the last group of the
  // previous one.
  assign slot        = phase;
  assign boundary    = slot & ~running & ~clearing;
  assign swap_now    = boundary & swap_pending;
  assign start_now   = boundary & evt_avail;
  assign issue       = slot & (running | start_now);
  assign issue_frame = counting_b ^ swap_now;

  // At four lanes a group leaves twice, first half then second half, and the group index moves
  // on after the second.
  assign group_step   = (LANES == 8) | grp_half;
  assign sequence_end = (LANES == 8) ? next_group == 9'd511 : !grp_half && grp_index == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= 1'b0;
      running      <= 1'b0;
      next_group   <= '0;
      grp_valid    <= 1'b0;
      grp_index    <= '0;
      grp_first    <= 1'b0;
      grp_frame    <= 1'b0;
      evt_start    <= 1'b0;
    end else begin
      phase     <= ~phase;
      grp_valid <= issue;
      grp_first <= start_now;
      grp_frame <= issue_frame;
      evt_start <= start_now;
      if (start_now) begin
        grp_index  <= '0;
        running    <= 1'b1;
        next_group <= 9'd1;
      end else if (slot && running) begin
        if (group_step) begin
          grp_index  <= next_group;
          next_group <= next_group + 9'd1;
        end
        if (sequence_end) begin
          running <= 1'b0;
        end
      end
    end
  end

  // FRAME SWAP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending   <= 1'b0;
      counting_b     <= 1'b0;
      drain_count    <= '0;
      event_count    <= '0;
      closing_events <= '0;
    end else begin
      swap_pending <= close_go | (swap_pending & ~swap_now);
      counting_b   <= issue_frame;
      if (swap_now) begin
        drain_count    <= 5'(DRAIN);
        closing_events <= event_count;
        event_count    <= 32'(start_now);
      end else begin
        event_count    <= event_count + 32'(start_now);
        if (drain_count != 5'd0) begin
          drain_count <= drain_count - 5'd1;
        end
      end
    end
  end

  // RESET-TIME CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // GROUP TAGS
  // Stage k holds the tag of the group that left the broadcast register k cycles ago.
  assign tag_valid[0] = grp_valid;
  assign tag_frame[0] = grp_frame;
  assign tag_first[0] = grp_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[TAG_STAGES:1] <= '0;
      tag_frame[TAG_STAGES:1] <= '0;
      tag_first[READ_CYCLE-1:1] <= '0;
    end else begin
      tag_valid[TAG_STAGES:1] <= tag_valid[TAG_STAGES-1:0];
      tag_frame[TAG_STAGES:1] <= tag_frame[TAG_STAGES-1:0];
      tag_first[READ_CYCLE-1:1] <= tag_first[READ_CYCLE-2:0];
    end
  end

  // Group addresses restart at each event's first group.
  assign read_group_next = tag_first[READ_CYCLE-1] ? 9'd0 : read_group + 9'(read_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_group  <= '0;
      write_group <= '0;
    end else begin
      if (tag_valid[READ_CYCLE-1]) begin
        read_group <= read_group_next;
      end
      if (tag_valid[READ_CYCLE]) begin
        write_group <= read_group;
      end
    end
  end

  // HALF GROUPS
  // At four lanes each half group reads and writes only its own two banks, pixels 0 to 3 in
  // banks 0 and 1 and pixels 4 to 7 in banks 2 and 3. Reads and writes still fall on opposite
  // phases, so the two halves of a group never meet in a bank.
  if (LANES == 4) begin : g_half
    logic [DATA_CYCLE:1] tag_half;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        grp_half <= 1'b0;
        tag_half <= '0;
      end else begin
        if (start_now) begin
          grp_half <= 1'b0;
        end else if (slot && running) begin
          grp_half <= ~grp_half;
        end
        tag_half <= {tag_half[DATA_CYCLE-1:1], grp_half};
      end
    end

    assign read_step   = !tag_half[READ_CYCLE-1];
    assign read_banks  = tag_half[READ_CYCLE-1] ? 4'b1100 : 4'b0011;
    assign write_banks = tag_half[DATA_CYCLE] ? 4'b1100 : 4'b0011;
    assign lane_pixels = tag_half[DATA_CYCLE] ? old_pixels[255:128] : old_pixels[127:0];
    assign new_pixels  = {2{lane_sums}};
  end else begin : g_whole
    assign grp_half    = 1'b0;
    assign read_step   = 1'b1;
    assign read_banks  = 4'b1111;
    assign write_banks = 4'b1111;
    assign lane_pixels = old_pixels;
    assign new_pixels  = lane_sums;
  end

  // SATURATING ADD
  // The capture registers of the banks are read in the cycle after the capture, and the
  // sum goes straight into the bank's write data register.
  assign old_pixels = tag_frame[DATA_CYCLE] ? frame_b_dout : frame_a_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weights <= '0;
    end else begin
      weights <= lane_weight;
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [32:0] total;
      total = {1'b0, lane_pixels[32*j +: 32]} + {17'd0, weights[16*j +: 16]};
      saturated[j] = total[32];
      lane_sums[32*j +: 32] = total[32] ? 32'hFFFF_FFFF : total[31:0];
      // Under saturation the amount added is 2^32 - 1 - old, below the weight.
      added[16*j +: 16] = total[32] ? ~lane_pixels[32*j +: 16] : weights[16*j +: 16];
    end
  end

  // BANK REQUESTS
  // The counting frame is read and written by the group pipeline and the closed frame by the
  // sequencer, which waits for swap_done, so the two never meet in one frame.
  assign read_a   = tag_valid[READ_CYCLE-1] & ~tag_frame[READ_CYCLE-1];
  assign read_b   = tag_valid[READ_CYCLE-1] & tag_frame[READ_CYCLE-1];
  assign write_a  = tag_valid[DATA_CYCLE] & ~tag_frame[DATA_CYCLE];
  assign write_b  = tag_valid[DATA_CYCLE] & tag_frame[DATA_CYCLE];
  assign seq_a    = counting_b & (frm_rd_en | frm_clr_en);
  assign seq_b    = ~counting_b & (frm_rd_en | frm_clr_en);
  assign seq_addr = frm_clr_en ? frm_clr_addr : frm_rd_addr;

  assign store_a  = {4{write_a}} & write_banks;
  assign store_b  = {4{write_b}} & write_banks;
  assign access_a = {4{clearing | seq_a}} | ({4{read_a}} & read_banks) | store_a;
  assign access_b = {4{clearing | seq_b}} | ({4{read_b}} & read_banks) | store_b;
  assign we_a     = {4{clearing | (seq_a & frm_clr_en)}} | store_a;
  assign we_b     = {4{clearing | (seq_b & frm_clr_en)}} | store_b;

  always_comb begin
    if (clearing) begin
      addr_a = clear_addr;
    end else if (read_a) begin
      addr_a = read_group_next;
    end else if (write_a) begin
      addr_a = write_group;
    end else begin
      addr_a = seq_addr;
    end
  end

  always_comb begin
    if (clearing) begin
      addr_b = clear_addr;
    end else if (read_b) begin
      addr_b = read_group_next;
    end else if (write_b) begin
      addr_b = write_group;
    end else begin
      addr_b = seq_addr;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        gclk_a;
    logic        gclk_b;
    logic        ce_a;
    logic        ce_b;
    logic        we_a_q;
    logic        we_b_q;
    logic [8:0]  addr_a_q;
    logic [8:0]  addr_b_q;
    logic [63:0] din_a;
    logic [63:0] din_b;

    cire_clock_gate u_gate_a (
      .clk         (clk),
      .enable      (access_a[k] | ce_a),
      .test_enable (scan_en),
      .gclk        (gclk_a)
    );

    cire_clock_gate u_gate_b (
      .clk         (clk),
      .enable      (access_b[k] | ce_b),
      .test_enable (scan_en),
      .gclk        (gclk_b)
    );

    always_ff @(posedge gclk_a or negedge rst_n) begin
      if (!rst_n) begin
        ce_a     <= 1'b0;
        we_a_q   <= 1'b0;
        addr_a_q <= '0;
      end else begin
        ce_a     <= access_a[k];
        we_a_q   <= we_a[k];
        addr_a_q <= addr_a;
      end
    end

    always_ff @(posedge gclk_b or negedge rst_n) begin
      if (!rst_n) begin
        ce_b     <= 1'b0;
        we_b_q   <= 1'b0;
        addr_b_q <= '0;
      end else begin
        ce_b     <= access_b[k];
        we_b_q   <= we_b[k];
        addr_b_q <= addr_b;
      end
    end

    // Write data registers sit at the macro pins and have no reset.
    always_ff @(posedge gclk_a) begin
      din_a <= store_a[k] ? new_pixels[64*k +: 64] : 64'd0;
    end

    always_ff @(posedge gclk_b) begin
      din_b <= store_b[k] ? new_pixels[64*k +: 64] : 64'd0;
    end

    assign frame_a_ce[k]           = ce_a;
    assign frame_a_we[k]           = we_a_q;
    assign frame_a_addr[9*k +: 9]  = addr_a_q;
    assign frame_a_din[64*k +: 64] = din_a;
    assign frame_b_ce[k]           = ce_b;
    assign frame_b_we[k]           = we_b_q;
    assign frame_b_addr[9*k +: 9]  = addr_b_q;
    assign frame_b_din[64*k +: 64] = din_b;
  end

  // CLOSED FRAME READ DATA
  assign frm_rd_data = counting_b ? frame_a_dout : frame_b_dout;

  // FRAME SUM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      added_q     <= '0;
      for (int h = 0; h < LANES / 4; h++) begin
        half_sum[h] <= '0;
      end
      frame_sat   <= 1'b0;
    end else begin
      added_q     <= added;
      for (int h = 0; h < LANES / 4; h++) begin
        half_sum[h] <= 18'(added_q[64*h +: 16]) + 18'(added_q[64*h+16 +: 16]) + 18'(added_q[64*h+32 +: 16])
                     + 18'(added_q[64*h+48 +: 16]);
      end
      frame_sat   <= tag_valid[DATA_CYCLE] & (saturated != '0);
    end
  end

  always_comb begin
    sum_update = tag_frame[SUM_CYCLE-1] ? sum_b : sum_a;
    for (int h = 0; h < LANES / 4; h++) begin
      sum_update = sum_update + 44'(half_sum[h]);
    end
  end

  // FRAME MAXIMUM
  // Pixels only grow, so the largest value written is the frame's largest pixel.
  assign written = tag_frame[WRITE_CYCLE] ? frame_b_din : frame_a_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        max_level1[i] <= '0;
      end
      max_level2[0] <= '0;
      max_level2[1] <= '0;
      max_level3    <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        max_level1[i] <= (written[64*i +: 32] > written[64*i+32 +: 32]) ? written[64*i +: 32] : written[64*i+32 +: 32];
      end
      max_level2[0] <= (max_level1[0] > max_level1[1]) ? max_level1[0] : max_level1[1];
      max_level2[1] <= (max_level1[2] > max_level1[3]) ? max_level1[2] : max_level1[3];
      max_level3    <= (max_level2[0] > max_level2[1]) ? max_level2[0] : max_level2[1];
    end
  end

  // FRAME FIGURES
  // Both frames keep their own figures, since the next frame's first groups reach the
  // figures while the closing frame drains. The closed frame's figures restart at swap_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_a         <= '0;
      sum_b         <= '0;
      max_a         <= '0;
      max_b         <= '0;
      swap_done     <= 1'b0;
      closed_events <= '0;
      closed_sum    <= '0;
      closed_max    <= '0;
    end else begin
      swap_done <= (drain_count == 5'd1);

      if (drain_count == 5'd1) begin
        closed_events <= closing_events;
        closed_sum    <= counting_b ? sum_a : sum_b;
        closed_max    <= counting_b ? max_a : max_b;
        if (counting_b) begin
          sum_a <= '0;
          max_a <= '0;
        end else begin
          sum_b <= '0;
          max_b <= '0;
        end
      end

      if (tag_valid[SUM_CYCLE-1] && !tag_frame[SUM_CYCLE-1]) begin
        sum_a <= sum_update;
      end
      if (tag_valid[SUM_CYCLE-1] && tag_frame[SUM_CYCLE-1]) begin
        sum_b <= sum_update;
      end
      if (tag_valid[MAX_CYCLE-1] && !tag_frame[MAX_CYCLE-1] && max_level3 > max_a) begin
        max_a <= max_level3;
      end
      if (tag_valid[MAX_CYCLE-1] && tag_frame[MAX_CYCLE-1] && max_level3 > max_b) begin
        max_b <= max_level3;
      end
    end
  end

endmodule
