.. ============================================================================
.. 13_release_3_0.rst : 140 MHz speed grade, release 3.0
.. ============================================================================

==============================================
Run 13: 140 MHz Speed Grade, Release 3.0
==============================================

Release 3.0 closes a fresh layout of the release 2.1 function at 140 MHz
(7.143 ns), in the outline and pin table of release 2.0, and signs the same
layout off at 120 MHz too (Thebe-FBC Specification, sections 9.5, 9.7 and
11). The RTL changed only in the frame-height limit that release 2.1 had
made in metal. The attempts below ran from the named commits in the main
build folder, each from the stage that its change touched, and were judged
at the clock-tree stage, at the flow's final extraction and, from attempt D
on, by ``signoff run --only slack,electrical`` on both configurations. The
release figures come from the sign-off run of commit @RECORD@ on a clean
checkout (``make signoff SIGNOFF_FLAGS=--record``).

1. Budget at 140 MHz
====================

At 7.143 ns the SRAM read leaves -0.18 to -0.50 ns before the SRAM clock's
advance (specification, section 9.5), so the advance carries the read. The
window for the advance was measured on attempt A: the read needs at least
0.86 ns on the row SRAMs and 0.72 ns on the line SRAMs for the 0.36 ns bar,
and the line SRAMs' enable paths allow at most 1.42 ns. The taps aim at
1.1 ns with a tolerance of 0.15 ns. Synthesis against the 140 MHz
constraints gave 32,984 cells and 1,538,459 um2 with the SRAMs, and its
estimate missed by 0.52 ns on the packer's field offsets, which the layout
then met without an RTL change.

2. Attempts
===========

The attempts that decided something are given in the table below. Slack is
the functional setup at the slow corner, and the SRAM advance is read from
the clock-tree stage's report.

=======  ========  ======================================  ==============  =============  ===============
Attempt  Commit    Change                                  SRAM advance    Flow WNS (ns)  Sign-off setup
                                                           (ns)                           140 / 120 (ns)
=======  ========  ======================================  ==============  =============  ===============
A        26056e2   Release 2.0 flow at 7.143 ns            0.49 to 1.11    +0.199         not run
B        2d1c751+  Padding stages, tree nets shared        0.63 (row 0)    stopped        not run
C        2d1c751+  Tap root of its own, no trunk delay     0.29 to 0.82    stopped        not run
D        2d1c751   Tap root and eight trunk stages         1.03 to 1.15    +0.531         +0.293 / +1.293
E        dd0f09c   ``scan_en`` branch for ``hclk``         1.01 to 1.11    +0.549         +0.552 / not run
F        1ca0980   Fanout of the ``scan_en`` root          1.05 to 1.11    +0.520         +0.558 / +1.748
=======  ========  ======================================  ==============  =============  ===============

Attempt A ran the release 2.0 flow with the new constraints. The taps
aimed at 1.0 ns, but no tree net could reach the line SRAMs or the lowest
row SRAM early enough, and the stage kept the best it found::

    core clock: mean register arrival 1.825 ns, SRAM target 0.825 ns
    WARNING: SRAMs of u_row_sram_3 get the clock 0.376 ns ahead of the registers, less than 0.4 ns
    WARNING: SRAMs of u_line_sram_0 u_line_sram_1 get the clock 0.270 ns ahead of the registers, less than 0.4 ns

The final layout read +0.199 ns at the flow's extraction, on the line
SRAMs' read data (0.20 ns) and the row SRAMs' (0.31 to 0.35 ns), with every
other group above the bar. So the taps were the one thing to fix.

Attempt B padded each tap's chain with buffer stages and let a tree net feed
several taps. The far row SRAMs still came no earlier than 1.21 ns against a
target of 0.73 ns, because a chain over their 1.9 mm from the clock port
takes about 1.3 ns. The long tap wires on the tree's upper nets also slowed
the registers' own clock: the mean arrival drifted from 1.83 to 2.18 ns in
the setup repair, and the taps driven again after it left rows 0 and 1 at
0.63 ns. Attempt C gave the taps a root of their own, which stopped the
drift (0.02 ns), but the bare chains (1.55 ns to row 0) still landed 0.29 to
0.82 ns ahead.

Attempt D delayed the trunk of the register tree below the tap root, one
buffer stage at a time, until the latest bare chain could lead by the aim,
and then padded each chain onto the aim::

    core clock: latest bare tap 1.552 ns, 8 trunk delay stages, mean register arrival 2.534 ns
    tap trial u_row_sram_2: 3 repeaters over 1458 um, 3 padding, arrival 1.422, target 1.434

Every tap landed within 0.08 ns of the aim, and the SRAM reads gained 0.35
to 0.52 ns at sign-off (+0.72 ns worst). Sign-off then found the ``scan_en``
crossing into the ``hclk`` registers at +0.293 ns: the bound of 7.0 ns
counts from the port's arrival, which refers to a ``clk`` register and so
carried the 2.69 ns of the delayed tree, and the main ``scan_en`` branch took
1.59 ns to reach chain 8. Attempt E gave the ``hclk`` registers a branch of
their own from the ``scan_en`` root with sharper edges, which took that group
to +1.25 ns, but the root then drove 9 loads against the fanout limit of 8.
Attempt F hung the new branch on the root by one buffer and let the gates'
branch take the places left (7 loads), and passed ``electrical`` and
``slack`` at both grades.

3. Taps and Clock Tree
======================

The taps of the release run landed as the table below gives, from the
clock-tree stage's report of the sign-off run.

@TAPTABLE@

The clock targets of specification section 11 against the same report are
given in the table below.

@CLOCKTABLE@

4. Worst Paths by Group
=======================

The worst setup path of each group at the slow corner, from sign-off's
reports of the release run, is given in the table below.

@PATHTABLE@

5. Crosstalk Estimate on the Reset Trees
========================================

The layout tool's repairs flagged 12 to 22 nets of the planned core-reset
tree in the place, clock-tree, route and ECO stages of attempts A to F, as
in release 2.0 (12 to 19). The cause was traced on the placement of commit
26056e2. The flagged nets are the tree's longest, 680 to 3,400 um of wire on
``sg13g2_buf_4`` to ``sg13g2_buf_16``. The upper levels span the die, and the
bisection put registers of three row-SRAM channels into one cluster (a
``scan_en`` leaf of 0.76 pF spans 775 um from y = 967 to 1741 um), whose
wires wind round the SRAMs through the channels' mouths. The estimate goes
by the wire length against the driver's strength, so neighbour and layer
matter only through the length. A fix in the trees stage (a strong driver
and the upper layers for reset nets over 300 um, and repeaters along the
way that the wire takes round the SRAMs) cleared the warnings from the
place, clock-tree and route stages of a trial layout, but it arrived after
the release layout had been frozen, was not taken into the flow, and the
estimate still flags @XTALK@ nets in the release run. The item stays open.

6. Release 2.1 against Release 3.0
==================================

The figures of release 2.1 (120 MHz, run record 12) beside those of the
release run at 140 MHz and at 120 MHz on the same layout are given in the
table below.

@COMPARE@

7. Tests
========

@TESTS@

8. What Failed or Was Not Checked
=================================

@FAILED@
