# FLOORPLAN
# The outline comes from the first synthesis of cire4 (cells and macros, 3,196,636 um2) at
# 61% starting utilization and 1.4:1, which asks for 5,240,387 um2 or 2,708.7 x 1,934.8 um.
# Snapped to 0.48 um sites and 3.78 um rows that is 2,708.64 x 1,935.36 um (60.98%, 1.400),
# and with margins of 15.12 um the die is 1,965.60 um high, 1,170 reserved pitches.
set core_rows                  512
set core_sites                 5643
set core_margin_top            15.12

# The macro columns rise 1,588.96 um from the south band, which keeps the trunk rows, the
# scan pins and the accumulation control, and leave 226.40 um for the north band. The
# deconvolution slice holds the larger share of the logic at four lanes, so its channel
# is the widest: 414, 414 and 552 um.
set band_south                 120.0
set channel_share              {rasterizer0 0.30 rasterizer1 0.30 deconvolution 0.40}

# PLACEMENT
# The last flop of a scan chain drove the wire to its scan_out pin, 1,120 um away, beside
# its functional loads, and set the placed timing at -0.595 ns (run 28).
set scan_tail_buffers          1

# SPARE CELLS
# 14 clusters of 32 cells, 448 in all, about 0.5% of the placed cells
set spare_channel_clusters     2
set spare_side_clusters        1

# CLOCK TREE
# The trees behind the clock gates drive 16 to 500 flops each and hclk about 600, so they
# are asked for the smaller buffers. The spine trees, built next, still size every buffer
# behind a gate up to the largest one they may use, to match their own depth, and so 4,472
# of them are sg13g2_buf_16. With that cell barred the branches came out as sg13g2_buf_8 and
# the clock group took 31% less power, but insertion rose to 3.10 ns and the spread with
# derates to 0.68 ns (run 33), so the cell stays allowed.
set clock_gated_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_gated_root_buffer    sg13g2_buf_4

# The spine trees' cluster drivers were the tree builder's own pick, sg13g2_buf_16 and
# sg13g2_buf_8 with 34 to 51 ps at the registers. They now come from the smaller buffers at
# a slew aim of 90 ps at the slow corner, 60% of the sign-off limit of 150 ps, which holds
# at the typical corner where the slews are lower.
set clock_leaf_buffers         {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# The spines of the first full passes took antenna diodes at the route stage, whose pins
# have no room for a via stack, and dropped below Metal4 there. Two repeaters up each spine
# and a trunk buffer at its root keep every piece under the rule.
set clock_spine_repeaters      2

# The first full pass read the clk_core spread with derates at 0.586 ns on the hand-off
# parasitics, inside 0.6 ns but short of the 50 ps margin, with 0.303 ns of skew. The ECO
# stage's gate balance then moved two gates within a window of 0.24 ns, so the window
# narrows to bring more gated branches to the middle.
set clock_gate_window          0.16

# ECO
# The libraries allow 2.5 ns of slew, and a weak gate drove 0.14 pF at 1.78 ns in run 44.
# That path read 0.23 ns worse on the hand-off extraction than in sign-off, and set the
# slow timing model's minimum period at 8.099 ns, so the ECO stage's repair holds signal
# nets to 1.0 ns.
set signal_max_slew            1.0

# PINS
set pin_table_file             pins_cire4.tsv
