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

`ifndef CIRE_DUT
  `define CIRE_DUT cire
`endif

  `CIRE_DUT dut (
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

  // FLOP PROBES
  // The build writes one probe a flop, in the order file's order: PROBES and probe[i], the
  // Q output of the flop on line i.
`include "scan_order_probes.svh"

  // CHAIN DESCRIPTION
  // The order file gives one line for each chain (chain, length, scan_in port, scan_out
  // port, clock) and one for each flop (chain, position, instance), position 0 next to
  // scan_in. Positions must run from 0 without gaps and end at the chain's length.
  int    length [CHAINS];
  int    declared [CHAINS];
  int    in_port [CHAINS];
  int    out_port [CHAINS];
  bit    on_hclk [CHAINS];
  string clock_name [CHAINS];
  int    longest;
  int    flop_position [$];
  int    chain_flops [CHAINS][$];

  task automatic read_chains(input string path);
    int    file;
    string line;
    string word;
    int    chain;
    int    count;
    int    position;
    string in_name;
    string out_name;
    string clock;
    string flop_name;
    int    fields;
    int    lines;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open chain order %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      declared[c] = -1;
    end
    lines = 0;
    while ($fgets(line, file)) begin
      lines++;
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%s", word) == 1 && word == "chain") begin
        fields = $sscanf(line, "chain %d %d %s %s %s", chain, count, in_name, out_name, clock);
        if (fields != 5 || chain < 0 || chain >= CHAINS || declared[chain] >= 0) begin
          $fatal(1, "scan shift: line %0d of %s does not parse: %s", lines, path, line);
        end
        if ($sscanf(in_name, "scan_in[%d]", in_port[chain]) != 1 ||
            $sscanf(out_name, "scan_out[%d]", out_port[chain]) != 1 ||
            in_port[chain] < 0 || in_port[chain] >= CHAINS ||
            out_port[chain] < 0 || out_port[chain] >= CHAINS) begin
          $fatal(1, "scan shift: chain %0d names ports %s and %s", chain, in_name, out_name);
        end
        if (clock != "clk_core" && clock != "hclk") begin
          $fatal(1, "scan shift: chain %0d names clock %s", chain, clock);
        end
        declared[chain] = count;
        clock_name[chain] = clock;
        on_hclk[chain] = (clock == "hclk");
        continue;
      end
      fields = $sscanf(line, "%d %d %s", chain, position, flop_name);
      if (fields != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: line %0d of %s does not parse: %s", lines, path, line);
      end
      if (declared[chain] < 0) begin
        $fatal(1, "scan shift: chain %0d lists flops before its own line", chain);
      end
      if (position != length[chain]) begin
        $fatal(1, "scan shift: chain %0d lists position %0d where %0d was due", chain, position, length[chain]);
      end
      chain_flops[chain].push_back(flop_position.size());
      flop_position.push_back(position);
      length[chain]++;
    end
    $fclose(file);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (declared[c] < 0) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", c, path);
      end
      if (length[c] != declared[c] || length[c] == 0) begin
        $fatal(1, "scan shift: chain %0d declares %0d flops and lists %0d", c, declared[c], length[c]);
      end
      for (int d = 0; d < c; d++) begin
        if (in_port[d] == in_port[c] || out_port[d] == out_port[c]) begin
          $fatal(1, "scan shift: chains %0d and %0d share a port", d, c);
        end
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    if (flop_position.size() != PROBES) begin
      $fatal(1, "scan shift: %s lists %0d flops, the probes name %0d", path, flop_position.size(), PROBES);
    end
  endtask

  // PATTERN
  // A hash of chain and bit, so that a chain of another length, a swapped pair of flops or
  // two chains on swapped ports all show.
  function automatic logic pattern(input int chain, input int bit_index);
    logic [31:0] value;
    value = (bit_index + 1) * 32'h9E3779B1 + (chain + 1) * 32'h85EBCA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 13);
    return value[16];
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
  // rising edge k the flop at position p holds the bit shifted in at edge k - p - 1, so the
  // last flop holds the one of edge k - length. Every flop is compared at the last
  // SNAPSHOTS falling edges, which finds a flop out of its place in the order.
  localparam int SNAPSHOTS = 16;
  int  edges [CHAINS];
  int  checked [CHAINS];
  int  mismatches [CHAINS];
  int  misplaced [CHAINS];
  bit  shifting;
  int  shift_edges;

  task automatic shift_step(input bit host_clock);
    for (int c = 0; c < CHAINS; c++) begin
      if (on_hclk[c] != host_clock) begin
        continue;
      end
      if (edges[c] >= length[c] && edges[c] <= shift_edges) begin
        checked[c]++;
        if (scan_out[out_port[c]] !== pattern(c, edges[c] - length[c])) begin
          mismatches[c]++;
          if (mismatches[c] <= 4) begin
            $display("scan shift: chain %0d edge %0d: scan_out[%0d] %b, expected %b", c, edges[c],
                     out_port[c], scan_out[out_port[c]], pattern(c, edges[c] - length[c]));
          end
        end
      end
      if (edges[c] >= length[c] && edges[c] > shift_edges - SNAPSHOTS && edges[c] <= shift_edges) begin
        for (int i = 0; i < chain_flops[c].size(); i++) begin
          int index;
          logic expected;
          index = chain_flops[c][i];
          expected = pattern(c, edges[c] - flop_position[index] - 1);
          if (probe[index] !== expected) begin
            misplaced[c]++;
            if (misplaced[c] <= 4) begin
              $display("scan shift: chain %0d edge %0d: flop at position %0d holds %b, expected %b", c,
                       edges[c], flop_position[index], probe[index], expected);
            end
          end
        end
      end
      scan_in[in_port[c]] = pattern(c, edges[c]);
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
      $fatal(1, "scan shift: give the chain order as +chains=FILE");
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      edges[c] = 0;
      checked[c] = 0;
      mismatches[c] = 0;
      misplaced[c] = 0;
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
      scan_in[in_port[c]] = pattern(c, 0);
    end
    shifting = 1'b1;

    do begin
      @(negedge clk_core or negedge hclk);
    end while (!all_shifted());

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (checked[c] < MARGIN || mismatches[c] != 0 || misplaced[c] != 0) begin
        failed++;
        $display("scan shift: chain %0d (%s, %0d flops): FAIL, %0d of %0d bits wrong at scan_out[%0d], %0d flop values out of order",
                 c, clock_name[c], length[c], mismatches[c], checked[c], out_port[c], misplaced[c]);
      end else begin
        $display("scan shift: chain %0d (%s, %0d flops, scan_in[%0d] to scan_out[%0d]): pass, %0d bits, every flop in order",
                 c, clock_name[c], length[c], in_port[c], out_port[c], checked[c]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan shift: all %0d chains pass", CHAINS);
    $finish;
  end

endmodule
