.. ============================================================================
.. 20_clock_skew_4_1.rst : clock skew and the flagged reset net of release 4.1
.. ============================================================================

=====================================================
Run 20: Clock Skew and a Reset Net of Release 4.1
=====================================================

The closing run of release 4.1's repairs (commit 6041400, run record 19,
section 5.7) ended with ``SIGNOFF PASS`` on all three configurations, but
``make signoff`` exited with a failure: ``make clock-tree-report`` failed on
both products, with ``clk`` skew of 0.163 ns on ``thebe_fbc`` and 0.191 ns on
the derivative against the 0.16 ns of specification section 11, and ``make
crosstalk-report`` failed on ``thebe_fbc``, where the hold ECO's repair
flagged ``tree_core_reset_l1_1042_net``. This record gives the causes, the
trials and the change (commit ded5669), and the closing run of commit
59d5edd (section 5). Limits, goals and checks stand as they were.

Trials ran on working copies of commit 297750e (marked +) from the routed
layouts (``8_route``) of a rebuild of that commit, whose stages up to
routing equal those of the closing run of 6041400. Skew in this record is
the spread of the late arrivals over the register clock pins at the slow
corner, as ``make clock-tree-report`` takes it. "OpenROAD's extraction"
means ``flow/extract.tcl`` on the stage's DEF, scaled to the slow corner by
``read_corner_parasitics``.

1. Extraction of the Balance Stage
==================================

The clock balance stage judged its rounds on the layout tool's own
extraction. On the derivative's routed layout, OpenROAD's extraction of the
same DEF, with the same rules file and the technology LEF's cut resistance,
read every register clock arrival earlier than the layout tool's: by 12 ps
on average, with a spread of 4 ps and a range of 0 to 22 ps over the 7,485
register clock pins. On ``thebe_fbc``'s final layout of the closing run,
OpenROAD's extraction read every register clock arrival within 0.1 ps of the
sign-off run's slow extraction (``signoff run signoff/thebe_fbc_140.toml
--only parasitics``), and the same 0.162 ns of skew, where the stage had
kept 0.148 ns by its own view. Register clock arrivals of the same DEF did
not change by more than 0.3 ps when the DEF was first written in connected
order (``scripts/def_route_order.py``), so the rounds extract the DEF as the
stage writes it.

Both clock stages therefore extract every round with OpenROAD
(``flow/extract.tcl``, 20 to 25 s a round), and their view of the skew is
sign-off's.

2. Trials of the Balance
========================

The balance stage resizes tree cells and judges each size on the registers
below the resized cell. A new size also changes the input load on the net
that drives the cell, and with it the arrivals below the other loads. With
OpenROAD's extraction the stage's routed rounds still missed their own
estimate by up to 0.06 ns (``thebe_fbc``: 0.181 ns resized, 0.238 ns
routed in round 1). The trials below judged each size on every register
below the driving net, each on OpenROAD's extraction; the cell-area change
is that of the resized clock cells from the routed layout.

=====  ============  ===========================================  =============  ============  ===============
Trial  Product       Settings                                     Start          Kept          Clock cells
=====  ============  ===========================================  =============  ============  ===============
1 +    derivative    net judged, window 0.10 ns                   0.325 ns       0.143 ns      +2,809 um2
3 +    thebe_fbc     net judged, window 0.10 ns, middle per       0.256 ns       0.131 ns      +3,133 um2
                     round, smallest size with 3/4 of the gain
4 +    thebe_fbc     as 3, window 0.12 ns, half of the gain       0.256 ns       0.141 ns      +2,019 um2
4 +    derivative    as 3, window 0.12 ns, half of the gain       0.325 ns       0.135 ns      +2,208 um2
7 +    thebe_fbc     as 4, window 0.14 ns                         0.256 ns       0.148 ns      +1,246 um2
7 +    derivative    as 4, window 0.14 ns                         0.325 ns       0.150 ns      +1,116 um2
5 +    thebe_fbc     balance stage as it was, OpenROAD's          0.256 ns       0.147 ns      +428 um2
                     extraction                                                  (round 9)
6 +    thebe_fbc     as 7, from the balance stage's layout of     0.159 ns       0.150 ns      -7 um2
                     the closing run
8 +    derivative    as 6                                         0.188 ns       0.155 ns      --
9 +    derivative    as 6, window 0.12 ns                         0.188 ns       0.160 ns      --
=====  ============  ===========================================  =============  ============  ===============

Judged on the whole driving net, the routed rounds came within 0.02 ns of
their estimate (trial 1: prediction error 1st to 99th percentile -4 to
+13 ps in round 1). But the trials from the routed tree sized many leaves
up to the largest cell (trial 3: 72 ``sg13g2_inv_4`` leaves to
``sg13g2_inv_16``), and ``thebe_fbc``'s cell-area goal leaves 1,879 um2
above the closing run's 796,921 um2. The balance stage as it was, on
OpenROAD's extraction, reached 0.147 ns on ``thebe_fbc`` for 428 um2 (trial
5), and a trim of its result with the whole-net judgement and a 0.14 ns
window took 0.159 to 0.150 ns with seven moves (trial 6).

On the derivative the trim stopped at 0.155 ns (trial 8) with 42 register
pins that no size helped: the latest 48 registers all stand behind
``clockgate$_864``, whose clock input hangs 180 um from the leaf buffer
that drives it, at the end of a branch that climbs 360 um north of the gate
and comes back. A narrower window left more pins stuck (trial 9).

3. The Change
=============

Commit ded5669 keeps the balance stage's rounds as they were, on OpenROAD's
extraction, and adds a clock trim stage (``8_trim``, ``flow/clock_trim.tcl``,
the same script with the trim settings) between the balance stage and the
hold ECO:

- each size is judged on every register below the driving net;
- the window is 0.14 ns, 20 ps under the target, around the middle of the
  present 98% range of the arrivals, taken again each round;
- of the sizes that help, the smallest that gives at least half of the best
  gain is taken;
- where every register of a clock gate lies on one side of the middle and
  some lie out of the window, the gate itself is moved onto an ungated net
  of the same inversion within 200 um whose arrival brings them to the
  middle;
- the stage stops at 0.145 ns or after eight rounds, and keeps the best
  round.

On the rebuild, the balance stage kept 0.147 ns on ``thebe_fbc`` (round 9)
and 0.164 ns on the derivative (round 12), and the trim stage kept 0.141 ns
(round 2, ``clockgate$_787`` moved) and 0.140 ns (round 6, after
``clockgate$_864`` and ``clockgate$_618`` moved).

The ECO and final stages reroute nets beside the tree, which moves its
coupling. On a first version of the ECO below, the derivative's final
layout read 0.152 ns where the trim had kept 0.140 ns: the 48 registers
behind ``clockgate$_917`` came 43 ps later, 17 ps of it on one inverter
stage of 442 um whose net gained coupling from rerouted neighbours.

4. The Flagged Reset Net
========================

``tree_core_reset_l1_1042_net`` of ``thebe_fbc`` runs from a
``sg13g2_buf_16`` at (985.9, 1655.6) um to a ``sg13g2_buf_8`` repeater at
(206.9, 1455.3) um, 1,120 um routed. The trees stage planned 580 um; the
repeater had been put in the gap between two row SRAMs and legalization
moved it. The ECO's recovery flagged it (RSZ-9971, 0.65 of the supply). The
other reset-tree nets over the 815 um that a ``sg13g2_buf_16`` held in the
trees stage's estimate were 960, 864 and 847 um on ``thebe_fbc`` and 921 um
on the derivative, none flagged.

The derivative's grid, which blocks the cells off the rows, was tried on
``thebe_fbc`` again (trial T1 +, ``TREE_GRID_ROWS_ONLY`` for both products):
its routed layout came to 804,097 um2 of cells, against 797,485 um2 without
it, and was not kept.

The hold ECO now first cuts each reset-tree net with one load whose routed
wire is longer than its driver's reach (620 um for ``sg13g2_buf_8``, 815 um
for ``sg13g2_buf_16``) by a repeater of the driver's kind at the middle of
the line from driver to load, on Metal4 and Metal5, and routes and extracts
the cut nets before any repair. In a first version the cut came inside the
recovery's incremental session, and on ``thebe_fbc`` the recovery then took
back every step (no cell resized, against 342 with the cut routed first),
which left 798,472 um2 of cells against 797,514 um2. With the cut routed
first the trials gave:

==========================  ================  ================
Figure, trial layouts       ``thebe_fbc``     derivative
==========================  ================  ================
Reset nets cut              4                 1
Crosstalk warnings          none              none
Skew, final, OpenROAD       0.143 ns          0.142 ns
Cell area                   797,514 um2       799,880 um2
Setup, ECO's view           +0.583 ns         +0.666 ns
Hold, ECO's view            +0.061 ns         +0.061 ns
==========================  ================  ================

5. Closing Run
==============

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
59d5edd, with an empty build folder and the locked files beside it, rebuilt
both layouts and ran the sign-off command and the own scripts of each
configuration (3 hours 2 minutes in all). The clock stages and the ECO
repeated the trials of sections 3 and 4 exactly. It ended with exit 0:

.. code-block:: text

   thebe_fbc_140: SIGNOFF PASS thebe_fbc_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc: SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_qhd: SIGNOFF PASS thebe_fbc_qhd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   thebe_fbc_140: PASS (SIGNOFF PASS, 15 own scripts passed)
   thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
   thebe_fbc_qhd: PASS (SIGNOFF PASS, 15 own scripts passed)

=====================  =====================  ==============  ==============  ==============  ==============
Figure                 Goal                   FHD+ 59d5edd    FHD+ 6041400    QHD 59d5edd     QHD 6041400
=====================  =====================  ==============  ==============  ==============  ==============
Power on the workload  50.1 / 46.4 mW         47.232 mW       47.208 mW       44.666 mW       44.594 mW
Power at 120 MHz       43.1 mW                40.622 mW       40.602 mW       --              --
Cell area              798,800 / 805,000 um2  797,514 um2     796,921 um2     799,880 um2     799,497 um2
Setup, func, slow      +0.36 / +0.42 ns       +0.580 ns       +0.589 ns       +0.654 ns       +0.648 ns
Setup at 120 MHz       +0.42 ns               +1.770 ns       +1.779 ns       --              --
Hold, both modes       +0.020 ns              +0.0624 ns      +0.0604 ns      +0.0604 ns      +0.0652 ns
Static IR drop         1.5%                   0.095%          0.095%          0.071%          0.071%
clk skew, sign-off     0.16 ns                0.143 ns        0.163 ns, FAIL  0.142 ns        0.191 ns, FAIL
clk skew, tree stage   0.16 ns                0.125 ns        --              0.134 ns        --
Crosstalk warnings     none                   0               1, FAIL         0               0
=====================  =====================  ==============  ==============  ==============  ==============

``make clock-tree-report`` read the final skew with the sign-off run's slow
extraction, equal to OpenROAD's view of sections 3 and 4 (0.143 and
0.142 ns). The hold correlation on ``thebe_fbc`` found its largest
difference at 8.2 ps, leaving 31.8 ps of the ECO's aim. The layout
pictures were drawn from this build (``make picture`` on each product).

6. What Failed or Went Unchecked
================================

- Nothing of the closing run failed.
- The hand-off views and ``make handoff-check``, ``make drc-extra``, the
  register-file tables of the integration notes, ``make proofs``, ``make
  bench-faults`` and the seed 2 and 3 mutant draws were not run on these
  layouts or sources; they stand from run record 19 (commit 6041400 and
  clean clones of its sources, whose RTL and testbench are unchanged). The
  seed 2 draw's miss (24 of 30 against 26) stands as listed there.
- A clock gate moved by the trim stage is judged only after routing; in
  the closing run the derivative's round 2 routed to 0.214 ns after such a
  move, and the stage kept round 6. The ECO and final stages moved the
  spread by 2 ps on both products here and by 12 ps on the derivative with
  the first version of the ECO (section 3), against the 15 ps that the trim
  leaves.
- The trials of sections 2 and 4 ran their ECO stages without the hold
  repair's option that limits it to endpoints under the margin, so their
  hold-cell counts are not comparable and are not given; the figures of
  the final table in section 4 come from runs with it.
- The metal-only stage was not run.
