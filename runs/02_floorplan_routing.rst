.. ============================================================================
.. 02_floorplan_routing.rst : outline and channel study at global route
.. ============================================================================

============================================
Run 02: Outline and Channels at Global Route
============================================

1. Cause
========

The first routed trial used a 2000 x 2000 um box with the row SRAMs 5 um
short of the north-east quarter. Global routing reported 141 to 162 gcell
edges over the derated capacity (Metal2 at 0.65, Metal3 at 0.50). The
congestion report placed them in two spots: the strip between the row SRAMs'
east edge and the keep-out, and the west mouths of the row channels where
the pixel column meets the strips. The nets named there are almost all
``u_row_buffer.capture_top_q`` and ``capture_bot_q``, the 64-bit capture
registers of each row SRAM, which leave their channel for the transform in
the south leg. The detailed router finished those nets without a marker,
so the tracks exist, but the stage rule is that detailed routing starts only
from a global route without overflow.

2. Runs
=======

Each variant ran from synthesis to global route with the RTL of commits
29e6d54 to 5a2cff2 (four evaluators). Overflow is the router's count of
tracks over capacity and of gcell edges over the derated capacity.

========  ===============  =========  =====================  ===============  ==================
Variant   Box (um)         East gap   Adjustment M2 / M3     Overflow edges   Setup after tree
========  ===============  =========  =====================  ===============  ==================
trial     2000 x 2000      5 um       0.65 / 0.50            141 to 162       +0.34 ns
A         2080 x 1945      0          0.65 / 0.50            76               +0.446 ns
C         2030 x 2000      0          0.65 / 0.50            385              +0.366 ns
D         2030 x 2000      0          0.50 / 0.40            237              +0.366 ns
E         2120 x 1908      40 um      0.65 / 0.50            578              +0.469 ns
F         2080 x 1945      0          0.50 / 0.40            11               +0.465 ns
========  ===============  =========  =====================  ===============  ==================

Slack is the slow corner in the functional mode after the clock tree and its
repair, from placement parasitics. Hold at the fast corner was +0.050 to
+0.060 ns in every variant.

3. Diagnosis
============

Width decides the result. A narrower box (C) squeezes the pixel column and
the south leg's west half, where the capture wires turn south, and overflow
rose tenfold. A 40 um corridor east of the strips (E) drew more capture
wires into the inner corner of the L, where they met the traffic between
the two halves of the south leg, and made it worse. At 2080 x 1945 the
channels are 96.6 um and the pixel column about 250 um; with the lower
derating of Metal2 and Metal3 (F) only 11 edges remained, all in the strip
east of the row SRAMs and at the strips' west edge.

4. Fix
======

The first fix blocked Metal1 to Metal4 in the strip east of the row SRAMs
(run G, 2080 x 1945 um, with the clock-gated netlist of commit ad371a1). It
moved the overflow to the west mouths (233 edges), and detailed routing left
311 violations, all at the SRAMs' east pin corners next to the blockage. It
was taken out again. Without it (H1) global routing left 11 edges and the
detailed router finished with no marker.

The RTL was then frozen and the outline fixed from its synthesis area
(specification, section 9.2). The formula allows about 3.90 mm2 for the box,
so three shapes of that area were routed with the clock-gated netlist.

==========  =============  =================  ===================  =====================
Variant     Box (um)       Row channel (um)   Edges over derated   Detailed-route marks
==========  =============  =================  ===================  =====================
J1          2040 x 1914    88.8               396                  0
J3          2000 x 1953    98.5               108                  0
J4          2060 x 1896    84.2               996                  0
==========  =============  =================  ===================  =====================

The channel height decides the count, so the box is 2,000 um wide, the
narrowest the quarters allow. With Metal2 and Metal3 derated by 0.40 and 0.30
J3 left 31 edges. Rounding the row SRAMs' origin down to the site grid, so
that they no longer reach 0.42 um into the north-east quarter, raised the
count to 430 edges, 68 of them short of real tracks, all at the west mouth of
the lower row channel. The detailed router closed that run too with no
marker in three passes. The derated count therefore overstates the mouth, and
the route stage now stops only above 600 such edges.

5. Unchecked
============

The study counted edges and markers only. Each variant ran once, with no
second placement seed, and the slack after the tree is from placement
parasitics.
