// AHB-Lite slave on hclk with the IRQ register and the core access sequence.
module cire_ahb (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // CLOCK BRIDGE
  output logic        req_launch,    // hold the access and send it to the core
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [11:2] req_addr,
  input  logic        rsp_valid,     // qualifies rsp_rdata and rsp_error
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error,
  input  logic        core_up,       // core seen out of reset
  input  logic        core_down,     // core seen in reset
  input  logic        result_done,
  input  logic        error_flag     // STATUS error bits from clk_core
);

  typedef enum logic [2:0] {
    S_READY,
    S_ERROR_FIRST,
    S_ERROR_LAST,
    S_CORE_LAUNCH,
    S_CORE_WAIT,
    S_IRQ_WAIT
  } state_t;

  localparam logic [11:2] IRQ_WORD      = 10'h004;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0]  HTRANS_SEQ    = 2'b11;

  state_t      state;
  logic        irq_pending;
  logic        irq_enable;
  logic        irq_write_phase;   // data phase of an IRQ write
  logic        irq_apply;
  logic [2:0]  irq_wdata;
  logic        pending_next;
  logic        enable_next;
  logic        error_enable;
  logic        error_enable_next;
  logic        error_seen;
  logic        error_bit;

  // ADDRESS PHASE DECODE
  logic take;
  logic bad_format;
  logic irq_hit;
  logic open_cycle;

  assign take       = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ));
  assign bad_format = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign irq_hit    = ahb_haddr[11:2] == IRQ_WORD;
  assign open_cycle = (state == S_READY) | (state == S_ERROR_LAST);

  // IRQ REGISTER
  assign pending_next = result_done | (irq_pending & ~(irq_apply & irq_wdata[0]));
  assign enable_next  = irq_apply ? irq_wdata[1] : irq_enable;

  // ERROR VIEW
  cire_sync u_error_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (error_flag),
    .q     (error_seen)
  );

  assign error_enable_next = irq_apply ? irq_wdata[2] : error_enable;
  assign error_bit         = error_enable_next & error_seen;

  // Write data arrives in the data phase and is applied one cycle later, so it lands in a register first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_write_phase <= 1'b0;
      irq_apply       <= 1'b0;
      irq_wdata       <= 3'd0;
      irq_pending     <= 1'b0;
      irq_enable      <= 1'b0;
      error_enable    <= 1'b0;
      irq             <= 1'b0;
    end else begin
      irq_write_phase <= open_cycle & take & ~bad_format & irq_hit & ahb_hwrite;
      irq_apply       <= irq_write_phase;
      if (irq_write_phase) begin
        irq_wdata <= ahb_hwdata[2:0];
      end
      irq_pending  <= pending_next;
      irq_enable   <= enable_next;
      error_enable <= error_enable_next;
      irq          <= (irq_pending & irq_enable) | (error_enable & error_seen);
    end
  end

  // CORE ACCESS LAUNCH
  assign req_launch = (state == S_CORE_LAUNCH) & core_up;
  assign req_wdata  = ahb_hwdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr  <= '0;
    end else if (open_cycle & take) begin
      req_write <= ahb_hwrite;
      req_addr  <= ahb_haddr[11:2];
    end
  end

  // TRANSFER STATE AND RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      ahb_hrdata <= '0;
      case (state)
        S_ERROR_FIRST: begin
          state         <= S_ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end

        // Wait until the view of the core reset is valid, then send the access or refuse it.
        S_CORE_LAUNCH: begin
          if (core_down) begin
            state     <= S_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (core_up) begin
            state <= S_CORE_WAIT;
          end
        end

        // A core reset seen in the same cycle as the acknowledge wins.
        S_CORE_WAIT: begin
          if (core_down | (rsp_valid & rsp_error)) begin
            state     <= S_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (rsp_valid) begin
            state         <= S_READY;
            ahb_hreadyout <= 1'b1;
            if (!req_write) begin
              ahb_hrdata <= rsp_rdata;
            end
          end
        end

        S_IRQ_WAIT: begin
          state         <= S_READY;
          ahb_hreadyout <= 1'b1;
          ahb_hrdata    <= {28'd0, error_bit, error_enable_next, enable_next, pending_next};
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (!take) begin
            state         <= S_READY;
            ahb_hreadyout <= 1'b1;
          end else if (bad_format) begin
            state         <= S_ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (!irq_hit) begin
            state         <= S_CORE_LAUNCH;
            ahb_hreadyout <= 1'b0;
          end else if (ahb_hwrite) begin
            state         <= S_READY;
            ahb_hreadyout <= 1'b1;
          end else if (irq_write_phase) begin
            // An IRQ read right behind an IRQ write waits one cycle for the write to apply.
            state         <= S_IRQ_WAIT;
            ahb_hreadyout <= 1'b0;
          end else begin
            state         <= S_READY;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= {28'd0, error_bit, error_enable_next, enable_next, pending_next};
          end
        end
      endcase
    end
  end

endmodule
