.. ============================================================================
.. specification.rst : design, coding, schedule, floorplan and clocking
.. ============================================================================

===========================
Thebe-FBC Specification
===========================

1. Design
=========

``thebe_fbc`` is the frame-buffer compression encoder of the display driver.
It takes RGB888 pixels two per ``clk`` cycle, collects a row pair in SRAM and
cuts it into blocks of 8 x 2 pixels. Each block is converted to YCoCg-R, lifted
by an integer Haar transform into 48 coefficients and coded into one 128-bit
word at the finest of 16 precision levels that fits. A 384-bit block therefore
becomes a 128-bit word (3:1). The words of a row pair are collected in a
packed-line SRAM and written to frame memory, where block (row pair r, column
c) lands at address r x 135 + c in every frame. A 32-bit AHB-Lite slave on its
own clock holds the enable, the frame size and the status.

The block is one flat macro on IHP SG13G2 with six 512 x 64 single-port SRAMs.
One layout serves two speed grades of ``clk``: 140 MHz (7.143 ns), at which it
is closed, and 120 MHz (8.333 ns). Function, ports, registers and frame-memory
addressing are the same at both grades.
``NUM_EVALUATORS`` (E, default 4, legal 4 to 16) is its only sizing parameter.
It changes the area and nothing that is seen at the ports. The default is the
legal count with the smallest netlist, as trial synthesis over the count
showed (run record 01).

A derivative for 1440 x 2560 panels, ``thebe_fbc_qhd``, is built from the
same sources by one product setting (section 18). It takes rows of up to
1,440 pixels into four 1024 x 64 row SRAMs, writes block (r, c) to
r x 180 + c, and has a layout of its own at 120 MHz. Its ports, registers and
coding are those of ``thebe_fbc``.

The top level contains the units below, in the order of the data flow. One
module is kept per file, and every kit cell is reached through a wrapper
(``fbc_sram``, ``fbc_clock_gate``, ``fbc_sync``, ``fbc_reset_sync``).

=============  ====================  ==================================================
Instance       Module                Function
=============  ====================  ==================================================
u_pixel_in     fbc_pixel_in          Skid buffer, frame and row counters, row-pair tag
u_row_buffer   fbc_row_buffer        Four row SRAMs in two pairs, block sequencer
u_code_core    fbc_code_core         Transform, register file, evaluators, search, packer
u_line_store   fbc_line_store        Two packed-line SRAMs, hold, drain FIFO
u_ahb_regs     fbc_ahb_regs          AHB-Lite registers in the ``hclk`` domain
u_cdc          fbc_cdc               Configuration handshake, status crossings
=============  ====================  ==================================================

Inside ``u_code_core`` the transform (``u_transform``) writes each block as six
entries of the register file (``u_regfile``, 18 entries of 88 bits, two write
and four read ports). Write port 0 writes only the even entries (VL band) and
write port 1 only the odd entries (VH band), so no entry needs a select
between the ports. Read ports 0 and 1 feed the E level evaluators
(``gen_eval[k].u_eval``), which the level search (``u_search``) runs in two
rounds. Read ports 2 and 3 feed the packer (``u_packer``), which rounds the
block at the chosen level and packs the word.

2. Clocks, Modes and Resets
===========================

2.1 Clocks and Modes
--------------------

The design has two asynchronous clocks and two modes, as the table below
gives. ``clk`` runs at 140 MHz in the 140 MHz grade and at 120 MHz in the
120 MHz grade. In ``shift`` both clocks run at 25 MHz, ``scan_mode`` and
``scan_en`` are 1, and every chain shifts on its own domain's clock.

=====  ===========================  ==============  ==========  ===========  ==========
Clock  Use                          func            shift       Setup unc.   Hold unc.
=====  ===========================  ==============  ==========  ===========  ==========
clk    Pixels, coding, frame port   140 or 120 MHz  25 MHz      250 ps       50 ps
hclk   AHB-Lite slave               50 MHz          25 MHz      600 ps       600 ps
=====  ===========================  ==============  ==========  ===========  ==========

The functional constraints of each grade stand in a file of their own
(``thebe_fbc_func_140.sdc`` and ``thebe_fbc_func.sdc``), and both grades share
the shift mode's.

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% on-chip variation.

2.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously.
``rst_n`` is released through ``u_core_reset_sync`` (two stages on ``clk``)
and becomes the core reset of every ``clk`` flop. ``hresetn`` drives every
``hclk`` flop directly, because the AHB bus already releases it on an ``hclk``
edge, and a transfer in the first ``hclk`` cycle after release is accepted.
Its release is timed by recovery and removal checks. In the ``clk`` domain,
``hresetn`` passes through ``u_fabric_reset_sync`` (two stages on ``clk``)
and becomes ``fabric_rst_n_core``. With ``scan_mode`` = 1 both synchronizers are bypassed,
so the tester owns the resets. The core reset and ``hresetn`` reach their
flops through planned buffer trees (section 16).

The effect of each reset is given in the table below.

==============  =====================================================================
Reset           Effect
==============  =====================================================================
rst_n alone     Clears the slot pipeline, the row pairs and the frame in progress,
                the drain and its FIFO (beats not yet accepted are lost). Clears the
                core's configuration copy and marks it invalid. ``pix_ready`` and
                ``fm_valid`` are 0 during reset. The registers are untouched.
hresetn alone   Returns the registers to their reset values. The fabric then sends
                its configuration once. The core keeps its valid copy until the new
                one arrives, and the frame in progress keeps its latched values.
Both            Both rows apply. The copy becomes valid when the fabric's first
                transfer after release arrives.
==============  =====================================================================

Each reset must stay low for at least 4 ``hclk`` periods (80 ns). The bound
comes from the slowest handshake that a reset must clear. A reset on one side
clears that side's request, acknowledge and event flops at once, because it
is asserted asynchronously in every domain that uses it. The other side sees
the new level after at most three edges of its own clock (one to align, two
synchronizer stages), and its acknowledge flop follows at the next edge. With
``hclk`` as the slower clock this takes 4 x 20 ns = 80 ns. After that time no
handshake holds a level that the reset has removed, and the fabric has
certainly sampled the "core running" level low (section 8.4).

3. Ports and Registers
======================

The ports are grouped by interface, and the prefix names the interface. Each
group is placed on one edge of the L-shaped outline, as the table below gives.
The full port list and the transfer rules are given in the Thebe-FBC
Interface, sections 2 to 5. In ``shift`` every port has 10 ns at 25 MHz.

==============  ========================================  ===================  ==========
Interface       Ports                                     Edge                 I/O delay
==============  ========================================  ===================  ==========
Pixel input     pix_valid, pix_ready, pix_sof, pix_data   West                 3.3 ns
Frame memory    fm_valid, fm_ready, fm_last, fm_addr,     East, south leg      4.2 ns
                fm_data
AHB-Lite        ahb_*                                     South                9.0 ns
Clock, reset    clk, rst_n, hclk, hresetn                 South                2.0 ns
Test            scan_mode, scan_en, scan_in, scan_out     South                2.0 ns
==============  ========================================  ===================  ==========

Every output is driven straight from a register. ``pix_data[23:0]`` holds the
earlier pixel of a pair and ``pix_data[47:24]`` the later one, with R in bits
23:16, G in 15:8 and B in 7:0 of each.

The registers are given in the table below. Only word accesses are
accepted, and any other ``hsize`` gets the two-cycle ERROR response (AMBA 3
AHB-Lite Protocol Specification, section 5).

======  ============  =======  =====================================================
Offset  Name          Access   Fields
======  ============  =======  =====================================================
0x000   CTRL          RW       0 enable (reset 0)
0x004   ROW_WIDTH     RW       10:0 pixels per row (reset 1080, 1440 in
                               ``thebe_fbc_qhd``)
0x008   STATUS        RO/W1C   0 busy (RO), 8 size error (W1C), 9 frame error (W1C),
                                 10 input stall (W1C)
0x00C   FRAME_COUNT   RO       15:0 frames completed, wraps
0x010   FRAME_HEIGHT  RW       11:0 rows per frame (reset 2400, legal 2 to 2520,
                               or reset 2560, legal 2 to 2560 in
                               ``thebe_fbc_qhd``)
======  ============  =======  =====================================================

The transfer rules, the W1C rule, the meaning of busy and the step of
FRAME_COUNT are given once, in the Thebe-FBC Interface, section 5. The cycles
that set the input stall (bit 10) are given in section 4.4.

4. Frames and Row Pairs
=======================

4.1 Frame Start
---------------

A frame starts at an accepted pair with ``pix_sof`` = 1. At that pair the core
latches CTRL.enable, the row width W and the frame height H together from its
configuration copy. Register writes therefore take effect at the next frame
start. W is legal when it is a multiple of 8 from 8 to 1080, and H when it is
even and from 2 to 2520. In ``thebe_fbc_qhd`` the limits are 1440 and 2560
(section 18.2). Releases 1.0 to 2.0 took H only up to 2400
(section 17). The latched values decide the frame as follows, in the order of
the table.

=============================  ===========  ===========
Condition at the first pair    Frame        STATUS
=============================  ===========  ===========
Configuration copy invalid     Discarded    none
enable = 0                     Discarded    none
W or H illegal                 Discarded    size error
Otherwise                      Encoded      none
=============================  ===========  ===========

A discarded frame lasts until the next ``pix_sof``. Its pairs are accepted at
the full rate and dropped, they are never written to a row SRAM, and they
raise no frame error.

4.2 Row-Pair Tag
----------------

Row pair r of a frame consists of rows 2r (top) and 2r+1 (bottom), and a frame
has H/2 row pairs. Each row pair gets a tag at its first pixel: the row-pair
index, the blocks per row (W/8) and whether it is the last row pair of the
frame. Every later stage works from the tag and never from the registers, so
a configuration change during a frame cannot reach a row pair in flight. Each
block carries ``fbc_pkg::tag_t`` (row pair, column, last in row pair, last in
frame) from its first row read to its packed-line write.

4.3 Frame End and Errors
------------------------

A frame ends after the last pixel of row H-1. After a core reset, and at
power-up, pairs are dropped without an error until the first accepted
``pix_sof``, because the core cannot tell where the source is in its frame.
The cases below set the frame error (STATUS bit 9).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Pairs after a frame's end, before the next ``pix_sof``
     - Dropped
   * - ``pix_sof`` inside a row pair
     - The incomplete row pair is dropped. Complete row pairs of the old frame
       are still written. The old frame is not counted. The new frame starts
       here.
   * - ``pix_sof`` at a row-pair boundary before row H-1 (frame too short)
     - Nothing is dropped. The old frame is not counted. The new frame starts
       here.

4.4 Input Stall
---------------

STATUS bit 10 (input stall) tells the display driver's firmware that
back-pressure held the pixel input. Outside the core reset, ``pix_ready``
falls only when back-pressure from frame memory has filled both row SRAM
pairs, or after a row pair of a wider frame when row pairs of a narrower
frame arrive faster than its blocks are read and its beats leave (Thebe-FBC
Interface, section 3.1, and section 7.6). A ``clk`` cycle is a *stall cycle*
when all of the following hold at the rising edge of ``clk`` that ends it,
where a transfer would be accepted:

* The core reset is released (``rst_n`` has risen and passed
  ``u_core_reset_sync``), and ``pix_ready`` has been 1 at an earlier edge
  since that release.
* ``pix_valid`` is 1.
* ``pix_ready`` is 0.

The first condition leaves out the reset case. ``pix_ready`` is 0 while the
core reset is asserted and until its first rise after the release, and no
such cycle is a stall cycle, whatever ``pix_valid`` does. Outside that case
``pix_ready`` is 0 only for back-pressure or for the reads of a wider row
pair, so a cycle in which the source offers a pair that either refuses is a
stall cycle, and no other cycle is. Back-pressure while the source offers nothing sets no bit. The
frame mode does not matter.

At the edge that ends a stall cycle the core raises one input-stall event.
The event is dropped if the core reset is asserted, or ``fabric_rst_n_core``
(the fabric reset as seen in the ``clk`` domain) is low, before the next
``clk`` edge, at which it would enter the crossing (section 8.5). Otherwise
it crosses to ``hclk`` as the other events do (section 8.2) and sets STATUS
bit 10, at most 77 ns after the end of the stall cycle when no input stall
is crossing and at most 280 ns when one is (section 8.3).

An event that meets a crossing input stall sets the pending flag, which is
sent as one more event once that handshake completes. A run of consecutive
stall cycles therefore sets the bit with its first event, and again with
each event that the pending flag sends while the run lasts and once after
it. Firmware that clears the bit during a run, or up to 280 ns after its
last stall cycle, can see it set again by the same run.

The bit is sticky and cleared by writing 1 to it, as bits 8 and 9 are. The
write takes effect at the end of its data phase. An event that reaches
STATUS in the ``hclk`` cycle of that data phase leaves the bit at 1, since
the event wins (Thebe-FBC Interface, section 8). An event that reaches it
in an earlier cycle, the address phase included, is cleared by the write.

With ``fm_ready`` held at 1 and every frame of one row width the bit is
never set, since ``pix_ready`` then stays at 1 outside the reset case
(Thebe-FBC Interface, section 3.1).

5. Coding
=========

The coding is bit-exact. ``model/thebe_fbc_model.py`` implements this section
and section 6, and ``>>>`` below is an arithmetic shift right (floor).

5.1 Block Geometry
------------------

Block (r, c) holds pixels 8c to 8c+7 of rows 2r and 2r+1. Row 2r is stored in
row SRAM 2p and row 2r+1 in row SRAM 2p+1 of the pair p that the row pair is
given (section 7.1). Pixel i of a row lies at bits [24(i mod 8)+23 : 24(i mod 8)] of the 192-bit group of block
column c = i div 8, and the group is stored as three 64-bit words at addresses
3c, 3c+1 and 3c+2 (word k holds group bits [64k+63 : 64k]).

5.2 Colour Transform
--------------------

Each pixel is converted to reversible YCoCg-R (Malvar and Sullivan, see
section 19):

.. code-block:: text

   Co = R - B
   t  = B + (Co >>> 1)
   Cg = G - t
   Y  = t + (Cg >>> 1)

Y and t lie in [0, 255], and Co and Cg in [-255, 255].

5.3 Lifting
-----------

Each channel is lifted once vertically and three times horizontally with the
integer S-transform (Calderbank and others, see section 19). For a
column with top sample a and bottom sample b:

.. code-block:: text

   VH = a - b
   VL = b + (VH >>> 1)

Each vertical band (VL and VH) of each channel is then lifted on its eight
samples x0 to x7:

.. code-block:: text

   level 1, i = 0..3:  H1[i] = x[2i] - x[2i+1]     L1[i] = x[2i+1] + (H1[i] >>> 1)
   level 2, i = 0..1:  H2[i] = L1[2i] - L1[2i+1]   L2[i] = L1[2i+1] + (H2[i] >>> 1)
   level 3:            H3    = L2[0] - L2[1]       DC    = L2[1] + (H3 >>> 1)

Every low-pass step is a floor average, so L samples keep the range of their
input. A difference at most doubles it. The largest range is therefore that
of H1 on the chroma VH band, [-1020, 1020], and every coefficient fits 11-bit
two's complement.

5.4 Entries and Groups
----------------------

A block is held as six entries of eight coefficients. Entry e holds channel
e div 2 (Y, Co, Cg) and band e mod 2 (0 for VL, 1 for VH), so the entries are
Y-L, Y-H, Co-L, Co-H, Cg-L and Cg-H. Coefficient j of an entry is, in order,
DC, H3, H2[0], H2[1], H1[0], H1[1], H1[2] and H1[3], and it is stored at bits
[11j+10 : 11j] of the 88-bit entry. A block in register-file slot k (the
block count since core reset, mod 3) uses entries 6k+e.

The 48 coefficients form 12 groups of four. Group g holds coefficients
4(g mod 2) to 4(g mod 2)+3 of entry g div 2.

5.5 Level Table
---------------

Each coefficient belongs to one class. DC is coefficient 0 of an L entry, LH
is coefficients 1 to 3 of an L entry, L1 is coefficients 4 to 7 of an L entry,
and V is every coefficient of an H entry. The luma shift s of each class at
each level is given in the table below, with level 15 the finest.

=====  ===  ===  ===  ===
Level  DC   LH   L1   V
=====  ===  ===  ===  ===
0      5    11   11   11
1      4    11   11   11
2      4    6    11   11
3      3    6    11   11
4      3    5    7    11
5      3    5    6    8
6      2    4    6    7
7      2    4    5    6
8      2    3    5    6
9      1    3    4    5
10     1    2    4    5
11     1    2    3    4
12     0    1    3    4
13     0    1    2    3
14     0    0    1    2
15     0    0    0    0
=====  ===  ===  ===  ===

Chroma entries (2 to 5) use the luma shift for DC. Every other chroma class
uses s' = 0 when s = 0 and s' = min(s+1, 11) otherwise.

The table is monotone in every band. Each luma column falls or stays equal
from level 0 to level 15, and the chroma rule is a non-decreasing function of
s, so the chroma columns fall or stay equal too. Shift 11 drops a coefficient,
because a coefficient of at most 1020 in magnitude gives 0 <= c + 1024 <
2048.

5.6 Rounding
------------

A coefficient c is rounded with shift s as

.. code-block:: text

   q = (c + (s > 0 ? 2^(s-1) : 0)) >>> s

computed in at least 12 bits. q is c/2^s rounded half up, so q keeps the sign
of c or becomes 0, and ``|q|`` never grows as s grows.

5.7 Group Width and Fit
-----------------------

The width of a value v is 0 for v = 0, and otherwise the smallest n >= 1 with
-2^(n-1) <= v <= 2^(n-1)-1. The shared exponent n_g of group g is the largest
width of its four rounded coefficients. A level fits when every n_g <= 7 and
the payload 4 x (n_0 + ... + n_11) <= 88 bits, that is, when the widths sum
to at most 22. The chosen level is the finest level that fits.

Fit is monotone in level. A coarser level has an equal or larger shift for
every coefficient (section 5.5), hence an equal or smaller ``|q|`` of the same
sign, hence an equal or smaller width in every group. A level that fails
therefore never fits at any finer level.

5.8 Worst Case of Level 0
-------------------------

Level 0 fits every block. Every LH, L1 and V coefficient has shift 11 at
level 0, in luma and chroma, and rounds to 0. Only the DCs of the three L
entries remain, with shift 5. The Y DC lies in [0, 255] and the Co and Cg DCs
in [-255, 255], so q = (DC + 16) >>> 5 lies in [-8, 8] and its width is at
most 5. Groups 0, 4 and 8 then have n_g <= 5 and all other groups 0, which
gives a payload of at most 60 of 88 bits.

The same argument holds up to level 3. There the DCs round to [-32, 32]
(width <= 7), and H3 and H2 of the L entries round to [-4, 4] (width <= 4,
shift 6 on a range of 255 in luma and shift 7 on 510 in chroma). The widths sum
to at most 21, so level 3 fits every block and levels 0 to 2 are never chosen.
The saturated block kept in the reference model (``LEVEL3_TOP``,
``LEVEL3_BOTTOM``) needs 100 payload bits at level 4 and is coded at level 3.

5.9 Word Layout
---------------

The 128-bit word is laid out as the table below gives.

============  ==================================================================
Bits          Content
============  ==================================================================
3:0           Chosen level
4+3g+2:4+3g   n_g for g = 0 to 11 (bits 4 to 39)
40 upward     Payload. For g = 0 to 11 and i = 0 to 3, q of coefficient
              4(g mod 2)+i of entry g div 2, n_g bits two's complement, LSB
              first at a running offset that grows by n_g
above         0
============  ==================================================================

A group with n_g = 0 takes no payload bits.

5.10 Frame-Memory Beat
----------------------

Each block leaves as one beat. ``fm_data`` is the word, ``fm_addr`` is
r x 135 + c in every frame (r x 180 + c in ``thebe_fbc_qhd``), and
``fm_last`` is 1 on the beat of column W/8-1. Beats of a row pair leave in
column order and row pairs in order. A frame of H rows needs H/2 x 135 words
of frame memory (H/2 x 180 in the derivative), as the table below gives for
the tallest frames of each panel.

=================  ==========  ============  ===============
Height H           Row pairs   Words         Highest address
=================  ==========  ============  ===============
2400               1200        162,000       161,999
2520               1260        170,100       170,099
2560, derivative   1280        230,400       230,399
=================  ==========  ============  ===============

The limit of 2520 needs no register wider than those of release 2.0.
FRAME_HEIGHT and the core's copy of H hold ``HEIGHT_BITS`` = 12 bits (up to
4095), the row-pair counters and tags hold ``ROW_PAIR_BITS`` = 11 bits (up
to 2047 row pairs, against 1260), and ``fm_addr`` holds 18 bits (up to
262,143, against 170,099). Only the comparison of H with the limit changes.
The derivative's sizes fit the same widths (section 18.2).

6. Level Search
===============

6.1 Two Rounds
--------------

The search tests levels in two rounds of E evaluators each. Each evaluator
rounds the block at one level and reports whether it fits.

* Round 1. For E >= 15, evaluator k (k < 15) tests level k+1 and the others
  are idle. For E < 15, evaluator k tests level floor(16(k+1)/(E+1)), for k = 0
  to E-1.
* lo is the highest round-1 level that fits, or 0. hi is the lowest round-1
  level above lo that fails, or 16.
* Round 2. Evaluator k tests level lo+1+k if that is below hi, and is idle
  otherwise.
* The result is the highest round-2 level that fits, or lo.

6.2 Round-1 Levels
------------------

The round-1 levels for every legal E are given in the table below. The last
column is the largest number of consecutive levels between 0 and 16 that
round 1 leaves untested.

===  ==============================================  =======
E    Round-1 levels                                  Largest
===  ==============================================  =======
4    3 6 9 12                                        3
5    2 5 8 10 13                                     2
6    2 4 6 9 11 13                                   2
7    2 4 6 8 10 12 14                                1
8    1 3 5 7 8 10 12 14                              1
9    1 3 4 6 8 9 11 12 14                            1
10   1 2 4 5 7 8 10 11 13 14                         1
11   1 2 4 5 6 8 9 10 12 13 14                       1
12   1 2 3 4 6 7 8 9 11 12 13 14                     1
13   1 2 3 4 5 6 8 9 10 11 12 13 14                  1
14   1 2 3 4 5 6 7 8 9 10 11 12 13 14                1
15   1 to 15                                         0
16   1 to 15 (evaluator 15 idle)                     0
===  ==============================================  =======

6.3 Equivalence with an Exhaustive Search
-----------------------------------------

Because fit is monotone (section 5.7), the levels that fit are exactly 0 to
L*, where L* is the exhaustive result. Every round-1 level at or below L*
fits and every one above fails, so lo <= L* < hi and hi is the next tested
level above lo. Round 2 tests lo+1 to min(hi-1, lo+E). The untested interval
hi-lo-1 is at most 3, which is below every legal E, so round 2 covers it and
returns L*. The search therefore equals an exhaustive search for every E from
4 to 16. The reference model checks this on every monotone fit pattern
(16 patterns for each of the 13 values of E) and on sampled blocks.

7. Slot Pipeline
================

7.1 Block Issue
---------------

A block advances through a slot of 8 ``clk`` cycles. The row reads, the
transform, the register-file writes, the evaluators, the search and the
packer form the slot pipeline. The pixel input and the drain are outside it.

The blocks of a row pair are issued in column order once the row pair is
complete in its SRAM pair. A block starts (first row read) exactly 8 cycles
after the previous block's start, or at least 14 cycles after it, and never 9
to 13. The first block of a row pair starts in the first allowed cycle after
the row pair completes and after all blocks of the previous row pair have
started. The slots are timed from each row pair's own completion and not
from a free-running grid. The row SRAM pair is released to the pixel input
in the cycle of the last block's third read. A write that the pixel input
starts in that cycle reaches the macro in the next one, and a macro's read
data holds through writes (section 19.2), so the capture of the third word
may still wait out a hold.

The row SRAM pairs alternate on every completed row pair, counted from core
reset and across frame boundaries, and the packed-line SRAMs alternate in the
same way, so the pair is the count of completed row pairs since the core
reset, modulo 2, and not the row pair's index in its frame. Counting by row
pair index instead would send the first row
pair of a frame after an odd H/2 to the pair still holding the last row pair,
which stalls the input for about W cycles. A row pair cut short by
``pix_sof`` does not count, and the new frame overwrites it.

At the full input rate row pair r completes at cycle T, its blocks start at
T+1 to T+W-7 and its last row read is at T+W-5. The second row pair after
it, which goes to the same macros, has its first pair accepted at T+W+1, so
the last read leads the first write by at least six cycles.

The spacing rule follows from read ports 0 and 1, which carry round 1 at
s+1 to s+3 and round 2 at s+12 to s+14 (section 7.2). A following block
started d cycles later reads round 1 at s+d+1 to s+d+3. This meets the
earlier block's round 2 exactly when d is 9 to 13.

7.2 Schedule
------------

The schedule of one block is given in the table below. Cycles count from the
block's first row read r0, and held cycles are not counted. s is the cycle of
the first register-file write, which is r0+8. The Cycle column is the timing
as built, and the Bound column is the rule that the RTL asserts or that the
other units rely on.

=====================================================  ===============  ==================
Step                                                   Cycle            Bound
=====================================================  ===============  ==================
Both SRAMs of the pair read words 3c, 3c+1, 3c+2       r0 to r0+2
DOUT taken by the capture registers beside each macro  r0+1 to r0+3     no logic before
``rows_valid`` with ``rows_top``, ``rows_bot``,        r0+4             r0+4
``rows_tag``
Entries (0,1), (2,3), (4,5) written on ports 0 and 1   s to s+2
Round-1 reads on read ports 0 and 1                    s+1 to s+3
Round-1 result (lo and hi)                             s+7
Round-2 reads on read ports 0 and 1                    s+12 to s+14
Chosen level to the packer                             s+19
Packer reads on read ports 2 and 3                     s+20 to s+22     s+24
``word_valid`` with ``word_data`` and ``word_tag``     r0+35            rows_valid + 33
Word bits 63:0 at address 2c, bits 127:64 at 2c+1      r0+36, r0+37     r0+40
=====================================================  ===============  ==================

The latency from ``rows_valid`` to ``word_valid`` is 31 cycles
(``fbc_pkg::CODE_LATENCY``), and ``fbc_line_store`` tracks each block by that
constant. The evaluators give their answer six cycles after their first read.

The register-file bound follows from the three slots of six entries. Block
n+3 writes entries 0 and 1 of the slot of block n no earlier than s+24, and
the write takes effect at the end of that cycle, so block n must be read for
the last time by s+24. The packer's last read at s+22 leaves two cycles.

The 40-cycle bound holds the packed-line write close to the row read, because
the packed-line SRAMs swap to the drain this soon after a row pair ends. It
must hold without back-pressure, and the schedule meets it with three cycles
to spare.

7.3 Back-Pressure Hold
----------------------

``hold`` comes from a register in ``fbc_line_store`` and freezes the slot
pipeline. Every slot-pipeline flop has the enable ``!hold``. A valid pulse
that a frozen stage has produced stays high and is consumed in the first cycle
with ``hold`` = 0, because consumers sample only then.

``hold`` is decided one slot (8 unheld cycles) ahead and applied for whole
slots. A slot is held when a packed-line write due in it would go to a
packed-line SRAM that still holds a row pair not completely drained. The test
is on the whole previous row pair, not on the addresses to be written. While
the pipeline is held the row SRAM pair is not released, so the row SRAMs fill
and ``pix_ready`` falls. The bounds of section 7.2 count unheld cycles only.

7.4 Drain
---------

When the last word of a row pair is written, that packed-line SRAM is full
and drains in column order as W/8 beats through a two-beat FIFO. A beat takes
two 64-bit reads. A beat is issued only while one of two credits is free,
and its credit returns when the FIFO passes the beat to the output register.
The loop from a beat's first read to that pass spans six cycles, so with
``fm_ready`` at 1 two beats leave in every six cycles. The SRAM is free
again when its last beat has been read out of it.

The output register (``fm_valid``, ``fm_last``, ``fm_addr``, ``fm_data``)
loads from the FIFO only while it is empty. ``fm_ready`` arrives late in the
cycle (section 3), so it drives the ``fm_valid`` flop alone and none of the
148 data enables. The output register is empty for one cycle after each
accepted beat, so at most one beat leaves every two cycles. No packed-line
SRAM is read and written in one cycle, and no row SRAM either.

7.5 Read Window
---------------

Every beat of row pair r leaves at least W ``clk`` cycles after the last
accepted pair of row pair r, at any input rate. The first block of the row
pair starts after that pair. The last block starts at least 8(W/8 - 1) = W - 8
cycles later, and its word reaches the packed-line SRAM 37 cycles after its
first row read (section 7.2). The drain starts only after that write, so the
first beat leaves at least W - 8 + 37 cycles after the last pair, which
exceeds W. A hold or a slow sink only
delays the beats.

7.6 Throughput
--------------

One block of 16 pixels every 8 cycles gives 240 Mpixel/s at 120 MHz, against
the 166 Mpixel/s that the DSI receiver delivers at 60 Hz, and 280 Mpixel/s at
140 MHz. Panels of 1080 x 2520 at 90 Hz need about 261.5 Mpixel/s (166 x 1.5
x 2520/2400), which only the 140 MHz grade covers, with 7% to spare. At the full input rate of one
pair per cycle a row pair arrives in W cycles, and its W/8 blocks issue in W
cycles. The next row pair fills the other SRAM pair meanwhile. The drain
needs 3W/8 cycles per row pair (W/8 beats, two in every six cycles,
section 7.4).

A row pair's first block can wait up to 5 cycles for the block spacing
rule, after an input gap or after the pairs of a frame that ``pix_sof`` cut
short. Cut pairs complete no row pair, so at full rate such waits can
follow one another with no gap in between, and a wait that stalled the
input would stay in the skid buffer. The pixel input therefore waits for the
fill pair only at the first write of a row pair, which is its second pair,
and may take it in the cycle of the third read that releases the pair
(section 7.1). The release of the row pair before last can then come up to
5 cycles late without delaying that write, which covers the wait of the
first block. With ``fm_ready`` at 1 and every frame of one row width no
pair waits, and ``pix_ready`` stays 1.

A wider row pair holds its SRAM pair longer. Its blocks are read until W - 5
cycles after it completes, while the row pair after next of a narrower
frame of width W' needs the pair W' + 2 cycles after it, so the first write
of that row pair waits for up to W - W' cycles. ``pix_ready`` falls once four
pairs wait, which leaves room for the pair accepted as it falls, so a wait
of up to 3 cycles passes with ``pix_ready`` at 1. The pixel input has five
skid entries for that reason.

A wider row pair also holds its packed-line SRAM longer, since its W/8 beats
drain in up to 3W/8 cycles. The row pairs of the narrower frame alternate
between the two packed-line SRAMs, and the one whose words go to the SRAM
that holds the wider row pair is held (section 7.3) until that SRAM has
drained the whole wider row pair. When narrower row pairs arrive faster
than that, the row SRAMs fill behind the hold and the input waits a second
time, after the reads of the wider row pair have ended. The SRAM is free
once the last beat of the wider row pair has been read out of it, which is
no later than the cycle in which frame memory accepts that beat. The hold is
decided one slot ahead and applied for whole slots, so it lifts at most 16
cycles later. The last block of the narrower row pair that the input waits
for then does its third read at most W' - 4 cycles after the lift, and the
release, the take of the waiting pair and the register of ``pix_ready``
follow within 4 more, where W' is the widest row width of the narrower
frames. ``pix_ready`` is therefore 1 again at most 16 + W' - 4 + 4 = W' + 16
cycles after frame memory accepts the last beat of the wider row pair.

After back-pressure, ``pix_ready`` is 1 again within a bound that follows
from the drain and the block reads at the row width W of the row pairs in
the row SRAMs. The input waits for the pair that holds row pair m - 2, whose
blocks are held only while the packed-line SRAM still holds row pair m - 4
in its drain. Once frame memory takes every beat, that SRAM has read out its
last beat at most 3W/8 cycles after the last refused beat (W/8 beats, two in
every six cycles, section 7.4). The hold is decided one slot ahead and
applied for whole slots (section 7.3), so it lifts at most 16 cycles after
the SRAM is free. At least the first block of row pair m - 2 has started
before the hold, so the last one starts at most W - 8 cycles after the lift,
and its third read, the release, the take of the waiting pair and the
register of ``pix_ready`` follow within 4 more. ``pix_ready`` is therefore 1
again at most 3W/8 + 16 + (W - 8) + 4 = 11W/8 + 12 cycles after the last
refused beat, the figure of the Thebe-FBC Interface, section 3.1 (1,497
cycles at W = 1080 and 1,992 at W = 1440).

Panels of 1440 x 2560 at 60 Hz need about 236.1 Mpixel/s, which
``thebe_fbc_qhd`` covers at 120 MHz. Section 18.3 derives the figure and
shows that the bounds of this section hold at its row width of 1440.

7.7 Assertions
--------------

The bounds above are asserted in the RTL of the unit that owns the signals,
because the testbench does not reach inside the block. Every assertion is
disabled while the unit's reset is asserted. The assertions are given in the
table below.

=======================  ================  ==============================================================
Assertion                Unit              Check
=======================  ================  ==============================================================
a_skid_room              fbc_pixel_in      No pair is accepted while the skid buffer is full
a_row_sram_port          fbc_row_buffer    No row SRAM is read and written in one cycle
a_line_sram_port         fbc_line_store    No packed-line SRAM is read and written in one cycle
a_undrained_write        fbc_line_store    No packed-line write lands in an SRAM holding an undrained
                                           row pair
a_word_timing            fbc_line_store    ``word_valid`` arrives at the age that the hold decision
                                           assumes
a_word_deadline          fbc_line_store    The second half is written within 40 unheld cycles of r0
a_residence_port0 to 3   fbc_coef_regfile  Every read falls within 24 unheld cycles of the first write
                                           of its slot
a_write0_low_band,       fbc_coef_regfile  Port 0 writes only even entries and port 1 only odd ones
a_write1_high_band
a_write0_in_range,       fbc_coef_regfile  Write addresses stay below 18
a_write1_in_range
a_block_spacing          fbc_transform     ``rows_valid`` pulses are 8 or at least 14 unheld cycles
                                           apart
a_word_latency           fbc_code_core     ``word_valid`` follows ``rows_valid`` after exactly 31 unheld
                                           cycles
a_evaluator_count        fbc_code_core     E lies in 4 to 16
a_read_ports_single      fbc_level_search  Rounds 1 and 2 never issue in one cycle
a_fit_timing,            fbc_level_search  Evaluator answers arrive only in the result cycles of
a_round1_answered                          section 7.2
a_read_ports_single      fbc_packer        A block's reads never overlap the previous block's
a_level_fits             fbc_packer        No rounded value at the chosen level exceeds seven bits
a_payload_bounded        fbc_packer        The payload stays within 88 bits
=======================  ================  ==============================================================

8. Clock-Domain Crossings
=========================

8.1 Configuration
-----------------

CTRL.enable, ROW_WIDTH and FRAME_HEIGHT cross to ``clk`` as held data under a
four-phase request and acknowledge handshake (scheme ``qualified``). The
request and the acknowledge each pass a two-stage ``fbc_sync``. A register
write during a pending handshake is held and sent when the handshake
completes, with the latest values. The held data is never cleared
asynchronously, and only the request flop is reset. After release the reset
values are loaded into the held data while request and acknowledge are both
low. The fabric sends after ``hresetn`` is released, on each rise of "core
running" and after every write to CTRL, ROW_WIDTH or FRAME_HEIGHT, even a
write of the value already held. It loads a transfer only while it sees the
core running, and withdraws its request while it sees the core in reset,
because the core reset clears the core's side of the handshake and a
request left up would be taken after the release with values that later
writes have replaced. Writes during a core reset therefore go with the
resend on the rise of "core running".

8.2 Status
----------

Busy crosses as a level through a two-stage ``fbc_sync``. The core drives it
from a register that is 1 while an encoded frame is in progress, while any
block or beat is in flight, and while a frame completion has not yet been
acknowledged by the fabric. The last term keeps busy from falling before
FRAME_COUNT has taken the completion. Error events do not hold busy, because
they also occur while no frame is coded.

The size error, the frame error, the input stall (section 4.4) and frame
completion cross as four-phase request and acknowledge events, one event per
handshake, and the four kinds cross independently. The core keeps one
pending flag for each error kind and one for the input stall, so events of
one kind that arrive while one of that kind is crossing merge into one
event, which is sent once the handshake has completed. It counts pending
completions up to 255 and drops further ones. STATUS and FRAME_COUNT live in
the ``hclk`` domain.

8.3 Latency
-----------

The latencies of the crossings are given in the table below. They count
clock edges at the registers, at 8.333 ns (``clk``) and 20 ns (``hclk``), and
include the delay of each crossing, which the constraints bound at 8.0 ns.
At 140 MHz every ``clk`` step and the crossing bound (7.0 ns) are shorter, so
the figures bound both grades.
The difference between the two trees' insertion delays adds to them at the
ports, and the settling times of the Thebe-FBC Interface, section 5.4, cover
it.

=============================================  ========  ==================================================
Path                                           At most   Steps
=============================================  ========  ==================================================
End of a write's data phase to the core copy   53 ns     1 ``hclk`` to load the request, the crossing, 2
(no transfer pending)                                    ``clk`` stages and 1 ``clk`` capture
Core request to STATUS or FRAME_COUNT          68 ns     The crossing, 2 ``hclk`` stages and 1 ``hclk``
                                                         register
End of a stall cycle to STATUS bit 10          77 ns     The event register loads at the edge that
(no input stall crossing)                                ends the stall cycle and the request 1 ``clk``
                                                         later, then as above (8.333 + 68 = 76.3)
End of a stall cycle to STATUS bit 10          280 ns    The handshake in flight ends (202 ns), then as
(an input stall crossing)                                above (202 + 76.3 = 278.3)
Event handshake, request to next request       202 ns    Request and acknowledge, each rising and falling
of the same kind                                         through a crossing and two stages
Configuration handshake, load to next load     202 ns    As for an event
Release of ``rst_n`` to the valid core copy    126 ns    2 ``clk`` stages of ``u_core_reset_sync`` and 1
                                                         ``clk`` edge to raise "core running", the
                                                         crossing and 2 ``hclk`` stages, 1 ``hclk`` to load,
                                                         the crossing, 2 ``clk`` stages and 1 ``clk``
                                                         capture (25.0 + 48.0 + 20.0 + 33.0 = 126.0)
Core busy to STATUS bit 0                      57 ns     The busy register loads at the next ``clk`` edge,
                                                         then the crossing and 2 ``hclk`` stages (8.333 +
                                                         8.0 + 40.0 = 56.3)
=============================================  ========  ==================================================

A write that meets a pending configuration transfer waits for it, so it can
take up to about 255 ns to reach the core copy. No transfer is pending when
"core running" rises after a core reset, because the fabric loads none and
holds its request low while it sees the core in reset, so the release row
has no handshake to wait for. A read of STATUS returns bit 0 as the busy
synchronizer holds it at the end of the read's address phase. The Thebe-FBC Interface,
section 5, rounds these figures up to the settling times that a testbench
uses.

8.4 Core Running
----------------

"Core running" is a ``clk`` level that is 1 while the core is out of reset. It
reaches the fabric through a two-stage ``fbc_sync``, and its rise makes the
fabric send the configuration. While the fabric sees it low, the fabric
loads no configuration transfer and holds its request low. A core reset of
the minimum length keeps it low for at least 4 ``hclk`` periods, so the
fabric always sees it fall and withdraws its request before the core's
request synchronizer leaves reset.

8.5 Resets during a Crossing
----------------------------

What a reset on either side does to each crossing is given in the table
below. A reset can drop an event in flight but never create one, because
while ``fabric_rst_n_core`` is low the core clears its event requests and
pending events and raises none.

=============  ===============================================  ===============================================
Crossing       rst_n alone                                      hresetn alone
=============  ===============================================  ===============================================
Configuration  Core copy cleared and invalid. The fabric        Held data reloaded with reset values after
               withdraws its request, holds writes and sends    release and sent once. The core keeps its old
               the latest values on the rise of "core           copy until then.
               running".
Events         Requests and pending events cleared. An event    Requests, pending events and STATUS cleared.
               in flight can be lost.                           An event in flight can be lost.
Busy           Reads 0 within 3 ``hclk`` cycles.                Synchronizer cleared, valid after 2 cycles.
Core running   Falls, then rises after release.                 Synchronizer cleared. The fabric sends after
                                                                release anyway.
=============  ===============================================  ===============================================

The input stall crosses as the error events do. What each reset does to it
is given in the table below.

=============  ==================================================================
Reset          Input stall
=============  ==================================================================
rst_n alone    ``rst_n`` does not change STATUS bit 10. The core's event,
               pending flag and request are cleared, so a stall that has not
               yet crossed can be lost. A request that was up when ``rst_n``
               fell can still complete and set the bit, at most 68 ns after
               the fall. No event is raised while the core reset is asserted
               or before ``pix_ready`` has risen after its release (section
               4.4).
hresetn alone  STATUS bit 10 reads 0 from the assertion on, and a stall that
               has not reached STATUS is lost. An event whose next ``clk``
               edge finds ``fabric_rst_n_core`` low is dropped (section 4.4).
               ``fabric_rst_n_core`` falls with ``hresetn`` and rises two or
               three ``clk`` edges after it, and stall events from then on set
               the bit again.
Both           Both rows apply. The bit reads 0, and it can be set again only
               by a stall cycle after ``pix_ready`` has risen and whose event
               finds ``fabric_rst_n_core`` high.
=============  ==================================================================

A STATUS read in the first ``hclk`` cycle after ``hresetn`` rises returns 0
in bit 10. A read in the first ``hclk`` cycle after ``rst_n`` rises alone
returns the bit as it stood when ``rst_n`` fell, or 1 if a request that was
up then has completed.

Every crossing is constrained by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, at most 8.0 ns in the 120 MHz grade and 7.0 ns in
the 140 MHz grade. Each bound is below one ``clk`` period of its grade (8.333
and 7.143 ns), so held data settles before the synchronized request that
qualifies it can be seen.

8.6 Synchronizer MTBF
---------------------

Every synchronizer is two ``sg13g2_sdfrbpq_1`` in series on the receiving
clock, and the first stage has the rest of the period to resolve. The mean
time between failures of one synchronizer is

.. code-block:: text

   MTBF = exp(t_r / tau) / (T_w x f_clock x f_data)
   t_r  = T - t_cq - t_setup - setup uncertainty

The kit's Liberty gives no metastability figures, so tau and T_w were
measured by transistor-level simulation of the flop with the kit's models
(``make flop-tau``). tau is taken from the flop's master latch, whose two
nodes part at a constant rate over seven to ten decades of the data offset,
and is 109 ps at the slow corner (59 ps at the typical corner) for both
data edges. T_w, counted on both sides of the metastable offset, is 32 ps
for rising and 52 ps for falling data at the slow corner. A fit of the
clock-to-output delay over its first nanosecond gives 102 to 103 ps and up
to 81.4 ps, because the output stage still speeds up there. The figures
below take tau = 110 ps and T_w = 81.4 ps, the worse of each, with a
clock-to-output of 0.328 ns and a setup of 0.337 ns, the worse data edge at
the slow corner. The schematic netlist has no wiring capacitance on the
latch, which would raise tau by a few per cent, and mismatch was not
simulated.

A handshake level changes at most twice per handshake, and the
shortest handshake takes two periods of each receiving clock for each of
its four legs, 4 x 20 + 4 x 7.143 = 108.6 ns at 140 MHz (113.3 ns at 120
MHz), so a level changes at most 18.4 million times a second. A reset
release comes at most once per minimum reset length of 80 ns, and busy is
bounded by half the ``clk`` rate. The MTBF of each crossing at each grade is
given in the table below.

===============================================  ========  =======  =============  =============
Synchronizers                                    To        t_r      MTBF, 140 MHz  MTBF, 120 MHz
                                                           (ns)     (years)        (years)
===============================================  ========  =======  =============  =============
Configuration request, event acknowledges (5)    ``clk``   6.228    5.9e11         3.6e16
Core and fabric reset release (2)                ``clk``   6.228    8.6e11         5.0e16
Event requests, configuration acknowledge (5)    ``hclk``  18.735   3.9e61         3.9e61
Busy                                             ``hclk``  18.735   1.0e61         1.0e61
Core running                                     ``hclk``  18.735   5.8e61         5.8e61
===============================================  ========  =======  =============  =============

The resolution time into ``clk`` is that of the 140 MHz grade in the
``t_r`` column, and 7.418 ns at 120 MHz. The 14 synchronizers together
fail once in 9.2e10 years at 140 MHz and once in 5.6e15 years at 120 MHz.
The wire between the two stages is left out of ``t_r``. Each 0.1 ns that
it takes divides the MTBF by about 2.5.

9. Sizes and Margins
====================

9.1 Memories
------------

The memory sizes of both products are derived in the table below. In
``thebe_fbc`` every SRAM is a 512 x 64 single-port macro
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) of 784.48 x 191.34 um (150,102 um2).
In ``thebe_fbc_qhd`` the four row SRAMs are 1024 x 64 macros
(``RM_IHPSG13_1P_1024x64_c2_bm_bist``) of 784.48 x 336.46 um (263,946 um2),
as wide as the 512 x 64 and with every signal pin on the same long edge, and
the two packed-line SRAMs stay 512 x 64.

=================  ================  ==========================================  =================
Product            Memory            Need                                        Use
=================  ================  ==========================================  =================
``thebe_fbc``      Row SRAM (x4)     1080 pixels x 24 bits / 64 = 405 words      79% of 512
``thebe_fbc``      Packed-line (x2)  135 words x 128 bits / 64 = 270 words       53% of 512
``thebe_fbc``      Frame memory      1260 row pairs x 135 = 170,100 words        outside the block
``thebe_fbc_qhd``  Row SRAM (x4)     1440 pixels x 24 bits / 64 = 540 words      53% of 1024
``thebe_fbc_qhd``  Packed-line (x2)  180 words x 128 bits / 64 = 360 words       70% of 512
``thebe_fbc_qhd``  Frame memory      1280 row pairs x 180 = 230,400 words        outside the block
=================  ================  ==========================================  =================

The register file holds 18 x 88 = 1,584 flops, three blocks in flight.

9.2 Outline
-----------

The outline is an L around the overdrive block, which holds the north-east
quarter of the bounding box. The L is sized for 52% utilization:

.. code-block:: text

   A_L   = (A_cells + 6 x 150,102 um2) / 0.52
   A_box = 4/3 x A_L

Each quarter must be at least 1,000 um wide, for an SRAM strip of 784.48 um
and the pixel column of about 210 um. The west leg must be tall enough for
four strips and two channels of at least 80 um, that is 4 x 191.34 + 2 x 80 =
925.36 um plus halos. The box may be taller than wide if that serves the west
leg. The sign-off limit is the bounding box's ``die_area_um2``, and the
project's floorplan check measures the 52% over the L.

The outline figures are given in the table below. The estimate uses 650,000
um2 of cells. The measured row is the flat synthesis of the frozen RTL (commit
f7f5b46, four evaluators, slow corner), whose cell area is 1,522,738 um2 with
the six SRAMs. A square box of 3.90 mm2 would have 988 um quarters, so the box
is made 2,000 um wide, which also gives the row channels the most height the
area allows. The height is rounded up to a whole micron.

==================  ==============  ==============  =====================  =====================
Basis               A_cells (um2)   A_L (mm2)       A_box (mm2)            Box (um)
==================  ==============  ==============  =====================  =====================
Estimate            650,000         2.98            3.98                   2,000 x 1,988
Measured, frozen    622,124         2.928           3.904                  2,000 x 1,953
==================  ==============  ==============  =====================  =====================

The box is therefore 2,000 x 1,953 um, a ``die_area_um2`` of 3,906,000, and
the L is 2,929,500 um2. The RTL is frozen at commit f7f5b46, and the outline
stays fixed from then on. A later change of the RTL needs a reason from a
report, a review or a failing test. One such change, the five-entry skid
buffer and the settings latched at the accepted ``pix_sof`` (commit b980f3e,
from a review), raised the synthesis area to 1,538,816 um2, which is 52.5% of
the fixed L.

The outline of ``thebe_fbc_qhd`` is derived in section 18.4 and its regions
in section 18.5.

9.3 Regions
-----------

The regions are laid out from the data flow, as the table below gives. The
SRAMs are horizontal strips (R0 or MX), because their power pins run
vertically on Metal4 and are crossed by Metal5 straps.

==========================  ======================================================================
Region                      Contents
==========================  ======================================================================
West leg                    Four row SRAMs as two pairs against its east side, pixel pins and
                            input logic in a column of about 210 um along the west edge
South leg, west half        Transform along its north edge, register file at the centre,
                            evaluators around it, level search beside it
South leg, east half        Packer on its west side, the two packed-line SRAMs as a facing pair
                            in its north part, drain and frame-memory pins along the east edge,
                            AHB slave near the south edge
North-east quarter          Placement and routing blockage on every layer, left free in the LEF
==========================  ======================================================================

No SRAM stands over the register file and its evaluators, so their read buses
route on Metal2 to Metal5 instead of sharing Metal5 with the SRAM read paths.

9.4 Channels
------------

Each SRAM's pin edge faces a channel that holds its capture and write
registers. The upper row pair and the packed-line pair face each other across
their channel. In the lower row pair only the upper SRAM (``u_row_sram_2``)
faces the channel, and the lowest SRAM (``u_row_sram_3``, R0) turns its pins
south to the north edge of the south leg, where the transform that reads it
stands. A row-SRAM channel with both SRAMs facing it carries about 212 signals
out of its west end (two 64-bit read buses, the 64-bit write bus, address and
controls). On the two horizontal signal layers that cross it (Metal3 and
Metal5, pitch 0.42 um) this is 106 tracks each, or 44.5 um at full use. At
about 65% track use, with Metal5 shared by the power straps, it becomes about
70 um. Each channel is therefore at least 80 um wide. In the fixed outline
each row channel is 98.5 um, the packed-line channel 90.72 um and the pixel
column about 215 um.

With both lower SRAMs facing their channel, global routing found 23 to 79
gcell edges over the derated track capacity at the channel's west mouth,
where its wires turn south through the pixel column, against about 26 wires
on each 7.2 um edge for 21 to 23 derated tracks. With ``u_row_sram_3`` facing
south, half of those wires leave the channel downward instead (run record
06).

9.5 Timing Budget
-----------------

The SRAM read sets the structure of the row buffer. The budget at the slow
corner is given in the table below for both grades of ``thebe_fbc``, from the
512 x 64's clock-to-DOUT of 6.42 to 6.73 ns, and for the 1024 x 64 row SRAMs
of ``thebe_fbc_qhd`` at 120 MHz, from 7.27 to 7.58 ns (slow-corner Liberty of
the PDK, 5% derate applied). The derivative's packed-line SRAMs are
512 x 64 and take the 120 MHz columns.

=======================================  =========  =========  =========  =========  =========  =========
Item                                     120 MHz    120 MHz    140 MHz    140 MHz    1024 x 64  1024 x 64
                                         best pin   worst pin  best pin   worst pin  best pin   worst pin
=======================================  =========  =========  =========  =========  =========  =========
Period                                   8.333      8.333      7.143      7.143      8.333      8.333
Setup uncertainty                        -0.250     -0.250     -0.250     -0.250     -0.250     -0.250
Scan-flop setup                          -0.330     -0.330     -0.330     -0.330     -0.330     -0.330
Clock-to-DOUT x 1.05                     -6.741     -7.067     -6.741     -7.067     -7.638     -7.959
Left for the wire to the capture flop    1.012      0.686      -0.178     -0.504     0.115      -0.206
=======================================  =========  =========  =========  =========  =========  =========

At 140 MHz nothing is left before the SRAM clock's advance, so the advance
carries the read. The row SRAMs of the derivative leave +0.12 to -0.21 ns at
120 MHz, so the advance carries their read as well. A 140 MHz grade of the
derivative would leave -1.08 to -1.40 ns and is not offered. Each DOUT bit
is captured by a register placed within about 100 um of its pin, with no
logic before it, and every path group must keep the bar of its grade,
+0.36 ns at 140 MHz and +0.42 ns at 120 MHz (section 9.7).

The SRAM clock pins are tapped ahead of the mean register clock arrival.
The advance adds to every DOUT path and takes the same time from every
path into the SRAM's inputs. The window that it must land in was measured
on the first layout at 7.143 ns (run record 13, attempt A), whose taps
landed 0.49 to 1.11 ns ahead, as the table below gives. The read slack at
the clock-tree stage ran 0.29 to 0.40 ns below the advance, and routing
moved it by up to 0.05 ns. The input paths with the least slack are the
line SRAMs' enables (``A_MEN``), which the hold decision reaches through
about ten gates.

===================================================  ===============  ===============
Bound                                                Row SRAMs        Line SRAMs
===================================================  ===============  ===============
Read: advance less slack, clock-tree stage           0.31 to 0.40     0.29 to 0.31
Read: routing                                        0.05             0.00
Read: bar of section 9.7                             0.36             0.36
Read: allowance for the sign-off extraction          0.05             0.05
Least advance                                        0.86             0.72
Input setup: slack plus advance, clock-tree stage    2.80 (row 0)     1.78
Input setup: bar of section 9.7                      0.36             0.36
Most advance                                         2.44             1.42
===================================================  ===============  ===============

The taps therefore aim at 1.1 ns, inside both windows, and must land within
0.15 ns of it. That keeps 0.09 ns from the least advance of the row SRAMs
and 0.17 ns from the most advance of the line SRAMs. The input hold paths
gain the advance, and the DOUT hold paths at the fast corner lose about
half of it. They kept 1.59 ns or more at an advance
of 1.03 to 1.15 ns (attempt D).

The aim can be met only where a clock can reach the SRAM 1.1 ns ahead of
the registers. A tap taken from the tree's own upper nets landed up to 0.6
ns short on the far row SRAMs, whose clock pins lie about 1.9 mm of wire
from the clock port, because the registers' mean arrival was only 1.83 ns
while a chain of repeaters to those pins takes about 1.3 ns (attempts A to
C). The layout therefore gives the taps a root of their own on the earliest
tree net, and delays the trunk of the register tree below that net by
buffer stages until the latest tap can lead by the aim. Eight stages raised
the mean register arrival from 1.83 to 2.54 ns. Port budgets count from the
register nearest the mean arrival, so the added insertion delay costs them
nothing, and at 5% derate it costs a register-to-SRAM path about 0.04 ns.
Only the ``scan_en`` crossing into the ``hclk`` registers counts it, since
its bound starts at the port's arrival (section 16.3).
Each tap's chain is then padded with buffer stages beside the tap until it
lands on the aim (section 11).

The taps of ``thebe_fbc_qhd`` are built by the same method, and their window
is derived in the same way in the table below. No layout of the derivative
has been measured yet, so its read and input-setup rows are those of
attempt A moved to 8.333 ns. The longer period gives every path 1.190 ns
more, and the read of the row SRAMs gives back 0.90 ns because the 1024 x 64
reads later (7.27 against 6.42 ns and 7.58 against 6.73 ns, with the
derate). These rows are estimates until the derivative's clock-tree stage
reports them. The routing and extraction rows are those of release 3.0.

===================================================  ===============  ===============
Bound, ``thebe_fbc_qhd`` at 8.333 ns                 Row SRAMs        Line SRAMs
                                                     (1024 x 64)      (512 x 64)
===================================================  ===============  ===============
Read: advance less slack, clock-tree stage           0.02 to 0.11     -0.90 to -0.88
Read: routing                                        0.05             0.00
Read: bar of section 9.7                             0.42             0.42
Read: allowance for the sign-off extraction          0.05             0.05
Least advance                                        0.63             none (-0.41)
Input setup: slack plus advance, clock-tree stage    3.99 (row 0)     2.97
Input setup: bar of section 9.7                      0.42             0.42
Most advance                                         3.57             2.55
===================================================  ===============  ===============

The least advance of the row SRAMs, 0.63 ns, equals the shortfall of the
budget's worst pin (0.21 ns, before the wire) plus the bar (0.42 ns), as it
did in release 3.0 (0.50 + 0.36 = 0.86 ns), so the derivative needs less
advance than release 3.0. The worst pin is taken at the slowest clock edge
(0.595 ns) and the largest load (64 fF) of the Liberty table, which leaves
room for the wire. At an edge of 0.107 ns and a load of 10 fF the 1024 x 64
reads in 7.35 ns, 0.23 ns sooner.

The taps of the derivative therefore aim at 0.9 ns and must land within
0.15 ns of it, the tolerance of release 3.0, whose taps landed within
0.09 ns of their aim (run record 13). The lowest landing, 0.75 ns, keeps
0.12 ns above the least advance of the row SRAMs, and the highest, 1.05 ns,
stays 1.50 ns below the most advance of the line SRAMs. The aim sits near
the low end of the window, as in release 3.0, because a larger advance costs
trunk delay and fast-corner hold. Each 0.1 ns of it takes about one more
buffer stage on the trunk (eight stages added 0.71 ns), which raises the
``clk`` insertion that section 11 bounds, and the DOUT hold paths at the
fast corner lose about half of it. In the estimate's box (section 18.4) the
clock pins of the upper row pair stand about 350 um further north than in
``thebe_fbc``, so the bare tap chains of the derivative are longer and use
more of that bound. The clock-tree stage of the derivative confirms the aim.

The SRAM inputs of the 1024 x 64 have the same setup and hold as those of
the 512 x 64 in the Liberty of the PDK. They are given in the table below
for edges of 8 ps at the clock and at the input, and along equal edges up to
0.11 ns they change by at most 0.06 ns. Seen from the launching register's
clock, the advance adds to the setup and is taken from the hold. The 5%
derate acts on the whole register trunk (about 2.6 ns at slow) and the
whole tap chain (about 1.7 ns), since they part at the tap root, so it
widens the advance by about 0.2 ns for setup and narrows it by as much for
hold at the slow corner. At the fast corner the clock cells run at about
half their slow delay, so the lowest landing of 0.75 ns is about 0.37 ns
there, and the derate takes about 0.1 ns of it. The table therefore gives
the setup with 1.25 ns (highest landing plus derate), the hold with
0.55 ns at slow and the hold with 0.27 ns at fast. ``A_BM``, ``A_DLY`` and
the BIST inputs are tied and not timed.

======  ==========  ==========  ==========  ==============  ==============  ==============
Pin     Setup,      Hold,       Hold,       Setup with      Hold with       Hold with
        slow (ns)   slow (ns)   fast (ns)   1.25 ns, slow   0.55 ns, slow   0.27 ns, fast
======  ==========  ==========  ==========  ==============  ==============  ==============
A_ADDR  -0.59       0.85        0.34        0.66            0.30            0.07
A_DIN   -0.82       1.05        0.41        0.43            0.50            0.14
A_MEN   0.46        0.38        0.18        1.71            -0.17           -0.09
A_WEN   0.45        0.38        0.18        1.70            -0.17           -0.09
A_REN   0.13        0.42        0.19        1.38            -0.13           -0.08
======  ==========  ==========  ==========  ==============  ==============  ==============

With the hold uncertainty of 0.05 ns and the margin of 0.020 ns (section
9.6), the write data (``A_DIN``) need a path of at least 0.57 ns from the
clock of their register in ``u_pixel_in`` at the slow corner when the
advance lands lowest, and the addresses 0.37 ns. At the fast corner they
need 0.21 and 0.14 ns, against a scan flop's clock-to-output of at least
0.12 ns there, and the enables keep only about 0.02 ns before any path
delay. The hold repair is therefore expected to pad write-data and address
bits whose register stands near its pin, at both corners. The figures
above are estimates from the release 3.0 tree. The derivative's clock-tree
stage reports the hold of every SRAM input pin at both corners with the
taps where they land, and sign-off checks the final layout.

Hold at the fast corner is checked across the landing window. The DOUT paths
are checked with the aim plus the landing error (1.05 ns), where they lose
most, and the SRAM inputs with the aim less the error (0.75 ns), where they
gain least. At the fast corner the 1024 x 64 reads 0.32 ns later than the
512 x 64 (2.64 to 2.80 ns against 2.32 to 2.48 ns), and the highest landing
is 0.10 ns below that of release 3.0, so the DOUT hold paths of the row
SRAMs should keep more than the 1.59 ns of attempt D, which the derivative's
layout must show.

The register-file read (entry flop, 18-to-1 select, bus, evaluator input
register) must complete in one cycle and is estimated at 3.3 to 3.5 ns with
the register file amid its evaluators, which leaves about 3.2 ns of the
7.143 ns period and about 4.4 ns of the 8.333 ns period. In the derivative
the register file and its evaluators again stand in the south leg clear of
every SRAM (section 18.5), so the read keeps its structure. The evaluators
and the packer register their inputs before any logic (``in_*``). The port
paths keep their structure at 140 MHz, since every output is driven from a
register and the external delays stay those of the 120 MHz grade. The
derivative has the ports, pin sides, external delays and clock of
``thebe_fbc`` at 120 MHz. The time that each port leaves inside the period
at the slow corner is given in the table below, before the register's
clock-to-output (about 0.42 ns) or setup (about 0.33 ns).

================  ===========  ===========  =========  ==========
Port group        Delay (ns)   120 MHz and  140 MHz    Direction
                               derivative
================  ===========  ===========  =========  ==========
Pixel             3.3          4.78         3.59       in and out
Frame memory      4.2          3.88         2.69       in and out
AHB-Lite          9.0          10.40        10.40      in and out
Test (func)       2.0          6.08         4.89       in and out
================  ===========  ===========  =========  ==========

Placed timing at the slow corner, with scan flops, clock gates, variation
and uncertainty, must be within 5% of the period (worst slack no worse than
-0.36 ns at 140 MHz, and -0.42 ns in the derivative at 120 MHz) before
routing begins.

9.6 Hold Margin
---------------

Every hold and removal check must have at least 20 ps of slack at sign-off,
at the slow and the fast corner and in both modes, on top of the clocks' hold
uncertainty. The margin is made of two parts, as the table below gives.

==================================================================  ========
Part                                                                Margin
==================================================================  ========
Timing model against flat timing at the ports                       10 ps
Clock driver and slew at ``clk`` and ``hclk`` in the chip           10 ps
Hold margin at sign-off                                             20 ps
==================================================================  ========

The block's ``set_driving_cell`` stands in for the chip's clock drivers,
and the model's tolerance is that of the Thebe-FBC Integration Notes,
section 2.4.

The layout repairs hold in both modes at both corners in one session. It
aims at 60 ps after the clock tree and on the global routes, and mends only
the endpoints under the aim. Detailed routing takes part of that back, so an
ECO on the routed layout repairs every endpoint under 60 ps on the
layout's own extraction, scaled to each corner as sign-off scales its
extraction (capacitance times 1.12 at the slow corner and 0.88 at the fast
one). The aim is made of the parts in the table below. The difference is
measured at the fast corner, where hold binds, on each final layout by
``make hold-correlation`` (run record 08). At the slow corner the worst
hold is above 0.2 ns.

======================================================  ========
Part                                                    Aim
======================================================  ========
Hold margin at sign-off (above)                         20 ps
Largest difference to sign-off, releases 4.0 and 4.1    26 ps
Allowance for layouts not measured                      10 ps
ECO aim, rounded up to 5 ps                             60 ps
======================================================  ========

The difference is taken at each endpoint under 0.2 ns at sign-off. Up to
release 4.0 the flow's extraction left the cut layers without resistance,
and over the closure layouts of release 1.1 the difference ranged from 35 to
82 ps, which set an aim of 115 ps. Since release 4.0 every extraction of the
flow sets the cut layers to the technology's resistance, as the sign-off
extraction does (section 11). On the final layouts of release 4.0 the largest
difference at an endpoint under 0.2 ns was 10.3 ps on ``thebe_fbc`` and
11.7 ps on the derivative. A first aim of 45 ps taken from those figures
failed ``make hold-correlation`` on a closing layout of release 4.1, where the
derivative's output ``ahb_hrdata[3]`` read 25.4 ps apart (7.0 ps at most on
``thebe_fbc``), so the aim takes the largest difference of both releases and
hold cells are added only for the margin that sign-off needs. The largest
differences come from ports, whose budgets count from the register nearest
the mean clock arrival, which each extraction picks for itself. A
layout that reads under the margin at sign-off fails the sign-off goal on
hold. Scan chains are ordered by clock leaf once the tree is built, so that a
shift between neighbours seldom crosses leaves (section 12).

The planned trees of ``scan_en`` and the resets are dont_touch, so the
repairs cannot add hold delay on them. The trees stage therefore gives the
reset inputs their hold delay at the root, with room for this aim (section
16.3).

9.7 Power and Area
------------------

The power and area goals were set by release 1.1, which recovered power and
area on the design of release 1.0 with the same function, outline, clocks,
modes and port budgets. The 140 MHz grade keeps the energy per block of
release 2.x, so its power goal scales with the clock. The derivative takes
the goals of ``thebe_fbc`` with what its larger row SRAMs and box add. Every
figure counts the spare cells of section 15 and the planned trees of section
16. The goals of the three sign-off configurations are given in the table
below. ``thebe_fbc_140`` and ``thebe_fbc`` (both grades) judge the same
layout, and ``thebe_fbc_qhd`` judges its own.

=====================  ======================  ================  ==================================================
Configuration          Figure                  Bound             Derivation
=====================  ======================  ================  ==================================================
``thebe_fbc_140``      Setup (func, slow)      at least          5% of the 7.143 ns period, in every path group
                                               +0.36 ns          of ``make path-groups``
``thebe_fbc_140``      ``power_mw``            at most 54.6 mW   46.8 x 140/120, rounded down, on the bench's
                                                                 workload run at 7.143 ns, typical corner
``thebe_fbc``          Setup (func, slow)      at least          5% of the 8.333 ns period, in every path group
                                               +0.42 ns
``thebe_fbc``          ``power_mw``            at most 46.8 mW   5% below release 1.0 (49.354 mW, so 46.886),
                                                                 rounded down, on the workload run at 8.333 ns
Both grades            ``cell_area_um2``       at most           5% below release 1.0 (852,151 um2, so 809,543),
                                               809,500 um2       rounded down, spares, trees and ties counted
``thebe_fbc_qhd``      Setup (func, slow)      at least          5% of the 8.333 ns period, in every path group
                                               +0.42 ns          of ``make path-groups``
``thebe_fbc_qhd``      ``power_mw``            at most 52.4 mW   46.8 mW, plus 4.85 mW for the row SRAMs and
                                                                 0.72 mW for 2.5% more cells (below), rounded up,
                                                                 on the workload run of 1,440-pixel rows at
                                                                 8.333 ns, typical corner
``thebe_fbc_qhd``      ``cell_area_um2``       at most           809,500 um2 plus 2.5% (829,738) for a box about
                                               830,000 um2       1.14 times longer per side, rounded up, spares,
                                                                 trees and ties counted
All three              Hold and removal        at least          the hold margin of section 9.6, in both modes
                                               +0.020 ns         at the slow and the fast corner
All three              ``bench_block_cycles``  at most 8.0       one block per 8 cycles (section 7.6), on rows
                                                                 of 1,440 pixels in ``thebe_fbc_qhd``
All three              ``ir_drop_pct``         at most 1.5%      the block's share of the 3% (section 10). The
                                                                 locked limit of each configuration stays 3%
=====================  ======================  ================  ==================================================

Release 4.1 sets tighter goals in each sign-off configuration, 5% under
the power and 1% under the cell area of release 4.0 on the same workload and
method, rounded down, as the table below gives (section 19). The bounds of
the table above stay in the locked limits.

=====================  ==================  =================  ===============================================
Configuration          Figure              Release 4.1 goal   Release 4.0 (record run of commit 96d62e9)
=====================  ==================  =================  ===============================================
``thebe_fbc_140``      ``power_mw``        at most 50.1 mW    52.775 mW
``thebe_fbc``          ``power_mw``        at most 43.1 mW    45.373 mW
``thebe_fbc_qhd``      ``power_mw``        at most 46.4 mW    48.850 mW
Both grades            ``cell_area_um2``   at most 798,800    806,884 um2
``thebe_fbc_qhd``      ``cell_area_um2``   at most 805,000    813,149 um2
=====================  ==================  =================  ===============================================

The power goal of the derivative adds to that of ``thebe_fbc`` what its
SRAMs and cells take at full duty. At one block per 8 cycles the row SRAMs
take six reads and six writes a slot, and 120 MHz gives 15 million slots a
second. With the typical energies of the PDK's Liberty (68.90 pJ a read and
80.02 pJ a write for the 512 x 64, 91.83 and 110.92 pJ for the 1024 x 64),
the row SRAMs take 13.40 mW in ``thebe_fbc`` and 18.25 mW in the derivative,
4.85 mW more. The packed-line SRAMs, at two reads and two writes a slot,
take 4.47 mW in both. The logic and clock of ``thebe_fbc`` therefore have
46.8 - 13.40 - 4.47 = 28.9 mW of its goal, and 2.5% more cells add 0.72 mW
to that. The sum is 52.37 mW, and the goal is 52.4 mW. The idle clock edges
and the leakage of the larger macros add under 0.05 mW, which is left out.
The SRAMs of ``thebe_fbc`` took 14.85 mW on its workload (run record 08),
below their full duty of 17.87 mW, so the goal does not rest on the share
that the workload happened to use.

The cell-area goal allows 2.5% for the derivative's box, whose sides are
about 1.14 times those of ``thebe_fbc`` (5.12 against 3.91 mm2, section
18.4), so the clock tree, the planned trees and the repair buffers span
longer wires. Trial synthesis put the derivative's standard cells only
1,641 um2 above those of ``thebe_fbc`` (section 18.6).

Every target of release 1.0 stays: both modes at the slow, typical and fast
corners, the port budgets of section 3 and the outline of section 9.2. The
workload is the bench's ``workload`` run on the test inputs of release 1.0.
The derivative keeps these targets with its own outline (section 18.4), and
its workload run codes a frame of 1,440-pixel rows.
The SRAMs are enabled only on an access that the data flow needs, which
``make sram-duty`` checks. The spare gates have constant inputs and take
leakage only, while the spare registers are clocked and add to the clock
network's power.

10. Power Grid and Pins
=======================

Signals use Metal1 to Metal5. The grid uses Metal5 (horizontal) and TopMetal1
(vertical), with macro grids over the SRAMs and the block's supply pins on
TopMetal1. No shape is drawn on TopMetal2, which belongs to the chip. The pins
are placed on the edges given in section 3. A metal-only change keeps to the
signal layers and leaves the grid as it is (section 15.5).

The TopMetal1 straps stand in pairs every 100 um, VSS first and VDD 8 um
east of it, each 4 um wide, the first VSS strap 70 um from the block's west
edge. A pair drops a via stack to every Metal1 rail beneath it, which takes
about a fifth of the horizontal tracks from Metal2 to Metal5 along the pair.
The offset keeps every pair at least 30 um away from the west mouths of the
row channels, through which every wire of a channel turns.

The static IR drop of 3% per rail is shared with the chip, because the two
drops add. The block takes 1.5% (18 mV at 1.20 V), measured from the
crossings of the chip's TopMetal2 straps with the block's TopMetal1 straps to
the cell pins. The figure assumes a TopMetal2 strap of each net every 100 um
across the block, as the Thebe-FBC Integration Notes, section 7, state, and
the IR-drop check feeds the grid at exactly those crossings.

11. Clock Tree
==============

Each clock tree starts at its pin on the south edge. Each of the 18
register-file entries has its own ``fbc_clock_gate``
(``u_regfile.gen_entry[i].u_clock_gate``). Its enable is the write hit of the
one port that writes the entry (section 1) while ``hold`` is 0.

Pipeline registers with a plain enable are left to synthesis to gate.
Synthesis puts at most eight register bits behind one gate, the Liberty
fanout limit. The netlist of release 4.1 has 991 gates for 5,740 register
bits (933 gates for 5,415 bits on 72 enables in release 1.1). A gate clocks
on every edge whatever its enable, and in release 1.0 each had a root and a
leaf buffer behind it. The scan stage of the layout merges the gates of one
enable, eight at a time in the order of their names, so that one gate
drives up to 64 bits: 171 gates, 189 in all with the register-file entries
in release 4.1 (159 and 177 in the scan stage of the sign-off run of commit
f880aa2). The merge comes before placement, so that
the net of each merged gate pulls its registers together. The names mostly
follow the register bits, but a merged gate of an enable that several units
share can serve registers far apart: 9 of the 158 merged gates of release
1.1 have a register over 600 um away, where the tree builds the levels that
the distance needs. Merging by place after global placement gave 218 gates
and took more power and area (run record 08). Synthesis ties the test enable
of its gates low, and the scan stage connects it to ``scan_en``. This needs
a synthesis setting for the reset inputs (Tools, section 3), and without it
almost no pipeline register is gated. Every gate is ``sg13g2_slgcp_1`` with
its test enable driven by ``scan_en`` in the final layout, through a branch
of the ``scan_en`` tree that is built again once the clock tree stands
(section 16.2). Leaf clusters of the tree span up to 120 um, with eight pins
at most. The spare registers hang on ungated leaves (section 15.5).

The SRAM clock pins are tapped early (section 9.5). The taps hang on a
root buffer of their own, beside the driver of the earliest uninverted net
of the ``clk`` tree, and the trunk below that net is delayed by buffer
stages until the latest tap can lead the registers by the aim. Each tap's
chain has one repeater for every 400 um from the tap root and padding
stages beside the tap, and the stage tries the padding that the chain's
lateness calls for with one stage more and one less. A tap that the setup
repair has moved out of the tolerance is driven again before hold is
repaired.

The tree is balanced on the placement estimate, which misses the routed
delay of each tree stage by 5 to 14 ps either way, so the spread of the
register arrivals grows over the 15 to 17 stages of a path. Two stages after
routing even the register arrivals, the clock balance stage and the clock
trim stage. Each of their rounds resizes tree cells, routes the touched nets
again and is judged on OpenROAD's extraction of the routed DEF, which takes
the technology's cut resistance and, scaled to the corners as sign-off
scales it, gives every register clock arrival of the sign-off extraction
within 0.1 ps. The layout tool's own extraction read them 12 ps later on
average and up to 22 ps apart, and the balance that it steered left 0.163
and 0.191 ns of skew on the sign-off extraction of release 4.1's closing
layouts (run record 20).

The clock balance stage takes each register clock pin to within 50 ps of a
fixed middle (60 ps up to the closing run of release 4.1, whose
``thebe_fbc`` layout kept 0.164 ns of skew with it, run record 18), the
middle of the range that holds 98% of the pins before the stage, which
keeps the mean arrival and with it the SRAM advance. Tree cells are resized
from the leaf up, the lowest level that helps first, each size judged on
the registers below the cell, and a cell that no size brings into the
window is moved onto a nearer net of the same gate and inversion within
200 um, each cell once. It takes up to twelve rounds, or until the routed
spread is 0.14 ns or less, and keeps the best round.

A new size also changes the load on the net that drives the cell, and with
it the arrivals below every other load there, so the balance stage's
routed rounds miss their own estimate by up to 0.06 ns. The clock trim
stage starts from the balance stage's best round and judges each size on
every register below the driving net, which brought the routed rounds
within 0.02 ns of the estimate in the trials. Its window is 70 ps either
side of the middle of the present 98% range, taken again each round, and
of the sizes that help it takes the smallest that gives at least half of
the best gain: judged so from the routed tree with a 50 ps window,
``thebe_fbc``'s clock cells grew by 3,133 um2, where its cell-area goal
left 1,879 um2 (run record 20).
Where every register of a clock gate lies on one side of the middle and
some lie out of the window, the gate itself is moved onto an ungated net of
the same inversion within 200 um whose arrival brings them to the middle.
The trim stage takes up to eight rounds, or until the routed spread is
0.145 ns or less, 15 ps under the target for the ECO and final stages,
and keeps the best round. Those stages reroute nets beside the tree and
moved its spread by 0 to 3 ps in most trials, but by 12 ps on the
derivative with an earlier version of the ECO (run record 20). Both
stages leave the taps, the trunk delay stages and the SRAM clock pins as
they are.

The tree targets at the slow corner are given in the table below, and the
clock-tree stage reports each clock and each SRAM against them. Skew is the
spread of the late arrivals over the register clock pins, and insertion is
the mean arrival, midway between early and late, from which the port
budgets count. ``make clock-tree-report`` holds both the clock-tree stage's
figures, on the placement estimate, and those of the final layout with the
sign-off run's extraction at the slow corner to the targets, and fails
where either misses one.

==============  ================  ===============================================
Target          Bound             Derivation
==============  ================  ===============================================
``clk`` skew    at most 0.16 ns   The tree builder's bound of 0.15 ns, with the
                                  5% late derate that the reported arrivals
                                  carry. It is 2.2% of 7.143 ns, which the paths
                                  keep above the bar of section 9.7
``clk``         at most 3.0 ns    The ``scan_en`` crossing into ``hclk`` counts
insertion                         it (section 16.3). It kept 1.51 ns above the
                                  bar at an insertion of 2.34 ns (run record 13,
                                  attempt E), so 3.0 ns leaves 0.85 ns of that
SRAM advance    1.1 +/- 0.15 ns   Section 9.5. The trunk delay sets the
                                  insertion that the taps need, which followed
                                  the latest bare tap chain (1.37 to 1.55 ns)
SRAM advance,   0.9 +/- 0.15 ns   Section 9.5, the aim of ``thebe_fbc_qhd``,
derivative                        whose other targets are those above
``hclk`` skew   at most 0.16 ns   As for ``clk``
``hclk``        at most 1.5 ns    The ``hclk`` port budgets count from the mean
insertion                         arrival and its crossings ignore clock latency,
                                  so it is bounded only loosely
==============  ================  ===============================================

12. Test
========

The design is fully scanned, and every flop is a scan flop. Nine chains are
stitched by location after global placement: chains 0 to 7 on ``clk`` with
about 930 flops each, and chain 8 on ``hclk`` with about 135. Once the clock
tree is built, each chain keeps its flops and ports and is ordered again
leaf by leaf of the tree, nearest first, with each synchronizer pair kept
together and no chain ending on a synchronizer's first stage. In the RTL
``scan_in`` is unread and ``scan_out`` is tied to 0. ``scan_mode`` bypasses
the reset synchronizers and ``scan_en`` enables every clock gate. The spare
registers are in no chain until a change links one in (section 15.5). The
chain lengths of the final layout are given in the Thebe-FBC Integration
Notes, section 9.

13. Verification
================

13.1 Reference Model
--------------------

``model/thebe_fbc_model.py`` is the bit-exact model of sections 5 and 6. It
needs only the Python 3.11 standard library, and its functions are given in
the table below.

===================================================  ===============================================
Function                                             Result
===================================================  ===============================================
``ycocg(r, g, b)``                                   (Y, Co, Cg)
``transform_block(top, bottom)``                     Six entries of eight coefficients
``entry_bits(entry)``                                88-bit register-file image of an entry
``encode_block(top, bottom)``                        (level, 128-bit word)
``unpack_word(word)``                                (level, widths, rounded coefficients)
``two_round_level(fits, E)``                         Level found by the two-round search
``encode_frame(rows, W, H, product)``                Beats as (``fm_addr``, ``fm_last``, word)
===================================================  ===============================================

A block is given as two lists of eight (R, G, B) tuples. ``check`` runs the
self-checks and exits with 1 on any failure. ``check --corrupt-table`` swaps
levels 7 and 8 of the table so that the table and fit checks fail, which
shows that the checks can fail. ``encode PIXELS W H BEATS`` codes a pixel file
into a beat file, and ``cases`` writes the test cases. Both take ``--product
qhd`` for the frame limits and ``fm_addr`` stride of thebe_fbc_qhd (180 words
per row pair), and thebe_fbc is the default.

The self-checks are given in the table below, with the result of
``check`` (4,000 sampled blocks and 137 extreme ones, seed 1).

==============================  ==========================================  ======
Check                           Scope                                       Result
==============================  ==========================================  ======
Reference block                 Hand-derived coefficients of one block      pass
Table monotone                  48 coefficient columns over 16 levels       pass
Search on monotone patterns     16 patterns x 13 values of E                pass
Coefficient range               Every coefficient within +-1020             pass
Level 0 fits                    Largest payload seen 52 bits (bound 60)     pass
Fit monotone in level           Every block                                 pass
Two-round search                Equal to exhaustive for E = 4 to 16         pass
Pack and unpack                 Word decodes to its own coefficients        pass
==============================  ==========================================  ======

13.2 Test Cases
---------------

``model/make_cases.py`` writes the test cases into ``tests/cases/``. The
workload image is 1080 x 16 pixels, a mix of flat areas, gradients, colour
bars, noise of graded amplitude, text-like strokes and smooth shapes, with
three row pairs darkened so that the fine levels occur. Its files are given
in the table below.

=======================  ====================================================================
File                     Content
=======================  ====================================================================
workload_pixels.hex      One ``pix_data`` value per line (12 hex digits) in input order,
                         ``pix_sof`` on the first line
workload_beats.hex       One beat per line (40 hex digits): bit 146 ``fm_last``, bits
                         145:128 ``fm_addr``, bits 127:0 ``fm_data``
workload_levels.txt      Chosen level of each of the 1080 blocks, as a histogram
=======================  ====================================================================

The level histogram of the workload image is given in the table below.
Levels 0 to 2 cannot occur (section 5.8).

=====  ======
Level  Blocks
=====  ======
3      2
4      7
5      84
6      47
7      3
8      241
9      11
10     101
11     188
12     32
13     105
14     176
15     83
=====  ======

Note that white and other bright flat areas are coded at level 5. A Y DC of
254 or 255 rounds to 64 at shift 2, which needs 8 bits, so such a block fits
no level with a DC shift below 3.

The workload of thebe_fbc_qhd is written by ``make_cases.py --product qhd``
into ``tests/cases/qhd/``. It repeats the regions of the image above over rows
of 1440 pixels, so its 1440 blocks reach row-SRAM words 512 to 539. ``make
cases`` writes the files of both products, and ``make cases-check`` compares
them with the committed ones.

14. Release 1.2 as a Functional ECO
===================================

Release 1.2 (commit 5ea5dfa) was made by the method of this section, a
functional ECO on the routed layout of release 1.1 (commit 9f9d161).
Release 2.0 takes the change into the RTL, the constraints and the
testbench, and lays the block out afresh. The ECO's patches, layout stage
and sign-off configuration therefore stand at commit 5ea5dfa only. The
figures of this section are those of release 1.2.

14.1 Change
-----------

Release 1.2 added STATUS bit 10 (section 4.4) to the routed layout of
release 1.1. The RTL, constraints, testbench and layout scripts of release
1.1 stayed as they were, so ``make`` still rebuilt its final database. The
change was a set of patches that ``make`` applied to a copy of the sources:
the RTL patch, a constraints patch that added the new synchronizers' first
stages to the crossing bounds of both modes, and a testbench patch with the
tests of the new bit. The RTL patch added the registers in the table below.

==============================================  =====  ==========================  =========================================
Register                                        Clock  Reset                       Function
==============================================  =====  ==========================  =========================================
``u_pixel_in.ready_seen_q``                     clk    Core                        ``pix_ready`` risen since the core reset
``u_pixel_in.evt_input_stall``                  clk    Core                        Input-stall event, one per stall cycle
``u_cdc.input_stall_pending_q``                 clk    Core, and cleared at an     Pending stall while one crosses
                                                       edge while the fabric
                                                       reset is seen in ``clk``
``u_cdc.input_stall_req_q``                     clk    As above                    Request of the four-phase handshake
``u_cdc.u_sync_input_stall_ack`` (two stages)   clk    Core                        Acknowledge synchronizer
``u_cdc.u_sync_input_stall_req`` (two stages)   hclk   ``hresetn``                 Request synchronizer
``u_cdc.input_stall_ack_q``                     hclk   ``hresetn``                 Acknowledge
``u_ahb_regs.input_stall_q``                    hclk   ``hresetn``                 STATUS bit 10, sticky, W1C
==============================================  =====  ==========================  =========================================

In functional mode the read data of STATUS bit 10
(``u_ahb_regs.hrdata_q[10]``) was the one released register whose next
state changed. In shift mode the register that followed each new one in its
scan chain took its scan input from it.

14.2 Method
-----------

The patched RTL was synthesized with the synthesis script of release 1.1,
and its netlist was the ECO's synthesized netlist. A register counted as
changed when it was new or when its fan-in cone reached a new register.
Each changed register's cone was copied into the final database of release
1.1 down to nets that the released netlist already had, matched by
structure through buffers, and the released gates that then drove nothing
were removed. Cells and registers kept the synthesized names, so the
constraints patch and the sign-off configuration found them. The layout
stage then worked as follows:

* The filler cells were removed, every released cell was locked, and the
  new cells were placed in free sites near the logic that they connect. The
  stage stopped if a released cell moved. The rows were filled again at the
  end, with filler cells only, as in the flow.
* A new register joined a leaf of its clock's tree that no clock gate
  drives and that had room under the fanout limit of 8, the one nearest to
  its logic, and it was placed within 30 um of that leaf's sinks, which took
  precedence over nearness to its logic. Synthesis gated none of the new
  registers, and the stage stopped if one was clocked through a gate. No
  cell was added to the tree.
* Each new register was a scan register. It was stitched into a chain of
  its own clock after the nearest register that may be followed, which is
  never a chain's last register nor a synchronizer's first stage, and a
  register on its own leaf first. A new synchronizer pair went in as first
  stage, then second stage. Its test enable took the nearest copy of
  ``scan_en`` with room for the load.
* Every released net that a new cell read was taken from its nearest
  buffered copy with room for the load, and never from a port's own net
  where a buffer stands behind the port.
* Hold was repaired to the ECO aim of section 9.6 (115 ps), in both modes
  at both corners, first on the release's extraction scaled to the corners
  with the new nets estimated, and again on the ECO's own extraction once
  they were routed. Only the nets of new, removed and repaired cells were
  routed again, globally and in detail. The finishing stage of the flow
  then checked antennas, filled the rows and wrote the final views.

The sign-off configuration of the ECO held the outline, the ports and pins
with their order, the placement of every released cell and the clock tree.
Its exceptions named, one by one, the ten new registers (new sinks of the
tree) and the three released gates of bit 10's old read data that the
patch removed. It kept the goals of section 9.7.

14.3 Bounds
-----------

The ECO's own goals bounded what it added and routed. The bounds came from
the cells of the patch's synthesized cones, which the ECO stage's cone
report listed, and from release 1.1's own repairs around the registers that
the new ones copy (the size-error crossing and STATUS bit 8). Filler cells
were not counted, and no cell was allowed to move. The bounds on the cells
added are given in the first table below, and those on the nets routed
again in the second.

============================================  =====  ==================================================
Cells added                                   Bound  Derivation
============================================  =====  ==================================================
New registers                                 10     Section 14.1
Cone cells                                    42     Synthesized cones of the changed registers, down
                                                     to 26 released nets
Hold cells on the new endpoints               17     Release 1.1 has 17 on its size-error crossing
                                                     and STATUS bit 8, which the new ones copy
Hold cells on the shift links                 24     8 chain insertions, at the 3 cells of the worst
                                                     such link in release 1.1
Buffers where no copy has room                36     At most one for each of the 26 released nets read
                                                     and for each of the 10 new ``scan_en`` loads
Total, rounded up                             130
============================================  =====  ==================================================

=============================================  =====  ==================================================
Nets routed again                              Bound  Derivation
=============================================  =====  ==================================================
New nets of the cones and registers            53     Section 14.1
Released nets read by the cones                26     Boundary of the cones
Leaves, ``scan_en`` and reset copies           30     One of each for each new register
Inputs of removed gates and changed pins       13     3 removed gates of up to 4 inputs, and the old
                                                      data net of ``hrdata_q[10]``
Chain links                                    8      One released link for each insertion
Hold cells and buffers                         77     One new net for each cell of the table above
Neighbours of the new wires                    103    Half of the 207 above, an allowance for the
                                                      router's repair of nearby wires, not measured
Total, rounded up                              320
=============================================  =====  ==================================================

15. Spare Cells
===============

The base layers of the block hold groups of unused cells, so that a later
change of function can be made in metal only (section 15.5). The groups are
placed after global placement by the plan of this section. In this
specification every cell of a group, its tie cells included, is a spare
cell.

15.1 Mix
--------

There are three kinds of group. A full group stands among the control
logic and a light group among the data path (section 15.2). A capacity
cluster stands beside the register slave or the crossings where the
capacity of section 15.4 needs it. The cells of each kind are given in the
table below, with the area of each master from the cell LEF and the inputs
of each cell that are tied.

================================  ======================  ==========  ======  ======  ======  =======
Class                             Master                  Area (um2)  Tied    Full    Light   Cluster
================================  ======================  ==========  ======  ======  ======  =======
Scan register with reset          sg13g2_sdfrbpq_1        63.504      4       2       1       0
Inverter                          sg13g2_inv_1            5.4432      1       4       2       3
Two-input NAND and NOR            sg13g2_nand2_1          7.2576      2       2       1       2
Two-input NAND and NOR            sg13g2_nor2_1           7.2576      2       2       1       2
Three- and four-input NAND, NOR   sg13g2_nand3_1          9.072       3       1       1       2
Three- and four-input NAND, NOR   sg13g2_nor3_1           9.072       3       1       0       1
Three- and four-input NAND, NOR   sg13g2_nand4_1          10.8864     4       1       0       0
Three- and four-input NAND, NOR   sg13g2_nor4_1           10.8864     4       1       0       1
AND-OR-invert, OR-AND-invert      sg13g2_a21oi_1          9.072       3       1       1       0
AND-OR-invert, OR-AND-invert      sg13g2_o21ai_1          9.072       3       1       1       0
AND-OR-invert, OR-AND-invert      sg13g2_a22oi_1          10.8864     4       1       0       0
XNOR                              sg13g2_xnor2_1          14.5152     2       1       0       0
Buffer                            sg13g2_buf_2            9.072       1       2       1       0
Delay cell                        sg13g2_dlygate4sd3_1    16.3296     1       3       1       0
Tie low, common to the group      sg13g2_tielo            7.2576              7       3       3
Spare cells                                                                   30      13      14
Tied inputs                                                                   51      21      24
Area (um2)                                                                    379.21  163.30  105.24
================================  ======================  ==========  ======  ======  ======  =======

The inputs of a spare cell are tied low and its outputs are left open. Of
the register's pins, ``D``, ``SCD``, ``SCE`` and ``RESET_B`` are tied and
``CLK`` is connected to a clock leaf (section 15.5). The inputs of a group
share its tie cells, at most eight on each, which is the Liberty fanout
limit. A full group therefore takes ceil(51/8) = 7 tie cells, a light
group ceil(21/8) = 3 and a cluster ceil(24/8) = 3. In a full group the 23
cells other than ties take 328.41 um2 and the tie cells 50.80 um2. In a
light group the 10 cells other than ties take 141.52 um2 and the tie cells
21.77 um2, and in a cluster the 11 gates take 83.46 um2 and the tie cells
21.77 um2.

The mix follows the one functional change so far, that of release 1.2
(section 14). It took 10 scan registers and 42 gates, nearly all in the
register slave and the crossings. Of the gates, 32 were of masters that the
mix holds, and 10 were gates that it builds from two or three of its cells
(section 15.4). Built that way, the change needs 17 inverters, so a full
group holds four inverters against two of each two-input gate. The ECO of
release 1.2 also added 13 delay cells (``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd3_1``) and 10 buffers (``sg13g2_buf_1`` to
``sg13g2_buf_4``) for hold and for a released net without room (run record
09). The groups hold one master of each, ``sg13g2_dlygate4sd3_1`` and
``sg13g2_buf_2``, which stand in for all of them.

The cluster holds inverters, NANDs and NORs in about the proportions of
the register slave's read data in release 1.2, which takes 13 inverters, 7
two-input NANDs and 5 NORs, 5 three-input NANDs and 2 NORs, and 3
four-input NORs (section 15.4). These are the gates that a change on the
register slave takes most of, and a cluster supplies them at less than a
third of a full group's area.

15.2 Regions and Pitch
----------------------

Each functional register belongs to one of two regions. Each region has
its own grid pitch, bound and group kind, as the table below gives.

=======  ================================================  ==========  ==========  =====
Region   Registers                                         Pitch (um)  Bound (um)  Group
=======  ================================================  ==========  ==========  =====
Control  Register slave (``u_ahb_regs``), crossings        250         300         Full
         (``u_cdc``), reset synchronizers, pixel input
         (``u_pixel_in``), slot control of the row
         buffer (``u_row_buffer``), drain of the line
         store (``u_line_store``)
Data     Transform, register file, evaluators, level       500         600         Light
         search and packer (``u_code_core``), and the
         wide data registers of the control units
=======  ================================================  ==========  ==========  =====

The wide data registers of the control units lie with the data path and
take its pitch. They are the registers whose names match the patterns in
the table below.

================  ===========================================================
Unit              Data registers
================  ===========================================================
``u_pixel_in``    ``skid_entry_q*``, ``in_entry_q*``, ``row_write_data*``,
                  ``prev_data_q*``
``u_row_buffer``  ``capture_*``, ``top_word*``, ``bot_word*``
``u_line_store``  ``fifo_q*``, ``word_q*``, ``line_capture_q*``,
                  ``fm_data_q*``, ``low_half_q*``
================  ===========================================================

Distances are Manhattan, from a register's origin to the centre of a group,
which is the mean of its cells' origins. Each register must lie within the
bound of its region from a group of its own region, whose mix it needs. The
spares stage places the groups in three steps:

1. It divides the block into squares of each region's pitch and puts a
   group on each square that holds registers of the region, at the median
   of their x and the median of their y.
2. It takes the registers one at a time and adds a group of the register's
   region wherever the register is still further than the bound less 40 um
   from every group of that region. Each added group counts for the
   registers checked after it. The 40 um leave room for legalization.
3. While the spares that it has planned cannot meet the capacity of
   section 15.4, it adds a capacity cluster at the anchor register where a
   cluster supplies the most, and a full group only where a cluster
   supplies nothing. A spare counts here by its group's site, at 20 um
   less than its reach, which leaves room for legalization. Of two anchors
   that supply as much, it takes first one more than 40 um from the groups
   already added, so that clusters do not pile up, and then the one with
   more anchors of its clock within 40 um. The stage stops with an error
   if 20 added groups are not enough.

The 20 um follow the layouts of release 4.0, in which nine spares in ten
stood less than 15 um from their group's site and none more than 40 um.
In the layout runs of this plan on commit 56f3054 the grids took 32 groups
in ``thebe_fbc`` and 34 in the derivative, and none was added for the
bounds. Each product took two clusters for the capacity, both beside the
register slave, and the derivative also took one full group for the ten
spare registers that the capacity needs in all.

15.3 Count and Area
-------------------

The groups of the sign-off run of commit f880aa2 are given in the table
below, from the report of its spares stage.

=======  =====  ======  ===========  ==============  ==========
Region   Kind   Groups  Spare cells  Of them, ties   Area (um2)
=======  =====  ======  ===========  ==============  ==========
Control  Full   18      540          126             6,825.77
Data     Light  12      156          36              1,959.55
Total           30      696          162             8,785.32
=======  =====  ======  ===========  ==============  ==========

Of the spare cells, 48 are registers (3,048.2 um2) and 66 are delay cells
(1,077.8 um2). The cell-area goal of section 9.7, at most 809,500 um2,
counts the spare cells. In the sign-off run of commit f880aa2 the final
layout has 801,030 um2 of cells, 8,785 um2 of them spare cells, which is
8,470 um2 below the goal. Without the spare cells that layout has
792,245 um2 of cells.

A capacity cluster takes 105.24 um2. In the layout runs of this plan on
commit 56f3054 the spare cells take 9,754.2 um2 in ``thebe_fbc`` and
9,812.3 um2 in the derivative, which is 210.5 um2 more in each than in
release 4.0 (9,543.7 and 9,601.8 um2), the area of the two clusters. The
derivative's full group for the capacity stood in release 4.0 as well.

15.4 Capacity
-------------

A change like that of release 1.2 must fit in the spares near the register
slave and the crossings, and every spare that it counts on must lie where
the metal-only stage would take it (section 15.6). The gates of the release
1.2 patch map onto the mix as the table below gives, by the clock of the
registers that each gate reaches. A gate that the mix lacks is built from
an inverting gate and an inverter, and ``sg13g2_a221oi_1`` from three
cells, as a221oi(A1, A2, B1, B2, C1) = nor2(inv(a22oi(A1, A2, B1, B2)), C1).
The clocks were traced in the synthesized netlist of release 2.0 (commit
f880aa2), which holds the 42 gates under the names and masters of release
1.2's cone search (run record 11). No gate reaches registers of both
clocks, and the 34 gates on ``hclk`` are the read data of STATUS bit 10.

================  =======  ========  ===============================
Patch master      ``clk``  ``hclk``  Spare cells used
================  =======  ========  ===============================
sg13g2_inv_1      1        6         inv
sg13g2_nand2_1    0        5         nand2
sg13g2_nor2_1     2        3         nor2
sg13g2_nor2b_1    1        1         nor2 and inv, each
sg13g2_and2_1     0        2         nand2 and inv, each
sg13g2_or2_1      1        0         nor2 and inv
sg13g2_nand3_1    0        5         nand3
sg13g2_nor3_1     2        2         nor3
sg13g2_nor4_1     0        3         nor4
sg13g2_and3_2     1        0         nand3 and inv
sg13g2_and4_1     0        1         nand4 and inv
sg13g2_a21o_1     0        2         a21oi and inv, each
sg13g2_a221oi_1   0        1         a22oi, inv and nor2
sg13g2_a22oi_1    0        1         a22oi
sg13g2_o21ai_1    0        1         o21ai
sg13g2_xnor2_1    0        1         xnor2
Total             8        34        53 spare gates
================  =======  ========  ===============================

With its ten registers (six on ``clk`` and four on ``hclk``, section 14.1)
and the delay cells and buffers of its hold repair and its split (section
15.1), the change needs the spare cells in the table below. The record of
release 1.2 does not give the clock of the hold cells and the buffers, so
they may stand near the registers of either clock.

====================  =======  ========  ============  =====
Master                ``clk``  ``hclk``  Either clock  Total
====================  =======  ========  ============  =====
sg13g2_sdfrbpq_1      6        4                       10
sg13g2_inv_1          4        13                      17
sg13g2_nand2_1        0        7                       7
sg13g2_nor2_1         4        5                       9
sg13g2_nand3_1        1        5                       6
sg13g2_nor3_1         2        2                       4
sg13g2_nand4_1        0        1                       1
sg13g2_nor4_1         0        3                       3
sg13g2_a21oi_1        0        2                       2
sg13g2_o21ai_1        0        1                       1
sg13g2_a22oi_1        0        2                       2
sg13g2_xnor2_1        0        1                       1
sg13g2_dlygate4sd3_1                     13            13
sg13g2_buf_2                             10            10
====================  =======  ========  ============  =====

The spares are counted by clock around anchor registers. The anchors of
``clk`` are the registers of the crossings (``u_cdc``) that the ``clk``
tree reaches, and those of ``hclk`` are the registers of the register
slave (``u_ahb_regs``). A spare counts for a clock where the Manhattan
distance from an anchor's origin to the spare cell's own origin is at most
its reach on that clock. The reach is the master's wire budget on that
clock (section 15.6) divided by 1.25, the route factor with which the
metal-only stage screens the span of a spare's output net, and never more
than 150 um, the zone that the requirements set. A spare serves one need,
so each master must meet three counts. The spares within its ``clk`` reach
of a ``clk`` anchor must hold the ``clk`` need, those within its ``hclk``
reach of an ``hclk`` anchor the ``hclk`` need, and those within either
reach the total.

The reaches of ``thebe_fbc``, from the budget of its 140 MHz grade, are
given in the table below. The derivative's ``clk`` reaches follow its
8.333 ns period and are longer (for example 58 um for
``sg13g2_nor3_1``), and its ``hclk`` reaches are the same.

====================  ===============  ================
Master                ``clk`` (um)     ``hclk`` (um)
====================  ===============  ================
sg13g2_sdfrbpq_1      118              150
sg13g2_inv_1          150              150
sg13g2_nand2_1        124              150
sg13g2_nor2_1         85               150
sg13g2_nand3_1        69               150
sg13g2_nor3_1         38               107
sg13g2_nand4_1        39               110
sg13g2_nor4_1         11               66
sg13g2_a21oi_1        79               150
sg13g2_o21ai_1        56               142
sg13g2_a22oi_1        71               150
sg13g2_xnor2_1        77               150
sg13g2_dlygate4sd3_1  150              150
sg13g2_buf_2          150              150
====================  ===============  ================

The ``clk`` side needs no four-input NOR, so the 11 um reach of
``sg13g2_nor4_1`` binds nothing and no gate has to be built from other
cells than in the first table. The count measures between origins, while
the metal-only stage measures between cell centres. The two differ by at
most half the difference of the two cells' widths, 7.7 um between a
register and an inverter, so a spare at the edge of its reach may still be
passed over by the stage. The pixel input holds two of the ten registers
and three of the eight ``clk`` gates. The count takes every ``clk`` need
near the crossings' registers, and the pixel input's own registers are
served by the control region's full groups within 300 um (section 15.2).

A used spare register also takes free places on the leaves of a clock
tree, a reset tree and the ``scan_en`` tree (section 15.5). A place is one
load under the fanout limit of 8. The leaves whose driver lies within
150 um of an anchor of the clocks in the table below must together have at
least the free places that it gives.

=============================  ======  ==============  ===============================================
Leaves                         Places  Anchors         Taken by
=============================  ======  ==============  ===============================================
Ungated ``clk`` leaves         6       ``clk``         ``CLK`` of the six ``clk`` registers
Ungated ``hclk`` leaves        4       ``hclk``        ``CLK`` of the four ``hclk`` registers, which
                                                       may all come from groups on ``clk`` leaves
Core reset tree                6       ``clk``         ``RESET_B`` of the ``clk`` registers
Fabric reset tree              4       ``hclk``        ``RESET_B`` of the ``hclk`` registers
``scan_en`` tree               10      Both            ``SCE`` of all ten registers
=============================  ======  ==============  ===============================================

A spare register that already hangs on an ungated leaf of a clock, within
its reach of that clock's anchors, needs no free place on that clock. The
``clk`` and ``hclk`` places are therefore met where such registers and the
free places on that clock's leaves together reach the number in the table.

The needs and places follow the change's function, so they are the same
at both grades and in both products. Only the ``clk`` reaches follow the
grade.

``make spare-report``, which ``make signoff`` runs, holds the final layout
to this plan. It checks the mix and the ties of every group, that the
gates, buffers, delay cells and tie cells are dont_touch and the spare
registers are not, that no spare output drives a load, that no spare
register is in a chain and that each is clocked from a leaf of a clock
tree. It measures the distance from every functional register to the
nearest group of its own region against the bound (section 15.2). It
counts the spares by master within reach of the anchors of each clock
against the needs above, with the budget of the product's grade, and the
free places of the table above, with the spare registers already on each
clock's leaves. Its table gives, for each master, the
reach, need and count on each clock and the total need and count. It fails
where the plan is not met, and where the budget or the route factor cannot
be read. Fanout is left to the sign-off command.

15.5 Metal-Only Method
----------------------

A change made with the spares keeps the base layers and alters signal
wiring only, as the table below gives. The grid vias are those from the
Metal1 rails to the Metal5 straps (section 10).

=============================================  ================================
Layers                                         In a metal-only change
=============================================  ================================
Activ, GatPoly, implants, Cont                 Unchanged
Metal1 to Metal5, Via1 to Via4, signal wiring  May change
Metal1 rails, grid vias, Metal5 straps         Unchanged
TopVia1, TopMetal1 (block grid)                Unchanged
TopVia2, TopMetal2 (chip)                      Unchanged, no shape in the block
=============================================  ================================

The change must meet the sign-off targets of release 2.0 (section 9.7) in
both modes, and its hold repair aims at 60 ps, as the hold ECO does
(section 9.6). No cell can be added. Hold is repaired with the spare delay
cells and buffers, and antennas are mended by layer jumps alone, since no
diode cell can be placed. The frozen set of its sign-off configuration
holds the outline, the ports and pins, the placement of every cell, the
spare cells included, and the clock tree except the sinks that the change
moves.

A change cuts each spare input that it uses from its tie net and wires it
to the new logic, and wires the spare's output to its loads. An unused
input of a used gate is joined to one of its used inputs (a
``sg13g2_nand3_1`` with two inputs joined is a two-input NAND), so no
tie-high cell is needed. A released gate that the change leaves without a
load stays in place. Each of its inputs moves to the nearest spare tie with
a free place, which the used spares' inputs left, and its output is left
open. A released net that the new logic reads is taken from its
nearest buffered copy with room, as in section 14.2. Each spare must keep
to the wire budget of section 15.6.

A spare register is already clocked. It hangs on an ungated leaf of the
clock of its nearest functional register's domain (``clk`` or ``hclk``),
and its tied ``RESET_B`` holds it in reset. A change in that domain keeps
the clock. A change in the other domain moves ``CLK`` to an ungated leaf of
the other clock with a free place, and the moved ``CLK`` is timed again for
clock slew and for removal. ``RESET_B`` goes to a leaf of the reset tree of
the register's own domain, the ``hresetn`` tree on ``hclk`` and the core
reset tree on ``clk``, and ``SCE`` to a leaf of the ``scan_en`` tree. Every
leaf of the register branches of these trees has a free place (section
16.1).

The register goes into a chain of its clock between the nearest pair of
consecutive registers of that clock that the rules of section 14.2 allow,
with ``SCD`` from the first register's ``Q`` and its ``Q`` to the second
register's ``SCD``. That chain becomes one register longer. A spare
register is never inserted after a chain's last register nor after a
synchronizer's first stage. A new synchronizer pair goes in as first stage,
then second stage, and both of its stages are the two registers of one full
group.

Where a leaf or a released net has too few free places near the new logic,
a spare ``sg13g2_buf_2`` splits it. The buffer takes one place on the net,
and the loads nearest the buffer move behind it, as many as give both nets
room for the new loads. Every split net is timed again, for recovery and
removal on a reset tree and against the budget of section 16.3 on
``scan_en``.

Gates, buffers, delay cells and tie cells of the spares, and the tie nets,
are marked dont_touch, so that no repair removes or resizes them. The spare
registers are left unmarked and are sinks of the clock tree like any other
register. A trial clock-tree build with one spare register marked gave it a
leaf as well (run record 10). The registers nevertheless stay unmarked, and
``make spare-report`` checks the master and count of the spare registers of
every group, so that it fails if a repair removes or resizes one.

The spare registers stay out of the scan chains, held in reset. The
floorplan and scan check counts them apart from the functional scan
registers and fails if one is in a chain. The equivalence check of sign-off
compares the final netlist with the synthesized one register by register,
and the spare registers, which match none and drive nothing, are left out of
it. The equivalence and structure checks of sign-off passed with the spares
present (run record 10).

Spare cells are named ``spare_gNNN_<master>_<i>``, with NNN the group and
the master without its ``sg13g2_`` prefix (``spare_g007_nand2_1_0``, for
example). The tie cells are named ``spare_gNNN_tie_<i>``. The names that a
change gives follow these rules, so that the checks of sign-off pair what
they must:

* A used spare gate, buffer or delay cell keeps its spare name. The
  equivalence checks pair registers, not gates, so no gate needs the name
  of the patched netlist, and the frozen placement finds every spare where
  it stood.
* A used spare register takes the name of the register of the patched
  netlist that it implements, since the equivalence checks pair registers
  by name. The register that it replaces, if any, is renamed
  ``eco_released_<i>``. Each such rename, and each spare name that the
  register took over, is an exception of the frozen table, with its reason.
* A net of the change is named ``eco_<net>``, after the net of the patched
  netlist that it carries, and a net inside a gate built from several
  spares ``eco_<cell>_<n>``. A released net that the change drives anew
  keeps its name, with every load and buffer on it.
* A released cell keeps its name and place.

The stage of the change writes the name map: each patched cell with the
spares that build it, and each released cell. Spare cells are counted in
the cell area and the power.

A trial of the method rebuilt the change of release 1.2 from the spares on
the final layout of release 2.0, pin for pin, with the spare registers
renamed, and signed it off with a frozen table against that layout (run
record 11). Release 2.1 is the first change made by the method (section 17).

15.6 Spare-Path Budget
----------------------

A spare cell has the weakest drive of its master's family, and the group
that holds it may stand some hundred microns from the logic that it serves.
In the trial of run record 11, spares up to 311 um from their logic drove
45 to 72 fF of wire between groups, with edges up to 1.3 ns on the AHB
read. The budget below bounds the routed wire that each spare master may
drive, so that a path built from spares keeps the setup bar of section 9.7.

A path of spares is modelled as a chain of equal stages between two
registers. Each stage is one spare that drives its wire and two spare inputs
(10.4 fF, twice the largest input of the mix), and it takes as input edge
the output edge of the stage before it. Delays come from the slow-corner
Liberty with the cell derate of 5%, and the wire takes 0.192 fF/um, which
is Metal3's 0.183 fF/um (the largest of the signal layers) with the net
derate of 5%. A chain may hold up to ten spares, the length of the trial's
AHB read. The budget of one stage is the time left in the period divided by
ten, as the table below gives. The ``clk`` budget is that of the 140 MHz
grade, which is the tighter one, since a change to the layout must keep
both grades.

=====================================  ===========  ===========
Budget                                 ``clk``      ``hclk``
=====================================  ===========  ===========
Period (ns)                            7.143        20.0
Input delay of the port (ns)           none         9.0
Setup uncertainty (ns)                 0.25         0.6
Path-group bar, section 9.7 (ns)       0.36         0.42
Register clock-to-output (ns)          0.414        none
Register setup (ns)                    0.593        0.593
Stage budget, ten stages (ns)          0.553        0.939
=====================================  ===========  ===========

The clock-to-output is taken at a clock edge of 0.15 ns and the setup for a
data edge of 1.0 ns at the sharpest clock edge of the table, each the worse
case. The ``hclk`` budget is that of a path from an AHB input, which is
shorter than a register-to-register path on ``hclk``. A stage must also
keep its output edge within 1.0 ns, below the trial's 1.3 ns. The longest wire that
each master may drive under both rules is given in the table below, from
``scripts/spare_budget.py``. At 120 MHz the ``clk`` figures were a quarter
to a half longer (for example 201 um for ``sg13g2_nand2_1``). A delay cell is used only where hold needs its
delay, so only its edge is held to the limit.

======================  ========  =========  ==========  ==========
Master                  ``clk``   ``hclk``   ``clk``     ``clk``
                        (um)      (um)       from pixel  from frame
                                             port (um)   port (um)
======================  ========  =========  ==========  ==========
sg13g2_inv_1            265       499        91          41
sg13g2_nand2_1          155       313        39          1
sg13g2_nor2_1           106       231        16          0
sg13g2_nand3_1          86        203        0           0
sg13g2_nor3_1           48        134        0           0
sg13g2_nand4_1          49        138        0           0
sg13g2_nor4_1           14        83         0           0
sg13g2_a21oi_1          99        223        5           0
sg13g2_o21ai_1          70        177        0           0
sg13g2_a22oi_1          89        213        0           0
sg13g2_xnor2_1          96        220        0           0
sg13g2_buf_2            612       1281       168         50
sg13g2_dlygate4sd3_1    765       765        765         765
sg13g2_sdfrbpq_1        148       588        0           0
======================  ========  =========  ==========  ==========

A ``clk`` path that starts at the pixel or frame-memory inputs has only
0.264 or 0.174 ns a stage, because the port takes 3.3 or 4.2 ns of the
period, so a chain of ten spares on such a path cannot be built at 140 MHz
and the last two columns give what a stage may drive there. The stage does
not tell these paths apart when it picks spares, so such a path rests on
the routed timing below. A spare on a path that reaches registers of both
clocks takes the smaller figure. The stage of a change picks, for each patched cell, the nearest
spare of the master whose output net spans at most 80% of its budget,
because routed wire ran up to a tenth over the span of its pins. The
capacity of section 15.4 counts the spares by the same 80%.

The derivative runs at 120 MHz alone, so its ``clk`` budget is that of the
8.333 ns period with the bar of 0.42 ns, 0.666 ns a stage (0.377 and
0.287 ns from the pixel and frame-memory inputs). Its spares may then
drive, for example, 201 um from a ``sg13g2_nand2_1``, 333 um from a
``sg13g2_inv_1`` and 801 um from a ``sg13g2_buf_2``, and the ``hclk``
figures are those above. ``make spare-report`` writes the budget of the
product's grade beside its report.

The wire budget is a screen. It gives the whole period to the spares,
while a real path also keeps released logic and a launch register with a
longer wire than the model's, and a delay cell adds its delay. So the stage
also times every path through a used spare once the change is routed and
extracted, and requires setup slack of at least +0.42 ns at the slow corner
at 120 MHz (+0.36 ns at 140 MHz, with the constraints of that grade)
and hold slack of at least the ECO's aim of 60 ps (section 9.6). Its
report lists every spare used with its group, the place that its patched
cell wanted and its distance from it, the routed wire of its output net
against the budget, and the setup and hold slack through it, and it fails
where any of them is missed. It also lists every net that it routed again,
tie nets included, with its wire and the slack through its driver. A
register of the released layout that feeds the change is not a spare, and
its path is judged by that timing and by the slack of sign-off.

16. Scan-Enable and Reset Trees, Ties
=====================================

``scan_en`` and the resets reach thousands of pins, and the Liberty fanout
limit is 8. The trees stage builds each of these nets as a buffer tree from
the global placement, before legalization and the repairs. The routing
stage makes the tied SRAM pins share their tie cells.

16.1 Loads and Minimum
----------------------

The planned nets are given in the table below, with the least count of
buffers that the fanout limit allows and the target for each tree.

=======================  ============================================  ======  =======  ======
Net                      Driver                                        Loads   Minimum  Target
=======================  ============================================  ======  =======  ======
``scan_en``              Port ``scan_en``                              7,755   1,107    1,383
Core reset               Bypass multiplexer of ``u_core_reset_sync``   7,427   1,060    1,325
Fabric reset             Port ``hresetn``                              114     16
Fabric reset in ``clk``  Bypass multiplexer of                         5       0
                         ``u_fabric_reset_sync``
=======================  ============================================  ======  =======  ======

The loads of ``scan_en`` are the ``SCE`` pins of 7,566 scan registers and
the test enables of 189 clock gates (release 4.1). Those of the core reset
are 7,427 ``RESET_B`` pins. The fabric reset in ``clk`` has five loads and gets no
tree.

A driver takes at most eight loads. Each buffer takes one place on its
driver and offers eight, so it adds seven places, and N loads need at
least ceil((N - 8) / 7) buffers. The plan's target for ``scan_en`` and the
core reset is at most a quarter above that minimum, floor(1.25 x minimum)
cells on the net, which ``make buffer-nets`` checks. In release 1.1 the
repairs after legalization put 1,631 cells on ``scan_en`` and 1,542 on the
core reset, and the clock-tree stage added 500 more on ``scan_en`` (run
record 08).

The derivative's targets are derived in the same way from its own loads.
It has 7,570 scan registers and 7,431 core-reset pins against 7,566 and
7,427, and the same 189 clock gates. Its larger box lengthens the long
reset nets and takes more of their repeaters, which the quarter above the
minimum covers together with the root buffers and the split branches. The
figures of both products are given in the table below, and the layout
settings hold the same limits. ``make buffer-nets`` fails where the sinks
of a layout no longer give its product's limit.

===========  ===============  =======  ======  ===================  =======  ======
Net          Loads,           Minimum  Target  Loads,               Minimum  Target
             ``thebe_fbc``                     ``thebe_fbc_qhd``
===========  ===============  =======  ======  ===================  =======  ======
``scan_en``  7,755            1,107    1,383   7,759                1,108    1,385
Core reset   7,427            1,060    1,325   7,431                1,061    1,326
===========  ===============  =======  ======  ===================  =======  ======

The leaves of the register branches (the registers of ``scan_en``, the core
reset and the fabric reset) take at most seven loads, so that every leaf
keeps a free place for a metal-only change (section 15.5). The upper
levels and the clock gates' branch take eight. The trees of the sign-off
run of commit f880aa2 are given in the table below, from the report of its
trees stage. Level 1 drives the loads.

=========================  ======  =======  =======  =====================
Tree                       Loads   Buffers  Minimum  Buffers by level
=========================  ======  =======  =======  =====================
``scan_en``, registers     7,560   1,235    1,079    1,080, 135, 17, 3
``scan_en``, clock gates   177     26       25       23, 3
Core reset                 7,421   1,214    1,059    1,061, 133, 17, 3
Fabric reset               114     20       16       17, 3
Fabric reset in ``clk``    5       0        0
=========================  ======  =======  =======  =====================

Each tree with more than eight loads has a root buffer as well (section
16.2), so ``scan_en`` has 1,235 + 26 + 1 = 1,262 cells and the core reset
1,214 + 1 = 1,215, within the targets of 1,381 and 1,323. The leaves have
1,080 free places on the register branch of ``scan_en``, 1,067 on the core
reset and 22 on the fabric reset.

16.2 Structure
--------------

The loads of a tree are split into clusters by recursive bisection of the
global placement along the longer side of their spread. A cluster holds at
most seven loads at a leaf of a register branch and eight elsewhere, and a
level of N items with clusters of at most s takes ceil(N/s) clusters. Each
cut gives half of the clusters to one side, rounded down, and the rest to
the other, and splits the items in proportion to those counts. The split is
moved only as far as needed for neither side to hold more than s times its
clusters. Each cluster gets one buffer at its centre. The buffers are
clustered in the same way, level by level, until at most eight remain on
the root. The 7,560 loads of the register branch of ``scan_en`` thus take
ceil(7,560/7) = 1,080 leaves and ceil(1,080/8) = 135 buffers above them.

Each buffer is sized for the load of its cluster, that is, the wire at 1.7
times the cluster's half-perimeter and 0.173 fF/um, and 3.5 fF for each
pin. The cluster takes the smallest buffer whose Liberty capacitance limit,
times 0.20, covers that load. This gives edges of about 0.5 ns at the slow
corner. The limits and the loads that they allow are given in the table
below.

==============  =================  ============
Buffer          Capacitance limit  Cluster load
==============  =================  ============
sg13g2_buf_1    300 fF             60 fF
sg13g2_buf_2    600 fF             120 fF
sg13g2_buf_4    1,200 fF           240 fF
sg13g2_buf_8    2,400 fF           480 fF
sg13g2_buf_16   4,800 fF           960 fF
==============  =================  ============

A leaf of seven pins (24.5 fF) therefore takes a ``sg13g2_buf_1`` up to a
half-perimeter of (60 - 24.5) / (1.7 x 0.173) = 121 um.

A ``sg13g2_buf_16`` root buffer is placed beside the net's driver and takes
all its loads, so that the long wires to the top levels hang on a strong
cell. On ``scan_en`` and ``hresetn`` it also serves as the port's buffer.
The tree buffers and delay cells, and the nets that they drive, are marked
dont_touch, so that the repairs neither rebuild nor split a tree. In a
trial without the marks, the repairs after legalization and at the
clock-tree stage left 1,471 cells on ``scan_en`` and 1,490 on the core
reset, against the 1,108 and 1,062 that the trees stage had built in that
trial, 791 cells more (run record 10).

The test enables of the clock gates form a branch of their own under the
``scan_en`` root. The clock-tree builder moves each gate toward its
registers, by up to 2 mm, so the clock-tree stage removes that branch and
builds it again where the gates then stand. The ``hclk`` registers (chain
8) form a third branch, hung on the root by one buffer and sized for half
the share, because their ``scan_en`` is a crossing whose bound counts the
``clk`` insertion delay (section 16.3). The gates' branch takes the places
that the other two leave on the root.

The bisection goes by straight-line distance, but the SRAMs close Metal1
to Metal4, so a cluster that straddles an SRAM strip winds round it through
a channel's mouth. On the reset trees of the first layouts at 140 MHz, the
layout tool's repairs estimated that switching neighbours could flip 10 to
22 nets ahead of reset pins, and those were exactly the nets with the most
wire, 680 to 3,400 um (for example a level-2 net that spans 1,003 um and
reaches two dead-end channels between the row SRAMs with 3,417 um). A
stronger driver alone, or the upper layers alone, left 12 and 14 of 22
flagged, and wider spacing none fewer. The trees stage therefore puts every
reset net with over 300 um of estimated wire on Metal4 and Metal5, gives it
a ``sg13g2_buf_8`` up to 450 um and a ``sg13g2_buf_16`` beyond, and cuts a
net over 600 um with repeaters placed along the way that its wire takes
round the SRAMs, traced on a 20 um grid over the core. The limits are a
quarter under the lengths that each buffer held in the estimate with one
buffer load up the crowded pixel column (620 and 815 um). The core-reset
tree then takes about 77 repeaters more, and the estimate flags no tree net
(run record 13).

In the derivative the row channels run 785 um between SRAMs whose read
data fill them. After global routing the estimate flagged a level-2 net of
about 295 um on a ``sg13g2_buf_2`` along the upper channel, so the
derivative's long reset nets start at 250 um.

Global placement leaves a few cells in the free quarter, which the trees
stage takes at their place: in release 4.1 a register of the derivative
there was clustered with registers 780 um south of it and reached round the
west side of the row SRAMs by a chain of 3,112 um, whose last part the
estimate flagged after placement. The grid also counted the 4 um gap
between the two SRAMs of a pair as free, though no row lies there, and
repeaters put in it were legalized up to 194 um away. For the derivative,
global placement therefore ends by moving each cell whose centre lies in a
hard placement blockage to the nearest point of a row, and the grid blocks
every cell whose centre lies off the rows. Its core-reset tree then has 114
long nets, the longest of 598 um, and 34 repeaters. ``thebe_fbc`` keeps the
placement and grid of release 4.0, since with both changes its clock tree
and repairs took 2,513 um2 more and its cell area missed the goal of
section 9.7 (run record 19). Its core-reset tree has 122 long nets and 74
repeaters. One of them, a part of 580 um from the gap, was stretched by
legalization to about 1,000 um, routed over 1,120 um from a
``sg13g2_buf_16``, and flagged by the estimate in the hold ECO of release
4.1. The hold ECO therefore first cuts every reset-tree net with one load
whose routed wire is longer than its driver's reach in the estimate above
(620 um for a ``sg13g2_buf_8``, 815 um for a ``sg13g2_buf_16``) by a
repeater of the driver's kind at the middle of the line from driver to
load, on Metal4 and Metal5, and routes and extracts them before any repair
(four nets of 847 to 1,120 um on ``thebe_fbc``, one of 921 um on the
derivative, run record 20). ``make crosstalk-report`` reads the estimate's
warnings from the log of every stage from the trees stage on and fails on
any.

16.3 Timing Budget
------------------

In the func mode ``scan_en`` has an external delay of 2.0 ns against
``clk``. The tree must therefore deliver within the period less that delay,
the setup of the ``SCE`` pin and the setup uncertainty. The clock of a
clock gate arrives up to 0.83 ns before the registers' mean, from which the
port delay counts (release 2.0's layout). The budget is derived in the table
below for both grades, in ns and before on-chip variation.

============================  =============  ==========  =============  ==========
Item                          Scan register  Clock gate  Scan register  Clock gate
                              120 MHz        120 MHz     140 MHz        140 MHz
============================  =============  ==========  =============  ==========
Period of ``clk``             8.333          8.333       7.143          7.143
External delay                -2.000         -2.000      -2.000         -2.000
Setup uncertainty             -0.250         -0.250      -0.250         -0.250
Setup of ``SCE``              -0.370         -0.680      -0.370         -0.680
Early clock at the gate                      -0.830                     -0.830
Left for the tree             5.713          4.573       4.523          3.383
============================  =============  ==========  =============  ==========

To the ``hclk`` registers ``scan_en`` is bounded by the crossing bound, 8.0
ns at 120 MHz and 7.0 ns at 140 MHz. The bound counts from the port's
arrival, which includes the external delay and the ``clk`` latency of the
register that the port delay refers to, so the insertion delay of the
``clk`` tree counts against it (section 11). In the shift mode ``scan_en``
is held by case analysis, and the chains shift at 25 MHz (40 ns).

The core reset is launched by the second stage of ``u_core_reset_sync``.
Its recovery check at either grade takes the bypass multiplexer and the
tree within one ``clk`` period, and its removal check needs only the delay of
the tree at the fast corner. The recovery and removal of ``hresetn`` are timed
at 50 MHz against ``hclk``, with 0.6 ns of hold uncertainty, so its removal
needs about 0.8 ns of delay at the fast corner. In the shift mode ``rst_n``
drives the synchronizer's flops and, through the bypass, the core tree.

The trees stage therefore puts delay cells (``sg13g2_dlygate4sd3_1``) at
the roots of ``hresetn`` and ``rst_n``, until the hold slack at the fast
corner with ideal clocks reaches 0.35 ns in both modes. The margin leaves
room for the spread of the clock tree (about 0.2 ns) and for the aim of the
repairs (60 ps since release 4.1, 115 ps before, section 9.6). A delay cell
is a weak driver, so where the last one's net runs longer than the long
reset wire of section 16.2, a driver of the long reset nets takes its loads,
and beyond 600 um the net is cut by repeaters. In release 4.1 the two stages
of the core reset synchronizer of ``thebe_fbc`` lie about 760 um apart, and
the 859 um net of ``rst_n``'s delay cell was flagged by the layout tool's
crosstalk estimate until it got the driver and a repeater. The slacks of the
sign-off run of commit f880aa2 are given in the table below, from the report
of its trees stage. The slacks with the clock tree built are given in the run record of
release 2.0's sign-off run.

===========  ============  ===========  ===========
Port         Slack before  Delay cells  Slack after
===========  ============  ===========  ===========
``hresetn``  -0.194 ns     3            +0.528 ns
``rst_n``    +0.061 ns     2            +0.561 ns
===========  ============  ===========  ===========

16.4 Ties
---------

Synthesis ties the constant inputs of the SRAMs (BIST, bit mask and delay
pins), and the repairs give the tied pins tie cells of their own. In
release 1.1 the tied pins of the SRAMs took 1,264 tie cells and 9,166 um2,
and a merge of the ties before the clock-tree stage was split again by the
repairs of that stage (run record 08, section 7).

The tied pins of each macro therefore share tie cells after the last repair
of the routing stage. Pins of one value are taken in their order along the
pin edge, in runs of at most eight. A run of n pins hangs on the tie cell of
the pin at index floor(n/2), counted from 0, and the other tie cells of the
run are removed. The finishing stage fills their sites with filler cells
along with the rest of the rows. The kept tie cells and their nets are
marked dont_touch, so that the hold repair of the routed layout leaves them.

The plan's target is at most 250 tie cells on the SRAMs, which
``make buffer-nets`` checks on the final layout. The fanout of each tie cell is
left to the sign-off command. The routing stage of the sign-off run of
commit f880aa2 kept 162 tie cells for the 1,242 tied pins and removed
1,080. The spare cells have tie cells of their own, common to each group
(section 15.1), 162 in all.

17. Release 2.1 as a Metal-Only ECO
====================================

Release 2.1 raises the frame-height limit from 2400 to 2520 rows (section
4.1), for panels of 1080 x 2520 pixels. It is made in metal alone on the
final layout of release 2.0 (commit e4358f2), from the spare cells of
section 15, by the method of section 15.5. The RTL, constraints, testbench
and layout scripts of release 2.0 stay as they are, so ``make`` still
rebuilds its final database, which is the start of the change.

17.1 Change
-----------

The change is a set of patches that ``make`` applies to a copy of the
sources (``eco/``): the RTL patch sets ``MAX_HEIGHT`` in ``fbc_pkg`` to
2520, the model patch does the same in the Python model, and the testbench
patch raises the testbench's own limit and frame-memory size and adds the
tests of the new heights. The constraints are unchanged. No register is
added or widened (section 5.10). The patched RTL changes the next state of
two registers, the encode and size-error bits of the pixel input's entry
register (``u_pixel_in.in_entry_q``), which both read the height check.

17.2 Method
-----------

The patched RTL is synthesized with the synthesis script of release 2.0,
and its netlist is the ECO's synthesized netlist. Synthesis maps the whole
design afresh, so the two netlists differ in structure far beyond the
change, and the changed cones are found by function instead
(``scripts/eco_cones.py``):

1. Every net of both netlists is simulated on 65,536 random patterns of
   the registers, ports and SRAM outputs, which both netlists share by
   name. A register whose data pins differ is changed. A change that shows
   in fewer patterns than that can be missed (a limit of 2402 in place of
   2400 was), and then fails the equivalence check of sign-off.
2. A patched net is taken from the released layout where a released net
   has the same function, compared on the patterns and, where the two nets
   depend on at most 20 inputs, on every value of those inputs.
3. The script looks for one released net in the cones of the changed
   registers whose driver the patched logic can replace, such that every
   changed register is then right and every other register that the net
   reaches keeps its function. It takes the one whose patched logic needs
   the fewest cells. Where none exists, the whole patched cone of each
   changed register is copied.

For release 2.1 step 3 found released net ``_02826_``, which carries the
height check of bits 0 to 8 of H. Six patched cells rebuild it from ten released nets (bits of
the core's copy of H and one released gate's output), and they map onto
eight spares: ``sg13g2_nand3_1``, ``sg13g2_nor2_1``, ``sg13g2_a21oi_1`` and
``sg13g2_o21ai_1`` one to one, ``sg13g2_nand2b_1`` as an inverter and a
NAND, and ``sg13g2_and2_1`` as a NAND and an inverter. The metal-only stage
(``flow/metal_eco.tcl``) then maps, releases and routes as section 15.5
gives, with the name rules given there. The released driver of
``_02826_`` and the released gates that then drive nothing keep their
places, with their inputs on tie places and their outputs open. Only the
touched nets are routed again, globally and then in detail, with every
cell in place. No diode can be added, so the stage fails on any antenna
that the router's layer changes leave. The change uses no spare register,
so no cell is renamed and the frozen table needs no exception.

The sign-off configuration of the ECO (``signoff/thebe_fbc_eco.toml``)
compares the final netlist with the patched synthesized netlist and with
the patched RTL. Its frozen table holds the ports, pins, pin order, outline,
base layers and clock tree of the final layout of release 2.0, and the
wires and vias of TopVia1, TopMetal1, TopVia2 and TopMetal2, so that only
Metal1 to Metal5 and their vias may change. The block's grid also runs on
Metal1 to Metal5, which signal wiring shares, so ``make eco-compare``
holds the supply wiring of the final DEF to that of release 2.0 line for
line and lists every rerouted net. The configuration keeps the goals of
section 9.7 and adds the bounds of section 17.3.

17.3 Bounds
-----------

A metal-only change adds, removes, resizes and moves no cell, so those
goals are 0. The nets routed again are bounded from the cone report, before
the first sign-off run of the change, as the table below gives.

=============================================  =====  ==================================================
Nets routed again                              Bound  Derivation
=============================================  =====  ==================================================
Released nets read by the patched cells        10     Boundary of the cone
Nets of the change                             8      One for each spare output, the released net
                                                      driven anew among them
Inputs of released cells                       24     At most one released cell of up to four inputs
                                                      for each of the six patched cells
Tie nets of the used spares                    14     Seven tie nets in each of at most two full groups
Subtotal                                       56
Neighbours of the new wires                    56     The router's repair of nearby wires, not measured
                                                      before the first run, allowed as much again
Total                                          112
=============================================  =====  ==================================================

17.4 Height Limit of Releases 1.0 to 2.0
----------------------------------------

Releases 1.0 to 2.0 took H as legal when it was even and from 2 to 2400,
and discarded a taller frame with the size error. Their frame memory held
162,000 words. The reset value of FRAME_HEIGHT is 2400 in every release.

18. Derivative for QHD Panels
=============================

Release 4.0 adds ``thebe_fbc_qhd``, a second macro for panels of 1440 x 2560
pixels at 60 Hz. It is built from the RTL, reference model and testbench of
``thebe_fbc`` and differs only in the sizes that follow from rows of up to
1,440 pixels. Units, pipeline, register file, evaluator count, level search,
coding, clocks, modes, port list and register map are those of the sections
above. Its memories, SRAM timing and goals are given in sections 9.1, 9.5
and 9.7, and the plans of sections 11, 12, 15 and 16 apply to its layout
with the counts of that layout. ``make PRODUCT=qhd`` builds it in a separate
build folder, and its sign-off configuration includes a locked limits file
that holds the 120 MHz limits of ``thebe_fbc``.

18.1 Product Setting
--------------------

The define ``FBC_QHD`` selects the product in ``fbc_pkg``, where every size
that depends on it is derived, as the table below gives. Under the define
the top module is named ``thebe_fbc_qhd`` and keeps the port list and the
instance names of ``thebe_fbc``.

==================  ===========  ===============  ======================================
Constant            thebe_fbc    thebe_fbc_qhd    Derivation and use
==================  ===========  ===============  ======================================
``MAX_WIDTH``       1080         1440             Largest legal row width
``MAX_HEIGHT``      2520         2560             Largest legal frame height
``WORDS_PER_RP``    135          180              ``MAX_WIDTH`` / 8, the ``fm_addr``
                                                  step of a row pair
``RESET_WIDTH``     1080         1440             ``MAX_WIDTH``, reset of ROW_WIDTH
``RESET_HEIGHT``    2400         2560             Reset of FRAME_HEIGHT
``ROW_SRAM_WORDS``  512          1024             Depth of the row SRAMs
``ROW_ADDR_BITS``   9            10               Address of the row SRAMs
==================  ===========  ===============  ======================================

The product is set in the package and not by a parameter of the top module.
The derivative's netlist top must be named ``thebe_fbc_qhd`` with the port
list of ``thebe_fbc``, and a top parameter would need a wrapper module of
that name. Its instance would add a level to every path that the
constraints, the crossing bounds of sign-off and the layout scripts name.
With the define, both netlists keep the same instance names, and one set of
constraints serves both products.

The SRAM wrapper ``fbc_sram`` takes the depth as its parameter ``WORDS`` and
instantiates the 512 x 64 or the 1024 x 64 macro in a generate block named
``g_macro`` in both branches, so a macro is found at the same path in both
products (``u_row_buffer.u_row_sram_0.g_macro.u_macro``, for example).
Synthesized from these sources, the ``thebe_fbc`` netlist differs from that
of release 3.0 only in the paths of the six macros, and ``make
equiv-release`` proves it equivalent to the RTL of release 3.0, with the six
SRAMs compared as boxes at their pins.

18.2 Sizes
----------

The sizes of the two products are given in the table below. Only the legal
limits, the reset values and the sizes derived from them depend on the
product.

=================================  ==============================  ==============================
Item                               ``thebe_fbc``                   ``thebe_fbc_qhd``
=================================  ==============================  ==============================
Panels                             1080 x 2400, 1080 x 2520        1440 x 2560
Core clock                         120 MHz, or 140 MHz as          120 MHz
                                   ``thebe_fbc_140``
Row width W, legal                 multiple of 8, 8 to 1080        multiple of 8, 8 to 1440
Frame height H, legal              even, 2 to 2520                 even, 2 to 2560
ROW_WIDTH reset                    1080 (0x438)                    1440 (0x5A0)
FRAME_HEIGHT reset                 2400 (0x960)                    2560 (0xA00)
Blocks per row pair                W/8, at most 135                W/8, at most 180
``fm_addr`` of block (r, c)        r x 135 + c                     r x 180 + c
Row pairs of the tallest frame     1260                            1280
``fm_addr`` range                  0 to 170,099                    0 to 230,399
Frame memory, tallest frame        170,100 words of 128 bits       230,400 words of 128 bits
=================================  ==============================  ==============================

The register fields and counters have one width in both products, and the
derivative's sizes fit them. ROW_WIDTH and the core's copy of W hold 11 bits
(up to 2047, against 1440), FRAME_HEIGHT and H 12 bits (up to 4095, against
2560), the row-pair counters and tags 11 bits (up to 2047 row pairs, against
1280), the column of a tag 8 bits (up to 255, against 179), and ``fm_addr``
18 bits (up to 262,143, against 230,399).

A width or a height beyond the product's limit is treated as any other
illegal size (section 4.1): the frame that starts with it is discarded,
with the size error under the rule that the Thebe-FBC Interface gives in
section 1.1. The fields are wide enough to read such a value back, and bits
above a field are ignored. For example, W = 1088 and H = 2560 are legal in
``thebe_fbc_qhd`` and discarded with the size error in ``thebe_fbc``, and
W = 1448 and H = 2562 are discarded with the size error in both.

18.3 Throughput and Bounds
--------------------------

A panel of 1440 x 2560 at 60 Hz shows 3,686,400 x 60 = 221.18 Mpixel/s. With
the blanking of the FHD+ figure (166 Mpixel/s against 1080 x 2400 x 60 =
155.52 Mpixel/s, a ratio of 1.067), the DSI receiver delivers about 236.1
Mpixel/s. One block of 16 pixels every 8 cycles at 120 MHz gives 240
Mpixel/s, 1.7% above that. The pixel input takes one pair a cycle, the same
rate, so at the full input rate a row pair of W pixels arrives in W cycles
and its W/8 blocks issue in W cycles at any width (section 7.6).

The bounds of section 7 hold at a width of 1440, because each depends on the
timing of one block or on a count of cycles that grows with W as the row
pair itself does. Their figures at 135 and 180 columns per row pair are
given in the table below, for row pair r completed at cycle T at the full
input rate, and for a block whose first row read is r0 and whose first
register-file write is s.

===========================================  ====================  ================  ================
Bound (section)                              Rule                  W = 1080          W = 1440
===========================================  ====================  ================  ================
Last block start of row pair r (7.1)         T+W-7                 T+1073            T+1433
Its last row read (7.1)                      T+W-5                 T+1075            T+1435
First write of row pair r+2 (7.1)            T+W+1                 T+1081            T+1441
Lead of that write over the read (7.1)       6 cycles              6                 6
Last register-file read of a block (7.2)     s+22 (bound s+24)     2 cycles spare    2 cycles spare
Packed-line write of a block (7.2)           r0+37 (bound r0+40)   3 cycles spare    3 cycles spare
First beat after the last pair (7.5)         W-8+37, above W       1109              1469
Drain of a row pair (7.6)                    3W/8 of W cycles      405 of 1080       540 of 1440
===========================================  ====================  ================  ================

The read and write hazard on the row SRAMs is a race between the last block
of row pair r and the first pair of row pair r+2, which goes to the same
macros. Both move with W, since r+1 takes W cycles to arrive and the W/8
blocks of r take W-8 cycles to start, so the lead stays six cycles. At 180
columns the last block reads words 537 to 539 of 1024 up to T+1435, and
row pair r+2 writes word 0 at T+1441.

The 24-cycle register-file window and the 40-cycle packed-line bound are
fixed by the schedule of one block (section 7.2) and the spacing rule of
section 7.1. A block's register-file slot is its count since the core reset,
modulo 3, so the number of blocks in a row pair does not enter either bound.
The last block of a row pair, column 179, writes words 358 and 359 of its
512-word packed-line SRAM at r0+36 and r0+37, as every block does. A row
pair of 180 beats drains in 540 cycles, three eighths of the 1440 cycles in
which the next row pair arrives at the full input rate, so the drain keeps
up, as it does at 135 columns.

18.4 Outline
------------

The outline is again an L around the overdrive block, which holds the
north-east quarter, and is sized for 52% utilization as in section 9.2, with
the derivative's six SRAMs (1,355,989 um2):

.. code-block:: text

   A_L   = (A_cells + 4 x 263,946 + 2 x 150,102 um2) / 0.52
   A_box = 4/3 x A_L

Each quarter holds the core margin of 10 um, the pixel column and a strip
of 784.48 um, whose halo lies inside the column. A quarter of 1,050 um gives
a column of 255.38 um on the site grid, 40 um more than the 215 um of
``thebe_fbc`` (section 9.4), for the corridor of section 18.5, so the box
is 2,100 um wide. Its height
is rounded up to a whole micron. The outline figures are given in the table
below. The estimate uses 650,000 um2 of cells, and the trial synthesis is
that of section 18.6.

==================  ================  ================  ================  ================
Basis               A_cells (um2)     A_L (mm2)         A_box (mm2)       Box (um)
==================  ================  ================  ================  ================
Estimate            650,000           3.858             5.144             2,100 x 2,450
Trial synthesis     639,486           3.837             5.117             2,100 x 2,437
Frozen RTL          639,486           3.837             5.117             2,100 x 2,437
==================  ================  ================  ================  ================

The RTL of release 4.0 is frozen at commit 6c82b71, the product setting,
since the derivative's first full pass through the back end and sign-off
(run record 15) called for no change of the RTL. The frozen RTL is that of
the trial synthesis, so the measured row repeats it. The box is therefore
fixed at 2,100 x 2,437 um, a ``die_area_um2`` of 5,117,700, and the L is
3,838,275 um2, which the frozen synthesis fills to 52.0%. The derivative's
sign-off configuration bounds ``die_area_um2`` by this box until its locked
limits hold it. From the freeze on, a change of the RTL needs a reason from
a report, a review or a failing test. It is 100 um
wider and 484 um taller than that of ``thebe_fbc`` (2,000 x 1,953 um).

18.5 Floorplan
--------------

The row SRAMs of the derivative are 336.46 um tall against 191.34 um. The
four strips, two channels of at least 80 um and their halos take about
1,530 um of the west leg, more than the height of a quarter (1,208 um of
rows in the box of 2,100 x 2,437 um), so the row stack runs from the north edge down into the
south-west quarter. Every signal pin of these SRAMs is on one long edge, as
on the 512 x 64, so the stack keeps the arrangement of ``thebe_fbc``
(section 9.4). The upper pair faces the upper channel (``u_row_sram_0`` R0
above ``u_row_sram_1`` MX), ``u_row_sram_2`` (R0) faces the lower channel
alone, and ``u_row_sram_3`` (R0) turns its pins south onto the transform.

The stack takes four strips, two channels of 90 um and the gap of 4 um
between the pairs, 1,529.84 um in all. In the box of 2,100 x 2,437 um it
runs from the top of the core (2,426.76 um) down to 896.92 um, 311 um into
the south-west quarter. Each channel is as deep as the capture registers'
region at each SRAM's pin edge (section 9.4), so a facing pair's registers
fill their channel.

The captured data of both channels leave by their west ends and run south
through the pixel column to the transform. They cannot cross the strips,
because the SRAMs close Metal1 to Metal4 and Metal5 runs east-west, so the
pixel column is a reserved corridor. Its width and that of each channel's
mouth are derived in the table below from the signals that cross them,
counted in the derivative's netlist, at the 65% track use of section 9.4.
The corridor also loses 12 um of each 100 um of vertical tracks under the
TopMetal1 pairs.

=====================  ==========================================  ============  ===========  ===========  ===========
Crossing               Signals                                     Layers        Full use     At 65%       Given
                                                                                 (um)         (um)         (um)
=====================  ==========================================  ============  ===========  ===========  ===========
Upper channel's mouth  218: two 64-bit read buses, the 64-bit      Metal3 and    45.8         70.4         90
                       write bus, 2 x 10 address bits, 2 x 3       Metal5
                       controls
Lower channel's mouth  141: one read bus, the write bus, 10        Metal3 and    29.8         45.9         90
                       address bits, 3 controls                    Metal5
Pixel column           500: ``rows_top`` and ``rows_bot``          Metal2 and    120.0        184.6, 210   255.38
                       (2 x 192), 116 SRAM inputs (64 write        Metal4                     with the
                       data, 40 address bits, 12 controls)                                    strap pairs
=====================  ==========================================  ============  ===========  ===========  ===========

The row SRAMs stand against the box's centre line, so the column is the
255.38 um between the core edge and the strips, and the corridor needs
210 um of it. The TopMetal1 pairs keep the width, spacing and pitch of
section 10, but the first VSS strap of the derivative stands 14.08 um from
the west edge, against 70.08 um in ``thebe_fbc``. With the strips starting
at 265.38 um, the pairs then stay out of the 30 um on either side of each
channel's mouth, by 11 um to the west and 17 um to the east. The offset of
``thebe_fbc`` would have put a pair on the mouths.

The pins keep the sides and order of ``thebe_fbc``. Each place moves along
its edge in proportion to the edge's length, on the pin layer's track, and
keeps its depth from the edge (``make pin-table-qhd``). The pixel pins then
stand beside the lower row pair.

Where the floorplan differs from that of ``thebe_fbc``, and why, is given in
the table below. The packed-line SRAMs stay 512 x 64 in the north part of the
south leg's east half.

.. list-table::
   :header-rows: 1
   :widths: 18 26 30 26

   * - Item
     - ``thebe_fbc`` (section 9.3)
     - ``thebe_fbc_qhd``
     - Reason
   * - Box
     - 2,000 x 1,953 um
     - 2,100 x 2,437 um, fixed at the RTL freeze
     - 1,055,785 um2 of row SRAMs against 600,410 um2
   * - Row stack
     - Inside the west leg's upper quarter
     - From the north edge down into the south-west quarter, about 1,530 um
     - The stack is taller than a quarter
   * - Pixel column
     - About 215 um, pixel input and the turn of each channel's wires
     - 255 um, pixel input and a corridor of 210 um for 500 wires over
       about 1,150 um
     - The captured data can reach the transform only through the column
   * - Transform
     - North edge of the south leg's west half
     - Beneath ``u_row_sram_3`` in the south-west quarter
     - The lowest SRAM faces south onto it
   * - Register file and evaluators
     - Centre of the south leg's west half
     - In the south leg below the transform, clear of every SRAM
     - The read buses keep Metal2 to Metal5 (section 9.3)
   * - Packed-line pair, packer, drain
     - South leg, east half
     - Unchanged, in the south-east quarter
     - The frame-memory pins stay on the east edge of the south leg
   * - Pins
     - Section 3
     - The same sides and order, placed along the new edges
     - The port list and the neighbours are unchanged

18.6 Trial Synthesis
--------------------

The derivative was synthesized flat at the slow corner with four evaluators
by the synthesis script of the release, from the sources of commit 6c82b71,
and ``thebe_fbc`` from the same sources. The results are given in the table
below. The sign-off limit on the synthesized size is 62,000 cells, twice the
estimate of 31,000. The synthesis estimate of the derivative meets 8.333 ns
by +0.19 ns.

=====================================  ===================  ===================
Figure                                 ``thebe_fbc``        ``thebe_fbc_qhd``
=====================================  ===================  ===================
Cells                                  32,984               33,351
Of them, logic                         30,850               31,128
Of them, buffers                       2,117                2,206
Of them, ties                          11                   11
Of them, SRAMs                         6                    6
Standard-cell area (um2)               637,845              639,486
SRAM area (um2)                        900,614              1,355,989
Total area (um2)                       1,538,459            1,995,475
=====================================  ===================  ===================

The derivative adds 367 cells and 1,641 um2 of standard cells. The flat
netlist names only the registers by their unit, so the area of each unit
comes from a second synthesis of the same sources at 8.333 ns that keeps
the units apart (``make area-by-unit``). Logic is not optimised across the
kept borders there, so its totals run 0.6% above the flat ones. The results
are given in the table below. Cell counts include the SRAMs, and the areas
leave them out.

==============================  =================  ===================  =================  ===================
Unit                            Cells,             Cells,               Area (um2),        Area (um2),
                                ``thebe_fbc``      ``thebe_fbc_qhd``    ``thebe_fbc``      ``thebe_fbc_qhd``
==============================  =================  ===================  =================  ===================
Pixel input                     1,668              1,667                42,394             42,262
Row buffer                      1,461              1,483                40,287             40,532
Transform                       5,772              5,707                108,884            108,490
Register file                   7,263              7,589                137,585            139,575
Evaluators (four)               7,160              7,167                122,368            122,334
Level search                    507                510                  13,106             13,113
Packer                          6,828              6,796                100,030            99,799
Line store and drain            2,415              2,443                64,579             64,899
AHB registers                   243                248                  5,862              5,971
Crossings                       204                204                  5,946              5,946
Top and reset synchronizers     32                 33                   515                530
Total                           33,553             33,847               641,556            643,450
==============================  =================  ===================  =================  ===================

The derivative's wider fields (10-bit row-SRAM addresses, the 180-word row
pair base) change the pixel input, row buffer and line store by less than
1%. The register file and the transform differ by about 2,000 and 400 um2
between the two syntheses although their RTL does not depend on the product,
which shows the spread of the synthesis itself.

19. Release 4.1 Power Recovery
==============================

Release 4.1 recovers power and area on both macros with the function,
outlines, pins, SRAM places, clocks, modes and port budgets of release 4.0.
Its goals are 5% less power and 1% less cell area than release 4.0 on the
same workload and method (section 9.7). The changes follow from the report
of clocked and loading cycles below, largest first.

19.1 Clocked and Loading Cycles
-------------------------------

``make clock-activity`` runs the bench's workload on the final netlist in
the simulator, without cell delays, and dumps every net of the block. Each
register is placed behind its clock gate, or in a group of free-running
registers of one name, by tracing the clock nets from the ports through
repeaters and gates. For each gate and group the report gives the fraction
of clock cycles in which its registers are clocked, the fraction in which
at least one of them takes a new value, and the power of the registers and
of the tree cells behind the gate from the sign-off run's power check. The
saving that an exact enable would give is estimated as the registers'
internal power and the gated tree's power times one less the ratio of
loading to clocked cycles. The estimate leaves out the switching of the
nets that a register drives.

On the final layout of release 4.0 at 140 MHz the report found 10,635
``clk`` cycles, 7,015 registers behind 177 gates and 597 free-running
registers, and 5.8 mW of estimated saving. Its largest lines are given in the
table below, with the saving at 140 MHz.

=====================================  =========  =======  =======  ===========  ==========================================================
Gate or group                          Registers  Clocked  Loading  Saving (mW)  Registers behind it
=====================================  =========  =======  =======  ===========  ==========================================================
free: ``u_line_store.line_capture_q``  128        1.000    0.203    0.567        packed-line SRAM captures
``clockgate$_121``                     48         1.000    0.269    0.325        ``u_row_buffer.capture_bot_q`` (43), ``capture_top_q`` (5)
``clockgate$_129``                     48         1.000    0.143    0.316        ``u_row_buffer.capture_top_q``
``clockgate$_113``                     48         1.000    0.282    0.302        ``u_row_buffer.capture_bot_q``
``clockgate$_137``                     48         1.000    0.277    0.302        ``u_row_buffer.capture_top_q``
free: ``u_line_store.low_half_q``      64         1.000    0.204    0.292        low half of a frame-memory beat
free: spare registers                  52         1.000    0.000    0.275        spare registers (section 15.5)
``clockgate$_829``                     22         0.812    0.000    0.146        ``u_pixel_in.skid_entry_q``
``clockgate$_105``                     48         1.000    0.813    0.099        ``u_row_buffer.capture_bot_q`` (37), level search (11)
``clockgate$_145``                     48         1.000    0.814    0.090        ``u_row_buffer.capture_top_q`` (27), line store (21)
free: ``u_line_store.stage1_addr_q``   18         1.000    0.101    0.087        beat address, stage 1
free: ``u_line_store.stage2_addr_q``   18         1.000    0.101    0.087        beat address, stage 2
free: ``u_pixel_in.row_write_data``    64         1.000    0.925    0.038        row-SRAM write data
=====================================  =========  =======  =======  ===========  ==========================================================

The row-SRAM write data loads in every cycle, and its 64 nets run to all
four row SRAMs through 231 repair buffers that took 0.809 mW, which the
estimate above does not count. The SRAM accesses themselves are at the floor
of section 9.7: ``make sram-duty`` counts six reads and six writes of the
row SRAMs and two and two of the packed-line SRAMs a slot, every enable a
needed access, on both products. The spare registers are clocked so that a
metal-only change needs no clock wiring (section 15.5), and stay as they are.
The skid entries load without ``take`` so that ``take`` stays off their
enable (section 4), and stay as they are.

19.2 Register Enables
---------------------

Three units load registers in cycles in which no consumer samples them. Each
register below now loads only when its value can be sampled, and synthesis
gates it by the new enable. The reason of each change is its line in the
table of section 19.1, and the proof named compares the module's ports with
those of release 4.0 wherever a consumer samples them (``make proofs``).

==========================================  =========================================  =======================
Registers                                   Load only                                  Proof
==========================================  =========================================  =======================
``u_row_buffer.capture_top_q``,             on the first unheld edge after a read of   ``release_row_buffer``
``capture_bot_q``                           their macro (``capture_due_q``)
``u_line_store.line_capture_q``             in the cycle after a read of their macro   ``release_line_store``
                                            (``line_read_q``)
``u_line_store.stage1_sram_q``,             when the high half of a beat is read
``stage1_addr_q``, ``stage1_last_q``,       (``stage1_load``)
``stage1_frame_last_q``
``u_line_store.stage2_sram_q``,             when stage 1 holds a beat
``stage2_addr_q``, ``stage2_last_q``,       (``stage1_valid_q``)
``stage2_frame_last_q``, ``low_half_q``
``u_pixel_in.row_write_sram``,              when a row-SRAM write is issued            ``release_pixel_in``
``row_write_addr``, ``row_write_data``      (``write_load``)
==========================================  =========================================  =======================

A macro's read data changes on a read alone, since the wrapper ties
``A_REN`` to the inverse of ``A_WEN``. A capture that loads only after a read
therefore equals the released capture once its macro has been read. The
line store's ports equal the released ones in every cycle. After a core
reset a row-buffer capture holds zero until its macro is read again, where
release 4.0 took the held read data at the next unheld edge, so the row
buffer's words equal the released ones in every unheld cycle with
``rows_valid``, where the transform takes them. The row buffer samples the
pixel input's write outputs only while ``row_write`` is 1. ``write_load`` is
the write condition without the stall, which keeps the stall off the enable
of 75 registers. A head that waits at the first write of a row pair loads
the same word in every cycle that it waits, and ``row_write`` follows only
when it is taken.

19.3 RTL Freeze
---------------

The RTL of release 4.1 is the RTL of release 4.0 with the changes of section
19.2 and the repairs of the configuration crossing (section 8.1) and of the
row SRAM release and the pixel input's wait (sections 7.1 and 7.6), each
made for a failing test of the testbench (``config_reset`` and
``cut_frames``). The proofs of section 19.2 compare the pixel input and the
row buffer with their release 4.0 text with the same repairs applied. ``make equiv-release``
proves the synthesized netlist equivalent to the RTL of release 4.0 with the
four changed modules taken from these sources, so every module that the
release does not change equals its released text, and names the changed
modules, whose ports are left to their proofs and to the testbench. A
change of the RTL needs a reason from a report, a review or a failing
test.

19.4 Synthesis and Layout Settings
----------------------------------

Synthesis runs at high effort, which gave 0.8% less logic area on these
sources (Tools, section 3). The area recovery of the clock-tree stage keeps
0.60 ns of setup slack by the placed estimate, as in release 4.0. At the
path-group bar in its place, the worst routed path of ``thebe_fbc`` kept
only 0.021 ns above the bar, and the repairs that followed added more buffer
area than the recovery saved (run record 18).

The repairs before routing aim at zero setup slack, and detailed routing and
the clock balance took up to 0.12 ns from the worst path, the register
file's read into the packer, which left it under the bar on a trial layout.
The ECO stage on the routed layout therefore repairs setup as well as hold:
every path under the bar of the product's fastest grade plus 40 ps (0.40 ns
for ``thebe_fbc``, 0.46 ns for the derivative) is sized up, and in its first
round every cell on a path with more slack than that is sized down, on the
layout's own extraction. Hold is then repaired to 60 ps (section 9.6). A
resized cell moves and changes the routes of its neighbours, so the stage
routes the touched nets, extracts again and repeats while an aim is missed,
up to three rounds.

20. References
==============

* H. Malvar and G. Sullivan, YCoCg-R: A Color Space with RGB Reversibility and
  Low Dynamic Range, Joint Video Team document JVT-I014.
* A. R. Calderbank, I. Daubechies, W. Sweldens and B.-L. Yeo, Wavelet
  Transforms That Map Integers to Integers.
* AMBA 3 AHB-Lite Protocol Specification, section 5 (slave responses).
