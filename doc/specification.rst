Compton image reconstruction engine
===================================

``cire`` turns a stream of Compton cones into a deconvolved 64x64 far-field image. A
row of rasterizer lanes backprojects each cone into an accumulated frame. When the host
closes the frame, a Richardson-Lucy loop deconvolves it with a point-spread kernel while
counting goes on in the other frame, and the result leaves on the image link. The block
runs at 125 MHz on IHP SG13G2, flat, with 13 single-port SRAMs. The same RTL is built as
two levels: ``cire`` with eight lanes (release 3.0), and ``cire4`` with four lanes on
its own outline for a lower-cost camera (section Four-lane level ``cire4``).

Release 3.0 of ``cire`` is laid out again from this RTL in every layer, on the outline
and pins of release 2.1. It replaces release 2.1, which changed release 2.0's layout in
the metal and via layers only. The final layout is the database of the flow's ECO stage,
and sign-off's equivalence compares it with a fresh synthesis of the RTL.

What is seen at the ports and registers is given in the Interface part of this
specification, and every number the engine computes in the Arithmetic part. This part
is the plan that realizes them.

Operation
---------

We count events into one frame while the other is closed, deconvolved, streamed out and
cleared. The host loads the tables and the kernel, sets ``K`` and the iteration count, and
writes CLOSE. Interface, section Sequence, gives the steps of an accepted CLOSE and the
refusals, and section Where requests meet gives every outcome where two requests meet.

* The event input takes one cone per beat, unpacks it and forms the reciprocal of the
  width with a small sequential divider while the previous event is rasterized.
* The lanes visit the 512 groups of the counting frame in order. With eight lanes, lane
  ``l`` handles pixel ``8g + l`` of group ``g`` and adds its Gaussian weight into the frame
  by read-modify-write. With four lanes a group takes two lane passes, and lane ``l``
  handles pixel ``8g + l`` in the first and ``8g + 4 + l`` in the second.
* At CLOSE the sequencer latches ``K`` and the iteration count, scans the ``K`` x ``K``
  taps for the kernel sums, runs the iterations, clears the closed frame as a step of its
  own and hands the estimate to the image output.
* After every release of ``core_rst_n`` all eight frame banks are cleared in parallel
  before ``evt_ready`` rises, because the macros hold arbitrary data.

Units
-----

====================  ==============================  ==============================================
unit                  module                          function
====================  ==============================  ==============================================
top                   ``cire``                        instances, macros, clock gates, scan ports
four-lane top         ``cire4``                       ``cire`` at LANES = 4, no logic of its own
event input           ``cire_evt_in``                 skid buffer, field unpack, reciprocal of the
                                                      width, event double buffer
angle tables          ``cire_angle_tables``           shared row table, column entries in each lane
rasterizer lane       ``cire_raster_lane`` x LANES    pixel direction dot cone axis, miss times
                                                      reciprocal width, Gaussian table
accumulation control  ``cire_accum``                  group sequence, frame read-modify-write,
                                                      frame swap and clear, frame sum and maximum
bank rotator          ``cire_rotator``                eight consecutive work-image pixels at any
                                                      column offset, zero outside the image
convolution lane      ``cire_conv_lane`` x LANES      two-stage 16x16 tap product, one-cycle
                                                      40-bit accumulate with clear
post unit             ``cire_post``,                  ratio through one pipelined divider,
                      ``cire_divider``                estimate update, maxima, saturation count
RL sequencer          ``cire_rl_seq``                 iterations, passes, tap and window
                                                      addresses, bank slots, write queue, stalls
image output          ``cire_img_out``                header beat and 1,024 pixel beats
AHB-Lite slave        ``cire_ahb``                    protocol, ERROR responses, IRQ register,
                                                      request toggle (``hclk``)
clock bridge          ``cire_cdc_bridge``             toggles between ``hclk`` and ``clk_core``
registers             ``cire_regs``                   core-side control, status, configuration, ID
SRAM wrappers         ``cire_sram_512x64``,           kit macro, tie-offs, read capture register
                      ``cire_sram_256x16``
cell wrappers         ``cire_clock_gate``,            ``sg13g2_slgcp_1``, two-flop synchronizer,
                      ``cire_sync``,                  reset synchronizer with scan bypass
                      ``cire_reset_sync``
====================  ==============================  ==============================================

LANES is a parameter of the top and takes 4 or 8, the divisors of the eight-pixel bank
width within the accepted range. Any other value stops elaboration. ``cire`` is built at
8 and ``cire4`` at 4.

Units at four lanes
~~~~~~~~~~~~~~~~~~~

With four lanes a group of eight pixels takes two lane passes, the first half (pixels
``8g`` to ``8g + 3``) and then the second half (``8g + 4`` to ``8g + 7``). This holds in the
accumulation and in both Richardson-Lucy passes. The units below change. The event input,
the row table, the convolution lanes, the bank rotator itself, the image output, the
AHB-Lite slave, the bridge and the registers are the same at both lane counts, and ID[7:0]
reads LANES.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - at four lanes
   * - rasterizer lane
     - The column table holds 16 words instead of 8. Lane ``l`` holds columns ``l + 4j``
       (``j`` = 0 to 15) and takes a COL write whose index has bits [1:0] equal to ``l``.
       The group broadcast carries a half bit, which selects the column word together with
       the group column.
   * - accumulation control
     - Each group is visited twice. The first half lies in frame banks 0 and 1 and the
       second half in banks 2 and 3, so each half group has its own two banks, with reads
       on even cycles and writes on odd ones as at eight lanes. The frame sum and maximum
       take both halves.
   * - window half select (top)
     - The rotator still delivers eight consecutive pixels. Convolution lane ``l`` takes
       pixel ``l`` of the window in the first half's pass and pixel ``4 + l`` in the second.
   * - post unit
     - The accumulators of the four convolution lanes are captured once for each half
       group, before the next half's first tap clears them, so every pixel of a group reaches the divider in pass
       one and the estimate product in pass two.
   * - RL sequencer
     - Every output group is walked twice, once for each half, with the same tap order
       and window offsets, and the half select is set for each. The window reads still use three work banks, so one
       is free in every cycle, and the write queue and the stalls work as at eight lanes.

The divider and the post unit are shared by all lanes and keep their rate. A finished
group reaches them half as often, so their duty halves.

The four-lane registers sit in generate branches named ``g_half``, which do not exist at
eight lanes, so the eight-lane block keeps release 2.1's registers and names. The branch
``g_window_half`` at the top holds only the window multiplexer.

=======================================  ====  ==========================================================
register                                 bits  function
=======================================  ====  ==========================================================
``u_accum.grp_half``                     1     half bit of the group broadcast, toggled in every slot
                                               (declared beside the broadcast, written only in
                                               ``g_half``, and a constant 0 at eight lanes)
``u_accum.g_half.tag_half``              15    half bit down the accumulation pipeline, for the bank
                                               selection and the read-data half select
``g_lane[l].u_lane.g_half.col_half``     1     half bit in the column read stage of each lane
``u_rl_seq.g_half.tap_half``             1     half of the tap being issued
``u_rl_seq.g_half.tok_half``             8     half bit down the tap pipeline, to the window select
                                               (stage 5) and the post unit's capture (stage 8)
=======================================  ====  ==========================================================

At four lanes the last taps of two capture units stand at least four cycles apart, since
the post unit serializes four pixels a capture, and the closed-frame read for the divider
lasts four cycles.

The four-lane logic sits in ``LANES == 4`` generate branches, so that LANES = 8
elaborates exactly the registers and logic of release 2.1 with their names. Release 2.1's
proofs, which paired its layout and its metal change with the RTL register by register,
depended on that (Design review, row D3). Release 3.0 is laid out from the RTL itself.

Memories
--------

======================  ======  =====================  ======================================
instances               macro   contents               word layout
======================  ======  =====================  ======================================
``u_frame_a_bank0..3``  512x64  frame A, four banks    two 32-bit pixels, pixel ``p`` in bank
                                                       ``(p/2) mod 4`` at word ``p/8``
``u_frame_b_bank0..3``  512x64  frame B, four banks    as frame A
``u_work_bank0..3``     512x64  estimate (words 0 to   four 16-bit mantissas, image word
                                255), ratio (words     ``w`` in bank ``w mod 4`` at word
                                256 to 511)            ``w/4`` of its half
``u_kernel_ram``        256x16  kernel taps            tap ``(i, j)`` at word ``16i + j``
======================  ======  =====================  ======================================

The 512x64 macro is RM_IHPSG13_1P_512x64_c2_bm_bist and the 256x16 macro is
RM_IHPSG13_1P_256x16_c2_bm_bist. A group lies at one address in all four banks of a
frame. A window of eight work-image pixels at any column offset covers at most three
consecutive words, which lie in three different work banks, so the rotator gets any
window in one cycle and one work bank is free in every cycle.

The wrappers tie the bit masks to all ones, tie off the BIST inputs and tie ``A_DLY``
high. Every read port goes straight into a capture register beside the macro pins, so
read data is valid two cycles after the request.

Number formats
--------------

The formats below are fixed bit for bit in the Arithmetic part (sections Backprojection,
Kernel, Convolution and Deconvolution).

=======================  =======================================================
quantity                 format
=======================  =======================================================
event axis and cosine    20-bit signed, 18 fraction bits
event width              16-bit unsigned, 18 fraction bits
reciprocal of the width  24-bit unsigned
angle tables             16-bit signed, 14 fraction bits
Gaussian weight          16-bit unsigned, 32 entries
frame pixel              32-bit unsigned, saturating add
frame sum ``F_sum``      44-bit unsigned
estimate and ratio       16-bit unsigned mantissa, one 16-bit exponent per image
kernel tap               16-bit unsigned, weight ``h * 2^-16``
convolution accumulator  40-bit unsigned, exact
=======================  =======================================================

Every exponent that a pass writes with is fixed before the pass starts, so no pass needs a
second sweep. The first ratio exponent uses the smallest in-image kernel sum ``Qmin``,
which covers the border pixels where the zero padding cuts the kernel.

Pipelines and throughput
------------------------

A group's read and its write share the single-port frame banks, so reads go on even
cycles and writes on odd ones. An event takes 8,192/LANES cycles (table below). Events go
back to back, because the next event reads a group 8,192/LANES cycles after its write.
Each multiplier has two stages, and a rasterizer lane is about twelve stages deep. The
row term ``sin(el) a_y`` is formed once per row for all lanes.

A deconvolution pass walks the 512 output groups and applies ``K`` x ``K`` taps to each at
one tap per cycle in every lane. With eight lanes a pass takes ``512 K^2`` cycles plus the
pipeline fill, and with four lanes, where each group takes two lane passes,
``1,024 K^2`` plus the fill.

=========================================  ======================  ======================
figure                                     ``cire`` (8 lanes)      ``cire4`` (4 lanes)
=========================================  ======================  ======================
event period                               1,024 cycles            2,048 cycles
pass at ``K`` = 15                         115,200 cycles + fill   230,400 cycles + fill
one iteration at ``K`` = 15 (two passes)   about 232,000 cycles,   about 462,000 cycles,
                                           1.86 ms                 3.70 ms
=========================================  ======================  ======================

The testbench measures a pass at ``K`` = 15 as 115,472 cycles on release 2.1
(``FIGURE pass_cycles``), and at four lanes we expect about 231,100 (estimate). The
locked limits of ``cire4`` hold the pass figure times the lanes to 937,280, which is
116,000 cycles at eight lanes with 1% over.

* Pass one applies tap ``(i, j)`` at window offset ``(c - i, c - j)`` and sends each
  finished group through the divider.
* Pass two applies the same tap order at ``(i - c, j - c)``, which makes it the exact
  adjoint of pass one for every ``K`` from 1 to 15.
* Result writes and the pass-two estimate reads wait in a short queue for the free bank.
* For the smallest kernels the free bank slots, the divider or the queue can run out,
  and the sequencer then stalls the tap stream. Those passes are slower per tap but give
  the same result.
* A result with ``N`` iterations takes ``N`` times the iteration in the table above,
  then at least 1,025 cycles on the image link.

Clocks, modes and resets
------------------------

============  =======  ===================  ==========================================
clock         period   entry                domain
============  =======  ===================  ==========================================
``clk_core``  8.0 ns   south edge, at the   datapath, tables, kernel, registers
                       southwest corner
``hclk``      20.0 ns  north edge           AHB-Lite slave, bridge sender, IRQ register
============  =======  ===================  ==========================================

The two clocks are asynchronous to each other.

===========  ==========================  ==============================
mode         ``scan_mode``, ``scan_en``  clock periods
===========  ==========================  ==============================
``func``     0, 0                        ``clk_core`` 8 ns, ``hclk`` 20 ns
``shift``    1, 1                        both 50 ns
``capture``  1, 0                        both 50 ns
===========  ==========================  ==============================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Scan is full, and
every flop of the RTL is in one of sixteen chains. This includes the five flops of the
error interrupt (``u_regs.error_flag`` on ``clk_core``, and ``u_ahb.u_error_sync`` with
two stages, ``u_ahb.irq_wdata[2]`` and ``u_ahb.error_enable`` on ``hclk``), which release
2.1 had made from spare flops outside the chains. Clock gates sit on every lane, every
bank interface, every table word, the divider and the post unit's pipelines, and
``scan_en`` on their test enable opens them during shift.

* Chains 0 to 14 hold the ``clk_core`` flops. They are stitched by location, in strips
  from west to east, and their lengths are within one flop of each other (1,400 or 1,401
  flops, the layout setting ``scan_chain_balance`` at ``flops``).
* The two stages of a synchronizer stay next to each other in a chain. Where a pair would
  overrun a strip by one flop, the next single flop to the east takes its place, which
  evens out the strip.
* Chain 15 holds the 118 ``hclk`` flops alone. A chain that mixed the two clocks would
  need a lockup latch where it changes clock, and its shift would have to be timed across
  both clocks as one, so no chain crosses a clock. The constraints' hold exceptions
  between the clocks rely on that.

Clock gates
~~~~~~~~~~~

Every gate is a ``cire_clock_gate``, which is the kit's latch-based gate with a test
enable. Its latch is transparent while the clock is low, so the enable must settle before
the rising edge at the gate, and the timer checks that as a clock-gating setup check. The
gate has no reset. Every enable below comes from registers that reset to an idle value,
so no edge passes a gate from the first edge after a reset until the logic asks for one.
Gated registers keep their asynchronous clear, which does not depend on the clock.

.. list-table:: Clock gates on ``clk_core``
   :header-rows: 1

   * - gates
     - instances
     - enable
     - registers clocked
   * - rasterizer lane pipeline
     - 8, ``g_lane[l].u_lane.u_gate``
     - a group broadcast, or a group still in the lane's pipeline
     - the lane's pipeline, 500 flops each
   * - row table words
     - 64, ``u_angle_tables.g_row_word[i].u_gate``
     - registered table write with select 0 and index ``i``
     - word ``i`` of the row table, 32 flops
   * - column table words
     - 64, ``g_lane[l].u_lane.g_column_word[j].u_gate``
     - registered table write with select 1, index bits [2:0] equal to ``l`` and bits
       [5:3] equal to ``j``
     - column word ``j`` of lane ``l``, 32 flops
   * - Gaussian table words
     - 256, ``g_lane[l].u_lane.g_gauss_word[k].u_gate``
     - registered table write with select 2 and index ``k`` (index bit 5 clear)
     - Gaussian word ``k`` of lane ``l``, 16 flops
   * - frame bank interfaces
     - 8, ``u_accum.g_bank[k].u_gate_a`` and ``u_gate_b``
     - an access to the bank port in this cycle or the last
     - the port's request registers, 75 flops each
   * - convolution lanes
     - 8, ``g_conv_lane[l].u_lane.u_gate``
     - a tap load, a tap and pixel at the input, or a product in either stage
     - the lane's tap, product and accumulator, 140 flops each
   * - work bank interfaces
     - 4, ``u_rl_seq.g_bank[k].u_gate``
     - an access to the bank in this cycle or the last
     - the bank's request registers, 75 flops each
   * - kernel RAM interface
     - 1, ``u_rl_seq.u_kernel_gate``
     - a kernel RAM access in this cycle or the last
     - the kernel RAM's request registers, 26 flops
   * - divider
     - 1, ``u_post.u_divider.u_gate``
     - a quotient at the input, or one in any of its stages
     - every divider register, 1,909 flops
   * - post unit serializer
     - 1, ``u_post.u_serial_gate``
     - a group capture, or a group being fed out
     - the held group and its pixel counter, 326 flops
   * - post unit estimate product
     - 1, ``u_post.u_product_gate``
     - a group being fed out in pass two, or an estimate in any product stage
     - the estimate product pipeline, 224 flops
   * - result slot pixels
     - 32, ``u_post.g_slot[s].g_pixel[p].u_gate``
     - a work bank word returned into the half of slot ``s`` that holds pixel ``p``, or
       a result for slot ``s`` and pixel ``p``
     - pixel ``p`` of slot ``s``, 16 flops

The table gives ``cire``. ``cire4`` has four rasterizer lane gates, four convolution lane
gates and 128 Gaussian word gates. Its lanes hold 16 column words each, so it keeps 64
column word gates, and the gate of word ``j`` in lane ``l`` opens on a table write with
select 1, index bits [1:0] equal to ``l`` and bits [5:2] equal to ``j``. The flop counts
behind the gates of ``cire4`` follow from its first synthesis.

The table writes come from the registered copy of the table bus in the angle tables, so
an enable is decoded from registers and a gated word loads the registered data on the
edge after the write. A table word is written only at setup, while no event is
accepted, and holds its value with its gate closed. The tables are write-only from the
bus, so a word that missed its write would show only in an image. A pipeline register behind a gate
holds its last value while the gate is closed, and every such value is read only with
the valid flag that opened the gate. The divider, the serializer and the estimate product
therefore run only while a Richardson-Lucy pass feeds them, and stand still during
accumulation and between passes.

In ``func`` each gate follows its enable. In ``shift``, ``scan_en`` opens every gate, so
every gated flop shifts on every test clock. In ``capture``, ``scan_en`` is low and each
gate follows its enable as in ``func``, so a gated flop captures only where the enable
logic, loaded by the last shift, asks for it. The registers of the table writes, the
valid flags and the bank requests are themselves scan flops, so a pattern can open or
close any gate in capture. The remaining 3,798 ``clk_core`` registers (control, event
input, accumulation, SRAM read data and image output) and the 114 ``hclk`` registers run
on the free clocks, and 17,209 registers sit behind the 448 gates (counts from the
synthesized netlist of release 2.0). The five flops of the error interrupt run on the
free clocks too, one on ``clk_core`` and four on ``hclk``.

Each access crosses the bridge as a held request with a toggle, and the core answers
with a toggle and read data. The completion of a result crosses to the IRQ register as a
third toggle. Since release 2.1 the error bits of STATUS cross too, as one level: their
OR is registered on ``clk_core`` (``u_regs.error_flag``) and passes a two-flop
synchronizer on ``hclk`` (``u_ahb.u_error_sync``). No logic lies
between the OR's register and the synchronizer, so a glitch of the OR, when several
error bits change on one edge, never reaches ``hclk``. The level is read only as a level (Interface,
section IRQ bits), so a change that the first stage misses by metastability is taken
one ``hclk`` edge later. The error level and the access acknowledge leave ``clk_core`` on
the same edge and meet again in ``hclk``, where the acknowledge passes four flops and the
level two, so the level is always seen first. Nothing else crosses.

* Each domain has its own reset synchronizer, with asynchronous assertion and release on
  the second edge, bypassed in scan mode.
* Each domain sees the other's reset through a two-flop synchronizer, for assertion and
  release alike, and blocks toggle detection while it sees that reset.
* Every sending toggle, receiver chain and last-seen flop is cleared by both resets, the
  other domain's through that synchronizer.
* A toggle passes four flops and a reset two. A receiver therefore sees the sender's
  reset before any toggle change that the reset causes, and clears its chain and
  last-seen flop on one edge.
* The held address, write-data and read-data registers have no reset, so a qualified bus
  never changes while it is captured.
* On the ``hclk`` side the synchronized core reset wins over an acknowledge in the same
  cycle.
* The error level is cleared by the core reset at the source and by ``hresetn`` in the
  synchronizer and ERROR_ENABLE. It needs no view of the other domain's reset: a core
  reset clears it at its source, and after ``hresetn`` ERROR_ENABLE is 0 until a write
  that comes after the synchronizer has caught up.

The minimum reset length in Interface, section Resets, comes from the synchronizers on
both sides. An asynchronous assertion must pass a two-flop synchronizer and be held at its
output for at least one edge, which takes up to three periods of the receiving clock, and
the four-flop toggle chains flush in four. The minimum of 8 ``hclk`` cycles and 20
``clk_core`` cycles covers both in each domain with margin. It is counted in cycles of both
clocks, since a clock below its rated frequency needs longer, and at the rated clocks both
are 160 ns. What each reset alone does at the ports is given there too.

Clock tree
~~~~~~~~~~

This is the tree of ``cire``, and ``cire4`` has its own (section Four-lane level
``cire4``). The tree as built differs from the clock plan in the Floorplan part.
``clk_core`` enters at the southwest corner and runs east along the south band through a
large buffer at the port and a second one at the core middle, whose net splits to a tap
buffer at the foot of each channel. Balance buffers follow a tap where its spine's sinks
come early. Above each tap the tree builder's own tree carries the clock up the channel
and out into the bands. There is no designed Metal4 spine, and the 448 clock gates hang
from that tree among the registers. The plan's nine trunk stages come down to three
designed stages and a tree of 7 to 11 cells. The Design review covers this structure in
rows CT1 to CT8 and GC1 to GC8.

Every figure in this section was measured on the release 2.0 layout (run 17) with the
slow-corner hand-off parasitics, which are extracted with the kit's rules as sign-off
extracts and have their capacitance scaled by 1.12 for the corner. An arrival is the late
arrival of the rising edge at the slow corner, counted from time zero at the ``clk_core``
pin with the driving cell and the 5% late derate of the constraints, which is how the
insertion target is checked. ``make clock-stages`` prints the stages, paths and sink
groups quoted here, and ``make check-clock`` the insertion and skew. Nothing in the clock
network depends on the mode.

.. list-table:: ``clk_core`` stages
   :header-rows: 1

   * - stage
     - cells
     - late arrival at the output (ns)
     - step (ns)
     - wire rule
   * - entry
     - ``clk_core`` pin on Metal4, south edge, x = 17 um
     - 0.042
     -
     - trunk
   * - corner trunk
     - 2 ``sg13g2_buf_16`` at the port and at the core middle (x = 21 and 1,504 um), with
       3,386 um of Metal5
     - 0.183, 0.500
     - 0.142, 0.317
     - trunk
   * - spine tap
     - 3 ``sg13g2_buf_16`` at x = 546, 1,483 and 2,442 um, all on the split net
     - 0.700 to 0.772
     - 0.199 to 0.272
     - trunk
   * - balance
     - 0, 0 and 3 ``sg13g2_buf_16`` on spines 0, 1 and 2
     - 0.837 to 1.056
     - 0.103 to 0.116
     - trunk
   * - spine tree
     - 3 roots (``sg13g2_buf_8``), 372 inner buffers and 817 leaf buffers
     - roots 0.901 to 1.271, leaves 2.536 to 2.751
     - roots 0.201 to 0.308, levels 0.101 to 0.264
     - default
   * - clock gate
     - 448 ``sg13g2_slgcp_1``, 154, 246 and 48 on spines 0, 1 and 2
     - 1.378 to 2.428
     - 0.213 to 0.416
     - default
   * - gated tree
     - 448 roots, 835 inner and 4,364 leaf buffers, ``sg13g2_buf_16``
     - leaves 2.529 to 2.825
     - 0.108 to 0.296
     - default

The trunk wire rule doubles width and spacing on Metal4 and Metal5. It is given to the
port net and to every net driven by a designed stage, the spine tap outputs included.

.. list-table:: Spines
   :header-rows: 1

   * - spine
     - sinks
     - SRAM clock pins
     - gates
     - balance buffers
     - cells to a sink
     - late arrivals (ns)
   * - 0
     - 6,213
     - frame A0, B0, A1, B1
     - 154
     - 0
     - 9 to 11
     - 2.585 to 2.826
   * - 1
     - 8,453
     - frame A2, B2, A3, B3
     - 246
     - 0
     - 9 to 11
     - 2.530 to 2.775
   * - 2
     - 6,354
     - work 0 to 3, kernel
     - 48
     - 3
     - 7 to 8
     - 2.599 to 2.764

Cells to a sink are counted from the tree root and include the gate of a gated flop.
Every sink, the gates included, is taken to the spine of the channel nearest to it.

**Balance.** Two steps line the branches up after the tree builder. At the clock-tree
stage the block is routed globally, and trunk buffers go ahead of the spines whose
sinks come early until the middles of the three arrival windows are within half a stage
(run 17: 0, 0 and 3 buffers, windows 2.457 to 2.697, 2.416 to 2.659 and 2.496 to 2.643 ns
on global-route parasitics). In the ECO stage, on the extracted wires, a gate whose
registers all come more than 0.12 ns before the middle of all sinks gets a buffer ahead
of its clock pin, and one whose registers all come more than 0.12 ns after it moves one
level up its tree where that level has room for one more load. The second step exists
because the tree builder hangs every gate at about the same depth while the trees behind
the gates differ. A row or column word has 32 flops spread across the bit slices of its
read multiplexer, so its tree is up to four levels deep, while a Gaussian word's is two.
On run 17 it moved 7 gates up and delayed 3, and the spread on the flow's own extraction
fell from 0.301 to 0.234 ns. On the hand-off parasitics it fell from 0.322 to 0.296 ns.

**Insertion budget.** A step is the delay of a cell and of the wire into it. The latest
sink of the block is a row table word (``u_angle_tables.row_table[18][4]``, 2.826 ns), 15
cells from the pin:

.. list-table:: Latest and earliest sinks (ns)
   :header-rows: 1

   * - stage
     - ``row_table[18][4]``, latest, spine 0
     - ``g_lane[5].u_lane.gauss_table[14][1]``, earliest, spine 1
     - ``u_work_bank0`` SRAM, latest SRAM, spine 2
   * - entry and corner trunk
     - 0.500
     - 0.500
     - 0.500
   * - spine tap
     - 0.272
     - 0.199
     - 0.230
   * - balance buffers
     -
     -
     - 0.326 (3)
   * - spine tree to the gate or sink
     - 1.074 (6)
     - 1.175 (6)
     - 1.667 (8)
   * - clock gate
     - 0.269
     - 0.308
     -
   * - gated tree
     - 0.711 (4)
     - 0.347 (2)
     -
   * - total
     - 2.826
     - 2.530
     - 2.723

**Against the targets.** The requirements hold the insertion of ``clk_core`` from the
corner entry to 3.0 ns and its skew to 0.6 ns, and ``make check-clock`` checks both.
Insertion is 2.826 ns, 0.174 ns under the limit. Skew, the spread of the late arrivals,
is 0.296 ns. The spread from the earliest early arrival (2.237 ns) to the latest late
one with the constraints' 5% derates is 0.589 ns, 11 ps under the limit, and it is the
figure with the least margin in the block. About 0.27 ns of it is the derates alone over
paths of 2.5 to 2.8 ns. Release 1.1 had 2.767 ns, 0.174 ns and 0.477 ns.

**Trunk layer rule.** Every clock net that reaches no register or macro clock pin is a
trunk net under the rule: the port net, the trunk, tap and balance nets, the inner levels
of every tree, the gate outputs and the inner levels of the gated trees. The rule file
gives clock nets above the leaf level Metal4 and Metal5 as their routing layers, and the
routing stage gives the same layers to each trunk net by name and routes them first. So
that every trunk pin is reached by a straight via stack, the flow moves a trunk cell along
its row, or mirrors it, until each of its trunk pins has room for a Via1 to Via3 stack
beside the stacks of its neighbours, lays a stack on every trunk pin before detailed
routing, and lays again in the ECO stage any stack that the router moved. On run 17 the
compliance report counts 2,121 trunk nets (944 in release 1.1), none that also reaches a
clock pin, and 0 segments below Metal4.

**Gated branches.** The gates and what they clock are listed in the Clock gates part. The
SRAM clock pins are ungated. 17,209 of the 21,007 ``clk_core`` flops sit behind a gate.
Gated flops arrive at 2.530 to 2.826 ns and ungated ones at 2.546 to 2.752 ns. The enable
of a gate is timed against the gate's early clock by the clock-gating checks of the cell's
Liberty. The balance is the same in every mode, because a gate passes the clock through
the same arc whether its enable or its test enable opens it.

* In ``shift`` (``scan_en`` = 1) every gate is held open, and every flop takes every shift
  pulse at the arrival above.
* In ``capture`` (``scan_mode`` = 1, ``scan_en`` = 0) each gate follows its functional
  enable, formed from the shifted-in state, and a gated flop captures only when its
  enable is true. ``scan_mode`` does not reach the gates, only the reset bypass.
* The SRAM clocks are not gated in scan and their enables are not blocked, so every shift
  pulse may read or write the SRAMs and their contents are undefined after a scan test.
  The host reloads the kernel and resets the core before functional use (Integration
  notes, section Test).

Each timing mode holds ``scan_en`` constant. Its change between shift and capture comes
with the port delays of the constraints (20% of the test period against each clock), and
``make check-scan-enable`` times it in ``capture`` with ``scan_en`` free, setup at the slow
corner and hold at the fast one.

=========  ==============  =============  ============================================
clock      setup (ns)      hold (ns)      worst endpoints (setup, hold)
=========  ==============  =============  ============================================
clk_core   +18.088         +0.196         ``u_post.u_divider.step_conv[216]``,
                                          ``g_lane[7].u_lane.gauss_table[11][1]``
hclk       +26.794         +2.826         ``u_ahb.ahb_hrdata[20]``,
                                          ``u_cdc_bridge.held_wdata[16]``
=========  ==============  =============  ============================================

**hclk.** ``hclk`` has its own tree from the tree builder beside its north-edge pin: a
``sg13g2_buf_8`` root, four ``sg13g2_buf_16`` and 19 leaf ``sg13g2_buf_8`` reach the 114
``hclk`` flops through three buffers each, at 0.481 to 0.490 ns. The inner nets are on
Metal4 and Metal5 with via stacks at their pins. Release 2.1 hung its four new ``hclk``
flops on three of the leaves, and one of them, ``clknet_leaf_14_hclk``, ran 757 um of wire
to the synchronizer in the deconvolution channel. In release 3.0 the tree builder reaches
all 118 ``hclk`` flops, those of the error interrupt included. In ``func`` the clocks are
asynchronous, and paths between them are bounded without clock latency. In the test modes both pins
carry the test clock and ``hclk`` reaches its flops about 2 ns before ``clk_core`` reaches
its own, so a capture pulses one clock per pattern (Integration notes, section Test), and
the cross-clock hold exceptions rest on that rule (Design review, row CT1).

**Open points.**

* The spread with derates has 11 ps of margin. The ECO stage's gate balance judges the
  branches on the flow's own extraction, which reads the spread 0.06 ns narrower than the
  hand-off parasitics do.
* The lanes' registers are not fenced beside their banks. The trial on the gated netlist
  cost 4 to 11% more wire for little insertion, because the lanes no longer set it (run 16).

Floorplan
---------

This is the floorplan of ``cire``, and ``cire4`` has its own (section Four-lane level
``cire4``).

Metal5 is horizontal and signals may not use TopMetal1, so a signal crosses a macro only
east to west on Metal5. We therefore turn the twelve 512x64 macros upright (191.34 um
wide, 784.48 um tall, pins on a long side) and stand them in six columns of two. Each
pair of columns faces a north-south channel with its pins, and vertical traffic runs in
the channels on Metal2 to Metal4. The west-to-east data flow gives three slices.

=============  ==================  =============================  ==================
slice          west column         channel                        east column
=============  ==================  =============================  ==================
rasterizer 0   frame A0 over B0,   lanes 0 to 3 with their bank   frame A1 over B1,
               pins east           interfaces                     pins west
rasterizer 1   frame A2 over B2,   lanes 4 to 7 with their bank   frame A3 over B3,
               pins east           interfaces                     pins west
deconvolution  work 0 over 1,      rotator, convolution lanes,    work 2 over 3,
               pins east           post unit, sequencer, kernel   pins west
                                   RAM
=============  ==================  =============================  ==================

Lane pair ``i`` reaches frame bank ``i`` in both frames. No region fences the lanes, and
the placement as built does not keep them to their slices: on the layout of release 1.1
every lane had registers in all three slices. A trial of regions beside the banks cost
more wire than it gained (run 16). Timing is met regardless, and sign-off of the release
2.0 layout gives +0.492 ns of setup and +0.095 ns of hold slack (run 17).
Columns of neighbouring slices stand back to back. Four bands carry the traffic between
slices, and each long bus is registered at both ends and given a whole cycle.

=====  ==============================================
band   contents
=====  ==============================================
west   event input
east   image output
north  AHB-Lite slave, bridge, registers, row table
south  clock trunk, accumulation control, scan ports
=====  ==============================================

Both ends of every channel are held to 60% placement density over 40 um, so that the
band traffic can turn into the channel.

The 704 spare cells, about 0.5% of the placed cells, stand in 22 clusters in the channels
and bands (Integration notes, section Spare cells). While the block is routed, Metal2 is
kept off the longest Metal1 shape of every spare output pin, so that a later metal-only
change can put a via on each spare output. Release 2.1 had found two spare outputs under
other nets' Metal2. The keep-out is an obstruction that the route stage creates and that
is removed before the ECO stage writes the final database (layout setting
``spare_output_keepout``).

Pins follow the interfaces. The event link is on the west edge, the image link on the
east edge, AHB-Lite with ``hclk``, ``hresetn`` and ``irq`` on the north edge, and the scan
ports with ``clk_core`` and ``core_rst_n`` on the south edge. West and east pins use
Metal3, north and south pins Metal4, and no pin uses Metal5.

The grid has Metal1 rails, horizontal Metal5 straps over the rails and vertical TopMetal1
straps. The supply pins are on TopMetal1. TopMetal2 belongs to the chip and stays empty.

* Metal5 straps are at most 0.99 um wide and sit at the middle of a gap between reserved
  tracks. Each rail that is not under a reserved track gets one, in the gap it lies in.
* The rails under reserved tracks (all VSS with our row origin) reach VSS through short
  Metal4 stitches to the VSS rails two rows away.
* Upright, the SRAMs' Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``, 2.81 um
  wide at a 5.62 um pitch) run east to west. Each stripe gets a Metal5 strap along it in
  its legal gap, and TopMetal1 crosses those.
* TopMetal1 carries one VDD and one VSS strap, 6.0 um wide, in every 100 um of width.
  The integration notes (section Power grid) give their positions and feed points.
* Metal4 stitches of both nets, 0.6 um wide every 60 um, cross every rail. The ground
  rails under reserved tracks and the power rails, which lie a track off their straps,
  reach the grid through them.

``clk_core`` enters at the southwest corner. A trunk of large buffers on Metal5, as wide
as a gap allows, runs east along the south band to the middle. There it splits so that
every channel is reached through the same number of stages and a matched length. A
Metal4 spine rises up each channel, and the clock gates and leaf clusters hang from it.
The trunk is designed, not left to the tree builder. The tree as built differs from this
plan, and section Clock tree gives its structure and budget. Skew over every sink, SRAM
clock pins included, is held to 0.6 ns, and no clock offset is planned for the SRAMs. If
the read path later needs one, it is held to 0.15 ns. ``hclk`` has its own small tree
from the north edge.

Manufacturability rules
-----------------------

One script derives three rule files from the installed kit at build time. The rules only
tighten, so the kit's decks still apply.

* Every fourth Metal5 track of the block's track grid is reserved for the chip's readout
  buses and becomes a Metal5 routing blockage. Every shape of the block, power straps and
  pins included, stays clear of it.
* Clock nets above the leaf buffers route on Metal4 and Metal5 only, with vias down to
  the pins.
* Every cell master with five or more signal pins in its LEF gets one site of placement
  padding on each side.

A compliance report on the routed database counts trunk segments below Metal4, block
shapes on reserved tracks and such cells with a neighbour closer than one site. All three
counts must be zero. The LEF abstract is cut so that its Metal5 obstruction leaves the
reserved tracks open.

Sizes and margins
-----------------

The counts, the outline and the columns below are those of ``cire``, and section
Four-lane level ``cire4`` gives the derivative's size. The SRAM paths, the accumulator
width and the track counts hold for both levels.

The plan's estimates stand beside the synthesized counts of release 1.1 (run 01) and
release 2.0 (run 17), all at LANES = 8. The synthesis report counts every cell, buffers
and inverters included, with the unit that its fan-out reaches.

=====================================  ================  ================  ================
part                                   plan, cells and   release 1.1,      release 2.0,
                                       flops             cells and flops   cells and flops
=====================================  ================  ================  ================
rasterizer lanes                       44,000 / 5,200    68,260 / 10,144   54,862 / 10,144
angle tables                           6,600 / 4,100     10,951 / 2,308    5,840 / 2,308
convolution lanes                      10,400 / 700      13,600 / 1,120    13,516 / 1,120
rotator, post unit, divider            11,500 / 1,500    17,966 / 3,148    17,730 / 3,148
bank interfaces, control, AHB, bridge  13,400 / 3,500    18,084 / 4,401    18,161 / 4,401
synthesis buffers and inverters        18,000            in the units      in the units
total                                  104,000 / 15,000  128,861 / 21,121  110,109 / 21,121
=====================================  ================  ================  ================

The plan counted the table bits at 4,100 flops and the lanes at 5,200, where the lanes
carry 6,144 table bits of their own. In release 1.1 every table bit also had a hold
multiplexer. In release 2.0 each table word has its own clock gate, and synthesis comes
out 18,752 cells smaller, most of them the hold multiplexers. The flop count is above the requirements'
12,000. Release 2.0 also places 704 spare cells and 242 tie cells for them, which are
not in these counts (Integration notes, section Spare cells). Release 2.1 made its
change with 23 of those spares and kept every count of release 2.0's layout. A fresh
synthesis of its RTL gives 110,015 cells and 21,126 flops, the five flops of the error
interrupt included. Release 3.0 lays that RTL out with a new set of 704 spare cells.

**Area and outline.** The kit's LEFs give 784.48 x 191.34 um for the 512x64 macro and
236.8 x 118.78 um for the 256x16, so the macros take 1.829 mm2. The scan flop with reset
(``sg13g2_sdfrbpq_1``, 16.80 x 3.78 um) has six signal pins and is padded, so 15,000 of
them take 0.953 mm2 plus 0.054 mm2 of padding. The other 89,000 cells average about
10 um2, because the kit has no full-adder cell. Cells then come to about 1.9 mm2
(estimate) and the total to 3.73 mm2. At 61% the core is 6.11 mm2, which at 1.4:1 is
2.925 x 2.090 mm. On the site and row grid we take a die of 2,940 x 2,100 um. The core is
inset by 7.68 um on the sides and 7.56 um at the bottom and holds 551 rows
(2,924.64 x 2,082.78 um, 6.09 mm2, 61.2%). The requirements estimate 5.2 mm2. We start
from the larger figure and fix the outline at RTL freeze from the measured area.

At RTL freeze the first synthesis gave 3.86 mm2 of cells and macros. At 61% and 1.4:1
that is a core of 562 rows of 6,201 sites (2,976.48 x 2,124.36 um). The core is inset by
15.36 um on the sides, 15.12 um at the bottom and 15.96 um at the top, so the die is
3,007.20 x 2,155.44 um. The bottom inset is a whole number of rows and of reserved
pitches, which puts every row on a reserved track. The die height is 1,283 reserved
pitches of 1.68 um, and that keeps the reserved tracks on the chip's after an MX flip.

**Columns and channels.** Two macros and three halos of 7.56 um take 1.59 mm of the core
height, which leaves about 0.49 mm for the north and south bands. Six columns take
1.15 mm of the width, and the channels and side bands share the remaining 1.78 mm. The
lanes of a rasterizer slice and the deconvolution datapath are close in cell count, so
the three channels start at about 500 um each (estimate) and are reset at the floorplan
from the area by unit.

**SRAM read path.** The slow Liberty gives read data 6.42 to 6.56 ns after the macro
clock. With 5% OCV on that arc (0.33 ns), 0.24 ns of uncertainty and about 0.22 ns of
capture setup, the 8.0 ns period leaves about 0.65 ns. No logic may sit between the macro
and its capture register.

**SRAM input hold.** The macro's input hold is largest at the slow corner. At a fast data
slew the slow Liberty gives 0.85 ns on ``A_ADDR`` and 1.05 ns on ``A_DIN``, against 0.34 and
0.41 ns at the fast corner. A register alone gives about 0.39 ns (slow) and 0.17 ns
(fast) from clock to output. We budget one ``sg13g2_dlygate4sd3_1`` (about 0.71 ns slow and
0.32 ns fast) on each of the 939 macro inputs that are not tied (76 on each 512x64,
27 on the 256x16), placed at the pin edge. These inputs have over 0.7 ns of setup to
spare. With 5% OCV and 50 ps of uncertainty the margin on ``A_DIN`` is about zero at both
corners, and slightly negative at the fastest data slew. Hold repair may add a second
cell there, and we report hold slack by macro pin group.

**Clock insertion.** About nine trunk stages, the clock gate and four or five leaf levels
at a fanout of eight at most give 2.5 to 2.7 ns at the slow corner (estimate), against
3.0 ns. Wire adds little on this stack (300 um of wide Metal5 adds a few ps), so the
margin rests on the stage count. This is the plan's estimate. The tree as built has three
designed stages and a deeper tree, and its budget is derived in section Clock tree.

**Accumulator width.** A pass sums at most 225 products of two 16-bit values, and
225 x 65535^2 = 966,338,150,625 < 2^40 = 1,099,511,627,776, so 40 bits hold every sum
exactly.

**Track counts.** Metal5 has a pitch of 0.42 um in the kit's tech LEF, and reserved
tracks lie 1.68 um apart. A row is 3.78 um, nine Metal5 tracks, and 9 mod 4 = 1, so the
rails step through the four track phases and one rail in four (all of one net) lies under
a reserved track whatever the row origin. With the core origin at track 18 these are the
VSS rails under rows 2, 6, 10 and so on, counted from 0. A reserved wire is 0.20 um wide, a strap of 0.39 um
or more needs 0.24 um of spacing, and the gap centre lies 0.84 um from the track, so a
strap can be at most 1.00 um wide. We take 0.99 um, which still encloses a TopVia1
(0.42 um cut and 0.10 um enclosure). The via stacks on rails one track from a reserved
track sit 25 nm off the rail centre so that the strap encloses Via4. Over four rows
(36 tracks) nine tracks are reserved, three straps take nine and 18 are left for signals.
Over the macros a strap per 5.62 um stripe pitch leaves about half of Metal5.

Four-lane level ``cire4``
-------------------------

A lower-cost camera takes the block with four lanes, which the requirements accept
because four lanes take over a third off the instances. ``cire4`` is a second level of
this repository, built from the same RTL. ``cire`` is built beside it as release 3.0.

* The top module ``cire4`` instantiates ``cire`` with LANES = 4 and holds no logic of its
  own. Its GDS structure, LEF macro, Liberty cell and netlist carry that name, so they
  cannot be mistaken for the eight-lane block's. The testbench sets no parameter, so the
  lane count is the top's own.
* The function is that of ``cire``, the error interrupt included, and ID[7:0] reads
  4 (Interface, section Register map).
* Ports, prefixes (``evt_``, ``img_``, ``ahb_``, ``scan_``), clocks, modes, resets and the
  13 macros are those of ``cire``. The pins stay on the same edges and in the same order,
  and ``clk_core`` enters at the southwest corner.
* Scan is full, in 16 chains split by clock as in ``cire``, with every flop of the RTL in
  a chain. The ``clk_core`` chains are cut into strips of equal shares of flops and
  synchronizer pairs, so their lengths may differ by more than one flop.
* The four-lane units are given in section Units at four lanes, and the throughput in
  section Pipelines and throughput.

``cire4`` has its own sign-off configuration and locked limits. Clocks, uncertainties,
port budgets and the IR-drop limit are those of ``cire``. The event figure times the lanes
is held to 8,192 and the pass figure times the lanes to 937,280, and the planned size is
140,000 cells. The outline joins the limits at the derivative's RTL freeze.

**Size.** We estimated about 70,000 instances, a third off the eight-lane block. The first
synthesis of ``cire4`` (run 23) gives 76,306 cells and 16,241 flops, 9% over the estimate
and 30.7% under release 2.0's 110,109 cells. Only the lanes halve: the rasterizer and
convolution lanes lose 32,000 cells, while the post unit and divider, the sequencer, the
accumulation control, the row table and the interfaces serve every lane count and keep
their size. We take about 76,000 cells as the planned size of ``cire4`` from here on. The
locked planned size of 140,000 cells stands.

=====================================  ================  ================
part                                   release 2.0,      ``cire4``,
                                       cells and flops   cells and flops
=====================================  ================  ================
rasterizer lanes                       54,862 / 10,144   29,491 / 6,100
angle tables                           5,840 / 2,308     5,788 / 2,308
convolution lanes                      13,516 / 1,120    6,960 / 560
rotator, post unit, divider            17,730 / 3,148    17,071 / 2,988
bank interfaces, control, AHB, bridge  18,161 / 4,401    16,996 / 4,285
total                                  110,109 / 21,121  76,306 / 16,241
=====================================  ================  ================

The rasterizer lanes keep all 64 column words between them (16 each) and each lane keeps
its own copy of the 32 Gaussian words, so the lanes' table flops fall from 6,144 to 4,096.

Floorplan of ``cire4``
~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gives 1.367 mm2 of cells and 1.829 mm2 of macros, 3.197 mm2 in all.
At 61% and 1.4:1 that asks for a core of 5.240 mm2, 2,708.7 x 1,934.8 um. On the site and
row grid the core is 512 rows of 5,643 sites (2,708.64 x 1,935.36 um, 60.98%, 1.400:1).
It is inset by 15.36 um on the sides and 15.12 um at the bottom and top, so the die is
2,739.36 x 1,965.60 um (5,384,486 um2). Both insets are whole rows and whole reserved
pitches, and the die height is 1,170 reserved pitches of 1.68 um, so the reserved tracks
stay on the chip's after an MX flip.

The macros keep the arrangement of ``cire``, because it follows the data flow: six upright
columns of two 512x64 macros, frame A over frame B for banks 0 to 3 in the two rasterizer
slices in the west, the work banks even over odd in the deconvolution slice in the east,
each macro turned so that its pins face its channel, and the kernel RAM at the north end
of the deconvolution channel. A column with its stack gap is 1,588.96 um high and
191.34 um wide.

The band heights close as follows:

===================  =========  ===============================================================
band                 height     contents
===================  =========  ===============================================================
south                120.00 um  clock trunk at 60 um, scan pins, accumulation control, spares
macro columns        1,588.96   two 512x64 macros and the 20 um stack gap
north                226.40 um  AHB-Lite slave, bridge, registers, row table, spares
total                1,935.36   the core height
===================  =========  ===============================================================

The north band needs about 85 um at the placement density for its 180,000 um2 of logic
(review row D4), and the south band holds the trunk rows and the accumulation control
(117,000 um2, about 63 um at the placement density). The first synthesis came out larger
than the plan's 1.10 mm2 of cells, so the core is 85 um higher than the review's estimate
and the north band needs no other arrangement.

Across the die the west and east bands stay 70 um wide and each column keeps 20 um at its
back, which leaves 1,380.6 um for the three channels. At four lanes the deconvolution slice
holds more logic than a rasterizer slice (post unit, divider, convolution lanes and
sequencer, about 480,000 um2, against about 300,000 um2 for two rasterizer lanes and
their bank side), so the channels are 414.18, 414.18 and 552.24 um wide, shares of 0.30,
0.30 and 0.40 where ``cire`` has 0.325, 0.325 and 0.35.

Pins keep their edges and their order. ``scripts/pin_table_level.py`` writes the pin table
of ``cire4`` from that of ``cire``: a pin within 100 um of a corner keeps its distance from
it, and every other pin keeps its share of its edge, on a track of its own layer.
``clk_core`` enters at the southwest corner. Spares stand in 14 clusters of 32 cells (448,
about 0.5% of the placed cells): two up each channel, one up the west and one up the east
band, one under and one over each channel.

Clock tree of ``cire4``
~~~~~~~~~~~~~~~~~~~~~~~

The tree is that of ``cire`` on the smaller die. The trunk runs from the southwest corner
along the middle of the south band to the middle of the core, where it splits to one spine
tap in each channel, and every ``clk_core`` sink hangs from the spine of its nearest
channel. The trunk and spines are built from ``sg13g2_buf_16`` on the top two signal
layers with double width and spacing.

Release 2.0 spends 43 mW of its 141.6 mW in clock buffers, 5,647 of them
``sg13g2_buf_16``, most behind clock gates that drive from 16 to 500 flops. In ``cire4``
the trees behind the gates and the ``hclk`` tree are built from ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_buf_8`` with an ``sg13g2_buf_4`` root, and only the spine
trees keep ``sg13g2_buf_8`` and ``sg13g2_buf_16``. The tree builder sizes its cells by load
against its own slew aim, though, and 4,535 of the 5,540 tree buffers of run 25 are
``sg13g2_buf_16``, so the list saved little. The clock buffers take 33.1 mW of 112.8 mW.

A spine is a 1,140 um wire into the one gate at the root of its tree. The kit's LEF allows
a cumulative area ratio of 200 on a gate whose driver is not yet joined, so a piece of
double-width Metal4 longer than about 360 um into an ``sg13g2_buf_8`` breaks the antenna
rule wherever the route joins the driver only on Metal5. The router's repair then hangs a
diode on the spine, and a diode's pin has no room for a via stack. Two repeaters
(``sg13g2_buf_16``) therefore stand evenly up each spine, and the root is a trunk buffer,
so every piece stays under the rule.

The targets are those of ``cire``: insertion at most 3.0 ns from the southwest entry, and
the spread from the earliest early to the latest late arrival with derates at most
0.6 ns, with at least 50 ps of margin. The ECO stage balances the gated branches within a
window of 0.16 ns (0.24 ns in ``cire``). Insertion is 2.673 ns and the spread with derates
0.557 ns, 43 ps inside the target, 7 ps short of the margin (runs 26 and 28).

Verification
------------

The reference model (Python, in ``model/``) follows the Arithmetic part bit for bit, and
the RTL must match it exactly. It also runs the same iterations in floating point and
reports the distance against the budget in Arithmetic, section Error budget. The
testbench is written from this specification by someone other than the RTL's author. It
is self-checking, compares every image beat with the model and keeps its test inputs in
``tests/cases/``.

The model has no lane count. It computes the weights of an event, the frame adds, both
convolutions, the divisions and the maxima over the whole 64x64 image, as arrays or pixel
by pixel, and knows no groups, lanes or cycles. Nor does the lane count change any value
in the RTL: at four lanes as at eight every pixel takes the same adds in the same event
order and the same taps in the same tap order, the 40-bit sums are exact, and a saturating
add of non-negative weights reaches the same value in any order. The cases hold events,
tables, kernels and expected beats but no cycle counts, so they are the same for both
levels, and every case runs on ``cire`` and on ``cire4``.

One testbench source serves both levels, and its dut is chosen by the level's design
description. Every bound that depends on the lanes follows the lane count read from
ID[7:0]: the settle and CLOSE-to-swap waits (8,192/lanes + 176 cycles), the pass bound at
``K`` = 15 (937,280/lanes) and the frame saturation watchdog.

The testbench cases are:

* a sustained workload with ``evt_valid`` always high, which prints ``FIGURE event_cycles``
  (mean cycles between accepted events) and ``FIGURE lanes`` (read from ID) and gives the
  activity for power
* a pass at ``K`` = 15, which prints ``FIGURE pass_cycles``
* random ``img_ready`` back-pressure, every beat checked once and in order
* AHB reads with wait states, back-to-back transfers, IDLE and BUSY, and every ERROR
  case of Interface, section AHB-Lite slave
* a point source with an asymmetric kernel and with an even ``K``, checked for position
  and flux
* a flat frame with ``K`` = 3 and ``K`` = 15, with a saturation count of zero and the
  border within the error budget
* a start from random memory contents, and a core reset during a deconvolution
* a zero iteration count and a zero ``K`` refused, then a frame that is checked
* each reset alone, in mid-traffic and in each cycle of a bridge access, an access in the
  first cycle after each reset, and both resets at their minimum length, alone and
  together, from a random start state
* CLOSE, kernel accesses and CONFIG writes while ENGINE_BUSY, up to the last beat of the
  result and the end of the clear
* a kernel loaded with one ``K`` in CONFIG and closed with another, checking the sums for
  the latched ``K``
* the requests of Interface, section Where requests meet, each with its outcome

Frame saturation needs about 65,000 full-weight events on one pixel, far beyond a bench
run. It is a model case with a pixel preset near full scale, and an assertion in the RTL
checks that the frame add never wraps. The bench has at most twelve runs and 40 s in
total, so long kernels run one iteration in the bench and more in the model.

Our own scripts cover the scan shift simulation through every chain, a short four-state
simulation in which no control output is unknown after reset, insertion delay, skew,
utilization, the compliance counts and the floorplan and scan targets. Two more keep
``cire`` ready for later changes. One finds a via landing on every signal pin of every
spare cell and must report no spare covered, and the other holds the abstract's outline
and pins to those of release 2.1.

Mutants run from the first landing whose testbench passes, and coverage from RTL freeze
on. The bars are 26 of 30 mutants over all modules, 14 of 20 in control logic, and 90% of
lines and branches. Survivors get better tests.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for the levels
``cire`` and ``cire4``, each with its own locked limits. It runs the testbench on the RTL
and netlists, coverage, mutants, equivalence of the layout with a fresh synthesis of the
RTL, crossings, timing in every mode at the slow and fast corners with extracted
parasitics and 5% OCV, the layout checks, static IR drop, DRC and LVS. The limits of both levels hold the product of ``event_cycles`` and ``lanes``
to 8,192 at most. The design is signed off when one run from a clean checkout gives
SIGNOFF PASS at every level and our scripts pass. Until then every miss stands in
``tb/pending`` with its figure.

Figures in this part that rest on the kit's SRAM Liberty are estimates. That model gives
no power on its data outputs, and its fast corner is at -55 C against the cells' -40 C.
