.. ============================================================================
.. 17_release_4_0.rst : record and release runs of release 4.0
.. ============================================================================

=========================================================
Run 17: Release 4.0, thebe_fbc and thebe_fbc_qhd
=========================================================

Release 4.0 holds two macros from one RTL: ``thebe_fbc``, signed off at
140 MHz as ``thebe_fbc_140`` and at 120 MHz as ``thebe_fbc`` on one layout,
and the derivative ``thebe_fbc_qhd`` at 120 MHz in an L of its own
(Thebe-FBC Specification, section 18). This record holds the record run and
the release run of all three configurations, the figures of each against
its goals, what changed on the FHD+ layout against release 3.0, the read-back
of both macros' hand-off views, the kit's extra DRC rules on both final GDS,
the runs behind the results of the design review's findings on the
derivative, and what failed or went unchecked. The closure that precedes
these runs is run record 16.

1. Record Run
=============

On a clean checkout of commit 96d62e9, with an empty build folder and the
locked limits beside it, ``make signoff SIGNOFF_FLAGS=--record`` synthesized
both products, laid both out side by side on four threads each, ran the
sign-off command on each configuration in turn and then every own script of
each. It took 4,599 s and ended with the lines below.

.. code-block:: text

   thebe_fbc_140: SIGNOFF PASS thebe_fbc_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc: SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_qhd: SIGNOFF PASS thebe_fbc_qhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   thebe_fbc_140: PASS (SIGNOFF PASS, 15 own scripts passed)
   thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
   thebe_fbc_qhd: PASS (SIGNOFF PASS, 15 own scripts passed)

The run wrote ``runs/signoff.csv``, which commit e0cd9a5 records alone.
Both final DEFs equal those of the closing run of commit dd86026 in run
record 16 byte for byte (SHA-256 43015c3e... for ``thebe_fbc`` and
4ab9c1f0... for the derivative), and every sign-off figure equals that
run's but the bench's simulation time. Commit 96d62e9 differs from dd86026
in the testbench (a stricter STATUS check after ``hresetn`` in the
``wide_resets`` run) and in the proofs and records, none of which the layout
reads.

2. Release Run
==============

On a clean checkout of commit e0cd9a5, with an empty build folder and the
locked limits beside it, ``make signoff SIGNOFF_FLAGS=--release`` took
5,111 s and ended with the lines below.

.. code-block:: text

   thebe_fbc_140: SIGNOFF PASS thebe_fbc_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   thebe_fbc: SIGNOFF PASS thebe_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   thebe_fbc_qhd: SIGNOFF PASS thebe_fbc_qhd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   thebe_fbc_140: PASS (SIGNOFF PASS, 15 own scripts passed)
   thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
   thebe_fbc_qhd: PASS (SIGNOFF PASS, 15 own scripts passed)

The record check passed 18 of 18 items on each configuration: every figure
of ``runs/signoff.csv`` was measured again, each within its tolerance of
the recorded value, and ``signoff/`` holds no pending item. Both final DEFs
equal the record run's byte for byte, and the own
scripts passed again, the path groups of ``thebe_fbc_140`` against 0.36 ns
and those of ``thebe_fbc`` and the derivative against 0.42 ns. The bench's
twelve runs took 24.1, 23.2 and 28.0 s. The run shared the machine with the
extra DRC runs of section 5 for its last 50 minutes.

3. Figures Against the Goals
============================

The figures of each configuration from the record run against the goals of
its sign-off configuration (Thebe-FBC Specification, section 9.7) and the
limits that lock them are given in the table below. The setup bar is 5% of
the period; the hold goal is the 50 ps uncertainty plus a 20 ps margin, of
which the sign-off figure is the slack beyond the uncertainty.

===========================  ==================  ==================  ==================
Figure (goal)                ``thebe_fbc_140``   ``thebe_fbc``       ``thebe_fbc_qhd``
===========================  ==================  ==================  ==================
Setup, func slow (ns)        +0.642 (0.36)       +1.832 (0.42)       +0.771 (0.42)
Hold, both modes (ns)        +0.111 (0.020)      +0.111 (0.020)      +0.111 (0.020)
Power, workload (mW)         52.775 (54.6)       45.373 (46.8)       48.850 (52.4)
Cell area (um2)              806,884 (809,500)   806,884 (809,500)   813,149 (830,000)
Static IR drop               0.303% (1.5%)       0.260% (1.5%)       0.213% (1.5%)
Block cycles                 8.000 (8)           8.000 (8)           8.000 (8)
Die area (um2)               3,906,000           3,906,000           5,117,700
                             (3,906,000)         (3,906,000)         (5,117,700)
Placed cells                 40,864              40,864              41,629
Wire length (um)             3,050,838           3,050,838           3,211,944
Bench simulation (s)         23.6 (40)           24.3 (40)           29.2 (40)
===========================  ==================  ==================  ==================

Every path group of the functional mode at the slow corner met its bar
(``make path-groups``: 21 groups each, worst the SRAM outputs at +0.642,
+1.832 and +0.771 ns). The clock-tree report passed on both layouts:
``clk`` skew 0.134 ns on each with the sign-off extraction (target 0.16 ns),
insertion 2.541 and 2.435 ns, SRAM advances 1.004 to 1.101 ns (aim 1.1
+/- 0.15 ns) and 0.787 to 0.919 ns (aim 0.9 +/- 0.15 ns). The crosstalk
report flagged no planned tree net in any stage of either layout. The
bench's twelve runs took 23.6, 24.3 and 29.2 s of the 40 s budget.

4. FHD+ Layout Against Release 3.0
==================================

The figures of release 3.0 (run record 13) beside those of the record run
are given in the table below, at each grade. The outline, the pins, the
SRAM places and the scan chains are those of release 3.0, and the pin,
supply, SRAM and chain tables of the hand-off equal the committed ones.

========================================  ===========  ===========  ===========  ===========
Figure                                    3.0, 140     4.0, 140     3.0, 120     4.0, 120
========================================  ===========  ===========  ===========  ===========
Setup, sign-off figure (ns)               +0.644       +0.642       +1.834       +1.832
Setup, SRAM outputs (ns)                  +0.644       +0.642       +1.834       +1.832
Setup, ``clk`` register to register (ns)  +0.739       +0.739       +1.929       +1.929
Setup, frame memory out (ns)              +1.164       +1.205       +2.354       +2.395
Setup, ``clk`` to ``hclk`` bound (ns)     +1.069       +1.065       +2.069       +2.065
Setup, ``clk`` clock gating (ns)          +1.815       +1.815       +3.005       +3.005
Setup, SRAM inputs (ns)                   +1.371       +1.370       +2.561       +2.560
Hold, worst, both modes (ns)              +0.090       +0.111       +0.090       +0.111
Power on the workload (mW)                52.708       52.775       45.316       45.373
Cell area (um2)                           806,020      806,884      806,020      806,884
Placed cells                              40,793       40,864       40,793       40,864
Wire length (um)                          3,049,832    3,050,838    3,049,832    3,050,838
Static IR drop                            0.303%       0.303%       0.260%       0.260%
``clk`` insertion, slow (ns)              2.54         2.541        2.54         2.541
``clk`` register skew, sign-off (ns)      0.197        0.134        0.197        0.134
========================================  ===========  ===========  ===========  ===========

The final DEF against that of release 3.0 (``scripts/def_summary.py``, run
record 16): the same grid and pins, 239 clock-tree cells resized and 42
moved by the clock balance stage, 71 more hold buffers and 662 nets
rewired. Hold rises by 21 ps, since the flow's extraction now takes the
technology's cut resistance and reads hold within about 12 ps of sign-off's,
so the hold repair's margin lands where sign-off sees it. Power rises by
0.067 and 0.057 mW, in the clock network, and cell area by 864 um2, in the
resized tree cells and the hold buffers.

5. Hand-off and Extra DRC
=========================

On the release build of commit e0cd9a5, ``make handoff-check`` and ``make
PRODUCT=qhd handoff-check`` collected each macro's views (GDS, LEF, Liberty
and SPEF at the slow and fast corners, the final netlist and a resolved SDC
of each mode, and for ``thebe_fbc`` at each grade), read them back in a
fresh session at each corner, planted the twelve faults of the fault test
into copies of each folder, and compared the generated tables of the
integration notes with the committed ones. The results are given in the
table below.

=======================================  ======================  ======================
Item                                     ``thebe_fbc``           ``thebe_fbc_qhd``
=======================================  ======================  ======================
Views                                    GDS, LEF, netlist,      GDS, LEF, netlist,
                                         Liberty and SPEF at     Liberty and SPEF at
                                         slow and fast, SDC of   slow and fast, SDC of
                                         func_140, func, shift   func, shift
Signal pins, abstract and model          310 in 27 groups        310 in 27 groups
Port slacks within 0.01 ns, slow / fast  566 / 566               566 / 566
Largest model-to-flat difference, slow   -0.0065 ns              -0.0065 ns
Largest model-to-flat difference, fast   -0.0033 ns              -0.0029 ns
Planted faults caught                    12 of 12                12 of 12
Pin, supply, SRAM, chain tables          equal to the committed  equal to the committed
Run time                                 42 s                    44 s
=======================================  ======================  ======================

``make drc-extra`` and ``make PRODUCT=qhd drc-extra`` ran the kit's extra
DRC rules on each final GDS of the release build, each in a sign-off run of
its own with the drc check alone. ``signoff/thebe_fbc_extra_drc.toml`` ran
862 rules on ``thebe_fbc.gds`` in 2,266 s with 0 markers (3 of 3 items),
and ``signoff/thebe_fbc_qhd_extra_drc.toml`` ran 862 rules on
``thebe_fbc_qhd.gds`` in 2,684 s with 0 markers (3 of 3 items). Their nine
marker databases each hold no item. Both ran beside the release run's sign-off of
the derivative, which slowed them against the 2,210 and 2,137 s of release
3.0 and run record 16. Density was not checked (no fill in the block).

``make insertion-report`` and ``make PRODUCT=qhd insertion-report`` on the
release build gave the insertion delays and reference-pin arrivals of
section 4 of each macro's integration notes, one corner a session. The
means agree with the sign-off run's own clock arrivals to the picosecond.

6. Design Review of the Derivative
==================================

The findings QD-1 to QD-5 and QR-1 to QR-6 on the plan of the derivative
(Thebe-FBC design review, section 5) take their results from the release
run and from these runs on its build:

- QD-1: 48.850 mW against 52.4 mW, the SRAMs 18.20 mW of which the four
  row SRAMs 14.63 mW; ``make PRODUCT=qhd sram-duty`` (an own script of the
  release run) counts 6.00 reads and 6.00 writes a slot over the row SRAMs,
  every enable a needed access.
- QD-2: ``make equiv-release`` on the release checkout: equivalent, the six
  SRAMs compared as boxes at their pins (36 s); the derivative's ``height``
  run passed in the release run's bench.
- QD-3, QR-1, QR-2 and QR-5: ``make PRODUCT=qhd check`` on the release build
  passed 28 of 28 and caught its 15 planted faults (pixel column 255.38 um,
  at least 210 um), and ``make PRODUCT=qhd congestion`` on its placed stage
  found no gcell edge over at full capacity and one derated edge over by one
  track in the pixel column, the mouths at 53% of their tracks and the
  column's busiest row at 359 nets on 35% of its tracks.
- QD-4 and QR-3: the clock-tree report gave taps at 0.823 to 0.940 ns at the
  tree stage and 0.787 to 0.919 ns on the final layout; hold +0.111 ns at
  sign-off, and the group of SRAM inputs +0.326 ns (slow) and +0.113 ns
  (fast) in ``make PRODUCT=qhd path-groups``.
- QD-5: IR drop 0.213% (2.555 mV) against 1.5%, 384 feed points a net.
- QR-4 and QR-6: the ``ahb`` and ``core_reset`` runs passed on every
  configuration in the release run's bench.

7. Tests
========

The testbench of commit 96d62e9 ran in both runs: twelve runs on each
configuration (bench 16 of 16 items, ``block_cycles`` 8.000 on 8-, 16- and
full-width rows), gate simulation of the synthesized and final netlists 24
of 24, coverage 3 of 3 (lines 100%, branches 99.8%) and the configured
mutant draw 29 of 30 over all modules and 17 of 20 in the control logic on
all three configurations. Its ``wide_resets`` run now also checks that
STATUS bit 10 reads 0 in the first ``hclk`` cycle after ``hresetn`` and in
every later read with no stall since.

``make bench-faults`` in the record run's checkout of commit 96d62e9 caught 18 of 18
planted faults on ``thebe_fbc`` and 19 of 19 on the derivative, each failing
every run that ``tests/cases/faults/faults.txt`` names for it. In every
planted fault that sets the bit after ``hresetn`` the register model's own
check fails first, so the new checks were seen to fail on a scratch copy
with that check switched off and ``hresetn_kept`` applied: its
``fabric_reset`` run failed with "STATUS.input_stall reads 1 in the first
hclk cycle after hresetn" once and "... after hresetn with no stall since"
30 times. ``make bench-4state`` was not run again on these commits (run
record 16 gives its last result). The test command of the README
(``.ci/run`` with an empty ``HOME``) passed 15 of 15 steps in 440 s on a
clean clone of commit bb44019, whose sources are those of the release.

8. What Failed or Went Unchecked
================================

- The mutant draw with seed 2 (``signoff run signoff/thebe_fbc_140.toml
  --only mutants --seed 2`` on a clean clone of commit e0cd9a5, 1,016 s)
  still catches 23 of 30 over all modules, under the bar of 26, with the
  survivors 3, 4, 11, 20, 25, 28, 34, 90 and 91 of run record 16. Survivor
  11 (``A_REN`` of ``u_line_sram_1`` tied to 1, so a write passes its word
  to ``A_DOUT``) now has a proof, ``tests/cases/formal/mutant_s2_11``, with
  a control that must fail (the write enable tied to the macro enable):
  proved in 20 s and 16 s, control failed in 14 s and 13 s, on ``thebe_fbc``
  and the derivative. The write-through word never reaches a port, because
  the line store uses the read data only in the two cycles after a read
  and never writes and reads one line SRAM in the same cycle. The proof
  assumes that last fact, the RTL assertion ``a_line_sram_port``, which
  only simulation checks; a scratch copy of the line store with that
  assertion made false failed every bench run, so the bench evaluates it.
  The proof models the macro by its datasheet behaviour (write-through with
  ``A_REN`` high, output held otherwise), not by the kit's model. ``make
  proofs`` ended with all 36 as expected on each product on a clone of
  e0cd9a5 with the new folders (29 min 37 s and 29 min 51 s). The other
  survivors of the draw have their proofs or tests from run record 16.
- The proofs of survivors 96 and 17 (run record 16, section 4) and of
  seed 2's survivor 11 assume facts that are checked only in simulation.
- No DRC run checks the kit's density rules on either product, since the
  block carries no metal fill; the extra rules' runs say so in their notes.
- The bench took 29.2 s of its 40 s budget on the derivative in the record
  run, and the derivative's mid-traffic reset runs use rows of up to 720
  pixels beside the full-width run of ``wide_resets``.
- The hold ECO still aims at 115 ps, though the flow's extraction now reads
  hold within about 12 ps of sign-off's (run record 16).
- The spares' capacity at 140 MHz (design review G3-1), the MTBF from a
  schematic simulation and the random cone search of the metal-only method
  (ECO-3) stay open as in release 3.0.
- The GDS of the two runs differ only in the time stamps of the library
  and cell headers (same size, every differing byte in a BGNLIB or BGNSTR
  date field by ``cmp -l``); the DEFs are equal byte for byte.
