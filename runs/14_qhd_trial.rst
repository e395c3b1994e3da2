.. ============================================================================
.. 14_qhd_trial.rst : QHD derivative, trial synthesis to placement
.. ============================================================================

====================================================
Run 14: QHD Derivative, Trial Synthesis to Placement
====================================================

``thebe_fbc_qhd`` is the same RTL as ``thebe_fbc`` built with the define
``FBC_QHD`` (Thebe-FBC Specification, section 18.1), for rows of up to
1,440 pixels with four 1024 x 64 row SRAMs, at 120 MHz. This run took it
from a trial synthesis through detailed placement in its own build folder
(``make PRODUCT=qhd place``), with scan flops, clock gates, the planned
trees, the spare cells, 5% derate and 250 ps of setup uncertainty. The
figures below come from the main build on commit daa071f unless a row names
another run. The layout is provisional: its outline is fixed at the RTL
freeze.

1. Trial Synthesis
==================

The synthesis script of the release synthesized the derivative flat at the
slow corner against the 120 MHz constraints, from the sources of commit
6c82b71. The results are given in the table below, beside ``thebe_fbc``
from the same sources.

=====================================  ===================  ===================
Figure                                 ``thebe_fbc``        ``thebe_fbc_qhd``
=====================================  ===================  ===================
Cells                                  32,984               33,351
Of them, logic                         30,850               31,128
Standard-cell area (um2)               637,845              639,486
Total area with SRAMs (um2)            1,538,459            1,995,475
Synthesis estimate at 8.333 ns         met                  +0.19 ns
=====================================  ===================  ===================

The derivative holds 31,128 logic cells against the estimate of 31,000,
and 33,351 cells against the ceiling of 62,000. Its latest path by the
estimate runs from ``u_row_sram_1`` to a capture register of the row
buffer. The area of each unit, from a synthesis that keeps the units
apart (``make area-by-unit``), is given in specification section 18.6. No
unit grows by more than 1%, and the units that depend on the product
(pixel input, row buffer, line store) change by less than the spread
between two syntheses of the same RTL.

The ``thebe_fbc`` netlist from these sources is that of release 3.0 but
for the six macro paths, which gained the wrapper's generate block
``g_macro``. ``make equiv-release`` proved it equal to the RTL of release
3.0, read from commit faeaf5c::

   Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 6

2. Outline
==========

The L is sized for 52% utilization with 1,355,989 um2 of SRAM
(specification, section 18.4). The outline figures are given in the table
below.

==================  ================  ==============  ==============  ================
Basis               A_cells (um2)     A_L (mm2)       A_box (mm2)     Box (um)
==================  ================  ==============  ==============  ================
Estimate            650,000           3.858           5.144           2,100 x 2,450
Trial synthesis     639,486           3.837           5.117           2,100 x 2,437
==================  ================  ==============  ==============  ================

The box is 2,100 um wide so that each quarter holds the core margin, a
pixel column of 255.38 um and a strip of 784.48 um, and 2,437 um tall, the
height rounded up to a whole micron. The trial synthesis fills the L of
3,838,275 um2 to 52.0%.

3. Floorplan
============

The row stack runs from the top of the core (2,426.76 um) down to 896.92
um, 311 um into the south-west quarter, with the orientations of
``thebe_fbc`` (R0, MX, R0, R0) and two channels of 90 um. The pixel column
is the corridor through which the captured rows and the SRAMs' inputs run
south. The signals were counted in the netlist, and the widths derived
from them are given in the table below.

=====================  ======================================  ===========  ===========
Crossing               Signals                                 Needed at    Given
                                                               65% (um)     (um)
=====================  ======================================  ===========  ===========
Upper channel's mouth  218                                     70.4         90
Lower channel's mouth  141                                     45.9         90
Pixel column           500 (384 captured, 116 SRAM inputs)     184.6, 210   255.38
                                                               with straps
=====================  ======================================  ===========  ===========

The TopMetal1 pairs of ``thebe_fbc`` start 70.08 um from the west edge,
which in the derivative's wider column put a pair on the channel mouths.
The derivative's pairs start at 14.08 um and clear each 30 um mouth by 11
and 17 um (design review, QR-1). The pins keep the sides and order of
``thebe_fbc`` and move along their edges in proportion
(``make pin-table-qhd``). ``make PRODUCT=qhd check`` passed 28 of 28
checks, and its fault test caught 15 of 15 planted faults on each
product's DEF, five of them new (line SRAM turned, column too narrow, box
resized, wrong design, pixel pin below the stack).

4. Placement
============

The attempts that decided something are given in the table below. Slack is
the functional setup at the slow corner on the placement estimate with
ideal clocks, and overflow is the count of gcell edges over the derated
capacity at a global route of the placed stage.

=======  ===================  ==========================================  ===========  =======  ========  ===========
Attempt  Commit               Change                                      WNS (ns)     TNS      Overflow  Upper mouth
                                                                                       (ns)               (nets)
=======  ===================  ==========================================  ===========  =======  ========  ===========
A        6c82b71 +            First floorplan of the derivative           -0.212       -0.574   2         229
B        daa071f              ``scan_en`` leaves clustered by channel      +0.089       0        1         219
=======  ===================  ==========================================  ===========  =======  ========  ===========

Attempt A missed on ``scan_en`` into ``u_line_store.low_half_q[21]/SCE``.
One leaf buffer of the planned ``scan_en`` tree drove a cluster of 0.70 pF
spread over the lower row channel, the upper one and the packed-line
SRAMs, because the tree's bisection does not see the SRAM strips between
its loads, and the planned trees are dont_touch, so no repair could split
it. Attempt B clusters the pins of each channel on their own before the
bisection, for the derivative only, so that ``thebe_fbc`` keeps its tree.
The core-reset tree's repeaters fell from 68 to 43 with it.

The worst slack of each path group on attempt B, from
``make PRODUCT=qhd path-groups`` on the placed stage, is given below
(setup, functional mode, slow corner, ns). Every group clears the
placement bar of -0.42 ns, 5% of the period (specification, section 9.5).

====================================  =========
Group                                 Setup
====================================  =========
SRAM outputs                          +0.089
clk register to register              +1.729
test in                               +1.903
frame memory in                       +2.568
hclk to clk bound                     +2.950
SRAM inputs                           +2.974
pixel in                              +3.848
====================================  =========

The SRAM outputs are the reads of the 1024 x 64 at ideal clocks, before
the SRAM clock's advance of about 0.9 ns that the clock-tree stage adds
(specification, section 9.5). Cells take 779,728 um2, 55.6% of the L,
with the register file at x = 715 to 1,223 um and y = 49 to 620 um,
clear of every SRAM, and the transform beneath ``u_row_sram_3``.

5. Congestion
=============

``make PRODUCT=qhd congestion`` routes the placed stage globally on the
full and on the derated track capacity. The full capacity has no edge over
in any region. The derated route has one edge over by one track, in the
corridor at the south-west corner of the lower channel's mouth. The nets
across the cuts that the plan sized are given in the table below.

========================================  =====  ======  =====
Cut of the derated route                  Nets   Tracks  Use
========================================  =====  ======  =====
Pixel column, busiest row (y = 1317.6)    361    1020    35%
Mouth of the upper channel                219    411     53%
Mouth of the lower channel                203    377     54%
========================================  =====  ======  =====

The busiest edges reach 82% of the full track count, at both mouths, in
the packed-line channel and in the register file. The map gives the
busiest edge of each gcell (blue under 25%, cyan 50%, green 65%, yellow
80%, red 100%).

.. image:: ../doc/images/thebe_fbc_qhd_congestion.png

The placed stage is pictured below.

.. image:: ../doc/images/thebe_fbc_qhd_place.png

6. Constraints and Checks
=========================

The 120 MHz functional and shift constraints serve the derivative
unchanged, since every instance they name is the same in both products.
On the placed stage, ``signoff run signoff/thebe_fbc_qhd.toml --early``
passed sdc (23 of 23), constrained (19 of 19) and exceptions (3 of 3);
``make PRODUCT=qhd exception-cover`` found 17 exceptions over 430
endpoints; ``make PRODUCT=qhd equiv`` proved the placed netlist equal to
the RTL. ``thebe_fbc`` rebuilt from the same commit gave DEFs from the
floorplan to detailed placement equal to those of release 3.0 once the
six SRAM names lose ``.g_macro``.

7. What Failed or Went Unchecked
================================

- Attempt A missed by 0.212 ns on the ``scan_en`` tree, as above.
- After the wrapper's rename, the global-placement stage named every
  capture region after ``g_macro``, so the second SRAM's region clashed
  with the first and the stage stopped, for both products. The wrapper's
  name is now taken before ``.g_macro``.
- A trial clock-tree stage of the derivative, outside this record's
  scope, landed the taps at 0.886 to 0.966 ns on the aim of 0.9 ns with
  hold at +0.051 ns. Routing, sign-off, power and IR drop of the
  derivative were not run here.
- The early sign-off's tap rule concerns standard-cell taps and is not
  applicable on the kit. It says nothing of the SRAM clock taps, whose aim
  is judged at the clock-tree stage.
- The congestion map is drawn from the router's guides against full track
  counts, without blockages, so it is a guide. The overflow counts are the
  router's own.
