cire4 clock spread (runs 26, 27 and 30)
=======================================

Run 25 met every ``clk_core`` target but the margin: the spread from the earliest early to
the latest late arrival with derates read 0.586 ns on the hand-off parasitics, and the
plan asks for at least 50 ps to 0.6 ns. The latest sinks were the pipeline registers of
rasterizer lane 2 (``col_cos``, 2.682 ns) and the earliest a convolution lane's taps
(2.379 ns). The ECO stage's gate balance, which reads the flow's own extraction, had moved
only two gates: with a window of 0.24 ns around the middle of all arrivals, most gated
branches already counted as inside it.

Run 26 (working tree of ``20f2b12`` with ``clock_gate_window`` 0.16 ns in
``flow/settings_cire4.tcl``, ``make LEVEL=cire4 layout check-clock``): the gate balance
moved 20 gates up their trees and delayed 3, and the spread fell to 0.557 ns.

Run 27 also narrowed each leaf tree's own skew share (``clock_tree_skew``) from 0.15 to
0.10 ns. The tree came out different, and the ECO stage stopped on a trunk net whose pin
had no room for its via stack after the second route. The setting was dropped.

Run 30 (working tree of ``9038ea8`` with the window at 0.12 ns) moved 31 gates and
delayed 6, and the spread grew to 0.583 ns: on the hand-off parasitics the moved branches
overshoot, with lane 3's Gaussian words now the earliest (2.376 ns). The window went back
to 0.16 ns.

=======================================  ==========  ==========  ==============  ==========
``make LEVEL=cire4 check-clock``         run 25      run 26      run 27          run 30
=======================================  ==========  ==========  ==============  ==========
insertion (latest late)                  2.682 ns    2.673 ns    stopped at ECO  2.683 ns
earliest                                 2.379 ns    2.390 ns    -               2.376 ns
skew                                     0.303 ns    0.283 ns    -               0.307 ns
spread with derates                      0.586 ns    0.557 ns    -               0.583 ns
flow setup / hold after ECO              +0.242 /    +0.242 /    -               +0.241 /
                                         +0.100 ns   +0.101 ns                   +0.099 ns
=======================================  ==========  ==========  ==============  ==========

The target stays missed by 7 ps of margin after three attempts (the window at 0.16 ns,
the narrower leaf skew, and the window at 0.12 ns), with the best figure of 0.557 ns from
run 26's settings, which run 28 signs off. The flow's extraction reads the spread about 0.06 ns
narrower than the hand-off parasitics, as in ``cire``, so the gate balance cannot see the
last tens of picoseconds.
