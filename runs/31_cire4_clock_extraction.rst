cire4 clock spread on the check's parasitics (runs 31 to 33)
============================================================

Run 28 signed off ``cire4`` with a ``clk_core`` spread with derates of 0.557 ns on the
hand-off parasitics, 7 ps short of the plan's 50 ps margin to 0.6 ns. Its tree also had
4,535 ``sg13g2_buf_16`` among 5,540 tree buffers, and the clock buffers took 33.2 mW.

Two extractions of one layout
-----------------------------

We rebuilt run 28's layout at commit ``4efa99c`` (the same flow scripts as ``06ddbbe``;
``make LEVEL=cire4 check-clock`` gave run 28's 2.673 ns insertion and 0.557 ns spread)
and timed every ``clk_core`` sink twice in one session, first on the ECO stage's own
extraction (``eco.spef``) and then on the hand-off extraction of the slow corner
(``scripts/clock_extraction_compare.tcl``). The script splits each path into the trunk up
to the last trunk or spine cell, the spine tree up to the gate or leaf driver, the gate,
the tree below the gate, the leaf cell and the leaf wire. Lines of its report for the
earliest and latest sinks:

.. code-block:: text

   sink                                          gated   flow handoff  diff | trunk  spine   gate  below  leaf  wire
   u_cire.u_img_out.entry_data[231]$_DFFE_PP0P_     no  2.220  2.390  0.171 | 0.069  0.100  0.000  0.000 0.001 0.001
   u_cire.u_img_out.entry_data[7]$_DFFE_PP0P_       no  2.220  2.391  0.172 | 0.069  0.100  0.000  0.000 0.002 0.001
   u_cire.g_lane[2].u_lane.col_cos[12]$_DFFE_PP0P_ yes  2.443  2.668  0.225 | 0.086  0.019  0.011  0.104 0.005 0.001
   u_cire.g_lane[2].u_lane.col_cos[6]$_DFFE_PP0P_  yes  2.445  2.673  0.228 | 0.086  0.019  0.011  0.105 0.006 0.001
   flow: sinks 16136, late arrivals 2.220 to 2.465 ns, spread 0.245 ns
   handoff: sinks 16136, late arrivals 2.390 to 2.673 ns, spread 0.283 ns

All 20 earliest sinks are ungated image output registers on one spine, and all 20 latest
are gated column registers of rasterizer lane 2 on another. The hand-off parasitics put the
first 0.171 ns later and the second 0.228 ns later: 17 ps more on the longer trunk of
the second spine, and the rest in the gate and the tree below it. The spread therefore
reads 0.038 ns wider on the hand-off parasitics.

The two extractions use the same rules file, the kit's nominal pattern set. They differ in
two ways:

* Corner. The hand-off's slow view scales every capacitance by 1.12, since the kit's
  maximum rule set lies 12% above the nominal one. The ECO stage timed both corners on the
  nominal figure.
* Extractor. The ECO stage uses the router's own extraction, handed to the timer directly
  without a list of couplings. The hand-off views are extracted from the routed DEF by
  OpenROAD, whose couplings the timer grounds. At the nominal scale on both sides (the
  hand-off's typical file, same report), the hand-off extraction is still 0.09 to 0.11 ns
  later at every sink: 0.036 to 0.047 ns on the wide Metal4 and Metal5 trunk and 0.03 to
  0.06 ns in the trees. The spread differs by 0.011 ns (0.245 against 0.256 ns).

So of the 0.038 ns, about 0.027 ns comes from the corner's capacitance and 0.011 ns from
the extractor. We did not separate the wire model of the clock layers from the treatment
of couplings inside the second part.

Fix: the balance reads what the check reads
-------------------------------------------

The route stage's DEF is now extracted the same way as the hand-off views, at the slow
and the fast corner (``build/.../layout/route_slow.spef`` and ``route_fast.spef``, made by
the hand-off's own extraction script), and the ECO stage reads them with ``read_spef
-corner`` before the gate balance. The timing repair after the balance keeps the router's
own extraction, on which run 28's flow read +0.242 ns of setup slack where sign-off
read +0.264 ns.

Clock buffers
-------------

The tree builder's log gives its slew aim (``LPN-0154``: leaves aim at a slew of 92.5 ps
at the registers), and every tree buffer of run 28 carries the tree builder's name
(``clkbuf``); none comes from a repair, the ECO stage or hold repair. Counting the
buffers behind the clock gates stage by stage showed where the large cells come from:

.. code-block:: text

   behind gates after the gated trees:  sg13g2_buf_2 351, sg13g2_buf_4 755, sg13g2_buf_8 3366
   behind gates after the spine trees:  sg13g2_buf_16 4472

The spine trees, built second, resize every buffer behind a gate to the largest cell that
they may use, whatever list the gated trees had. Barred from ``sg13g2_buf_16`` during
that call, they use ``sg13g2_buf_8`` throughout. Separately, the cluster drivers of the
spine trees were the tree builder's own pick (``sg13g2_buf_16`` and ``sg13g2_buf_8``, 34
to 51 ps at the registers), because ``-buf_list`` does not reach them. They now come from
``clock_leaf_buffers`` (``sg13g2_buf_2`` to ``sg13g2_buf_8``) with a slew aim of 90 ps at
the slow corner, 60% of the sign-off limit of 150 ps at typical.

Runs
----

Each run is ``make LEVEL=cire4 layout check-clock`` in a copy of the working tree from
placement on, at four threads.

* Run 31: the balance on the check's parasitics alone, run 28's trees. The ECO stage
  stopped after its second route with a trunk net whose pin had no room for its via stack
  (``trunk stacks still moved aside after the second route``), as run 27 did. No figure.
* Run 32: the balance on the check's parasitics and the spine trees' cluster drivers from
  ``clock_leaf_buffers``. The gate balance read the sinks at 2.453 to 2.760 ns on the
  check's parasitics and moved 30 gates up and delayed 16.
* Run 33: as run 32, with ``sg13g2_buf_16`` also barred while the spine trees were built
  (a change of the copy, not kept).

========================================  ===========  ===========  ===========
``make LEVEL=cire4 check-clock``          run 28       run 32       run 33
========================================  ===========  ===========  ===========
insertion (latest late)                   2.673 ns     2.729 ns     3.104 ns
earliest                                  2.390 ns     2.474 ns     2.731 ns
skew                                      0.283 ns     0.255 ns     0.373 ns
spread with derates                       0.557 ns     0.545 ns     0.682 ns
spread, flow against hand-off extraction  0.245/0.283  0.234/0.255  -
buffers behind the gates                  4,472 x 16   4,472 x 16   4,472 x 8
clock group, slow corner, default         41.9 mW      38.3 mW      26.6 mW
activity (estimate)
flow setup / hold after ECO               +0.242 /     +0.190 /     +0.151 /
                                          +0.101 ns    +0.099 ns    +0.092 ns
========================================  ===========  ===========  ===========

Run 32 meets the aim of at most 0.55 ns, and the gap between the two extractions fell
from 0.038 to 0.021 ns. The spread moves by about 0.01 ns from one placement to the next
(run 34: 0.557 ns with the same clock settings), and on the final placement the balance
also needed each gate's own gain read from the timer (runs 42 and 43 in the record of
placement, congestion, trunk stacks and gate balance), which gave 0.528 ns. Run 33 would cut the clock group's power by 31% against run 32 but misses the
insertion limit of 3.0 ns and the spread limit of 0.6 ns, so ``sg13g2_buf_16`` stays
allowed behind the gates and the cost is listed: the clock buffers' power is set by the
tree builder's balance of the gated branches, not by the slew limit. The power figures in
the table are the layout tool's estimate at the slow corner with its default activity,
for comparison only; sign-off's figure on the workload comes with the sign-off run.

Not done: a fourth extraction (the router's own at the 1.12 scale) to separate the
extractor's wire model from its couplings, and a run of the balance with the window
retuned for the check's parasitics. Run 31's stop at the trunk check is taken up in the
record of placement, congestion, trunk stacks and gate balance.
