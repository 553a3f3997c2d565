Compton image reconstruction engine
===================================

``cire`` turns a stream of Compton cones into a deconvolved 64x64 far-field image. A
row of rasterizer lanes backprojects each cone into an accumulated frame. When the host
closes the frame, a Richardson-Lucy loop deconvolves it with a point-spread kernel while
counting goes on in the other frame, and the result leaves on the image link. The block
runs at 125 MHz on IHP SG13G2, flat, as one level with 13 single-port SRAMs.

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
* The lanes visit the 512 groups of the counting frame in order. Lane ``l`` handles pixel
  ``8g + l`` of group ``g`` and adds its Gaussian weight into the frame by
  read-modify-write.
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

LANES is a parameter of the top. The plan allows 4 and 8, the divisors of the
eight-pixel bank width within the accepted range, and we build 8. The accumulation control
and the sequencer are written for 8 lanes only and stop elaboration at any other value,
so LANES = 4 is not available in this RTL.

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
cycles and writes on odd ones. An event takes 1,024 cycles at eight lanes (8,192/LANES).
Events go back to back, because the next event reads a group 1,024 cycles after its
write. Each multiplier has two stages, and a rasterizer lane is about twelve stages deep.
The row term ``sin(el) a_y`` is formed once per row for all lanes.

A deconvolution pass walks the 512 output groups and applies ``K`` x ``K`` taps to each at
one tap per cycle in every lane, so a pass takes ``512 K^2`` cycles plus the pipeline fill
at eight lanes. With ``K`` = 15 that is 115,200 cycles plus a fill of a few tens of cycles
(estimate). At four lanes a group takes two lane passes and every figure doubles.

* Pass one applies tap ``(i, j)`` at window offset ``(c - i, c - j)`` and sends each
  finished group through the divider.
* Pass two applies the same tap order at ``(i - c, j - c)``, which makes it the exact
  adjoint of pass one for every ``K`` from 1 to 15.
* Result writes and the pass-two estimate reads wait in a short queue for the free bank.
* For the smallest kernels the free bank slots, the divider or the queue can run out,
  and the sequencer then stalls the tap stream. Those passes are slower per tap but give
  the same result.
* A result with ``N`` iterations at ``K`` = 15 takes about ``N`` x 232,000 cycles
  (1.86 ms each), then at least 1,025 cycles on the image link.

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

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. Scan is full, in
sixteen chains. Chain 15 holds every ``hclk`` flop and chains 0 to 14 the ``clk_core``
flops, so no chain crosses a domain. Clock gates sit on every lane and every bank
interface, and ``scan_en`` on their test enable opens them during shift.

Each access crosses the bridge as a held request with a toggle, and the core answers
with a toggle and read data. The completion of a result crosses to the IRQ register as a
third toggle. Nothing else crosses.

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

The minimum reset length in Interface, section Resets, comes from the slower clock. An
asynchronous assertion must pass a two-flop synchronizer and be held at its output for
at least one edge, which takes up to three ``hclk`` periods (60 ns). The four-flop toggle
chains flush in four ``hclk`` periods (80 ns). The 160 ns minimum covers both with margin
and is 20 ``clk_core`` cycles. What each reset alone does at the ports is given there too.

Floorplan
---------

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

Lane pair ``i`` reaches frame bank ``i`` in both frames. Columns of neighbouring slices
stand back to back. Four bands carry the traffic between slices, and each long bus is
registered at both ends and given a whole cycle.

=====  ==============================================
band   contents
=====  ==============================================
west   event input
east   image output
north  AHB-Lite slave, bridge, registers, row table
south  clock trunk, accumulation control, scan ports
=====  ==============================================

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
The trunk is designed, not left to the tree builder. As built, two trunk stages of 750 um
reach the split and one more each spine. The clock gates hang from the spine taps with the
registers, their trees are built first, each leaf tree holds 0.15 ns of skew, and a
balance step adds trunk buffers ahead of early spines. This structure differs from the
plan's nine trunk stages and separate gate taps, and has not been reviewed as an
architecture change. Skew over every sink, SRAM clock pins included, is held to 0.6 ns,
and no clock offset is planned for the SRAMs. If the
read path later needs one, it is held to 0.15 ns. ``hclk`` has its own small tree from
the north edge.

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

=====================================  ==================  ======
part                                   cells at LANES = 8  flops
=====================================  ==================  ======
rasterizer lanes                       44,000              5,200
angle tables                           6,600               4,100
convolution lanes                      10,400              700
rotator, post unit, divider            11,500              1,500
bank interfaces, control, AHB, bridge  13,400              3,500
synthesis buffers and inverters        18,000
total                                  104,000             15,000
=====================================  ==================  ======

The counts are estimates, and the first synthesis settles them. The flop count is above
the requirements' 12,000.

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
margin rests on the stage count. The routed block reads 2.64 ns of insertion and 0.23 ns
of skew (run 04).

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

Verification
------------

The reference model (Python, in ``model/``) follows the Arithmetic part bit for bit, and
the RTL must match it exactly. It also runs the same iterations in floating point and
reports the distance against the budget in Arithmetic, section Error budget. The
testbench is written from this specification by someone other than the RTL's author. It
is self-checking, compares every image beat with the model and keeps its test inputs in
``tests/cases/``.

The testbench cases are:

* a sustained workload with ``evt_valid`` always high, which prints ``FIGURE event_cycles``
  (mean cycles between accepted events) and ``FIGURE lanes`` (read from ID) and gives the
  activity for power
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
utilization, the compliance counts and the floorplan and scan targets.

Mutants run from the first landing whose testbench passes, and coverage from RTL freeze
on. The bars are 26 of 30 mutants over all modules, 14 of 20 in control logic, and 90% of
lines and branches. Survivors get better tests.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for the level
``cire`` with the locked limits. It runs the testbench on the RTL and netlists, coverage,
mutants, equivalence, crossings, timing in every mode at the slow and fast corners with
extracted parasitics and 5% OCV, the layout checks, static IR drop, DRC and LVS. The
limits hold the product of ``event_cycles`` and ``lanes`` to 8,192 at most. The design is
signed off when one run from a clean checkout gives SIGNOFF PASS and our scripts pass.
Until then every miss stands in ``signoff/pending`` with its figure.

Figures in this part that rest on the kit's SRAM Liberty are estimates. That model gives
no power on its data outputs, and its fast corner is at -55 C against the cells' -40 C.
