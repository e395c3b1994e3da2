.. ============================================================================
.. 08_recovery.rst : power and area recovery, release 1.1
.. ============================================================================

==============================================
Run 08: Power and Area Recovery, Release 1.1
==============================================

Release 1.1 recovers power and area on the design of release 1.0 (commit
46bfb86) with the same RTL, function, outline, clocks, modes and port
budgets. The testbench and its test inputs are those of release 1.0, and the
bench runs of ``design.json`` are unchanged, so power is measured on the
same workload run. The targets are goals of the sign-off configuration and
are derived in the Thebe-FBC Specification, section 9.7: power on the
workload at most 46.8 mW, cell area at most 809,500 um2 (each 5% below
release 1.0, rounded down), functional setup at the slow corner at least
+0.42 ns in every path group, and the 20 ps hold margin in both modes at
both corners. The goals were first set at 46.9 mW and 810,000 um2 and
rounded down after the review of the changes (RR-3).

The closure runs ran from working copies with the changes that section 7
names: A to J of commit 0173acb at four threads, K and L of commit 82bd927
at eight. The sign-off run of section 8 ran on a clean checkout of commit
0ae3967 at eight threads and gave the same figures as variant L. Power and
area of the variants come from ``signoff run --only
power,slack,clocks,electrical,placement`` on each variant's final layout,
and the cell counts by kind from ``make area-by-stage``.

1. Release 1.0 by Part
======================

``make power-breakdown`` sorts the sign-off command's power of each
instance (its ``power/instances.tsv``, the workload at the typical corner)
by part on the final database. Clock-tree cells are found by tracing the
clock nets from the ports through buffers, inverters and clock gates;
placement, repair, hold and port cells by the names that the layout tool
gives them; logic by unit, where a synthesized gate takes the unit of the
nearest register or SRAM that it feeds. Net switching power is counted at
the driving cell, so the switching of the clock pins of the registers is in
the clock-tree buffers' row. Release run of 46bfb86:

=====================================  ======  ===========  ========
Part                                   Cells   Area (um2)   Power mW
=====================================  ======  ===========  ========
Registers behind a clock gate          6,999   444,475      13.467
Registers, free-running                551     34,991       2.761
Clock-tree buffers                     4,117   37,366       9.686
Clock gates, synthesized               933     28,778       3.014
Clock gates, register-file entries     18      555          0.040
SRAM, each of 4 row SRAMs              1       150,102      2.836
SRAM, each of 2 packed-line SRAMs      1       150,102      1.752
Placement buffers                      6,511   45,841       2.051
Repair buffers (fanout, slew, length)  1,289   10,663       0.888
Hold cells                             2,217   20,310       0.136
Port buffers                           280     2,279        0.066
Tie cells                              1,244   9,028        0.000
Logic, coding core and evaluators      7,778   80,587       1.076
Logic, packer                          7,369   71,823       0.454
Logic, transform                       4,376   41,421       0.523
Logic, other units                     2,695   24,011       0.344
Total                                                       49.354
=====================================  ======  ===========  ========

Area by stage (``make area-by-stage``, um2 of standard cells):

===========  ======  =======  =======  ======  ======  =========  ======
Stage        Cells   Area     Logic    Clock   Hold    Placement  Repair
===========  ======  =======  =======  ======  ======  =========  ======
Synthesis    33,250  638,413  638,413  --      --      --         --
Scan swap    33,250  748,003  748,003  --      --      --         --
Placement    40,196  796,271  735,719  --      --      49,324     11,228
Clock tree   44,268  835,183  735,668  37,366  5,877   45,962     8,254
Routing      44,830  840,791  735,670  37,366  8,965   45,841     10,663
Hold ECO     46,381  852,151  735,670  37,366  20,310  45,841     10,663
===========  ======  =======  =======  ======  ======  =========  ======

The largest causes, read from the database:

1. The clock network, 12.74 mW. 933 synthesized gates served only 72
   enables: synthesis puts at most eight bits behind one gate, the Liberty
   fanout limit, so an enable of 418 bits came as 70 gates. Every gate
   clocks on each edge (3.23 uW each, 3.01 mW in all), and the tree builder
   put a root buffer and one to three leaf buffers behind each, 2,593
   buffers for 5,415 bits (2.8 per gate). The register-file entry gates
   (88 bits each) had 964 buffers behind them: with leaf clusters of at most
   60 um, their leaves drove one to four registers.
2. Placement buffers, 6,511 cells and 45,841 um2, put in by timing-driven
   placement while its placement was still rough (section 3).
3. Hold cells, 2,217 and 20,310 um2, of which the hold ECO added 1,551
   (section 4).
4. The registers' own clock pins, 16.2 mW in all (5.0 uW for a
   free-running register, 1.9 uW on average behind a gate, where the gates
   are open 32% of the cycles, weighted by bits). They follow from the RTL's
   enables and stay.
5. The SRAMs, 14.85 mW: every enable is an access that the data flow needs
   (section 5).

2. Clock Network
================

2.1 Gate Width and Merging
--------------------------

The 72 synthesized enables and the duty of their gates on the workload
(GCLK toggles over CLK toggles, from the sign-off activity) were read from
the netlist and the activity of the release run. The smallest set is 3
bits, the largest 418; by bits, 549 are open under 5% of the cycles, 1,654
under 20%, 2,034 under 50%, 760 under 90% and 418 (one enable) always.

A gate costs 3.23 uW and 31 um2 and saves 5.0 uW times the share of cycles
that it is closed for each bit behind it; without a gate each bit needs a
hold multiplexer (about 9 um2). By that count every set is worth its gate
at the smallest width that synthesis gates (3 bits at 61% open: 5.9 uW
saved against 3.2), so the smallest width stays at 3 bits, as synthesis
has it; a larger bar would have taken gates from four sets of 3 to 5 bits
and given each bit a multiplexer. The always-open enable of 418 bits saves
no power behind its nine merged gates (29 uW), but without them it would
need 418 multiplexers (3,800 um2), so it keeps its gates.

The scan stage now merges the gates that share a clock, an enable and a
test enable. Behind one gate for a whole enable (variant A) the ``clk``
latency rose from 1.84 to 2.20 ns, and
with placement left without its early repairs (variant B) to 2.47 ns; the
reset inputs, which take hold delay against the latency in the shift mode,
then left the ``hresetn`` recovery bound at +0.133 ns at sign-off. Merging
eight gates at a time in the order of their names, which mostly follows the
register bits, puts up to 64 bits behind one gate with one level of leaves
(variant C): 158 gates for 5,415 bits, latency 2.44 ns with the tree of
buffers alone, and the recovery bound back above +1 ns.

2.2 Leaves, Cells and Placement
-------------------------------

The merged gate stands where the placer puts it among its registers, which
the net to all of them pulls together. The leaves were the next cost: with
clusters of at most 60 um the gated bits hung on 2,147 leaf buffers (3.3
bits each, variant C). At 120 um (variant E) the leaves take close to the
eight pins that the fanout limit allows: 1,834 clock cells instead of 2,959
and 6,726 um2 less. The leaves keep the fanout of 8 that the Liberty sets
for clocks too, and the slew aim stays the tree builder's own (83.6 ps at
the registers, from the libraries), since the clock slew at the registers
stays well inside the clocks check's 150 ps at the typical corner: 65 ps in
E, 66 ps in release 1.1 (57 ps in 1.0).

A gate that drives its registers with no buffer between was weighed from
the Liberty. ``sg13g2_slgcp_1`` gives its GCLK a transition of 105 ps at
the typical corner and 163 ps at the slow one into 23.4 fF, which eight
register clock pins (2.9 fF each) load before any wire. Eight registers and
the wire of one cluster would take the edge to about 145 ps at the typical
corner, against the tree's aim of 84 ps and the clocks check's 150 ps; the
aim holds up to two or three registers close by. After the merge only two
gates serve four bits or fewer, so every gate keeps the tree builder's leaf
buffers.

With the gates merged, the tree builder kept to buffers alone (it reports
that these add 17% to the latency). Naming inverters and buffers as its
cells (variant H) took the ``clk`` latency from 2.26 to 1.80 ns, the clock
cells from 28,891 to 25,207 um2 and the clock power from 8.29 to 7.21 mW.
A smaller root cell for the gated trees (``sg13g2_buf_4``, variant F) made
the tree deeper (latency 2.64 ns) and larger, and was dropped.

2.3 Gain
--------

=======================================  ======  ===========  ==========  ========
Change (variant)                         Power   Clock power  Cell area   Clock
                                         (mW)    (mW)         (um2)       cells
=======================================  ======  ===========  ==========  ========
Release 1.0                              49.354  12.739       852,151     4,117
One gate per enable (A)                  43.918  7.701        823,765     3,012
Eight gates per merged gate (C)          45.148  8.742        821,929     2,959
Leaf clusters up to 120 um (E)           44.587  8.288        806,201     1,834
Inverters in the tree's cells (H)        43.581  7.211        799,523     2,207
=======================================  ======  ===========  ==========  ========

Variant C also holds the placement changes of section 3 (variant B and the
length limit), which moved power by +0.17 and +1.06 mW (B against A, C
against B) and area by -2,223 and +387 um2; section 7 gives every step.

3. Placement Buffers
====================

``scripts/buffer_nets.tcl`` follows each placement or repair buffer (or
inverter) up to the net it serves and sorts those nets by driver, span and
fanout. On release 1.0's placement (8,213 such cells: 6,937 from placement,
1,276 from repair), two nets span the legs of the L with thousands of
sinks and took 3,037 cells between them: ``scan_en`` (8,502 sinks, 1,617
cells) and the synchronized core reset (7,415 sinks, 1,420 cells). Of the
rest, 3,141 stood on other nets with a fanout over 8, 1,651 on nets of
fanout 8 or less, and 384 on the SRAM outputs (one each, to reach the
capture registers). The placer's log shows their source: timing-driven
placement ran repairs at overflows of 0.3 and 0.18, while the cells were
still heaped (slack of -5.8 ns at iteration 732); the first pass added
51,589 um2, and 49,865 um2 (7.1% of the cell area) stayed to the end. At
sign-off the design still had 1.3 ns of setup slack.

Placement now weights nets by timing but keeps none of those repairs, and
electrical repair after legalization sets no wire length limit: the repair
itself reports 1,472 um as the length below which a limit only adds delay,
and 800 um had buffered 425 nets for length alone. Each change was judged
at global route before detailed routing (A merges the gates, B keeps no
early repair, C sets no length limit and merges eight gates at a time):

=====================  ==========  ============  ============  ========  ========
Variant                Placement   Repair        Setup at      Hold at   Overflow
                       buffers     buffers       global route  GR        (derated)
=====================  ==========  ============  ============  ========  ========
Release 1.0            6,511       1,289         +1.060        -0.104    7
A                      6,245       1,091         +0.939        +0.014    4
B                      1,506       4,402         +0.620        -0.138    1
C                      1,971       3,698         +1.477        -0.051    0
I and L (1.1)          1,932       3,801         +1.218        -0.152    0
=====================  ==========  ============  ============  ========  ========

After legalization the repair of release 1.1 puts in 4,802 cells (46,151
um2), of which 3,173 serve the two large nets (``scan_en`` 1,631 for 7,727
sinks, the reset 1,542; the fanout limit of 8 alone needs at least 1,100
and 1,060), and 1,629 the other nets' slew, capacitance and fanout limits.
The clock-tree stage's timing repair adds 1,932 cells on paths that the
tree made late: 500 on the ``scan_en`` tree for its 2.0 ns budget against
the clock, 384 on the SRAM outputs (one each, to reach the capture
registers) and the rest on logic paths. Placement and repair cells on
the final layout fell from 7,800 (56,504 um2) to 5,733 (42,220 um2).

4. Hold Cells
=============

4.1 The ECO's Aim
-----------------

``make hold-correlation`` times each mode at the fast corner twice on the
final layout, with the layout's own extraction and with the sign-off
command's, and compares every endpoint that sign-off reads under 0.3 ns.
Sign-off forms its fast corner by scaling its nominal extraction by 0.88.
With the layout's nominal extraction the mean difference (flow minus
sign-off) was 4 to 6 ps; scaled by 0.88 as sign-off does, it is under 3 ps,
and the hold ECO now reads the layout's extraction scaled to each corner
(``scripts/corner_spef.py``, 1.12 at the slow corner). The largest
difference at an endpoint under 0.2 ns stays, with the scaled view:

======================  ===========  ==========  ==========
Layout                  Endpoints    Mean diff   Max diff
                        under 0.2    (ps)        (ps)
======================  ===========  ==========  ==========
Release 1.0             6,223        2.3         52.7
Variant A               7,062        2.3         48.5
Variant B               7,195        1.8         53.6
Variant C               6,903        2.7         71.5
Variant D               5,741        2.1         82.1
Variant E               5,867        2.1         38.7
Variant F               5,813        1.2         49.1
Variant G               5,937        2.2         41.2
Variant H and I         5,754        0.6         34.9
Release 1.1 (L)         5,738        0.6         34.9
======================  ===========  ==========  ==========

The largest differences are at endpoints near input ports (the pixel
input's skid entries in D), whose budgets count from the register nearest
the mean clock arrival, which each extraction picks for itself, and at scan
inputs. The ECO aims at the 20 ps margin plus the largest difference seen
on any layout of this job (82 ps) plus 10 ps for layouts not measured, so
115 ps (Specification, section 9.6); it had been 120 ps on the nominal view
from a 31 ps difference seen on one layout. Hold at the slow corner is above
0.3 ns on every layout and is not measured. A first aim of 95 ps on the
nominal view (20 ps plus the 74 ps then seen) left under 1 ps of headroom,
so the aim was derived again once every closure layout had been measured
with the scaled view.

4.2 Scan Paths at Their Cause
-----------------------------

Three of the five worst hold paths of run 06 ended at scan inputs. The
chains were stitched by location before the tree existed, so neighbours
hung on different leaves. The clock-tree stage now orders each chain again
leaf by leaf, nearest first, keeping its ports, its synchronizer pairs and
a usable last register, before any hold repair: leaf changes along the
chains fell from 5,327 to 2,464 (variant D), and with the wider leaves from
5,022 to 1,642 (final). The scan shift simulation of every chain passes on
the final netlist.

4.3 Padding
-----------

The hold ECO log showed 22 endpoints under the aim and 1,151 cells added:
the repair also padded endpoints that already met its margin. The tools'
make include now gives hold repair the option that mends only the missed
endpoints (variant G).

==========================================  ==========  ==========  =========
Variant                                     Hold cells  Area (um2)  Hold at
                                                                    sign-off
==========================================  ==========  ==========  =========
Release 1.0 (ECO aim 120 ps)                2,217       20,310      +0.113
C (ECO aim 85 ps)                           2,243       20,153      +0.081
D (chains by clock leaf)                    1,512       15,580      +0.074
E (leaf clusters up to 120 um)              1,053       11,255      +0.083
G (missed endpoints only)                   602         7,904       +0.073
I (ECO aim 95 ps, nominal view)             549         8,210       +0.075
L (ECO aim 115 ps, sign-off's corners)      603         8,638       +0.102
==========================================  ==========  ==========  =========

On the final layout the ECO read 0.057 ns on the scaled view, added 74
cells and reached 0.113 ns. Hold meets the specification's margin in both
modes at both corners: +0.102 ns at sign-off (a pixel input at the fast
corner; +0.104 ns in the shift mode), against +0.020 ns; removal +0.127 ns.
The correlation on that layout leaves 60 ps between the aim and the margin
plus its largest difference.

5. SRAMs
========

``make sram-duty`` reads each macro's enable and write duty from the
sign-off activity of the workload and sets it against the accesses that the
workload's 8,640 pixel pairs and 1,080 beats need (10,598 cycles):

===============  ======  ======  ======  =======  =========================
Macro            Enable  Write   Read    Needed   Enabled without an access
===============  ======  ======  ======  =======  =========================
Row SRAM, each   0.3057  0.1529  0.1529  1,620    0 cycles
Line SRAM, each  0.2038  0.1019  0.1019  1,080    0 cycles
===============  ======  ======  ======  =======  =========================

Every enable is a needed write or read, so no report gives a reason for an
RTL change and the RTL is unchanged. The SRAM power (14.85 mW) is the same
in both releases. The check was seen to fail on a copy of the activity with
one macro's enable duty raised to 0.4057 (1,060 cycles without an access),
and on a truncated activity file (an unparsed line).

6. DRC Rules
============

Every run of the main configuration leaves out the kit's extra DRC rules,
as the command does for any release over 10,000 cells. The extra rules ran
in runs of their own, ``make drc-extra`` (``signoff/thebe_fbc_extra_drc.toml``,
``--out build/signoff/drc_extra``):

=========================================  =========  ===========  =========
Layout                                     Rules run  Markers      Time
=========================================  =========  ===========  =========
Release 1.0 (release run of 46bfb86)       862        0            1,460 s
Variant I (sign-off run of 1a37c36)        862        0            1,434 s
Release 1.1 (sign-off run of 0ae3967)      862        0            1,279 s
=========================================  =========  ===========  =========

In each run every marker file of the deck, main and extra, was empty:

::

    PASS  drc          3 of 3 items passed, 1279 s
        gds/wires: 0 shapes of the database are missing from the GDS
        gds/cells: 0 cells differ between the GDS and the database
        deck: ran 862 KLayout rules; markers in build/signoff/drc_extra/drc

A run of the main configuration checks 590 rules (the main deck); the extra
rules bring it to 862, and none broke, so there was nothing to fix. Density rules were checked in neither, since the
block carries no metal fill; fill is the chip's (Thebe-FBC Integration
Notes, section 7).

7. Variants
===========

=====  ==================================================  ======  ========  ======  ======  ========
Var.   Change from the variant before                      Power   Area      Setup   Hold    Overflow
                                                           (mW)    (um2)     (ns)    (ns)
=====  ==================================================  ======  ========  ======  ======  ========
1.0    release 1.0                                         49.354  852,151   +1.268  +0.113  7
A      one clock gate per enable                           43.918  823,765   +0.597  +0.099  4
B      A, placement keeps no early repairs                 44.091  821,542   +0.133  +0.097  1
C      B, eight gates per merged gate, no length limit,    45.148  821,929   +1.054  +0.081  0
       ECO aim 85 ps
D      C, chains by clock leaf                             45.177  817,420   +1.072  +0.074  1
E      D, leaf clusters up to 120 um                       44.587  806,201   +0.929  +0.083  0
F      E, gated tree roots of ``sg13g2_buf_4``             44.948  809,551   +0.749  +0.096  2
G      E, hold repair on missed endpoints only             44.587  802,874   +0.939  +0.073  0
H      G, inverters among the tree's cells                 43.581  799,523   +1.424  +0.068  0
I      H, ECO aim 95 ps (commit 1a37c36)                   43.581  799,530   +1.424  +0.075  0
J      H, ECO aim 60 ps                                    --      --        --      --      0
K      I, gates merged by place after global placement,    44.529  804,866   +1.197  +0.101  1
       ECO at sign-off's corners, aim 115 ps
L      I, ECO at sign-off's corners, aim 115 ps (1.1)      43.582  799,962   +1.424  +0.102  0
=====  ==================================================  ======  ========  ======  ======  ========

Setup and hold are the sign-off command's; overflow is the count of gcell
edges over the derated capacity at global routing. Variant J's ECO added
no cell (the routed layout was at 0.079 ns, above its aim), so it was not
taken to sign-off. Variants K and L followed the review of the changes
(Thebe-FBC Design Review, RR-1 and RR-2).

Attempts that failed:

- One gate for a whole enable (A, B): deeper trees behind the gates raised
  the latency, and with it the hold delay on the reset inputs, which left
  the ``hresetn`` recovery bound at +0.133 ns (B), under the 0.42 ns bar.
- Placement without early repairs and with gates merged by enable (B)
  moved the buffers to the later repair (4,402 repair buffers) and saved
  only 2,223 um2 against A.
- A ``sg13g2_buf_4`` root for every tree (F) lengthened the trees and cost
  3,350 um2 and 0.36 mW against E.
- Gates merged by place after global placement (K), in answer to RR-1:
  the gates of one enable were split in halves across the longer side of
  their registers' spread until a part held at most eight gates within
  240 um, and each part kept one gate at the middle of its registers. The
  median spread of a gate's registers fell from 409 to 227 um, but 218
  gates against 158 took 1.0 mW more clock power, 5,300 um2 more area and
  0.23 ns of setup slack; merged before placement, a gate's net pulls its
  registers together, so that merge stays. In release 1.1, 9 of the 158
  merged gates have a register over 600 um away (7 of 218 in K).
- Shared tie cells at the SRAM pins: the 1,264 tie cells of the SRAMs'
  BIST, bit-mask and delay pins (9,166 um2) were merged after placement to
  one per eight neighbouring pins (1,242 -> 210), but the repairs of the
  clock-tree stage split them again, one per pin; the attempt was stopped
  there and the change taken out.

8. Release 1.1
==============

8.1 Sign-off Run
----------------

On a clean checkout of commit 0ae3967, with the locked limits beside it,
``make signoff SIGNOFF_FLAGS=--record`` rebuilt every stage to GDS and ended
with ``SIGNOFF PASS thebe_fbc: 29 passed`` (frozen, rebuilt, levels and faults
not applicable, record written), the goals 7 of 7 among them. The project's
own scripts passed after it: the floorplan check on the final DEF (58.1% of
the L), the scan shift through all nine chains in their new order, the
four-state reset simulation, the register-file report (1,584 of 1,584 flops
behind their entry gate), the area by stage, the path groups with the 0.42
ns bar (21 groups, all met), the exception cover, the power by part, the
SRAM duty and the hold correlation. ``make handoff-check`` on that checkout
read the views back at both corners (566 port slacks within 10 ps, worst
-5.8 ps slow and -3.2 ps fast) and caught all 11 planted faults.

::

    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=7.9996e+05 wire_length_um=2.9312e+06
    power_mw=43.582 period_ns=8.333 setup_slack_ns=1.4242 hold_slack_ns=0.10197
    timed_endpoints=54518 exceptions=17 excepted_endpoints=412 max_delays_ns=8
    SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

8.2 Release 1.0 and 1.1
-----------------------

Power by part on the workload (``make power-breakdown``, mW):

=====================================  ===========  ===========
Part                                   Release 1.0  Release 1.1
=====================================  ===========  ===========
Clock-tree buffers                     9.686        6.642
Clock gates                            3.054        0.569
Registers behind a gate                13.467       13.425
Registers, free-running                2.761        2.776
SRAMs (six)                            14.848       14.848
Placement and repair buffers           2.939        2.065
Hold cells                             0.136        0.083
Port buffers                           0.066        0.060
Logic                                  2.397        3.113
Total                                  49.354       43.582
=====================================  ===========  ===========

The logic rises by 0.72 mW because nets that placement buffers used to
drive are now driven by their own gates, and the clock-tree row includes
the switching of the registers' clock pins, which stays.

Area by stage and cell counts (``make area-by-stage``):

=================================  ===============  ===============
Stage or kind                      Release 1.0      Release 1.1
=================================  ===============  ===============
Synthesis (cells, um2)             33,250, 638,413  33,250, 638,413
After the scan stage               33,250, 748,003  32,475, 724,098
After placement                    40,196, 796,271  38,529, 779,749
After the clock tree               44,268, 835,183  40,658, 793,428
After routing                      44,830, 840,791  41,289, 799,515
Final (after the hold ECO)         46,381, 852,151  41,345, 799,962
Clock cells                        4,117, 37,366    2,207, 25,207
Clock gates                        951              176
Placement and repair cells         7,800, 56,504    5,733, 42,220
Hold cells                         2,217, 20,310    603, 8,638
Share of the L                     59.8%            58.1%
=================================  ===============  ===============

Worst slack by path group, functional mode (``make path-groups``, ns):

==========================  ==========  ==========  ==========  ==========
Group                       1.0 setup   1.1 setup   1.0 hold    1.1 hold
                            slow        slow        fast        fast
==========================  ==========  ==========  ==========  ==========
clk register to register    1.357       1.550       0.125       0.108
hclk register to register   12.977      12.637      0.113       0.113
pixel in                    3.189       2.989       0.182       0.102
pixel out                   3.819       3.931       0.158       0.150
frame memory in             2.439       2.622       0.168       0.124
frame memory out            2.468       2.489       0.199       0.163
AHB in                      5.318       5.385       0.125       0.111
AHB out                     8.091       8.126       0.102       0.108
test in                     2.470       1.965       0.143       0.115
test out                    4.245       3.286       0.149       0.187
clock and reset in          13.135      13.467      0.165       0.167
clk to hclk bound           2.870       2.462       --          --
hclk to clk bound           1.268       1.454       --          --
rst_n bound                 7.043       7.154       --          --
hresetn bound               1.268       1.454       --          --
clk recovery, removal       2.050       1.750       0.362       0.316
hclk recovery, removal      13.135      13.467      0.165       0.167
clk clock gating            2.291       1.965       0.261       0.262
hclk clock gating           15.494      15.590      0.258       0.308
SRAM inputs                 2.415       2.154       0.200       0.215
SRAM outputs                1.295       1.424       1.673       1.731
==========================  ==========  ==========  ==========  ==========

Global routing: no gcell edge over the full capacity in either release;
over the derated capacity, 7 edges in 1.0 and none in 1.1. Detailed
routing left no marker in either.

8.3 Release Run
---------------

Release 1.1 is commit 9f9d161, which records the sign-off run of 8.1. On a
clean checkout of it, with the locked limits beside it, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt every stage and gave the same figures,
and the own scripts passed after it. The release leaves out the kit's extra
DRC rules, as the command does at this size; section 6 ran them on the same
layout. ``make handoff-check`` then read the views back at both corners
(566 port slacks within 10 ps of flat timing) and caught all 11 planted
faults.

::

    PASS  drc          3 of 3 items passed, 587 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... cell_area_um2=7.9996e+05 wire_length_um=2.9312e+06
    power_mw=43.582 period_ns=8.333 setup_slack_ns=1.4242 hold_slack_ns=0.10197
    SIGNOFF PASS thebe_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults

9. Checks Seen to Fail
======================

Each check that this job added was run once on a bad input and failed:

===========================  =====================================================
Check                        Bad input and result
===========================  =====================================================
``make path-groups`` bar     bar set to 1.5 ns on release 1.0's tables: 4 groups
                             below, exit 1
``make sram-duty``           one enable duty raised to 0.4057: 1,060 cycles
                             without an access, exit 1
``make sram-duty``           activity file cut short: unparsed line, exit 1
``make hold-correlation``    aim of 50 ps on the final layout's lists: -4.9 ps of
                             headroom, exit 1
``make hold-correlation``    release 1.0's two lists swapped: 5,186 endpoints missing
                             from the flow's list, exit 1
``make power-breakdown``     instance names with escapes compared as written:
                             7,466 instances not in the database, error
===========================  =====================================================

