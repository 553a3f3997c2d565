Documents: error budget cases and interface bounds (run 70)
===========================================================

Run 70 checked sentences of Arithmetic, Interface, Integration notes, Specification and
Releases against the reference model and the RTL, and gave the figures that those
documents now state. It changed no RTL, constraint, flow script or test, and ran no
synthesis or layout. The RTL and benches are those of commit ``7101b09``.

What was run:

* ``python3 model/error_budget_cases.py``, with ``--variant tight``, ``--variant
  unsaturated`` and ``--probe``: the reference model on two camera frames.
* The main bench's twelve sign-off runs at each level (``design.json`` and
  ``designs/cire4.json``, the same plusargs and seeds, the kit's SRAM and cell models,
  ``poppy sim`` at two threads) with ``runs/70_timing_probe.sv`` bound into ``cire``. The
  probe asserts nothing; it prints the smallest and largest of each time below over what
  the runs exercise. All 24 runs ended with BENCH PASS.
* A reading of the RTL for each bound, given below with the figures. The simulator has
  no metastability, so a synchronizer's first flop always takes a change on the first edge
  after it. The bounds in the documents also allow the first flop to miss a change that
  comes just before an edge and take it one edge later, as the existing IRQ bit bounds do.

Error budget
------------

.. code-block:: text

   case A: 25 events, K = 5, N = 5
     F_sum 6328005, F_max 24884, saturated ratios 7
     n  1: xr   -7  u   28  Mr  9751  v  28  xe    0  Me 20780  zero denominators    0
     n  2: xr   -8  u   24  Mr 65535  v  29  xe    5  Me   777  zero denominators   48
     n  3: xr   -7  u   18  Mr 65535  v  24  xe    6  Me   417  zero denominators  259
     n  4: xr   -6  u   16  Mr 65535  v  23  xe    7  Me   217  zero denominators  330
     n  5: xr   -5  u   14  Mr 54613  v  22  xe    8  Me   112  zero denominators  403
     interior error 1.20%, border error 1.14%
   case B: 21 events, K = 5, N = 14
     F_sum 9896682, F_max 24159, saturated ratios 0
     ...
     n 14: xr   -7  u   17  Mr 29127  v  23  xe    6  Me   421  zero denominators  724
     interior error 1.09%, border error 1.26%

Both frames miss the aim of 1% interior error. The estimate's maximum ``Me`` falls from
about 21,000 to 112 (A) and from about 22,000 to 421 (B) mantissa steps. ``--probe``
shows why: from the second iteration on, the largest ratio sits at a pixel where the
estimate has fallen far below the frame (in most iterations a pixel of 1 to 10 counts with
an estimate of 0), and the bound ``L(Me) + L(Mr) + L(S)`` that sets the pass-two shift
exceeds the bit length of the largest product ``me * D`` by 4 to 9 bits. The shift
therefore drops that many bits of every estimate mantissa.

.. list-table::
   :header-rows: 1

   * - variant
     - case A interior / border
     - case B interior / border
     - case A saturated ratios
   * - the model
     - 1.20% / 1.14%
     - 1.09% / 1.26%
     - 7
   * - pass-two shift from the largest product
     - 0.08% / 0.01%
     - 0.04% / 0.02%
     - 1
   * - ratios not saturated
     - 1.23% / 1.63%
     - 1.09% / 1.26%
     - (2 above 65,535)

With the shift taken from the largest product, both frames meet the aim by a factor of
more than ten, and with whole ratios case A misses it as before. The seven saturated
ratios of case A (the ratio maximum goes from 9,751 to above 65,535 in iteration 2, more
than the one bit that the rule for ``n > 1`` keeps) are real but are not what costs the
precision here. Arithmetic, section Error budget, and the Releases list give the cause
as the shift. The RTL was not run on these two frames: the bench compares the RTL with the
model bit for bit on its own cases, and the model, not the RTL, gives these figures.

Interface bounds
----------------

.. list-table::
   :header-rows: 1

   * - statement
     - from the RTL
     - probe, ``cire`` / ``cire4``
   * - a core-side access has 8 wait states, 10 for a kernel access that is not refused
     - the request toggle leaves on the first ``hclk`` edge after the address phase, and
       the acknowledge leaves on the seventh ``clk_core`` edge after the toggle (the
       eleventh for a kernel access, which waits four more cycles for the RAM): 48 to
       56 ns (80 to 88 ns) after it, so the third (fifth) ``hclk`` edge after the toggle
       takes it, about 4 ns (12 ns) after the latest case, whatever the phase of the
       clocks
     - 8 / 8, kernel 10 / 10, refused kernel 8 / 8
   * - one more wait state for an address phase on the first ``hclk`` edge after
       ``hresetn`` rises
     - the slave sends a core access only once its view of the core reset is valid, two
       ``hclk`` edges after release, one edge later than in any other cycle
     - 9 / 9
   * - an IRQ read right after an IRQ write returns the old ERROR for an address phase on
       edge 1 or earlier, the new one on edge 3 or later, either on edge 2
     - in ``S_IRQ_WAIT`` the slave loads HRDATA one edge after the address phase, from
       the synchronizer output as it stands after that edge; the view changes on edge 2
       or 3
     - not measured
   * - PENDING sets on the fifth or sixth ``hclk`` edge after the last beat
     - the result toggle flips on the next ``clk_core`` edge; four ``hclk`` flops and the
       PENDING register follow
     - 5 to 6 / 5 to 6
   * - RESULT_COUNT and SAT_COUNT update on the next ``clk_core`` edge
     - ``result_done`` is registered on the edge that takes the last beat
     - not measured
   * - ENGINE_BUSY falls on the second ``clk_core`` edge after the last beat
     - the sequencer leaves ``WAIT_SENT`` on the first edge and ``WAIT_CLEAR`` on the
       second; the clear (512 cycles) starts before the last pass two and the result
       takes at least 1,025 cycles, so it has ended
     - 2 / 2
   * - EVENT_COUNT counts a beat on the second ``clk_core`` edge
     - the link edge registers, then ``event_taken``
     - 2 / 2
   * - an event starts rasterization within 8,192/LANES cycles of its beat
     - a beat is taken at the earliest three edges after the previous event started (the
       buffer frees one edge after the start and ``evt_ready`` rises one edge later), and
       the next start slot is 8,192/LANES edges after that start; an idle rasterizer
       starts 26 or 27 edges after the beat (the width reciprocal takes 24)
     - 26 to 1,021 / 26 to 2,045
   * - CLEARING falls and ``evt_ready`` rises within 516 ``clk_core`` cycles of the release
     - the release synchronizer takes two or three edges, the clear 512, and ``evt_ready``
       is registered one edge after CLEARING
     - 514 and 515 / 514 and 515
   * - an access waiting at a core reset ends within 6 ``hclk`` cycles of the assertion
     - the ``hclk`` view of the core reset changes on edge 2 or 3; the slave then gives
       the two-cycle ERROR response, ending on edge 5 or 6. An access whose acknowledge
       was already in the ``hclk`` toggle chain at the assertion can end OKAY, by edge 4
     - ends on edges 1 to 5 / 1 to 5
   * - a result taken less than 4 ``hclk`` cycles before a core reset may or may not raise
       its interrupt; an earlier one raises it
     - the result toggle flips 8 ns after the beat and the first ``hclk`` toggle flop
       takes it by 28 ns after the beat. The fourth flop takes it 60 ns after the first,
       and PENDING sets on the next edge if the core reset is not yet seen then. The view
       of the core reset changes no earlier than the second ``hclk`` edge after the
       assertion, so a result taken more than 68 ns before the assertion always sets
       PENDING. One taken just before it can have its toggle cleared by the reset before
       the first flop takes it
     - not measured
   * - a write crossing at ``hresetn`` lands in the core, if at all, within 6 ``clk_core``
       cycles
     - the core's view of ``hresetn`` changes on ``clk_core`` edge 2 or 3, so the last
       request can be taken on edge 3 at most; a register write lands one edge later, a
       table write two and a kernel RAM write three
     - request taken on edges 1 to 2 / 1 to 2
   * - ``img_valid`` stays high until its beat is taken, except at a core reset
     - the link registers load only when ``img_valid`` is low or ``img_ready`` high
     - not measured
   * - a refused CLOSE sets the flag of each failing condition
     - the two STATUS flags have independent set terms
     - not measured
   * - an access ending with ERROR sets no STATUS flag
     - a malformed access never reaches the core; a core access refused by the register
       map is not a CLOSE or a kernel access, the only ones that set flags; STATUS is
       cleared by a core reset
     - not measured

The reset length is now given in cycles of both clocks, 8 ``hclk`` and 20 ``clk_core``
cycles, 160 ns at the rated clocks: a core reset held 160 ns with ``hclk`` at a lower
frequency may end before two ``hclk`` edges have passed, so that the ``hclk`` side never
sees it. This was not simulated here.

CI at this commit
-----------------

A clean clone of commit ``abce9c4``, which adds this record, ran ``.ci/run`` with an empty
``HOME`` (the machine's environment otherwise kept) in about 1,020 s: 21 passed, 0 failed.

Correction to the first row
---------------------------

The reading of the RTL for the first row of the bounds table holds only while the two
clocks keep their phase. From the ``clk_core`` edge on which the first request flop takes
the toggle to the edge that sends the acknowledge, a served kernel access takes 10
``clk_core`` cycles, 80 ns, which is exactly 4 ``hclk`` periods at the rated clocks. When
the request toggle arrives just before a ``clk_core`` edge, the fourth ``hclk`` edge after
the toggle comes just before the acknowledge leaves. If ``hclk`` runs a few picoseconds
per period slower than 20 ns, that edge moves past the acknowledge during the access and
takes it, one ``hclk`` edge earlier, so the access ends after 9 wait states. A
synchronizer that resolves the near meeting late gives 10 again, and no phase gives
fewer than 9 or more than 10. A register access takes 6 cycles, 2.4 ``hclk`` periods, so
it never meets this. The probe's ``hclk`` runs 7 ps slow per period, so it could have
shown 9 only for a toggle within 28 ps before a ``clk_core`` edge, and none of the
served kernel accesses in its runs fell there. The Interface, section AHB-Lite slave,
now gives 9 or 10 wait states for a kernel access that is not refused. This was read
from the RTL and was not simulated here.
