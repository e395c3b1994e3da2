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
north-east quarter of the bounding box. The block runs on a core clock of
140 MHz or 120 MHz, its two speed grades, and a 50 MHz AHB clock, takes pixels from the timing controller on its
west edge and writes coded blocks to frame memory from the east edge of its
south leg. Ports, registers and their behaviour are given in the Thebe-FBC
Interface.

These notes describe ``thebe_fbc`` of release 4.0. It has the function of
release 3.0 (frame heights up to 2,520 rows) in the outline and with the
pins of release 2.0, closed at 140 MHz and signed off at 120 MHz on the
same layout, so one set of views serves both grades, and only the
functional constraints differ between them. Release 4.0 adds the derivative
``thebe_fbc_qhd`` for QHD panels, whose notes stand in the Thebe-FBC
Integration Notes: thebe_fbc_qhd, in the sections of these. Section 16
gives what changed for the chip against release 3.0. Measured figures are
those of the record run of release 4.0, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 96d62e9, which
release 4.0 (commit e0cd9a5) records in the sign-off table
``runs/signoff.csv``, unless a section names another source. The hand-off
views and their read-back come from the release run on a clean checkout of
commit e0cd9a5, whose final DEF equals the record run's. Releases 1.0
(commit 46bfb86), 1.1 (commit 9f9d161), 1.2 (commit 5ea5dfa), 2.0 (commit
e4358f2), 2.1 (commit 7f9cdac) and 3.0 (commit faeaf5c) are described by
the same notes at their commits. Tables marked as generated are written
from the final layout that the sources build, that of the closing run of
release 4.1's repairs on a clean checkout of commit 6041400, and are checked
against it by ``make handoff-check``. Of these, only the scan chains differ
from release 4.0, by a few registers a chain.

2. Hand-off Views
=================

2.1 Files
---------

``make handoff`` collects the views below from the final layout into one
folder. Timing views and parasitics are given for the slow corner (1.08 V,
125 C, maximum RC) and the fast corner (1.32 V, -40 C with the SRAM's fast
model at -55 C, minimum RC).

==============================  ==========================================================
File                            Content
==============================  ==========================================================
``thebe_fbc.gds``               Final layout with the standard cells and SRAMs merged in
``thebe_fbc.lef``               Abstract of the L with pins, supply straps and obstructions
``thebe_fbc.v``                 Routed netlist with scan chains, clock gates and SRAMs
``thebe_fbc_slow.lib``          Timing model of the functional mode at the slow corner
``thebe_fbc_fast.lib``          Timing model of the functional mode at the fast corner
``thebe_fbc_slow.spef``         Parasitics of the routed layout at maximum RC
``thebe_fbc_fast.spef``         Parasitics of the routed layout at minimum RC
``thebe_fbc_func_140.sdc``      Resolved constraints of the functional mode, 140 MHz grade
``thebe_fbc_func.sdc``          Resolved constraints of the functional mode, 120 MHz grade
``thebe_fbc_shift.sdc``         Resolved constraints of the scan shift mode, both grades
==============================  ==========================================================

2.2 Constraints
---------------

The block's constraints exist in two forms, and each timing task takes the
one given in the table below.

=================================  ======================================  ==========================================
Task                               Files                                   Notes
=================================  ======================================  ==========================================
Block timing and sign-off          The committed SDC of each mode          Port budgets are set against the clock
                                                                           tree when sign-off runs
Top-level timing with the model    ``thebe_fbc_slow.lib``,                 The chip's own SDC, with the port budgets
                                   ``thebe_fbc_fast.lib``                  of section 10 met at the block's pins
Flat timing with the netlist       ``thebe_fbc.v``, the SPEF of the        Numbers and object names only
                                   corner, the functional SDC of the
                                   grade or ``thebe_fbc_shift.sdc``
=================================  ======================================  ==========================================

The constraints belong to the grades as the table below gives. The two
functional files differ only in the ``clk`` period and the crossing bounds,
and the port budgets are the same in nanoseconds at both grades.

============  ==========================  ==============================
Grade         Functional mode             Scan shift
============  ==========================  ==============================
140 MHz       ``thebe_fbc_func_140.sdc``  ``thebe_fbc_shift.sdc``
              (7.143 ns, bounds 7.0 ns)   (25 MHz, bounds 7.0 ns)
120 MHz       ``thebe_fbc_func.sdc``      ``thebe_fbc_shift.sdc``
              (8.333 ns, bounds 8.0 ns)
============  ==========================  ==============================

The hand-off SDC of each mode is written from the final timing session, with
both corners and their parasitics loaded and the clock tree built, and states
at its top that it is generated. Every port delay in it counts from the clock
arrival at one named register clock pin inside the block, the register nearest
the mean clock arrival at both corners, so the budgets follow the block's own
insertion delay. Where the chip times the block flat inside the chip, the
exceptions of the hand-off SDC that name pins or cells of the block are taken
into the chip's SDC with the instance path in front.

2.3 Timing Models
-----------------

Each model is written in a session of its own with one corner loaded, from
that corner's parasitics and the functional constraints of the 140 MHz grade
without driving cells. The arcs do not depend on the period, so the models
serve both grades. Setup and hold arcs refer to the ``clk`` and ``hclk`` pins and include
the block's clock insertion delay. The clock-to-output arcs carry no on-chip
variation, so the chip's 5% derate applies to them as it does inside the
block. The setup and hold values already include the block's variation and
are taken as written. The models cover the functional mode, so scan shift is
timed at the top with the netlist and ``thebe_fbc_shift.sdc``.

The model leaves out the block's exceptions that name inner pins. Its arcs
between a port timed on one clock and registers on the other are therefore
crossings, and the top must not time paths between ``clk`` and ``hclk`` through
the block. ``rst_n`` has setup and hold arcs against ``clk`` at the clears of
the core reset synchronizer. The setup arc stands for the block's 7.0 ns
bound on the release, which also keeps the 8.0 ns of the 120 MHz grade. The block itself cuts the hold check of this
asynchronous input, so the chip need not meet the hold arc. ``scan_mode`` has
no arc, because the functional mode holds it at 0.

2.4 Read-back Check
-------------------

``make handoff-check`` reads the hand-off folder back in a fresh session at
each corner, with nothing but the technology and cell LEF and Liberty of the
platform beside it. It builds a top of one instance from the netlist's ports, the
abstract and the model, and checks that every pin of the abstract is in the
model with the same direction and bus width, that the netlist has the same
ports, that every input with a budget has setup and hold arcs and every
output a clock-to-output arc, and that the pins, obstructions and supply
straps of section 3 are in place. It then compares the slack at every port
of the model with the slack of the same port in flat timing of the netlist,
its SPEF and the hand-off SDC. The block is laid out and signed off with the
platform's copy of the kit's views (revision 0.1.3 of the cell Liberty),
and the check times the flat netlist with the same views. The kit's own
revision 0.1.4 reads up to 0.16 ns apart on this design, so the chip must
time the block with revision 0.1.3. The flat slack of an output is taken without the clock reconvergence
credit that its reference pin shares with the launching register, since the
chip's capture has no such credit. The model must be within 0.01 ns of flat
timing at every port, for setup and for hold. This 10 ps is part of the
block's hold margin (Thebe-FBC Specification, section 9.6). The hand-off SDCs must read
without a warning, and every net of the netlist must have parasitics.

The results of the read-back of the hand-off views of release 4.0 (release
build of commit e0cd9a5) are given in the table below. The counts follow from the ports and their budgets,
which are those of release 1.1. The 23 AHB inputs
that the block does not read have a budget and no arc.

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
Largest model-to-flat difference       -0.0065 ns          -0.0033 ns
=====================================  ==================  ==================

A fault test plants one fault at a time into a copy of the hand-off folder,
and the check must fail on each with the check given in the table below. On
the views of release 4.0 it caught all 12 faults.

=============================================  ============
Fault                                          Failed check
=============================================  ============
Pin ``fm_ready`` left out of the abstract      pins
Pin ``pix_valid`` moved to the south edge      sides
TopMetal1 obstruction removed                  obstructions
Pin ``pix_sof`` left out of the slow model     pins
``pix_ready`` an input in the slow model       pins
Setup arc of ``pix_valid`` deleted             arcs
Clock-to-output arcs of ``fm_valid`` deleted   arcs
Slow model given as the fast one               timing
Garbled line in the slow model                 input
Slow model missing                             input
Unknown port in the functional SDC             input
One net left out of the slow SPEF              input
=============================================  ============

2.5 Parasitics
--------------

The layout's extraction with the platform's rules is nominal only. The SPEF of
each corner is that extraction with every capacitance scaled by 1.12 for
maximum RC and 0.88 for minimum RC, with the resistance left nominal, which is
how the sign-off run forms its corners. The total wire capacitance is compared
with the sign-off run's own extraction in the table below, for release 4.0.
The flow's extraction reads 2.1% higher at every corner, as in release 3.0.

=========================  =============  ===================  ==========
Corner                     Hand-off SPEF  Sign-off extraction  Difference
=========================  =============  ===================  ==========
Slow, maximum RC (x 1.12)  525.1 pF       514.5 pF             +2.1%
Nominal                    468.8 pF       459.4 pF             +2.1%
Fast, minimum RC (x 0.88)  412.6 pF       404.3 pF             +2.1%
=========================  =============  ===================  ==========

3. Outline, Layers and Pins
===========================

3.1 Outline and Layers
----------------------

The outline was fixed at RTL freeze from the synthesized cell area, as the
Thebe-FBC Specification, section 9.2 (Outline), derives. The bounding box is
2,000 um wide and 1,953 um high, so each quarter is 1,000 um wide and
976.5 um high, and the L covers 2,929,500 um2.

The block draws nothing in the north-east quarter on any layer (no cell,
wire, pin or fill). The chip places the overdrive lookup block there. Over the
L the block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its
power grid. TopMetal2 belongs to the chip, which may route over the whole
block on it.

The abstract obstructs the whole L on Metal1 to TopMetal1. It leaves one
routing pitch free around each signal pin on the pin's layer and one spacing
around each supply strap on TopMetal1, so that the chip can reach them. An
OVERLAP shape gives the placer the L itself, so the neighbouring block can
abut in the north-east quarter.

3.2 Signal Pins
---------------

The pins are placed on the edges below. Pins on the west and east edges are
on Metal3 and pins on the south edge on Metal2.

=========================================================  ==========================
Interface                                                  Edge
=========================================================  ==========================
Pixel input (``pix_*``)                                    West edge of the west leg
Frame-memory write (``fm_*``)                              East edge of the south leg
AHB-Lite slave (``ahb_*``), ``hclk``, ``hresetn``          South edge, east half
``clk``, ``rst_n`` and test (``scan_*``)                   South edge, west half
=========================================================  ==========================

The position of each pin is given in the generated table below, at the centre
of its shape, from the hand-off abstract.

.. include:: integration_pins.rst

4. Clocks
=========

Both clock trees start at their pins on the south edge. The frequencies and
uncertainties of each mode are given in the table below, from the Thebe-FBC
Specification, section 2.1 (Clocks and Modes). Setup is met at the slow corner
and hold at the slow and fast corners, with 5% on-chip variation.

=====  ==============  =========  ================  ===============
Clock  func            shift      Setup unc.        Hold unc.
=====  ==============  =========  ================  ===============
clk    140 or 120 MHz  25 MHz     250 ps            50 ps
hclk   50 MHz          25 MHz     600 ps            600 ps
=====  ==============  =========  ================  ===============

The clocks are asynchronous to each other, and the block bounds its own
crossings. The top balances the block's ``clk`` pin against the clocks of the
timing controller and the frame-memory controller by the clock insertion
delay in the model. The mean insertion delay from each pin to the registers,
midway between early and late, with the sign-off extraction of each corner,
is given in the table below (``make insertion-report`` on the release
build, one corner a session).

=====  ===========  ============  ===========
Clock  Slow         Typical       Fast
=====  ===========  ============  ===========
clk    2.541 ns     1.625 ns      1.121 ns
hclk   0.830 ns     0.528 ns      0.360 ns
=====  ===========  ============  ===========

The ``clk`` insertion is about 0.65 ns longer than in release 2.0 (1.89 ns at
the slow corner), because the trunk of the register tree is delayed so that
the SRAM clocks can lead the registers by 1.1 ns (Thebe-FBC Specification,
sections 9.5 and 11). The spread of the late arrivals over the ``clk``
registers is 0.134 ns at the slow corner with the sign-off extraction, after
the clock balance stage of release 4.0 (0.197 ns in release 3.0, whose
tree stage read 0.137 ns on its own extraction).

The port budgets of section 10 count from the insertion delay, not from the
clock pin. Every port delay of the hand-off SDC names a reference pin, the
register of each clock whose arrival lies nearest the mean at both corners,
so an input delay of 3.3 ns on ``pix_*`` means that the pixel data must
arrive 3.3 ns after the ``clk`` edge reaches that register. The reference
pins of the release build and their arrivals, late and early, are given in
the table below.

=====  ===============================================================  =======================  =======================
Clock  Reference pin                                                    Slow, late / early (ns)  Fast, late / early (ns)
=====  ===============================================================  =======================  =======================
clk    ``u_code_core.u_regfile.gen_entry[9].entry_q[3]$_DFF_PP0_/CLK``  2.670 / 2.415            1.178 / 1.066
hclk   ``u_cdc.held_width_q[0]$_DFFE_PP_/CLK``                          0.872 / 0.789            0.380 / 0.344
=====  ===============================================================  =======================  =======================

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

Inside the block each reset pin drives delay cells placed near the pin,
which give its removal check the hold that it needs, and then a buffer tree
(Thebe-FBC Specification, section 16).

After ``rst_n`` alone the block needs no software action, since the AHB slave
sends its configuration to the core again. After ``hresetn`` the registers hold
their reset values (CTRL.enable = 0, 1,080 pixels per row, 2,400 rows), and
software must set the enable before frames are encoded.

6. Frame Memory and the Overdrive Window
========================================

Frame memory holds one coded frame in words of 128 bits. A frame of H rows
takes H/2 x 135 words, so the chip sizes its frame memory for the tallest
panel that it drives, as the table below gives. Releases 2.1 and 3.0 take
frames of up to 2,520 rows at both grades, and releases 1.0 to 2.0 of up to
2,400.

===================  ==========  ========  ===============  ==========
Panel                Height H    Words     Highest address  Size
===================  ==========  ========  ===============  ==========
1080 x 2400 (20:9)   2400        162,000   161,999          20.7 Mbit
1080 x 2520 (21:9)   2520        170,100   170,099          21.8 Mbit
===================  ==========  ========  ===============  ==========

Block (row pair r, column c) is always written to word r x 135 + c, whatever
the frame and the row width. The overdrive stage reads the same block of the
previous frame from that address.

The block offers no beat of row pair r earlier than W core cycles after the
last pixel pair of row pair r of the current frame was accepted at its input,
where W is the frame's row width in pixels. The overdrive stage must
therefore read the blocks of row pair r of the previous frame within W core
cycles after that pixel pair (9.0 us at 120 MHz and 7.7 us at 140 MHz, at
a width of 1,080). The window is counted in core cycles and does not grow
at lower input rates. At 166 Mpixel/s a row pair takes about 1,561 core
cycles at 120 MHz and 1,822 at 140 MHz, longer than the window. A beat that
frame memory accepts later only widens it.

Frame memory is not written for a discarded frame, so the overdrive stage then
reads an older frame. A frame cut short by an early ``pix_sof``, or by a core
reset, leaves the rows of an older frame below the last row pair written.

7. Power
========

7.1 Supply Pins and Feed Points
-------------------------------

The block has the supply pins ``VDD`` and ``VSS`` as vertical straps on
TopMetal1, in pairs 100 um apart. Straps in the west leg run the full height
of the box, and straps in the east half of the south leg end below the
north-east quarter. The straps of the abstract are given in the generated
table below.

.. include:: integration_supply.rst

The chip feeds the straps from its TopMetal2 straps, which cross the block
from west to east, and places the TopMetal2 to TopMetal1 vias at every
crossing of a strap with a pin of the same net. The block assumes one
TopMetal2 strap of each net every 100 um over the whole L. In the sign-off
run of release 4.0 this gave 280 feed points on each net, as in release
1.1. The chip's TopMetal2 straps must keep the kit's
spacing rule TM2.bR (5 um between lines wider than 5 um that run side by side
for over 50 um).

7.2 Static IR Drop
------------------

The static IR-drop limit of 3% per rail covers the chip's drop and the
block's together, since they add. The block takes 1.5% (18 mV at 1.20 V),
measured from the TopMetal1 crossings to the cell pins, and leaves 1.5% to the
chip up to the crossings. The block's figure rests on the 100 um strap pitch
and rises if the chip spaces its straps further apart. The drop follows the
current, so it is larger at 140 MHz. The worst drop measured with ideal
supplies at the 280 feed points of each net on the workload of each grade is
given in the table below.

=======  ===========  ========
Grade    Worst drop   Share
=======  ===========  ========
140 MHz  3.64 mV      0.303%
120 MHz  3.12 mV      0.260%
=======  ===========  ========

7.3 Power at the Workload
-------------------------

The power on the workload test (a 1080 x 16 frame, 10,636 core cycles) in
the functional mode at the typical corner (1.20 V, 25 C) at each grade is
given in the table below. The activity comes from a simulation without
cell delays, so glitch power is left out. The spare cells are counted.

====================  ==========  ==========
Part                  140 MHz     120 MHz
====================  ==========  ==========
Clock network         10.31 mW    8.86 mW
Sequential cells      19.09 mW    16.42 mW
Combinational cells   6.10 mW     5.25 mW
SRAMs                 17.27 mW    14.84 mW
Total                 52.77 mW    45.37 mW
====================  ==========  ==========

At 140 MHz, 41.08 mW of the total is internal, 11.68 mW switching and
0.013 mW leakage. The energy of a core cycle is the same at both grades,
0.377 nJ at 140 MHz and 0.378 nJ at 120 MHz, since the same cycles do the
same work. Release 3.0 took 52.71 and 45.32 mW; the 0.07 and 0.06 mW more
of release 4.0 lie in the clock network, whose tree cells the clock balance
stage resized.

8. Memories
===========

The block contains six 512 x 64 single-port SRAMs (RM_IHPSG13_1P_512x64_c2_bm_bist,
784.48 x 191.34 um). The four row SRAMs stand as two pairs against the east
side of the west leg. The upper pair faces across its channel, and of the
lower pair only the upper SRAM faces the channel while the lowest one turns
its pins south. The two packed-line SRAMs stand as one facing pair in the
north part of the south leg's east half. Their placement is given in the
generated table below, with the lower-left and upper-right corners of each.

.. include:: integration_srams.rst

9. Scan
=======

The netlist contains nine scan chains on ``scan_in[8:0]`` and
``scan_out[8:0]``. The routed netlist gives the exact order, and the chains
are given in the generated table below.

.. include:: integration_chains.rst

The spare registers (Thebe-FBC Specification, section 15) are in no chain.
A later change that uses one links it into a chain of its clock, which
makes that chain one register longer.

In test, ``scan_mode`` is held at 1, which bypasses the core reset
synchronizers so that the tester drives the core reset from ``rst_n``
directly. ``scan_en`` = 1 selects shift and also enables every clock gate,
and both clocks shift at 25 MHz. In function mode the chip must hold
``scan_mode`` and ``scan_en`` at 0.

10. Boundary Constraints
========================

The block is constrained with the port budgets below, and the top must meet
them at the block's pins. The external delay is the share of the clock period
taken outside the block, on the input side from the clock edge to arrival at
the pin and on the output side from the pin to the capturing register. The
driver and load are those the block assumed.

=================================================  =====  =====  ==============  ============  =====
Ports                                              Clock  Mode   External delay  Driver        Load
=================================================  =====  =====  ==============  ============  =====
``pix_*``                                          clk    func   3.3 ns          sg13g2_buf_4  10 fF
``fm_*``                                           clk    func   4.2 ns          sg13g2_buf_4  40 fF
``ahb_*``                                          hclk   func   9.0 ns          sg13g2_buf_2  20 fF
``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``   clk    func   2.0 ns          sg13g2_buf_2  20 fF
``hresetn``, ``scan_in[8]``, ``scan_out[8]``       hclk   func   2.0 ns          sg13g2_buf_2  20 fF
every port                                         both   shift  10.0 ns         sg13g2_buf_2  20 fF
=================================================  =====  =====  ==============  ============  =====

``rst_n`` is asynchronous and ``scan_mode`` is static in function mode, so
neither has a budget at the boundary. The top sets ``scan_mode`` and
``scan_en`` by case analysis in the shift mode.

The external delays are the same in nanoseconds at both grades, because the
neighbours' own delays do not shrink with the clock. At 140 MHz the time
that each ``clk`` port leaves the block is shorter, as the table below gives
at the slow corner, before the setup uncertainty of 250 ps. The ``hclk``
ports are unchanged.

=================================  ==============  ===========  ===========
Ports                              External delay  120 MHz      140 MHz
=================================  ==============  ===========  ===========
``pix_*``                          3.3 ns          5.033 ns     3.843 ns
``fm_*``                           4.2 ns          4.133 ns     2.943 ns
``scan_en``, ``scan_in[7:0]``,     2.0 ns          6.333 ns     5.143 ns
``scan_out[7:0]``
=================================  ==============  ===========  ===========

The worst setup slack of each port group at 140 MHz in the sign-off run is
given in section 14.

11. Register File
=================

The register file holds 18 entries of 88 flops, each entry behind its own
clock gate (``u_regfile.gen_entry[i].u_clock_gate``). In the routed design
of the closing run of release 4.1 (commit 4d62e27), 1,584 of the 1,584
register-file flops are clocked from their entry's gate, traced through the
clock tree by ``make regfile-report``.

The worst slack of each port at 140 MHz is given in the table below, in
ns, from the same report. It times the routed netlist in the functional
mode with the final extraction scaled as sign-off scales it, capacitance
times 1.12 at the slow corner and 0.88 at the fast one. At 120 MHz each
setup slack is 1.19 ns larger and the hold slacks are the same
(``build/reports_120``). A write port is timed from the transform's write
registers, and a read port from its address register and from every entry
to the registers that its address reaches.

=======  ==========  ==========  =========  =========
Port     Setup slow  Setup fast  Hold slow  Hold fast
=======  ==========  ==========  =========  =========
Write 0  3.983       5.786       0.416      0.085
Write 1  3.834       5.733       0.418      0.102
Read 0   0.897       4.682       0.539      0.181
Read 1   0.660       4.600       0.510      0.169
Read 2   0.609       4.500       0.524      0.189
Read 3   0.881       4.688       0.570      0.199
=======  ==========  ==========  =========  =========

12. Release 2.0
===============

Release 2.0 has the function of release 1.2, with the change of release
1.2 taken into the RTL, and is laid out afresh in the outline and with the
pins of release 1.1. Its base layers hold spare cells, so that the next
change can be made in metal only. For the chip, the changes against release
1.1 are given in the table below.

=============================  ==========================================================
Item                           Release 2.0 against release 1.1
=============================  ==========================================================
Ports, pins, outline, supply   Unchanged. The pins, the outline and the supply straps
                               are those of release 1.1 (sections 3 and 7).
Register map                   STATUS bit 10, input stall (W1C). No other register
                               changes.
Scan chains                    New lengths, in the generated table of section 9.
                               Chains 0 to 7 hold 927 to 933 flops each and chain 8
                               holds 135, 7,560 in all against 7,550. The registers
                               of bit 10 are in the chains, and the spare registers
                               are in none.
Spare cells                    Groups of spare cells over the whole L, as described
                               below.
Timing views                   Rebuilt from the new layout. Port budgets are unchanged.
Clock tree                     Built afresh, with the spare registers on its leaves.
=============================  ==========================================================

STATUS bit 10 is sticky and cleared by writing 1. It tells the display
driver's firmware that back-pressure from frame memory held the pixel input
(Thebe-FBC Interface, section 5.4). Releases 1.0 and 1.1 read it as 0, so
firmware that must run on every release can treat 0 as "no stall seen or
not supported".

The spare cells stand in groups over the whole block (Thebe-FBC
Specification, section 15). Full groups stand on a grid of 250 um among
the control logic, which takes in the register slave, the crossings, the
reset synchronizers, the pixel input and the control of the row buffer and
the line store. Light groups stand on a grid of 500 um among the data path.
The plan puts every functional register within 300 um of a group in the
control logic and within 600 um in the data path, and the groups near the
register slave and the crossings hold a change of the size of release
1.2's. ``make spare-report`` checks both on the final layout. The final
layout of the sign-off run of commit f880aa2 has 30 spare groups, 18 full
and 12 light, with 696 spare cells of 8,785 um2. The largest distance from
a register to a group of its region is 253.0 um in the control logic and
523.6 um in the data path. Spare cells are named
``spare_gNNN_<master>_<i>`` in the netlist.

A metal-only change alters Metal1 to Metal5 and Via1 to Via4 only. The
base layers, the block's TopMetal1 grid and the chip's TopMetal2 stay as
they are, so the abstract's pins, obstructions and supply straps do not
change with it. Such a change rebuilds the timing views and may lengthen a
scan chain by the spare registers that it links in. A trial rebuilt the
change of release 1.2 from the spares in this way and signed off with the
pins, outline and placement of release 2.0 unchanged (run record 11).

13. Release 2.1
===============

Release 2.1 takes frame heights up to 2,520 rows, for 1080 x 2520 panels
(21:9). FRAME_HEIGHT is legal when it is even and from 2 to 2520, and a
taller frame is discarded with the size error as before. The reset value
stays 2400, and nothing else in the register map or at the ports changes.
Frame memory must hold 170,100 words for the tallest frame (section 6).

The change was made in metal alone on the layout of release 2.0 (Thebe-FBC
Specification, section 17). For the chip, the changes against release 2.0
are given in the table below.

=============================  ==========================================================
Item                           Release 2.1 against release 2.0
=============================  ==========================================================
Ports, pins, outline, supply   Unchanged. The abstract's pins, obstructions and supply
                               straps are those of release 2.0.
Base layers                    Unchanged. Only Metal1 to Metal5 and Via1 to Via4 differ.
Register map                   FRAME_HEIGHT legal up to 2520.
Scan chains                    Unchanged. The change uses no spare register.
Timing views                   Rebuilt from the new wiring. Port budgets are unchanged.
=============================  ==========================================================

The spare cells that the change used, and those left, are given by region
in the table below, from ``make spare-report`` on the layout of release 2.1.
Tie cells are counted with the spares, and the change used none of them.

======================  ===============  ===============  ===============  ===============
Master                  Control, used    Control, left    Data, used       Data, left
======================  ===============  ===============  ===============  ===============
sg13g2_sdfrbpq_1        0                36               0                12
sg13g2_inv_1            2                70               0                24
sg13g2_nand2_1          2                34               0                12
sg13g2_nor2_1           1                35               0                12
sg13g2_nand3_1          1                17               0                12
sg13g2_nor3_1           0                18               0                0
sg13g2_nand4_1          0                18               0                0
sg13g2_nor4_1           0                18               0                0
sg13g2_a21oi_1          1                17               0                12
sg13g2_o21ai_1          1                17               0                12
sg13g2_a22oi_1          0                18               0                0
sg13g2_xnor2_1          0                18               0                0
sg13g2_buf_2            0                36               0                12
sg13g2_dlygate4sd3_1    0                54               0                12
sg13g2_tielo            0                126              0                36
Total                   8                532              0                156
======================  ===============  ===============  ===============  ===============

The spares left near the register slave and the crossings still hold a
change of the size of release 1.2's (Thebe-FBC Specification, section
15.4).


14. Release 3.0
===============

Release 3.0 is the function of release 2.1 laid out afresh and closed at
140 MHz, so that the chip can drive 1080 x 2520 panels at 90 Hz (about
261.5 Mpixel/s against the 280 Mpixel/s of one block per 8 cycles). The
same layout is signed off at 120 MHz. For the chip, the changes against
release 2.1 are given in the table below.

=============================  ==========================================================
Item                           Release 3.0 against release 2.1
=============================  ==========================================================
Ports, pins, outline, supply   Unchanged. The abstract's pin table equals the committed
                               one, and the supply straps are those of release 2.0.
Register map                   Unchanged. FRAME_HEIGHT is legal from 2 to 2520.
Frame memory                   Unchanged: 170,100 words for 2,520 rows (section 6).
Core clock                     140 MHz or 120 MHz by grade. The ``clk`` insertion delay
                               is 2.54 ns at the slow corner against 1.89 ns (section 4).
Constraints                    ``thebe_fbc_func_140.sdc`` for the 140 MHz grade. The
                               shift mode bounds its crossings at 7.0 ns (section 2.2).
Scan chains                    New lengths in the generated table of section 9.
Spare cells                    32 groups of the same plan, 756 cells.
Timing views                   Rebuilt from the new layout. They serve both grades.
=============================  ==========================================================

The worst setup slack of each port group in the functional mode at the slow
corner, from the sign-off extraction, is given in the table below at both
grades. The external delays are those of section 10.

==================  ===========  ===========
Port group          140 MHz      120 MHz
==================  ===========  ===========
Pixel in            +1.488 ns    +2.678 ns
Pixel out           +2.810 ns    +4.000 ns
Frame memory in     +1.179 ns    +2.369 ns
Frame memory out    +1.164 ns    +2.354 ns
AHB in              +4.162 ns    +4.162 ns
AHB out             +8.103 ns    +8.103 ns
Test in             +1.391 ns    +2.581 ns
Test out            +2.087 ns    +3.277 ns
==================  ===========  ===========

The power of the block is 52.71 mW at 140 MHz and 45.32 mW at 120 MHz on
the workload (section 7.3), and its static IR drop 0.303% and 0.260% of the
supply (section 7.2).

15. Derivative thebe_fbc_qhd
============================

``thebe_fbc_qhd`` is the derivative for QHD panels (Thebe-FBC Specification,
section 18), a macro of its own in a box of 2,100 x 2,437 um with the ports,
pin sides, clocks, modes and constraints of ``thebe_fbc`` at 120 MHz. Its
integration notes stand in the Thebe-FBC Integration Notes: thebe_fbc_qhd,
in the sections of these notes, with its generated tables and what changes
for a chip that takes it in place of ``thebe_fbc`` (section 12 there).

16. Release 4.0
===============

Release 4.0 keeps the function, the outline and the pins of ``thebe_fbc``
of release 3.0 and closes its clock tree on the sign-off extraction. The
RTL is shared with the derivative, and the ``thebe_fbc`` netlist that it
synthesizes is proved equal to the RTL of release 3.0 by ``make
equiv-release``. For the chip, the changes against release 3.0 are given in
the table below.

=============================  ==========================================================
Item                           Release 4.0 against release 3.0
=============================  ==========================================================
Ports, pins, outline, supply   Unchanged. The abstract's pin, supply, SRAM and chain
                               tables equal the committed ones of release 3.0.
Register map, frame memory     Unchanged (170,100 words for 2,520 rows).
SRAM paths                     Each SRAM instance lies one level deeper, in the block
                               ``g_macro`` of its wrapper
                               (``u_row_buffer.u_row_sram_0.g_macro.u_macro``).
Clock tree                     239 tree cells resized and 42 moved by the clock balance
                               stage; ``clk`` skew 0.134 ns against 0.197 ns with the
                               sign-off extraction; insertion 2.541 ns at the slow corner.
Hold                           71 more hold buffers; hold slack +0.111 ns against
                               +0.090 ns.
Timing views                   Rebuilt from the new layout; port budgets unchanged.
Power, IR drop                 52.77 / 45.37 mW at 140 / 120 MHz (section 7.3), IR drop
                               0.303% / 0.260% as before.
=============================  ==========================================================

The worst setup slack of each port group in the functional mode at the slow
corner, from the sign-off extraction, is given in the table below at both
grades, from ``make path-groups`` in the record run. The external delays are
those of section 10.

================  =========  =========
Port group        140 MHz    120 MHz
================  =========  =========
Pixel in          +1.485 ns  +2.675 ns
Pixel out         +2.718 ns  +3.908 ns
Frame memory in   +1.175 ns  +2.365 ns
Frame memory out  +1.205 ns  +2.395 ns
AHB in            +4.106 ns  +4.106 ns
AHB out           +8.102 ns  +8.102 ns
Test in           +1.384 ns  +2.574 ns
Test out          +2.106 ns  +3.296 ns
================  =========  =========
