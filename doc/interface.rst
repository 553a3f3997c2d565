Interface
=========

This note gives what is seen at the ports and registers of ``cire``, fully enough to
build a testbench from. The four-lane level ``cire4`` has the same ports and registers
and behaves the same apart from the lane count in ID and the timing that follows from it.
Where a figure depends on the lane count, it is given in terms of LANES (8 in ``cire``, 4
in ``cire4``) with the value for each level. The arithmetic that produces the image is in
the specification (section Arithmetic), and no number in it depends on the lane count.
Numbers are decimal unless written as hexadecimal (``0x``).

Ports
-----

Every output is driven from a register. Every input lands in a register, except
``img_ready`` and the AHB-Lite address-phase controls, which pass one level of logic into
the enable or D input of an edge register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB-Lite reset, active low
   * - ``evt_valid``
     - in
     - 1
     - clk_core
     - event beat offered
   * - ``evt_ready``
     - out
     - 1
     - clk_core
     - event beat taken when both are high
   * - ``evt_data``
     - in
     - 96
     - clk_core
     - one cone, see Event link
   * - ``img_valid``
     - out
     - 1
     - clk_core
     - image beat offered
   * - ``img_ready``
     - in
     - 1
     - clk_core
     - image beat taken when both are high
   * - ``img_last``
     - out
     - 1
     - clk_core
     - final beat of a result
   * - ``img_data``
     - out
     - 64
     - clk_core
     - header or four pixels, see Image link
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, high while a result is pending and enabled, or while an error is
       flagged and error interrupts are enabled (IRQ bits)
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in test; takes each reset straight from its pin, bypassing the synchronizer
   * - ``scan_en``
     - in
     - 1
     - static in func
     - scan shift enable; also the test enable of every clock gate, which it opens
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - per chain
     - scan chains; ``scan_out`` is driven low until the chains are stitched

In functional use ``scan_mode`` and ``scan_en`` are held at 0.

Event link
----------

One beat carries one cone. A beat is taken in a ``clk_core`` cycle in which ``evt_valid``
and ``evt_ready`` are both high. ``evt_ready`` is low while ``core_rst_n`` is asserted
and until the frame clear after reset has finished.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[19:0]``
     - axis x (``a_x``)
     - signed, 18 fraction bits
   * - ``[39:20]``
     - axis y (``a_y``)
     - signed, 18 fraction bits
   * - ``[59:40]``
     - axis z (``a_z``)
     - signed, 18 fraction bits
   * - ``[79:60]``
     - cosine of the cone half-angle (``cos_half``)
     - signed, 18 fraction bits
   * - ``[95:80]``
     - angular width (``width``)
     - unsigned, 18 fraction bits; 0 is taken as 1

The axis is expected to be a unit vector, but the block does not check it.

Image link
----------

A result is 1,025 beats: one header beat, then 1,024 pixel beats. A beat is taken in a
cycle in which ``img_valid`` and ``img_ready`` are both high. ``img_data`` and
``img_last`` hold while ``img_valid`` is high and ``img_ready`` is low, and ``img_valid``
stays high until its beat is taken, except that a core reset ends the result. ``img_last``
is high on the final pixel beat only.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - ratio saturation count of this result (saturates at 65,535)
   * - ``[31:16]``
     - iteration count used
   * - ``[47:32]``
     - estimate exponent ``x_e`` (two's complement)
   * - ``[63:48]``
     - frame number (the value of FRAME_NUMBER after the CLOSE that closed the frame)

Pixel beat ``n`` (``n`` = 0 to 1,023) holds the estimate mantissas of pixels ``4n`` to
``4n+3``, pixel ``4n+k`` in bits ``[16k+15:16k]``. Pixel ``p`` lies in row ``p / 64`` and
column ``p mod 64``. The value of a pixel is its mantissa times ``2^x_e``.

AHB-Lite slave
--------------

The slave takes 32-bit word accesses. Each core-side access crosses to ``clk_core`` and
back, so at the rated clocks it has 8 wait states (``ahb_hreadyout`` low in its data
phase) before its response, or 9 or 10 for a kernel access that is not refused. One whose
address phase ends on the first ``hclk`` edge after ``hresetn`` is released takes one
more, and one that a core reset meets ends as Resets says. The IRQ register lives in
``hclk`` and answers with no wait state, except that a read right after a write to it
takes one, while the written value lands (bits 0 to 2 alike). An ERROR response takes
two cycles, as the protocol asks. IDLE and BUSY transfers get an OKAY response with no
wait state.

An access ends with ERROR when:

* ``ahb_hsize`` is not 2 (word) or ``ahb_haddr[1:0]`` is not 0;
* the address is not in the register map;
* it writes a read-only register;
* it reaches a core-side register while the core is in reset, as seen from ``hclk``
  (see Resets).

An access that ends with ERROR sets no STATUS flag and, except for a kernel write that a
core reset ends (see Resets), has no effect. A read that ends with ERROR returns 0.

Register map
------------

Registers not named here read 0 in their unused bits, and writes to those bits are
ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - ``0x000``
     - ID
     - RO
     - ``0x4349_0108`` (``cire``), ``0x4349_0104`` (``cire4``)
     - ``[7:0]`` lane count (LANES: 8 in ``cire``, 4 in ``cire4``), ``[15:8]`` version 1,
       ``[31:16]`` ``0x4349``
   * - ``0x004``
     - CONTROL
     - WO
     -
     - write 1 to bit 0 to close the counting frame (CLOSE); reads 0
   * - ``0x008``
     - STATUS
     - RO, W1C
     - 0
     - see STATUS bits
   * - ``0x00C``
     - CONFIG
     - RW
     - 0
     - ``[3:0]`` kernel size ``K`` (1 to 15), ``[15:8]`` iteration count (1 to 255)
   * - ``0x010``
     - IRQ
     - RW, W1C, RO
     - 0
     - ``[0]`` result pending (write 1 to clear), ``[1]`` interrupt enable, ``[2]``
       error interrupt enable, ``[3]`` error (read only); lives in ``hclk``; see IRQ bits
   * - ``0x014``
     - FRAME_NUMBER
     - RO
     - 0
     - ``[15:0]`` number of frames closed since reset
   * - ``0x018``
     - FRAME_EVENTS
     - RO
     - 0
     - events that went into the last closed frame
   * - ``0x01C``
     - FRAME_SUM_LO
     - RO
     - 0
     - ``[31:0]`` of the last closed frame's pixel sum ``F_sum`` (44 bits)
   * - ``0x020``
     - FRAME_SUM_HI
     - RO
     - 0
     - ``[11:0]`` hold ``F_sum[43:32]``
   * - ``0x024``
     - FRAME_MAX
     - RO
     - 0
     - largest pixel ``F_max`` of the last closed frame
   * - ``0x028``
     - SAT_COUNT
     - RO
     - 0
     - ``[15:0]`` ratio saturation count of the last result
   * - ``0x02C``
     - EVENT_COUNT
     - RO
     - 0
     - events taken since reset (wraps at ``2^32``); counts a beat on the second
       ``clk_core`` edge after it is taken
   * - ``0x030``
     - RESULT_COUNT
     - RO
     - 0
     - ``[15:0]`` results sent since reset
   * - ``0x100`` + 4r
     - ROW[r]
     - WO
     - 0
     - ``[15:0]`` cos of row elevation, ``[31:16]`` sin of row elevation; r = 0 to 63
   * - ``0x200`` + 4c
     - COL[c]
     - WO
     - 0
     - ``[15:0]`` sin of column azimuth, ``[31:16]`` cos of column azimuth; c = 0 to 63
   * - ``0x300`` + 4i
     - GAUSS[i]
     - WO
     - 0
     - ``[15:0]`` weight for miss bin i; i = 0 to 31
   * - ``0x400`` + 4a
     - KERNEL[a]
     - RW
     - arbitrary
     - ``[15:0]`` tap at row ``a[7:4]``, column ``a[3:0]``; a = 0 to 255

The tables are write-only and read 0. They are flip-flops and reset to 0 with
``core_rst_n``. The kernel is an SRAM: its contents are arbitrary after power-up and are
kept through a core reset.

.. list-table:: STATUS bits
   :header-rows: 1

   * - bit
     - name
     - description
   * - 0
     - ENGINE_BUSY
     - from an accepted CLOSE until the result's last beat is taken and the closed frame is
       cleared
   * - 1
     - COUNTING_B
     - 1 while frame B counts, 0 while frame A counts
   * - 2
     - CLEARING
     - the frame clear after reset is running
   * - 8
     - CLOSE_REFUSED_BUSY
     - sticky: a CLOSE came while ENGINE_BUSY or CLEARING was set
   * - 9
     - CLOSE_REFUSED_CONFIG
     - sticky: a CLOSE came with ``K`` or the iteration count at 0
   * - 10
     - KERNEL_REFUSED
     - sticky: a kernel access came while ENGINE_BUSY was set
   * - 11
     - FRAME_SATURATED
     - sticky: a frame pixel add saturated at ``2^32 - 1``
   * - 12
     - RATIO_SATURATED
     - sticky: a ratio saturated at 65,535

Bits 8 to 12 clear when written with 1. The live bits 0 to 2 ignore writes.

.. list-table:: IRQ bits
   :header-rows: 1

   * - bit
     - name
     - access
     - description
   * - 0
     - PENDING
     - RW1C
     - set when a result's last beat is taken; write 1 to clear
   * - 1
     - ENABLE
     - RW
     - result interrupt enable
   * - 2
     - ERROR_ENABLE
     - RW
     - error interrupt enable
   * - 3
     - ERROR
     - RO
     - 1 while ERROR_ENABLE is 1 and the ``hclk`` view of STATUS bits 8 to 12 has a bit set

``irq`` is high while PENDING and ENABLE are both 1, or while ERROR is 1. It is driven
from a register that takes its value on each ``hclk`` edge from the IRQ bits as they
stood before that edge, so it follows them one ``hclk`` cycle later. A write to the IRQ
register changes bits 0 to 2 together, one ``hclk`` cycle after its data phase. ERROR
ignores writes. With ERROR_ENABLE at 0, bits 2 and 3 read 0 and ``irq`` and every other
port and register behave as in release 2.0. Release 2.0 has no bits 2 and 3 and reads
them as 0, so the firmware finds the error interrupt by writing ``(ENABLE << 1) | 4``, with
bit 0 at 0 so that a pending result stays pending, and reading bit 2 back. On release
2.1 this write enables error interrupts at once, so it is made with the interrupt masked
or after STATUS bits 8 to 12 are cleared, and bit 2 is written back to 0 if error
interrupts are not wanted.

**The view of the error bits.** STATUS bits 8 to 12 live in ``clk_core``. Their OR is
registered on ``clk_core`` one cycle after they change and passes a two-flop
synchronizer into ``hclk``; that view is what ERROR reads. Counted in ``hclk`` rising
edges after the ``clk_core`` edge on which the first of the bits sets, or the last of
them clears:

* the view changes on the second or the third edge, never before the second and never
  after the third;
* an IRQ read with no wait state returns the old ERROR if its address phase ends on edge
  2 or earlier, the new one on edge 4 or later, and either on edge 3;
* an IRQ read right after an IRQ write, which takes a wait state, returns the old ERROR if
  its address phase ends on edge 1 or earlier, the new one on edge 3 or later, and either
  on edge 2;
* ``irq`` follows on the third or the fourth edge.

These bounds hold for a level that lasts at least three ``clk_core`` cycles. A bit that is
set and cleared again within a shorter time may never show in ERROR, or may show for a
single ``hclk`` cycle. They rest on the crossing's bound of one ``clk_core`` period: the new
level reaches the first synchronizer stage within 8 ns of the register's clock edge, so
the second ``hclk`` edge after the ``clk_core`` edge that changed the bits, at least 20 ns
later, always takes it.

A refused CLOSE or kernel access sets its STATUS bit in ``clk_core`` on the edge that
also registers the access's response. The error level and the acknowledge both leave on
the next edge, and the acknowledge passes four ``hclk`` flops where the level passes two.
With ERROR_ENABLE at 1, ERROR therefore reads 1 by the time that access ends. Likewise,
when a STATUS write clears the last set bit, ERROR reads 0 and ``irq`` has fallen for it
by the time the write ends, unless a bit has set again meanwhile. A write of 0 to ERROR_ENABLE has ERROR read 0 from
the next read on and ``irq`` fall for it two ``hclk`` edges after the data phase, as a
write of 0 to ENABLE does for a pending result. A result and an error may be pending
together: ``irq`` stays high until both are cleared, in either order.

While the core is in reset, STATUS and its registered OR are cleared at once. The view
falls on the second or third ``hclk`` edge after the assertion, so an IRQ read whose
address phase ends on the fourth edge or later returns ERROR at 0 until an error bit sets
after the release, and ``irq`` falls for it by the fourth edge. ``hresetn`` clears ERROR_ENABLE and the synchronizer, so ERROR reads
0 after it; the view is valid again on the second ``hclk`` edge after the release,
before the first write can set ERROR_ENABLE.

Sequence
--------

Events are counted into one frame while the other is closed, deconvolved and cleared.
After reset frame A counts. The host writes the tables, the kernel and CONFIG, and then
CLOSE. A CLOSE is accepted when ENGINE_BUSY and CLEARING are both 0 and CONFIG holds a
non-zero ``K`` and iteration count. Otherwise it is refused, with the STATUS flag of each
condition that fails, and nothing changes.

An accepted CLOSE does the following:

#. ``K`` and the iteration count are latched from CONFIG, and FRAME_NUMBER counts up.
   The result's header carries the new value, so the first frame is number 1.
#. The event being rasterized, if any, completes into the closing frame. Every later event
   goes into the other frame, which becomes the counting frame. COUNTING_B changes at
   this swap, at most 8,192/LANES + 76 ``clk_core`` cycles after the CLOSE reaches the
   core (1,100 in ``cire``, 2,124 in ``cire4``), and FRAME_EVENTS, FRAME_SUM and
   FRAME_MAX take the closed frame's figures then.
#. The kernel sums are formed from the ``K`` x ``K`` taps then in the kernel RAM.
#. The closed frame is deconvolved for the latched iteration count, then cleared.
#. The result is sent on the image link. When its last beat is taken, RESULT_COUNT and
   SAT_COUNT update on the next ``clk_core`` edge, and the IRQ pending bit sets on the
   fifth or sixth ``hclk`` edge after it.
#. ENGINE_BUSY falls on the second ``clk_core`` edge after the last beat is taken. The
   clear has finished by then.

Counting never stops for a deconvolution. An event is rasterized in 8,192/LANES cycles,
and events with ``evt_valid`` always high are taken every 8,192/LANES cycles: 1,024 in
``cire`` and 2,048 in ``cire4``. An event starts rasterization within 8,192/LANES cycles
after its beat is taken, and it goes into the frame that counts then.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two CLOSE writes in a row
     - the first is accepted; the second finds ENGINE_BUSY and is refused
   * - CLOSE while an event is being rasterized
     - the event completes in the closing frame; FRAME_EVENTS counts it
   * - CLOSE while an event has been taken but not started
     - the event goes into the new frame, since an event belongs to the frame that counts
       when its rasterization starts
   * - CLOSE and an event taken in the same cycle
     - the event goes into the new frame unless it starts before the CLOSE reaches the
       core; the order is free and FRAME_EVENTS tells which
   * - kernel write or read while ENGINE_BUSY
     - refused: a write is dropped, a read returns 0, KERNEL_REFUSED sets; the response is OKAY
   * - CONFIG write while ENGINE_BUSY
     - taken; the running deconvolution keeps its latched values
   * - table write while events are being rasterized
     - taken at once; an event in flight may use old values for some groups and new values
       for the rest, so the host writes tables while no event is offered
   * - table write during a deconvolution
     - taken; the deconvolution does not use the tables
   * - IRQ clear and a new result in the same ``hclk`` cycle
     - the new result wins and the pending bit stays set
   * - STATUS W1C and a flag setting in the same cycle
     - the flag wins and stays set
   * - an IRQ write and an error bit setting in the same ``hclk`` cycle
     - independent: the write sets or clears ERROR_ENABLE, and ERROR follows the view
       of the error bits as given under IRQ bits
   * - a STATUS W1C of the last error bit, then ERROR_ENABLE written to 1
     - ERROR stays 0 and ``irq`` stays low, since the view has fallen by the time the
       W1C ends, unless a bit sets again
   * - ERROR_ENABLE written to 1 with an error bit set, then a STATUS W1C of it
     - ``irq`` is high until the W1C and has fallen for the error by the time it ends

Resets
------

``core_rst_n`` and ``hresetn`` are asserted asynchronously. ``core_rst_n`` may be
released at any time, since the block synchronizes its release to ``clk_core``.
``hresetn`` must be released on an ``hclk`` edge, as the AHB-Lite bus reset is. Each must
be held low for at least 8 ``hclk`` cycles and 20 ``clk_core`` cycles (160 ns at the rated
clocks) with both clocks running. Both may be asserted together or alone, in any order.

Each domain sees the other's reset through a two-flop synchronizer, for assertion and
release alike. While it sees the other domain in reset, it clears its end of the clock
bridge on its own clock edge and takes no request, acknowledge or interrupt across it.
No port accepts a transfer while the logic behind it is in reset. The outputs take their
reset values as soon as the reset falls, without waiting for a clock edge: ``evt_ready``
and ``img_valid`` are 0 in ``core_rst_n``, and ``ahb_hreadyout`` is 1, ``ahb_hresp`` OKAY
and ``irq`` 0 in ``hresetn``.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - All core state is cleared: frames, tables, CONFIG, STATUS, counters and the
       engine. A deconvolution or result in progress is dropped; the image link ends the
       result without ``img_last``. After release both frames are cleared (512 cycles,
       CLEARING set), and CLEARING falls and ``evt_ready`` rises within 516 ``clk_core``
       cycles of the release. An AHB access to a core-side register that is waiting when
       the core reset is asserted ends within 6 ``hclk`` cycles of the assertion, with
       ERROR unless the core answered it before the assertion, in which case it may end
       OKAY. One that starts while the ``hclk`` side sees the core in reset ends with
       ERROR. An access that starts within 4 ``hclk`` cycles after release may end with
       ERROR or complete; if it completes, it has its full effect. A kernel write that
       ends with ERROR this way may still have been written, since the kernel RAM keeps
       its contents through the reset. The IRQ register keeps its value and no result
       interrupt is raised. A result whose last beat was taken less than 4 ``hclk`` cycles
       before the assertion may or may not raise its interrupt, and an earlier one raises
       it. STATUS is cleared, so IRQ reads return ERROR at 0 from the fourth ``hclk`` edge
       after the assertion, and ``irq`` falls for the error by then.
   * - ``hresetn`` alone
     - The AHB-Lite slave and the IRQ register (ERROR_ENABLE and the view of the error
       bits too) are cleared, and ``irq`` falls. STATUS keeps its bits. The core
       keeps counting and deconvolving. A write that was crossing when ``hresetn`` fell
       has its full effect or none, and it lands in the core, if at all, within 6
       ``clk_core`` cycles of the assertion. A result whose last beat is taken while the
       core sees ``hclk`` in reset raises no interrupt. The first access after release is
       served normally.
   * - both
     - as both rows above
