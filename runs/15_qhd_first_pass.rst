.. ============================================================================
.. 15_qhd_first_pass.rst : QHD derivative, first full pass and RTL freeze
.. ============================================================================

======================================================
Run 15: QHD Derivative, First Full Pass and RTL Freeze
======================================================

This run took ``thebe_fbc_qhd`` from placement (run record 14) through the
clock tree, routing, the hold ECO, GDS and a full sign-off run, with the
project's own scripts, and rebuilt and signed off both configurations of
``thebe_fbc`` from the same sources. The first pass ran from a working
copy of commit 95f658a in a build folder of its own. The figures below come
from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
b4a6ab0, which rebuilt both layouts side by side in 11 minutes and gave
the same final DEF of the derivative as the first pass, unless a row names
another run.

1. RTL Freeze and Outline
=========================

The first pass needed no change of the RTL: every path group kept its bar
and no report called for one. The RTL of release 4.0 is therefore frozen at
commit 6c82b71, the product setting. Its synthesis is that of the trial
(33,351 cells, 639,486 um2 of standard cells), so the outline of the trial
stands (Thebe-FBC Specification, section 18.4): a box of 2,100 x 2,437 um,
``die_area_um2`` 5,117,700, and an L of 3,838,275 um2. The derivative's
configuration bounds ``die_area_um2`` by that box as a goal, since its
locked limits hold no die area yet. The final cells fill the L to 56.5%.

2. Back End
===========

The derivative's stages are given in the table below, with the worst
functional setup at the slow corner and the worst hold at the fast corner
on the flow's own extraction, and sign-off's figures in the last row.

===================  ==========  ==========  ==================================================
Stage                Setup (ns)  Hold (ns)   Note
===================  ==========  ==========  ==================================================
Clock tree           +0.807      +0.050      taps 0.82 to 0.94 ns, eight trunk delay stages
Global route         --          --          0 edges over at full capacity, 1 over derated
Detailed route       +0.762      +0.015      0 router violations
Hold ECO             +0.801      +0.115      177 cells added or resized
Final                +0.762      +0.103      0 antenna violations
Sign-off             +0.830      +0.0999     DRC 3 of 3, LVS 11 of 11
===================  ==========  ==========  ==================================================

The SRAM clock taps land on the aim of 0.9 ns within 0.15 ns at the
clock-tree stage (0.823 to 0.940 ns) and on the final layout with the
sign-off extraction (0.780 to 0.913 ns), so the read keeps its bar
(specification, section 9.5). The worst group at every stage is the read of
``u_row_sram_2`` into ``capture_top_q[103]``. The worst slack of each path
group on the final layout with sign-off's extraction, from ``make
PRODUCT=qhd path-groups`` (functional mode, slow corner, ns), is given
below. All 21 groups clear the bar of 0.42 ns.

====================================  =========
Group                                 Setup
====================================  =========
SRAM outputs                          +0.830
clk register to register              +1.367
clk clock gating                      +1.875
clk to hclk bound                     +1.909
SRAM inputs                           +2.061
hclk to clk bound                     +2.165
frame memory in                       +2.261
frame memory out                      +2.542
pixel in                              +2.830
test in                               +3.024
====================================  =========

The planned trees and ties of section 16 were sized again for the
derivative's flops and box, and their counts are given in the table below
against the fanout-8 minimum plus a quarter.

==========================  ===========  ==========  ==========
Tree                        Sinks        Cells       Limit
==========================  ===========  ==========  ==========
``scan_en``                 7,741        1,272       1,381
Core reset                  7,425        1,264       1,325
SRAM tie cells              1,246 pins   162         250
==========================  ===========  ==========  ==========

Scan chains hold 927 to 931 flops, with 135 on ``hclk`` (chain 8), and
shift through all nine on the final netlist. The spare plan of section 15
gives 35 groups (18 full, 17 light) of 761 cells and 9,602 um2, with the
worst distance 222 um (bound 300 um) in control and 466 um (bound 600 um)
in data, and the wire budget at 8.333 ns (201 um behind a
``sg13g2_nand2_1``, 801 um behind a ``sg13g2_buf_2``).

3. Crosstalk Estimate by Stage
==============================

The first derivative layout flagged one planned tree net after global
routing, ``tree_core_reset_l2_130_net``, 295 um on a ``sg13g2_buf_2`` in
the upper row channel. The reset nets of release 3.0 go up to Metal4 and
Metal5 from 300 um, and the derivative's channel is longer, so its
threshold is 250 um (``thebe_fbc`` keeps 300 um). The core reset then has
117 long nets and 43 repeaters, and ``make crosstalk-report`` finds no
flagged tree net in the trees, placement, clock-tree, routing, ECO and
final stages of either product.

4. Clock Tree
=============

``make clock-tree-report`` now measures skew and insertion on the final
layout with the sign-off extraction as well as at the tree stage. The
results are given in the table below against the targets of section 11
(skew 0.16 ns, ``clk`` insertion at most 3.0 ns).

=========================  ==================  ==================
Layout, view               ``clk`` skew (ns)   ``clk`` insertion
=========================  ==================  ==================
Derivative, tree stage     0.122               2.474
Derivative, final          0.261               2.428
``thebe_fbc``, tree stage  0.137               2.551
``thebe_fbc``, final       0.197               2.54
=========================  ==================  ==================

Both layouts miss the skew target with the sign-off extraction. In the
derivative the latest registers are the row buffer's capture registers
behind three merged clock gates (``clockgate$_113``, ``$_121`` and
``$_105``), 48 registers each, spread over 1,900 to 2,400 um of the row
stack. Across all registers the middle 98% spread 0.19 ns on the final
layout against 0.10 ns at the tree stage, so routing spreads the whole tree.
Every path group keeps its bar, and hold keeps +0.0999 ns. A skew repair on
the routed parasitics was not tried.

5. Sign-Off
===========

The sign-off command ended with ``SIGNOFF PASS thebe_fbc_qhd: 29 passed``,
in both modes at the slow, typical and fast corners, with DRC, LVS,
antenna, equivalence, gate simulation (24 of 24), bench (16 of 16),
coverage (3 of 3) and mutants (29 of 30 and 17 of 20) passed. The first
pass's run had failed on the testbench alone, as section 7 gives. The
derivative's figures against its goals (specification, section 9.7) are
given in the table below.

===========================  ===================  ======================================
Figure                       Goal                 Sign-off run of b4a6ab0
===========================  ===================  ======================================
Setup, func, slow            at least +0.42 ns    +0.830 ns
Hold, both modes, corners    at least +0.020 ns   +0.0999 ns
Power on the workload        at most 52.4 mW      48.568 mW: clock 8.37, sequential
                                                  16.46, combinational 5.54, SRAMs 18.20
Cell area                    at most 830,000      812,956 um2, 41,622 cells
Static IR drop               at most 1.5%         0.213% (2.55 mV)
``bench_block_cycles``       at most 8.0          8.0 on 1,440-pixel rows
``die_area_um2``             at most 5,117,700    5,117,700
===========================  ===================  ======================================

The row SRAMs take 18.20 mW of the 48.57 mW against the 18.25 mW that the
goal allows them at full duty, and ``make PRODUCT=qhd sram-duty`` counts
2,160 reads and 2,160 writes on each row SRAM for the 1,440 blocks of the
workload, six reads and six writes a slot over the four, with one idle
enable each (design review QD-1). IR drop falls from the 0.260% of
``thebe_fbc`` at 120 MHz to 0.213%, since the larger box has more feed
points (384 against 280) for about the same current (QD-5). Hold at the
fast corner keeps +0.0999 ns with the taps landed, the SRAM inputs among
the endpoints (QD-4, QR-3).

The own scripts on the derivative passed but for the clock-tree report:
floorplan and scan check, crosstalk report, scan shift through all nine
chains, four-state reset simulation, register-file report at both corners,
area by stage, path groups against 0.42 ns, exception cover, power by
part, SRAM duty, hold correlation (largest difference 41 ps against the
ECO aim), buffer nets, and the spare report with its fault test.

6. The FHD+ Products
====================

``make signoff`` rebuilt the layout of ``thebe_fbc`` from the same sources.
Its final DEF equals that of release 3.0 byte for byte once the six SRAM
paths lose ``.g_macro`` (the paths of the SRAMs, of 162 tie cells named
after SRAM pins and of the nets on them differ, 1,186 lines).

Both configurations signed off on it: ``SIGNOFF PASS thebe_fbc_140: 29
passed`` and ``SIGNOFF PASS thebe_fbc: 29 passed``, with the figures of
release 3.0 (setup +0.644 and +1.834 ns, hold +0.090 ns, 52.708 and 45.316
mW, 806,018 um2, IR drop 0.303% and 0.260%), so ``runs/signoff.csv`` keeps
their rows and gains those of the derivative. The own scripts passed at
both grades but for the clock-tree report, which now judges the final
layout with the sign-off extraction as well and reads 0.197 ns of ``clk``
skew there (section 4). ``make handoff-check`` passed for both macros in
the back-end work's build, each with its own pin table, LEF, Liberty at
slow and fast, SPEF, netlist and SDC of each mode; it was not repeated on
the clean checkout.

7. What Failed or Went Unchecked
================================

- The first pass's sign-off run (working copy of 95f658a) failed bench,
  coverage, mutants, gate simulation, power and IR drop, because the
  testbench of that copy could not yet build ``thebe_fbc_qhd``, so the
  goals of power, IR drop and block cycles had no figure; its record check
  failed for want of a row. The testbench of commit 5a64cf3 builds it.
- The first clean ``make signoff`` of the back-end work synthesized and
  placed the derivative against the 140 MHz constraints, because a nested
  make inherited ``SDC_FUNC`` from its parent. The constraints are now fixed
  by the product, and only the command line overrides them. The CI run of
  commit 5a64cf3 placed the derivative against the 140 MHz constraints in
  the same way, and passed; the CI runs from commit 96e3a9f on take the
  120 MHz constraints.
- ``clk`` skew misses 0.16 ns on both final layouts with the sign-off
  extraction, as section 4 gives.
- The kit's extra DRC rules and the density rules were not run on the
  derivative.
