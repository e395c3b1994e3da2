.. ============================================================================
.. 18_power_4_1.rst : power and area recovery, release 4.1
.. ============================================================================

=============================================
Run 18: Power and Area Recovery, Release 4.1
=============================================

Release 4.1 recovers power and area on ``thebe_fbc`` and ``thebe_fbc_qhd``
with the function, outlines, pins, SRAM places, clocks, modes and port
budgets of release 4.0. The testbench and the workload inputs are those of
release 4.0 and stand in the locked files, so power is measured on the same
workload run, without cell delays, at the typical corner. The goals are set
in each sign-off configuration (Thebe-FBC Specification, sections 9.7 and
19): power at most 50.1 mW at 140 MHz, 43.1 mW at 120 MHz and 46.4 mW for
the derivative, cell area at most 798,800 um2 for ``thebe_fbc`` and 805,000
um2 for the derivative, and every other goal of release 4.0.

The closing figures come from ``make signoff`` on a clean checkout of commit
0382adb with an empty build folder and the locked files beside it, which
rebuilt both layouts and ended with ``SIGNOFF PASS`` for ``thebe_fbc_140``,
``thebe_fbc`` and ``thebe_fbc_qhd`` (29 checks each, the record check writing
the figures) and every own script passed but the clock-tree report of
``thebe_fbc``, whose ``clk`` skew reads 0.164 ns with the sign-off extraction
against 0.16 ns (section 8). Section 7 gives the run and its figures.

1. Release 4.0 by Part
======================

``make power-breakdown`` on the final layouts of the release 4.0 build
(release run of commit e0cd9a5, whose final DEFs equal those of the record
run of 96d62e9) gave the parts in the table below, in mW at the typical
corner. Switching power of a net is counted at its driver, so the clock pins
of the registers are in the row of the tree buffers.

=====================================  =========  =========  ===============
Part                                   140 MHz    120 MHz    ``thebe_fbc_qhd``
=====================================  =========  =========  ===============
Registers behind a gate                15.605     13.409     13.463
Registers, free-running                3.210      2.774      2.741
Clock-tree buffers                     9.638      8.290      8.087
Clock gates                            0.668      0.574      0.576
Row SRAMs (four)                       13.200     11.340     14.626
Packed-line SRAMs (two)                4.074      3.502      3.572
Repair buffers (limits)                1.768      1.517      2.037
Placement buffers                      0.709      0.608      0.000
Logic by unit                          3.531      3.037      3.398
Spare cells                            0.275      0.238      0.244
Hold, port and other cells             0.097      0.083      0.106
Total                                  52.775     45.373     48.850
=====================================  =========  =========  ===============

The derivative's layout names its timing buffers as repairs, so its
placement row is empty. ``make sram-duty`` on the same runs counted six
reads and six writes of the row SRAMs and two and two of the packed-line
SRAMs a slot of eight cycles, every enable a needed access, on both
products. The SRAMs are therefore at the floor of section 9.7, and the
recovery lies in the registers, the clock network and the nets they drive.

2. Clocked and Loading Cycles
=============================

``make clock-activity`` (scripts/clock_activity.py) runs the bench's
workload on the final netlist in the simulator with a VCD of every net,
traces each register to its clock gate or to a group of free-running
registers of one name, and gives for each the fraction of cycles in which
the registers are clocked, the fraction in which at least one takes a new
value, their power and the tree's behind the gate from the sign-off power
check, and the saving that an exact enable would give. On the release 4.0
layouts it found the totals in the table below.

==================  =========  ==========  =========  ==========  ==========
Configuration       Gated      Estimated   Free       Estimated   Tree ahead
                    (mW)       saving      (mW)       saving      of gates
==================  =========  ==========  =========  ==========  ==========
``thebe_fbc_140``   20.473     3.631       3.485      2.160       5.438
``thebe_fbc``       17.590     3.118       3.012      1.875       4.682
``thebe_fbc_qhd``   17.945     3.619       2.985      1.877       4.181
==================  =========  ==========  =========  ==========  ==========

"Gated" holds 7,015 registers behind 177 gates with the tree cells behind
them, "free" 597 free-running registers (599 in the derivative), and the
last column the 427 tree cells (354) that drive the gates and the
free-running registers, which run on every edge. The largest lines at 140
MHz are given in the Thebe-FBC Specification, section 19.1. Four merged
gates of the row buffer's SRAM captures were enabled in every cycle (their
enable is ``!hold``) while their registers took a new value in 14 to 28% of
the cycles. The packed-line captures, the low half of a beat and the beat
addresses ran free and loaded in 10 to 20% of the cycles, and the row-SRAM
write data loaded in every cycle although the SRAMs take it only on a write.
The same lines lead the other two configurations.

The tree by level shows where the clock network's power lies at 140 MHz:
levels 13 to 20 ahead of the gates took 4.9 of the 6.1 mW that runs on every
edge (the gates included), and the cells behind the gates 4.2 mW at their
gates' duty. Of the 1,424 tree cells that drive registers or SRAMs, 442
drive four or fewer, which the gated branches' spread over 120 um leaves.

3. Causes
=========

The causes are given in the table below with the saving that section 2
estimates at 140 MHz. The estimate counts the registers' clock pins and the
gated tree alone, and leaves out the switching of the nets that a register
drives.

=====================================================  ==============  ========================
Cause                                                  Estimate        Change
=====================================================  ==============  ========================
Row-buffer captures clocked on every unheld edge       1.25 mW         load on the first unheld
(four merged gates)                                                    edge after a read
Packed-line captures, beat low half and addresses      1.03 mW         load after a read, and
free-running                                                           with the beat
Row-SRAM write data and address loaded in every        0.06 mW, and    load on a write
cycle; 231 repair buffers on its nets (0.81 mW)        the nets' and
and four SRAM inputs                                   SRAMs' share
Hold cells for a 115 ps aim (752 cells)                9,036 um2       aim of 60 ps
=====================================================  ==============  ========================

The three changes of the RTL were measured together on trial A (section 4),
which took 140 MHz from 52.775 to 47.590 mW. By part, the clock-tree buffers
fell by 1.63 mW, the free-running registers by 1.94 mW, the gated registers
by 0.31 mW, the repair and placement buffers by 0.65 mW and the row SRAMs by
0.72 mW, whose input power follows the toggles of the write data and
addresses. The logic rose by 0.15 mW. The changes share the trunk of the
tree, so the measured saving is not split among them. Smaller lines of the
report were left as they are: the skid entries (0.15 mW) load without
``take`` so that the stall stays off their enable, the spare registers
(0.28 mW) stay clocked so that a metal-only change needs no clock wire, and
every other gated group promises under 0.11 mW.

4. Attempts
===========

The goals were met at power by trial A, and the area goal of ``thebe_fbc``
took seven more layouts; H to I followed the first closing run (section 7). Each row of the table below is a layout of both
products built from the synthesis on, or from the stage that the change
touched, on four threads, with the layout's own figures: cell area from
``make area-by-stage``, worst setup at the slow corner and hold cells from
the final stage's report. Power comes from ``signoff run --only power`` where
it was measured.

=======  ===================================  =============  ======  =====  =======  ==========  ======
Attempt  Change over the row above            Area,          Setup,  Hold   Power,   Area,       Setup,
                                              ``thebe_fbc``  ns      cells  140 MHz  derivative  ns
=======  ===================================  =============  ======  =====  =======  ==========  ======
4.0      release 4.0 (record run)             806,884        0.642   752    52.775   813,149     0.771
A        register enables, hold aim 45 ps on  806,162        0.656   479    47.590   807,114     0.746
         global routes and in the ECO
B        synthesis at high effort, hold aim   801,923        0.381   561             799,368     0.760
         45 ps after the tree, tree-stage
         recovery at the bar (0.36 ns)
C        tree-stage recovery back at 0.60 ns  801,263        0.588   552             798,314     0.827
D1       no hold margin after the tree        798,898        0.287   400
D2       hold repaired in the ECO alone       802,475        0.613   554
E        spare plan of section 6; setup on    801,442        0.563   400             803,745     0.737
         global routes to the bar + 0.12 ns,
         recovery there
F        setup in the ECO to the bar + 40 ps  798,922        0.577   400             804,262     0.736
         in place of E's
G        recovery in the ECO's first round,   798,031        0.481   400             802,901     0.739
         rounds until the aims are met
=======  ===================================  =============  ======  =====  =======  ==========  ======

Setup in release 4.0's row is the sign-off figure; the others are the
layout stage's. Power of G and H4 is that of their sign-off runs (the first
and the closing run of section 7). A to D ran without the spare plan of
section 6, which adds 210.5 um2 of spares on each product, and I ran on
``thebe_fbc`` alone from H4's routed layout.

A took power 9.8% under release 4.0 but area only 0.1%: the hold cells fell
from 752 to 479, and the 64 new clock gates of synthesis took about as much
as they saved. B's synthesis at high effort took 5,028 um2 off the logic
(Tools, section 3), but recovery at the bar left the register file's read
into the packer at 0.381 ns and the layout took 1,444 um2 more of setup
buffers than A, so C put the recovery back at 0.60 ns. C's setup repair at
the clock-tree stage rebuffered 1,442 nets for -0.4% of area against a
placed estimate that read the scan-enable pins of the row captures at -0.8
ns, a path that sign-off holds off by case analysis, and its hold repair
before routing ended 306 of the 342 repaired endpoints with 0.1 to 0.3 ns of
hold on the final layout. D1 dropped the margin of the hold repair after the
tree and came to 798,898 um2, but the packer path fell to 0.287 ns after
routing, under the bar, since no repair before the ECO aims above zero
slack. D2 left hold to the ECO alone, which then added 603 cells and missed
its aim (0.028 ns), so hold stays repaired at every stage. E repaired setup
on the global routes to the bar plus the 0.12 ns that routing had taken from
D1's worst path; it sized 297 cells up for 0.2% of area. F moved that repair
to the ECO on the routed layout, where only the paths under the bar are
sized (21 cells), and G sized down in the same stage the cells with slack
beyond the aim, which the placed estimate of the tree stage could not see
(436 cells down, -837 um2). On the derivative one round of F's ECO left hold
at 0.009 ns once the touched nets were routed, so the stage now repeats
while an aim is missed, and G's derivative took two rounds.

5. Proofs
=========

Each changed module has a proof in ``make proofs`` that its ports equal those
of the release 4.0 module wherever a consumer samples them, and a control
that must fail. The released module is rebuilt from a patch whose copy must
hash to the blob of commit e0cd9a5. All run with ``abc scorr; pdr`` from
zeros, with no assumption on the inputs. The times are those of ``make
proofs`` on the working tree of commit 5adeb4a, two products side by side.

======================  ====================================  =============  ============  ==========
Proof                   Ports compared                        ``thebe_fbc``  Derivative    Control
======================  ====================================  =============  ============  ==========
``release_pixel_in``    every port in every cycle, the write  proved, 5 s    proved, 5 s   fails at
                        outputs only with ``row_write``                                    steps 5, 6
``release_row_buffer``  SRAM pair, block and busy outputs     proved, 17 s   proved, 13 s  fails at
                        always, the words in an unheld cycle                               step 8
                        with ``rows_valid``
``release_line_store``  every port in every cycle             proved, 13 s   proved, 11 s  fails at
                                                                                           step 9
======================  ====================================  =============  ============  ==========

The row buffer and the line store read a model of the SRAM macro in which
``A_DOUT`` changes on a read alone and a stored word per macro stands for
the array while both copies make the same accesses, the model of the mutant
proofs. Compared in every cycle, the row buffer's words differ after a core
reset that follows a read: release 4.0 takes the held read data again at the
next unheld edge, and release 4.1 waits for a read. The transform takes the
words only with ``rows_valid``, which a core reset clears. The pixel input's
write outputs differ at step 2 when compared in every cycle. The controls
load the pixel input's write for a pair from the input registers alone, drop
the hold term of ``capture_due_q``, and load a packed-line capture in the
cycle of its read. The consumer conditions come from reading the consumers'
RTL, which no miter holds. The induction lemma of the earlier proof
``mutant_d92`` now names ``capture_due_q`` and the captures, without which it
stayed undecided on the new RTL. ``make proofs`` gave all 42 as expected on
both products.

``make equiv-release`` proves the synthesized netlist equivalent to the RTL of
release 4.0 with the three changed modules taken from these sources, and its
verdict names them. The netlist against the release 4.0 RTL alone is not
equivalent (997 registers without a partner), as the enables change the
registers' values in cycles that no consumer samples.

6. Spares Near the Register Slave
=================================

Design review G3-1 found that the capacity of section 15.4 counted spares
within 150 um of the register slave and the crossings, while most ``clk``
wire budgets of the metal-only stage at 140 MHz are shorter. The capacity is
now counted by clock and master: a spare counts for ``clk`` within its
master's ``clk`` reach of a register of ``u_cdc`` on ``clk``, and for
``hclk`` within its ``hclk`` reach of a register of ``u_ahb_regs``, from the
register's origin to the spare's own. The reach is the spare-path budget of
section 15.6 over the metal-only stage's route factor of 1.25, at most 150
um. The needs of a change of release 1.2's size were split by clock from a
synthesis of release 2.0: six registers and eight gates on ``clk``, four
registers and 34 gates on ``hclk``, hold cells and buffers on either. On the
release 4.0 layouts the new count fails on the ``hclk`` side (``thebe_fbc``:
inverters 8 of 13, ``nand2`` 4 of 7, ``nor2`` 4 of 5, ``nand3`` 2 of 5,
``nor4`` 2 of 3). The spares stage now adds capacity clusters of 105.24 um2
(three inverters, two ``nand2``, two ``nor2``, two ``nand3``, one ``nor3``
and one ``nor4``) until its plan meets the needs: two on ``thebe_fbc`` and
two with a full group on the derivative, 210.5 um2 more spares on each.
``make spare-report-faults`` catches clusters moved 0.5 um beyond their
reach, the ``clk`` ``nor3`` and the ``hclk`` ``nor4`` moved beyond, and
``nor3`` shared between the clocks, and passes a ``nor4`` moved to 0.5 um
within reach: 16 of 16 on both products. After the first closing run
(section 7) a spare register already on a leaf of a clock within reach
meets that clock's need for a place, and a new fault moves those registers
off the ``hclk`` leaves. On the closing run ``make spare-report`` passes on
both products (``thebe_fbc``: every master within reach of its needs, the
``hclk`` places met by 8 spare registers on ``hclk`` leaves where the leaves
hold no free place; derivative: 10 registers and 6 free places), and ``make
spare-report-faults`` catches every planted fault and passes every copy
that must pass, 17 cases on each. Design review G3-1 is closed on these
results.

7. Closing Runs
===============

A first ``make signoff`` on a clean checkout of commit 900f40c (trial G's
flow, 70 min) rebuilt both layouts equal to trial G's and passed every check
of the sign-off command on all three configurations except the record
check, whose figures were release 4.0's (power 47.132, 40.542 and 44.493
mW). It also failed four own scripts:

- ``make crosstalk-report`` on ``thebe_fbc``: the layout tool's repairs
  flagged ``tree_rst_n_delay_0_net``, the 859 um net from ``rst_n``'s root
  delay cell to the two stages of the core reset synchronizer, which the new
  placement put 760 um apart. On the derivative the ECO's recovery had sized
  a repair buffer ahead of the same pins down to ``sg13g2_buf_1``.
- ``make spare-report`` on ``thebe_fbc``: every ``hclk`` leaf near the
  register slave held eight loads, so no free place was left, although
  eight spare registers already hung on those leaves within reach.
- ``make spare-report-faults`` on both: the unmodified ``thebe_fbc`` layout
  failed as above, and on the derivative the capacity clusters decided no
  count, so the fault that moves them could not be planted.
- ``make hold-correlation`` on the derivative: the output ``ahb_hrdata[3]``
  read 25.4 ps apart between the layout's extraction and sign-off's, so the
  hold aim of 45 ps lay 0.4 ps under the margin plus that difference.

The fixes, tried on trials H to H4 from the working tree: the hold aim was
derived again from the largest difference of both releases, 20 + 26 + 10 =
56, so 60 ps, at every repair (Thebe-FBC Specification, section 9.6). The
trees stage gives a root delay cell whose net runs longer than the long
reset wire a driver, repeaters and the upper layers of the long reset nets
(section 16.3); a ``sg13g2_buf_16`` alone on the 859 um net (H) and with one
repeater on the lower layers (H2) were still flagged. The ECO keeps the
buffers ahead of reset pins at their size during its recovery, and recovers
before it repairs setup, since H2's recovery, run after the setup repair had
brought the worst path to the aim, moved it by 5 ps and was taken back
whole. The spare report counts a spare register already on a leaf of the
clock within reach as meeting that clock's need without a free place, which
section 15.4's table allows, and the clusters fault falls back to moving the
clusters with every other spare of the master with the least surplus. The
clock balance may take twelve rounds, since H3 left 0.160 ns after eight.

The closing run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 0382adb with an empty build folder and the locked files
beside it (80 min), whose figures runs/signoff.csv now holds. It rebuilt
both layouts, the ``thebe_fbc`` one equal to trial H4's, and ended with:

.. code-block:: text

   thebe_fbc_140: SIGNOFF PASS thebe_fbc_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc: SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_qhd: SIGNOFF PASS thebe_fbc_qhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_140: FAIL (SIGNOFF PASS, 14 own scripts passed, failed: clock-tree-report )
   thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
   thebe_fbc_qhd: PASS (SIGNOFF PASS, 15 own scripts passed)

The figures of each configuration against its goals are given in the table
below.

=====================  =====================  =================  =============  =================
Figure                 Goal                   ``thebe_fbc_140``  ``thebe_fbc``  ``thebe_fbc_qhd``
=====================  =====================  =================  =============  =================
Power on the workload  50.1 / 43.1 / 46.4 mW  47.204 mW          40.603 mW      44.497 mW
Cell area              798,800 / 805,000 um2  798,098 um2        same layout    802,830 um2
Setup, func, slow      +0.36 / +0.42 /        +0.492 ns          +1.682 ns      +0.788 ns
                       +0.42 ns
Hold, both modes       +0.020 ns              +0.0605 ns         +0.0605 ns     +0.0601 ns
Static IR drop         1.5%                   0.102%             0.087%         0.102%
Block cycles           8.0                    8.0                8.0            8.0
Mutants caught         85% / 70%              96.7% / 80.0%      same           96.7% / 85.0%
=====================  =====================  =================  =============  =================

The own scripts' figures: ``clk`` skew with the sign-off extraction 0.164
ns on ``thebe_fbc`` (FAIL against 0.16 ns; 0.118 ns at the tree stage) and
0.133 ns on the derivative, SRAM advances within 0.15 ns of their aims on
both (1.002 to 1.097 ns on ``thebe_fbc``, 0.880 to 0.950 ns on the
derivative), ``make path-groups`` at or above each bar, ``make
hold-correlation`` at most 6.8 and 10.3 ps apart against the aim's 40 ps
above the margin, ``make buffer-nets``, ``make crosstalk-report`` (no tree
net flagged in any stage) and ``make spare-report`` with its 17 planted
faults passing on both products. The sign-off command's own clock check
reads 0.155 ns on ``thebe_fbc`` by its measure and passes.

Power by part, release 4.0 against 4.1, from ``make power-breakdown`` on the
release 4.0 build and on the closing run, in mW:

========================  =======  ======  =======  ======  ==========  ======
Part                      140 MHz          120 MHz          Derivative
                          4.0      4.1     4.0      4.1     4.0         4.1
========================  =======  ======  =======  ======  ==========  ======
Registers behind a gate   15.605   15.294  13.409   13.144  13.463      13.246
Registers, free-running   3.210    1.267   2.774    1.108   2.741       1.107
Clock-tree buffers        9.638    7.759   8.290    6.679   8.087       6.875
Clock gates               0.668    0.696   0.574    0.598   0.576       0.612
Row SRAMs (four)          13.200   12.473  11.340   10.720  14.626      14.044
Packed-line SRAMs (two)   4.074    4.074   3.502    3.502   3.572       3.570
Repair buffers (limits)   1.768    1.148   1.517    0.986   2.037       1.194
Placement buffers         0.709    0.650   0.608    0.559   0.000       0.350
Logic by unit             3.531    3.533   3.037    3.038   3.398       3.133
Spare cells               0.275    0.229   0.238    0.199   0.244       0.253
Hold cells                0.020    0.004   0.017    0.004   0.049       0.060
Port, tie and tree cells  0.077    0.076   0.066    0.065   0.057       0.050
Total                     52.775   47.204  45.373   40.603  48.850      44.497
========================  =======  ======  =======  ======  ==========  ======

Cell area by kind from ``make area-by-stage``, in um2:

=========================  =============  =======  ==========  =======
Kind                       ``thebe_fbc``           Derivative
                           4.0            4.1      4.0         4.1
=========================  =============  =======  ==========  =======
Logic                      713,593        706,232  722,587     709,227
Clock tree                 28,187         29,150   26,292      29,437
Planned trees              23,183         23,520   22,479      22,733
Repair buffers             12,855         10,707   19,064      10,469
Placement (setup) buffers  6,606          10,567   0           7,657
Spare cells                9,544          8,237    9,602       10,355
Hold cells                 9,036          5,850    9,143       9,293
Port buffers               2,509          2,459    2,520       2,295
Tie cells                  1,328          1,328    1,372       1,343
Antenna diodes             44             49       11          22
SRAM-input hold cells      0              0        80          0
Total                      806,884        798,098  813,149     802,830
=========================  =============  =======  ==========  =======

Against release 4.0 the final DEFs keep the outline, the pins and the
supply grid (``scripts/def_summary.py``: supply grid same, pins same) and
the six SRAMs at their places. The netlist is synthesized anew, so most
cells carry new names, and the clock tree, planned trees, spares and fill
are placed anew (``thebe_fbc``: 2,592 planned-tree cells, 664 spare cells,
385 hold cells; derivative: 2,576, 832 and 616).

``make clock-activity`` on the closing layout at 140 MHz finds 286 free-running registers (597 in release 4.0) with 1.50 mW, 7,324
registers behind 189 gates with 19.65 mW with their trees, and 275 tree
cells ahead of the gates with 4.10 mW (427 and 5.44 mW); the saving it
still estimates is 3.4 mW, whose largest lines are the spare registers
(0.23 mW) and the skid entries (0.16 mW), both left as they are.

8. What Failed or Went Unchecked
================================

- ``make clock-tree-report`` fails on ``thebe_fbc`` in the closing run: the
  ``clk`` skew of the final layout reads 0.164 ns with the sign-off
  extraction against 0.16 ns (0.152 ns by the clock balance stage's own
  view, 12 ps apart where the stage assumes 10). Three layouts of the same
  flow family missed or grazed it: trial H3 kept 0.160 ns by the stage's
  view after eight rounds, H4 (the closing layout) 0.152 ns after twelve,
  and trial I, the same layout with the balance window narrowed from 0.12
  to 0.10 ns, kept 0.145 ns and read 0.158 ns with the sign-off extraction,
  which passes. The window of 0.10 ns is committed after the closing run
  (commit 47f92b9), so the closing figures predate it and the next full
  run must show it. The sign-off command's own clock check passes (skew
  0.155 ns by its measure).
- The area goal of ``thebe_fbc`` is met by 700 um2 (798,098 against
  798,800), and the trials spread by 1,500 um2 from run to run as the hold
  and setup repairs land differently; trial I, with the narrower balance
  window, came to 798,628 um2.
- ``make bench-faults``, ``make bench-4state`` and the seed 2 and seed 3
  mutant draws were not run on the new RTL; the 19 planted faults still
  apply to it, and the configured mutant draw of the sign-off command
  passed on all three configurations. The seed 2 draw caught 23 of 30 on
  release 4.0 against the bar of 26.
- The consumer conditions of the release proofs come from reading the
  consumers' RTL, and the SRAM model of the proofs is the datasheet's
  behaviour, not the kit's model.
- The power report counts the workload without cell delays, so glitch power
  is left out, as in release 4.0. Density is not checked (no fill).
- The spare report counts spares against the needs of a change of release
  1.2's size; no change was run through the metal-only stage on these
  layouts.
