.. ============================================================================
.. 05_review_fix.rst : pixel-input fix after the second review
.. ============================================================================

================================
Run 05: Pixel-Input Review Fix
================================

1. Cause
========

A review of the changes made during the design, run against the RTL as built,
found three faults in the pixel input (design review, LR-1 to LR-3). The
frame settings were latched when the ``pix_sof`` pair left the skid buffer
rather than when it was accepted. ``pix_ready`` fell for up to 3 cycles after
a short input gap with ``fm_ready`` at 1, because the block spacing rule can
delay a row pair's first block by 5 cycles against a release margin of 2.
A core reset alone raised frame errors for the rest of the interrupted frame.

The testbench gained a check for each (backpressure, rate166, core_reset and
height). On the RTL before the fix six runs failed: backpressure (32 beats of
a discarded frame never arrived), rate166 (``pix_ready`` fell 20 times at
every width), and core_reset, height, events and resets (frame error with no
cause).

2. Fix
======

Commit b980f3e carries the settings of the accept cycle with every buffered
pair, deepens the skid buffer to five entries (the specification, section 7.6,
derives the depth) and drops pairs silently after a core reset until the
first accepted ``pix_sof``. An assertion, ``a_skid_room``, checks that the
buffer never overflows. All twelve runs then passed in both simulators.

3. Results
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
98d96fa with the locked limits beside it, on the outline fixed at freeze. It
ended ``SIGNOFF PASS thebe_fbc: 29 passed``, with the record written anew. The
table below compares it with the repeat run of record 04 (commit dcf67f0).

==============================  ================  ================
Figure                          dcf67f0           98d96fa
==============================  ================  ================
Synthesized cells               32,681            33,250
Registers                       7,307             7,550
Placed cell area (um2)          827,796           847,054
Utilization of the L, final     59.0%             59.7%
Setup slack, func, slow (ns)    +0.745            +0.081
Hold slack, func, fast (ns)     +0.090            +0.093
Hold slack, shift, fast (ns)    +0.045            +0.002
Global route, edges over        430               79
Power (mW)                      48.59             48.73
Static IR drop                  0.106%            0.092%
SRAM clock advance (ns)         0.41 to 1.05      0.70 to 0.83
Mutants, all / control          96.7% / 90%       96.7% / 85%
==============================  ================  ================

The two smallest margins are on inputs. The worst setup path of the
functional mode runs from ``scan_en``, timed with its 2.0 ns input budget
against ``clk``, to the AHB read-data registers on ``hclk``, where the 8.0 ns
bound of the crossings applies (+0.081 ns). The worst hold path is the
removal check of ``rst_n`` at the first stage of the core reset synchronizer
in scan shift at the fast corner (+0.002 ns). Layout repairs hold in the
functional mode only, so the shift mode's hold is whatever the functional
repair leaves.

.. code-block:: text

   0.0811 Startpoint: scan_en (input port clocked by clk)
          Endpoint:   u_ahb_regs.hrdata_q[4]$_DFF_PN0_            func, slow, setup
   0.0020 Startpoint: rst_n (input port clocked by clk)
          Endpoint:   u_core_reset_sync.stage1_q$_DFF_PN0_        shift, fast, removal

The placement stage's own report, before the clock tree and with ideal
clocks, opened as below; placed setup slack was well inside the 5% of the
period (-0.42 ns) that routing may start from.

.. code-block:: text

   Placement timing of thebe_fbc at the slow corner, written by flow/detail_place.tcl

   worst setup slack  0.305 ns
   worst hold slack   -0.429 ns
   total neg. slack   0.000 ns
   Startpoint: u_core_reset_sync.stage2_q$_DFF_PN0_
   Endpoint: u_line_store.line_capture_q[108]$_DFF_PP0_
             (recovery check against rising-edge clock clk)

The register-file ports of this run are given in the table below (worst
slack in ns, routed database).

=========  ==============  ==============  ==============  ==============
Port       Setup slow      Setup fast      Hold slow       Hold fast
=========  ==============  ==============  ==============  ==============
write 0    +4.820          +6.744          +0.351          +0.119
write 1    +4.923          +6.798          +0.378          +0.112
read 0     +2.410          +5.778          +0.438          +0.135
read 1     +2.138          +5.659          +0.414          +0.132
read 2     +2.094          +5.633          +0.439          +0.133
read 3     +2.027          +5.607          +0.367          +0.110
=========  ==============  ==============  ==============  ==============

4. Repeat
=========

``make signoff`` ran again on a clean checkout of commit d3e52e1, which adds
the renewed figure file and a testbench change (both resets now fall at time
0). It ended ``SIGNOFF PASS thebe_fbc: 30 passed``, with the lock check and
the record check passing, and the project's own scripts passed after it.

5. Unchecked
============

The outline stayed at the size fixed at freeze, so the synthesized area is
now 52.5% of the L and the final layout uses 59.7% of it, inside the
floorplan check's window of 48% to 60% but close to its top.
