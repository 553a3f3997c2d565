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
   * - compliance, via landings against wires (``make check-compliance``)
     - two copies of the ECO database of run 07, one with a made-up Via1, a 0.42 um
       Metal2 jog and a Via2 added to the trunk net ``clknet_7_51__f_clk_tap_1``, one with
       a straight Via1-Via2-Via3 stack with minimum-area patches added at the same point
     - the jog gave ``clock_trunk_segments_below_Metal4 1`` and exit 1; the stack gave 0
       segments, two more landings (11,186) and exit 0
   * - utilization (``make check-utilization``)
     - the floorplan database of run 03, before placement
     - ``utilization: 128848 instances are not placed``, exit 1
   * - LEF tracks (``make check-lef``)
     - the abstract of run 03 checked against reserved tracks shifted by one Metal5 track
     - ``11795 of 25212 Metal5 rectangles touch a reserved track``, exit 1
   * - LEF tracks, outline height (``make check-lef``)
     - the abstract of the routed database at the earlier outline, 2,154.60 um high
     - ``height 2154.60 um, 1282.50 reserved pitches`` and ``the height is not a whole
       number of reserved pitches``, exit 1
   * - LEF tracks on the hand-off abstract (``make handoff-lef``)
     - a copy of the abstract of the power-grid database at the 2,155.44 um outline, with
       the Metal5 strip from y = 168.31 to 169.37 um moved down by 0.84 um onto the
       reserved track at 168.00 um
     - ``1 of 1283 Metal5 rectangles touch a reserved track``, exit 1; the abstract as
       written gave 0 of 1283 and exit 0
   * - abstract writer (``make handoff-lef``)
     - a copy of the same database with a 0.2 um VDD wire added on Metal5 from
       y = 168.20 to 168.40 um, clear of the reserved track at 168.00 um but inside its
       spacing
     - ``1 within the spacing of a reserved track`` with the wire's corners, exit 1 and no
       abstract
   * - abstract read-back (``make handoff-lef``)
     - copies of the abstract of the routed database, one with the macro's site renamed to
       a site that the kit lacks, one with the design rule widths taken off the
       obstructions
     - ``cire has no site`` after the reader's own warning, and ``1824 obstruction
       rectangles have no design rule width``, exit 1 both times
   * - abstract read-back, clock pins (``make handoff-lef``)
     - the abstract of the routed database as written before its clock pins took
       ``USE CLOCK``
     - ``no CLOCK pin clk_core`` and ``no CLOCK pin hclk``, exit 1; the abstract as written
       now gives ``pins SIGNAL 288 CLOCK 2 POWER 1 GROUND 1`` and 0 problems
   * - timing model arcs (``make handoff-liberty``)
     - copies of the hand-off Liberty of run 04's layout, one with a setup arc removed and
       an ``hclk`` arc moved to ``clk_core``, one with the slow model given as the fast one
     - 2 faults (a port without its arc, an arc between the clocks), and 4 corner-order
       faults, exit 1 both times
   * - model against the routed block (``make handoff-compare``)
     - the fast model's figures replaced by the slow model's
     - a difference of 2.08 ns against the 0.010 ns bound, exit 1
   * - hand-off constraints (``make handoff-sdc``)
     - copies of the ``func`` file with a port name misspelled, with the output delays
       removed, with one pattern that matches nothing, and the slow file timed at the fast
       corner
     - an unmatched pattern, 66 unconstrained endpoints, one unmatched pattern, and 451
       port slacks that differ from the project's constraints, exit 1 each time
   * - scan chain order (``make handoff-netlist``, ``make scan-shift``)
     - an order file with two flops swapped, one with two chains' ports swapped, and a
       layout chain list with two flops swapped
     - the shift simulation fails on the first two, and the netlist writer stops on the
       third because the traced chain differs from the layout's list
   * - four-state simulation (``make check-fourstate``)
     - a copy of the RTL with ``img_valid`` left out of its reset
     - ``img_valid is x`` from cycle 43, ``FOURSTATE FAIL 3844 errors``
   * - scan shift simulation (``make scan-shift``)
     - a copy of the routed netlist with ``scan_in[3]`` and ``scan_in[4]`` swapped, and one
       with a flop dropped from chain 5
     - chains 3 and 4 with 34 of 67 and 34 of 68 bits wrong; chain 5 with 34 of 68 wrong
   * - table bench (``make bench-tables``)
     - a copy of the RTL in the build folder whose gate for Gaussian word 9 of each lane
       decodes index 8
     - ``TABLES FAIL [11768.0 ns, cycle 1471] g_lane[0].u_lane.gauss_table[9]: holds
       00000000 after its write edge``, then ``TABLES FAIL 18816 errors``, exit 2
   * - release lockstep (``make bench-lockstep``)
     - a copy of the RTL whose ``img_data`` loads inverted data while no beat is offered
       (the locked bench still passes every run on it)
     - ``FAIL test-stalls,seed-1: ports differ from trace line 6`` in every run, then
       ``LOCKSTEP FAIL``, exit 2; in a clone without the release commit the target stops
       with ``not a valid object name: d81dbe8``
   * - power breakdown (``make power-breakdown``)
     - the power rows of run 14 cut mid-line, with one row removed, and cut on a line
       boundary; the routed DEF cut at 100 MB; a missing report
     - ``instances.tsv line 438845 does not parse``; ``1 instances of the DEF have no
       power row``; ``instances sum to 5.00 mW against power_mw 219.70``; ``cut.def is
       incomplete``; ``missing input build/signoff/cire/report.json``; exit 1 each
   * - hand-off constraints (``make handoff``, ``check_handoff_sdc``)
     - the release 2.0 ``cire_func.sdc`` with the ``create_clock`` of ``hclk`` taken out, after
       the check learned to pass the 88 spare flop clock pins tied low
     - ``Warning: There are 202 unclocked register/latch pins`` (114 ``hclk`` flops besides
       the 88 spares), ``264 unconstrained endpoints``, ``FAIL``; before that change the
       spares alone failed it
   * - base layout (``make base``, the sha256 of run 18's DEF)
     - the rebuilt release 2.0 DEF with one byte changed, through the same
       ``sha256sum --check`` line
     - ``bad.def: FAILED``, exit 1
   * - metal change (``make metal``, ``flow/metal_change.tcl``)
     - a first version of the change that joined both synchronizer flops to a reset branch
       chosen for one load each
     - ``metal change: net net2944 has 9 loads``, exit 1; the script now asks the branch
       for room for both
   * - DEF splice (``scripts/splice_def.py``)
     - the list of changed nets with one net that the routed DEF does not hold
     - ``splice: changed nets missing from ...: ['no_such_net']``, exit 1
   * - patched synthesized netlist (``scripts/patch_netlist.py``)
     - the list of changed registers with a register that the 2.1 synthesis lacks
     - ``patch: u_ahb.no_such$_DFF_PN0_ is no register of build/synth/cire.v``, exit 1
   * - equivalence of the changed netlist (``make metal-equivalence``)
     - the changed netlist with ``read_data3`` fed from ``u_ahb.irq_read_enable_n``
       instead of ``u_ahb.irq_read_error_n``
     - ``270 registers have no partner``, ``NOT-EQUIVALENT (exit 1)``
   * - paths through the change (``make check-metal-paths``)
     - a record of the change that lists no cell
     - ``FAIL check_metal_paths: no cell in empty.tsv``, exit 1
   * - error interrupt bench (``make bench-irq``)
     - the release 2.0 RTL, and seven faults of the 2.1 RTL (``tests/faults``)
     - on release 2.0 every run fails on bits 2 and 3 (for example ``ERROR_ENABLE set:
       IRQ write of 00000004 reads back 00000000``); each fault fails one to five runs
   * - mask layers (``make mask-layers``)
     - release 2.0's GDS against a copy of it with one cell moved by 0.48 um
     - ``placements: 586820 before, 586820 after, 2 that only one file has`` and
       ``mask layers: the cell placements differ``, exit 1
   * - table bench at four lanes (``make LEVEL=cire4 bench-tables``)
     - its first version for ``cire4``, which still expected the eight-lane column mapping
       (column ``8j + l`` in word ``j`` of lane ``l``)
     - ``g_lane[0].u_lane.col_table[1] holds 27aacdc6, expected 2de1d361``, ``TABLES FAIL
       5028 errors``
   * - lane-dependent bounds of the bench (``tb/cire_tb.sv``)
     - copies with the lane count forced wrong, with the settle or CLOSE-to-swap wait left
       at 1,200 cycles on ``cire4``, and with the pass bound left at 117,160
     - ``ID reads 43490104, where power-on read 8 lanes``; frame 0 results differ from the
       model; ``COUNTING_B not 1 1200 cycles``; ``one pass takes 230982 cycles, outside
       115200 to 117160``
   * - frame maximum bench (``tb/cire_mutant_tb.sv``)
     - a copy of the RTL with ``max_level1[83]`` stuck at 0, at both lane counts
     - ``FRAME_MAX: register 024 reads 0007fff8, expected 0008fff7`` in ``max_slot2`` and
       ``max_slot3``
   * - trunk wire below Metal4 (ECO stage of the flow)
     - the first cire4 passes, whose spines took antenna diodes
     - ``trunk stacks still moved aside after the second route``, the stage stopped
   * - ``cire4`` abstract writer (``make LEVEL=cire4 handoff-lef``)
     - a copy of the ``cire4`` ECO database with a 0.2 um VDD wire added on Metal5 from
       y = 168.20 to 168.40 um, inside the spacing of the reserved track at 168.00 um
     - ``75032 Metal5 shapes, 1 within the spacing of a reserved track`` with the wire's
       corners, exit 1 and no abstract
   * - ``cire4`` LEF tracks and height (``make LEVEL=cire4 handoff-lef``)
     - copies of the ``cire4`` abstract, one with the Metal5 strip from y = 1.99 to 3.05 um
       moved down by 0.84 um onto the reserved track at 1.68 um, one 1,966.44 um high
     - ``1 of 1170 Metal5 rectangles touch a reserved track``; ``1170.50 reserved
       pitches`` and ``the height is not a whole number of reserved pitches``; exit 1 both
       times
   * - ``cire4`` abstract read-back (``make LEVEL=cire4 handoff-lef``)
     - copies of the ``cire4`` abstract, one without design rule widths, one with its
       macro named ``cire``
     - ``1667 obstruction rectangles have no design rule width``; ``no macro cire4``; exit 1
       both times
   * - ``cire4`` timing model arcs and names (``make LEVEL=cire4 handoff-liberty``)
     - copies of the ``cire4`` models: the slow one with the setup arc of ``evt_data[0]``
       removed and an ``ahb_hwdata[5]`` arc moved to ``clk_core``; the slow one given as
       the fast one; the fast one named library ``cire_fast`` with cell ``cire``, and the
       typical library named ``cire4_slow``
     - 2 faults (the missing arc, the arc against the other clock); 4 corner-order faults;
       3 name faults; exit 1 each time. The check as it was before the name rule passed
       the misnamed copies.
   * - ``cire4`` model against the routed block (``make LEVEL=cire4 handoff-compare``)
     - the fast model's figures replaced by the slow model's
     - a difference of 1.751 ns against the 0.010 ns bound, exit 1
   * - ``cire4`` hand-off constraints (``make LEVEL=cire4 handoff-sdc``)
     - copies of ``cire4_func.sdc`` with ``img_ready`` misspelled, with the output delays
       removed, with the ``create_clock`` of ``hclk`` removed, and the slow file timed at
       the fast corner
     - 2 unmatched patterns; 118 unconstrained endpoints and 237 differing port slacks;
       ``174 unclocked register/latch pins`` (118 ``hclk`` flops besides the 56 spares);
       451 differing port slacks; exit 1 each time
   * - ``cire4`` scan chain order (``make LEVEL=cire4 handoff-netlist``, ``scan-shift``)
     - a layout chain list with two flops of chain 15 swapped, and a hand-off order file
       with positions 10 and 11 of chain 3 swapped
     - the netlist writer stops (``chain 15 of the netlist leaves the layout's description
       at position 9``); the shift simulation fails chain 3 (``20 flop values out of
       order``) and exits 1
   * - congestion picture (``make congestion-picture``)
     - a copy of ``cire4``'s route-stage congestion report with ``capacity:13`` written as
       ``capacity=13`` on line 7, one cut off inside an entry, one with a blank last line,
       one with a malformed number and one with a gcell outside the die
     - ``line 7 does not parse``, and a one-line fault for each other copy; exit 1 and no
       picture each time
   * - trunk stacks of the ECO stage (``flow/eco.tcl``, section TRUNK STACKS)
     - run 41's route, with the stacks mended and routed for two rounds only
     - ``trunk stacks still moved aside after the second route``; the stage stops
   * - abstract pins against release 2.1 (``make check-abstract``)
     - a copy of release 2.1's abstract with the Metal4 shape of ``ahb_haddr[0]`` moved
       0.48 um east
     - ``ahb_haddr[0]: rect moved from Metal4 (2150.300 2154.720 2150.500 2155.440) north
       to Metal4 (2150.780 2154.720 2150.980 2155.440) north``, ``FAIL`` and exit 1; the
       unchanged copy passes with 292 of 292 pins compared
   * - spare cells (``make check-spares``)
     - the routed DEF of the flow at commit ``96ebfda``, whose spare outputs had no Metal2
       keep-out; and a copy of a placed DEF with one Metal2 wire of another net added on the
       track through ``spare_east_0_3``'s output
     - 83 covered spares, each named with its pin and the covering nets, and on release 2.1's
       DEF the two flops ``spare_north_deconvolution_12`` and ``_28`` that its change had to
       pass over; the copy gives ``Covered spares: 1``; ``FAIL`` and exit 1 each time
   * - release 2.1's DEF (``make release-2.1``, its last command)
     - run 67's ``def.sha256`` against the recorded hash with its last digit changed
     - ``release-2.1: the rebuilt DEF differs from run 21's`` and exit 1
