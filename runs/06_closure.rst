.. ============================================================================
.. 06_closure.rst : closure with the outline locked
.. ============================================================================

=======================================
Run 06: Closure with the Outline Locked
=======================================

1. Outline
==========

The outline fixed at RTL freeze is now a locked goal, ``die_area_um2`` at
most 3,906,000 (the 2,000 x 1,953 um box around the L). The layout keeps
that box, and the sign-off run of section 9 measured 3,906,000 um2 and passed
the goal.

2. Liberty Views
================

While the path groups of section 5 were compared with the sign-off figures of
run 05, two slacks disagreed in sign: the ``scan_en`` bound read -0.042 ns
and the ``rst_n`` removal in shift -0.031 ns, where sign-off had +0.081 and
+0.002 ns. The layout stages read the kit's own Liberty (revision 0.1.4),
while sign-off times with the platform's copies (revision 0.1.3) that stand
beside the abstracts the flow already used. With the platform's views the
same script gave +0.082 and +0.002 ns. Every stage, the reports and the
hand-off check now read the platform's views, so the flow's slack predicts
sign-off. Synthesis still maps with the kit's slow view, and its netlist is
unchanged by this.

3. Hold in Both Modes
=====================

3.1 Cause
---------

Every layout stage loaded the functional constraints only, so hold repair
never saw the shift mode, in which ``scan_mode`` bypasses both reset
synchronizers and ``rst_n`` reaches the first synchronizer stage straight
from its port. Run 05 left that removal check at +0.002 ns at the fast
corner.

A second cause was found on the way. The port budgets count from the
register nearest the mean clock arrival, which the constraints pick when
they are read. The stages read them before any parasitics were estimated, so
they picked another register than sign-off does, and the flow's port hold
could read 70 ps better than sign-off's (``pix_data[18]`` at +0.031 ns in
sign-off while the flow had repaired it to +0.100 ns).

3.2 Fix
-------

From the clock tree on, every stage loads the shift constraints as a second
mode beside the functional one, with a slow and a fast scene each, so that
``repair_timing`` repairs hold in four scenes at once. The constraints are
read again whenever the parasitics change (after the tree, after global
routing and after extraction).

The hold margin is derived in the Thebe-FBC Specification, section 9.6: 20
ps at sign-off in both modes at both corners, made of the model's tolerance
at the block's ports (10 ps) and an allowance for the chip's clock drivers
(10 ps). The flow aims higher because detailed routing and the minimum-RC
extraction of sign-off take time from the worst endpoints: 50 ps after the
tree and 100 ps on the global routes. A new stage, ``8_eco``, times the
routed layout on its extraction in all four scenes and, if any hold is under
120 ps, repairs it there and routes the touched nets again. The 120 ps are
the global-route aim and 20 ps for the sign-off extraction at minimum RC,
which read up to 31 ps less than the layout's own on variant E below.

3.3 Results
-----------

The table below compares the sign-off slack of run 05 (commit d3e52e1) with
the first sign-off of this work (commit 9700806, ECO aim 60 ps) and the final
one (commit 5799e0d, ECO aim 120 ps), in ns.

==============================  ==========  ==========  ==========
Check                           d3e52e1     9700806     5799e0d
==============================  ==========  ==========  ==========
Setup, func, slow               +0.081      +1.304      +1.304
Recovery, func, slow            +0.642      +1.467      +1.268
Hold, func, slow                +0.349      +0.259      +0.402
Hold, func, fast                +0.093      +0.069      +0.113
Removal, func, fast             +0.117      +0.111      +0.165
Hold, shift, slow               +0.349      +0.259      +0.402
Removal, shift, slow            +0.084      +0.534      +0.535
Hold, shift, fast               +0.093      +0.069      +0.113
Removal, shift, fast            +0.002      +0.111      +0.165
==============================  ==========  ==========  ==========

At an ECO aim of 60 ps the stage found +0.086 ns on the routed layout of
9700806 and left it, and sign-off read +0.069 ns of functional hold at the
fast corner, 24 ps below run 05, on the port path from ``scan_in[1]`` to a
scan input of evaluator 0. Hold repair only adds delay to short paths, so
repairing the shift mode beside the functional one cannot take hold slack
from the functional mode; the loss came with the new layout and the routes
that detailed routing gave it. At 120 ps the stage added or resized 1,565
cells and routed 2,938 nets again with no router violation, and hold in both
modes at both corners became at least +0.113 ns, above run 05's +0.093 ns.
Functional setup stayed at +1.304 ns (1.22 ns more than run 05). The
sign-off command's setup figure is now +1.268 ns, the recovery of the fabric
reset synchronizer from ``hresetn`` under its 8.0 ns bound. It lost 0.2 ns
to the hold cells that the ECO put on ``hresetn``, whose removal rose from
+0.111 to +0.165 ns.

.. code-block:: text

   hold ECO: worst hold 0.086 ns on the routed layout, target 0.120 ns
   hold ECO: 1565 cells added or resized, 2938 nets routed again
   hold ECO: worst hold 0.086 ns before, 0.118 ns after

The stage was first exercised on variant E, whose routed layout read
+0.056 ns at an aim of 60 ps: it added or resized 207 cells, routed 379 nets
again, and raised sign-off hold from +0.025 to +0.084 ns, with setup
unchanged at +1.261 ns and the routing check clean.

4. Scan Enable at 120 MHz
=========================

The specification gives the test group a 2.0 ns budget in the functional
mode, and the shift mode holds ``scan_en`` at 1, so only the functional mode
times its change between shift and capture. ``scan_en`` therefore keeps its
2.0 ns budget at 120 MHz against ``clk``, which clocks eight of the nine
chains. Its second budget against ``hclk`` was dropped: it made every ``clk``
flop's scan enable a crossing endpoint (8,362 of them). The arrival at chain
8 on ``hclk`` is bounded at 8.0 ns as a crossing, which is tighter than a
2.0 ns budget against ``hclk`` (17.4 ns left) would be. The reason stands in
the functional SDC. No budget was loosened.

5. Margins by Path Group
========================

``make path-groups`` times the final layout one mode and corner per session
with the sign-off parasitics. The table below is its output for run 06, in
ns. Recovery groups give recovery in the setup row and removal in the hold
row, and paths under a ``set_max_delay`` count in the bound groups only.

===========================  =====  =========  =========  ==========  ==========
Group                        Check  func slow  func fast  shift slow  shift fast
===========================  =====  =========  =========  ==========  ==========
clk register to register     setup  1.357      5.528      33.024      37.195
\                            hold   0.402      0.125      0.402       0.125
hclk register to register    setup  12.977     16.783     32.977      36.783
\                            hold   1.102      0.113      1.102       0.113
Pixel in                     setup  3.189      4.115      28.150      29.080
\                            hold   0.590      0.182      0.594       0.184
Pixel out                    setup  3.819      4.422      28.738      29.369
\                            hold   0.552      0.158      0.590       0.174
Frame memory in              setup  2.439      3.343      28.301      29.208
\                            hold   0.616      0.168      0.621       0.170
Frame memory out             setup  2.468      3.332      28.428      29.237
\                            hold   0.558      0.199      0.486       0.170
AHB in                       setup  5.318      8.423      24.318      27.423
\                            hold   1.125      0.125      1.125       0.125
AHB out                      setup  8.091      9.476      27.091      28.476
\                            hold   1.107      0.102      1.107       0.102
Test in                      setup  2.470      4.616      27.126      28.469
\                            hold   0.487      0.143      0.546       0.143
Test out                     setup  4.245      5.404      27.120      28.485
\                            hold   0.533      0.149      0.533       0.149
Clock and reset in           setup  13.135     15.677     23.225      27.035
\                            hold   1.304      0.165      0.535       0.165
clk to hclk bound            setup  2.870      4.633      6.902       7.597
hclk to clk bound            setup  1.268      4.076      7.162       7.677
rst_n bound                  setup  7.043      7.632      no path     no path
hresetn bound                setup  1.268      4.076      no path     no path
clk recovery, removal        setup  2.050      5.714      23.225      27.183
\                            hold   0.946      0.362      0.535       0.175
hclk recovery, removal       setup  13.135     15.677     23.731      27.035
\                            hold   1.304      0.165      1.304       0.165
clk clock gating             setup  2.291      4.616      33.958      37.619
\                            hold   0.689      0.261      0.764       0.274
hclk clock gating            setup  15.494     17.863     35.494      37.863
\                            hold   1.483      0.258      1.483       0.258
SRAM inputs                  setup  2.415      5.951      34.082      37.618
\                            hold   0.592      0.200      0.592       0.200
SRAM outputs                 setup  1.295      5.585      32.962      37.252
\                            hold   4.917      1.673      4.917       1.673
===========================  =====  =========  =========  ==========  ==========

The bounds have no hold check (``set_false_path -hold``), and ``scan_mode``
has no path in either mode, being held by case analysis. The paths of the
functional mode at the slow corner, where setup binds, are the following.

.. code-block:: text

   clk register to register   setup  1.357  u_code_core.u_packer.rd2_addr[1]/Q     u_code_core.u_packer.in_low[27]/D
   SRAM outputs               setup  1.295  u_line_store.u_line_sram_0.u_macro/A_DOUT[6]  u_line_store.line_capture_q[6]/D
   hclk to clk bound          setup  1.268  hresetn                                 u_fabric_reset_sync.stage2_q/RESET_B
   test in                    setup  2.470  scan_en                                 clockgate$_160/SCE
   clk to hclk bound          setup  2.870  scan_en                                 u_cdc.held_height_q[11]/SCE

and at the fast corner, where hold binds:

.. code-block:: text

   AHB out                    hold   0.102  u_ahb_regs.hrdata_q[11]/Q               ahb_hrdata[11]
   hclk register to register  hold   0.113  u_ahb_regs.hrdata_q[30]/Q               u_ahb_regs.hrdata_q[31]/SCD
   clk register to register   hold   0.125  u_code_core.u_regfile.gen_entry[1].entry_q[14]/Q  u_code_core.u_regfile.gen_entry[5].entry_q[14]/SCD
   test in                    hold   0.143  scan_in[1]                              u_code_core.gen_eval[0].u_eval.in_mask_lh[4]/SCD
   hclk recovery, removal     hold   0.165  hresetn                                 u_cdc.frame_err_ack_q/RESET_B

The core clock's own margin is +1.357 ns of setup between ``clk`` registers
and +1.295 ns from the SRAM outputs, against the sign-off command's single
figure of +1.268 ns (the recovery of the fabric reset synchronizer under its
8.0 ns bound; its setup item is +1.304 ns on an SRAM output path). The
reports time the groups with the sign-off command's parasitics, in sessions
of their own, and read up to 9 ps apart from its items. The README's target table takes the group figure and
gives the command's beside it.

6. Exceptions
=============

Run 05 counted 14 exceptions over both modes and 46,858 excepted endpoints
of 56,843 timed ones. ``make exception-cover`` lists what each covered, as
the table below gives (endpoints summed over each exception, as sign-off
counts them).

==================================================================  =========
Exception of run 05                                                 Endpoints
==================================================================  =========
func: ``set_max_delay`` and hold false path from ``rst_n``          7,417 each
func: ``set_max_delay`` and hold false path from ``scan_mode``      7,428 each
func: ``set_max_delay`` and hold false path ``clk`` to ``hclk``     145 each
func: ``set_max_delay`` and hold false path ``hclk`` to ``clk``     8,405 each
shift: four register-crossing bounds                                6, 6, 28, 28
shift: case analysis of ``scan_mode`` and ``scan_en``               not summed
==================================================================  =========

In the functional mode ``scan_mode`` was not held, so ``rst_n`` and
``scan_mode`` reached the clear of every ``clk`` flop through the reset
bypass, and the ``hclk`` budget of ``scan_en`` made every scan enable in the
``clk`` domain a crossing endpoint. Each exception now covers only the paths
its reason names:

==================================================================  =========
Exception of run 06                                                 Endpoints
==================================================================  =========
func: case analysis of ``scan_mode`` at 0                           not summed
func: bound and hold false path, ``rst_n`` to the core reset        2 each
synchronizer's clears
func: bound and hold false path, ``hresetn`` to the fabric reset    2 each
synchronizer's clears
func: bound and hold false path, ``clk`` to the first stages of     6 each
the ``hclk`` synchronizers
func: bound and hold false path, ``hclk`` to the first stages of    28 each
the ``clk`` synchronizers and the configuration copy
func: bound and hold false path, ``scan_en`` to ``hclk``            139 each
shift: the four register-crossing bounds, narrowed the same way     6, 6, 28, 28
shift: case analysis of ``scan_mode`` and ``scan_en``               not summed
==================================================================  =========

The count of exceptions rose from 14 to 17 and the excepted endpoints fell
from 46,858 to 422 (sign-off's own figures, the same in runs 9700806 and
5799e0d). Synthesis still bounds the
crossings by clock pairs, because its register names differ from the mapped
flops', and its netlist is the same as before.

7. Global Routing
=================

7.1 Cause
---------

Run 05 counted 79 gcell edges over the derated capacity at the west mouth of
the lower row channel, 54 of them short of real tracks. A TopMetal1 strap
pair stood at x = 228 to 240 um, inside the mouth (x = 185 to 245 um). Each
pair drops a via stack to every Metal1 rail beneath it, which takes about a
fifth of the horizontal tracks along the pair, exactly where every wire of
the channel turns south. With the pairs moved to an offset of 60 um (first
VSS strap at x = 70 um) no edge was short of real tracks, but 23 to 77 edges
stayed over the derated capacity at the same mouth (variants B and D): both
lower SRAMs faced the channel, and all of their capture outputs, write data
and controls, about 26 wires on each 7.2 um edge against 21 to 23 derated
tracks, left through it.

7.2 Fix
-------

``u_row_sram_3`` now stands R0 with its pins facing south, to the transform
at the north edge of the south leg, which reads it. Its capture registers sit
in a region below its pin edge, and its clock has a tap of its own. Only
``u_row_sram_2`` faces the lower channel. The floorplan check now asks that
each SRAM's pin edge face at least 80 um of rows, and the floorplan stops if
a strap pair stands in a channel mouth.

The stage is gated on a global route on the full track capacity, which must
have no edge over it. The derated route, whose guides the detailed router
follows, is reported. Its few remaining edges lie where the pixel column
meets the south leg under the strap pair at x = 170 to 180 um, whose via
stacks take most of the vertical tracks there, and every one has free tracks.

7.3 Results
-----------

The variants below were run from the same netlist, with the stage's report
lines. Variants A to E ran from working copies, and the last two rows from
commits.

=====================================  ===========  ============  ============
Variant                                Edges over   Short of      Detailed
                                       derated      real tracks   route
=====================================  ===========  ============  ============
Run 05 (strap pair in the mouth)       79           54            0 markers
B: straps at 60 um                     77           0             not run
D: B, narrower exceptions              23           0             0 markers
E: D, ``u_row_sram_3`` facing south    3            0             0 markers
9700806 (E, SRAM taps aim 1.0 ns)      7            0             0 markers
5799e0d (the same, ECO aim 120 ps)     7            0             0 markers
=====================================  ===========  ============  ============

.. code-block:: text

   global route: 0 gcell edges over the full capacity
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   global route: 7 gcell edges over the derated capacity

Two other changes were tried at global route and not kept. Less derating
(Metal3 0.20 and Metal5 0.10, or Metal3 0.15 and Metal5 0.05) left 17 and 2
edges over on variant B and only hides the mouth. Placement without the
timing-driven repair buffers (variant A) left 479 edges over and 220 short of
real tracks.

8. Area by Stage
================

``make area-by-stage`` counts the cells of each stage database by the prefix
that each repair gives its cells. The table below gives the figures of
commit 5799e0d, with the standard-cell area in um2 and the SRAMs, fillers and
taps aside.

============  ======  =======  ========  ========  =======  ========  ======  =====
Stage         Cells   Area     Logic     Setup     Design   Clock     Hold    Port
============  ======  =======  ========  ========  =======  ========  ======  =====
Synthesis     33,250  638,413  638,413   --        --       --        --      --
Scan swap     33,250  748,003  748,003   --        --       --        --      --
Placement     40,196  796,271  735,719   49,324    11,228   --        --      --
Clock tree    44,268  835,183  735,668   45,962    8,254    37,366    5,877   2,056
Routing       44,830  840,791  735,670   45,841    10,663   37,366    8,965   2,264
Hold ECO      46,381  852,151  735,670   45,841    10,663   37,366    20,310  2,279
============  ======  =======  ========  ========  =======  ========  ======  =====

Each step, with its cause:

* Scan swap, +109,590 um2: every one of the 7,550 flops becomes a scan flop.
* Placement, +48,268 um2: timing-driven placement adds 6,937 buffers
  (49,324 um2) and drops 1,267 of synthesis's, and repair adds 1,276 more for
  fanout above 8, slew and long wires. Without the placement buffers
  (variant A), repair added 5,698 buffers for the same limits, the area
  ended 18,000 um2 higher and global routing overflowed, so they are needed.
* Clock tree, +38,912 um2: 4,117 clock cells (37,366 um2). The tree puts one
  driver behind each of the 951 clock gates, since ``sg13g2_slgcp_1`` drives
  weakly, and about 1,000 leaf buffers for 7,550 sinks at a fanout of 8.
  Port buffers take 2,056 um2.
* Hold: 666 cells (8,965 um2) after routing, against 957 (11,895 um2) in run
  05, and 2,217 cells (20,310 um2) after the ECO, which buys the 44 ps of
  functional hold of section 3.3. None drives an SRAM input. With the SRAM
  taps aimed 0.8 ns ahead (variant E) the two lower row SRAMs landed 0.75 and
  0.58 ns ahead at the slow corner and took 83 hold cells on 49 inputs; at
  1.0 ns none.

The final layout uses 852,151 um2 of cells, 59.8% of the L with the SRAMs,
against 847,054 um2 and 59.7% in run 05. The floorplan check's window ends
at 60%, so the ECO's aim leaves little room for more.

9. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
9700806 and again on one of commit 5799e0d, each with the locked limits
beside it. The second ended as below, and the project's scripts passed after
it (floorplan check on the final layout, scan shift through all 9 chains,
four-state reset simulation, register-file report, area by stage, path
groups and exception coverage). Its record is ``runs/signoff.csv``.

.. code-block:: text

   figures: bench_block_cycles=8 ... synth_cells=33250 die_area_um2=3.906e+06
            cell_area_um2=8.5215e+05 wire_length_um=3.0253e+06 power_mw=49.354
            period_ns=8.333 setup_slack_ns=1.2685 hold_slack_ns=0.11297
            timed_endpoints=56843 exceptions=17 excepted_endpoints=422 max_delays_ns=8
   SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static IR drop is 0.149% (VSS) and 0.063% (VDD), power 49.35 mW on the
workload, and the router, DRC and LVS report no violation.

10. Unchecked
=============

The variants A to E ran from working copies, not commits, and only the
sign-off checks named for each were run on them. The 31 ps loss that sets
the ECO aim was seen on one layout. The derated global route still has 7
edges over at the legs' junction. The layout uses 59.8% of the L, close to
the 60% end of the floorplan check's window.
