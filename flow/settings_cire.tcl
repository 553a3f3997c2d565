# PLACEMENT
# A buffer beside each chain's last flop drives the wire to its scan_out pin on the south
# edge, and the 15 clk_core chains are within one flop of each other.
set scan_tail_buffers          1
set scan_chain_balance         flops

# SPARE CELLS
# Release 2.1 found two spare outputs under other nets' Metal2, with no room for a via.
set spare_output_keepout       1

# ECO
# The libraries allow 2.5 ns of slew. The ECO stage's repair holds signal nets to 1.0 ns,
# so that the hand-off extraction and the timing model agree with sign-off.
set signal_max_slew            1.0
