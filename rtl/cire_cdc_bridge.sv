// Toggle handshake that carries one register access at a time between hclk and clk_core.
module cire_cdc_bridge (
  // HCLK SIDE
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        req_launch,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,      // AHB write data, valid in the launch cycle
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  output logic        core_up,
  output logic        core_down,
  output logic        result_seen,

  // CORE SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        creq,
  output logic        creq_write,
  output logic [11:2] creq_addr,
  output logic [31:0] creq_wdata,
  input  logic        crsp,
  input  logic [31:0] crsp_rdata,
  input  logic        crsp_error,
  input  logic        result_done
);

  // Toggles pass four flops and the other reset two, so a receiver always sees the
  // other domain's reset before a toggle that this reset dropped.

  // RESET STATE OF EACH DOMAIN
  // A register of each domain, not the reset net, crosses to the other side.
  logic hclk_alive;
  logic core_alive;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      hclk_alive <= 1'b0;
    end else begin
      hclk_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // HCLK: VIEW OF THE CORE RESET
  logic       core_rst_seen_n;     // low while the core is seen in reset
  logic [1:0] view_valid;          // synchronizer filled after hrst_n release

  cire_sync u_core_rst_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (core_alive),
    .q     (core_rst_seen_n)
  );

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      view_valid <= 2'd0;
    end else begin
      view_valid <= {view_valid[0], 1'b1};
    end
  end

  assign core_up   = view_valid[1] & core_rst_seen_n;
  assign core_down = view_valid[1] & ~core_rst_seen_n;

  // HCLK: REQUEST SENDER
  logic        req_toggle;
  logic        held_write;
  logic [11:2] held_addr;
  logic [31:0] held_wdata;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      req_toggle <= 1'b0;
    end else if (!core_rst_seen_n) begin
      req_toggle <= 1'b0;
    end else if (req_launch) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Held request, no reset so that a reset never changes it while the core samples it
  always_ff @(posedge hclk) begin
    if (req_launch) begin
      held_write <= req_write;
      held_addr  <= req_addr;
      held_wdata <= req_wdata;
    end
  end

  // HCLK: ACKNOWLEDGE AND RESULT RECEIVERS
  logic ack_toggle;
  logic result_toggle;
  logic held_error;
  logic [31:0] held_rdata;
  logic ack_sync;
  logic ack_stage3;
  logic ack_stage4;
  logic ack_last;
  logic result_sync;
  logic result_stage3;
  logic result_stage4;
  logic result_last;

  cire_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  cire_sync u_result_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (result_toggle),
    .q     (result_sync)
  );

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      ack_stage3    <= 1'b0;
      ack_stage4    <= 1'b0;
      ack_last      <= 1'b0;
      result_stage3 <= 1'b0;
      result_stage4 <= 1'b0;
      result_last   <= 1'b0;
    end else if (!core_rst_seen_n) begin
      ack_stage3    <= 1'b0;
      ack_stage4    <= 1'b0;
      ack_last      <= 1'b0;
      result_stage3 <= 1'b0;
      result_stage4 <= 1'b0;
      result_last   <= 1'b0;
    end else begin
      ack_stage3    <= ack_sync;
      ack_stage4    <= ack_stage3;
      ack_last      <= ack_stage4;
      result_stage3 <= result_sync;
      result_stage4 <= result_stage3;
      result_last   <= result_stage4;
    end
  end

  assign rsp_valid   = (ack_stage4 ^ ack_last) & core_up;
  assign rsp_rdata   = held_rdata;
  assign rsp_error   = held_error;
  assign result_seen = (result_stage4 ^ result_last) & core_up;

  // CORE: VIEW OF THE HCLK RESET
  logic hclk_up;

  cire_sync u_hclk_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hclk_alive),
    .q     (hclk_up)
  );

  // CORE: REQUEST RECEIVER
  logic req_sync;
  logic req_stage3;
  logic req_stage4;
  logic req_last;
  logic req_new;
  logic busy;

  cire_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_stage3 <= 1'b0;
      req_stage4 <= 1'b0;
      req_last   <= 1'b0;
    end else if (!hclk_up) begin
      req_stage3 <= 1'b0;
      req_stage4 <= 1'b0;
      req_last   <= 1'b0;
    end else begin
      req_stage3 <= req_sync;
      req_stage4 <= req_stage3;
      req_last   <= req_stage4;
    end
  end

  assign req_new = (req_stage4 ^ req_last) & hclk_up;

  // Capture of the held request, qualified by the synchronized toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      creq       <= 1'b0;
      creq_write <= 1'b0;
      creq_addr  <= '0;
      creq_wdata <= '0;
    end else begin
      creq <= req_new;
      if (req_new) begin
        creq_write <= held_write;
        creq_addr  <= held_addr;
        creq_wdata <= held_wdata;
      end
    end
  end

  // CORE: ACKNOWLEDGE AND RESULT SENDERS
  // A response to a request from before an hclk reset is dropped, since nobody waits for it.
  logic ack_send;

  assign ack_send = crsp & busy & hclk_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      ack_toggle    <= 1'b0;
      result_toggle <= 1'b0;
    end else if (!hclk_up) begin
      busy          <= 1'b0;
      ack_toggle    <= 1'b0;
      result_toggle <= 1'b0;
    end else begin
      if (creq) begin
        busy <= 1'b1;
      end else if (crsp) begin
        busy <= 1'b0;
      end
      if (ack_send) begin
        ack_toggle <= ~ack_toggle;
      end
      if (result_done) begin
        result_toggle <= ~result_toggle;
      end
    end
  end

  // Held response, no reset for the same reason as the held request
  always_ff @(posedge clk) begin
    if (ack_send) begin
      held_rdata <= crsp_rdata;
      held_error <= crsp_error;
    end
  end

endmodule
