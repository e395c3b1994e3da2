.. ============================================================================
.. 07_release.rst : release 1.0 run
.. ============================================================================

===================
Run 07: Release 1.0
===================

1. Run
======

Release 1.0 is commit 46bfb86. On a clean checkout of it, with the locked
limits beside it, ``make signoff SIGNOFF_FLAGS=--release`` rebuilt every
stage from synthesis to GDS and ran the sign-off command with the release
bars, then the project's own scripts. ``make handoff-check`` then built the
hand-off views, read them back at both corners and ran the fault test.
Nothing was on a pending list, and every figure of ``runs/signoff.csv``
(written by the run of commit 5799e0d, whose layout files are the same) was
met again.

2. Verdict
==========

The sign-off command ended as below. The kit's extra DRC rules are left out
of a release of more than 10,000 cells, as its note says, and the
configuration leaves them out of every run.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_block_cycles=8 bench_block_cycles_w8=8 bench_block_cycles_w16=8
            synth_cells=33250 die_area_um2=3.906e+06 core_area_um2=3.8236e+06
            cell_area_um2=8.5215e+05 wire_length_um=3.0253e+06 power_mw=49.354
            period_ns=8.333 setup_slack_ns=1.2685 hold_slack_ns=0.11297
            timed_endpoints=56843 exceptions=17 excepted_endpoints=422 max_delays_ns=8
   SIGNOFF PASS thebe_fbc: 30 passed; not applicable: frozen, rebuilt, levels, faults
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The project's scripts after it:

.. code-block:: text

   check_floorplan: all checks passed on build/layout/9_final.def
   scan_shift_sim: PASS, all 9 chains shift
   xprop_sim: PASS, XPROP PASS samples 102
   Register file of thebe_fbc at 9_final, written by scripts/regfile_report.tcl
   ... (18 entries of 88 flops, 88 behind the gate in each)
   PASS
   check_handoff: the views read back at the slow corner
   check_handoff: the views read back at the fast corner
   check_handoff_faults: every planted fault was caught

3. Figures
==========

The main figures of the release are given in the table below.

=====================================  ==================================
Figure                                 Release 1.0
=====================================  ==================================
Synthesized cells                      33,250 (31,064 logic)
Placed cells, cell area                46,381, 852,151 um2
Utilization of the L                   59.8%
Setup slack, func, slow                +1.304 ns
Recovery slack, func, slow             +1.268 ns (``hresetn`` bound)
Hold slack, both modes, fast           +0.113 ns
Removal slack, both modes, fast        +0.165 ns
Exceptions, excepted endpoints         17, 422 of 56,843
Power on the workload (typical)        49.35 mW
Static IR drop                         0.149% (VSS), 0.063% (VDD)
Router, DRC, LVS                       0 violations, 0 markers, 10 of 10
Mutants, all and control               29 of 30, 17 of 20
Coverage, lines and branches           100%, 99.8%
=====================================  ==================================

4. Hand-off Views
=================

``make handoff`` wrote the files below into ``build/handoff``, and the
Thebe-FBC Integration Notes, section 2, describe each.

==========================  ==========  =========================================
File                        Size        Contents
==========================  ==========  =========================================
``thebe_fbc.gds``           61.6 MB     Layout
``thebe_fbc.lef``           129 kB      Abstract of the L
``thebe_fbc.v``             6.7 MB      Routed netlist
``thebe_fbc_slow.lib``      904 kB      Timing model, slow corner
``thebe_fbc_fast.lib``      882 kB      Timing model, fast corner
``thebe_fbc_slow.spef``     70.9 MB     Parasitics at maximum RC
``thebe_fbc_fast.spef``     71.0 MB     Parasitics at minimum RC
``thebe_fbc_func.sdc``      142 kB      Resolved constraints, functional mode
``thebe_fbc_shift.sdc``     1.27 MB     Resolved constraints, scan shift
==========================  ==========  =========================================

The read-back found 310 signal pins in 27 groups in the abstract, the model
and the netlist alike, 94 setup and 94 hold arcs and 384 clock-to-output
arcs, and 566 port slacks within 10 ps of flat timing (worst 4.8 ps at the
slow corner and 2.9 ps at the fast one). Flat timing of the hand-off netlist,
SPEF and SDC gave a worst hold of +0.394 ns at the slow corner and +0.111 ns
at the fast one in both modes. The generated tables of the integration notes
were rebuilt from the views and equal the committed ones.

5. Open
=======

What stays open is listed in the README: the layout uses 59.8% of the L
against the floorplan check's 60%, the derated global route has 7 edges over
where the pixel column meets the south leg, and the seed 2 mutant draw
catches 25 of 30, under its bar.
