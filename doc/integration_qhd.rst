.. ============================================================================
.. integration_qhd.rst : what the chip top needs from the derivative
.. ============================================================================

==========================================
Thebe-FBC Integration Notes: thebe_fbc_qhd
==========================================

1. Design
=========

``thebe_fbc_qhd`` is the derivative of ``thebe_fbc`` for panels of 1440 x 2560
pixels at 60 Hz (Thebe-FBC Specification, section 18). It is a flat hard
macro on IHP SG13G2, built from the RTL of ``thebe_fbc`` with the define
``FBC_QHD``, and the chip has one instance of it in place of ``thebe_fbc``.
Its outline is again an L around the overdrive lookup block, which takes the
north-east quarter of the bounding box. It runs on a core clock of 120 MHz
and a 50 MHz AHB clock, takes pixels from the timing controller on its west
edge and writes coded blocks to frame memory from the east edge of its south
leg. Its port list, register map, clocks, modes and constraints are those of
``thebe_fbc`` at 120 MHz, and only the sizes that follow from rows of up to
1,440 pixels differ (section 12 gives what changes for a chip). Ports,
registers and their behaviour are given in the Thebe-FBC Interface.

These notes describe the derivative of release 4.0, in the sections of the
Thebe-FBC Integration Notes of ``thebe_fbc``, which they follow wherever they
give no figure of their own. Measured figures are those of the record run of
release 4.0, ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 96d62e9, unless a section names another source. The hand-off views
and their read-back come from the release run on a clean checkout of commit
e0cd9a5, whose final DEF equals the record run's. Tables marked as
generated are written from the final layout that the sources build, that of
the closing run of release 4.1's repairs on a clean checkout of commit
6041400, and are checked against it by ``make PRODUCT=qhd handoff-check``.
Of these, only the scan chains differ from release 4.0, by a few registers
a chain.

2. Hand-off Views
=================

2.1 Files
---------

``make PRODUCT=qhd handoff`` collects the views below from the final layout
into one folder (``build/qhd/handoff``). Timing views and parasitics are given
for the slow corner (1.08 V, 125 C, maximum RC) and the fast corner (1.32 V,
-40 C with the SRAMs' fast models at -55 C, minimum RC).

==================================  ==========================================================
File                                Content
==================================  ==========================================================
``thebe_fbc_qhd.gds``               Final layout with the standard cells and SRAMs merged in
``thebe_fbc_qhd.lef``               Abstract of the L with pins, supply straps and obstructions
``thebe_fbc_qhd.v``                 Routed netlist with scan chains, clock gates and SRAMs
``thebe_fbc_qhd_slow.lib``          Timing model of the functional mode at the slow corner
``thebe_fbc_qhd_fast.lib``          Timing model of the functional mode at the fast corner
``thebe_fbc_qhd_slow.spef``         Parasitics of the routed layout at maximum RC
``thebe_fbc_qhd_fast.spef``         Parasitics of the routed layout at minimum RC
``thebe_fbc_qhd_func.sdc``          Resolved constraints of the functional mode, 120 MHz
``thebe_fbc_qhd_shift.sdc``         Resolved constraints of the scan shift mode
==================================  ==========================================================

2.2 Constraints
---------------

The derivative has one functional grade, 120 MHz. Its constraints are the
committed ``thebe_fbc_func.sdc`` (8.333 ns, crossing bounds 8.0 ns) and
``thebe_fbc_shift.sdc`` (25 MHz, bounds 7.0 ns), the files that
``thebe_fbc`` uses at that grade; they name the same ports and instance
paths in both products. The hand-off SDC of each mode is written from the
final timing session with both corners and their parasitics loaded, as for
``thebe_fbc``, and counts every port delay from the clock arrival at one
named register clock pin inside the block (section 4). The tasks and the
files that each takes are those of the table in section 2.2 of the notes of
``thebe_fbc``, with ``thebe_fbc_qhd`` in each name.

2.3 Timing Models
-----------------

Each model is written in a session of its own with one corner loaded, from
that corner's parasitics and the functional constraints without driving
cells, so that the fast model carries the fast clock-to-output delays. Setup
and hold arcs refer to the ``clk`` and ``hclk`` pins and include the block's
clock insertion delay. The arcs, their derate and the ports without an arc
are those of section 2.3 of the notes of ``thebe_fbc``: the top must not time
paths between ``clk`` and ``hclk`` through the block, the ``rst_n`` setup arc
stands for the block's 8.0 ns bound on the release and its hold arc need not
be met, and ``scan_mode`` has no arc.

2.4 Read-back Check
-------------------

``make PRODUCT=qhd handoff-check`` reads the hand-off folder back in a fresh
session at each corner, as section 2.4 of the notes of ``thebe_fbc``
describes: pins, directions and bus widths of the abstract, the model and the
netlist, the arcs of every input and output with a budget, the pins,
obstructions and supply straps of section 3, and the slack at every port of
the model against flat timing of the netlist with its SPEF and the hand-off
SDC, within 0.01 ns. The results on the views of the release run are given
in the table below.

=====================================  ==================  ==================
Item                                   Slow                Fast
=====================================  ==================  ==================
Signal pins, abstract and model        310 in 27 groups    310 in 27 groups
Supply pins                            VDD, VSS            VDD, VSS
Setup / hold arcs                      94 / 94             94 / 94
Clock-to-output arcs, early and late   384                 384
Inputs with setup and hold arcs        91                  91
Outputs with clock-to-output arcs      192                 192
Port slacks compared                   566                 566
Largest model-to-flat difference       -0.0065 ns          -0.0029 ns
=====================================  ==================  ==================

The same twelve faults as for ``thebe_fbc`` are planted into copies of the
derivative's hand-off folder, and the read-back caught all 12 of them
in the release build.

2.5 Parasitics
--------------

The SPEF of each corner is the layout's nominal extraction with every
capacitance scaled by 1.12 for maximum RC and 0.88 for minimum RC, as the
sign-off run forms its corners. The total wire capacitance against the
sign-off run's own extraction is given in the table below.

=========================  =============  ===================  ==========
Corner                     Hand-off SPEF  Sign-off extraction  Difference
=========================  =============  ===================  ==========
Slow, maximum RC (x 1.12)  555.3 pF       544.3 pF             +2.0%
Nominal                    495.8 pF       486.0 pF             +2.0%
Fast, minimum RC (x 0.88)  436.3 pF       427.7 pF             +2.0%
=========================  =============  ===================  ==========

3. Outline, Layers and Pins
===========================

3.1 Outline and Layers
----------------------

The outline was fixed at the RTL freeze of release 4.0 from the synthesized
cell area (Thebe-FBC Specification, section 18.4). The bounding box is
2,100 um wide and 2,437 um high, so each quarter is 1,050 um wide and
1,218.5 um high, and the L covers 3,838,275 um2. The box is 100 um wider
and 484 um taller than that of ``thebe_fbc`` (2,000 x 1,953 um).

The block draws nothing in the north-east quarter, from x = 1,050 um and
y = 1,218.5 um up, on any layer (no cell, wire, pin or fill), and the chip
places the overdrive lookup block there. Over the L the block uses Metal1 to
Metal5 for signals and Metal5 and TopMetal1 for its power grid. TopMetal2
belongs to the chip, which may route over the whole block on it. The
abstract obstructs the whole L on Metal1 to TopMetal1 with the openings of
section 3.1 of the notes of ``thebe_fbc``, and an OVERLAP shape gives the
placer the L itself.

3.2 Signal Pins
---------------

The pins stand on the edges of ``thebe_fbc``, on the same layers and in the
same order along each edge: the pixel input on the west edge of the west
leg and the frame-memory write on the east edge of the south leg (Metal3),
the AHB slave, ``hclk`` and ``hresetn`` on the south edge in its east half,
and ``clk``, ``rst_n`` and the test ports on the south edge in its west
half (Metal2). Their places follow the derivative's larger box, so they
differ from those of ``thebe_fbc``. The position of each pin is given in the
generated table below, at the centre of its shape, from the hand-off
abstract.

.. include:: integration_qhd_pins.rst

4. Clocks
=========

The clocks, modes and uncertainties are those of ``thebe_fbc`` at 120 MHz:
``clk`` at 120 MHz in the functional mode and ``hclk`` at 50 MHz, both at
25 MHz in scan shift, with 250 ps of setup and 50 ps of hold uncertainty on
``clk`` and 600 ps on ``hclk``. The clocks are asynchronous to each other,
and the block bounds its own crossings.

The mean insertion delay from each pin to the registers, midway between
early and late, with the sign-off extraction of each corner, is given in the
table below (``make PRODUCT=qhd insertion-report`` on the release build,
one corner a session; the sign-off run's own clock arrivals agree to the
picosecond).

=====  ===========  ============  ===========
Clock  Slow         Typical       Fast
=====  ===========  ============  ===========
clk    2.435 ns     1.538 ns      1.042 ns
hclk   0.702 ns     0.442 ns      0.294 ns
=====  ===========  ============  ===========

The ``clk`` insertion is about 0.1 ns shorter than that of ``thebe_fbc``
(2.54 ns at the slow corner), since the derivative's SRAM clocks lead the
registers by 0.9 ns rather than 1.1 ns (Thebe-FBC Specification, section
9.5). The spread of the late arrivals over the ``clk`` registers is
0.134 ns at the slow corner with the sign-off extraction (``make
PRODUCT=qhd clock-tree-report``).

The port budgets of section 10 count from the insertion delay, not from the
clock pin. Every port delay of the hand-off SDC names a reference pin, the
register of each clock whose arrival lies nearest the mean at both corners,
so an input delay of 3.3 ns on ``pix_*`` means that the pixel data must
arrive 3.3 ns after the ``clk`` edge reaches that register, and an output
delay counts likewise from its arrival. The reference pins and their
arrivals, late and early, are given in the table below. The top balances the
block's ``clk`` pin against the clocks of the timing controller and the
frame-memory controller by the insertion delay in the model.

=====  =============================================================  =======================  =======================
Clock  Reference pin                                                  Slow, late / early (ns)  Fast, late / early (ns)
=====  =============================================================  =======================  =======================
clk    ``u_code_core.u_transform.bottom_q[0][5][7]$_DFFE_PP0P_/CLK``  2.560 / 2.316            1.095 / 0.991
hclk   ``u_ahb_regs.hrdata_q[16]$_DFF_PN0_/CLK``                      0.737 / 0.667            0.309 / 0.280
=====  =============================================================  =======================  =======================

5. Resets
=========

The resets are those of section 5 of the notes of ``thebe_fbc``: ``rst_n``
and ``hresetn``, active low, asserted asynchronously, each at least 4
``hclk`` periods (80 ns) long with both clocks running, in any order. After
``hresetn`` the registers hold the derivative's reset values: CTRL.enable =
0, ROW_WIDTH = 1,440 pixels (0x5A0) and FRAME_HEIGHT = 2,560 rows (0xA00),
and software must set the enable before frames are encoded. After ``rst_n``
alone the block needs no software action.

6. Frame Memory and the Overdrive Window
========================================

Frame memory holds one coded frame in words of 128 bits. A row pair of W
pixels gives W/8 blocks, and block (row pair r, column c) is always written
to word

.. code-block:: text

   fm_addr = r x 180 + c

whatever the frame's row width, so a frame of H rows takes H/2 x 180 words
and the overdrive stage reads the same block of the previous frame from the
same address. The chip sizes its frame memory for the tallest legal frame,
as the table below gives (Thebe-FBC Specification, section 18.2); ``fm_addr``
has 18 bits.

===================  ==========  ========  ===============  ==========
Panel                Height H    Words     Highest address  Size
===================  ==========  ========  ===============  ==========
1440 x 2560          2560        230,400   230,399          29.5 Mbit
===================  ==========  ========  ===============  ==========

The derivative's ``height`` bench run codes frames of 2,558 and 2,560 rows
up to ``fm_addr`` 230,399 and discards a frame of 2,562 rows with the size
error.

The overdrive window is that of ``thebe_fbc``: no beat of row pair r is
offered earlier than W core cycles after the last pixel pair of row pair r
was accepted, so the overdrive stage must read the blocks of row pair r of
the previous frame within W core cycles after that pixel pair, 12.0 us at
120 MHz at a width of 1,440. At the panel's input rate of about 236.1
Mpixel/s a row pair takes about 1,464 core cycles, longer than the window.
A frame that is discarded, or cut short by an early ``pix_sof`` or a core
reset, leaves the rows of an older frame in frame memory as for
``thebe_fbc``.

7. Power
========

7.1 Supply Pins and Feed Points
-------------------------------

The block has the supply pins ``VDD`` and ``VSS`` as vertical straps on
TopMetal1, 4 um wide, in pairs 100 um apart, with the first ``VSS`` strap
14.08 um from the west edge (56 um further west than in ``thebe_fbc``, so
that the pairs clear the mouths of the row SRAM channels). Straps in the
west leg run the full height of the box, and straps in the east half of the
south leg end below the north-east quarter. The straps of the abstract are
given in the generated table below.

.. include:: integration_qhd_supply.rst

The chip feeds the straps from its TopMetal2 straps, which cross the block
from west to east, with TopMetal2 to TopMetal1 vias at every crossing of a
strap with a pin of the same net. The block's share of the IR drop assumes
one TopMetal2 strap of each net every 100 um over the whole L, which gives
384 feed points on each net (280 in ``thebe_fbc``, whose L is smaller). The
chip's TopMetal2 straps must keep the kit's spacing rule TM2.bR.

7.2 Static IR Drop
------------------

The static IR-drop limit of 3% per rail covers the chip's drop and the
block's together. The block takes 1.5% (18 mV at 1.20 V), measured from the
TopMetal1 crossings to the cell pins, and leaves 1.5% to the chip up to the
crossings, as for ``thebe_fbc``. The figure rests on the 100 um strap pitch
and rises if the chip spaces its straps further apart. The worst drop with
ideal supplies at the 384 feed points of each net on the workload at 120 MHz
is 2.555 mV, 0.213% of the supply, with the larger current of the
row SRAMs counted.

7.3 Power at the Workload
-------------------------

The power on the derivative's workload test (a frame of 1440 x 16 pixels,
13,819 core cycles) in the functional mode at the typical corner
(1.20 V, 25 C) at 120 MHz is given in the table below, with ``thebe_fbc``
at the same grade beside it. The activity comes from a simulation without
cell delays, so glitch power is left out. The spare cells are counted.

===================  ============================  ========================
Part                 ``thebe_fbc_qhd``, 1440 x 16  ``thebe_fbc``, 1080 x 16
===================  ============================  ========================
Clock network        8.66 mW                       8.86 mW
Sequential cells     16.45 mW                      16.42 mW
Combinational cells  5.54 mW                       5.25 mW
SRAMs                18.20 mW                      14.84 mW
Total                48.85 mW                      45.37 mW
===================  ============================  ========================

Of the total, 38.45 mW is internal, 10.39 mW switching and 0.014 mW
leakage. The goal of 52.4 mW assumes six reads and six writes of the row
SRAMs in every slot of 8 cycles (Thebe-FBC Specification, section 9.7), and
``make PRODUCT=qhd sram-duty`` counts that duty on the workload. The energy
of a core cycle is 0.407 nJ against 0.378 nJ in ``thebe_fbc``, for
4/3 of the pixels of a row pair in 4/3 of the cycles; the four row SRAMs of
1024 x 64 take 14.63 mW of the SRAMs' total (``make PRODUCT=qhd
power-breakdown``).

8. Memories
===========

The block contains four 1024 x 64 single-port SRAMs for the rows
(RM_IHPSG13_1P_1024x64_c2_bm_bist, 784.48 x 336.46 um) and two 512 x 64
single-port SRAMs for the packed line (RM_IHPSG13_1P_512x64_c2_bm_bist,
784.48 x 191.34 um), the macros of ``thebe_fbc``. The row SRAMs stand as one
column in the west leg from the north edge into the south-west quarter: the
upper pair faces across its channel, the third faces the lower channel and
the lowest turns its pins south (Thebe-FBC Specification, section 18.5).
The pixel column between the west edge and the row SRAMs is the corridor of
the signals that run south to the transform. The two packed-line SRAMs stand
as one facing pair in the north part of the south leg's east half. Their
placement is given in the generated table below, with the lower-left and
upper-right corners of each.

.. include:: integration_qhd_srams.rst

9. Scan
=======

The netlist contains nine scan chains on ``scan_in[8:0]`` and
``scan_out[8:0]``, eight on ``clk`` and one on ``hclk``, 7,564 flops in all
(7,560 in ``thebe_fbc``). The routed netlist gives the exact order, and the
chains are given in the generated table below.

.. include:: integration_qhd_chains.rst

The test use of ``scan_mode`` and ``scan_en`` is that of section 9 of the
notes of ``thebe_fbc``: ``scan_mode`` = 1 bypasses the core reset
synchronizers, ``scan_en`` = 1 selects shift and enables every clock gate,
both clocks shift at 25 MHz, and in function mode the chip holds both at 0.
The spare registers are in no chain.

10. Boundary Constraints
========================

The port budgets are those of ``thebe_fbc`` at 120 MHz, in section 10 of its
notes: the same external delays, drivers and loads on the same ports, and
the top must meet them at the block's pins, counted from the reference pins
of section 4. The worst setup slack of each port group in the functional
mode at the slow corner, from the sign-off extraction (``make PRODUCT=qhd
path-groups``), is given in the table below, with ``thebe_fbc`` at 120 MHz
beside it.

================  =================  ======================
Port group        ``thebe_fbc_qhd``  ``thebe_fbc``, 120 MHz
================  =================  ======================
Pixel in          +2.819 ns          +2.675 ns
Pixel out         +3.919 ns          +3.908 ns
Frame memory in   +2.284 ns          +2.365 ns
Frame memory out  +2.545 ns          +2.395 ns
AHB in            +3.899 ns          +4.106 ns
AHB out           +8.165 ns          +8.102 ns
Test in           +2.948 ns          +2.574 ns
Test out          +3.202 ns          +3.296 ns
================  =================  ======================

11. Register File
=================

The register file is that of ``thebe_fbc``: 18 entries of 88 flops, each
entry behind its own clock gate. In the final layout of the closing run of
release 4.1's repairs (commit 6041400), 1,584 of the 1,584 register-file
flops are clocked from their entry's gate (``make PRODUCT=qhd
regfile-report``). The worst slack of each port, in ns, timed on the routed netlist in the
functional mode with the final extraction scaled as sign-off scales it at
each corner, is given in the table below.

=======  ==========  ==========  =========  =========
Port     Setup slow  Setup fast  Hold slow  Hold fast
=======  ==========  ==========  =========  =========
Write 0  5.129       7.023       0.404      0.142
Write 1  4.684       6.850       0.401      0.120
Read 0   1.730       5.671       0.594      0.208
Read 1   1.319       5.550       0.579      0.197
Read 2   1.782       5.746       0.508      0.177
Read 3   1.925       5.816       0.498      0.174
=======  ==========  ==========  =========  =========

12. A Chip That Takes the Derivative
====================================

For a chip that takes ``thebe_fbc_qhd`` in place of ``thebe_fbc``, the
changes are given in the table below.

=============================  ==========================================================
Item                           ``thebe_fbc_qhd`` against ``thebe_fbc``
=============================  ==========================================================
Module and views               ``thebe_fbc_qhd``, every view named ``thebe_fbc_qhd*``.
                               The port list is that of ``thebe_fbc``.
Outline                        Box of 2,100 x 2,437 um against 2,000 x 1,953 um; the
                               north-east quarter of 1,050 x 1,218.5 um stays free
                               for the overdrive block, which the chip places there.
Pins                           Same edges, layers and order, new places (section 3.2).
Supply                         Same straps and pitch, first ``VSS`` strap at 14.08 um
                               against 70 um; 384 feed points a net against 280.
Core clock                     120 MHz only. ``thebe_fbc`` also has the 140 MHz grade.
                               ``clk`` insertion 2.435 ns ns at the slow corner
                               against 2.54 ns.
Constraints                    ``thebe_fbc_qhd_func.sdc`` and
                               ``thebe_fbc_qhd_shift.sdc``, from the committed files of
                               ``thebe_fbc`` at 120 MHz; the same port budgets.
Register map                   Same registers and fields. ROW_WIDTH legal from 8 to
                               1,440 (reset 1,440), FRAME_HEIGHT even from 2 to 2,560
                               (reset 2,560).
Frame memory                   ``fm_addr`` = r x 180 + c against r x 135 + c;
                               230,400 words (29.5 Mbit) against 170,100.
Overdrive window               W core cycles, 12.0 us at W = 1,440 and 120 MHz.
Power                          48.85 mW on its 1,440-pixel workload against
                               45.37 mW on the 1,080-pixel one at 120 MHz.
SRAMs                          Four 1024 x 64 row SRAMs in place of four 512 x 64.
Scan chains                    Nine chains on the same ports, 7,564 flops.
=============================  ==========================================================

Firmware that programs the row width and the frame height from the panel
runs unchanged. Firmware that relies on the reset values of ROW_WIDTH and
FRAME_HEIGHT gets 1,440 x 2,560 in place of 1,080 x 2,400.
