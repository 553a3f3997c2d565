cire4 placement, congestion, trunk stacks and gate balance (runs 34 to 43)
==========================================================================

Run 28 left two figures of the plan open before detailed routing: the placed timing before
the clock tree (-0.595 ns, 7.4% of the period, against an aim of about 5%) and 120 gcell
edges over capacity at the route stage's global routing, where none are asked for.
Detailed routing cleared the edges with no violation. Every run below is ``make
LEVEL=cire4 layout check-clock`` in a copy of the working tree at four threads, with the
clock changes of run 32, unless it says otherwise. The congestion pictures come from
``scripts/congestion_picture.py`` (``make LEVEL=cire4 congestion-picture``) on the route
stage's DEF and congestion report.

Placed timing
-------------

The five worst placed paths all start at ``g_lane[3].u_lane.scaled_high[0]``, whose output
drives 0.209 pF with a slew of 1.306 ns:

.. code-block:: text

   -0.595 u_cire.g_lane[3].u_lane.scaled_high[0]$_DFF_PP0_/Q -> u_cire.g_lane[3].u_lane.index[1]$_DFF_PP0_/D
          maxcap 0.210 pF at u_cire.g_lane[3].u_lane.scaled_high[0]$_DFF_PP0_/Q
   -0.087 u_cire.u_frame_a_bank1.u_mem/A_DOUT[3] -> u_cire.u_frame_a_bank1.dout[3]$_DFF_P_/D
   +0.141 u_cire.u_rl_seq.g_half.tok_half[5]$_DFF_PP0_/Q -> ...

That flop is the last of a scan chain, and besides its two functional loads it drives the
chain's output buffer beside the ``scan_out`` pin, 1,120 um away. The report is taken
after the placement stage's own repair (``repair_design``), which leaves the net alone
because it is inside the library's limits (2.5 ns, 0.3 pF). The placement stage now puts
a buffer beside the last flop of each chain, in front of the buffers that lead to the
port, so that the functional paths see a short net (``flow/place.tcl``, section SCAN
TAILS). Runs 34, 36, 38 and 39 placed that buffer after the second of two port buffers and
gained nothing (run 39: -0.821 ns). From run 40 on it sits at the flop. In run 41 the worst
placed path is lane 3's index logic at -0.225 ns (2.8% of the period), with no net above
0.04 pF on it.

Congestion
----------

In run 28 the overflow lies at the east face of frame column B2 (x 1,100 to 1,250 um,
y 600 to 700 um, 58 of 145 report entries in one 100 um tile), with 22 more in the
deconvolution channel near (2,200, 1,000) um, and not beside the work banks. The nets over
those edges are the frame data of B0 to B3 and the frame maximum's compare tree of the
accumulation control (``u_accum.max_level2``), whose cells sit in the middle channel at 60
to 86% local density. Metal2 carries 74 of the 120 edges and Metal3 39. The pin edge of B2
itself is not the cause: the 348 signal pins of a frame bank lie evenly along its whole
784 um edge.

* Run 34: the placer also looked at the routes and swelled cells in congested areas
  (``-routability_driven``). 66 edges after placement (92 before), but 109 at the route
  stage.
* Run 35: soft density caps of 50% over the two hot areas. The placer pushed the cells
  out and their wires with them: 798 edges after the clock tree and -2.320 ns placed.
* Run 36: a placement density of 0.62 in place of 0.68. 43 edges at the route stage and
  -0.052 ns placed, but insertion 3.014 ns and spread 0.670 ns, both over the limits. The
  middle spine's tree grew from 169 to 222 mm of wire, with 244 ps of skew of its own.
* Run 37: 0.62 and a 60% cap where each column's gap opens into a channel. 142 edges, and
  the ECO stage stopped at the trunk check.
* Runs 38 and 40: a density of 0.60, with and without the routability setting. 17 and 21
  edges at the route stage, but insertion 2.891 and 3.084 ns and spread 0.572 and 0.576 ns.
* Runs 39 and 41: the final placement settings (density 0.68, no routability setting),
  112 and 102 edges at the route stage.

A lower placement density takes the overflow to about 20 edges, and in every such run the
clock tree lost what the clock runs had won: insertion 2.89 to 3.08 ns and spread 0.57 to
0.67 ns. The clock targets win, so the density stays at 0.68 and the overflow stays listed
with its cause: the frame data and the frame maximum of all four B banks meet in the middle
channel. The fix that remains lies in the floorplan (the frame maximum between the two
rasterizer channels, or a wider gap between the A and B rows), which the frozen outline and
the Specification's macro arrangement do not allow without a new review.

Trunk stacks
------------

Runs 31, 37, 39 and 41 stopped in the ECO stage with ``trunk stacks still moved aside after
the second route``. In run 41 the last pin without room was the clock pin of lane 2's
clock gate ``g_column_word[0].u_gate``, whose clock and gated output are both on trunk
nets. Mirroring the cell did not help, and neither did two trials that moved it along its
row (changes of the copy, not kept). What did: the router had moved that net's stack aside
once more, and a third round of mending and routing left every trunk net on Metal4 and
Metal5 (run 42: 33 nets mended in the first round, 5 in the second, none in the third).
The ECO stage now mends and routes for up to three rounds and fails after that. It also
mends once right after the gate balance, and returns to its own net any gate that the
balance moved up where the stacks of its two clock pins do not fit; in runs 42 and 43 no
gate needed that.

The same rounds met ``cire``'s flow from RTL, which CI runs for its next release. There
the route stage had hung two antenna diodes on trunk nets, one of them the spine
``clk_tap_2``, and a diode's pin has no room for a stack anywhere. The ECO stage now
removes such a diode and cures the net with metal bridges in the rounds that follow
(``detailed_route -bridge_antennas``, which adds no cells). Spine repeaters, which
keep ``cire4``'s spines under the antenna rule, were tried for ``cire`` too, and left the
second repeater's net of spine 0 below Metal4 after every round, so ``cire`` keeps its
spines as they were. The scan tail buffers are a setting of ``cire4`` alone for the same
reason: ``cire``'s flow from RTL stays as CI last passed it. With those settings it passes
the flow gate (setup +0.328 ns, hold +0.103 ns, no router violation). In ``cire4``'s runs
the rounds met no antenna violation and no diode, so none of this changes its layout.

A second fault showed in run 34's clock tree stage: a trunk cell moved off a stitch came
to rest on a spare cell, which is held in place, and the placement check failed. Cells
moved there now also clear the held cells.

Gate balance
------------

Run 42 (run 41's route with three rounds of trunk mending) read a spread of 0.595 ns: the
balance had moved 29 gates up, some of them overshot, and a row table word of the angle
tables became the earliest sink (2.378 ns). The balance took every move up as one level of
0.12 ns. It now reads each gate's gain from the timer, as the arrival at its clock pin less
the arrival at its driver's input, and moves the gate only if its earliest register stays
inside the window after that gain. It also accepts every buffer size of the trees as the
driver, since the spine trees' cluster drivers are now the smaller buffers. Run 43 (run
41's route again) moved 24 gates up and read 0.528 ns.

Results
-------

=====================================  ==========  ==========  ==========  ==========  ==========
figure                                 run 28      run 34      run 36      run 38      run 43
=====================================  ==========  ==========  ==========  ==========  ==========
placement density                      0.68        0.68 (R)    0.62 (R)    0.60 (R)    0.68
placed WNS                             -0.595 ns   -0.378 ns   -0.052 ns   -0.481 ns   -0.225 ns
overflow after placement (edges)       92          66          24          23          141
overflow at the route stage (edges)    116         109         43          17          102
router violations                      0           0           0           0           0
``clk_core`` insertion                 2.673 ns    2.746 ns    3.014 ns    2.891 ns    2.694 ns
spread with derates                    0.557 ns    0.557 ns    0.670 ns    0.572 ns    0.528 ns
flow setup / hold after ECO            +0.242 /    +0.118 /    +0.155 /    +0.133 /    +0.204 /
                                       +0.101 ns   +0.100 ns   +0.106 ns   +0.103 ns   +0.100 ns
=====================================  ==========  ==========  ==========  ==========  ==========

(R): with routability-driven placement. The route-stage congestion of run 28 is pictured in
``doc/congestion_cire4_run28.png`` and that of the final settings in
``doc/congestion_cire4_release.png``.

Left open: the route stage's overflow, with the cause above, and the trunk repair's
dependence on where the router puts the clock wires, which three rounds settled here and
which may need more on another layout.
