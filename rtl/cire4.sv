// Four-lane derivative of the Compton image reconstruction engine.
module cire4 (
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  cire #(
    .LANES (4)
  ) u_cire (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .evt_data      (evt_data),
    .img_valid     (img_valid),
    .img_ready     (img_ready),
    .img_last      (img_last),
    .img_data      (img_data),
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
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
