`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;
  localparam real PERIOD = 50.0;

  // PORTS
  logic        clk_core;
  logic        core_rst_n;
  logic        hclk;
  logic        hresetn;
  logic        evt_valid;
  logic        evt_ready;
  logic [95:0] evt_data;
  logic        img_valid;
  logic        img_ready;
  logic        img_last;
  logic [63:0] img_data;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cire dut (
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

  // CHAIN DESCRIPTION
  // One line a flop: chain, clock, position, instance. Positions must run from 0 without gaps.
  int    length [CHAINS];
  bit    on_hclk [CHAINS];
  string clock_name [CHAINS];
  int    longest;

  task automatic read_chains(input string path);
    int    file;
    string line;
    int    chain;
    string clock;
    int    position;
    string flop_name;
    int    fields;
    int    lines;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open chain description %s", path);
    end
    lines = 0;
    while ($fgets(line, file)) begin
      lines++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%d %s %d %s", chain, clock, position, flop_name);
      if (fields != 4 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: line %0d of %s does not parse: %s", lines, path, line);
      end
      if (clock != "clk_core" && clock != "hclk") begin
        $fatal(1, "scan shift: chain %0d names clock %s", chain, clock);
      end
      if (position != length[chain]) begin
        $fatal(1, "scan shift: chain %0d lists position %0d where %0d was due", chain, position, length[chain]);
      end
      if (length[chain] > 0 && clock != clock_name[chain]) begin
        $fatal(1, "scan shift: chain %0d changes clock at position %0d", chain, position);
      end
      clock_name[chain] = clock;
      on_hclk[chain] = (clock == "hclk");
      length[chain]++;
    end
    $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", c, path);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  endtask

  // PATTERN
  // 0011 repeated, started one bit later on each chain, with one inverted bit whose place
  // also moves with the chain number. The inverted bit makes the pattern aperiodic, so a
  // chain that is longer or shorter by any multiple of four still fails.
  function automatic logic pattern(input int chain, input int bit_index);
    logic value;
    value = ((bit_index + chain) >> 1) & 1;
    if (bit_index == 8 + 3 * chain) begin
      value = ~value;
    end
    return value;
  endfunction

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  // hclk is offset by a fifth of a period, since the two clocks are unrelated.
  initial begin
    hclk = 1'b0;
    #(PERIOD / 5);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  // SHIFT AND COMPARE
  // scan_in changes and scan_out is sampled on the falling edge of the chain's clock. After
  // rising edge k the chain's last flop holds the bit shifted in at edge k - length + 1.
  int  edges [CHAINS];
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  bit  shifting;
  int  shift_edges;

  task automatic shift_step(input bit host_clock);
    for (int c = 0; c < CHAINS; c++) begin
      if (on_hclk[c] != host_clock) begin
        continue;
      end
      if (edges[c] >= length[c] && edges[c] <= shift_edges) begin
        checked[c]++;
        if (scan_out[c] !== pattern(c, edges[c] - length[c])) begin
          mismatches[c]++;
          if (mismatches[c] <= 4) begin
            $display("scan shift: chain %0d edge %0d: scan_out %b, expected %b", c, edges[c],
                     scan_out[c], pattern(c, edges[c] - length[c]));
          end
        end
      end
      scan_in[c] = pattern(c, edges[c]);
    end
  endtask

  always @(negedge clk_core) begin
    if (shifting) begin
      shift_step(1'b0);
    end
  end

  always @(negedge hclk) begin
    if (shifting) begin
      shift_step(1'b1);
    end
  end

  always @(posedge clk_core) begin
    if (shifting) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (!on_hclk[c]) begin
          edges[c]++;
        end
      end
    end
  end

  always @(posedge hclk) begin
    if (shifting) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_hclk[c]) begin
          edges[c]++;
        end
      end
    end
  end

  function automatic bit all_shifted();
    for (int c = 0; c < CHAINS; c++) begin
      if (edges[c] <= shift_edges) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // TEST
  initial begin
    string path;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: give the chain description as +chains=FILE");
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      edges[c] = 0;
      checked[c] = 0;
      mismatches[c] = 0;
    end
    read_chains(path);
    shift_edges = longest + MARGIN;

    // Functional inputs rest, both resets pulse and then stay released
    evt_valid = 1'b0;
    evt_data = '0;
    img_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    shifting = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(4 * PERIOD);
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    // Start on a falling edge of each clock, so that the first bit is set up before the
    // first rising edge.
    @(posedge clk_core);
    #(PERIOD / 10);
    for (int c = 0; c < CHAINS; c++) begin
      scan_in[c] = pattern(c, 0);
    end
    shifting = 1'b1;

    do begin
      @(negedge clk_core or negedge hclk);
    end while (!all_shifted());

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (checked[c] < MARGIN || mismatches[c] != 0) begin
        failed++;
        $display("scan shift: chain %0d (%s, %0d flops): FAIL, %0d of %0d bits wrong", c,
                 clock_name[c], length[c], mismatches[c], checked[c]);
      end else begin
        $display("scan shift: chain %0d (%s, %0d flops): pass, %0d bits", c, clock_name[c],
                 length[c], checked[c]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
