.. ============================================================================
.. 19_repairs_4_1.rst : repairs of release 4.1 and their sign-off run
.. ============================================================================

==========================================
Run 19: Repairs of Release 4.1
==========================================

Three faults of release 4.1 are repaired at their causes: a configuration
transfer that a core reset left pending was taken by the core after the
release, ``pix_ready`` fell with ``fm_ready`` at 1 when ``pix_sof`` cut
frames in their first row pairs, and the register-file report and three
other corner-timed steps read the nominal extraction into both corners.
The RTL repairs are commit 0524ba9, each with a testbench run that fails on
the RTL before it, and the flow repair is commit 4d62e27. Both macros were
laid out afresh from them and signed off by ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4d62e27 (section
5.1). A second run tried a change of the clock balance, which was reverted
(sections 5.2 and 5.3), and a third run on the reverted flow rebuilt the
first run's layouts (section 5.4). After it the
final DEF lists each net's wiring in connected order, which the sign-off
command's parasitics check needed on the derivative, and the derivative's
placement and tree grid were changed against the crosstalk estimate
(section 5.5). A fourth run was stopped for that change (section 5.6), and
the closing run on commit 6041400, whose figures now stand, is given in
section 5.7. The goals of release 4.1 stand as they were.

1. Configuration across a Core Reset
=====================================

The fabric loaded the held data and raised ``cfg_req_q`` on every write,
whatever the state of the core. A request that stayed up across a core
reset, because the fabric loaded it during the reset or because the reset
cleared ``cfg_ack_q`` before the fabric saw it, met a core whose request
synchronizer and acknowledge restarted at 0, so ``cfg_capture`` took the
data of that old load as soon as the core left reset. The writes made during
or just before the reset, and the resend on the rise of "core running",
waited behind that handshake, so for about one handshake after the release
the copy was valid with values that the registers no longer held. A frame
starting then was coded with them: with ROW_WIDTH = 24 and FRAME_HEIGHT = 4
written during the reset, as a 24 x 2 frame of three beats, and with
ROW_WIDTH = 8 and then 24 written across the fall of ``rst_n``, at width 8
(one beat with ``fm_last`` for each row pair), as the runs on the RTL of
e586a79 below show.

The event crossings already avoid the same fault in the other direction:
the core clears its event requests while it sees the fabric reset. The
fabric now does the same with the configuration: it loads a transfer only
while it sees "core running", and withdraws its request while it sees the
core in reset (``fbc_cdc``, two terms). Writes during the reset go with the
resend, which then carries the latest values. A reset of the minimum length
(4 ``hclk`` periods) lets the fabric see it and drop the request before the
core's synchronizer leaves reset (Thebe-FBC Specification, sections 2.2 and
8.4). The copy is then valid at most 126 ns after ``rst_n`` rises
(section 8.3).

The new run ``config_reset`` writes width 24 and height 4 (kind 0), or
width 8 and then 24 (kind 1), while ``rst_n`` falls, and starts a frame
0 to 150 ns after ``pix_ready`` rises. The scoreboard takes that frame as
optional: its first beat decides whether it was coded, with the latest
values, or discarded, and a following frame at the settled configuration
must be coded. The run holds the two sequences as the fault was first seen
and a sweep of the fall of ``rst_n`` across the first transfer, from a bus
that starts 240 ns ahead of the fall to one whose last data phase ends
20 ns before the release, in steps of 17 ns, for resets of 80, 160, 400 and
1,000 ns (190 trials).

=================================  ==========================  ==============
Trials                             RTL of e586a79              Commit 0524ba9
=================================  ==========================  ==============
Sequences as first seen (3)        2 fail                      pass
Kind 0 swept (95)                  37 fail                     pass
Kind 1 swept (95)                  39 fail                     pass
Whole run in ``core_reset``'s      FAIL (beats 4497 to 4502    PASS
chain (``make bench``)             out of place, watchdog)
=================================  ==========================  ==============

The trial counts come from single trials of a copy of the testbench built
with the RTL of e586a79, one simulation a trial at 8.333 ns. Kind 0 failed
2 of 13 trials at 80 ns, 5 of 18 at 160 ns, 14 of 32 at 400 ns and 16 of 32
at 1,000 ns, and kind 1 3, 6, 15 and 15.

2. pix_ready at Full Rate with Cut Frames
=========================================

A block starts exactly 8 or at least 14 cycles after the one before it. A
frame that the next ``pix_sof`` cuts adds pairs to the input without
completing a row pair, so whole row pairs then complete 9 to 13 cycles
apart and their first blocks wait up to 5 cycles. By the spacing rule,
with one cut pair before each 8 x 2 frame the first blocks wait 0, 5, 3, 2,
1 and 0 cycles in turn. The pixel input
waited for its fill pair at the pair that opens a row pair, and the row
SRAM pair was released one cycle after the last block's third read, which
left 2 cycles of margin. Each longer wait held the head of the skid buffer,
and at one pair per cycle in and out the buffer never drained, so every
wait stayed in it until four pairs were held and ``pix_ready`` fell.

The row SRAM pair is now released in the cycle of the last block's third
read, ``pair_busy`` leaves out the pair released in that cycle, and only
the first write of a row pair (its second pair) waits (``fbc_row_buffer``
and ``fbc_pixel_in``). A macro's read data holds through writes, so the
capture of the third word may still wait out a hold. The release can now
come 5 cycles late without delaying a write, which covers the longest wait
(Thebe-FBC Specification, section 7.6). ``prev_data_q`` loads on ``take``,
since the waiting head is now a pair whose predecessor it needs.

The new run ``cut_frames`` sends, at one pair per cycle with ``fm_ready``
at 1 and ``pix_ready`` checked in every cycle: one cut pair before each of
13 frames of 8 x 2, cuts after 1 to 5 pairs at widths 16 to 56 (six cut and
whole frames each), cuts after 1 to 23 pairs at height 6 and widths 8 and
16, and 60 cut frames of random length with and without whole frames
between them at widths 8 to 32.

=====================================  ============================  ==============
Check                                  RTL of e586a79                Commit 0524ba9
=====================================  ============================  ==============
``cut_frames`` alone, 8.333 ns         FAIL, ``pix_ready`` fell at   PASS, 0 stall
                                       cycle 149 (row 1, pixel 0)    cycles
``frames`` chain (``make bench``)      FAIL, stopped at 20 errors    PASS
                                       (``pix_ready`` fell)
=====================================  ============================  ==============

3. Corner Timing on the Scaled Extraction
=========================================

``scripts/regfile_report.tcl`` and ``flow/metal_eco.tcl`` loaded both
corners and then read the nominal ``9_final.spef`` into both, and the slack
reports of ``flow/route.tcl`` and ``flow/finish.tcl`` did the same, while
sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast
one. All four now read the extraction scaled the same way with
``read_corner_parasitics``, which reads the constraints after it and reads
the shift scenes only where a script loads that mode. The metal-only stage
takes the setup bar of its product (0.36 ns for ``thebe_fbc``, 0.42 ns for
the derivative at 120 MHz). The metal-only stage was not run, since this
release makes no metal-only change; the procedure it calls runs in the
register-file report, the route stage and the final stage of the run of
section 5.

The register-file report was run with both readings on the final layouts
of section 5: the script of commit e586a79, which reads the nominal
extraction, and the present one. The worst slack of each port is given in
the table below in ns, nominal before the slash and scaled after it, for
``thebe_fbc`` at 140 MHz (FHD+) and the derivative at 120 MHz (QHD).

=======  ===============  ==============  ==============  =============
Port     FHD+ setup slow  FHD+ hold fast  QHD setup slow  QHD hold fast
=======  ===============  ==============  ==============  =============
Read 0   1.197 / 0.897    0.178 / 0.181   1.855 / 1.427   0.210 / 0.207
Read 1   0.968 / 0.660    0.167 / 0.169   1.735 / 1.362   0.174 / 0.170
Read 2   0.837 / 0.609    0.188 / 0.189   2.047 / 1.754   0.174 / 0.173
Read 3   1.165 / 0.881    0.201 / 0.199   2.234 / 1.939   0.186 / 0.184
Write 0  4.142 / 3.983    0.080 / 0.085   5.187 / 5.026   0.130 / 0.129
Write 1  4.005 / 3.834    0.099 / 0.102   4.547 / 4.354   0.138 / 0.134
=======  ===============  ==============  ==============  =============

The nominal reading overstated setup at the slow corner by 0.16 to 0.43 ns.
At the fast corner the two readings lie within 5 ps of each other, in both
directions, as the clock wires are scaled with the data wires. Section 11
of both integration notes now holds the scaled tables.

4. Proofs and Planted Faults
============================

The release proofs of the pixel input and the row buffer compared the
present modules with those of release 4.0, which lack the repairs, and
failed with counterexamples of 4 and 6 steps. Their ``release.patch`` now
gives back release 4.0's file with the same repairs applied, and the pixel
input's control patch makes its old change at its new place. The expression
of survivor 92 of the default draw is gone with ``starts_row_pair``, so its
proof and control are removed (run record 03, section 9). ``make proofs``:
all 40 as expected on both products, ``mutant_4`` of the row buffer among
them (180 s and 216 s).

``make equiv-release`` proves the netlist of these sources equivalent to the
RTL of release 4.0 with the four changed modules taken from these sources
(``fbc_cdc``, ``fbc_line_store``, ``fbc_pixel_in``, ``fbc_row_buffer``) on
both products. ``make bench-4state`` passes 12 of 12 runs on both.
``make bench-faults`` on the present testbench and RTL catches 18 of 18
planted faults on ``thebe_fbc`` and 19 of 19 on the derivative, every patch
applying to the repaired files.

5. Sign-Off Runs
================

5.1 First Closing Run
---------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
4d62e27, with an empty build folder and the locked files beside it, rebuilt
both layouts (29 minutes side by side) and ran the sign-off command and the
own scripts of each configuration (71 minutes in all). It ended with:

.. code-block:: text

   thebe_fbc_140: SIGNOFF PASS thebe_fbc_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc: SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_qhd: SIGNOFF FAIL thebe_fbc_qhd (not signed off): 28 passed; failed: parasitics; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_140: FAIL (SIGNOFF PASS, 13 own scripts passed, failed: clock-tree-report crosstalk-report )
   thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
   thebe_fbc_qhd: FAIL (SIGNOFF FAIL, 12 own scripts passed, failed: clock-tree-report crosstalk-report spare-report-faults )

The record check wrote the figures into ``runs/signoff.csv`` (commit
a171410). The parasitics check of the derivative failed on one net. It was
first listed in ``signoff/pending`` with an own check standing in (commit
2b6ae2f), and then mended by the DEF order of section 5.5, which removed
both. The sign-off command run again on the same
build from a checkout of that commit, for ``thebe_fbc_qhd`` alone, ended
with ``SIGNOFF OPEN thebe_fbc_qhd (not signed off): 29 passed; open:
parasitics``, its record check finding the recorded figures (18 of 18).

The figures against the goals of release 4.1 are given in the table below
for ``thebe_fbc_140`` (FHD+, with ``thebe_fbc`` at 120 MHz on the same
layout) and ``thebe_fbc_qhd`` (QHD), with the first closing run of release
4.1 (commit 0382adb, run record 18) beside them.

=====================  =====================  ==============  ==============  ==============  =============
Figure                 Goal                   FHD+ 4d62e27    FHD+ 0382adb    QHD 4d62e27     QHD 0382adb
=====================  =====================  ==============  ==============  ==============  =============
Power on the workload  50.1 / 46.4 mW         47.208 mW       47.204 mW       44.554 mW       44.497 mW
Power at 120 MHz       43.1 mW                40.602 mW       40.603 mW       --              --
Cell area              798,800 / 805,000 um2  796,921 um2     798,098 um2     799,064 um2     802,830 um2
Setup, func, slow      +0.36 / +0.42 ns       +0.589 ns       +0.492 ns       +0.791 ns       +0.788 ns
Setup at 120 MHz       +0.42 ns               +1.779 ns       +1.682 ns       --              --
Hold, both modes       +0.020 ns              +0.0604 ns      +0.0605 ns      +0.0622 ns      +0.0601 ns
Static IR drop         1.5%                   0.095%          0.102%          0.081%          0.102%
Hold cells             aim 60 ps              517, 6,815 um2  385             477, 7,058 um2  616
Mutants caught         85% / 70%              96.7% / 85.0%   96.7% / 80.0%   96.7% / 85.0%   96.7% / 85.0%
clk skew, sign-off     0.16 ns                0.163 ns, FAIL  0.164 ns, FAIL  0.251 ns, FAIL  0.133 ns
=====================  =====================  ==============  ==============  ==============  =============

Every other own script passed: the final floorplan and scan check, scan
shift through every chain, the four-state reset simulation, the
register-file report (section 3), the area by stage, every one of the 21
path groups at or above its bar (0.36 ns at 140 MHz, 0.42 ns at 120 MHz
and for the derivative), the exception cover, the power by part, the SRAM
duty, the hold correlation (largest difference 21.8 and 29.5 ps against the
aim's 40 ps over the margin), the buffer nets and the spare report. The SRAM
advances lie within 0.15 ns of their aims (1.000 to 1.071 ns on
``thebe_fbc``, 0.940 to 1.011 ns on the derivative).

5.2 Changes after the First Run
-------------------------------

- The derivative's parasitics check was listed in ``signoff/pending`` with
  the own check ``make def-parasitics`` standing in (commit 2b6ae2f): it
  read the final DEF back with the layout tool, extracted it and checked
  that every net joined its connections through its resistors, and it
  failed on the command's SPEF of the derivative. Both went in section 5.5.
- The clock balance stage judged each resize on the registers below the
  resized cell alone, though a new size also changes the load on the net
  that drives the cell and moves the arrivals below its other loads. Its
  rounds then worsened the spread that they estimated (the derivative from
  0.195 to 0.273 ns over twelve rounds). A trial judged each size on every
  register below the driving net (commit 038714c). Run from the first
  run's routed layouts, the stage reached 0.137 ns on ``thebe_fbc`` in two
  rounds, and after the ECO and final stages the spread read 0.150 ns with
  an extraction made as the sign-off command makes it (OpenROAD on the
  DEF, the command's cut resistances and rules, capacitance times 1.12),
  which gives 0.163 ns on the first run's layout as the command did. The
  derivative reached 0.204 ns in its first round and no better after it.
  A trial that also moved whole clock gates onto earlier nets of the tree
  made both worse (0.358 and 0.586 ns after one round), since the added
  wire loads nets high in the tree, and was not kept.
- The fault ``hclk-nor4-within`` falls back to a NOR4 that both clocks
  count, moved to the edge of ``hclk``'s reach where it stays within
  ``clk``'s (commit 3178b0f). On the first run's derivative layout it is
  then planted and its copy passes, and every planted fault of both
  products is caught.

5.3 Second Run and Revert
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
3178b0f, which holds the balance of section 5.2, rebuilt both layouts. On
``thebe_fbc`` the stage kept 0.137 ns after two rounds and the final layout
read 0.146 ns with the extraction above, but the balance had sized clock
cells up, and the sign-off run of ``thebe_fbc_140`` ended with:

.. code-block:: text

   thebe_fbc_140: SIGNOFF FAIL thebe_fbc_140 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record
           fail cell_area_um2: 7.9891e+05 (at most 7.988e+05)

The cell area was 798,910 um2 against 796,921 um2 in the first run, power
47.616 mW, setup +0.611 ns and hold +0.0617 ns. On the derivative the stage
kept 0.204 ns from its first round, with reparenting moves in rounds 8 to 11
that routed as far as 0.896 ns, and its final layout read 0.203 ns with the
extraction above. The balance change is reverted (commit 28bca84), so main
builds the first run's layouts again. The second run was stopped after the
sign-off run of ``thebe_fbc_140``, so its other configurations and its own
scripts did not run.

5.4 Third Run
-------------

``make signoff`` on a clean checkout of commit 28bca84, which holds the
revert and the changes of section 5.2 that add no layout change, rebuilt
both layouts with final DEFs byte-equal to the first run's, so the figures
of section 5.1 are those of main. Without ``--record`` the record check
compares the figures with ``runs/signoff.csv`` of the first run. The sign-off
runs ended with:

.. code-block:: text

   thebe_fbc_140: SIGNOFF PASS thebe_fbc_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   thebe_fbc: SIGNOFF PASS thebe_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   thebe_fbc_qhd: SIGNOFF OPEN thebe_fbc_qhd (not signed off): 29 passed; open: parasitics; not applicable: frozen, rebuilt, levels, faults

Its own scripts were not awaited; on the same layouts the first run's own
scripts give the results of section 5.1.

5.5 Changes after the Third Run
-------------------------------

The sign-off command's parasitics check was run again on the third run's
derivative layout with version 1.6d of the command, and failed as before
on ``spare_g028_tie_1_net``. The net's wiring in the DEF begins with a
Metal2 wire from the junction at (1347.36, 670.74) um up to the tie cell's
via at (1347.36, 675.78) um, and the via itself comes nine paths later as a
path from the cell's Metal1 pin up. OpenROAD reads both paths as written,
and its extraction kept the tie cell's pin and via as a part of their own
(one resistor of 22.3 ohm to a node with no other). The same reader and
extraction, on a copy of the DEF in which that net's paths were written
breadth first from its first path, joined the net, and on copies in which
every net was so written joined all 40,013 nets of the derivative and
40,091 of ``thebe_fbc``, with the total wire capacitance within 0.001 % of
the original's. ``scripts/def_route_order.py`` writes the final DEF so
(commit 394be6a): each net's paths follow one another once they begin on a
point of an earlier path, a wire or via that only ends on one is written
from that end, and the script checks that every net keeps the same wires,
vias and patches and that no other line changes. It failed, as it should,
on a via of unknown layers, on a point with one coordinate, and on the
changed shapes that a scratch copy writing reversed wires one unit off
gave. With it, ``signoff run --only parasitics`` passed 3 of 3 corners on
the derivative's layout and asked for the pending row to be removed; the
row, ``make def-parasitics`` and its scripts went (commit 995bd88). A full
sign-off of that derivative layout with the rewritten DEF and its GDS,
without the locked files beside it, ended with ``SIGNOFF PASS
thebe_fbc_qhd: 29 passed``.

The crosstalk warnings came from tree repeaters that legalization moved far
from where the trees stage put them:

- On the derivative, global placement had left seven cells in the free
  north-east quarter, among them ``u_row_buffer.capture_due_q[1]`` at
  (1154.8, 1884.0) um. The trees stage clustered it with the pixel input's
  column counters about 780 um to the south, and the long-net pass reached
  it by fifteen repeaters round the west side of the row SRAMs, 3,112 um
  by the estimate. Legalization then put the register at (1033.0,
  2007.2) um, and ``repair_design`` at placement flagged the last part of
  the chain.
- On ``thebe_fbc`` the trees' grid counted the 4 um gap between the two row
  SRAMs of a pair as free, though no row lies there. Repeaters of
  ``tree_core_reset_l1_1042`` were put in it, and legalization moved them up
  to 194 um, so a part of 580 um grew to about 1,000 um; the hold ECO's
  ``repair_timing`` flagged it.

Commit 6041400 moves each cell whose centre lies in a hard placement
blockage to the nearest point of a row at the end of global placement, and
blocks the grid cells whose centre lies off the rows. A trial with both on
both products, on a working copy of 995bd88 with the closing run's
synthesis, gave:

=========================  ==============  ==============  ==============  ==============
Figure, layout stages      FHD+ closing    FHD+ trial      QHD closing     QHD trial
=========================  ==============  ==============  ==============  ==============
Cells out of blockages     --              1               --              7
Core-reset long nets       122             118             138             114
Longest, by the estimate   600 um          600 um          3,112 um        598 um
Core-reset repeaters       74              70              51              34
Crosstalk warnings         1 (8_eco)       0               1 (6_place)     0
Clock balance kept         0.148 ns        0.139 ns        0.249 ns        0.189 ns
Setup, final stage         +0.591 ns       +0.524 ns       +0.700 ns       +0.659 ns
Hold, final stage          +0.061 ns       +0.062 ns       +0.062 ns       +0.061 ns
Cell area                  796,921 um2     799,434 um2     799,064 um2     799,497 um2
=========================  ==============  ==============  ==============  ==============

On ``thebe_fbc`` the clock-tree stage came out 2,985 um2 larger than in the
closing layout (clock buffers +2,415 um2, other cells +2,818 um2, fewer
hold and repair buffers), and the cell area missed the goal of 798,800 um2
by 634 um2. ``thebe_fbc`` therefore keeps its placement and grid
(``RETURN_BLOCKED_CELLS`` and ``TREE_GRID_ROWS_ONLY`` are 0 for it): its
stages up to the trees were run again with the commit and wrote DEFs equal
to the closing run's. The derivative takes both. The derivative's trial
layout was then signed off on its own (``signoff run
signoff/thebe_fbc_qhd.toml``, without the locked files): ``SIGNOFF PASS
thebe_fbc_qhd: 29 passed``, the record check finding the recorded figures
(18 of 18).

5.6 Fourth Run
--------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
995bd88 rebuilt both layouts with the DEF order of section 5.5; the layouts
up to the ECO were byte-equal to the first run's. Its ``thebe_fbc_140``
sign-off ended with ``SIGNOFF PASS thebe_fbc_140: 29 passed``, with the
figures of section 5.1. It was stopped there once commit 6041400 had
changed the derivative's layout, so its other configurations and its own
scripts did not run.

5.7 Closing Run
---------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
6041400, with an empty build folder and the locked files beside it, rebuilt
both layouts (29 minutes side by side) and ran the sign-off command and the
own scripts of each configuration (91 minutes in all, beside the
hand-off and extra DRC runs below). The final DEF of ``thebe_fbc`` equals
the fourth run's, and its layouts up to the ECO equal the first run's; the
derivative's final DEF equals that of its trial in section 5.5. It ended
with:

.. code-block:: text

   thebe_fbc_140: SIGNOFF PASS thebe_fbc_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc: SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_qhd: SIGNOFF PASS thebe_fbc_qhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_140: FAIL (SIGNOFF PASS, 13 own scripts passed, failed: clock-tree-report crosstalk-report )
   thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
   thebe_fbc_qhd: FAIL (SIGNOFF PASS, 14 own scripts passed, failed: clock-tree-report )

The record check wrote the figures into ``runs/signoff.csv``. Those of
``thebe_fbc`` differ from the first run's by the extraction of the DEF in
connected order alone (hold +0.060385 to +0.060379 ns, setup at 140 MHz
+0.589338 to +0.589248 ns). The figures against the goals of release 4.1
are given in the table below, with the first closing run beside them.

=====================  =====================  ==============  ==============  ==============
Figure                 Goal                   FHD+ 6041400    QHD 6041400     QHD 4d62e27
=====================  =====================  ==============  ==============  ==============
Sign-off command       SIGNOFF PASS           PASS, PASS      PASS            FAIL
Power on the workload  50.1 / 46.4 mW         47.208 mW       44.594 mW       44.554 mW
Power at 120 MHz       43.1 mW                40.602 mW       --              --
Cell area              798,800 / 805,000 um2  796,921 um2     799,497 um2     799,064 um2
Setup, func, slow      +0.36 / +0.42 ns       +0.589 ns       +0.648 ns       +0.791 ns
Setup at 120 MHz       +0.42 ns               +1.779 ns       --              --
Hold, both modes       +0.020 ns              +0.0604 ns      +0.0652 ns      +0.0622 ns
Static IR drop         1.5%                   0.095%          0.071%          0.081%
Hold cells             aim 60 ps              517, 6,815 um2  423, 6,245 um2  477, 7,058 um2
Mutants caught         85% / 70%              96.7% / 85.0%   96.7% / 85.0%   96.7% / 85.0%
clk skew, sign-off     0.16 ns                0.163 ns, FAIL  0.191 ns, FAIL  0.251 ns, FAIL
Crosstalk warnings     none                   1, FAIL         0               1, FAIL
=====================  =====================  ==============  ==============  ==============

Every other own script passed on both products: the final floorplan and
scan check, scan shift through every chain, the four-state reset
simulation, the register-file report (read ports of the derivative at
+1.319 ns setup slow and +0.174 ns hold fast), the area by stage, every one
of the 21 path groups at or above its bar, the exception cover, the power
by part, the SRAM duty, the hold correlation (largest difference 12.8 and
10.6 ps, leaving 27.2 and 29.4 ps of the ECO's aim), the buffer nets, the
spare report and its fault test, which with the fallback of section 5.2
caught every planted fault of both products. The derivative's crosstalk
report found no flagged net in any stage. The SRAM advances lie within
0.15 ns of their aims (1.000 to 1.071 ns on ``thebe_fbc``, 0.795 to
0.975 ns on the derivative).

On the same build, ``make handoff-check`` and ``make PRODUCT=qhd
handoff-check`` read the hand-off views back at the slow and fast corners:
pins, supplies, sides, obstructions and arcs of the abstract and the model
agree, the model's 566 port slacks lie within 0.01 ns of flat timing of the
netlist (worst -0.0030 and -0.0027 ns), and all 12 planted faults were
caught on each product. Both then failed on the generated scan chain tables
of the integration notes, which were still those of release 4.0; release
4.1 changed the chains by one to six registers each, and the tables are
taken from this build (commit 6ed7cb0). ``make drc-extra`` and ``make
PRODUCT=qhd drc-extra`` ran the kit's 862 extra rules on both final GDS:
0 markers in 1,661 s and 1,919 s, density not checked.

The seed 2 and 3 mutant draws (``signoff run signoff/thebe_fbc_140.toml
--only mutants --seed 2`` and ``--seed 3``) ran on a clean clone of commit
3430867, whose RTL and testbench are those of the closing run: seed 2
caught 24 of 30 over all modules (80%, under the bar of 85%) and 18 of 20 in
the control modules, 522 s; seed 3 caught 27 of 30 and 17 of 20 and passed,
543 s.

On clean clones of commit 6ed7cb0, whose sources are those of the closing
run, ``make bench-4state`` passed 12 of 12 runs on both products (21 and
22 s), ``make equiv-release`` proved both netlists equivalent to the RTL of
release 4.0 with the four changed modules taken from these sources (49 and
48 s), ``make proofs`` (with ``make -j 4``) ended with all 40 as expected on
each product (334 and 279 s), and ``make bench-faults`` caught 18 of 18
planted faults on ``thebe_fbc`` and, with ``FAULT_JOBS=8``, 19 of 19 on the
derivative (1,702 s).

6. What Failed or Went Unchecked
================================

- ``clk`` skew with the sign-off extraction misses the 0.16 ns target of
  specification section 11: 0.163 ns on ``thebe_fbc`` and 0.191 ns on the
  derivative in the closing run (0.251 ns on the derivative's layout of the
  first run). The sign-off command's own clock check passes on both. On
  ``thebe_fbc`` the latest registers are the line store's FIFO behind one
  clock gate (2.609 ns) and the earliest the transform's top row
  (2.447 ns); on the derivative the latest are the level search's tag
  registers behind one gate (2.801 ns) and the earliest the transform's
  top-row inputs (2.610 ns). After routing the clock balance stage saw
  0.263 and 0.322 ns and kept 0.148 and 0.189 ns by its own view, with 80
  and 48 register pins for which no size helped. The balance of section 5.2
  met the target on ``thebe_fbc`` at the cost of its area goal and missed
  it on the derivative (0.203 ns), and was reverted (section 5.3).
- ``make crosstalk-report`` fails on ``thebe_fbc``: the hold ECO's
  ``repair_timing`` flagged ``tree_core_reset_l1_1042_net`` (0.65 of the
  supply), the part of 580 um that legalization stretched to about 1,000 um
  (section 5.5). The change that cleared the derivative cost ``thebe_fbc``
  its cell-area goal in a trial, so it is left out there.
- The seed 2 mutant draw catches 24 of 30 over all modules, under the bar of
  26 (85%); its survivors 3, 11, 20, 25, 28, 34, 90 and 91 are those of
  release 4.0 but survivor 4, each with its proof in ``make proofs``. The
  seed 3 draw passes (27 of 30 and 17 of 20).
- ``make proofs`` ran on the working tree of the repaired sources, not on a
  clean checkout. The metal-only stage was not run, since the release makes
  no metal-only change.
- The crossing's repair relies on a core reset of at least the minimum
  length of 4 ``hclk`` periods for the fabric to withdraw its request before
  the core's synchronizer leaves reset (section 2.2); ``config_reset`` holds
  resets of 80 ns to 1 us and no shorter one.
- The derivative's trial layout and its sign-off in section 5.5 ran without
  the locked files beside the checkout (the lock check was not applicable).
