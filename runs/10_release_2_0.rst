.. ============================================================================
.. 10_release_2_0.rst : spare cells, planned trees and ties, release 2.0
.. ============================================================================

=====================================================
Run 10: Spare Cells, Planned Trees and Ties, Release 2.0
=====================================================

Release 2.0 lays out the function of release 1.2 afresh. The RTL,
constraints and testbench are release 1.1's with the patches of release 1.2
taken in, and the bench runs are the twelve of release 1.2. The outline, the
pins and their places are those of release 1.1. The layout gains three
planned structures (Thebe-FBC Specification, sections 15 and 16): spare
cells for a later metal-only change, buffer trees for ``scan_en`` and the
resets built to the fanout-8 minimum, and tie cells shared at the SRAM pins.

The variants of section 6 ran from working copies of the commits named
there, at eight threads, and their setup slack and area are the flow's own
(``reports/9_final_slack.txt`` and ``make area-by-stage``). The sign-off run
of section 5 ran on a clean checkout of commit f880aa2 with the locked
limits beside it, and the release run on a clean checkout of commit
e4358f2, which records it.

1. Spare Plan against the Layout
================================

``make spare-report`` holds the final layout to the plan. The sign-off run
of f880aa2 placed 30 groups: 27 on the grids of the two regions, none added
for the distance bounds and 3 full groups added for the capacity near the
register slave and the crossings.

=========================================  ================  ================
Item                                       Plan              Layout
=========================================  ================  ================
Control region, full groups                pitch 250 um      18
Data region, light groups                  pitch 500 um      12
Largest distance, control registers        300 um            253.0 um
Largest distance, data registers           600 um            523.6 um
Spare cells with their ties                                  696, 8,785 um2
Spare registers (off the chains)                             48
Tie cells of the spares, largest fanout    8 inputs each     162, 8
Groups within 150 um of the anchors        patch of 1.2      9
Spare registers there                      10                18
``sg13g2_nand3_1`` there (the scarcest)    6                 9
Delay cells there                          13                27
Free places, ``hclk`` leaves there         4                 16
Free places, core reset leaves there       6                 151
=========================================  ================  ================

The report's last line on that run::

    spare report: PASS

``make spare-report-faults`` planted nine faults in copies of the final
database (a group removed, a dont_touch mark cleared, an input untied, a
spare register in a chain, one off the clock tree, the groups near the
anchors removed, the ``hclk`` leaves filled, no spares, no database), and the
report failed on each and passed on the unmodified layout.

The picture below marks the spare groups (red squares), the ``scan_en``
tree (blue), the core reset tree (green), the fabric reset tree and the
root delay cells (orange) and the shared SRAM tie cells (purple) on the
final placement. It is drawn by ``make picture-marked``.

.. image:: ../doc/images/thebe_fbc_spares.png

2. Trees and Ties Before and After
==================================

``make buffer-nets`` counts every cell between a planned net's driver and
its sinks, whoever placed it, and the tie cells on the SRAM pins. Release
1.2's figures come from its final layout (release run of 5ea5dfa), on which
the report fails.

===========================  ==================  ==================  ========
Net                          Release 1.2         Release 2.0         Target
===========================  ==================  ==================  ========
``scan_en``, cells           1,462 (10,260 um2)  1,262 (10,066 um2)  1,381
Core reset, cells            1,347 (10,406 um2)  1,215 (9,507 um2)   1,323
Fabric reset, cells          26 (258 um2)        24 (240 um2)
SRAM tie cells               1,242 (9,014 um2)   162 (1,176 um2)     250
===========================  ==================  ==================  ========

The trees hold more cells than the minimum (1,105 and 1,059) by design:
their leaves take seven loads, so that every leaf keeps a free place for a
metal-only change (SP-2 of the Thebe-FBC Design Review), which takes 135
leaves more on ``scan_en`` than leaves of eight would. The repairs after
legalization put 1,464 cells on other nets and none on the planned ones.

3. Slack by Path Group
======================

``make path-groups`` on release 1.2 (run record 09) and on release 2.0 (the
sign-off run of f880aa2) gives the worst slack of each group in ns, setup
in the functional mode at the slow corner and hold (removal for the
recovery groups) at the fast corner.

==========================  =========  =========  =========  =========
Group                       Setup 1.2  Setup 2.0  Hold 1.2   Hold 2.0
==========================  =========  =========  =========  =========
clk register to register    1.550      1.596      0.108      0.091
hclk register to register   12.438     12.870     0.112      0.112
pixel in                    2.750      2.968      0.197      0.110
pixel out                   3.525      3.443      0.258      0.269
frame memory in             2.622      2.062      0.124      0.177
frame memory out            2.477      2.274      0.146      0.169
AHB in                      3.367      5.160      0.118      0.114
AHB out                     8.118      8.109      0.114      0.112
test in                     1.964      2.490      0.115      0.117
test out                    3.286      2.646      0.182      0.177
clock and reset in          13.393     14.271     0.159      0.450
clk to hclk bound           2.388      1.932      --         --
hclk to clk bound           1.379      2.301      --         --
rst_n bound                 7.174      6.427      --         --
hresetn bound               1.379      2.301      --         --
clk recovery, removal       1.624      4.279      0.354      0.758
hclk recovery, removal      13.393     14.271     0.159      0.450
clk clock gating            1.964      3.016      0.262      0.265
hclk clock gating           15.289     15.723     0.311      0.249
SRAM inputs                 2.153      1.842      0.215      0.237
SRAM outputs                1.424      1.611      1.731      1.730
==========================  =========  =========  =========  =========

Every group keeps the bar of +0.42 ns (21 groups, all met). The planned
trees show in the reset groups: the core reset's recovery rose from 1.624
to 4.279 ns, and the removal of ``hresetn`` from 0.159 to 0.450 ns with the
root delay cells. The ``hresetn`` bound into the fabric
reset synchronizer, release 1.2's worst figure, rose from 1.379 to 2.301 ns.
The worst setup at sign-off is between ``clk`` registers (+1.597 ns).
Hold is +0.091 ns at worst, against +0.108 ns for release 1.2, at a
``clk`` register at the fast corner.

4. Power, Area, DRC and LVS
===========================

Release 1.2's figures come from its sign-off run of 18b93c5 (run record 09).

=============================  ===========  ===========  ===============
Figure                         Release 1.2  Release 2.0  Goal
=============================  ===========  ===========  ===============
Power on the workload (mW)     43.613       44.761       at most 46.8
Clock network (mW)             7.220        7.919
Sequential cells (mW)          16.232       16.463
Combinational cells (mW)       5.320        5.538
SRAMs (mW)                     14.841       14.841
Spare cells (mW)               --           0.218
Cell area (um2)                801,223      801,030      at most 809,500
Spare cells (um2)              --           8,785
Placed cells                   41,417       40,851
Registers, functional          7,560        7,560
Wire length (um)               2,940,752    3,077,220
Setup, func slow (ns)          +1.379       +1.597       at least +0.42
Hold (ns)                      +0.108       +0.091       at least +0.020
Static IR drop                 0.149%       0.222%       at most 1.5%
DRC, main deck (590 rules)     0 markers    0 markers
DRC, extra rules (862 rules)   0 markers    0 markers
LVS                            10 of 10     10 of 10
Router violations              0            0
Exceptions, endpoints          17, 428      17, 430
=============================  ===========  ===========  ===============

Power rose by 1.148 mW. The spare registers take 0.218 mW, since each hangs
on a clock leaf and its clock pin switches on every edge, and the clock
network took 0.699 mW more, with a new tree and 48 more sinks. The
planned trees themselves take no switching power on the workload, since
``scan_en`` and the resets stay still. Without the spare cells the cell area
is 792,245 um2, 8,978 um2 below release 1.2, of which the shared ties give
7,838 um2.

5. Sign-off and Release Runs
============================

On a clean checkout of commit f880aa2, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt every stage to GDS in 21 minutes and ended::

    figures: ... cell_area_um2=8.0103e+05 wire_length_um=3.0772e+06 power_mw=44.761
             period_ns=8.333 setup_slack_ns=1.5966 hold_slack_ns=0.090921 ...
    SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts passed in the same run: the floorplan and scan
check on the final layout (7,560 functional scan flops on 9 chains, 48
spare scan flops off them), scan shift through every chain, the four-state
reset simulation with the STATUS read, the register-file report (1,584 of
1,584 flops behind their entry gate), path groups, exception cover, power
by part, SRAM duty, hold correlation, the buffer-net report and the spare
report with its fault test.

The release run on a clean checkout of commit e4358f2 and ``make
drc-extra`` are given in section 7, and ``make handoff-check`` in section 8.

6. Variants
===========

Each variant changed the one before as the table gives. Variants A to E
ran from working copies of commit 5149bad with those changes, F from one of
commit b462fb0, and G and H are commits a6dd57a and f880aa2. Setup is the
flow's worst functional setup at the slow corner on its own extraction,
and area the cell area of ``make area-by-stage`` (spares and ties
included).

=====  ============================================  ======  ========  ======  ======  ======
Var.   Change                                        Setup   Area      Trees   Ties    Spare
                                                     (ns)    (um2)     cells   SRAM    groups
=====  ============================================  ======  ========  ======  ======  ======
A      trees of the fanout-8 minimum, left to the    1.214   --        2,961   1,242   --
       repairs (5149bad working copy)
B      A, trees dont_touch, buffers at 8% of their   1.480   816,135   2,170   1,242   --
       limit by a star of wires
C      B, 15% of the limit by a Steiner estimate     1.362   805,875   2,170   1,242   --
D      C, 43 spare groups (pitch 200 and 400 um),    1.324   806,162   2,170   162     43
       SRAM ties shared at routing
E      D, spare registers clocked, capture           1.544   810,698   2,170   162     43
       registers put beside their pins
F      E, buffers at 20%, groups at 250 and 500 um   1.836   803,164   2,170   162     29
G      F, delay cells and a second buffer in the     1.315   802,253   2,477   162     31
       mix, capacity step, leaves of seven (a6dd57a)
H      G, pins from release 1.1's table (f880aa2)    1.605   801,030   2,477   162     30
=====  ============================================  ======  ========  ======  ======  ======

Trees cells count ``scan_en`` and the core reset from their drivers.
Variant B's area was measured over all cells but the SRAMs and fillers, as
``make area-by-stage`` counts. Variant A was not measured for area.

7. Release Run and Extra DRC
============================

On a clean checkout of commit e4358f2, which records the run of f880aa2,
``make signoff SIGNOFF_FLAGS=--release`` rebuilt every stage in 16 minutes
and ended with the same figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS thebe_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own scripts passed again. The final DEF of the release run equals that
of the run of f880aa2, and the GDS is streamed from it by the same script.
``make drc-extra`` ran the kit's extra rules on the GDS of the run of
f880aa2 in 1,592 s::

    PASS  drc          3 of 3 items passed, 1592 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 862 KLayout rules; markers in build/signoff/drc_extra/drc

Every marker file was empty. Density was not checked, since the block
carries no metal fill.

8. Hand-off
===========

``make handoff-check`` on the release checkout of e4358f2 read the views
back at both corners: 310 signal pins in 27 groups in the abstract and the
models, 566 port slacks within 0.01 ns of flat timing (worst -0.0041 ns at
the slow corner, -0.0028 ns at the fast one), and 12 of 12 planted faults
caught, the SPEF with one net dropped among them. The generated tables of
the integration notes equal the committed ones: the pin, supply and SRAM
tables are release 1.1's, and the chain table gives release 2.0's lengths
(927 to 933 flops on the eight ``clk`` chains, 135 on the ``hclk`` chain).

9. What Failed on the Way
=========================

- Trees left to the repairs (variant A): the repairs after legalization
  buffered reset leaves against crosstalk, and the timing repair before
  routing resized and rebuffered every net, met paths included, which took
  264 buffers out of the ``scan_en`` tree and added 542. ``scan_en`` ended
  with 1,471 cells and the core reset with 1,490, against 1,108 and 1,062
  as built, so the trees are now dont_touch. The repairs still warn that
  switching neighbours could flip 12 to 19 reset leaves, by their own
  estimate, which the sign-off command does not judge.
- The tree builder moved each clock gate toward its registers, one of them
  by 2.2 mm, and its test enable then hung on a leaf far away: the gating
  check fell to +0.650 ns with a wire of 1.2 ns. The clock gates' branch of
  ``scan_en`` is built again after the tree.
- Buffers sized by a star of wires at 8% of their capacitance limit
  (variant B) took 29,457 um2 of tree cells, 893 of the core reset's leaves
  being ``sg13g2_buf_4``. A Steiner estimate at 15% gave 19,621 um2, and 20%
  about 17,500.
- Spare groups at pitches of 150 and 300 um made 71 groups (18,400 um2),
  and at 200 and 400 um 43 groups (10,159 um2), with which the cell area
  reached 810,698 um2 in variant E, over the goal. At 250 and 500 um the
  groups near the register slave and the crossings fell to four and could
  not hold the patch, so the stage now adds full groups there until they
  do.
- The first spare registers were left with no clock, because the stage tied
  only pins of signal type. The report now checks that every spare
  register hangs on a leaf.
- A partial sign-off run of variant D, with its spare registers clocked,
  failed ``electrical``: a capture
  register of line SRAM 1 stood 706 um from its ``DOUT[57]`` pin, which
  took 110.6 fF against 64. Capture registers further than 100 um from
  their pin are put beside it after global placement (four moved).
- The pin placer placed 273 of 310 pins elsewhere for the new netlist, and
  the hand-off table check failed. The pins are now placed from a table of
  release 1.1's places.
- The hand-off read-back took the 557 open outputs of spare cells for nets
  without parasitics. It now ignores outputs that drive no net, and a
  planted SPEF with one net dropped is caught.
- A trial clock tree with one spare register marked dont_touch gave it a
  leaf like any other register, on this version of the layout tool. The
  spare registers stay unmarked, as the plan sets, and the spare report
  checks their master and count.
- The review of the plan (SP-1 to SP-16 of the Thebe-FBC Design Review)
  found no delay cell in the mix, no free place on the tree leaves and
  control registers covered only by light groups. The mix gained three
  delay cells and a second buffer, the leaves keep a free place, and the
  bound counts only groups of the register's own region.

10. Not Checked
===============

No metal-only trial of the release 1.2 change was made on this database,
so hold, clock slew and timing of such a change with the spares alone are
not measured (SP-1, SP-3, SP-6). Density rules were not checked, since the
block carries no metal fill.
