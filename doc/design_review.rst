Design review
=============

Rows R1 to R13 are the findings of the review of the plan, each with its failing case.
Rows S1 to S4 are cases from a second reading of the clock bridge, the resets and the
CLOSE sequence. Rows CT1 to CT8 come from a review of the clock tree as built (Specification,
section Clock tree) against the requirements, on the routed layout of run 07; run 08
records the measurements. Rows ER1 to ER20 come from a review of the error
interrupt of release 2.1 (Interface, section IRQ bits, and the crossing in the
Specification) and of the plan to make it with spare cells, read against the
requirements before the RTL was written. Rows GC1 to GC8 come from a review of the clock gates of
release 2.0 (Specification, section Clock gates) against the requirements, made before
the gated RTL was laid out, on a clock-tree-stage database of it. Rows D1 to D4 come
from a review of the four-lane level ``cire4`` (Specification, sections Units at four
lanes and Four-lane level ``cire4``) against the requirements and the eight-lane project
as built, made before the four-lane RTL was written. Every fix is in the
specification, and no requirement was eased. The last
column names the testbench run (``+test=...``) or the flow check that covers the row.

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
     - ``stalls``: random ``img_ready`` stalls up to 1,500 cycles, AHB bursts
       with wait states, IDLE, BUSY and ERROR; every run checks each beat once, in order
   * - R2
     - Pass two taken as correlation with the flipped kernel is pass one again. A point
       source drifts by two columns with one off-centre tap, and an even ``K`` loses half
       the flux.
     - serious
     - Pass two uses pass one's tap order with the window offset negated, the exact
       adjoint for every ``K`` from 1 to 15.
     - ``asymmetric`` (``K`` = 2 and 4 on a point source), and the model's adjoint, position
       and flux checks
   * - R3
     - The first ratio exponent from the full kernel sum saturates 252 border pixels of a
       flat frame at ``K`` = 3, and a band seven pixels wide at ``K`` = 15.
     - serious
     - The exponent uses the smallest in-image kernel sum (least corner quadrant with the
       centre row and column).
     - ``flat`` (``K`` = 3) and ``k15``: saturation count zero; the model reports the border
       error (0.004% at ``K`` = 3)
   * - R4
     - The frames start with arbitrary data after power-up and keep old counts after a
       core reset, so the first events add into garbage.
     - serious
     - After every release of ``core_rst_n`` all eight frame banks are cleared in parallel
       and the frame sum and maximum reset before ``evt_ready`` rises.
     - ``core_reset``, and sign-off's gate-level runs, which start from random memory
       contents
   * - R5
     - An iteration count of zero skips pass two and with it the frame clear, so the
       closed frame later counts on top of old data.
     - serious
     - The clear is a sequencer step of its own. CLOSE with a zero count is refused with a
       status flag.
     - ``refusals``
   * - R6
     - A reset of one domain alone flips a toggle, raising ``irq`` with no result, ending an
       access OKAY with a lost write, or replaying a held access.
     - serious
     - Each toggle receiver and last-seen flop is cleared by both resets. The synchronized
       core reset wins over an acknowledge. Held buses have no reset.
     - ``resets`` (two seeds): each reset alone swept over a bridged kernel write, and an
       access in the first cycle after each reset
   * - R7
     - A row is nine Metal5 tracks, so one rail in four lies under a reserved track and
       cannot take a Metal5 strap.
     - serious
     - Metal5 straps at most 0.99 um wide at mid-gap. Rails under reserved tracks reach
       their net by Metal4 stitches.
     - the grid stage's power-grid check on both nets, sign-off's grid check, and the
       compliance count of shapes on reserved tracks
   * - R8
     - Upright, the SRAMs' Metal4 supply stripes run parallel to Metal5, so straps at
       another pitch cross none of them and most supply pins stay open.
     - serious
     - A Metal5 strap along each stripe in its legal gap, crossed by TopMetal1.
     - sign-off's grid and macros checks, and the global-route congestion report
   * - R9
     - SRAM input hold is about 1.0 ns on ``A_DIN`` at the slow corner, and a register
       driving a pin directly misses it on about 900 endpoints.
     - serious
     - One delay cell budgeted on every macro input at the pin edge. The planned SRAM
       clock offset is dropped.
     - routed hold at the slow and fast corners in the flow and in sign-off's slack check
   * - R10
     - A 0.3 ns SRAM clock offset plus the usual spread exceeds the 0.6 ns skew target.
     - minor
     - No planned offset, and at most 0.15 ns if the read path needs one.
     - ``make check-clock`` over every sink, SRAM clock pins included
   * - R11
     - 15,000 scan flops leave too little cell area for the rest of the logic.
     - minor
     - About 1.9 mm2 of cells and a 6.1 mm2 core as the starting outline.
     - the area by unit of the first synthesis, and ``make check-utilization``
   * - R12
     - With the image link held and CLOSE refused, a strong pixel wraps past ``2^32``.
     - minor
     - Saturating add with a sticky status flag.
     - the model's frame saturation check, and ``frame_saturation``, a run of 67 million
       cycles in ``cire`` and 134 million in ``cire4``, outside the sign-off bench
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
     - ``resets`` and ``core_reset``: no stray ``irq``, no repeated or lost write
   * - S2
     - The other domain's reset, asserted asynchronously into running logic, clears a
       receiver chain and its last-seen flop at different times and decodes a false
       request.
     - serious
     - Assertion is synchronized as well as release, detection is blocked while the
       reset is seen, and the toggle path (four flops) is longer than the reset path (two).
     - ``resets``: assertion swept over a transfer between the clocks, both resets at
       160 ns, random input values before reset
   * - S3
     - A CLOSE is accepted while the previous result still occupies the engine.
     - serious
     - CLOSE is refused until the result's last beat is taken and the clear is done
       (ENGINE_BUSY).
     - ``refusals``: CLOSE refused while the result is held on the link
   * - S4
     - The kernel sums are formed at kernel load, before ``K`` is set.
     - serious
     - ``K`` is latched at CLOSE, and the ``K`` x ``K`` taps are scanned then.
     - ``kernel_change``: a 3x3 kernel over a 15x15 one, ``K`` set after the load
   * - CT1
     - In capture both clock pins carry the test clock. An ``hclk`` edge then launches
       into ``clk_core`` flops of the bridge's receivers on the same edge: with the
       cross-clock hold exceptions taken out, 45 endpoints fail hold, worst -1.73 ns slow
       and -0.86 ns fast. The constraints gave the exception a reason (no phase relation)
       that is untrue in the test modes.
     - moderate
     - A capture pulses one clock per pattern (Integration notes, Test), so no crossing
       path is launched and captured by one edge. The constraints now give that reason.
     - run 08: capture timing without the exceptions, the 45 endpoints listed (request
       and reset synchronizers, held request bus)
   * - CT2
     - ``scan_en`` is held constant in every mode, so its own change is never timed. It
       reaches the flops through a chain of small buffers and settles about 12 ns after
       the pin.
     - minor
     - The tester changes ``scan_en`` with the port delays of the constraints, and its
       change is timed in capture with ``scan_en`` free at both corners. No buffer tree
       was built, since the change meets the 50 ns test period with 25.8 ns to spare.
     - ``make check-scan-enable``
   * - CT3
     - The project's clock report read the layout's nominal parasitics as the slow
       corner: insertion 2.566 ns where the slow corner's capacitance gives more.
     - minor
     - The clock report and the stage report read the slow hand-off SPEF, extracted as
       sign-off extracts and scaled for the corner (insertion 2.767 ns on run 07).
     - ``make check-clock``, ``make clock-stages``
   * - CT4
     - The skew check held only the spread of late arrivals (0.17 ns) to 0.6 ns. With
       the constraints' 5% derates the spread from the earliest early arrival to the
       latest late one is 0.42 to 0.48 ns.
     - minor
     - Skew is defined as the spread of late arrivals, and the report prints the derated
       spread too and holds both to 0.6 ns.
     - ``make check-clock``
   * - CT5
     - The Clock tree section gave figures of run 04's layout, and single measured stages
       exceed the section's per-stage allowances (an inner level 0.237 ns against 0.15).
     - minor
     - The section's figures are taken again from the layout of record, and allowances
       are stated as typical values with the largest stage seen beside them.
     - ``make clock-stages`` on the layout of record
   * - CT6
     - In the ECO stage a second stack repair was not followed by routing, so a stack
       still moved aside would have left a trunk net open while compliance read 0.
     - minor
     - The ECO stage stops with an error if any trunk net still has wire below Metal4
       after the second route.
     - ECO stage of run 07 and later (it printed that no stack needed mending)
   * - CT7
     - The compliance check took a clock net with one register pin as a leaf net, so a
       net that also feeds buffers would escape the trunk rule.
     - minor
     - Such mixed nets are counted and fail the check (0 on run 07).
     - ``make check-compliance``; seen to fail on a copy with a flop moved onto a trunk
       net
   * - CT8
     - The SRAM clocks are not gated in scan and their enables are not blocked, so every
       shift pulse may read or write the SRAMs.
     - minor
     - The SRAM contents are undefined after a scan test: the host reloads the kernel
       and resets the core before use (Integration notes, Test). The RTL is unchanged.
     - read from the RTL; no run
   * - GC1
     - A table write in the first access after a reset, a reset asserted during a table
       write, and ``hresetn`` alone. The gate latch has no reset.
     - none
     - None needed. ``lane_tbl_we`` is held clear in reset, so the latch loads 0 in every
       low phase and no edge passes before the first write, and a reset during a write
       clears the word and its enable together. The Clock gates part now says that the
       tables are write-only from the bus.
     - ``make bench-tables``: writes every word in the first access after each reset,
       sweeps each reset over a table write, and asserts that a word changes only on
       the edge after a write of its own index
   * - GC2
     - A table write during scan capture, and ``scan_en`` changing while the test clock
       is high or low.
     - none
     - None needed. The latch is transparent only while the clock is low, so no glitch
       passes, and a word captures only where the shifted enable logic opens its gate.
       The registered write data into an open word is a real hold path in capture, so
       no exception may be put on it.
     - sign-off ``slack`` in ``capture`` at the fast corner; ``make check-scan-enable``;
       scan shift simulation through all 16 chains
   * - GC3
     - A gate enable that settles late: the decode of the registered table bus reaches
       384 gates across the die, with slews up to 1 ns.
     - none
     - None needed. The clock-gating checks come from the cell's Liberty and are timed
       by the flow and by sign-off; the worst new gating setup was +1.5 ns on
       placement parasitics.
     - sign-off ``slack`` (gating checks at every corner)
   * - GC4
     - Hold into gated flops at the fast corner, from free-running registers (table
       data, divider inputs, work bank read data) into flops behind a gate and a gated
       tree.
     - none
     - None needed. The gated trees are balanced against the free ones, and hold is
       repaired at both corners like every other path.
     - sign-off ``slack`` (hold at the fast corner, all modes)
   * - GC5
     - With 448 gates the tree spreads: each 32-flop row or column word lies across the
       bit slices of its read multiplexer and gets a gated tree of up to five levels,
       and the earliest and latest sinks of the block are both gated table flops. The
       derated spread was projected at about 0.60 ns against the 0.6 ns limit.
     - serious
     - Each table word keeps its own gate, since gating whole tables would bring the hold
       multiplexers back. The ECO stage balances the gated branches on the extracted
       wires: a gate whose registers all come early gets a buffer ahead of it, and one
       whose registers all come late moves one tree level up. On run 17 the spread with
       derates is 0.589 ns (0.617 ns without the step), 11 ps under the limit.
     - ``make check-clock`` on the routed layout
   * - GC6
     - The trunk layer rule now covers 2,127 trunk nets and 9,465 stacked pins, against
       944 and 5,594, and routing met three pins with no free crossing for a stack.
     - moderate
     - A trunk cell that has no room for its stack beside its neighbours' stacks moves
       along its row before the second global route, clear of the other trunk cells.
     - route stage (every stack laid); ``make check-compliance``
   * - GC7
     - A register behind a pipeline gate read without the valid that opened the gate
       would change a result, since it now holds where it used to run on.
     - none
     - None needed. Each enable covers every valid of its pipeline, and every frozen
       value is read only with its valid. The product gate no longer opens in pass one.
     - ``make bench-lockstep``: the sign-off bench runs on the release 1.1 and 2.0 RTL,
       every output port compared every cycle
   * - GC8
     - The Clock gates part gave planned register counts that the netlist does not have
       (about 6,000 free flops against 3,798), and the Clock tree part described 29 gates.
     - minor
     - The counts are taken from the synthesized netlist, and the Clock tree part is
       measured again on the layout of release 2.0.
     - ``make power-breakdown`` on the release sign-off
   * - ER1
     - An error bit sets in the same ``hclk`` cycle as an IRQ write.
     - none
     - None needed. ERROR_ENABLE and the error view are separate registers that meet only in the gates ahead of ``irq`` and read bit 3.
     - ``make bench-irq`` run ``register``: an IRQ write right behind a refused CLOSE; the same cycle cannot be set up from the ports
   * - ER2
     - A STATUS W1C while ERROR_ENABLE is written. On one AHB-Lite slave the two cannot overlap, so the cases are the two orders.
     - minor
     - Interface, Where requests meet, gives the outcome of each order.
     - ``make bench-irq`` runs ``register`` and ``sources``: the clear by a STATUS write and by ERROR_ENABLE
   * - ER3
     - A core reset while ERROR is high. A read whose address phase ends on the third ``hclk`` edge after the assertion can still return 1, so "0 from the third edge" was one edge early.
     - minor
     - Interface, IRQ bits and Resets: reads return 0 from the fourth edge, and ``irq`` falls by then.
     - ``make bench-irq`` runs ``core_reset`` and ``hreset``
   * - ER4
     - ``hresetn`` alone while ERROR is high, and the first accesses after its release.
     - none
     - None needed. The synchronizer is valid on the second edge after release, before the earliest write of ERROR_ENABLE applies on the third.
     - ``make bench-irq`` runs ``core_reset`` and ``hreset``
   * - ER5
     - A glitch of the OR of five sticky flops that change on one ``clk_core`` edge.
     - none
     - None needed. The OR is registered in ``clk_core`` (``error_flag``) and that path is timed, so no glitch reaches the synchronizer.
     - sign-off ``slack`` on the release 2.1 layout (the OR into ``error_flag``); no bench run sets and clears bits on one edge
   * - ER6
     - A long, weakly driven crossing wire from ``error_flag`` to the synchronizer can take a crosstalk bump at an ``hclk`` edge, which the synchronizer would pass on as a one-cycle ERROR. Sign-off has no noise analysis.
     - moderate
     - ``error_flag`` stands beside the synchronizer in release 2.1, so the crossing wire is short. The long run is the OR's output to ``error_flag``, a timed ``clk_core`` path. Release 3.0's placer puts ``error_flag`` about 0.5 mm from the synchronizer, and that wire is listed open.
     - the metal change's record: crossing net length; sign-off ``slack`` and ``electrical``
   * - ER7
     - The synchronizer's two flops stand side by side; on two leaves their skew would be unknown, and no leaf near the cluster had room for both.
     - minor
     - The change script puts both on one leaf with room for two, and joins them to the same reset branch.
     - sign-off ``slack`` (hold at the fast corner) and the metal change's record
   * - ER8
     - The five new flops are outside the scan chains. In ``capture`` they are unknown inputs to ``irq`` and ``ahb_hrdata[3:2]``, and the new logic cannot be tested by scan.
     - moderate
     - Kept outside the chains in release 2.1, whose tester masks those captures. Release 3.0 is laid out from the RTL and stitches the five flops into the chains like every other flop, so no capture is masked (Specification, Clocks, modes and resets; Integration notes, Test).
     - ``make handoff`` scan shift simulation through all 16 chains (release 2.1: unchanged lengths; release 3.0: every flop)
   * - ER9
     - A read right behind an IRQ write, and the read decode taken from the inputs of one existing gate.
     - none
     - None needed in the plan. The decode is proved by equivalence.
     - ``make bench-irq`` run ``register``; sign-off ``equiv`` and ``rtl``; the project's equivalence of the changed netlist
   * - ER10
     - The latency bounds depend on the crossing's 8 ns bound and the clock insertion.
     - none
     - The derivation is given in Interface, IRQ bits.
     - ``make bench-irq`` runs ``register``, ``sources`` and ``core_reset`` (the bounds seen at the ports); sign-off ``slack`` for the crossing's bound
   * - ER11
     - ERROR falls by the end of a clearing STATUS write only because two crossings leave together and the acknowledge passes more flops.
     - none
     - None needed. The Specification states the reconvergence and its reason.
     - ``make bench-irq`` run ``sources``: ERROR reads 1 when a refused access ends and 0 when the clearing write ends
   * - ER12
     - An error bit set and cleared within one or two ``clk_core`` cycles can be missed, or seen for one ``hclk`` cycle.
     - minor
     - Interface, IRQ bits: the bounds hold for a level of at least three ``clk_core`` cycles.
     - read from the RTL; no run
   * - ER13
     - The synchronizer was planned inline rather than in the project's synchronizer cell.
     - minor
     - The RTL uses ``cire_sync`` (``u_ahb.u_error_sync``).
     - sign-off ``crossings``
   * - ER14
     - Equivalence of the changed netlist: the new registers are spare instances with spare names.
     - moderate
     - The new registers' output nets carry the RTL names. The project's equivalence job proves the changed netlist against the RTL with registers free; sign-off compares it with release 2.0's synthesized netlist patched with the cones of the changed registers, since a fresh synthesis restructures multipliers that the change never touched.
     - sign-off ``equiv`` and ``rtl`` on the release 2.1 netlist; the project's equivalence job
   * - ER15
     - Whole clock leaves, reset branches and scan links are routed again, with ``clk_core`` insertion 0.174 ns under its limit.
     - minor
     - None in the design. Measured on the changed layout.
     - ``make check-clock``, sign-off ``slack`` in every mode and corner
   * - ER16
     - Counts and statements in the documents are stale: chain 15 holds every ``hclk`` flop, the ``hclk`` register count, the 88 unclocked spare flops.
     - minor
     - Updated in the Specification, the Integration notes and the constraints.
     - reading at the release
   * - ER17
     - The firmware's probe write can clear a pending result or raise ``irq`` at once.
     - minor
     - Interface, IRQ bits gives the probe: bit 0 at 0, ENABLE kept, with the interrupt masked.
     - ``make bench-irq`` run ``register``
   * - ER18
     - The bit name ERROR is also the name of the AHB-Lite response.
     - minor
     - Kept, since the register map names it so; the text says "ERROR bit" or "ERROR response" where both could be meant.
     - none (document)
   * - ER19
     - ``irq`` glitches and the synchronizer's resolution time.
     - none
     - None needed. ``irq`` stays a register output, and the first stage drives only the second.
     - sign-off ``slack`` (the path between the two stages)
   * - ER20
     - With ERROR_ENABLE at 0 the block must behave as release 2.0, cycle for cycle.
     - none
     - None needed. With the enable at 0 the new terms are 0 at ``irq`` and at read bits 2 and 3.
     - ``make bench-lockstep`` against release 2.0 (12 runs, ports equal); the locked bench on the RTL and on the final netlist (sign-off ``bench``, ``gatesim``)
   * - D1
     - The testbench instantiates ``cire``, so a run for ``cire4`` tests eight lanes and
       passes the goals of ``cire4``. With ``cire4`` as dut, the settle wait of 1,200 cycles ends
       before the last back-to-back event leaves the event double buffer (up to 2,048
       cycles), so that event lands in the next frame and workload frame 0 closes with 3
       of 4 events. The CLOSE-to-swap wait, the pass bound at ``K`` = 15 (117,160 against
       about 231,100) and the frame saturation watchdog (80 million against 134 million
       cycles) fail too.
     - serious
     - One testbench source for both levels, its dut chosen by the level's design
       description. Every lane-dependent bound follows the lanes read from ID[7:0]:
       8,192/lanes + 176 cycles for the settle and swap waits, 937,280/lanes for the
       pass, and a scaled watchdog. Interface gives the event period as 8,192/LANES and
       the CLOSE-to-swap bound as 8,192/LANES + 76 cycles.
     - every run of the testbench on ``cire4`` and on ``cire``; the runs on ``cire`` must
       print release 2.1's figures (``FIGURE event_cycles`` 1,024, ``FIGURE pass_cycles``
       115,472)
   * - D2
     - The rasterizer lane holds eight column words (columns ``LANE + 8i``), so at four
       lanes words 4 to 7 reach no lane and the second lane pass uses the first half's
       columns. The post unit captures eight lane accumulators at once, so the second
       half's first tap clears the first half and four pixels of every group reach the
       divider as 0.
     - serious
     - The rasterizer lane (16 column words, a half bit on the group broadcast), the
       accumulation control, the window half select at the top, the post unit (a
       capture for each half group) and the RL sequencer are generalised for LANES in
       {4, 8}.
     - the model's cases run on ``cire4``, every result beat compared with the model's,
       with a column table whose 64 words are all distinct
   * - D3
     - Release 2.1 is release 2.0's layout with a metal change, proved register by
       register against the RTL. A generalisation that is equal at the ports but adds a
       half bit, widens a counter or adds a register at LANES = 8 leaves registers
       unpaired, so the RTL and equivalence checks of ``cire`` and the metal equivalence
       fail or stay undecided.
     - serious
     - The four-lane logic sits in ``LANES == 4`` generate branches, so LANES = 8
       elaborates exactly release 2.1's registers and logic with their names.
     - before the layout work of ``cire4``: the whole sign-off of ``cire`` at the new RTL,
       which must give SIGNOFF PASS on release 2.1's layout, ``make metal-equivalence`` (a target of release 2.1's commit),
       and ``make bench-lockstep`` against release 2.1's RTL (every output port compared
       every cycle, on the main testbench and the error interrupt testbench)
   * - D4
     - The macros take 1.829 mm2 and about 70,000 cells 1.10 mm2, so at 61% and 1.4:1
       the core is about 2.59 x 1.85 mm. Two-high macro columns (1,569 um with halos) on
       ``cire``'s 240 um south band reach about 1,830 um and leave six rows for the north
       band, which needs about 85 um.
     - moderate
     - The band heights and the macro arrangement of ``cire4`` are derived in the
       Specification before its outline is frozen, with the height sum shown to close.
     - the floorplan check (``make check-floorplan``) and the utilization script on the
       ``cire4`` floorplan, and the placed cell density of each band
