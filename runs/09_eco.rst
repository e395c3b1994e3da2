.. ============================================================================
.. 09_eco.rst : STATUS bit 10 as a functional ECO, release 1.2
.. ============================================================================

======================================================
Run 09: STATUS Bit 10 as a Functional ECO, Release 1.2
======================================================

Release 1.2 adds STATUS bit 10, the input stall (Thebe-FBC Specification,
section 4.4), to the routed layout of release 1.1 (commit 9f9d161). The RTL,
constraints, testbench, test inputs and layout scripts of release 1.1 are
unchanged, so ``make`` rebuilds its final database, and the change is three
patches in ``eco/`` that ``make`` applies to a copy under ``build/eco/src``.
The ECO is the scripted stage ``flow/functional_eco.tcl`` on that database,
followed by the flow's finishing stage, and it is signed off by
``signoff/thebe_fbc_eco.toml`` with a ``[frozen]`` table, the goals of
release 1.1 and its own bounds (specification, section 14).

The figures below come from ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 18b93c5 at eight threads (section 8), which
rebuilt release 1.1 and the ECO and signed off both, unless a section names
another run.

1. The Patch's Synthesized Cells
================================

The patched RTL is synthesized with the release's script (33,257 cells
against 33,256). ``scripts/eco_cones.py`` compares the two netlists: 10 new
registers, and 1 released register whose cone reaches one of them
(``u_ahb_regs.hrdata_q[10]``). Synthesis mapped the cones of 2,806 other
registers differently, for the same function; the layout keeps its own,
which the equivalence check proves equal to the new netlist. The copied
cones hold 42 cells down to 26 nets that the released netlist has, matched
by structure through buffers (``build/eco/layout/cones.rpt``):

==================  =====  ==================  =====
Cell                Count  Cell                Count
==================  =====  ==================  =====
sg13g2_inv_1        7      sg13g2_nor4_1       3
sg13g2_nand2_1      5      sg13g2_a21o_1       2
sg13g2_nand3_1      5      sg13g2_and2_1       2
sg13g2_nor2_1       5      sg13g2_nor2b_1      2
sg13g2_nor3_1       4      7 others, one each  7
==================  =====  ==================  =====

Most of the cone cells (34) form the read data of bit 10, which synthesis
mapped anew with the address decode, so the released read data of bit 10
(three gates, ``_27044_`` to ``_27046_``) drives nothing afterwards and is
removed.

2. The ECO Stage
================

``flow/functional_eco.tcl`` loads release 1.1's final database with its
extraction scaled to the corners, removes the filler cells and locks every
released cell, and its report (``build/eco/layout/reports/eco_changes.txt``)
gives each step. The steps and their results are given in the table below.

============================  ===============================================================
Step                          Result
============================  ===============================================================
Cones copied                  10 scan registers and 42 cells; ``hrdata_q[10]`` takes the new
                              data net; ``_27044_`` to ``_27046_`` removed
Placement                     The 52 cells legalized with every released cell locked; none
                              moved. The read data of bit 10 sits in the full AHB corner of
                              the south edge, and its cells stand up to 146 um from where
                              their nets pull them.
Loads on released nets        Nearest copy with room: 25 of 26; one buffer
                              (``eco_buffer_1``) where no copy of ``_02206_`` had room
Clock                         Each register on an ungated leaf of its clock with room,
                              9 to 80 um from the leaf's sinks (``clknet_leaf_5``, ``10``
                              of ``hclk``; ``123``, ``136``, ``138`` of ``clk``)
Scan                          8 insertions, all after a register of the same leaf: chains 1,
                              5, 6 and 8 grow by 1, 2, 3 and 4
Hold, first round             Worst fast hold 0.113 ns at the start (both modes); 19 cells
                              (9 dlygate4sd3, 2 dlygate4sd2, 1 dlygate4sd1, 7 buf_1)
Routing                       125 nets routed again, no router violation
Hold, second round            0.074 ns on the ECO's own extraction, 3 cells added or
                              resized, 0.116 ns after
Finishing                     0 antenna violations; rows filled again
============================  ===============================================================

Slack in ns of the stage's own view, from its reports:

==============  ========  ==================  ====================
Stage           Setup     Hold, fast (func)   Hold, fast (shift)
==============  ========  ==================  ====================
Start           +1.379    +0.113              +0.113
Routed          +1.379    +0.074              +0.074
After round 2   +1.363    +0.116              +0.116
Final           +1.370    +0.114              +0.114
==============  ========  ==================  ====================


3. Frozen Figures
=================

The sign-off command's ``frozen`` check compares the ECO's final DEF with
release 1.1's, rebuilt in the same run. It passed all seven items (ports,
pins, pin order, outline, placement and clock tree, with the thirteen
exceptions of section 14.2, and the netlist figures). Its figures against
the bounds of specification section 14.3 are given below.

=================  =======  =====  ===========================================================
Figure             ECO      Bound  Contents
=================  =======  =====  ===========================================================
``cells_added``    75       130    52 of the patch, 1 buffer, 22 of the two hold rounds
``cells_removed``  3        --     ``_27044_`` to ``_27046_``, listed under the exceptions
``cells_resized``  0        --
``cells_moved``    0        0
``nets_rerouted``  184      320    125 routed again by the stage, the second round's and the
                                   neighbours that the router repaired
=================  =======  =====  ===========================================================

Filler cells are not counted by the check. The bound on ``cells_added``
allowed 41 hold cells and 36 buffers, and the stage took 22 and 1.


4. Slack by Path Group
======================

``make path-groups`` on release 1.1 and on the ECO, both from the sign-off
run's extraction, gives the worst slack of each group in ns: setup in the
functional mode at the slow corner and hold (removal for the recovery
groups) at the fast corner.

==========================  =========  =========  =========  =========
Group                       Setup 1.1  Setup 1.2  Hold 1.1   Hold 1.2
==========================  =========  =========  =========  =========
clk register to register    1.550      1.550      0.108      0.108
hclk register to register   12.637     12.438     0.113      0.112
pixel in                    2.989      2.750      0.102      0.197
pixel out                   3.931      3.525      0.150      0.258
frame memory in             2.622      2.622      0.124      0.124
frame memory out            2.489      2.477      0.163      0.146
AHB in                      5.385      3.367      0.111      0.118
AHB out                     8.126      8.118      0.108      0.114
test in                     1.965      1.964      0.115      0.115
test out                    3.286      3.286      0.187      0.182
clock and reset in          13.467     13.393     0.167      0.159
clk to hclk bound           2.462      2.388      --         --
hclk to clk bound           1.454      1.379      --         --
rst_n bound                 7.154      7.174      --         --
scan_mode bound             --         --         --         --
hresetn bound               1.454      1.379      --         --
clk recovery, removal       1.750      1.624      0.316      0.354
hclk recovery, removal      13.467     13.393     0.167      0.159
clk clock gating            1.965      1.964      0.262      0.262
hclk clock gating           15.590     15.289     0.308      0.311
SRAM inputs                 2.154      2.153      0.215      0.215
SRAM outputs                1.424      1.424      1.731      1.731
==========================  =========  =========  =========  =========

Every group keeps the bar of +0.42 ns (``make path-groups``: 21 groups,
all met). The groups that the new paths join lose setup and keep well
clear of the bar: pixel in (``pix_valid`` to the event register, 2.989 to
2.750 ns), pixel out (``pix_ready``'s register gains the load of the stall
logic, 3.931 to 3.525 ns) and AHB in (the address into bit 10's read data
from the far corner, 5.385 to 3.367 ns). The worst figure, the ``hresetn``
bound into the fabric reset synchronizer (1.454 to 1.379 ns), lost 0.075
ns to a hold cell of the first round that a new register's reset branch
put on the net of released hold cell ``hold65948``. Hold at the fast
corner is +0.108 ns at worst, against +0.102 ns for release 1.1, whose
worst endpoint the ECO's repair mended.

5. Power, Area, DRC and LVS
===========================

Release 1.1's figures come from the same run, which rebuilt it, and equal
its record in ``runs/signoff.csv`` (the base rows were rewritten unchanged).

=============================  ===========  ===========  ===========
Figure                         Release 1.1  Release 1.2  Goal
=============================  ===========  ===========  ===========
Power on the workload (mW)     43.582       43.613       at most 46.8
Clock network (mW)             7.211        7.220
Sequential cells (mW)          16.200       16.232
Combinational cells (mW)       5.321        5.320
SRAMs (mW)                     14.849       14.841
Cell area (um2)                799,962      801,223      at most 809,500
Placed cells                   41,345       41,417
Registers                      7,550        7,560
Wire length (um)               2,931,218    2,940,752
Setup, func slow (ns)          +1.424       +1.379       at least +0.42
Hold (ns)                      +0.102       +0.108       at least +0.020
Static IR drop                 0.149%       0.149%       at most 1.5%
DRC, main deck (590 rules)     0 markers    0 markers
DRC, extra rules (862 rules)   0 markers    0 markers
LVS                            10 of 10     10 of 10
Router violations              0            0
Exceptions, endpoints          17, 412      17, 428
=============================  ===========  ===========  ===========

The workload of release 1.2 is the patched testbench's ``workload`` run,
whose power-up sequence reads STATUS once more, so the two powers are not
of exactly the same activity. The exceptions are the same seventeen lines:
the crossing bounds of each mode cover the two new first stages (6 to 7
and 28 to 29 endpoints) and the ``scan_en`` crossing the four new ``hclk``
registers (134 to 138), which the exception report shows line by line.


6. Tests
========

The testbench patch was written from the specification's new text. Its
scoreboard takes stall cycles from the ports as section 4.4 defines them
and checks bit 10 on every STATUS read of every run against the latency
bounds, the merge, the W1C rule and the reset rules of section 8.5. The
bench may hold twelve runs at most, so each new test follows a released run
in the same simulation after both resets (``+then``), as the table gives.

=============================  ===========================================================
Run                            New test that follows, and what it checks
=============================  ===========================================================
``backpressure``               ``stall``: back-pressure without ``pix_valid`` sets nothing;
                               full rate into back-pressure sets the bit (read 53 ns after
                               the stall cycle); one stall cycle at 24 clock phases (at most
                               67.5 ns)
``core_reset``                 ``stall_quiet``: ``pix_valid`` held through core resets at 8
                               release phases, a fabric reset and both; bit stays 0
``ahb``                        ``stall_clear``, ``stall_race``: W1C of each sticky bit alone;
                               an event in the hclk cycle of its W1C leaves the bit at 1
                               (23 of 24 delays met the arrival)
``events``                     ``stall_merge``: a second run while the first crosses; after
                               an immediate W1C the pending event sets the bit again, once
``resets``                     ``stall_resets``: each reset alone and both, 80 ns, asserted 0
                               to 31 clk cycles after a stall cycle, with a STATUS read in
                               the first hclk cycle after each
``workload``                   Bit 10 reads 0 throughout, and no stall cycle occurs
=============================  ===========================================================

All twelve runs pass on the patched copy in the sign-off run (``bench``, 16
of 16 items, ``block_cycles`` 8.000), on the synthesized and final netlists
from three random starts and from all ones (``gatesim``, 24 of 24), and in
four states with the simulator (``make eco-bench-4state``, seed 1, before
the runs were folded into twelve). On the released RTL the runs that need
the bit set fail, for example ``BENCH FAIL 4523.5 ns cycle 543:
STATUS.input_stall reads 0 although a stall cycle has had time to set it``.
Nine faults were planted by hand in copies of the patched RTL, and each is
caught by the twelve runs:

=======================================  ==================================
Fault                                    Runs that fail
=======================================  ==================================
Bit not sticky                           backpressure, frames, resets, ahb
W1C clears on bit 9                      backpressure, events, resets, ahb
Clear wins over an arriving event        ahb
No pending merge                         events
Reset case not excluded                  core_reset, fabric_reset, events,
                                         resets
Stall counted without ``pix_valid``      backpressure, events, resets, ahb
Pending flag kept through fabric reset   resets
``hresetn`` does not clear bit 10        backpressure, resets, ahb
One extra ``hclk`` register (88 ns)      backpressure, events, resets, ahb
=======================================  ==================================

The sign-off command's mutants on the patched copy: 29 of 30 over all
modules (bar 26) and 17 of 20 in control logic (bar 14), the same survivors
as release 1.1. One mutant fell in the new logic (``input_stall_ack_q``
stuck at 1) and was caught by ``ahb`` with its stall tests. Coverage passed
(3 of 3). The weaknesses known are that the clear-wins and no-merge faults
are each caught by one run only, that ``stall_race`` relies on an exact
replay of the arrival cycle, and that the scoreboard allows either outcome
for six ``clk`` cycles after ``hresetn`` rises and gives no lower bound on
the latency, so an event that arrives too early is not detected.

The own scripts on the ECO (``make eco-checks``): the floorplan and chain
check passes with chains of 926, 928, 926, 927, 927, 929, 935, 927 and 135
flops (7,560 scan flops); the scan shift simulation passes through all nine
chains of the ECO's netlist; the four-state reset simulation passes and now
also reads STATUS after reset, which must be known with bits 8 to 10 clear
(a copy of the netlist whose bit 10 register has no reset fails it,
``XPROP unknown at 663.00 ns in the STATUS read after reset``); the
register-file report, path groups (21 of 21 at the bar), exception cover,
power by part, SRAM duty and hold correlation (largest difference 34.9 ps
against the aim's 95 ps allowance) pass.


7. What Failed on the Way
=========================

* Released cells were first locked only around each legalization, and
  hold repair moved two to seven of them by up to 1.44 um, which the
  ``frozen`` check caught. Every released cell is now locked from the
  start, and the stage stops if one has moved after any step.
* The copy search first followed buffers only. The AHB ports' first cells
  are delay cells, so the new cone read eight input ports' own nets
  (``electrical``: port buffers), and two nets exceeded the fanout limit
  (``_26946_/Y`` 12, ``scan_en`` 11). Copies now follow buffers, delay
  cells and inverter pairs, a port's own net is not taken where a cell
  stands behind it, and where no copy has room a buffer takes the new loads
  and one released leaf load.
* That buffer first went on the root of the ``scan_en`` tree, whose first
  stages are inverters, and took over a whole subtree: the clock-gating
  check of ``scan_en`` fell to +0.890 ns. Inverter pairs now count as
  copies, and the buffer takes a leaf load only.
* Four new loads on a released delay cell's output slowed the ``hresetn``
  bound by 0.14 ns (+1.243 ns). Delay-cell outputs now take new loads only
  where no other copy can.
* A nested make of the hand-off check rebuilt every stage of the patched
  netlist in the ECO's folder, since ``-o`` does not reach nested makes.
  ``LAYOUT_GIVEN`` now takes a given layout as it stands.
* The six new tests as runs of their own made 18 runs, over the bench's
  limit of twelve (``design``). They now follow released runs.
* Hold on estimates alone left +0.074 ns once routed (the second round's
  start), under the 115 ps aim; the second round on the ECO's extraction
  mends it.
* The review of the change (ER-1 to ER-19 in the design review) found the
  latency and merge statements wrong and the reset rules inconsistent;
  the specification was corrected before the tests were written against
  it.

Not checked: the density rules (no fill), as in release 1.1.


8. Sign-off and Release Runs
============================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
18b93c5, with the locked limits beside it, rebuilt release 1.1 and the ECO
and ended as follows:

::

    SIGNOFF PASS thebe_fbc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS thebe_fbc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 3 changes
            note: clock_tree: frozen.except allows 10 changes
    PASS  goals        10 of 10 items passed
    figures: ... cell_area_um2=8.0122e+05 ... power_mw=43.613 period_ns=8.333
             setup_slack_ns=1.3791 hold_slack_ns=0.10772 ... excepted_endpoints=428

The own scripts passed on both. The run wrote ``runs/signoff.csv``, whose
rows of ``thebe_fbc`` came out unchanged and which gained the rows of
``thebe_fbc_eco``.

On a clean checkout of commit 5ea5dfa, which records that run, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both and ended with the same
figures:

::

    SIGNOFF PASS thebe_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS thebe_fbc_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       18 of 18 items passed        (each configuration)

The own scripts passed on both. In the same checkout ``make
eco-handoff-check`` built the ECO's hand-off views (GDS, LEF, Liberty and
SPEF at the slow and fast corners, netlist, SDC of each mode) and read them
back: 306 port budgets at each corner, the model within 0.01 ns of flat
timing at 566 port slacks, 11 of 11 planted faults caught, and the pin,
supply and SRAM tables of its abstract equal to release 1.1's, so the LEF
pins are those of release 1.1. ``make eco-drc-extra`` ran the kit's extra
rules on the ECO's GDS: 862 rules, 0 markers, in 1,350 s.

