.. ============================================================================
.. integration.rst : what the chip top needs from the block
.. ============================================================================

=============================
Thebe-FBC Integration Notes
=============================

1. Design
=========

``thebe_fbc`` is a flat hard macro on IHP SG13G2. The chip has one instance.
Its outline is an L around the overdrive lookup block, which takes the
north-east quarter of the bounding box. The block runs on a 120 MHz core
clock and a 50 MHz AHB clock, takes pixels from the timing controller on its
west edge and writes coded blocks to frame memory from the east edge of its
south leg. Ports, registers and their behaviour are given in the Thebe-FBC
Interface.

2. Hand-off Views
=================

The block is handed over as the views below, which ``make handoff`` collects
from the final layout. Timing views are written for the slow corner (1.08 V,
125 C) and the fast corner (1.32 V, -40 C, with the SRAM's fast model at
-55 C), each in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - View
     - Format
     - Content
   * - Layout
     - GDS
     - Final layout with the standard cells and SRAMs merged in
   * - Abstract
     - LEF
     - Bounding box, pins, and obstructions over the L on Metal1 to
       TopMetal1. The north-east quarter is left free.
   * - Timing models
     - Liberty, slow and fast
     - Function mode arcs, referred to the ``clk`` and ``hclk`` pins
   * - Netlist
     - Verilog
     - Routed netlist with scan chains, clock gates and SRAMs
   * - Parasitics
     - SPEF, nominal
     - Extracted from the final layout with the platform's nominal rules. The
       sign-off run extracts its own at maximum and minimum RC.
   * - Constraints
     - SDC, ``func`` and ``shift``
     - The block's own constraints, one file for each mode

3. Outline, Layers and Pins
===========================

The outline was fixed at RTL freeze from the synthesized cell area, as the
Thebe-FBC Specification, section 9.2 (Outline), derives. The bounding box is
2,000 um wide and 1,953 um high, so each quarter is 1,000 um wide and
976.5 um high, and the L covers 2,929,500 um2.

The block draws nothing in the north-east quarter on any layer (no cell,
wire, pin or fill). The chip places the overdrive lookup block there. Over the
L the block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
power grid. TopMetal2 belongs to the chip, which may route over the whole
block on it.

The pins are placed on the edges below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Interface
     - Edge
   * - Pixel input (``pix_*``)
     - West edge of the west leg
   * - Frame-memory write (``fm_*``)
     - East edge of the south leg
   * - AHB-Lite slave (``ahb_*``)
     - South edge
   * - Clocks and resets (``clk``, ``hclk``, ``rst_n``, ``hresetn``)
     - South edge
   * - Test (``scan_*``)
     - South edge

4. Clocks
=========

Both clock trees start at their pins on the south edge. The frequencies and
uncertainties of ``clk`` and ``hclk`` in each mode are given in the Thebe-FBC
Specification, section 2.1 (Clocks and Modes). The clocks are asynchronous to
each other, and the block bounds its own crossings, so the top must not time
paths between ``clk`` and ``hclk`` through the block.

The Liberty arcs include the block's own clock insertion delay. The top
balances the block's ``clk`` pin against the clocks of the timing controller
and the frame-memory controller by those arcs.

5. Resets
=========

``rst_n`` resets the core and ``hresetn`` the AHB slave. Both are active low
and asserted asynchronously. ``rst_n`` may be released at any time, because
the block synchronizes its release. ``hresetn`` is released on an ``hclk`` edge
as on any AHB bus, and its release is timed against ``hclk``.

Each reset must stay low for at least 4 ``hclk`` periods (80 ns), and both
clocks must run while it is low, because the other clock domain sees each
reset through a two-stage synchronizer. The resets can be asserted and
released in any order, alone or together.

After ``rst_n`` alone the block needs no software action, since the AHB slave
sends its configuration to the core again. After ``hresetn`` the registers hold
their reset values (CTRL.enable = 0, 1,080 pixels per row, 2,400 rows), and
software must set the enable before frames are encoded.

6. Frame Memory and the Overdrive Window
========================================

Frame memory holds one coded frame of 162,000 words of 128 bits (20.7 Mbit).
Block (row pair r, column c) is always written to word r x 135 + c, whatever
the frame and the row width. The overdrive stage reads the same block of the
previous frame from that address.

The block offers no beat of row pair r earlier than W core cycles after the
last pixel pair of row pair r of the current frame was accepted at its input,
where W is the frame's row width in pixels. The overdrive stage must
therefore read the blocks of row pair r of the previous frame within W core
cycles (9.0 us at a width of 1,080) after that pixel pair. The window is
counted in core cycles and does not grow at lower input rates. At 166 Mpixel/s
a row pair takes about 1,561 core cycles, longer than the window. A beat that
frame memory accepts later only widens it.

Frame memory is not written for a discarded frame, so the overdrive stage then
reads an older frame. A frame cut short by an early ``pix_sof``, or by a core
reset, leaves the rows of an older frame below the last row pair written.

7. Power
========

The block has the supply pins ``VDD`` and ``VSS`` as vertical straps on
TopMetal1. The chip feeds them from its TopMetal2 straps, which cross the
block from west to east, and places the TopMetal2 to TopMetal1 vias at every
crossing of a strap with a pin of the same net. The block assumes one
TopMetal2 strap of each net every 100 um over the whole L. The chip's
TopMetal2 straps must keep the kit's spacing rule TM2.bR (5 um between lines
wider than 5 um that run side by side for over 50 um).

The static IR-drop limit of 3% per rail covers the chip's drop and the
block's together, since they add. The block takes 1.5% (18 mV at 1.20 V),
measured from the TopMetal1 crossings to the cell pins, and leaves 1.5% to the
chip up to the crossings. The block's figure rests on the 100 um strap pitch
and rises if the chip spaces its straps further apart.

8. Scan
=======

The netlist contains nine scan chains on ``scan_in[8:0]`` and
``scan_out[8:0]``. Chains 0 to 7 are clocked by ``clk`` and hold 926 to 932
flops each. Chain 8 is clocked by ``hclk`` and holds 131. The routed netlist
gives the exact order.

In test, ``scan_mode`` is held at 1, which bypasses the core reset
synchronizers so that the tester drives the core reset from ``rst_n``
directly. ``scan_en`` = 1 selects shift and also enables every clock gate,
and both clocks shift at 25 MHz. In function mode the chip must hold
``scan_mode`` and ``scan_en`` at 0.

9. Boundary Constraints
=======================

The block is constrained with the port budgets below, and the top must meet
them at the block's pins. The external delay is the share of the clock period
taken outside the block, on the input side from the clock edge to arrival at
the pin and on the output side from the pin to the capturing register. The
driver and load are those the block assumed.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 22 14 14

   * - Ports
     - Clock
     - Mode
     - External delay in and out
     - Driver
     - Load
   * - ``pix_*``
     - ``clk``
     - ``func``
     - 3.3 ns
     - sg13g2_buf_4
     - 10 fF
   * - ``fm_*``
     - ``clk``
     - ``func``
     - 4.2 ns
     - sg13g2_buf_4
     - 40 fF
   * - ``ahb_*``
     - ``hclk``
     - ``func``
     - 9.0 ns
     - sg13g2_buf_2
     - 20 fF
   * - ``hresetn``, ``scan_*``
     - ``hclk``, ``clk``
     - ``func``
     - 2.0 ns
     - sg13g2_buf_2
     - 20 fF
   * - every port
     - both
     - ``shift``
     - 10.0 ns
     - sg13g2_buf_2
     - 20 fF

``rst_n`` is asynchronous and ``scan_mode`` is static in function mode, so
neither has a budget at the boundary. The top sets ``scan_mode`` and
``scan_en`` by case analysis in the shift mode.
