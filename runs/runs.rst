Runs
====

Every run of the full-size block that decided something. Slack is the flow's own at the
slow corner (1.08 V, 125 C) with OCV and uncertainty, and hold the worse of the slow and
fast corners; ``-`` means the stage was not reached or the figure was not taken. Sign-off
figures are in the records.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - global-route overflow (edges)
     - router DRC
     - area (core mm2, utilization)
   * - 01 first synthesis
     - ``c26ed0d``
     - synthesis
     - +0.15 (estimate)
     - 0
     - -
     - -
     - -
     - 3.86 mm2 of cells and macros
   * - 02 first route
     - ``e0922e6``
     - routed, GDS, sign-off stopped during DRC
     - -0.264
     - -1.594
     - -1.554
     - 136
     - 0
     - 6.13, 73.2%
   * - 03 balanced tree, frozen outline
     - ``9861bd2``
     - ECO, GDS, whole sign-off
     - +0.433
     - 0
     - +0.120
     - 95
     - 0
     - 6.32, 70.5%

   * - 04 power-rail stitches
     - ``4a89148``
     - ECO, GDS, whole sign-off: SIGNOFF PASS
     - +0.469
     - 0
     - +0.120
     - 107
     - 0
     - 6.32, 70.6%

   * - 05 whole sign-off with the lock
     - ``4a89148``
     - whole sign-off of run 04's layout: SIGNOFF PASS, lock and record included
     - +0.469
     - 0
     - +0.120
     - 107
     - 0
     - 6.32, 70.6%

Records: ``01_first_synthesis.rst``, ``02_first_route.rst``, ``03_balanced_tree.rst``,
``04_power_stitches.rst``, ``05_signoff_with_lock.rst``, and ``checks_seen_failing.rst`` for the project's own checks.
``signoff.csv`` holds the figures of run 04 that sign-off's record check compares.
