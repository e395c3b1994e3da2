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
release figures come from the sign-off run of commit 53a1a57 on a clean
checkout (``make signoff SIGNOFF_FLAGS=--record``), which ended with
``SIGNOFF PASS thebe_fbc_140: 29 passed`` and ``SIGNOFF PASS thebe_fbc: 29
passed`` and the own scripts passed at both grades. On a clean checkout of
commit faeaf5c, which records that run, ``make signoff
SIGNOFF_FLAGS=--release`` ended with ``SIGNOFF PASS`` for both (30 passed
each, record 18 of 18), with the same final DEF, and the own scripts passed
again, the path groups at 140 MHz against 0.36 ns.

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
B        26056e2+  Padding stages, tree nets shared        0.63 (row 0)    stopped        not run
C        26056e2+  Tap root of its own, no trunk delay     0.29 to 0.82    stopped        not run
D        2d1c751   Tap root and eight trunk stages         1.03 to 1.15    +0.531         +0.293 / +1.293
E        dd0f09c   ``scan_en`` branch for ``hclk``         1.01 to 1.11    +0.549         +0.552 / not run
F        1ca0980   Fanout of the ``scan_en`` root          1.05 to 1.11    +0.520         +0.558 / +1.748
G        bcab0b6   Long reset nets against crosstalk       1.01 to 1.07    +0.644         +0.702 / +1.892
H        53a1a57   Area recovery after the setup repair    1.01 to 1.07    +0.625         +0.644 / +1.834
=======  ========  ======================================  ==============  =============  ===============

Each attempt was judged at placement and global route before detailed
routing. Placement with ideal clocks read -0.235 to -0.236 ns in every
attempt, on the SRAM reads before any tap, within the 5% of the period
(-0.36 ns) of specification section 9.5. At global route with the taps
and the tree built, setup read +0.389 ns (D), +0.542 ns (F), +0.710 ns (G)
and +0.560 ns (H), with one to eight gcell edges over the derated capacity
and none over the full, and hold -0.04 to -0.02 ns at the fast corner,
which the repair on the global routes then mends.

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

Every tap landed within 0.08 ns of the aim, and the worst SRAM read kept
+0.72 ns at sign-off, against +0.20 ns by the flow's extraction in attempt
A. Sign-off then found the ``scan_en``
crossing into the ``hclk`` registers at +0.293 ns: the bound of 7.0 ns
counts from the port's arrival, which refers to a ``clk`` register and so
carried the 2.69 ns of the delayed tree, and the main ``scan_en`` branch took
1.59 ns to reach chain 8. Attempt E gave the ``hclk`` registers a branch of
their own from the ``scan_en`` root with sharper edges, which took that group
to +1.25 ns, but the root then drove 9 loads against the fanout limit of 8.
Attempt F hung the new branch on the root by one buffer and let the gates'
branch take the places left (7 loads), and passed ``electrical`` and
``slack`` at both grades. A full sign-off run of its commit failed only the
140 MHz configuration's ``sdc`` check, on the shift mode's crossing bounds
of 8.0 ns against the limit of 7.0 ns, which are now 7.0 ns in that mode too.

Attempt G took in the fix of the reset trees (section 5) and passed both
grades' timing, but its cell area came to 811,354 um2, over the goal of
809,500 um2. Against attempt F the trees had grown by 3,257 um2, the
repairs' buffers by 2,591 um2 and the clock cells by 1,172 um2, and the
setup repair of the clock-tree stage, which in attempt F had rebuffered the
logic for a miss of 0.04 ns and taken 3,453 um2 off it, found nothing to
mend. Attempt H therefore recovers area in that stage on every path with
slack to spare, keeping 0.60 ns by the placed estimate, which the routed
layouts bettered by 0.29 to 0.47 ns. The recovery took out 1,225 buffers,
put in 1,075 and sized 1,083 gates. The logic lost 10,139 um2 and the
setup cells came to 6,606 um2, so the final area fell to 806,018 um2, and
sign-off setup to +0.644 ns at 140 MHz.

3. Taps and Clock Tree
======================

The taps of the release run landed as the table below gives, from the
clock-tree stage's report of the sign-off run.

==============================  ==============  =========  =======  ==========  =========
SRAMs                           Chain from the  Repeaters  Padding  Arrival     Advance
                                tap root                            (ns, slow)  (ns)
==============================  ==============  =========  =======  ==========  =========
``u_row_sram_0``, ``_1``        2,207 um        5          0        1.496       1.055
``u_row_sram_2``                1,761 um        4          3        1.542       1.009
``u_row_sram_3``                1,471 um        3          5        1.490       1.061
``u_line_sram_0``, ``_1``       2,134 um        5          2        1.482       1.069
==============================  ==============  =========  =======  ==========  =========

The tap root hangs on ``clknet_0_clk`` (0.18 ns), the latest bare chain
reached its SRAMs at 1.535 ns, and eight buffer stages on the trunk raised
the registers' mean arrival to 2.537 ns. No tap left the tolerance in the
setup repair, so none was driven again. Every advance lies within 0.09 ns
of the aim of 1.1 ns, against 0.49 to 1.11 ns in attempt A.

The clock targets of specification section 11 against the same report are
given in the table below.

=====  =========  ==============  ==============  ==============  =======
Clock  Registers  Skew (ns)       Insertion (ns)  Target          Verdict
=====  =========  ==============  ==============  ==============  =======
clk    7,469      0.137           2.551           0.16, 3.0       PASS
hclk   143        0.012           0.832           0.16, 1.5       PASS
=====  =========  ==============  ==============  ==============  =======

Insertion is the mean arrival at the clock-tree stage, with placement
parasitics. With the sign-off extraction it is 2.54 ns at the slow corner,
1.62 ns at the typical and 1.12 ns at the fast one for ``clk``, and 0.83,
0.53 and 0.36 ns for ``hclk``. With the sign-off extraction the late
arrivals of the ``clk`` registers spread by 0.197 ns at the slow corner, over
the tree stage's 0.137 ns and its target of 0.16 ns, which the stage judges
with placement parasitics. The routed paths keep their bars (section 4). In
release 2.1 the ``clk`` insertion was 1.89 ns at the slow corner and the
register skew 0.23 ns, both with the sign-off extraction.

4. Worst Paths by Group
=======================

The worst setup of each path group in the functional mode at the slow
corner, from ``make path-groups`` on the sign-off extraction of the release
run at each grade, is given in the table below, the tightest first.

================================  ==============  ==============  ==============================================
Group (``make path-groups``)      140 MHz (ns)    120 MHz (ns)    Worst path at 140 MHz
================================  ==============  ==============  ==============================================
SRAM outputs                      +0.644          +1.834          ``u_row_sram_0`` DOUT to ``capture_top_q[0]``
``clk`` register to register      +0.739          +1.929          register-file read to an evaluator's input
clk to hclk bound                 +1.069          +2.069          ``scan_en`` to the ``hclk`` registers
frame memory out                  +1.164          +2.354          output register to ``fm_*``
frame memory in                   +1.179          +2.369          ``fm_ready`` to the drain
SRAM inputs                       +1.371          +2.561          enable logic to ``A_MEN``
test in                           +1.391          +2.581          ``scan_en`` to the ``clk`` registers
pixel in                          +1.488          +2.678          ``pix_*`` to the skid buffer
hclk to clk bound                 +1.542          +2.542          held configuration to its ``clk`` copy
clk clock gating                  +1.815          +3.005          enables of the synthesized gates
test out                          +2.087          +3.277          chain ends to ``scan_out``
clk recovery, removal             +2.129          +3.319          core reset tree
pixel out                         +2.810          +4.000          ``pix_ready``
AHB in                            +4.162          +4.162          ``ahb_haddr`` to ``hrdata_q``
================================  ==============  ==============  ==============================================

The other groups keep more than 4 ns. Hold is +0.090 ns at the fast corner
in both modes (``clk`` register to register), and removal +0.127 ns in the
shift mode. The sign-off command's own figures are +0.644 ns setup at 140
MHz, +1.834 ns at 120 MHz and +0.090 ns hold, with 42 of 42 slack items at
each grade.

5. Crosstalk Estimate on the Reset Trees
========================================

The layout tool's repairs estimate whether switching neighbours could flip
a net that leads to reset pins. They flagged 10 to 22 nets of the planned
core-reset tree in every layout up to attempt F, as in release 2.0 (12 to
19). The planned trees are dont_touch, so the repairs never mend them. The
cause was traced on the placement of commit 26056e2 with the tool's own
estimate. The 22 flagged nets were the root, 3 nets of level 4, 10 of level
3, 5 of level 2 and 3 leaves, exactly the reset nets with the most wire,
682 to 3,417 um, and no net under 680 um. The bisection goes by
straight-line distance, but the SRAMs close the lower layers, so a cluster
that straddles an SRAM strip winds round it: ``tree_core_reset_l2_129_net``
spans 1,003 um and reaches two dead-end channels between the row SRAMs with
3,417 um of wire. Drive was secondary: a ``sg13g2_buf_16`` on all 22 nets
left 12 flagged. The upper layers alone left 14, both together the 6
longest, and double or triple spacing none fewer, so neighbours do not
decide it. The trees stage now puts every reset net over 300 um on Metal4
and Metal5 with a stronger driver, and cuts those over 600 um with
repeaters placed along the way that the wire takes round the SRAMs
(specification, section 16.2). In attempt H it made 122 long nets of the
core reset (49 on ``sg13g2_buf_16``, 73 on ``sg13g2_buf_8``, the longest
599 um) and 3 of the fabric reset, with 77 repeaters, 1,291 buffers in all
against 1,214 (the limit is 1,323). The flagged nets by stage are given in
the table below, from the stage logs of attempts F and H. The messages
themselves stand in ``tools/README.rst``.

==========================  =======================================  =========
Stage                       Attempt F: nets, worst, share of supply  Attempt H
==========================  =======================================  =========
Placement                   22, level 2 net 129, 0.81                none
Clock tree                  20, level 2 net 129, 0.80                none
Routing                     18, level 3 net 13, 0.79                 none
Hold ECO                    11, level 2 net 122, 0.74                none
==========================  =======================================  =========

The repairs still find 1 and 12 nets ahead of reset or block pins at risk
in the place and route stages of attempt H, and mend them. None of them is
a planned tree net, since a tree net is dont_touch and would have stayed
flagged.

6. Release 2.1 against Release 3.0
==================================

The figures of release 2.1 (120 MHz, run record 12) beside those of the
release run at 140 MHz and at 120 MHz on the same layout are given in the
table below.

========================================  =============  =============  =============
Figure                                    2.1, 120 MHz   3.0, 140 MHz   3.0, 120 MHz
========================================  =============  =============  =============
Setup, sign-off figure (ns)               +1.597         +0.644         +1.834
Setup, SRAM outputs (ns)                  +1.611         +0.644         +1.834
Setup, ``clk`` register to register (ns)  +1.596         +0.739         +1.929
Setup, frame memory out (ns)              +2.284         +1.164         +2.354
Setup, pixel out (ns)                     +3.454         +2.810         +4.000
Setup, test out (ns)                      +2.555         +2.087         +3.277
Setup, ``clk`` to ``hclk`` bound (ns)     +1.930         +1.069         +2.069
Setup, ``clk`` clock gating (ns)          +3.013         +1.815         +3.005
Setup, SRAM inputs (ns)                   +1.838         +1.371         +2.561
Hold, worst, both modes (ns)              +0.091         +0.090         +0.090
Power on the workload (mW)                44.761         52.708         45.316
Cell area (um2)                           801,030        806,020        806,020
Placed cells                              40,851         40,793         40,793
Wire length (um)                          3,077,612      3,049,832      3,049,832
Static IR drop                            0.222%         0.303%         0.260%
``clk`` insertion, slow (ns)              1.89           2.54           2.54
``clk`` register skew, slow (ns)          0.23           0.197          0.197
SRAM clock advance, aim (ns)              1.0            1.1            1.1
========================================  =============  =============  =============

The 140 MHz grade takes 16% more power than the 120 MHz grade on the same
layout (52.708 against 45.316 mW, a clock ratio of 1.167), and 3.0 at 120
MHz takes 0.56 mW more than 2.1, mostly in the clock network (8.79 mW
against 7.92), which the trunk delay and the taps' chains add to.

7. Tests
========

The locked testbench of release 2.1 ran unchanged. On the RTL all twelve
runs passed at 7.143 ns and at 8.333 ns (``make bench BENCH_CLOCK=7.143`` and
``8.333``, each with ``FIGURE block_cycles 8.000``), and in the record run
the sign-off command ran them at each grade (bench 16 of 16), with the
workload's activity for the power of each grade. Gate simulation of the
synthesized and final netlists passed 24 of 24 at 7.143 ns and at 8.333 ns,
coverage 3 of 3 (lines 100%, branches 99.8%), and the mutant draw caught 29
of 30 over all modules and 17 of 20 in the control logic at both grades.
``make bench-faults`` caught all 14 planted faults, whose patches applied
without change. That run and the bench runs on the RTL above were made on
commit 26056e2, whose RTL, testbench and fault patches are those of the
release. The four-state bench (``make bench-4state BENCH_CLOCK=7.143``)
passed all twelve runs on the RTL of commit 771820f. The proofs of ``tests/cases/formal`` now read
``rtl/`` and apply each mutant as a patch, and ``make proofs`` ended with all
10 as expected: the five survivors proved (mutant 25/90 in 10 s with
``scorr`` ahead of ``pdr``, mutant 4 in 236 s) and the five controls failed
(``runs/03_mutants.rst``, section 7). ``make flop-tau`` measured the
synchronizer flop for the MTBF of specification section 8.6 and its planted
faults stopped it. ``make handoff-check`` read the hand-off views back at both
corners (566 port slacks within 5 ps of flat timing) and caught 12 of 12
planted faults, with the pin, supply and SRAM tables equal to the committed
ones and the chain table renewed (chains 6 and 7 hold 927 and 929 flops).
``make drc-extra`` ran the kit's extra rules on the final GDS of the same
final DEF: 0 markers, 2,210 s.

8. What Failed or Was Not Checked
=================================

- Attempts A to C: the taps of the release 2.0 flow and two reworks of
  them could not lead the far SRAMs by the aim (section 2).
- Attempt D: the ``scan_en`` crossing into the ``hclk`` registers at
  +0.293 ns, under the bar. Attempt E: the ``scan_en`` root at 9 loads.
- The full sign-off run of attempt F failed the 140 MHz ``sdc`` check on the
  shift mode's 8.0 ns crossing bounds.
- Attempt G: cell area 811,354 um2, over the goal.
- A sign-off run of commit bcab0b6 filled the disk, and 10 of its checks
  stopped on ``No space left on device``. It was not used, and the record
  run above ran on a machine with 114 GB free.
- In the record run ``make path-groups`` held the 140 MHz groups to the
  120 MHz bar of 0.42 ns, which they all met. The release run holds them to
  0.36 ns.
- The ``clk`` registers' late arrivals spread by 0.197 ns with the sign-off
  extraction, over the tree stage's target of 0.16 ns, which the stage
  judges with placement parasitics (0.137 ns). No routed path group is under
  its bar.
- The capacity of the spare cells near the register slave and the
  crossings is met by count, but at 140 MHz most of their ``clk`` wire
  budgets are shorter than the 150 um zone, so a change of release 1.2's
  size on ``clk`` paths may not fit (design review G3-1, open).
- The MTBF rests on a schematic simulation of the flop, without wiring on
  the latch and without mismatch.
- The mutant draw with seed 2 on the 140 MHz configuration caught 24 of 30
  over all modules, under the bar of 26, with the survivors of release 2.1
  (3, 4, 20, 25, 28 and 34, and 90 and 91 in the control logic, 18 of 20),
  which the proofs and arguments of ``runs/03_mutants.rst``, section 7,
  cover. The seed 3 draw caught 27 of 30 and 17 of 20. Density rules are not checked, since the block carries
  no fill.
