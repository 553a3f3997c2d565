Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working
concrete cases through it. Rows R1 to R13 are that review's findings. Rows S1 to S4 come
from a second review of the clock bridge, the resets and the CLOSE sequence. Every fix is
in the specification, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``img_ready`` falls one cycle after a beat is taken, and an output register that
       sees only a registered ready loses beat ``k`` or sends beat ``k - 1`` twice. An AHB
       slave with registered address-phase controls cannot give its first wait state.
     - serious
     - ``img_ready`` and the AHB address-phase controls pass one level of logic into the
       enable or D input of an edge register. Every other port stays registered.
     - testbench case with random ``img_ready`` back-pressure, and AHB reads with wait
       states and back-to-back transfers
   * - R2
     - Pass two taken as correlation with the flipped kernel is pass one again. A point
       source drifts by two columns with one off-centre tap, and an even ``K`` loses half
       the flux.
     - serious
     - Pass two uses pass one's tap order with the window offset negated, the exact
       adjoint for every ``K`` from 1 to 15.
     - model case and testbench case with an asymmetric kernel and an even ``K``, checking
       position and flux
   * - R3
     - The first ratio exponent from the full kernel sum saturates 252 border pixels of a
       flat frame at ``K`` = 3, and a band seven pixels wide at ``K`` = 15.
     - serious
     - The exponent uses the smallest in-image kernel sum (least corner quadrant with the
       centre row and column).
     - model case and testbench case with a flat frame at ``K`` = 3 and 15, saturation
       count zero and border within the error budget
   * - R4
     - The frames start with arbitrary data after power-up and keep old counts after a
       core reset, so the first events add into garbage.
     - serious
     - After every release of ``core_rst_n`` all eight frame banks are cleared in parallel
       and the frame sum and maximum reset before ``evt_ready`` rises.
     - testbench case from random memory contents, and a core reset during a
       deconvolution, both against the model
   * - R5
     - An iteration count of zero skips pass two and with it the frame clear, so the
       closed frame later counts on top of old data.
     - serious
     - The clear is a sequencer step of its own. CLOSE with a zero count is refused with a
       status flag.
     - testbench case writing a zero count, then CLOSE, then a second frame against the
       model
   * - R6
     - A reset of one domain alone flips a toggle, raising ``irq`` with no result, ending an
       access OKAY with a lost write, or replaying a held access.
     - serious
     - Each toggle receiver and last-seen flop is cleared by both resets. The synchronized
       core reset wins over an acknowledge. Held buses have no reset.
     - testbench case with each reset alone in each cycle of a bridge access, and an
       access in the first cycle after each reset
   * - R7
     - A row is nine Metal5 tracks, so one rail in four lies under a reserved track and
       cannot take a Metal5 strap.
     - serious
     - Metal5 straps at most 0.99 um wide at mid-gap. Rails under reserved tracks reach
       their net by Metal4 stitches.
     - flow check of the grid on both nets, and the compliance count of shapes on
       reserved tracks at zero
   * - R8
     - Upright, the SRAMs' Metal4 supply stripes run parallel to Metal5, so straps at
       another pitch cross none of them and most supply pins stay open.
     - serious
     - A Metal5 strap along each stripe in its legal gap, crossed by TopMetal1.
     - flow check of the grid and the macros' supply pins, and global-route overflow over
       the macro columns
   * - R9
     - SRAM input hold is about 1.0 ns on ``A_DIN`` at the slow corner, and a register
       driving a pin directly misses it on about 900 endpoints.
     - serious
     - One delay cell budgeted on every macro input at the pin edge. The planned SRAM
       clock offset is dropped.
     - routed timing of the macro inputs at the slow and fast corners, hold slack by macro
       pin group
   * - R10
     - A 0.3 ns SRAM clock offset plus the usual spread exceeds the 0.6 ns skew target.
     - minor
     - No planned offset, and at most 0.15 ns if the read path needs one.
     - skew check over every sink, SRAM clock pins included
   * - R11
     - 15,000 scan flops leave too little cell area for the rest of the logic.
     - minor
     - About 1.9 mm2 of cells and a 6.1 mm2 core as the starting outline.
     - area by unit at first synthesis, and the utilization check at the floorplan
   * - R12
     - With the image link held and CLOSE refused, a strong pixel wraps past ``2^32``.
     - minor
     - Saturating add with a sticky status flag.
     - model case with a pixel preset near full scale, and the assertion on the frame add
   * - R13
     - The plan tied a ``B_DLY`` pin that the single-port macro does not have.
     - minor
     - Only ``A_DLY`` is tied high.
     - sign-off check that the macro's LEF, Liberty and model agree on pins
   * - S1
     - The sending toggles keep their value through a reset of the other domain alone,
       and the cleared receiver then sees a stray request, acknowledge or interrupt.
     - serious
     - Every sending toggle, receiver chain and last-seen flop is cleared by both resets,
       the other domain's synchronized.
     - testbench case with each reset alone after an odd number of accesses and results
   * - S2
     - The other domain's reset, asserted asynchronously into running logic, clears a
       receiver chain and its last-seen flop at different times and decodes a false
       request.
     - serious
     - Assertion is synchronized as well as release, detection is blocked while the
       reset is seen, and the toggle path (four flops) is longer than the reset path (two).
     - testbench case with each reset alone asserted in each cycle of a transfer between
       clocks, at minimum length and from a random start state
   * - S3
     - A CLOSE is accepted while the previous result still occupies the engine.
     - serious
     - CLOSE is refused until the result's last beat is taken and the clear is done
       (ENGINE_BUSY).
     - testbench case with CLOSE in each phase of a result under ``img_ready``
       back-pressure, up to the end of the clear
   * - S4
     - The kernel sums are formed at kernel load, before ``K`` is set.
     - serious
     - ``K`` is latched at CLOSE, and the ``K`` x ``K`` taps are scanned then.
     - testbench case loading the kernel, changing ``K`` and then closing, against the
       model
