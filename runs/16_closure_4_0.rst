.. ============================================================================
.. 16_closure_4_0.rst : release 4.0 closure of all three configurations
.. ============================================================================

========================================================
Run 16: Closure of Release 4.0, All Three Configurations
========================================================

The first full pass of release 4.0 (run record 15, sign-off run of commit
b4a6ab0) signed off ``thebe_fbc_140``, ``thebe_fbc`` and ``thebe_fbc_qhd``,
but ``make signoff`` failed on the clock-tree report, and some tests, mutant
survivors and the kit's extra DRC rules on the derivative were open. This
run closes them class by class. The closing figures come from ``make
signoff`` on a clean checkout of commit dd86026 with an empty build folder
and the locked limits beside it, which rebuilt both layouts and ended with
``SIGNOFF PASS`` for ``thebe_fbc_140``, ``thebe_fbc`` and ``thebe_fbc_qhd``
(30 checks each, lock included) and every own script of each passed, the
clock-tree report included (82 minutes, with other runs on the machine).

1. Locked Limits
================

The locked limits of ``thebe_fbc_qhd`` now carry ``die_area_um2`` at most
5,117,700 um2, the box fixed at the RTL freeze (Thebe-FBC Specification,
section 18.4). The configuration's own goal for it was removed, so the
limit stands once, and ``signoff run --only lock`` passes for all three
configurations (2 of 2 items each, commit 7edf936).

2. Clock Tree
=============

2.1 Failing Lines
-----------------

The sign-off run of commit b4a6ab0 passed every check of the sign-off
command on all three configurations, but ``make clock-tree-report`` failed
on two of them once it judged the final layout with the sign-off
extraction:

.. code-block:: text

   clk    final             7474     2.459     2.720     0.261      2.428   0.16, 0.0-3.00  FAIL
   clock tree: FAIL (clk skew 0.261 ns, insertion 2.428 ns on the final layout with the sign-off extraction)
   clk    final             7469     2.581     2.778     0.197      2.539   0.16, 0.0-3.00  FAIL

The first two lines are the derivative's and the third ``thebe_fbc``'s at
140 MHz. At the clock-tree stage the same trees read 0.122 and 0.137 ns.

2.2 Where the Views Part
------------------------

``make clock-nets`` (scripts/clock_net_compare.tcl and
scripts/clock_net_table.py) lists every net of the ``clk`` tree in both
views, the clock-tree stage on the placement estimate and the final layout
with the sign-off extraction at the slow corner, classes it, and reads its
routed layers from the final DEF. The table below is the derivative's from
the layouts of commit b4a6ab0. Stage delay runs from the driver's input to
its latest load, and both delays are means over the class in ns.

=============  =====  =========  ==========  =============  ======  ==========  ===========
Class          Nets   Span um    Routed um   Metal4/Metal5  Vias    Stage tree  Stage final
=============  =====  =========  ==========  =============  ======  ==========  ===========
Root, trunk    139    22,417     24,558      87.7%          1,264   0.129       0.130
SRAM taps      34     5,111      7,673       90.8%          181     0.140       0.142
Into gates     50     12,887     14,499      86.4%          930     0.143       0.145
Ungated leaf   105    7,795      8,737       33.8%          1,623   0.178       0.176
Gated          2,092  190,175    206,892     58.2%          30,267  0.103       0.104
=============  =====  =========  ==========  =============  ======  ==========  ===========

No class moves as a whole: the class means agree within 3 ps, and the
registers' mean arrival moved by -0.048 ns. The spread comes from single
nets, which the estimate misses by 5 ps (standard deviation) below 150 um
of span, 8 ps from 150 to 300 um and 12 ps above 300 um, in either
direction. A register's clock passes 15 to 17 stages, and the sum of those
misses along each path explains the change of every register's arrival
(standard deviation 30 ps on the derivative, 27 ps on ``thebe_fbc``). The
latest registers of the derivative, ``u_row_buffer.capture_bot_q[64..68]``
at 2.720 ns, lie behind the merged gate of ``_00530_``, whose nets gained
46 ps (``clknet_4_0_0__00530_``, an ``sg13g2_inv_2`` over 118 um) and 26 ps
(``clknet_3_0_0__00530_``, 920 um on Metal4) over the estimate. Among the
nets of the latest 2% of registers, long gated nets driven by small
inverters gained most: ``clknet_3_0_0__00522_`` (an ``sg13g2_inv_4`` over
535 um of Metal4 and Metal5, +57 ps) and ``clknet_0__00538_`` (an
``sg13g2_inv_4`` over 436 um of Metal5, +36 ps). Trunk nets driven by
large cells came out a few ps faster than estimated.

The flow's own routed view did not show the miss. Its extraction read the
derivative's spread as 0.206 ns and every register 128 ps earlier than the
sign-off extraction (standard deviation of the difference 12 ps). The
platform's RC script sets the estimate of each via layer with
``set_layer_rc -via``, which also writes the value into the database's cut
layer, 0.002 for ``Via1`` against the technology LEF's 20 ohm. The flow's
extraction took that resistance, while the sign-off extraction sets each
cut layer to the LEF's value first. On the same routed database, the
flow's extraction with the cut layers set back to the LEF's resistance
read a spread of 0.266 ns against sign-off's 0.261 ns, every register
within 27 ps and with a standard deviation of 5.5 ps.

2.3 Attempts
------------

The stages are judged on the final layout with the sign-off extraction
(``signoff run --only parasitics`` and ``make clock-tree-report`` on a copy
of each final layout), since the tree stage does not see the miss. Every
attempt restores the cut resistance in each of the flow's extractions,
which changes no layout by itself but puts the routed view within 10 ps of
sign-off's. Attempts A to E ran from working copies of commit 7edf936 with
the flow changes that the table names.

=======  =================================================================  =============  =============
Attempt  Change                                                             ``clk`` skew,  ``clk`` skew,
                                                                            thebe_fbc      derivative
=======  =================================================================  =============  =============
Before   Commit b4a6ab0                                                     0.197          0.261
A        New stage after routing: tree cells resized on the routed          0.139          0.187
         extraction, three levels up from the leaf, four rounds
B        A, and no tree net longer than 250 um between two cells            0.163 +        0.202 +
C        A, four levels, and a stuck leaf moved onto a nearer net           0.139          0.152
D        C, six levels, the best gain of any level                          0.163 +        0.117 +
E        C, six levels, the lowest level first, a cell moved only in a      0.134          0.134
         round with no resizing, each once, 0.20 ns slew limit, up to
         eight rounds, best round kept
=======  =================================================================  =============  =============

Figures marked + are the flow's own reading on the routed layout before the
hold ECO. Attempt A left the derivative's spread at one leaf,
``clkbuf_leaf_50_clk`` (six ``u_pixel_in.row_write_data`` registers),
which hangs 464 um from the driver of a 1,276 um trunk net whose near loads
arrive 85 ps before it, and which no size of its own or of the three cells
above could bring in. Attempt B bounded the tree's wires at the cause of
the largest misses, but the deeper tree missed by more: the spread before
balancing rose to 0.360 and 0.347 ns, and the derivative's tree stage
itself read 0.171 ns, over the target, so it was dropped. Attempt C moved
that leaf onto a nearer net of the same inversion (``clknet_10_4_0_clk``).
Attempt D reached the derivative's stuck cells with six levels but made
``thebe_fbc`` worse: the largest gains lie high in the tree, and rerouting
those long nets moved more arrivals again. Attempt E keeps the six levels
for the cells that need them and takes the lowest level that helps. Its
first trial on ``thebe_fbc`` passed every check of the sign-off command but
one: ``clocks`` failed on the clock slew at the typical corner (152.74 ps
against 150 ps at 16 of 7,612 pins), where a leaf had been cut to
``sg13g2_buf_1``. That pin read 249 ps at the slow corner, so no resized
cell may now leave a register clock pin above 0.20 ns at the slow corner,
and the same run then passed ``clocks`` (16 of 16) and the whole sign-off
run of ``thebe_fbc_140``.

Four ways to fix the estimate instead were measured on the layouts of
commit b4a6ab0 and not taken into the flow. A clock wire RC of its own did
not change the estimate, since the layout tool prices trunk nets by the
layers they will take and every other clock net by the signal RC. An
estimate from the extraction rules predicted 0.232 ns but correlated with
the final arrivals at 0.41 only, and an estimate from global routes
predicted 0.706 ns. The layout tool's own repair of a routed tree judged
skew over every clock pin, so the SRAM taps' intended 0.9 to 1.1 ns lead
counted as skew. With the taps on a clock of their own for the repair, it
narrowed the derivative's spread from 0.266 to 0.202 ns but made the mean
arrival 0.16 ns later, which moves every SRAM advance out of its
tolerance, and on ``thebe_fbc`` it kept no round.

2.4 Fix
-------

Every extraction of the flow (routing, clock balance, hold ECO, final)
sets the cut layers to the technology LEF's resistance first
(``restore_cut_resistance`` in flow/stage.tcl). The new stage 8_clock
(flow/clock_balance.tcl, Thebe-FBC Specification, section 11) runs between
routing and the hold ECO. It reads the routed extraction scaled to each
corner as sign-off scales it, and takes every register clock pin of
``clk`` into a window of 0.12 ns around the middle of the range that held
98% of them before the stage, so the mean arrival, and with it the SRAM
advance, stays where the tree stage put it. The register furthest outside
is taken first. Its tree cells are tried from the leaf up to six levels,
each in every size of its family, and the size that lowers the squared
distance beyond the window most at the lowest level that has one is kept.
A cell that no size helps is moved, in a round without resizing and once
only, onto the net of the same gate and inversion within 200 um whose
arrival suits its registers best. Each round routes the nets of the
changed cells again and extracts. Rounds stop at a routed spread of
0.14 ns or after eight, and the best round is kept. The stage touches
neither the SRAM taps, the trunk delay stages nor the clock gates, and
it keeps the clock slew limit above.

3. Tests
========

3.1 Resets at Full Width
------------------------

The derivative's mid-traffic reset runs used rows of up to 720 pixels,
which never reach row-SRAM words 512 and above. A new test,
``wide_resets``, follows ``fabric_reset`` in every configuration (the
number of runs stays twelve). It resets the core alone, the fabric alone
and both together, each for exactly the minimum length, while rows of the
product's full width are in the row SRAMs, so on the derivative every trial
lands while words 512 to 539 hold data and the frames coded afterwards
write and read them again, bit-exact through the output beats. A streaming
trial resets while the top row pair is read at its last columns and the
next pair is written at its last words. A backed-up trial resets behind a
stopped sink with both row-SRAM pairs full, after a stall has set STATUS
bit 10, while the source keeps offering. Each reset is followed by an
access in the first cycle after it ends: a pixel pair after ``rst_n``, an
AHB read of STATUS in every ``hclk`` cycle after ``hresetn``. The runs at
widths up to 720 stay as they were. The new checks are seen to fail on
planted faults (section 3.3): ``fabric_reset`` now fails on
``row_addr_bit9`` on the derivative, on ``hresetn_kept`` and on two new
faults.

3.2 Bench Wall Time
-------------------

The derivative's twelve runs took 32.4 s of their 40 s budget in the
sign-off run of commit b4a6ab0, and 31.5 s in a run of commit e3bbc5d's
layout on a loaded machine. The reference coder of the testbench is now a
class of static functions, which the simulator builds once, where it had
inlined the package functions into every run task. No check was removed or
weakened. In the closing run, on a machine loaded by the other two
configurations' layout and proof runs, the sign-off command's simulation
time was 23.8 s for ``thebe_fbc_140``, 21.9 s for ``thebe_fbc`` and
28.4 s for ``thebe_fbc_qhd``, each with the new test included and at
least a quarter under the budget.

3.3 Planted Faults
------------------

``fabric_reset_kept`` (caught by ``resets`` alone) and
``frame_done_sync_short`` (caught by ``widths`` alone) are now also caught
by ``fabric_reset`` through the new test. Two faults were added:
``core_reset_sync_bypass`` (the core reset synchronizer bypassed outside
test mode) and ``frame_done_sync_long`` (the frame completion synchronizer
with eight stages), and ``hresetn_kept`` and the derivative's
``row_addr_bit9`` gained ``fabric_reset``. ``make bench-faults`` caught all
18 faults of ``thebe_fbc`` and all 19 of the derivative in every run that
their rows name, on the working copy of the testbench that was merged as
commit dd86026. ``core_reset_sync_bypass`` is caught by ``fabric_reset``
alone, and ``fm_addr_bit17`` and ``thebe_fbc``'s ``height_limit_high`` by
``height`` alone, since only a frame of that height reaches them.

4. Mutants
==========

4.1 Survivors Proved
--------------------

Every survivor that had only an argument (runs/03_mutants.rst, sections 4,
5.3 and 7.4) now has a proof in ``make proofs`` that it changes no port, or
a test. Each proof has a control whose patch makes a change that a port
does see and which must fail with a counterexample, and ``make proofs``
fails on a proof that does not hold, a control that does not fail, a patch
that does not apply or a run over 30 minutes. The draws were reproduced
first, on a working copy of commit 7edf936: the default draw gives the same
numbers and descriptions on ``thebe_fbc_140`` and ``thebe_fbc_qhd``. The
proofs compare two copies of the named modules read from ``rtl/``, one with
the mutant applied as a patch, as section 7.4 of that record describes.
Four use k-induction with equality lemmas between the copies asserted (not
assumed) in the miter, since PDR took 27 minutes on 92 and did not finish
in 30 on 12 and 28. Times are those of ``make proofs`` for ``thebe_fbc``
and the derivative on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Number
     - Mutant
     - Answer
   * - default 12
     - ``stage2_q`` of ``u_cdc.u_sync_frame_err_req`` never reset
     - Proof (``mutant_d12``) under a rising ``hclk`` edge inside every
       ``hresetn`` pulse, which the reset rule of the Thebe-FBC Interface,
       section 6, implies. ``fbc_cdc`` with ``fbc_ahb_regs`` on both clocks,
       core resets free, 2 s and 2 s. Without the rule the mutant fails at
       step 6.
   * - default 92
     - ``x_q == '0`` stuck at 1 in ``starts_row_pair`` of ``u_pixel_in``
     - Proof (``mutant_d92``), no assumption. ``fbc_pixel_in`` with
       ``fbc_row_buffer``, SRAM data held at zero, since the stall does not
       depend on it, 37 s and 41 s.
   * - default 95
     - ``!hold`` stuck at 1 in the clock-gate enable of
       ``u_regfile.gen_entry[6]``
     - Proof (``mutant_d95``) under ``a_block_spacing``. One transform,
       search and packer drive the released and the mutated register file,
       compared wherever a read is sampled, with the clock gate as a latch
       and an AND, 226 s and 251 s.
   * - default 96
     - ``!fit[k]`` inverted in ``fit_high``
     - Proof (``mutant_d96``) under ``a_block_spacing`` and a fit that is
       monotone in level with the same entries in both rounds (Thebe-FBC
       Specification, sections 5.7, 6.3 and 7.2). The evaluators are
       replaced by a level limit for each block, and the same miter proves
       two real ``fbc_level_eval`` monotone in level, 131 s and 130 s. That
       both rounds see the same entries, and that an evaluator's answer
       depends on its three pairs alone, is assumed, not proved.
   * - seed 2 28
     - ``gen_eval[2].u_eval.in_valid`` stuck at 1
     - Proof (``mutant_s2_28``) under ``a_block_spacing``.
       ``fbc_level_search`` with evaluator 2 in both forms, compared in the
       two cycles in which the search reads it, other answers and entries
       free, 6 s and 7 s.
   * - seed 2 34
     - ``u_transform.tag_q[1]`` inverted
     - Proof (``mutant_s2_34``) under ``a_block_spacing`` and ``hold``
       changing only every second cycle from the core reset, which the
       whole slots of section 7.3 imply. ``fbc_transform``, 74 s and 94 s.
       With ``hold`` free in every cycle the mutant fails at step 6.
   * - seed 3 17
     - ``!fit[k]`` stuck at 0 in ``fit_high`` for evaluator 2 (level 9)
     - Proof (``mutant_s3_17``) under ``a_block_spacing``, answers in the
       result cycles (``a_fit_timing``, ``a_round1_answered``) and each
       block's own entries in both rounds (Thebe-FBC Specification, section
       7.2). Two copies of ``fbc_level_search`` with the evaluators cut
       out answer from a free set of fitting levels per block whose one rule
       is that a fit at level 10 implies a fit at level 9, and two copies of
       ``fbc_level_eval`` in the same proof show that rule after any
       history, 89 s and 108 s. That the evaluators answer in the result
       cycles and that round 2 reads the block's own entries is checked in
       simulation only.
   * - seed 3 19
     - ``u_line_store.word_q[70]`` inverted
     - Proof (``mutant_s3_19``) under ``a_block_spacing`` and
       ``a_word_timing``. ``fbc_line_store`` with its SRAMs cut out, 6 s
       and 7 s. Without the spacing rule it fails at step 41.
   * - seed 3 23
     - ``u_row_buffer.rows_valid_q`` inverted in its hold path
     - Proof (``mutant_s3_23``) with ``hold`` applied for whole slots of 8
       cycles (section 7.3). ``fbc_row_buffer`` with its SRAMs cut out, 5 s
       and 5 s. With ``hold`` free in every cycle it fails at step 2.
   * - seed 3 93
     - Round-2 bound of ``u_search.eval_active[3]`` inverted
     - Proof (``mutant_s3_93``) under ``a_block_spacing``. Two copies of
       ``fbc_level_search``, each with its own evaluator 3, the others cut
       out, every output but ``eval_active[3]`` compared, 69 s and 72 s.
       Without the spacing rule it fails at step 21.
   * - seed 3 102
     - ``u_line_store.read_sram_q`` stuck at 0 where no branch loads it
     - Proof (``mutant_s3_102``), no assumption. ``fbc_line_store`` with its
       SRAMs cut out, 11 s and 9 s.
   * - seed 3 108
     - ``gen_eval[1].u_eval.width_first`` inverted in its hold path
     - Proof (``mutant_s3_108``) with ``hold`` applied for whole slots.
       ``fbc_level_eval``, 5 s and 7 s. With ``hold`` free in every cycle it
       fails at step 11.

Each assumption was also dropped once, and the proof then failed, as the
last column says where it applies. ``make proofs`` ran all 22 folders as
expected for ``thebe_fbc`` (979 s) and for the derivative (1,085 s) on the
working copy with the seed 3 folders, and all 22 of the other working copy
in 23 min 38 s and 21 min 56 s, side by side with other runs. Seed 3
mutant 14 (``u_fabric_reset_sync.stage1_q`` stuck at 1, argued in section
5.3) is now caught by ``resets`` and its stall follow-on.

4.2 Draws Again
---------------

The draws with seeds 2 and 3 were run again on a clean checkout of commit
9353f24, whose testbench is that of the closing run, with ``signoff run
signoff/thebe_fbc_140.toml --only lock,design,bench,coverage,mutants
--seed N``. The default draw is that of the closing run. The bars are 26 of
30 over all modules and 14 of 20 in control logic.

=========  ==============  ==================  =================  ============================================
Draw       All, caught     Control, caught     Equivalent         Survivors
=========  ==============  ==================  =================  ============================================
default    29 of 30        17 of 20            2, 0 (1 aside)     12; 92, 95, 96 (all proved)
seed 2     23 of 30        18 of 20            5, 0               3, 4, 11, 20, 25, 28, 34; 90, 91
seed 3     27 of 30        17 of 20            4, 3               17, 19, 23; 93, 102, 108 (all proved)
=========  ==============  ==================  =================  ============================================

The seed 2 draw fails the bar over all modules, as in release 3.0 (24 of
30 then). Survivors 3, 4, 20, 25/90 and 91 have had proofs since section
7.4 of runs/03_mutants.rst, and 28 and 34 have them now. Survivor 4 was set
aside by rule in a run of the same draw on commit 7edf936 and survives in
this one. Survivor 11 is new: ``write`` stuck at 0 in the ``A_REN`` tie
(``~write``) of ``u_line_store.u_line_sram_1``, a pin of the SRAM wrapper of
release 4.0, which keeps the read enabled during writes. It has neither a
test nor a proof. The draws were not run on ``thebe_fbc`` or the
derivative.

5. The Kit's Extra DRC Rules
============================

``make PRODUCT=qhd drc-extra`` runs the kit's deck with its extra rules on
the derivative's final GDS, in a run of its own
(signoff/thebe_fbc_qhd_extra_drc.toml, since the main configuration leaves
them out at this size). On the GDS of the sign-off run of commit b4a6ab0 it
passed with 0 markers (3 of 3 items, 862 rules, 2,034 s). On the layout of
this run, built in a working copy of commit e3bbc5d whose final DEF equals
that of the closing run of commit dd86026 byte for byte, it passed again
with 0 markers (3 of 3 items, 2,137 s). No class needed a fix. Density stays
unchecked for both products, because the block carries no metal fill and
the chip fills.

6. Before and After
===================

The table below compares the sign-off run of commit b4a6ab0 with the
closing run of commit dd86026. Skew is that of ``make clock-tree-report``
on the final layout with the sign-off extraction, and the bench time is the
sign-off command's simulation time for the twelve runs.

==============================  ==================  ==================  ==================  ==================  ==================  ==================
Figure                          thebe_fbc_140       thebe_fbc_140       thebe_fbc           thebe_fbc           thebe_fbc_qhd       thebe_fbc_qhd
                                before              after               before              after               before              after
==============================  ==================  ==================  ==================  ==================  ==================  ==================
``clk`` skew (ns)               0.197               0.134                same layout         same layout         0.261               0.134
Setup (ns)                      +0.644              +0.642              +1.834              +1.832              +0.830              +0.771
Hold (ns)                       +0.090              +0.111              +0.090              +0.111              +0.0999             +0.111
Power (mW)                      52.708              52.775              45.316              45.373              48.568              48.850
Cell area (um2)                 806,018             806,884             same layout         same layout         812,956             813,149
IR drop (%)                     0.303               0.303               0.260               0.260               0.213               0.213
Bench time (s)                  --                  23.8                --                  21.9                32.4                28.4
Own scripts failed              clock tree          none                none                none                clock tree          none
==============================  ==================  ==================  ==================  ==================  ==================  ==================

The closing run ended with these lines (``make signoff``, then ``make
clock-tree-report`` of each product):

.. code-block:: text

   thebe_fbc_140: PASS (SIGNOFF PASS, 15 own scripts passed)
   thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
   thebe_fbc_qhd: PASS (SIGNOFF PASS, 15 own scripts passed)
   clk    final             7469     2.604     2.738     0.134      2.541   0.16, 0.0-3.00  PASS
   clk    final             7474     2.501     2.635     0.134      2.435   0.16, 0.0-3.00  PASS

The SRAM advances with the sign-off extraction are 1.004 to 1.101 ns on
``thebe_fbc`` (aim 1.1 ns) and 0.787 to 0.919 ns on the derivative (aim
0.9 ns), within 0.15 ns, and ``hclk`` skew is 0.031 and 0.058 ns.

The FHD+ layout of release 4.0 differs from that of release 3.0 only from
the clock balance stage on, since the earlier stages read the same inputs
and the changed extraction moves no cell. ``scripts/def_summary.py``, with
the SRAM paths of release 3.0 renamed to ``.g_macro.u_macro``, finds 374
cells resized (239 clock-tree cells, 20 hold buffers, 112 fill cells and 3
others), 71 hold buffers more, 152 cells moved (42 clock-tree cells, 106
hold buffers and 4 others), 295 nets with other pins and 662 with other
wiring, with the supply grid and the pins unchanged. Fill cells differ only
as the freed rows are filled again. The hold ECO now sees the vias and
repairs on a view that ``make hold-correlation`` finds within 10.3 ps of
sign-off's (at most 82 ps before), and hold rose from +0.090 to +0.111 ns.

7. What Failed or Was Not Checked
=================================

- The seed 2 draw still fails its bar over all modules (23 of 30 against
  26, on commit 9353f24, whose testbench is that of the closing run). Its
  survivor 11, ``write`` stuck at 0 in the ``A_REN`` tie of
  ``u_line_store.u_line_sram_1`` (new with the SRAM wrapper of release
  4.0), has neither a test nor a proof. Survivor 4, which an earlier run of
  the same draw set aside by rule, survives in this one.
- The proof of default-draw survivor 96 assumes, without proof, that both
  rounds of the search see the same entries and that an evaluator's answer
  depends on its three pairs alone. The assertions that several proofs
  assume (``a_block_spacing`` and others) are checked in simulation only.
- The clock balance stage judges the routed spread on the flow's own
  extraction, which read within 10 ps of sign-off's on these layouts. A
  layout where the two part by more is caught only by ``make
  clock-tree-report``. The stage's rounds reroute the nets of changed
  cells, so the routed spread moves between rounds (0.20 to 0.28 ns in
  the first rounds of the derivative), and only the best round is kept.
- The hold ECO still aims at 115 ps, derived from the difference to
  sign-off of release 1.1 (up to 82 ps), although that difference is now
  about 12 ps. The aim was not lowered.
- ``make bench-faults`` and ``make bench-4state`` were run on the working
  copy of the testbench merged as commit dd86026, not on the clean
  checkout. The draws with seeds 2 and 3 were run on ``thebe_fbc_140``
  only, and the new tests were not run on the netlists apart from the
  sign-off command's own gate simulation.
- ``make handoff-check`` of both macros was not repeated in this run.
