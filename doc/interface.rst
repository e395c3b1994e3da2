.. ============================================================================
.. interface.rst : ports, registers and behaviour seen at them
.. ============================================================================

=======================
Thebe-FBC Interface
=======================

1. Design
=========

``thebe_fbc`` is the frame-buffer compression encoder of the display driver.
It takes RGB888 pixels two per core clock cycle on a valid/ready stream, codes
each 8x2 block of a frame into one 128-bit word and writes the words to frame
memory, so that block (row pair r, column c) always lands at the same address.
A 32-bit AHB-Lite slave on a separate fabric clock holds the enable, the frame
size and the status. The coding itself (colour transform, lifting, rounding,
level table and word layout) is fixed bit-exactly by the Thebe-FBC
Specification, section 5 (Coding), and is not repeated here.

The parameter ``NUM_EVALUATORS`` (default 4, legal 4 to 16) sets the size of the
level search. It changes nothing that can be seen at the ports, because the
words and the throughput are the same for all legal values.

1.1 Products
------------

The block comes as two products of one design. ``thebe_fbc`` serves FHD+
panels, and its 140 MHz grade ``thebe_fbc_140`` is signed off on the same
layout. ``thebe_fbc_qhd`` serves panels of 1440 x 2560 pixels. Both products
have the ports, registers, transfers and coding that this document
describes, and they differ only in the figures of the table below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``thebe_fbc``
     - ``thebe_fbc_qhd``
   * - Core clock ``clk``
     - 120 MHz, or 140 MHz as ``thebe_fbc_140``
     - 120 MHz
   * - Row width W, legal
     - Multiple of 8 from 8 to 1080
     - Multiple of 8 from 8 to 1440
   * - Frame height H, legal
     - Even, from 2 to 2520
     - Even, from 2 to 2560
   * - ROW_WIDTH reset
     - 0x00000438 (1080)
     - 0x000005A0 (1440)
   * - FRAME_HEIGHT reset
     - 0x00000960 (2400)
     - 0x00000A00 (2560)
   * - Row pair r of a frame
     - 0 to H/2 - 1, at most 1259
     - 0 to H/2 - 1, at most 1279
   * - Column c of a block
     - 0 to W/8 - 1, at most 134
     - 0 to W/8 - 1, at most 179
   * - ``fm_addr`` of block (r, c)
     - r x 135 + c
     - r x 180 + c
   * - ``fm_addr`` range
     - 0 to 170,099
     - 0 to 230,399
   * - Frame memory for a frame of H rows
     - H/2 x 135 words of 128 bits, 170,100 at H = 2520
     - H/2 x 180 words of 128 bits, 230,400 at H = 2560

A width or height outside the legal range of the product is taken by its
register and read back as written, as long as it fits the field (up to
2047 for ROW_WIDTH and 4095 for FRAME_HEIGHT). Bits above the field are
ignored as in every register (section 5.2), so a write of 2056 (0x808) to
ROW_WIDTH sets a width of 8. A frame that starts with it is discarded. Its pairs are accepted and
dropped up to the next ``pix_sof``, nothing is written to frame memory for
it, and FRAME_COUNT does not count it. STATUS bit 8 (size error) is set for
it when the enable is 1, unless the core has not yet received its
configuration after a core reset (sections 3.2 and 6). For example,
W = 1088 and H = 2560 are legal in ``thebe_fbc_qhd`` and set the size error
in ``thebe_fbc``, and W = 1448 and H = 2562 set it in both.

2. Ports
========

The block has the ports below. All outputs are driven straight from
registers. The clock column names the clock on which a port is sampled or
driven.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 120 MHz, or 140 MHz in ``thebe_fbc_140`` (section 1.1)
   * - ``rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asserted asynchronously, released through a
       two-stage synchronizer on ``clk``
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 50 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, asserted asynchronously, released on an
       ``hclk`` edge as on an AHB bus
   * - ``pix_valid``
     - in
     - 1
     - ``clk``
     - A pixel pair is offered
   * - ``pix_sof``
     - in
     - 1
     - ``clk``
     - The offered pair is the first pair of a frame
   * - ``pix_data``
     - in
     - 48
     - ``clk``
     - Pixel pair, earlier pixel in bits 23:0
   * - ``pix_ready``
     - out
     - 1
     - ``clk``
     - The core accepts a pair in this cycle
   * - ``fm_valid``
     - out
     - 1
     - ``clk``
     - A frame-memory beat is offered
   * - ``fm_last``
     - out
     - 1
     - ``clk``
     - The beat is the last one of its row pair
   * - ``fm_addr``
     - out
     - 18
     - ``clk``
     - Frame-memory word address of the beat
   * - ``fm_data``
     - out
     - 128
     - ``clk``
     - Coded block
   * - ``fm_ready``
     - in
     - 1
     - ``clk``
     - Frame memory accepts the beat in this cycle
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte offset within the slave
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write transfer
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Transfer size, only 3'b010 (word) is legal
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - The previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - The slave completes its transfer in this cycle
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, bypasses the core reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 9
     - both
     - Scan chain inputs, chains 0 to 7 on ``clk`` and chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - Scan chain outputs

In function mode ``scan_mode`` and ``scan_en`` must be held at 0.

3. Pixel Input
==============

3.1 Transfers
-------------

A pixel pair is accepted on a rising edge of ``clk`` at which ``pix_valid`` and
``pix_ready`` are both 1. ``pix_data`` and ``pix_sof`` are sampled only in
that cycle. Pixels of a row are sent from left to right and rows from top to
bottom, so a row of W pixels takes W/2 pairs.

The pair is packed into ``pix_data`` as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 47:40
     - Later pixel, R
   * - 39:32
     - Later pixel, G
   * - 31:24
     - Later pixel, B
   * - 23:16
     - Earlier pixel, R
   * - 15:8
     - Earlier pixel, G
   * - 7:0
     - Earlier pixel, B

``pix_ready`` comes from a register and is backed by a five-entry skid
buffer, so the source needs no look-ahead. With ``fm_ready`` held at 1 and
every frame of one row width, ``pix_ready`` stays at 1 for any input
pattern, at the full rate of one pair per cycle and after gaps of any
length, and one block leaves per 8 ``clk`` cycles on average at full rate.
``pix_ready`` is 0 in three cases:

* while the core reset is asserted, and for at least the two cycles of its
  synchronizer after ``rst_n`` rises (a testbench waits for ``pix_ready``
  rather than counting cycles)
* while the row SRAM pair that the next pair must be written into is still
  being read for an earlier row pair, which happens only when back-pressure
  from frame memory has filled both row SRAM pairs
* after a row pair of a wider frame, when row pairs of a narrower frame
  arrive faster than its blocks are read and its beats leave, until at most
  W' + 16 ``clk`` cycles after the last beat of that row pair is accepted,
  where W' is the widest row width of the narrower frames

Once frame memory takes every beat, ``pix_ready`` is 1 again at most
11W/8 + 12 ``clk`` cycles after the last refused beat, where W is the row
width of the frame whose row pairs fill the row SRAMs. The Thebe-FBC
Specification, section 7.6, derives both figures.

3.2 Frames
----------

A frame starts at an accepted pair with ``pix_sof`` = 1. At that pair the core
latches the enable, the row width W and the frame height H together from its
copy of CTRL, ROW_WIDTH and FRAME_HEIGHT. The row boundaries, the row pairs and
the end of the frame follow only from these latched values. Whether the frame
is encoded or discarded, and whether it sets the size error, is given by the
Thebe-FBC Specification, section 4.1 (Frame Start), with the legal ranges
of section 1.1.

The pairs of a discarded frame are accepted with ``pix_ready`` held at 1 and
dropped, except that they wait in the skid buffer behind pairs of an earlier
frame that back-pressure holds (section 3.1). Nothing is written to frame
memory for the frame. FRAME_COUNT counts only encoded frames.

3.3 Stream Errors
-----------------

The cases that set the frame error (STATUS bit 9), and what becomes of the
pairs and row pairs involved, are given by the Thebe-FBC Specification,
section 4.3 (Frame End and Errors). The row pairs of a frame that ends early
are written as far as they are complete, so frame memory then holds the new
rows of that frame and the rows of an earlier frame below them.

4. Frame-Memory Write Port
==========================

4.1 Beats
---------

A beat is transferred on a rising edge of ``clk`` at which ``fm_valid`` and
``fm_ready`` are both 1. Each beat carries the 128-bit word of one block on
``fm_data``, in the layout of the Thebe-FBC Specification, section 5.9
(Word Layout). Once ``fm_valid`` is 1, it stays 1 and ``fm_data``,
``fm_addr`` and ``fm_last`` stay unchanged until the beat is accepted. A core
reset is the only exception, and it drops the beat. The sink may hold
``fm_ready`` at 0 for any number of cycles. ``fm_valid`` is 0 for at least one
cycle after each accepted beat, so at most one beat is transferred every two
cycles.

4.2 Address and Order
---------------------

The address, the order of the beats and ``fm_last`` are given by the
Thebe-FBC Specification, section 5.10 (Frame-Memory Beat). Block (row pair r,
column c) is written to ``fm_addr`` = r x 135 + c in ``thebe_fbc`` and
r x 180 + c in ``thebe_fbc_qhd``, which depends on neither the frame nor the
row width. Section 1.1 gives the ranges of r, c and ``fm_addr``.

4.3 Read Window
---------------

A beat of row pair r is offered at least W ``clk`` cycles after the last
pair of row pair r was accepted at the pixel input, where W is the frame's
latched row width. The window holds at any input rate and under any
back-pressure, as the Thebe-FBC Specification, section 7.5 (Read Window),
derives. The overdrive stage relies on it to read block (r, c) of the
previous frame before it is overwritten (Thebe-FBC Integration Notes, section
6).

4.4 Back-Pressure
-----------------

While ``fm_ready`` is 0 the packed words collect in the packed-line SRAMs. When
the SRAM that the next row pair needs still holds words not yet sent, the
encoder pipeline stops, the row SRAMs fill and ``pix_ready`` falls. No beat is
lost or reordered, and the read window of section 4.3 still holds.

5. Register Slave
=================

5.1 Transfers
-------------

A transfer is taken in an address phase with ``ahb_hsel`` = 1, ``ahb_hready``
= 1 and ``ahb_htrans`` NONSEQ or SEQ. A word transfer (``ahb_hsize`` = 3'b010)
completes with OKAY and no wait state. A transfer of any other size gets the
two-cycle ERROR response below and changes no register.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Data-phase cycle
     - ``ahb_hreadyout``
     - ``ahb_hresp``
   * - First
     - 0
     - 1
   * - Second
     - 1
     - 1

``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` come from registers.
Outside the two cycles of an ERROR response, ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0, also while the slave is not selected or another slave
holds the data phase. ``ahb_hrdata`` is 0 in every cycle except the data
phase of an accepted word read, so it reads 0 in both cycles of an ERROR
response.
``ahb_haddr[1:0]`` is ignored. Offsets 0x014 to 0xFFC are unmapped. They
read as zero, and writes to them complete with OKAY and are ignored.

A read returns the value that the register takes at the end of its address
phase. A read that directly follows a write to the same register therefore
returns the written value, and a read of STATUS or FRAME_COUNT includes an
event that arrives in that cycle.

5.2 Register Map
----------------

The slave holds the registers below. Bits that are not listed read as 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 14 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0x00000000
     - bit 0 enable
   * - 0x004
     - ROW_WIDTH
     - RW
     - 0x00000438, 0x000005A0 in ``thebe_fbc_qhd``
     - bits 10:0 pixels per row (reset 1080 or 1440), legal range in
       section 1.1
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - bit 0 busy (RO), bit 8 size error (W1C), bit 9 frame error (W1C),
       bit 10 input stall (W1C)
   * - 0x00C
     - FRAME_COUNT
     - RO
     - 0x00000000
     - bits 15:0 frames completed
   * - 0x010
     - FRAME_HEIGHT
     - RW
     - 0x00000960, 0x00000A00 in ``thebe_fbc_qhd``
     - bits 11:0 rows per frame (reset 2400 or 2560), legal range in
       section 1.1

Releases 1.0 and 1.1 read STATUS bit 10 as 0. Releases 1.0 to 2.0 take
FRAME_HEIGHT as legal only up to 2400 and discard a taller frame with the
size error.

5.3 Configuration
-----------------

CTRL, ROW_WIDTH and FRAME_HEIGHT hold the value written, legal or not, and
read it back at once. Their values are sent to the core together in one
transfer between the clocks after each write, even a write of the value
already held, and the core uses them from the next accepted ``pix_sof`` on
(section 3.2). With no transfer pending, the core holds the new values at
most 53 ns after the write's data phase ends. A write whose data phase ends
at least 16 ``hclk`` cycles (320 ns) before that pair is accepted is always
in effect for the frame, also when it waits for a pending transfer. A write
closer to it takes effect at that frame or a later one, and no frame uses
older values than the frame before it. The Thebe-FBC Specification, section
8.3, derives these times.

5.4 Status and Frame Count
--------------------------

Busy is 1 while the core holds an encoded frame that has started and not
completed, while any block or beat is in flight, and while a frame completion
has not yet reached FRAME_COUNT. Busy therefore never falls before
FRAME_COUNT has counted the frame. Errors do not hold busy. Busy reaches
STATUS through a two-stage synchronizer, at most 57 ns after the core's busy
changes (Thebe-FBC Specification, section 8.3).

The size error, the frame error and the input stall are sticky. Writing 1 to
bit 8, 9 or 10 of STATUS clears that bit, and writing 0 leaves it unchanged.
The input stall (bit 10) is set when the source offers a pair
(``pix_valid`` = 1) in a cycle in which ``pix_ready`` is 0 for back-pressure
from frame memory or for the reads and the beats of a wider row pair
(section 3.1), and never by the reset case. The cycles that set it are
defined in the Thebe-FBC Specification, section 4.4.
FRAME_COUNT increments when the last beat of the final row pair of an
encoded frame is accepted, and wraps from 0xFFFF to 0.

Each error, each input stall and each frame completion crosses from ``clk``
to ``hclk`` as one four-phase request and acknowledge. The four kinds cross
independently. An event reaches STATUS or FRAME_COUNT at most 68 ns after the
core raises its request when no event of its kind is crossing. The request
of a completion rises one ``clk`` edge after the last beat is accepted. The
request of a size or frame error rises one ``clk`` edge after the pair that
causes it leaves the skid buffer, which is two edges after its acceptance
unless pairs wait ahead of it. While back-pressure holds the pixel input,
that pair and its error wait too. An input stall
reaches bit 10 at most 77 ns after the end of its stall cycle when no input
stall is crossing, and at most 280 ns when one is. One handshake takes at
most 202 ns. Errors or input stalls of one kind that arrive while one is
already crossing merge into one event, which is sent when that handshake
completes and sets the sticky bit again. The core counts pending completions up
to 255 and drops further ones, which can happen only after a long run of
frames that are each shorter than one handshake. A reset of either side
drops every pending event. Once events stop, a testbench must allow 16
``hclk`` cycles (320 ns) for each event still pending of one kind before it
compares STATUS or FRAME_COUNT.

6. Resets
=========

Each reset is asserted asynchronously and must stay low for at least 4
``hclk`` periods (80 ns), as derived in the Thebe-FBC Specification, section
2.2 (Resets). Both clocks must run while either reset is low, because each
side sees the other's reset through a synchronizer. The resets can be
asserted and released in any order. The table
below gives what each reset does at the ports, and section 8.5 (Resets during
a Crossing) of the specification gives what it does to each crossing.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - ``pix_ready`` = 0 and ``fm_valid`` = 0 while the core is in reset. The
       frame in progress, the blocks in flight and the beats not yet
       accepted are dropped. The core's copy of the configuration is cleared
       and marked invalid, and frames that start before the fabric has sent it
       again are discarded without error. The fabric resends it once the core
       has left reset, with the latest values, and the copy is valid again at
       most 126 ns after ``rst_n`` rises. The registers keep their values and
       the AHB slave keeps working.
   * - ``hresetn`` alone
     - ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 0 while the slave is in
       reset, and the registers return to their reset values. A transfer in the
       first ``hclk`` cycle after ``hresetn`` rises is accepted. The fabric then
       sends the reset values to the core once. The frame in progress keeps its
       latched values and completes. Because CTRL.enable resets to 0, the
       frames that start after the transfer are discarded until software
       enables the core again.
   * - Both
     - Both rows above apply. After release the fabric sends the reset
       values once, and frames are encoded after software sets the enable.

An event that is crossing when either side is reset can be lost. A reset does
not create an event, because the core clears its event requests and pending
events and raises no new one while the fabric reset, as seen in the ``clk``
domain, is asserted.

The control outputs (``pix_ready``, ``fm_valid``, ``fm_last``,
``ahb_hreadyout``, ``ahb_hresp``) are known while their reset is asserted,
without a clock edge.

7. Scan
=======

The netlist contains nine scan chains. Chains 0 to 7 are clocked by ``clk``
and chain 8 by ``hclk``, and both clocks shift at 25 MHz. ``scan_mode`` = 1
bypasses the core reset synchronizers, so the tester drives the core reset
from ``rst_n``. ``scan_en`` = 1 selects shift and enables all clock gates.
The chains are stitched after placement, so in the RTL ``scan_in`` is unread
and ``scan_out`` is tied to 0.

8. Requests That Meet
=====================

Where two requests can meet on one address or resource, the outcome is fixed
as the table below states, or the order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A row SRAM would be written by the pixel input while the block reads
       still use it
     - Never in one cycle. The first write of the newer row pair waits until
       the cycle of the third read of the older row pair's last block, and
       ``pix_ready`` falls once four pairs wait (section 3.1).
   * - A packed word would be written into a packed-line SRAM while it
       drains
     - Never in one cycle. The encoder pipeline holds until that SRAM has
       drained its whole previous row pair, not only the addresses to be
       written.
   * - AHB write to CTRL, ROW_WIDTH or FRAME_HEIGHT while a configuration
       transfer is pending
     - The register takes the value at once. The latest values of all three
       are sent when the pending transfer completes, and intermediate values
       may never reach the core.
   * - W1C write to STATUS in the same ``hclk`` cycle as a new event of the
       same bit (size error, frame error or input stall)
     - The write takes effect at the end of its data phase. An event that
       arrives in that cycle wins and the bit stays 1. An event that arrives
       in the address phase is cleared by the write.
   * - Read of FRAME_COUNT or STATUS in the cycle in which an event arrives
     - The read returns the new value (section 5.1). The ``hclk`` cycle in
       which an event arrives is not fixed, because it crosses from ``clk``.
   * - Change of enable, width or height during a frame
     - The frame in progress keeps its latched values. The change takes
       effect at the next accepted ``pix_sof`` (section 5.3).
   * - ``pix_sof`` inside a row pair
     - Frame error. The incomplete row pair is dropped (section 3.3).
   * - Reset of one side while an event crosses
     - The event may be lost, and none is invented.
   * - Core reset while a configuration transfer is pending
     - The fabric withdraws the transfer once it sees the reset and sends the
       latest values after the release. The core copy stays invalid until
       they arrive, and frames starting before that are discarded without
       error.
   * - Fabric reset while a frame is encoded
     - The frame completes with its latched values. A completion or an error
       that crosses during the reset can be lost.
