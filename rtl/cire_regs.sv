// Core-side register map: control, status, configuration, counters, tables and kernel access.
module cire_regs #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // CLOCK BRIDGE
  input  logic        creq,
  input  logic        creq_write,
  input  logic [11:2] creq_addr,
  input  logic [31:0] creq_wdata,
  output logic        crsp,
  output logic [31:0] crsp_rdata,
  output logic        crsp_error,
  output logic        error_flag,        // any of STATUS bits 12:8, registered for the crossing

  // TABLES
  output logic        tbl_we,
  output logic [1:0]  tbl_sel,
  output logic [5:0]  tbl_index,
  output logic [31:0] tbl_data,

  // ACCUMULATION
  output logic        close_go,
  input  logic        counting_b,
  input  logic        clearing,
  input  logic        frame_sat,
  input  logic        event_taken,
  input  logic [31:0] closed_events,
  input  logic [43:0] closed_sum,
  input  logic [31:0] closed_max,

  // DECONVOLUTION
  output logic [3:0]  cfg_k,
  output logic [7:0]  cfg_iter,
  output logic [15:0] frame_number,
  input  logic        engine_busy,
  input  logic        ratio_sat,
  input  logic        result_done,
  input  logic [15:0] result_sat_count,
  output logic        ker_req,
  output logic        ker_we,
  output logic [7:0]  ker_addr,
  output logic [15:0] ker_wdata,
  input  logic        ker_rsp,
  input  logic [15:0] ker_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h4349, 8'h01, 8'(LANES)};

  // Word addresses
  localparam logic [11:2] A_ID           = 10'h000;
  localparam logic [11:2] A_CONTROL      = 10'h001;
  localparam logic [11:2] A_STATUS       = 10'h002;
  localparam logic [11:2] A_CONFIG       = 10'h003;
  localparam logic [11:2] A_FRAME_NUMBER = 10'h005;
  localparam logic [11:2] A_FRAME_EVENTS = 10'h006;
  localparam logic [11:2] A_FRAME_SUM_LO = 10'h007;
  localparam logic [11:2] A_FRAME_SUM_HI = 10'h008;
  localparam logic [11:2] A_FRAME_MAX    = 10'h009;
  localparam logic [11:2] A_SAT_COUNT    = 10'h00A;
  localparam logic [11:2] A_EVENT_COUNT  = 10'h00B;
  localparam logic [11:2] A_RESULT_COUNT = 10'h00C;

  logic [4:0]  sticky;            // STATUS bits 12:8
  logic [15:0] sat_count;
  logic [31:0] event_count;
  logic [15:0] result_count;
  logic        kernel_wait;
  logic        kernel_read;

  // DECODE
  logic table_hit;
  logic kernel_hit;
  logic engine_active;

  assign table_hit = (creq_addr[11:8] == 4'd1)
                   | (creq_addr[11:8] == 4'd2)
                   | ((creq_addr[11:8] == 4'd3) & ~creq_addr[7]);
  assign kernel_hit = creq_addr[11:10] == 2'd1;

  // close_go covers the cycle before the sequencer raises engine_busy
  assign engine_active = engine_busy | close_go;

  // Read value and access check of the plain registers
  logic [31:0] read_value;
  logic        mapped;
  logic        writable;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (creq_addr)
      A_ID:           read_value = ID_VALUE;
      A_CONTROL:      writable   = 1'b1;
      A_STATUS: begin
        read_value = {19'd0, sticky, 5'd0, clearing, counting_b, engine_active};
        writable   = 1'b1;
      end
      A_CONFIG: begin
        read_value = {16'd0, cfg_iter, 4'd0, cfg_k};
        writable   = 1'b1;
      end
      A_FRAME_NUMBER: read_value = {16'd0, frame_number};
      A_FRAME_EVENTS: read_value = closed_events;
      A_FRAME_SUM_LO: read_value = closed_sum[31:0];
      A_FRAME_SUM_HI: read_value = {20'd0, closed_sum[43:32]};
      A_FRAME_MAX:    read_value = closed_max;
      A_SAT_COUNT:    read_value = {16'd0, sat_count};
      A_EVENT_COUNT:  read_value = event_count;
      A_RESULT_COUNT: read_value = {16'd0, result_count};
      default: begin
        mapped   = table_hit | kernel_hit;
        writable = table_hit | kernel_hit;
      end
    endcase
  end

  // ACCESS OUTCOME
  logic refused;
  logic plain_write;
  logic close_write;
  logic close_ok;
  logic status_write;
  logic kernel_go;

  assign refused      = ~mapped | (creq_write & ~writable);
  assign plain_write  = creq & creq_write & ~refused;
  assign close_write  = plain_write & (creq_addr == A_CONTROL) & creq_wdata[0];
  assign close_ok     = ~engine_active & ~clearing & (cfg_k != 4'd0) & (cfg_iter != 8'd0);
  assign status_write = plain_write & (creq_addr == A_STATUS);
  assign kernel_go    = creq & kernel_hit & ~engine_active;

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crsp        <= 1'b0;
      crsp_rdata  <= '0;
      crsp_error  <= 1'b0;
      kernel_wait <= 1'b0;
      kernel_read <= 1'b0;
    end else begin
      crsp       <= 1'b0;
      crsp_rdata <= '0;
      crsp_error <= 1'b0;
      if (kernel_go) begin
        kernel_wait <= 1'b1;
        kernel_read <= ~creq_write;
      end else if (creq) begin
        crsp       <= 1'b1;
        crsp_error <= refused;
        if (!creq_write && !refused) begin
          crsp_rdata <= read_value;
        end
      end else if (kernel_wait && ker_rsp) begin
        kernel_wait <= 1'b0;
        crsp        <= 1'b1;
        if (kernel_read) begin
          crsp_rdata <= {16'd0, ker_rdata};
        end
      end
    end
  end

  // KERNEL ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ker_req   <= 1'b0;
      ker_we    <= 1'b0;
      ker_addr  <= '0;
      ker_wdata <= '0;
    end else begin
      ker_req <= kernel_go;
      if (kernel_go) begin
        ker_we    <= creq_write;
        ker_addr  <= creq_addr[9:2];
        ker_wdata <= creq_wdata[15:0];
      end
    end
  end

  // TABLE WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_we    <= 1'b0;
      tbl_sel   <= '0;
      tbl_index <= '0;
      tbl_data  <= '0;
    end else begin
      tbl_we <= plain_write & table_hit;
      if (plain_write && table_hit) begin
        tbl_sel   <= creq_addr[9:8] - 2'd1;
        tbl_index <= creq_addr[7:2];
        tbl_data  <= creq_wdata;
      end
    end
  end

  // CONTROL AND CONFIG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_go     <= 1'b0;
      frame_number <= '0;
      cfg_k        <= '0;
      cfg_iter     <= '0;
    end else begin
      close_go <= close_write & close_ok;
      if (close_write && close_ok) begin
        frame_number <= frame_number + 16'd1;
      end
      if (plain_write && creq_addr == A_CONFIG) begin
        cfg_k    <= creq_wdata[3:0];
        cfg_iter <= creq_wdata[15:8];
      end
    end
  end

  // STATUS FLAGS
  // A flag that sets in the cycle of its clear stays set.
  logic [4:0] sticky_set;
  logic [4:0] sticky_clear;

  assign sticky_set[0] = close_write & (engine_active | clearing);
  assign sticky_set[1] = close_write & ((cfg_k == 4'd0) | (cfg_iter == 8'd0));
  assign sticky_set[2] = creq & kernel_hit & engine_active;
  assign sticky_set[3] = frame_sat;
  assign sticky_set[4] = ratio_sat;
  assign sticky_clear  = status_write ? creq_wdata[12:8] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  // The OR is registered so that no glitch of it reaches the hclk synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flag <= 1'b0;
    end else begin
      error_flag <= |sticky;
    end
  end

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count  <= '0;
      result_count <= '0;
      sat_count    <= '0;
    end else begin
      if (event_taken) begin
        event_count <= event_count + 32'd1;
      end
      if (result_done) begin
        result_count <= result_count + 16'd1;
        sat_count    <= result_sat_count;
      end
    end
  end

endmodule
