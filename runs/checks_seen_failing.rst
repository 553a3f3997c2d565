Project checks seen to fail
===========================

Each of the project's own checks was run once on a bad input, to show that it can fail.
None of the bad inputs is kept in the repository.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - flow gate (``make check-flow``)
     - the placed database of run 02, whose reset recovery missed before the tree
     - ``FLOW FAIL flow_setup_slack -1.244`` and exit 1
   * - floorplan (``make check-floorplan``)
     - a copy of the placed database of run 03 with ``u_frame_a_bank1`` turned from R270
       to R90 in place
     - ``u_frame_a_bank1.u_mem faces u_frame_a_bank2.u_mem across a gap, not a channel``;
       before this check was added the same copy failed only on its keep-out
   * - clock (``make check-clock``)
     - the routed database of run 02
     - insertion 3.319 ns and skew 1.503 ns, exit 1
   * - compliance (``make check-compliance``)
     - the routed database of run 03
     - ``clock_trunk_segments_below_Metal4 1123``, exit 1; the reserved-track count read
       26,299 with the grid's track phase shifted by one track
   * - utilization (``make check-utilization``)
     - the floorplan database of run 03, before placement
     - ``utilization: 128848 instances are not placed``, exit 1
   * - LEF tracks (``make check-lef``)
     - the abstract of run 03 checked against reserved tracks shifted by one Metal5 track
     - ``11795 of 25212 Metal5 rectangles touch a reserved track``, exit 1
   * - four-state simulation (``make check-fourstate``)
     - a copy of the RTL with ``img_valid`` left out of its reset
     - ``img_valid is x`` from cycle 43, ``FOURSTATE FAIL 3844 errors``
   * - scan shift simulation (``make scan-shift``)
     - a copy of the routed netlist with ``scan_in[3]`` and ``scan_in[4]`` swapped, and one
       with a flop dropped from chain 5
     - chains 3 and 4 with 34 of 67 and 34 of 68 bits wrong; chain 5 with 34 of 68 wrong
