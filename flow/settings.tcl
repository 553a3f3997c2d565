# RULES
set rule_reserved_layer        Metal5
set rule_reserved_period       4          ;# one track in this many is reserved
set rule_clock_trunk_layers    2          ;# top signal layer and the one below it
set rule_padding_min_pins      5
set rule_padding_sites         1

# FLOORPLAN
# The outline is frozen from the synthesized area (cells and macros, 3,860,270 um2) at 61%
# starting utilization and 1.4:1, which asks for 6,328,300 um2 or 2,976.5 x 2,126.1 um.
# Snapped to 0.48 um sites and 3.78 um rows that is 2,976.48 x 2,124.36 um (61.05%, 1.401).
set core_rows                  562
set core_sites                 6201
set core_margin_x              15.36
set core_margin_y              15.12      ;# whole rows and whole reserved-track periods
set core_margin_top            15.96      ;# die height of 1,283 reserved pitches, for an MX flip
set signal_layers              Metal1-Metal5
set pin_hor_layer              Metal3
set pin_ver_layer              Metal4

set band_west                  70.0
set band_south                 240.0
set macro_stack_gap            20.0
set macro_back_gap             20.0
set macro_halo                 10.0       ;# back and ends of every macro
set macro_pin_halo             3.0        ;# pin edge, so the input delay cells sit beside the pins
set channel_share              {rasterizer0 0.325 rasterizer1 0.325 deconvolution 0.350}
# At this outline the macro columns rise 1,589 um from the south band and leave 295 um for
# the north band, and the channels come out 536, 536 and 577 um wide.

# POWER GRID
set rail_width                 0.44
set strap_width                0.99
set strap_core_pitch_rows      4
set top_strap_layer            TopMetal1
set top_strap_width            6.0
set top_strap_pitch            100.0
set stitch_width               0.6
set stitch_pitch               60.0

# PLACEMENT
set place_density              0.68
set channel_mouth_density      60         ;# percent, soft cap at each channel end
set channel_mouth_depth        40.0
set layer_adjustments          {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set macro_input_delay_cell     sg13g2_dlygate4sd3_1
set port_buffer_cell           sg13g2_buf_4
set scan_tail_buffers          0          ;# a buffer beside each chain's last flop for the scan_out wire
set scan_chain_balance         elements   ;# equal shares of flops and synchronizer pairs; flops: lengths within one flop
set antenna_cell               sg13g2_antennanp
set signal_max_slew            {}         ;# ns at the slow corner, held in the ECO stage's repair; empty: the libraries' limit
set dont_use_cells             {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SPARE CELLS
# One row of a cluster, west to east. The padded flop stays inside the row, so that its
# neighbours are spares one site away.
set spare_row                  {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1 sg13g2_nor2_1 sg13g2_nand2_1 sg13g2_inv_2}
set spare_rows                 4          ;# rows of the pattern above in each cluster
set spare_channel_clusters     4          ;# up each channel
set spare_side_clusters        2          ;# up the west and the east band
set spare_high_pins            {RESET_B}  ;# every other input is tied low
set spare_tie_fanout           8          ;# the constraints' fanout limit
set spare_output_keepout       0          ;# Metal2 kept off spare output pins while routing

# CLOCK TREE
set clock_trunk_buffer         sg13g2_buf_16
set clock_trunk_stage_length   1500.0     ;# um between trunk buffers; wide Metal5 adds little delay
set clock_branch_stages        1          ;# the split net drives the spine taps
set clock_spine_repeaters      0          ;# buffers up each spine, between its tap and its tree
set clock_root_buffer          sg13g2_buf_8
set clock_gate_cell            sg13g2_slgcp_1
set clock_buffers              {sg13g2_buf_8 sg13g2_buf_16}
set clock_gated_buffers        $clock_buffers   ;# trees behind the clock gates and on hclk
set clock_gated_root_buffer    $clock_root_buffer
set clock_leaf_buffers         {}         ;# cells that drive the sink clusters; empty: the tree builder's own pick
set clock_leaf_slew            0.09       ;# slew aim at register clock pins, slow corner, with clock_leaf_buffers
set clock_cluster_size         8
set clock_cluster_diameter     60
set clock_max_skew             0.6
set clock_tree_skew            0.15       ;# each leaf tree's own share of the skew target
set clock_balance_buffers      8          ;# most trunk buffers added to even out the spines
set clock_max_insertion        3.0
set clock_gate_window          0.24       ;# gated registers' late arrivals around the middle of all, routed
set clock_level_delay          0.12       ;# one tree level, or a buffer ahead of a gate
set hold_margin                0.1        ;# slow-corner hold into the macros needs it

