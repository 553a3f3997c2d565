// Compton image reconstruction engine: top level with clocks, resets, units and SRAMs.
module cire #(
  parameter int LANES = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // EVENT LINK
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [95:0]  evt_data,

  // IMAGE LINK
  output logic         img_valid,
  input  logic         img_ready,
  output logic         img_last,
  output logic [63:0]  img_data,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  // The chains are stitched after synthesis, so scan_in has no reader in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  // hresetn is released on hclk by the bus system, and the slave must take a transfer in the
  // first cycle after that, so it clears the hclk flops without a synchronizer.
  logic core_rst_sync_n;

  cire_reset_sync u_core_rst_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  // CONTROL WIRES
  logic        req_launch;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;
  logic        core_up;
  logic        core_down;
  logic        result_seen;

  logic        creq;
  logic        creq_write;
  logic [11:2] creq_addr;
  logic [31:0] creq_wdata;
  logic        crsp;
  logic [31:0] crsp_rdata;
  logic        crsp_error;
  logic        error_flag;

  logic        tbl_we;
  logic [1:0]  tbl_sel;
  logic [5:0]  tbl_index;
  logic [31:0] tbl_data;
  logic        close_go;
  logic        counting_b;
  logic        clearing;
  logic        frame_sat;
  logic        event_taken;
  logic        swap_done;
  logic [31:0] closed_events;
  logic [43:0] closed_sum;
  logic [31:0] closed_max;
  logic [3:0]  cfg_k;
  logic [7:0]  cfg_iter;
  logic [15:0] frame_number;
  logic        engine_busy;
  logic        ratio_sat;
  logic        result_done;
  logic [15:0] result_sat_count;
  logic        ker_req;
  logic        ker_we;
  logic [7:0]  ker_addr;
  logic [15:0] ker_wdata;
  logic        ker_rsp;
  logic [15:0] ker_rdata;

  logic        frm_rd_en;
  logic [8:0]  frm_rd_addr;
  logic [255:0] frm_rd_data;
  logic        frm_clr_en;
  logic [8:0]  frm_clr_addr;

  // AHB-LITE SLAVE
  cire_ahb u_ahb (
    .clk           (hclk),
    .rst_n         (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .req_launch    (req_launch),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .rsp_valid     (rsp_valid),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error),
    .core_up       (core_up),
    .core_down     (core_down),
    .result_done   (result_seen),
    .error_flag    (error_flag)
  );

  // CLOCK BRIDGE
  cire_cdc_bridge u_cdc_bridge (
    .hclk        (hclk),
    .hrst_n      (hresetn),
    .req_launch  (req_launch),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .rsp_error   (rsp_error),
    .core_up     (core_up),
    .core_down   (core_down),
    .result_seen (result_seen),
    .clk         (clk_core),
    .rst_n       (core_rst_sync_n),
    .creq        (creq),
    .creq_write  (creq_write),
    .creq_addr   (creq_addr),
    .creq_wdata  (creq_wdata),
    .crsp        (crsp),
    .crsp_rdata  (crsp_rdata),
    .crsp_error  (crsp_error),
    .result_done (result_done)
  );

  // REGISTERS
  cire_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_sync_n),
    .creq             (creq),
    .creq_write       (creq_write),
    .creq_addr        (creq_addr),
    .creq_wdata       (creq_wdata),
    .crsp             (crsp),
    .crsp_rdata       (crsp_rdata),
    .crsp_error       (crsp_error),
    .error_flag       (error_flag),
    .tbl_we           (tbl_we),
    .tbl_sel          (tbl_sel),
    .tbl_index        (tbl_index),
    .tbl_data         (tbl_data),
    .close_go         (close_go),
    .counting_b       (counting_b),
    .clearing         (clearing),
    .frame_sat        (frame_sat),
    .event_taken      (event_taken),
    .closed_events    (closed_events),
    .closed_sum       (closed_sum),
    .closed_max       (closed_max),
    .cfg_k            (cfg_k),
    .cfg_iter         (cfg_iter),
    .frame_number     (frame_number),
    .engine_busy      (engine_busy),
    .ratio_sat        (ratio_sat),
    .result_done      (result_done),
    .result_sat_count (result_sat_count),
    .ker_req          (ker_req),
    .ker_we           (ker_we),
    .ker_addr         (ker_addr),
    .ker_wdata        (ker_wdata),
    .ker_rsp          (ker_rsp),
    .ker_rdata        (ker_rdata)
  );

  // RASTERIZER WIRES
  logic        evt_avail;
  logic        evt_start;
  logic [19:0] evt_axis_x;
  logic [19:0] evt_axis_y;
  logic [19:0] evt_axis_z;
  logic [19:0] evt_cos_half;
  logic [23:0] evt_recip;

  logic        grp_valid;
  logic [8:0]  grp_index;
  logic        grp_half;
  logic        grp_first;

  logic        lane_tbl_we;
  logic [1:0]  lane_tbl_sel;
  logic [5:0]  lane_tbl_index;
  logic [31:0] lane_tbl_data;
  logic [15:0] row_cos;
  logic [21:0] row_term;
  logic [LANES*16-1:0] lane_weight;

  logic [3:0]   frame_a_ce;
  logic [3:0]   frame_a_we;
  logic [35:0]  frame_a_addr;
  logic [255:0] frame_a_din;
  logic [255:0] frame_a_dout;
  logic [3:0]   frame_b_ce;
  logic [3:0]   frame_b_we;
  logic [35:0]  frame_b_addr;
  logic [255:0] frame_b_din;
  logic [255:0] frame_b_dout;

  // EVENT INPUT
  cire_evt_in u_evt_in (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .clearing     (clearing),
    .evt_start    (evt_start),
    .evt_avail    (evt_avail),
    .event_taken  (event_taken),
    .evt_axis_x   (evt_axis_x),
    .evt_axis_y   (evt_axis_y),
    .evt_axis_z   (evt_axis_z),
    .evt_cos_half (evt_cos_half),
    .evt_recip    (evt_recip)
  );

  // ANGLE TABLES
  cire_angle_tables u_angle_tables (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .tbl_we         (tbl_we),
    .tbl_sel        (tbl_sel),
    .tbl_index      (tbl_index),
    .tbl_data       (tbl_data),
    .lane_tbl_we    (lane_tbl_we),
    .lane_tbl_sel   (lane_tbl_sel),
    .lane_tbl_index (lane_tbl_index),
    .lane_tbl_data  (lane_tbl_data),
    .grp_valid      (grp_valid),
    .grp_row        (grp_index[8:3]),
    .grp_first      (grp_first),
    .evt_axis_y     (evt_axis_y),
    .evt_cos_half   (evt_cos_half),
    .row_cos        (row_cos),
    .row_term       (row_term)
  );

  // RASTERIZER LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cire_raster_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk        (clk_core),
      .rst_n      (core_rst_sync_n),
      .scan_en    (scan_en),
      .tbl_we     (lane_tbl_we),
      .tbl_sel    (lane_tbl_sel),
      .tbl_index  (lane_tbl_index),
      .tbl_data   (lane_tbl_data),
      .grp_valid  (grp_valid),
      .grp_col    (grp_index[2:0]),
      .grp_half   (grp_half),
      .grp_first  (grp_first),
      .evt_axis_x (evt_axis_x),
      .evt_axis_z (evt_axis_z),
      .evt_recip  (evt_recip),
      .row_cos    (row_cos),
      .row_term   (row_term),
      .weight     (lane_weight[16*l +: 16])
    );
  end

  // ACCUMULATION CONTROL
  cire_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .evt_avail     (evt_avail),
    .evt_start     (evt_start),
    .grp_valid     (grp_valid),
    .grp_index     (grp_index),
    .grp_half      (grp_half),
    .grp_first     (grp_first),
    .lane_weight   (lane_weight),
    .close_go      (close_go),
    .counting_b    (counting_b),
    .clearing      (clearing),
    .frame_sat     (frame_sat),
    .swap_done     (swap_done),
    .closed_events (closed_events),
    .closed_sum    (closed_sum),
    .closed_max    (closed_max),
    .frm_rd_en     (frm_rd_en),
    .frm_rd_addr   (frm_rd_addr),
    .frm_rd_data   (frm_rd_data),
    .frm_clr_en    (frm_clr_en),
    .frm_clr_addr  (frm_clr_addr),
    .frame_a_ce    (frame_a_ce),
    .frame_a_we    (frame_a_we),
    .frame_a_addr  (frame_a_addr),
    .frame_a_din   (frame_a_din),
    .frame_a_dout  (frame_a_dout),
    .frame_b_ce    (frame_b_ce),
    .frame_b_we    (frame_b_we),
    .frame_b_addr  (frame_b_addr),
    .frame_b_din   (frame_b_din),
    .frame_b_dout  (frame_b_dout)
  );

  // FRAME BANKS
  cire_sram_512x64 u_frame_a_bank0 (
    .clk  (clk_core),
    .ce   (frame_a_ce[0]),
    .we   (frame_a_we[0]),
    .addr (frame_a_addr[8:0]),
    .din  (frame_a_din[63:0]),
    .dout (frame_a_dout[63:0])
  );

  cire_sram_512x64 u_frame_a_bank1 (
    .clk  (clk_core),
    .ce   (frame_a_ce[1]),
    .we   (frame_a_we[1]),
    .addr (frame_a_addr[17:9]),
    .din  (frame_a_din[127:64]),
    .dout (frame_a_dout[127:64])
  );

  cire_sram_512x64 u_frame_a_bank2 (
    .clk  (clk_core),
    .ce   (frame_a_ce[2]),
    .we   (frame_a_we[2]),
    .addr (frame_a_addr[26:18]),
    .din  (frame_a_din[191:128]),
    .dout (frame_a_dout[191:128])
  );

  cire_sram_512x64 u_frame_a_bank3 (
    .clk  (clk_core),
    .ce   (frame_a_ce[3]),
    .we   (frame_a_we[3]),
    .addr (frame_a_addr[35:27]),
    .din  (frame_a_din[255:192]),
    .dout (frame_a_dout[255:192])
  );

  cire_sram_512x64 u_frame_b_bank0 (
    .clk  (clk_core),
    .ce   (frame_b_ce[0]),
    .we   (frame_b_we[0]),
    .addr (frame_b_addr[8:0]),
    .din  (frame_b_din[63:0]),
    .dout (frame_b_dout[63:0])
  );

  cire_sram_512x64 u_frame_b_bank1 (
    .clk  (clk_core),
    .ce   (frame_b_ce[1]),
    .we   (frame_b_we[1]),
    .addr (frame_b_addr[17:9]),
    .din  (frame_b_din[127:64]),
    .dout (frame_b_dout[127:64])
  );

  cire_sram_512x64 u_frame_b_bank2 (
    .clk  (clk_core),
    .ce   (frame_b_ce[2]),
    .we   (frame_b_we[2]),
    .addr (frame_b_addr[26:18]),
    .din  (frame_b_din[191:128]),
    .dout (frame_b_dout[191:128])
  );

  cire_sram_512x64 u_frame_b_bank3 (
    .clk  (clk_core),
    .ce   (frame_b_ce[3]),
    .we   (frame_b_we[3]),
    .addr (frame_b_addr[35:27]),
    .din  (frame_b_din[255:192]),
    .dout (frame_b_dout[255:192])
  );

  // DECONVOLUTION WIRES
  logic [3:0]          work_ce;
  logic [3:0]          work_we;
  logic [35:0]         work_addr;
  logic [255:0]        work_din;
  logic [255:0]        work_dout;
  logic                ker_ram_ce;
  logic                ker_ram_we;
  logic [7:0]          ker_ram_addr;
  logic [15:0]         ker_ram_din;
  logic [15:0]         ker_ram_dout;

  logic                rot_valid;
  logic [1:0]          rot_first_bank;
  logic [1:0]          rot_offset;
  logic [7:0]          rot_mask;
  logic [127:0]        rot_window;
  logic                lane_valid;
  logic                lane_first;
  // Only four lanes read the half bit of the lane inputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                lane_half;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*16-1:0] lane_window;
  logic [LANES*40-1:0] lane_acc;

  logic                rl_pass_two;
  logic [15:0]         rl_ratio_shift;
  logic [5:0]          rl_product_shift;
  logic                rl_clear_ratio_max;
  logic                rl_clear_estimate_max;
  logic                rl_load_estimate_max;
  logic [15:0]         rl_estimate_start;
  logic                rl_clear_sat_count;
  logic                rl_capture;
  logic [1:0]          rl_capture_slot;
  logic                rl_capture_half;
  logic [3:0]          rl_return_en;
  logic [3:0]          rl_return_upper;
  logic [511:0]        rl_slot_words;
  logic                rl_slot_filled;
  logic [1:0]          rl_slot_filled_id;
  logic [15:0]         rl_ratio_max;
  logic [15:0]         rl_estimate_max;

  logic                img_push_header;
  logic [15:0]         img_header_frame;
  logic [15:0]         img_header_exponent;
  logic [7:0]          img_header_iterations;
  logic                img_space;
  logic                img_reserve;
  logic                img_push_word;
  logic [1:0]          img_push_bank;

  // RL SEQUENCER
  cire_rl_seq #(
    .LANES (LANES)
  ) u_rl_seq (
    .clk                (clk_core),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .close_go           (close_go),
    .cfg_k              (cfg_k),
    .cfg_iter           (cfg_iter),
    .frame_number       (frame_number),
    .engine_busy        (engine_busy),
    .swap_done          (swap_done),
    .closed_sum         (closed_sum),
    .closed_max         (closed_max),
    .frm_rd_en          (frm_rd_en),
    .frm_rd_addr        (frm_rd_addr),
    .frm_clr_en         (frm_clr_en),
    .frm_clr_addr       (frm_clr_addr),
    .ker_req            (ker_req),
    .ker_we             (ker_we),
    .ker_addr           (ker_addr),
    .ker_wdata          (ker_wdata),
    .ker_rsp            (ker_rsp),
    .ker_rdata          (ker_rdata),
    .work_ce            (work_ce),
    .work_we            (work_we),
    .work_addr          (work_addr),
    .work_din           (work_din),
    .ker_ram_ce         (ker_ram_ce),
    .ker_ram_we         (ker_ram_we),
    .ker_ram_addr       (ker_ram_addr),
    .ker_ram_din        (ker_ram_din),
    .ker_ram_dout       (ker_ram_dout),
    .rot_valid          (rot_valid),
    .rot_first_bank     (rot_first_bank),
    .rot_offset         (rot_offset),
    .rot_mask           (rot_mask),
    .lane_valid         (lane_valid),
    .lane_first         (lane_first),
    .lane_half          (lane_half),
    .pass_two           (rl_pass_two),
    .ratio_shift        (rl_ratio_shift),
    .product_shift      (rl_product_shift),
    .clear_ratio_max    (rl_clear_ratio_max),
    .clear_estimate_max (rl_clear_estimate_max),
    .load_estimate_max  (rl_load_estimate_max),
    .estimate_start     (rl_estimate_start),
    .clear_sat_count    (rl_clear_sat_count),
    .capture            (rl_capture),
    .capture_slot       (rl_capture_slot),
    .capture_half       (rl_capture_half),
    .return_en          (rl_return_en),
    .return_upper       (rl_return_upper),
    .slot_words         (rl_slot_words),
    .slot_filled        (rl_slot_filled),
    .slot_filled_id     (rl_slot_filled_id),
    .ratio_max          (rl_ratio_max),
    .estimate_max       (rl_estimate_max),
    .push_header        (img_push_header),
    .header_frame       (img_header_frame),
    .header_exponent    (img_header_exponent),
    .header_iterations  (img_header_iterations),
    .out_space          (img_space),
    .out_reserve        (img_reserve),
    .push_word          (img_push_word),
    .push_bank          (img_push_bank),
    .result_done        (result_done)
  );

  // WORK BANKS
  cire_sram_512x64 u_work_bank0 (
    .clk  (clk_core),
    .ce   (work_ce[0]),
    .we   (work_we[0]),
    .addr (work_addr[8:0]),
    .din  (work_din[63:0]),
    .dout (work_dout[63:0])
  );

  cire_sram_512x64 u_work_bank1 (
    .clk  (clk_core),
    .ce   (work_ce[1]),
    .we   (work_we[1]),
    .addr (work_addr[17:9]),
    .din  (work_din[127:64]),
    .dout (work_dout[127:64])
  );

  cire_sram_512x64 u_work_bank2 (
    .clk  (clk_core),
    .ce   (work_ce[2]),
    .we   (work_we[2]),
    .addr (work_addr[26:18]),
    .din  (work_din[191:128]),
    .dout (work_dout[191:128])
  );

  cire_sram_512x64 u_work_bank3 (
    .clk  (clk_core),
    .ce   (work_ce[3]),
    .we   (work_we[3]),
    .addr (work_addr[35:27]),
    .din  (work_din[255:192]),
    .dout (work_dout[255:192])
  );

  // KERNEL RAM
  cire_sram_256x16 u_kernel_ram (
    .clk  (clk_core),
    .ce   (ker_ram_ce),
    .we   (ker_ram_we),
    .addr (ker_ram_addr),
    .din  (ker_ram_din),
    .dout (ker_ram_dout)
  );

  // BANK ROTATOR
  cire_rotator u_rotator (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .in_valid     (rot_valid),
    .bank_data    (work_dout),
    .first_bank   (rot_first_bank),
    .pixel_offset (rot_offset),
    .pixel_mask   (rot_mask),
    .window       (rot_window)
  );

  // WINDOW HALF SELECT
  // At four lanes the first half group takes the low four pixels of the rotated window and the
  // second half group the high four.
  if (LANES == 4) begin : g_window_half
    assign lane_window = lane_half ? rot_window[127:64] : rot_window[63:0];
  end else begin : g_window_whole
    assign lane_window = rot_window;
  end

  // CONVOLUTION LANES
  for (genvar l = 0; l < LANES; l++) begin : g_conv_lane
    cire_conv_lane u_conv_lane (
      .clk      (clk_core),
      .rst_n    (core_rst_sync_n),
      .scan_en  (scan_en),
      .in_valid (lane_valid),
      .in_first (lane_first),
      .tap_load (rot_valid),
      .tap      (ker_ram_dout),
      .pixel    (lane_window[16*l +: 16]),
      .acc      (lane_acc[40*l +: 40])
    );
  end

  // POST UNIT
  cire_post #(
    .LANES (LANES)
  ) u_post (
    .clk                (clk_core),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .pass_two           (rl_pass_two),
    .ratio_shift        (rl_ratio_shift),
    .product_shift      (rl_product_shift),
    .clear_ratio_max    (rl_clear_ratio_max),
    .clear_estimate_max (rl_clear_estimate_max),
    .load_estimate_max  (rl_load_estimate_max),
    .estimate_start     (rl_estimate_start),
    .clear_sat_count    (rl_clear_sat_count),
    .capture            (rl_capture),
    .capture_slot       (rl_capture_slot),
    .capture_half       (rl_capture_half),
    .lane_acc           (lane_acc),
    .frame_data         (frm_rd_data),
    .return_en          (rl_return_en),
    .return_upper       (rl_return_upper),
    .bank_data          (work_dout),
    .slot_words         (rl_slot_words),
    .slot_filled        (rl_slot_filled),
    .slot_filled_id     (rl_slot_filled_id),
    .ratio_max          (rl_ratio_max),
    .estimate_max       (rl_estimate_max),
    .sat_count          (result_sat_count),
    .ratio_sat          (ratio_sat)
  );

  // IMAGE OUTPUT
  cire_img_out u_img_out (
    .clk          (clk_core),
    .rst_n        (core_rst_sync_n),
    .push_header  (img_push_header),
    .frame_number (img_header_frame),
    .exponent     (img_header_exponent),
    .iterations   (img_header_iterations),
    .sat_count    (result_sat_count),
    .space        (img_space),
    .reserve      (img_reserve),
    .push_word    (img_push_word),
    .push_bank    (img_push_bank),
    .bank_data    (work_dout),
    .img_valid    (img_valid),
    .img_ready    (img_ready),
    .img_last     (img_last),
    .img_data     (img_data),
    .result_done  (result_done)
  );

endmodule
