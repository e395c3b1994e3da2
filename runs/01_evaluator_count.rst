.. ============================================================================
.. 01_evaluator_count.rst : trial synthesis over the evaluator count
.. ============================================================================

==============================
Run 01: Evaluator Count Trial
==============================

1. Purpose
==========

The evaluator count is the one sizing parameter of the design. The
specification asks for the legal count (4 to 16) whose synthesized size
comes nearest the estimate of 31,000 cells. Throughput is one block per
8 cycles at every legal count, so the choice is made on size alone.

2. Set-up
=========

The whole top was synthesized flat at the slow corner (1.08 V, 125 C) with
the project's synthesis script and the functional constraints, once for each
count, from the RTL of commit 3db42a3. Slack is the synthesis estimate
(ideal clocks, wires by fanout, 250 ps uncertainty and 5% derate). The area
includes the six SRAMs (900,614 um2).

3. Results
==========

The table below lists the four counts that were tried.

=================  ========  ===========================  =================  ========
Evaluators         Cells     Area incl. SRAMs (um2)       Worst slack (ns)   TNS (ns)
=================  ========  ===========================  =================  ========
4                  40,616    1,530,212                    -1.184             -104.5
6                  45,603    1,594,531                    -1.343             -80.6
8                  50,174    1,655,858                    -1.059             -61.2
16                 68,154    1,896,475                    -1.342             -125.3
=================  ========  ===========================  =================  ========

Each evaluator costs about 2,300 cells and 31,000 um2. The count of 16 is
over the 62,000-cell ceiling of the limits.

4. Decision
===========

The count is set to 4, the legal count nearest 31,000 cells. The remaining
excess over the estimate lies in the transform (about 7,500 cells against
2,000 planned), the register file with its four 18-to-1 read selects (about
7,100 against 5,000) and the packer (about 5,900 against 4,000).

All four runs miss the clock by about 1.1 ns. The worst paths are the same
at every count: the colour transform and vertical lift in one stage after
the row buffer's capture registers (32 cell levels, 9.0 ns arrival), the
quantize, width and sum stage of the evaluators and of the packer, and the
transform's write select. These stages are split in the RTL before the
first placement (see run 02).
