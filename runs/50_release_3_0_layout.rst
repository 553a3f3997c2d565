Release 3.0 layout: clock buffers, congestion and spare outputs (runs 50 to 63)
===============================================================================

Release 3.0 lays ``cire`` out again from the current RTL. The flow from RTL had run in CI
since the two-level RTL, and at commit ``96ebfda`` its layout read an insertion of 2.992 ns
and a spread with derates of 0.563 ns on the hand-off parasitics, with 63 gcell edges over
capacity at the route stage and detailed routing clean. Every run below is ``make layout
check-clock`` at four threads, in the working tree or in a copy of it, on the same
synthesized netlist. The clock figures are ``make check-clock`` (slow corner, hand-off
parasitics), the overflow is the route stage's last global route, and the congestion
pictures come from ``make congestion-picture``.

Clock buffers
-------------

Release 2.1's clock group drew 44.2 mW on the workload, from 5,739 ``sg13g2_buf_16`` and
1,132 ``sg13g2_buf_8`` in the clock trees. ``cire4`` had cut its own clock power by 13%
with smaller buffers behind the gates and at the leaves, so run 50 took both.

.. list-table::
   :header-rows: 1

   * - run
     - clock buffers
     - insertion (ns)
     - skew (ns)
     - spread with derates (ns)
   * - 50
     - gated trees and leaves from ``buf_2``, ``buf_4``, ``buf_8``
     - 3.124
     - 0.446
     - 0.741
   * - 51
     - release 2.1's sets (``buf_8``, ``buf_16``)
     - 2.824
     - 0.236
     - 0.531
   * - 52
     - gated trees from ``buf_2`` to ``buf_8``
     - 2.930
     - 0.248
     - 0.559
   * - 53
     - leaves from ``buf_2`` to ``buf_8`` at the 90 ps slew aim
     - 3.114
     - 0.231
     - 0.570
   * - 54
     - leaves from ``buf_4`` and ``buf_8``
     - 3.071
     - 0.273
     - 0.602

The small leaf drivers slow every leaf stage by about 0.25 to 0.29 ns (the earliest sink
moved from 2.588 to 2.883 ns in run 53), and the eight-lane tree, whose spines are 0.25 ns
longer than ``cire4``'s, has no room for that under 3.0 ns. The small gated buffers
leave the buffer count where it was (run 52: 5,865 ``buf_16``), because the spine trees,
built after the gated trees, size the buffers behind the gates up to their own cell.
The three attempts each cost the insertion limit or the spread margin, so release 3.0
keeps release 2.1's buffer sets: 5,666 ``buf_16`` and 1,108 ``buf_8`` in run 61, all of
them placed by the tree builder in the clock tree stage. Its log gives 5,606 buffers to
the trees behind the 448 gates and on ``hclk``, built first, and 1,160 to the three spine
taps:

.. code-block:: text

   [INFO CTS-0010]  Clock net "_001230_" has 140 sinks.
   [INFO CTS-0018]     Created 27 clock buffers.
   [INFO CTS-0100]  Leaf buffers 22
   ...
   [INFO CTS-0010]  Clock net "clk_tap_0" has 7681 sinks.

The library's fanout limit of 8 holds each leaf to a small cluster, so the gated trees
carry about one buffer for every five flops. The clock power aim of 40 mW stays open with
the figure of the release run.

Congestion
----------

At ``96ebfda`` (``doc/congestion_cire_96ebfda.png``) 24 of the 59 report entries lie in
two 100 um tiles in the deconvolution channel at (2,500, 1,000 to 1,200) um, at the height
of the gap between work banks W2 and W3. The cells there are the rotator's (74 of its
registers in a 220 x 230 um window) and the post unit's (58), with 489 ``a22oi`` and 244
``o21ai`` cells of the rotator's selection logic and 171 buffers from timing repair. The
nets over the edges are the data of all four work banks and of frame banks A1, B1 and B2,
and the rotator's window. The rest lie on the macro faces of A1, B1 and B2 (one to four
entries each), at the kernel RAM's corner and in the bands. This is not ``cire4``'s cause
(frame data meeting the frame maximum's tree in the middle channel): the middle channel
here holds under 10 entries, so a region for the frame maximum was not tried.

.. list-table::
   :header-rows: 1

   * - run
     - change from run 51
     - overflow (edges)
     - placed WNS (ns)
     - spread with derates (ns)
   * - 51
     - none
     - 64
     - +0.169
     - 0.531
   * - 55
     - 60% density cap 100 um above and below the W2/W3 gap across the channel
     - 830
     - -
     - -
   * - 56
     - the same at 50% over 120 um
     - 863
     - -
     - -
   * - 57
     - routability-driven global placement
     - 73
     - +0.151
     - 0.714
   * - 58
     - placement density 0.64 in place of 0.68
     - 49
     - -0.284
     - 0.549

The caps of runs 55 and 56 emptied the band, and the rotator's logic split to both sides
of it with its wires across. In run 55 one 100 um tile at the band's north edge held 151
report entries.
The routability setting added edges and broke the spread, as in ``cire4``'s run 34. The
lower density took 15 edges off and kept the spread, with 1 ps of margin to the 0.55 ns
aim, but placed timing fell to -0.284 ns. None of the three clears the overflow, so it
stays open at the release run's figure. Every run routed clean in detail: each overflowing
edge is over the adjusted capacity (0.65 off Metal2, 0.5 off Metal3) by one or two tracks,
and the global router reports free tracks on all of them.

Spare outputs
-------------

Release 2.1's change had to pass over two spare flops whose outputs lay under another
net's Metal2. ``make check-spares`` finds 83 covered spares at ``96ebfda``. The route stage
now keeps Metal2 off each open spare output until the ECO stage writes the final database.

.. list-table::
   :header-rows: 1

   * - run
     - keep-out
     - covered spares
     - router DRC after the ECO stage
     - spread with derates (ns)
   * - 59
     - the longest Metal1 shape of every spare output
     - 107
     - 0
     - 0.538
   * - 60
     - every Metal1 shape of the open outputs
     - 0
     - 2 (Metal2 minimum area beside two clusters)
     - -
   * - 61
     - the widest Metal1 shape of each open output
     - 0
     - 0
     - 0.553

In run 59 the longest shape of an ``sg13g2_inv_2`` or ``sg13g2_nor2_1`` output is a strip
0.17 to 0.185 um wide, too narrow for a Via1's Metal1, so Metal2 ran over the wider part of
the pin, and 946 keep-outs included the tie cells. From run 60 only open outputs get one.
Run 61's layout is release 3.0's: the same netlist, 704 usable spares, flow gate passed
(setup +0.425 ns, hold +0.078 ns), 67 edges at the route stage.

Gate balance window
-------------------

Run 61 read the spread with derates at 0.553 ns, 3 ps over the aim, where run 59 read
0.538 ns with the same clock settings. The route changed beside the spare clusters only,
so the spread moves by about 15 ps with the detailed routes of the gated branches. The
earliest sinks are frame bank B2 and its output registers (2.587 ns), and the latest the
gated row table words 50 and 58 of the angle tables (2.848 ns).

* Run 62: a gate balance window of 0.16 ns, as in ``cire4``. 20 gates moved up and 19
  delayed, spread 0.565 ns.
* Run 63: a window of 0.20 ns. Spread 0.565 ns.

Neither narrows the spread. The row table words 50 and 58 stay the latest sinks in both
runs, and the moved gates are judged on the route stage's wires, which the ECO stage's own
re-route then changes. The window stays at 0.24 ns. The spread with derates of the release
run stands in the README against the 0.55 ns aim, listed open where it is over, with the
sign-off limit of 0.6 ns met.

Not run: a balance on the final route (the ECO stage balances on the route stage's wires,
and its own re-route moves the result), and a clock tree with the SRAMs on delayed taps.
