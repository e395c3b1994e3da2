.. ============================================================================
.. README.rst : table of the runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below, with its commit, the stage
it reached and its figures. Slack is the functional mode at the slow corner
for setup and the worst of both corners for hold, in ns; synthesis slack is
the synthesis estimate. Overflow is the count of gcell edges over the derated
capacity at global routing. Area is the synthesized cell area with the six
SRAMs, or the placed cell area without them where marked. A dash marks a
figure that the run did not produce. The study runs of record 02 ran from a
copy of the named commit with the outline and settings that the record gives
for each variant. The records hold the reports and the reasoning.

=====  ===========  ===================  =========  =========  =========  ==========  =====  ====================
Run    Commit       Stage reached        WNS        TNS        Hold       Overflow    DRC    Area (um2)
=====  ===========  ===================  =========  =========  =========  ==========  =====  ====================
01     3db42a3      synthesis, E = 4     -1.184     -104.5     --         --          --     1,530,212
01     3db42a3      synthesis, E = 8     -1.059     -61.2      --         --          --     1,655,858
01     913a131      synthesis, E = 4     -1.038     --         --         --          --     1,575,777
01     f7f5b46      synthesis, E = 4     +0.020     0          --         --          --     1,522,738
02     b17907d      placement, trial     +0.689     0          -0.468     --          --     --
02 A   29e6d54      global route         +0.446     0          +0.060     76          --     --
02 C   29e6d54      global route         +0.366     0          +0.052     385         --     --
02 F   5a2cff2      global route         +0.465     0          +0.050     11          --     --
02 G   5a2cff2      detailed route       +0.092     0          +0.050     233         311    --
02 H1  5a2cff2      detailed route       --         --         --         11          0      --
02 J1  27bebc2      detailed route       +0.032     0          +0.051     396         0      --
02 J3  27bebc2      detailed route       +0.351     0          +0.051     108         0      --
02 J4  27bebc2      detailed route       +0.901     0          +0.050     996         0      --
04     41984fd      sign-off, GDS        +0.745     0          +0.045     430         0      827,796 placed
04     dcf67f0      sign-off, repeat     +0.745     0          +0.045     430         0      827,796 placed
05     98d96fa      sign-off, GDS        +0.081     0          +0.002     79          0      847,054 placed
05     d3e52e1      sign-off, repeat     +0.081     0          +0.002     79          0      847,054 placed
06 B   be819d6 +    global route         +0.663     0          +0.100     77          --     --
06 D   be819d6 +    sign-off timing      +1.260     0          +0.081     23          0      --
06 E   be819d6 +    sign-off timing      +1.261     0          +0.025     3           0      839,419 placed
06 E   be819d6 +    hold ECO, sign-off   +1.261     0          +0.084     3           0      840,922 placed
06     9700806      sign-off, GDS        +1.304     0          +0.069     7           0      840,791 placed
06     5799e0d      sign-off, GDS        +1.304     0          +0.113     7           0      852,151 placed
07     46bfb86      release 1.0          +1.304     0          +0.113     7           0      852,151 placed
08 A   0173acb +    sign-off timing      +0.597     0          +0.099     4           0      823,765 placed
08 B   0173acb +    sign-off timing      +0.133     0          +0.097     1           0      821,542 placed
08 C   0173acb +    sign-off timing      +1.054     0          +0.081     0           0      821,929 placed
08 D   0173acb +    sign-off timing      +1.072     0          +0.074     1           0      817,420 placed
08 E   0173acb +    sign-off timing      +0.929     0          +0.083     0           0      806,201 placed
08 F   0173acb +    sign-off timing      +0.749     0          +0.096     2           0      809,551 placed
08 G   0173acb +    sign-off timing      +0.939     0          +0.073     0           0      802,874 placed
08 H   0173acb +    sign-off timing      +1.424     0          +0.068     0           0      799,523 placed
08 I   0173acb +    sign-off timing      +1.424     0          +0.075     0           0      799,530 placed
08     1a37c36      sign-off, GDS        +1.424     0          +0.075     0           0      799,530 placed
08 K   82bd927 +    sign-off timing      +1.197     0          +0.101     1           0      804,866 placed
08 L   82bd927 +    sign-off timing      +1.424     0          +0.102     0           0      799,962 placed
08     0ae3967      sign-off, GDS        +1.424     0          +0.102     0           0      799,962 placed
08     9f9d161      release 1.1          +1.424     0          +0.102     0           0      799,962 placed
09     06091e8 +    ECO, sign-off part   +0.890     0          +0.108     --          0      801,350 placed
09     2ec9fc6      ECO, sign-off part   +1.379     0          +0.108     --          0      801,223 placed
09     18b93c5      ECO, sign-off, GDS   +1.379     0          +0.108     --          0      801,223 placed
09     5ea5dfa      release 1.2          +1.379     0          +0.108     --          0      801,223 placed
10 B   5149bad +    final layout         +1.480     0          +0.105     --          --     816,135 placed
10 F   b462fb0 +    final layout         +1.836     0          +0.115     --          --     803,164 placed
10 G   a6dd57a      final layout         +1.315     0          +0.113     --          --     802,253 placed
10     0063a9c      sign-off, GDS        +1.297     0          +0.087     5           0      802,253 placed
10     f880aa2      sign-off, GDS        +1.597     0          +0.091     2           0      801,030 placed
10     e4358f2      release 2.0          +1.597     0          +0.091     2           0      801,030 placed
11     bdb5465 +    metal trial, GDS     +0.974     0          +0.091     --          0      801,030 placed
11     f735cdb      metal trial, repeat  +0.974     0          +0.091     --          0      801,030 placed
12     41a7cdd      ECO, sign-off, GDS   +1.597     0          +0.091     --          0      801,030 placed
12     7f9cdac      release 2.1          +1.597     0          +0.091     --          0      801,030 placed
13 A   26056e2      final layout         +0.199     0          +0.108     1           --     --
13 B   26056e2 +    clock tree           --         --         --         --          --     --
13 C   26056e2 +    clock tree           --         --         --         --          --     --
13 D   2d1c751      sign-off timing      +0.293     0          +0.104     8           --     --
13 E   dd0f09c      sign-off timing      +0.552     0          +0.100     5           --     --
13 F   1ca0980      sign-off, GDS        +0.558     0          +0.085     2           0      800,903 placed
13 G   bcab0b6      sign-off timing      +0.702     0          +0.097     1           --     811,354 placed
13 H   53a1a57      sign-off timing      +0.644     0          +0.090     1           --     806,018 placed
13     53a1a57      sign-off, GDS        +0.644     0          +0.090     1           0      806,020 placed
13     faeaf5c      release 3.0          +0.644     0          +0.090     1           0      806,020 placed
14     6c82b71      synthesis, QHD       +0.190     --         --         --          --     1,995,475
14 A   6c82b71 +    placement, QHD       -0.212     -0.574     --         2           --     --
14 B   daa071f      placement, QHD       +0.089     0          --         1           --     779,728 placed
15     95f658a +    sign-off, QHD        +0.830     0          +0.100     1           0      812,956 placed
15     b4a6ab0      sign-off, QHD        +0.830     0          +0.100     1           0      812,956 placed
15     b4a6ab0      sign-off, FHD+       +0.644     0          +0.090     1           0      806,018 placed
16     dd86026      sign-off, FHD+       +0.642     0          +0.111     1           0      806,884 placed
16     dd86026      sign-off, QHD        +0.771     0          +0.111     1           0      813,149 placed
17     96d62e9      record, FHD+         +0.642     0          +0.111     1           0      806,884 placed
17     96d62e9      record, QHD          +0.771     0          +0.111     1           0      813,149 placed
17     e0cd9a5      release 4.0, FHD+    +0.642     0          +0.111     1           0      806,884 placed
17     e0cd9a5      release 4.0, QHD     +0.771     0          +0.111     1           0      813,149 placed
18 A   6d1cdc9 +    final, FHD+          +0.656     0          +0.054     --          0      806,162 placed
18 G   900f40c      sign-off, FHD+       +0.498     0          +0.050     --          0      798,030 placed
18 G   900f40c      sign-off, QHD        +0.774     0          +0.045     --          0      802,900 placed
18     0382adb      closing, FHD+        +0.492     0          +0.061     --          0      798,098 placed
18     0382adb      closing, QHD         +0.788     0          +0.060     --          0      802,830 placed
18 I   0382adb +    final, FHD+          +0.510     0          +0.068     --          0      798,628 placed
19     4d62e27      closing, FHD+        +0.589     0          +0.060     --          0      796,921 placed
19     4d62e27      closing, QHD         +0.791     0          +0.062     --          0      799,064 placed
19 B   3178b0f      sign-off, FHD+       +0.611     0          +0.062     --          0      798,910 placed
19 T   995bd88 +    final, FHD+          +0.524     0          +0.062     --          --     799,434 placed
19 T   995bd88 +    sign-off, QHD        +0.648     0          +0.065     --          0      799,497 placed
19     6041400      closing, FHD+        +0.589     0          +0.060     --          0      796,921 placed
19     6041400      closing, QHD         +0.648     0          +0.065     --          0      799,497 placed
20     59d5edd      closing, FHD+        +0.580     0          +0.062     --          0      797,514 placed
20     59d5edd      closing, QHD         +0.654     0          +0.060     --          0      799,880 placed
=====  ===========  ===================  =========  =========  =========  ==========  =====  ====================

The records:

- ``01_evaluator_count.rst``: trial synthesis over the evaluator count, and
  the RTL pipelining that followed.
- ``02_floorplan_routing.rst``: outline, channel and routing study.
- ``03_mutants.rst``: surviving mutants and the tests added for them.
- ``04_first_signoff.rst``: the first whole sign-off run on the frozen
  outline.
- ``05_review_fix.rst``: the pixel-input fix after the second review, and its
  sign-off run.
- ``06_closure.rst``: closure with the outline locked (hold in both modes,
  margins by path group, exceptions, the routing gate, the area by stage)
  and its sign-off run. Its variants B to E ran from working copies of
  commit be819d6 with the changes that the record names (marked +), and the
  global-route figures of B are the flow's own.
- ``07_release.rst``: the release 1.0 run, with its verdict, figures and
  hand-off views.
- ``08_recovery.rst``: power and area recovery for release 1.1 (power by
  part, clock gates and tree, placement buffers, hold cells, SRAM duty, the
  extra DRC rules) and its sign-off and release runs. Release 1.1 is commit
  9f9d161. Its variants A to I ran from working copies of commit 0173acb,
  and K and L from working copies of commit 82bd927, with the changes that
  the record names (marked +); their setup and hold are the sign-off
  command's figures from runs of the timing, power and clock checks alone.
- ``09_eco.rst``: STATUS bit 10 as a functional ECO on release 1.1's routed
  layout for release 1.2 (the patch's cells, the ECO stage, frozen figures,
  slack by path group, power, area, DRC and LVS before and after, tests,
  what failed on the way). Its first partial run ran from a working copy of
  commit 06091e8 with the buffer of the record's section 7 on the root of
  the ``scan_en`` tree (marked +); overflow is not measured in an
  incremental route.

- ``10_release_2_0.rst``: release 2.0, the function of release 1.2 laid out
  afresh with spare cells, planned ``scan_en`` and reset trees and shared
  SRAM tie cells (the spare plan against the layout, trees and ties before
  and after, slack by path group, power, area, DRC and LVS, variants and
  what failed on the way). Its variants ran from working copies of the
  commits named (marked +), with the flow's own setup and hold; the run of
  0063a9c was superseded when the pins were put back in release 1.1's
  places.

- ``11_metal_trial.rst``: release 1.2's change rebuilt from the spares of
  release 2.0 in metal only and signed off with a frozen table. It ran from
  a working copy of commit bdb5465 with the trial's files (marked +); the
  routing of the trial is incremental, so overflow is not measured.

- ``12_release_2_1.rst``: release 2.1, frame heights up to 2,520 rows made
  in metal only on the release 2.0 layout (the cone, the spare map with its
  wire budget and slack, sign-off of both configurations, slack by path
  group of both releases, the tests of the new heights and what failed on
  the way). Its routing is incremental, so overflow is not measured. The
  testbench work of that release is in ``03_mutants.rst``, section 7.

- ``13_release_3_0.rst``: release 3.0, the function of release 2.1 laid out
  afresh and closed at 140 MHz, signed off at 140 and 120 MHz on the same
  layout (the budget at 7.143 ns, the SRAM taps, the attempts, worst paths
  by group, the crosstalk fix of the reset trees and the comparison with
  release 2.1). Its rows give setup at 140 MHz. Attempt A and the rows
  marked sign-off timing give the flow's own hold for A and the sign-off
  command's figures from runs of its slack and electrical checks for D, E,
  G and H. Attempts B and C ran from working copies of commit 26056e2 with
  the tap code that the record names (marked +) and stopped at the clock
  tree. The run of F was a whole sign-off run that failed one check.

- ``14_qhd_trial.rst``: the QHD derivative ``thebe_fbc_qhd`` from a trial
  synthesis through placement (outline, row stack, corridor, pins, the
  placement attempts with slack by path group, congestion, constraints and
  checks). Its attempt A ran from a working copy of commit 6c82b71 with
  the derivative's first floorplan (marked +); its slack is the placement
  estimate at ideal clocks.

- ``15_qhd_first_pass.rst``: the derivative's first full pass to GDS and
  sign-off, the RTL freeze and the fixed outline, and both FHD+
  configurations signed off from the same sources (back end, trees, taps,
  crosstalk by stage, clock skew at the tree stage and with the sign-off
  extraction, figures against the goals). Its first pass ran from a working
  copy of commit 95f658a (marked +), whose sign-off failed on the
  testbench alone.

- ``16_closure_4_0.rst``: closure of all three configurations of release
  4.0: the clock trees on the sign-off extraction (the table of clock nets
  by class, the cut resistance of the flow's extraction, the clock balance
  stage and its attempts), the derivative's resets at full width, the
  bench time, the proofs of the argued mutant survivors, the second runs of
  two planted faults and the kit's extra DRC rules on the derivative. Its
  attempts ran from working copies of commit 7edf936 with the flow changes
  they name (marked +), and its closing figures come from ``make signoff``
  on a clean checkout of commit dd86026.

- ``17_release_4_0.rst``: release 4.0 of both macros: the record run
  (``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
  96d62e9) and the release run (``--release`` on a clean checkout of commit
  e0cd9a5, which records it) of all three configurations, the figures
  against the goals, the FHD+ layout against release 3.0, the read-back of
  both macros' hand-off views, the kit's extra DRC rules on both final GDS,
  the runs behind the results of the derivative's review findings, and what
  failed or went unchecked.

- ``18_power_4_1.rst``: power and area recovery of release 4.1 on both
  macros: release 4.0's power by part at each grade, the clocked and
  loading cycles of every clock gate and free-running register group, the
  causes with their estimated and measured savings, the trial layouts A to
  I (register enables, hold aims, synthesis effort, setup and recovery in
  the ECO, the clock balance), the proofs of the changed modules, the spares
  counted by clock within the wire budget, the first closing run of commit
  900f40c and its failing own scripts, and the closing record run of commit
  0382adb. Trials ran from working copies of the commit named (marked +);
  the layout figures of trials are the layout stage's own.
- ``19_repairs_4_1.rst``: the repairs of release 4.1 (the configuration
  crossing across a core reset, ``pix_ready`` with frames cut in their
  first row pairs, corner timing on the scaled extraction), the testbench
  runs that fail before them, the register-file slack on both readings, the
  proofs and planted faults, the first closing run of commit 4d62e27, the
  reverted clock balance of commit 3178b0f, the final DEF in connected
  order for the sign-off command's extraction, the derivative's placement
  and tree grid against the crosstalk estimate with its trial, and the
  closing record run of commit 6041400 with the hand-off read-back, the
  extra DRC rules, the seed 2 and 3 mutant draws and what failed or went
  unchecked.
- ``20_clock_skew_4_1.rst``: the clock skew and the flagged reset net of
  release 4.1: the balance stage's extraction against sign-off's, the trials
  of the balance, the clock trim stage, the cut of long reset nets in the
  hold ECO, and the closing record run of commit 59d5edd with what went
  unchecked.

``signoff.csv`` holds the figures that the sign-off command's record check
compares, those of ``thebe_fbc_140``, ``thebe_fbc`` and ``thebe_fbc_qhd``
written by the closing run of the clock skew repair on commit 59d5edd (run
20); those of the closing run of the repairs, on commit 6041400 (run 19),
stand at commit 476c843; those of its first closing run, on commit 4d62e27, stand at commit
a171410. Those of the recovery's closing run stand at commit 62cfcd5, those of
release 4.0 at commit e0cd9a5, and those of release 3.0
at commit faeaf5c. The figures of release 2.1's ECO
configuration stand at commit 7f9cdac, and the trial's at commit b25afa5.
