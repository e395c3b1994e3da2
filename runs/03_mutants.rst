.. ============================================================================
.. 03_mutants.rst : surviving mutants and the tests added for them
.. ============================================================================

=============================
Run 03: Surviving RTL Mutants
=============================

1. Cause
========

The mutation check of the sign-off command (``--only mutants``, default
draw) passed its bars with 26 of 30 mutants caught over all modules and 18 of
20 in control logic, but left six survivors. Two of them changed port
behaviour that the testbench never exercised: the rounding of the V class at
level 12, and the reset synchronizer bypass of test mode. The testbench
never raised ``scan_mode`` and its images rarely place a block on the
payload boundary of level 12, which only evaluator 3 tests.

2. Fix
======

Two tests were added to existing runs. The design and the mutation draw were
not changed.

The ``frames`` run now ends with a frame of 1024 x 6 pixels built from
vertical steps. In each block the top row lies a step d above the bottom row
in all three channels, so that Co and Cg are equal in both rows and d reaches
the Y-H entry alone. For every d from -96 to 95 the testbench searches its
hash textures for one block whose group widths at level 12 add up to exactly
22 (the level fits with 88 payload bits) and one whose widths add up to 23
(it misses by one group bit). The 384 blocks are checked bit-exactly against
the reference model like every other frame. A rounding fault in the V class
at level 12 moves such a block across the boundary and changes its chosen
level.

The ``fabric_reset`` run now ends with a check of test mode. Both clocks are
stopped before ``scan_mode`` changes and restarted after it. Two checks
follow:

* The core reset is pulsed in function mode and in test mode, with the
  release a quarter period after a ``clk`` edge. In test mode ``pix_ready``
  must rise exactly two ``clk`` edges earlier.
* The single beat of an 8 x 2 frame is held back by the sink through an
  ``hresetn`` pulse and accepted at the first ``clk`` edge after the
  release. With the fabric synchronizer bypassed this completion is not
  inside the reset, so FRAME_COUNT must count it. The event model treats
  events after the release as certain in test mode, and after six ``clk``
  cycles in function mode as before.

Function mode is restored and one 64 x 2 frame is coded before the run ends.

3. Results
==========

The table below compares the default draw before and after the new tests.

==================================  ===========  ===========
Default draw                        Before       After
==================================  ===========  ===========
All modules, caught (bar 26)        26 of 30     28 of 30
Control logic, caught (bar 14)      18 of 20     18 of 20
Proved equivalent (all, control)    3, 1         3, 1
==================================  ===========  ===========

Both new tests were also run against the instrumented build of the
default draw. Survivor 0 now fails ``frames`` with wrong beats from beat 833
on, for example::

  beat 833: addr 112 last 0 data 00081f0943e0a02e03f01c00c01308eb,
            expected addr 112 last 0 data 817bf143f11402e01fbfb700d01408fc

Survivor 15 lies in ``u_fabric_reset_sync`` and now fails ``fabric_reset``
with ``FRAME_COUNT reads 0, expected 1 to 1``. The ``pix_ready`` check covers
the same fault in ``u_core_reset_sync``, which this draw did not pick.

All twelve runs pass in Verilator (``make bench``) and in the four-state
simulator (``make bench-4state``). The longest run is ``core_reset`` at
1.8 s, and ``frames`` grew from 0.3 s to 1.0 s. ``signoff run
signoff/thebe_fbc.toml --only lock,design,bench,coverage,mutants`` passes.

4. Remaining Survivors
======================

The four survivors of the default draw below have no test, because none
changes a port within the specification.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Number
     - Mutant
     - Reason
   * - 2
     - ``size_ok`` stuck at 1 in ``read_accept``
     - A read of another size loads ``ahb_hrdata`` with the register value
       in the first ERROR cycle, and the second cycle reads 0 as before. The
       Thebe-FBC Interface, section 5.1, does not define ``ahb_hrdata``
       during an ERROR response, so the testbench does not check it. If the
       rule "``ahb_hrdata`` reads 0 in both cycles of an ERROR response" is
       added to that section, a check of the first cycle will catch this
       mutant.
   * - 12
     - ``stage2_q`` of ``u_cdc.u_sync_frame_err_req`` never reset
     - The flop lies in the ``hclk`` domain and keeps clocking during reset,
       so it takes the reset value of ``stage1_q`` at the first ``hclk``
       edge. Every reset lasts at least 4 ``hclk`` periods with the clock
       running, and every flop that reads it is held in reset meanwhile. A
       difference needs an ``hresetn`` pulse shorter than one ``hclk``
       period or a stopped ``hclk``, which the specification excludes.
   * - 95
     - ``!hold`` stuck at 1 in a register-file clock-gate enable
     - During hold the entry is written early with the frozen write data,
       which is the value it takes when hold falls. The block that used the
       entry before has finished its reads, because a slot returns only
       three blocks (24 unheld cycles) later. Only the extra clock pulses
       remain, which cost power.
   * - 97
     - ``!fit[k]`` inverted in ``fit_high``
     - The fit is monotone in level, so no round-1 level above ``lo`` fits
       and ``fit_high`` stays 16. Round 2 then also enables evaluators at
       ``hi`` and above, and these report no fit. The chosen level is
       unchanged.

5. Other Draws
==============

The check was also run with ``--seed 2`` and ``--seed 3`` on the testbench
before these tests. Both failed the bar over all modules and passed the
control bar, as the table below shows.

=========  ======================  ======================
Draw       All modules, caught     Control logic, caught
=========  ======================  ======================
seed 2     25 of 30                16 of 20
seed 3     24 of 30                14 of 20
=========  ======================  ======================

The survivors of the draws over all modules, and those of the seed 2
control draw, were read in the RTL. None was found to change a port within
the specification, so no test was added for them. They fall into four
groups:

* Registers whose only change is the reset value and that are loaded before
  every use: ``u_transform.tag_q[1]`` and ``u_eval.acc_over`` (seed 2),
  ``u_line_store.word_q[70]`` and ``u_row_buffer.rows_valid_q`` (seed 3).
  The spurious ``rows_valid`` pulse after reset carries a zero tag that is
  never marked last, so its word is overwritten before any drain.
* Valid flags and enables that only repeat a load of unchanged data:
  ``lift_first`` stuck at 1 (seed 2), ``in_valid`` of evaluator 2 stuck at 1
  (seed 2) or never reset (seed 3), and the ``width_sum`` and
  ``round_magnitude`` enables of evaluator 3.
* Extra reads that no output uses: the row-buffer read window and the
  line-store read enable (seed 2), and ``read_half_q`` never reset, which
  each beat sets before its first read.
* Effects that the specification leaves open: ``stage1_q`` of
  ``u_fabric_reset_sync`` stuck at 1 keeps events that arrive one ``clk``
  cycle after the ``hresetn`` release, which may be either dropped or kept.
  ``cfg_req_q`` reset to 1 sends the held configuration at release, which
  only shows if a frame starts while the configuration crosses, and the
  testbench never starts one then. ``!fit[k]`` stuck at 0 in ``fit_high``
  acts like survivor 97.

With the new tests, seed 2 still catches 25 of 30 over all modules and
fails that bar.

6. Unchecked
============

The seed 3 draw was not repeated with the new tests. The new tests were
run against the instrumented build of the default draw only, and the reasons for the remaining survivors come from reading the RTL
and were not proved by a formal tool. The control survivors of seed 3 (92,
93, 94, 102, 108 and 110) were not examined, because that bar passes. Of
these, 93 (the round-2 bound of ``eval_active`` inverted) is the most likely
to be visible and should be looked at first. The ``hrdata`` rule of section 4 is a
proposal and is not in the interface document.
