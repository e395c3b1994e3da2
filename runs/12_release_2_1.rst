.. ============================================================================
.. 12_release_2_1.rst : frame heights to 2,520 rows in metal, release 2.1
.. ============================================================================

==============================================================
Run 12: Frame Heights to 2,520 Rows in Metal, Release 2.1
==============================================================

Release 2.1 raises the frame-height limit from 2400 to 2520 rows, for
1080 x 2520 panels, and makes the change in metal alone on the final layout
of release 2.0 (Thebe-FBC Specification, section 17). The RTL, constraints
and testbench of release 2.0 stay in the sources, and the patches in
``eco/`` are applied to a copy under ``build/eco``. The figures below come
from the sign-off run of commit 41a7cdd on a clean checkout with the
locked limits beside it (``make signoff SIGNOFF_FLAGS=--record``, both
configurations), unless a section names another run.

1. The Cone
===========

The patched RTL was synthesized with the release's synthesis script. The
two netlists differ in structure far beyond the change (2,863 registers
have cones that synthesis mapped differently), so the cone search compares
nets by function (specification, section 17.2). Its report::

    changed register pins      2
    method                     released net _02826_ driven anew (patched net _03032_)
    cone cells copied          6
    released nets reused       10

The two changed pins are the encode and size-error bits of the pixel
input's entry register, ``u_pixel_in.in_entry_q[67]`` and ``[68]``. The
released net ``_02826_`` carries the part of the height check that reads
bits 0 to 8 of H, and six patched cells rebuild it for the new limit from
bits of the core's copy of H (``u_cdc.copy_height_q``) and one released
gate's output.

2. The Spare Map
================

The metal-only stage (``flow/metal_eco.tcl``) mapped the six cells onto
eight spares, all in the full group ``spare_g004`` beside the old height
check, released the old driver of ``_02826_`` and the three gates that
then drove nothing, and routed the touched nets again. The table below
gives each spare with the patched cell that it builds, the wire that it
drives against its budget (specification, section 15.6) and the slack
through it from the stage's own extraction.

========================  ============  ==========  ===============  =========  ===========  ==========  =========
Spare                     Patched cell  Its master  Driven net       Wire (um)  Budget (um)  Setup (ns)  Hold (ns)
========================  ============  ==========  ===============  =========  ===========  ==========  =========
``spare_g004_nand3_1_0``  ``_27785_``   nand3       ``eco_03027``    3.4        120          +6.094      +0.485
``spare_g004_inv_1_3``    ``_27786_``   nand2b      ``eco_27786_n``  3.1        333          +5.721      +0.596
``spare_g004_nand2_1_0``  ``_27786_``   nand2b      ``eco_03028``    6.9        201          +5.473      +0.559
``spare_g004_nand2_1_1``  ``_27787_``   and2        ``eco_27787_n``  7.3        201          +5.542      +0.642
``spare_g004_inv_1_2``    ``_27787_``   and2        ``eco_03029``    9.7        333          +5.542      +0.642
``spare_g004_a21oi_1_0``  ``_27788_``   a21oi       ``eco_03030``    4.4        134          +5.473      +0.469
``spare_g004_nor2_1_1``   ``_27789_``   nor2        ``eco_03031``    2.6        142          +5.689      +0.458
``spare_g004_o21ai_1_0``  ``_27790_``   o21ai       ``_02826_``      55.6       101          +5.473      +0.458
========================  ============  ==========  ===============  =========  ===========  ==========  =========

The released cells ``_27560_`` (``sg13g2_a21oi_1``), ``_27559_``
(``sg13g2_nand3_1``), ``_27557_`` (``sg13g2_inv_1``) and ``_27558_``
(``sg13g2_nand2b_1``) keep their places, with their inputs on
``spare_g004`` ties and their outputs open. No spare register was used, so
no cell was renamed. The longest new wires are those of the released
registers of H to the group, up to 499 um for ``u_cdc.copy_height_q[3]``,
with +4.75 ns of setup slack.

The picture below shows the region of the change: spares used (red),
released cells (orange), the wiring of every rerouted net (blue), the other
spare cells (pink) and an SRAM (dark grey). It is drawn by ``make
eco-picture`` from the final DEFs of both releases.

.. image:: ../doc/images/thebe_fbc_eco.png
   :width: 480

3. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command on both
configurations side by side, then the own scripts of both. Its last lines
for the ECO configuration (``signoff/thebe_fbc_eco.toml``)::

    PASS  frozen       10 of 10 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 166 s
    PASS  rtl          6 of 6 items passed, 574 s
    PASS  gatesim      24 of 24 items passed, 832 s
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 872 s
    PASS  lvs          10 of 10 items passed, 842 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS thebe_fbc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and for release 2.0 with the testbench of section 5
(``signoff/thebe_fbc.toml``)::

    SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The frozen table held the ports, pins, pin order, outline, base layers and
clock tree of the release 2.0 layout, and the wiring of TopVia1 to
TopMetal2. The command counted 0 cells added, removed, resized and moved,
and 32 nets rerouted, against the bound of 112 (specification, section
17.3). ``make eco-compare`` found the supply wiring unchanged (36,930
pieces) and listed the same 32 nets: the 24 that the stage routed, 22 of
them still present and 3 left without a pin, the 7 new nets of the change,
and 5 neighbours that the router moved (``_20721_``, ``_23244_``,
``u_cdc.held_height_q[5]``, ``u_code_core.u_packer.in_high[85]`` and the
register-file bit ``u_code_core.u_regfile.gen_entry[7].entry_q[12]``). The
own scripts passed on both layouts: the floorplan and scan check, the
shift through all nine chains (unchanged, with no spare register used),
the four-state reset simulation, the register-file report, the path groups
(21 of 21 at the bar), the exception cover, the power by part, the SRAM
duty, the hold correlation (largest difference 40.3 ps against the aim's
allowance of 95 ps), the buffer nets and the spare report. The capacity of
section 15.4 still holds with the spares that are left. The release run on
a clean checkout of commit 7f9cdac, which records this run, is given in
section 4.

4. Release 2.0 and Release 2.1
==============================

The figures of both releases come from the sign-off run of 41a7cdd, in
which release 2.0 was built again from its own sources. Its final DEF is
the same as that of release 2.0's sign-off run of commit f880aa2. The table
below gives the worst setup at the slow corner and the worst hold at the
fast corner of each path group that the change touched or that binds, from
``make path-groups``, and the sign-off figures.

========================================  ===========  ===========
Figure                                    Release 2.0  Release 2.1
========================================  ===========  ===========
Setup, ``clk`` register to register (ns)  +1.596       +1.596
Setup, pixel out (ns)                     +3.443       +3.454
Setup, frame memory out (ns)              +2.274       +2.284
Setup, test out (ns)                      +2.646       +2.555
Setup, ``clk`` to ``hclk`` bound (ns)     +1.932       +1.930
Setup, ``clk`` clock gating (ns)          +3.016       +3.013
Setup, SRAM inputs (ns)                   +1.842       +1.838
Setup through the change (ns)             none         +4.664
Hold, worst, both modes (ns)              +0.091       +0.091
Power on the workload (mW)                44.761       44.761
Cell area (um2)                           801,030      801,030
Wire length (um)                          3,077,220    3,077,612
Nets rerouted                             none         32
Cells added, removed, moved               none         0, 0, 0
Static IR drop                            0.222%       0.222%
RTL simulation of the bench               7.9 s        25.6 s
========================================  ===========  ===========

The other 14 groups are unchanged to the picosecond. The change's own path
from ``u_cdc.copy_height_q[3]`` to ``u_pixel_in.in_entry_q[68]`` keeps
+4.664 ns of setup at the slow corner with sign-off's extraction, and its
worst hold at the fast corner is +0.214 ns (from ``u_cdc.copy_valid_q``,
whose logic is unchanged). The test outputs lost 91 ps on the same path
(``u_row_buffer.capture_bot_q[23]`` to ``scan_out[2]``), none of whose nets
the change rerouted. The cause was not traced, and the group keeps
+2.555 ns.

On a clean checkout of commit 7f9cdac, which records the run above, ``make
signoff SIGNOFF_FLAGS=--release`` ended with
``SIGNOFF PASS thebe_fbc: 30 passed`` and ``SIGNOFF PASS thebe_fbc_eco: 31
passed``, each with its record 18 of 18, and the own scripts of both
passed. Both final DEFs equal those of the run of 41a7cdd. ``make
eco-handoff-check`` then wrote the hand-off views of the ECO layout (GDS,
LEF, Liberty and SPEF at the slow and fast corners, netlist, SDC of each
mode) and read them back at both corners (566 port slacks within 0.01 ns of flat
timing, worst 4.1 ps slow and 2.8 ps fast), caught all 12 planted faults,
and found the generated pin, supply, SRAM and chain tables equal to the
committed ones, so the abstract's pins are those of release 2.0. ``make eco-drc-extra`` ran the
kit's extra rules once on the ECO's GDS, whose final DEF equals that of
both runs: ``PASS drc 3 of 3 items passed, 1324 s``, 0 markers.

5. Tests and Mutants
====================

The tests of the new heights were written from the specification's new
text (sections 4.1 and 5.10) and follow the ``height`` run as ``tall`` in
the testbench patch, so the list of twelve runs is unchanged. The patch
also raises the testbench's height limit to 2520 and its frame memory to
170,100 words, beyond which any ``fm_addr`` fails.

=====================================  ==================================================
Case                                   What is checked
=====================================  ==================================================
1080 x 2520, full rate                 Every beat bit-exact with the testbench's model,
                                       STATUS read once the pixels are in, last beat at
                                       ``fm_addr`` 170,099 with ``fm_last``, the frame
                                       counted once in FRAME_COUNT
8 x 2402, 8 x 2518                     Encoded, every beat against the model
8 x 2400                               Encoded as before, last beat at 161,865
H = 2522, 2524 and 4094                Discarded with the size error, which is read and
                                       cleared after each
=====================================  ==================================================

All twelve runs pass on the patched copy (``make eco-bench``), the height
run with ``tall`` in 26 s. The frame of 1080 x 2520 takes 1.36 million cycles,
so the bench of the patched copy took 25.6 s of simulation in the sign-off
run against 7.9 s for release 2.0. On the release 2.0 RTL the patched
testbench fails in ``height`` (``make eco-bench-released``)::

    BENCH FAIL 11481163.5 ns cycle 1377629: STATUS.size_error reads 1 with no event that could set it
    BENCH FAIL 11481163.5 ns cycle 1377629: the 1080 x 2520 frame was discarded with the size error

It also fails in ``widths``, whose list of illegal heights holds 2402. The
patched testbench takes that height as legal, so on the released RTL the
run waits for beats until its watchdog ends it (``BENCH FAIL 2000000.0 ns
cycle 239981: watchdog: run widths still going``). The other ten runs pass
there.

The sign-off command's checks on the patched copy in the run of 41a7cdd:
bench 16 of 16, coverage 3 of 3, mutants 29 of 30 over all modules and 17
of 20 in control logic (the survivors of the default draw on release 2.0,
12; 92, 95 and 96), and gate simulation of the synthesized and final
netlists of the ECO from three random starts and from all ones, 24 of 24,
the 2,520-row frame included.

The testbench of the block as it stands was improved on the release 2.0
RTL, and the improvements run in both configurations. Run record 03,
section 7, gives the changes, the 14 planted faults that ``make
bench-faults`` catches with the runs that fail on each, and the three
mutant draws against their bars. In short, the W1C race sweeps the event's
arrival over the ``hclk`` cycle and requires an arrival in the data phase,
every event crossing has a lower latency bound and a request synchronizer
one stage short is caught, the clear-wins and no-merge faults fail two
runs each, and the seed 2 draw still catches 24 of 30 over all modules,
under the bar of 26, with each survivor proved unseen at the ports,
argued, or listed.

6. What Failed on the Way
=========================

- The first cone search compared nets by structure, as the ECO of release
  1.2 did, and found 2,863 registers with cones that the new synthesis
  mapped differently and no changed register. The search now compares by
  function. Its first version compared every register over all values of
  up to 20 inputs and took 25 minutes. Registers are now compared on random
  patterns, and only nets that the copy reuses are compared over all
  values, which takes under a minute.
- The first cone copied the whole patched cone of both changed registers,
  16 cells with the width check. The search for one released net to drive
  anew brought it to 6.
- The first stage picked each spare nearest the place that its cell
  wanted, and its report failed on the wire budget:
  ``spare_g027_nor2_1_0 ... eco_03031 305.3 146 clk OVER``. Spares are now
  picked from the change's outputs back, each within 80% of its budget
  from the spares and loads that it drives.
- The frozen table first listed Metal1 to Metal5 and their vias under
  ``layers``. The command freezes the layers that it names, and failed 9 of
  15 items on the wiring of the change (``layer/Metal2: 28 changes``). The
  table now names TopVia1 to TopMetal2, and ``make eco-compare`` holds the
  grid on the lower layers.
- The testbench's first expectation for the last beat of an 8 x 2400 frame
  was 161,999, the address of a 1080-pixel frame. It is 161,865 (row pair
  1,199, column 0), and the test was corrected.
- The frame of 1080 x 2520 takes 1.36 million cycles, over the bench's
  default watchdog of 2 ms and the 400,000-cycle waits of its helpers. Its
  run takes a watchdog of 16 ms and waits of its own.
- The review's findings ECO-1 to ECO-6 (``doc/design_review.rst``) changed
  the wire budget, added the stage's timing of every path through a spare,
  moved the released inputs from a tie 325 um away to the nearest, and
  added ``make eco-compare``.

7. What Was Not Checked
=======================

- The cone search finds changed registers on random patterns, which is no
  proof of the changed set. A change that shows in fewer than about one
  pattern in 65,536 can be missed, as a limit of 2402 was in a trial. The
  equivalence check of sign-off proved the result, so such a miss would
  fail sign-off, not pass it (review finding ECO-3).
- The stage's timing of every path through a spare used the flow's own
  extraction. Sign-off's extraction gave the figures of section 4.
- The 91 ps lost on the test outputs was not traced.
- The bench of the patched copy runs 25.6 s, within the 40 s that the
  sign-off command asks for all runs together, but the frame of 1080 x
  2520 alone takes most of it.
- Density rules were not checked, since the block carries no fill.
- The seed 2 mutant draw still fails its bar over all modules (run record
  03, section 7).
