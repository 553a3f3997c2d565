// Timing probe of run 70 (run record "Documents: error budget cases and interface bounds").
// It is bound into cire beside the main bench and prints, at the end of a run, the smallest
// and largest of each time that Interface states for the sequence, the event counter, the
// AHB wait states and the resets. It asserts nothing and is not part of any test: it
// measures what the bench's runs happen to exercise, and the run record says which bounds
// rest on the RTL alone. Edges are counted after the edge or the reset event named, the
// first edge after it being edge 1. Each process reads the design's registers as they stood
// before its edge.
module run70_timing_probe (
  input logic        clk_core,
  input logic        hclk,
  input logic        hresetn,
  input logic        core_rst_n,
  input logic        evt_valid,
  input logic        evt_ready,
  input logic        img_valid,
  input logic        img_ready,
  input logic        img_last,
  input logic        result_seen,
  input logic        engine_busy,
  input logic        evt_start,
  input logic        clearing,
  input logic [31:0] event_count,
  input logic        creq,
  input logic        ahb_hsel,
  input logic        ahb_hready,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic [1:0]  ahb_htrans,
  input logic [11:0] ahb_haddr,
  input logic        engine_active
);

  typedef struct {
    int lo;
    int hi;
  } range_t;

  function automatic void note(ref range_t r, input int value);
    if (value < r.lo) r.lo = value;
    if (value > r.hi) r.hi = value;
  endfunction

  function automatic string show(range_t r);
    return r.hi < 0 ? "none" : $sformatf("%0d to %0d", r.lo, r.hi);
  endfunction

  range_t pending_edge      = '{1 << 30, -1};  // hclk edge after the last beat that sets PENDING
  range_t busy_edge         = '{1 << 30, -1};  // clk_core edge after the last beat that drops ENGINE_BUSY
  range_t start_edge        = '{1 << 30, -1};  // clk_core edge after a taken event that starts it
  range_t count_edge        = '{1 << 30, -1};  // clk_core edge after a taken event that counts it
  range_t release_edge      = '{1 << 30, -1};  // clk_core edge after core_rst_n rises that raises evt_ready
  range_t clear_edge        = '{1 << 30, -1};  // clk_core edge after core_rst_n rises that drops CLEARING
  range_t wait_register     = '{1 << 30, -1};
  range_t wait_kernel       = '{1 << 30, -1};
  range_t wait_kernel_busy  = '{1 << 30, -1};
  range_t wait_first        = '{1 << 30, -1};  // address phase on the first hclk edge after hresetn rises
  range_t core_reset_end    = '{1 << 30, -1};  // hclk edge after core_rst_n falls that ends a waiting access
  range_t hreset_creq       = '{1 << 30, -1};  // clk_core edge after hresetn falls with a request taken

  // CLK_CORE SIDE
  int  since_last  = -1;
  int  since_event = -1;
  int  since_count = -1;
  int  since_core_release = -1;
  bit  clear_open = 0;
  int  since_hreset = -1;
  logic [31:0] count_before;
  realtime last_beat_time;
  bit  last_beat_open = 0;
  int  since_beat_h = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since_last  = -1;
      since_event = -1;
      since_count = -1;
      since_core_release = -1;
      clear_open  = 0;
      last_beat_open = 0;
    end else begin
      if (since_last >= 0) begin
        since_last++;
        if (!engine_busy) begin
          note(busy_edge, since_last - 1);
          since_last = -1;
        end
      end
      // evt_start is registered from the start decision, so it reads 1 one edge after it.
      if (since_event >= 0) begin
        since_event++;
        if (evt_start) begin
          note(start_edge, since_event - 1);
          since_event = -1;
        end
      end
      if (since_count >= 0) begin
        since_count++;
        if (event_count != count_before) begin
          note(count_edge, since_count - 1);
          since_count = -1;
        end
      end
      if (since_core_release >= 0) begin
        since_core_release++;
        if (clear_open && !clearing) begin
          note(clear_edge, since_core_release - 1);
          clear_open = 0;
        end
        if (evt_ready) begin
          note(release_edge, since_core_release - 1);
          since_core_release = -1;
        end
      end
      if (img_valid && img_ready && img_last) begin
        since_last     = 0;
        last_beat_time = $realtime;
        last_beat_open = 1;
        since_beat_h   = 0;
      end
      if (evt_valid && evt_ready) begin
        since_event  = 0;
        since_count  = 0;
        count_before = event_count;
      end
    end
  end

  always @(posedge core_rst_n) begin
    since_core_release = 0;
    clear_open = 1;
  end

  always @(posedge clk_core) begin
    if (since_hreset >= 0) begin
      since_hreset++;
      if (creq) note(hreset_creq, since_hreset - 1);
      if (since_hreset > 12) since_hreset = -1;
    end
  end

  always @(negedge hresetn) since_hreset = 0;

  // HCLK SIDE
  bit  in_data = 0;
  int  waits = 0;
  bit  kernel = 0;
  bit  kernel_busy = 0;
  bit  first = 0;
  int  since_release = 0;
  int  since_core_reset = -1;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      in_data = 0;
      since_release = 0;
      last_beat_open = 0;
      since_core_reset = -1;
    end else begin
      since_release++;
      if (last_beat_open && $realtime > last_beat_time) begin
        since_beat_h++;
        if (result_seen) begin
          note(pending_edge, since_beat_h);
          last_beat_open = 0;
          since_beat_h = 0;
        end
      end
      if (since_core_reset >= 0) since_core_reset++;
      if (in_data) begin
        if (ahb_hreadyout) begin
          in_data = 0;
          if (since_core_reset >= 0) begin
            note(core_reset_end, since_core_reset);
          end else if (!ahb_hresp) begin
            if (first) note(wait_first, waits);
            else if (kernel && !kernel_busy) note(wait_kernel, waits);
            else if (kernel) note(wait_kernel_busy, waits);
            else note(wait_register, waits);
          end
          since_core_reset = -1;
        end else begin
          waits++;
        end
      end
      if (!in_data && ahb_hsel && ahb_hready && ahb_htrans[1] && ahb_haddr[11:2] != 10'h004) begin
        in_data     = 1;
        waits       = 0;
        kernel      = ahb_haddr[11:10] == 2'd1;
        kernel_busy = engine_active;
        first       = since_release == 1;
      end
    end
  end

  always @(negedge core_rst_n) begin
    since_core_reset = in_data ? 0 : -1;
  end

  final begin
    $display("RUN70 pending set on hclk edge %s after the last beat", show(pending_edge));
    $display("RUN70 ENGINE_BUSY falls on clk_core edge %s after the last beat", show(busy_edge));
    $display("RUN70 rasterization starts on clk_core edge %s after the beat", show(start_edge));
    $display("RUN70 EVENT_COUNT counts on clk_core edge %s after the beat", show(count_edge));
    $display("RUN70 CLEARING falls on clk_core edge %s, evt_ready rises on %s after core_rst_n rises",
             show(clear_edge), show(release_edge));
    $display("RUN70 wait states: registers and tables %s, kernel %s, kernel while busy %s, first after hresetn %s",
             show(wait_register), show(wait_kernel), show(wait_kernel_busy), show(wait_first));
    $display("RUN70 access waiting at a core reset ends on hclk edge %s after the assertion", show(core_reset_end));
    $display("RUN70 request taken by the core on clk_core edge %s after hresetn falls", show(hreset_creq));
  end

endmodule

bind cire run70_timing_probe u_run70_probe (
  .clk_core      (clk_core),
  .hclk          (hclk),
  .hresetn       (hresetn),
  .core_rst_n    (core_rst_n),
  .evt_valid     (evt_valid),
  .evt_ready     (evt_ready),
  .img_valid     (img_valid),
  .img_ready     (img_ready),
  .img_last      (img_last),
  .result_seen   (result_seen),
  .engine_busy   (engine_busy),
  .evt_start     (u_accum.evt_start),
  .clearing      (clearing),
  .event_count   (u_regs.event_count),
  .creq          (u_cdc_bridge.creq),
  .ahb_hsel      (ahb_hsel),
  .ahb_hready    (ahb_hready),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp),
  .ahb_htrans    (ahb_htrans),
  .ahb_haddr     (ahb_haddr),
  .engine_active (u_regs.engine_active)
);
