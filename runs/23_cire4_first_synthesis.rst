cire4 first synthesis
=====================

Run: ``make LEVEL=cire4 synth`` at commit ``296f447`` (the RTL of both levels), in
``build/cire4/synth``. The same netlist came out of a trial a few minutes earlier.

.. code-block:: text

   unit                  cells    flops     area_um2
   g_conv_lane            6960      560        88620
   g_lane                29491     6100       528544
   u_accum                6765     1421       116651
   u_angle_tables         5788     2308       149283
   u_post                15038     2860       253782
   u_rl_seq               5190      975        85957
   ...
   total                 76306    16241      3196636

The count is 9% over the estimate of about 70,000 and 30.7% under release 2.0's 110,109
cells. Only the rasterizer and convolution lanes halve; the post unit and divider, the
sequencer, the accumulation control, the row table and the interfaces serve every lane
count (Specification, section Four-lane level ``cire4``). The design was neither padded
nor cut; the Specification now plans about 76,000 cells, and the locked planned size of
140,000 stands.

The outline follows from this area: 3,196,636 um2 at 61% and 1.4:1 gives a core of 512
rows of 5,643 sites (2,708.64 x 1,935.36 um) and a die of 2,739.36 x 1,965.60 um
(5,384,486 um2, 1,170 reserved pitches high), fixed in ``flow/settings_cire4.tcl``.
Synthesis' own slack estimate is +0.22 ns at 8.0 ns.
