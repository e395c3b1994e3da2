.. ============================================================================
.. 04_first_signoff.rst : first whole sign-off run on the frozen outline
.. ============================================================================

====================================
Run 04: First Whole Sign-off Run
====================================

1. Set-up
=========

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit 41984fd, with the RTL frozen at f7f5b46 and the outline fixed at
2000 x 1953 um. It rebuilt every stage from synthesis to GDS, ran the
sign-off command with every group in both modes at the slow, typical and fast
corners, and then the project's own scripts.

2. Stages
=========

The flow's own reports give the slack below at each stage (functional mode,
slow corner for setup, both corners for hold). Placement slack uses ideal
clocks; the later stages use the built tree.

===============  =================  ================  ================
Stage            Setup slow (ns)    Hold slow (ns)    Hold fast (ns)
===============  =================  ================  ================
6_place          +0.889             -0.394 (ideal)    not reported
7_cts            +0.010             +0.238            +0.051
8_global         +0.250             -0.172            -0.301
8_repair         +0.506             +0.311            +0.100
8_route          +0.736             +0.252            +0.064
9_final          +0.736             +0.252            +0.064
===============  =================  ================  ================

Global routing counted 430 gcell edges over the derated capacity, all at the
west mouth of the lower row channel (run 02). Detailed routing ended with no
marker.

3. Verdict
==========

The run ended ``SIGNOFF PASS``. These lines are from its output.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 233 s
   PASS  electrical   19 of 19 items passed, 99 s
   PASS  crossings    8 of 8 items passed, 107 s
   PASS  gatesim      24 of 24 items passed, 345 s
   PASS  routing      6 of 6 items passed, 379 s
   PASS  mutants      2 of 2 items passed, 412 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  lvs          10 of 10 items passed, 626 s
   PASS  drc          3 of 3 items passed, 640 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thebe_fbc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The main figures of the run are given in the table below.

==============================  ====================================
Figure                          Value
==============================  ====================================
Setup slack, func, slow         +0.745 ns
Setup slack, shift, slow        +6.826 ns
Hold slack, func, fast          +0.090 ns
Hold slack, shift, fast         +0.045 ns (worst of the run)
Clock latency, skew, slew       1.791 ns, 0.420 ns, 60.6 ps (typical)
Port skew                       0.317 ns
Power (workload)                48.59 mW (macros 14.85 mW)
Static IR drop                  0.106% (1.27 mV), goal 1.5%
Synthesized cells               32,681 (30,519 logic)
Placed cells, cell area         43,941, 827,796 um2
Die                             2000 x 1953 um, 3,906,000 um2
Wire length                     3.15 m, no TopMetal1 or TopMetal2 signal
Coverage                        100% lines, 99.8% branches
Mutants caught                  96.7% of 30, 90% of 20 in control logic
==============================  ====================================

The project's own scripts passed after it: the floorplan check on the final
DEF (59.0% of the L used, nothing in the north-east quarter, pins, SRAM
orientations and channels, layers, 9 chains of 896 to 901 flops on ``clk`` and
131 on ``hclk``), the scan shift through all nine chains, the four-state reset
simulation (no unknown control output in 102 samples) and the register-file
report below.

4. Register File
================

Every one of the 1,584 register-file flops is clocked by its own entry's
clock gate (18 entries of 88 flops). The worst slack of each port, from the
routed database with its extracted parasitics, is given in the table below.

=========  ==============  ==============  ==============  ==============
Port       Setup slow      Setup fast      Hold slow       Hold fast
=========  ==============  ==============  ==============  ==============
write 0    +5.149          +6.874          +0.320          +0.100
write 1    +5.188          +6.893          +0.374          +0.116
read 0     +1.886          +5.534          +0.435          +0.146
read 1     +1.566          +5.415          +0.512          +0.181
read 2     +2.005          +5.589          +0.385          +0.129
read 3     +2.072          +5.621          +0.441          +0.142
=========  ==============  ==============  ==============  ==============

The read ports carry the entry-to-evaluator and entry-to-packer paths through
the 18-to-1 select, and keep at least 1.57 ns at the slow corner.

5. Own Scripts on Bad Input
===========================

Each of the project's own scripts was run once on a bad input while the flow
was written, and each failed: the scan shift simulation on a netlist with a
shortened chain, the four-state simulation with an input left unknown, the
register-file report with a flop moved off its entry's clock gate, and the
route stage on a forced overflow. Each also fails when its input file or its
verdict line is missing. The floorplan check catches all eight faults that
``scripts/check_floorplan_faults.tcl`` plants, and CI runs that test.

6. Repeat
=========

``make signoff`` ran again on a clean checkout of commit dcf67f0, this time
with the locked limits beside it and the default of eight threads. It ended
``SIGNOFF PASS thebe_fbc: 30 passed``, with the lock check passing and the
record check comparing all 18 figures with ``runs/signoff.csv``. Every
figure, slack and power included, came out equal to the first run, and the
project's own scripts passed again.

7. Unchecked
============

The first clone had no locked limits beside it, so the lock check was not
applicable there; the repeat compared them. The SRAM clock taps reached
0.41 ns (lower row pair), 0.62 ns (upper row pair) and 1.05 ns (packed-line
pair) ahead of the mean register arrival, against the 0.8 ns of the budget,
and hold repair covered the rest. The hold slack of the shift mode (+0.045 ns)
is the smallest margin of the run.
