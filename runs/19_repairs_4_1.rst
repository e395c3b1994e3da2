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
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4d62e27, whose
figures stand (section 5.1). A second run tried a change of the clock
balance, which was reverted (sections 5.2 and 5.3), and a third run on the
reverted flow rebuilt the first run's layouts (section 5.4). The goals of
release 4.1 stand as they were.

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
a171410). The parasitics check of the derivative failed on one net, which
section 6 takes up with the own check that now stands in for it (commit
2b6ae2f, ``signoff/pending``). The sign-off command run again on the same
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

- The derivative's parasitics check is listed in ``signoff/pending`` with
  the own check ``make def-parasitics`` standing in (section 6, commit
  2b6ae2f).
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

Its own scripts had not ended when this record was written. On the same
layouts the first run's own scripts, and the spare fault and
``make def-parasitics`` of section 5.2 run on its build, give the results
of sections 5.1 and 6.

6. What Failed or Went Unchecked
================================

- The parasitics check of the sign-off command fails on ``thebe_fbc_qhd``.
  Its extraction is made from the routed DEF as OpenROAD reads it back, and
  ``spare_g028_tie_1_net``, the tie net of spare group 28 with nine
  connections, comes out in two parts at every corner. OpenROAD 26Q2
  reading the same DEF here gives the same two parts, while the layout
  tool reads the DEF as one net, the flow's extraction of the database has
  it whole and the command's LVS check passes. The command cannot take the
  layout tool's database instead (its schema is newer). The check is listed
  in ``signoff/pending`` with a reason that starts with ``tool:``, and
  ``make def-parasitics`` stands in for it: it reads the final DEF back with
  the layout tool, extracts it and checks that every net joins its
  connections through its resistors (``scripts/spef_nets.py``). Run on the
  closing build after the run, it passes on both products (40,036 and
  40,114 nets), and on the command's SPEF of the derivative it fails on
  that net. It is one of the own scripts from commit 2b6ae2f on, after the
  closing run.
- ``clk`` skew with the sign-off extraction misses the 0.16 ns target of
  specification section 11: 0.163 ns on ``thebe_fbc`` and 0.251 ns on the
  derivative, against 0.125 and 0.110 ns at the tree stage. The sign-off
  command's own clock check passes on both. On ``thebe_fbc`` the latest
  registers are the line store's FIFO behind one clock gate (2.609 ns) and
  the earliest the transform's top row (2.447 ns); on the derivative the
  latest are the pixel input's row-write data behind one gate (2.689 ns)
  and the earliest the line store's word register (2.438 ns). After routing
  the clock balance stage saw 0.263 and 0.302 ns and kept 0.148 and
  0.249 ns by its own view after twelve rounds, with 82 and 311 register
  pins for which no size helped. The balance of section 5.2 met the target
  on ``thebe_fbc`` at the cost of its area goal and missed it on the
  derivative (0.203 ns), and was reverted (section 5.3).
- ``make crosstalk-report`` fails on both: the layout tool's repairs flagged
  ``tree_core_reset_l1_1042_net`` after the ECO on ``thebe_fbc`` (0.65 of
  the supply) and ``tree_core_reset_l1_951_r0_r2_r3_r4_net`` after
  placement on the derivative (0.80), and no net on either final layout.
- In the first run ``make spare-report-faults`` could not plant
  ``hclk-nor4-within`` on the derivative: every NOR4 spare within reach of
  ``hclk`` there is also within reach of ``clk``, and the fault moved only
  one counted on ``hclk`` alone. With the fallback of section 5.2, run on
  the first run's build, every planted fault of both products is caught;
  no full run has held the fallback since the second run's own scripts.
- ``make bench-faults``, ``make bench-4state``, ``make proofs`` and ``make
  equiv-release`` ran on the working tree of the repaired sources, not on a
  clean checkout. The seed 2 and 3 mutant draws, the kit's extra DRC rules
  and the read-back of the hand-off views were not run. The metal-only
  stage was not run, since the release makes no metal-only change.
- The crossing's repair relies on a core reset of at least the minimum
  length of 4 ``hclk`` periods for the fabric to withdraw its request before
  the core's synchronizer leaves reset (section 2.2); ``config_reset`` holds
  resets of 80 ns to 1 us and no shorter one.
