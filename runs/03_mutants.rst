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

The default draw was run again on the present design and testbench (section
5.4). Its four survivors below have no test, because none changes a port
within the specification. Its numbering differs from the first draw of
section 1: the first draw's survivor 2 (``size_ok`` stuck at 1) is now caught
by the ``hrdata`` check of ``ahb`` (``ahb_hrdata`` reads 0 in both cycles of
an ERROR response, Thebe-FBC Interface, section 5.1), and its 97 is now 96.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Number
     - Mutant
     - Reason
   * - 12
     - ``stage2_q`` of ``u_cdc.u_sync_frame_err_req`` never reset
     - The flop lies in the ``hclk`` domain and keeps clocking during reset,
       so it takes the reset value of ``stage1_q`` at the first ``hclk``
       edge. Every reset lasts at least 4 ``hclk`` periods with the clock
       running, and every flop that reads it is held in reset meanwhile. A
       difference needs an ``hresetn`` pulse shorter than one ``hclk``
       period or a stopped ``hclk``, which the specification excludes.
   * - 92
     - ``x_q == '0`` stuck at 1 in ``starts_row_pair`` of ``u_pixel_in``
     - The term only lets ``pair_busy[fill_pair_q]`` stall the other pairs
       of a top row too. A row pair opens only when its pair is free, and
       the coder claims a pair only once it holds both rows, so
       ``pair_busy[fill_pair_q]`` is 0 at every later pair of the top row
       and the stall never rises. This comes from reading the RTL.
   * - 95
     - ``!hold`` stuck at 1 in a register-file clock-gate enable
     - During hold the entry is written early with the frozen write data,
       which is the value it takes when hold falls. The block that used the
       entry before has finished its reads, because a slot returns only
       three blocks (24 unheld cycles) later. Only the extra clock pulses
       remain, which cost power.
   * - 96
     - ``!fit[k]`` inverted in ``fit_high``
     - The fit is monotone in level, so no round-1 level above ``lo`` fits
       and ``fit_high`` stays 16. Round 2 then also enables evaluators at
       ``hi`` and above, and these report no fit. The chosen level is
       unchanged.

5. Other Draws
==============

5.1 Draws on the Present Design
-------------------------------

The check was repeated with ``--seed 2`` and ``--seed 3`` on the present RTL
and testbench, which include the pixel-input change of commit b980f3e and the
tests of section 2. The seed 2 draw caught 25 of 30 over all modules and 17
of 20 in control logic, and the seed 3 draw caught 24 of 30 and 15 of 20.
Both failed the bar over all modules. The survivors of these draws, listed in
section 5.3, differ from those that were recorded for the earlier testbench.

5.2 New Tests
-------------

Four tests were added to existing runs, so the list of runs is unchanged.

Frames that start while the first configuration after a reset crosses. After
a core reset the copy is invalid until the first transfer after release
arrives, and after a fabric reset that transfer carries the reset values with
the enable at 0. A frame that starts meanwhile is therefore discarded without
error whichever values it finds. The testbench's configuration model now
accepts a ``pix_sof`` during a transfer in exactly this case, and fails the
stimulus in every other. In ``core_reset``, where ``rst_n`` is released 1 us
before ``hresetn``, every one of 200 pairs now carries ``pix_sof``, from the
first cycle after the ``rst_n`` release until the reset values have crossed.
``fabric_reset`` does the same with 64 pairs through a release of both resets
after a configuration of 8 x 2 with the enable set. A frame that took the
configuration held from before the reset would be cut by the next
``pix_sof`` and raise a frame error, which the STATUS read after the pairs
reports. The ``cfg_req_q`` reset value of 1, which an earlier draw left as a
survivor, fails both checks on a copy of the RTL with that change and passes
them with the testbench before this change.

``pix_sof`` on the last pair of a row. ``height`` now also cuts a frame of 64
pixels per row with ``pix_sof`` in place of the last pair of the top row and
in place of the last pair of the row pair. By the Thebe-FBC Specification,
section 4.3, the incomplete row pair is dropped, the frame error is set and
the new frame starts at that pair.

Holds at every phase of the slot. ``phases`` now ends with 48 frames of
32 x 6 pixels. The sink stops for 300 cycles at the start of each frame, so
the third row pair finds its packed-line SRAM still draining the first and
the slot pipeline holds while that row pair's blocks are in the evaluators.
Hold is decided for whole slots of 8 cycles, so the phase of the frame start
sets the stage of the search that each block is in when the hold begins, and
the frames start at each of the 8 phases. Each frame repeats one block whose
detail lies in one channel alone (grey, R against B for Co, or G against R
and B for Cg), with group widths at level 12 that add up to 22 (fits) or 23
(misses by one group bit). A stage that moved during a hold would mix two
entries of such a block and move its chosen level.

5.3 Survivors
-------------

Each survivor of the two draws before the new tests is given in the table
below with its answer. A test names the run that now fails. An argument names
the register and states why no port within the specification sees the
change. Four of the arguments concern an inverted flop output that feeds the
flop's own hold path, which makes the bit flip in every cycle in which it is
not loaded. Every hold lasts whole slots of 8 cycles, because ``hold_q``
changes only at slot 7, so a hold adds an even number of flips.

.. list-table::
   :header-rows: 1
   :widths: 8 8 26 58

   * - Draw
     - Number
     - Mutant
     - Answer
   * - seed 2
     - 3
     - ``u_transform.lift_first`` stuck at 1 as the enable of
       ``block_slot`` and ``block_tag``
     - Argument. Both registers load in every unheld cycle. The search reads
       them only with ``block_start``, which is ``lift_first`` one edge later,
       and at that edge both forms load the same ``slot_q`` and ``tag_q``. The
       search's age line copies ``block_slot`` in every cycle, but reads an
       entry only where ``line_valid`` marks a block.
   * - seed 2
     - 20
     - ``gen_eval[3].u_eval.width_over`` never reset
     - Argument. ``width_over`` loads with every ``round_valid`` and is read
       only under ``width_valid``, which the same load sets. The reset value
       is never read.
   * - seed 2
     - 25, 90
     - ``u_line_store.read_q`` stuck at 1 in ``line_read``
     - Argument. The packed-line SRAM named by ``read_sram_q`` is also read
       in idle cycles, and a write keeps its priority. A beat takes
       ``line_capture_q`` two and three cycles after its two reads, and in
       those cycles it still holds the data of those reads. The extra reads
       change the read data only in cycles that no beat uses.
   * - seed 2
     - 28
     - ``gen_eval[2].u_eval.in_valid`` stuck at 1
     - Argument. The later stages of evaluator 2 repeat their last input in
       every cycle. The search samples ``fit`` only in the answer cycle of a
       test, when the three pairs of that test have just passed in order and
       ``in_first`` has restarted the sum, so the sampled value is unchanged.
       In round 2 the result takes ``fit[2]`` only when evaluator 2 is
       active. The extra ``fit_valid`` pulses reach only assertions.
   * - seed 2
     - 34
     - ``u_transform.tag_q[1]`` (``last_in_row_pair``) inverted
     - Argument. The bit flips in every cycle without a load and is read
       inverted by ``block_tag``. That read takes place at the second unheld
       edge after the load, when the bit has flipped once plus an even number
       of times for any hold, so the inverted read returns the loaded value.
   * - seed 2
     - 91
     - ``u_line_store.read_half_q`` never reset
     - Argument. Every use of ``read_half_q`` is gated by ``read_q``, which
       resets to 0 and is set only by ``beat_issue``, and that edge also
       clears ``read_half_q``.
   * - seed 2
     - 104
     - ``!hold && round_valid`` stuck at 1 as the enable of
       ``gen_eval[3].u_eval.width_sum``
     - Test. ``phases`` fails in the held frames.
   * - seed 3
     - 8
     - ``!head.sof`` stuck at 1 in ``row_end`` of ``u_pixel_in``
     - Test. ``height`` fails at ``pix_sof`` on the last pair of a row.
   * - seed 3
     - 9
     - ``u_cdc.cfg_req_q`` inverted in its acknowledge branch
     - Test. The request flips on every ``hclk`` edge without a load or an
       acknowledge, so after the ``hresetn`` release the core takes the held
       data from before the reset. ``core_reset`` and ``fabric_reset`` fail
       with a frame error.
   * - seed 3
     - 14
     - ``u_fabric_reset_sync.stage1_q`` stuck at 1
     - Argument. ``fabric_rst_n_core`` rises one ``clk`` edge after the
       ``hresetn`` release instead of two, and it gates only the event flops
       of ``u_cdc``. An event raised in that cycle is kept instead of dropped.
       The Thebe-FBC Interface, section 6, lets an event near a reset be lost
       and fixes no cycle from which events count again, so both results meet
       it.
   * - seed 3
     - 17
     - ``!fit[k]`` stuck at 0 in ``fit_high``
     - Argument. ``fit_high`` stays 16, so round 2 also tests the levels from
       hi up to lo + 4. Fit is monotone (Thebe-FBC Specification, section
       5.7), so these fail and the chosen level is unchanged, as for survivor
       97 of the default draw.
   * - seed 3
     - 19
     - ``u_line_store.word_q[70]`` inverted
     - Argument. The bit flips in every cycle without a load and is read
       inverted. The upper half of the word is written in the second unheld
       cycle after the load, when the bit has flipped once plus an even number
       of times for any hold, so the inverted read returns the loaded value.
   * - seed 3
     - 23
     - ``u_row_buffer.rows_valid_q`` inverted in its hold path
     - Argument. The flop flips in every held cycle, so it is back at its old
       value when the hold ends. Its only reader, the transform input, samples
       it in unheld cycles only.
   * - seed 3
     - 93
     - Round-2 bound of ``u_search.eval_active[3]`` inverted
     - Argument. With four evaluators round 1 tests levels 3, 6, 9 and 12,
       and level 3 fits every block (Thebe-FBC Specification, section 5.8).
       So hi - lo is at most 4 and lo + 4 < hi never holds, and evaluator 3
       is idle in every round 2. The mutant makes it test level lo + 4 (mod
       16) in every round 2. The result takes ``fit[3]`` only under the same
       bound, and the next round-1 answer of evaluator 3 replaces it before
       the search samples it. Evaluators neither stall the pipeline nor feed
       busy, so the words and their timing are unchanged. No block can make
       this bound matter with four evaluators.
   * - seed 3
     - 94
     - ``!hold && in_valid`` stuck at 1 as the enable of
       ``gen_eval[3].u_eval.round_magnitude``
     - Test. ``phases`` fails in the held frames.
   * - seed 3
     - 102
     - ``u_line_store.read_sram_q`` stuck at 0 where no branch loads it
     - Argument. ``read_sram_q`` falls to 0 only after the second read of a
       beat that no beat follows. In that cycle ``read_q`` is 0, so
       ``line_read`` ignores it, and the ``stage1_sram_q`` that it gives is
       used by a beat only in the cycle after a second read. ``draining_q``
       is cleared during the second read, before the change.
   * - seed 3
     - 108
     - ``gen_eval[1].u_eval.width_first`` inverted in its hold path
     - Argument. The flop flips in held cycles and in unheld cycles without
       ``round_valid``. It is read only under ``width_valid``, which an
       unheld cycle without ``round_valid`` clears, so the value read is
       always the one loaded.
   * - seed 3
     - 110
     - ``!hold && valid && active`` stuck at 1 as the enable of
       ``gen_eval[3].u_eval.in_mask_v``
     - Test. ``phases`` fails in the held frames.

5.4 Results
-----------

The three draws were run again with the new tests, and the table below
compares them with the runs before. The default draw before the new tests was
run on a copy of the project with the earlier testbench. The bars are 26 of
30 over all modules and 14 of 20 in control logic.

=========  ===============  ===============  ===============  ===============
Draw       All, before      All, after       Control, before  Control, after
=========  ===============  ===============  ===============  ===============
default    29 of 30         29 of 30         17 of 20         17 of 20
seed 2     25 of 30         25 of 30         17 of 20         18 of 20
seed 3     24 of 30         26 of 30         15 of 20         17 of 20
=========  ===============  ===============  ===============  ===============

The default and seed 3 draws now pass both bars. Seed 2 still fails the bar
over all modules, because all five of its survivors there have arguments and
no test. The new tests fail on their mutants as below (instrumented build of
each draw, with the new testbench)::

  seed 3, 9, core_reset:   STATUS.frame_error reads 1 with no event that could set it
  seed 3, 8, height:       beat 128: addr 270 last 0 data 000401073f7bed04...,
                           expected addr 0 last 0 data 000000000376c61c...
  seed 3, 94, phases:      beat 3503: addr 273 last 1 data ...0008a6007c,
                           expected addr 273 last 1 data ...0008a5006b

In the last line the block is coded at level 12 (low nibble c) instead of
level 11. Survivors 104 and 110 fail ``phases`` in the same way.

All twelve runs pass in Verilator and in the four-state simulator. Line
coverage stays at 1186 of 1186 and branch coverage at 420 of 421, as before
the new tests (``--only bench,coverage``). ``phases`` grew from 0.74 s to
1.05 s and ``core_reset`` from 1.42 s to 1.77 s, and the twelve runs take
9.1 s together (one measurement on a shared machine).

6. Unchecked
============

The arguments of section 5.3 come from reading the RTL and the mutated
netlist, and no formal tool has confirmed them. The held frames of
``phases`` rely on the hold slot and the packed-line drain as built. No port
shows that a hold began in every frame, so a change of the hold decision
could leave some stages untested without any run failing.

The default draw on the present RTL leaves survivors 12, 92, 95 and 96,
before and after the new tests, which differs from section 4. Survivors 12
and 95 are those of section 4, and 96 is the mutant that section 4 gives as
97. Survivor 2 of section 4 is now caught by the
``hrdata`` check of ``ahb``, since the rule it needed is part of the
Thebe-FBC Interface, section 5.1. Survivor 92 (``x_q == '0`` stuck at 1 in
``starts_row_pair``) was only read briefly. It widens the stall to every pair
of a top row, but the fill pair is never full while its own row pair is
written, so no port was found to see it, and no test was added.


7. Release 2.0
==============

7.1 Cause
---------

Release 2.0 takes STATUS bit 10 into the RTL. The seed 2 draw on its RTL
failed the bar over all modules. The stall tests of release 1.2 left three
weaknesses open (Run 09, STATUS Bit 10 as a Functional ECO, Release 1.2,
section 6): the clear-wins and no-merge faults were each caught by one run,
``stall_race`` relied on an exact replay of the arrival cycle, and no event
had a lower bound on its latency, so a crossing one synchronizer stage short
went unseen.

7.2 Testbench Changes
---------------------

Every read of STATUS or FRAME_COUNT now holds each event to a lower bound.
The event register loads at the ``clk`` edge of the cause at the earliest and
the request one ``clk`` edge later, and the two ``hclk`` stages and the
register follow at later ``hclk`` edges (Thebe-FBC Specification, section
8.3). A read whose address phase ends at an ``hclk`` edge can therefore show
an event only if that edge lies more than one ``clk`` period plus two
``hclk`` periods (48.3 ns) after the cause. This holds for the size error,
the frame error, the frame completion and the input stall.

The new tests follow existing runs, so the list of twelve runs is unchanged.

================  ==================  ======================================================
Run               Test that follows   What it checks
================  ==================  ======================================================
``widths``        ``event_latency``   One size error, frame error and frame completion at
                                      a time, at the 12 phases of ``clk`` against ``hclk``,
                                      with a read in every ``hclk`` cycle. The first read
                                      that shows the event lies between the lower bound
                                      and 8 ``clk`` cycles plus 68 ns.
``ahb``           ``stall_race``      The stall cycle ends 37 to 78 ns before the end of a
                                      W1C's data phase, in steps of 1.67 ns. The latency
                                      bounds classify each trial, and an event that can
                                      reach STATUS only in the data phase must leave bit 10
                                      set. The run fails if no trial falls in the data
                                      phase.
``events``        ``stall_race_all``  The same with a W1C of bits 8, 9 and 10 together
``backpressure``  ``stall``           Also runs of 2 and 3 stall cycles with a W1C on
                                      sight. The pending flag must set bit 10 once more.
================  ==================  ======================================================

The figures of this section come from ``make bench`` and ``make bench-faults``
on 2026-12-26, on a working tree whose RTL, testbench, design file and
sign-off configuration are those of commit 41a7cdd. The latencies seen on the
released RTL are 58.0 to 76.0 ns for the size error, 56.8 to 74.8 ns for the
frame error, 49.3 to 67.1 ns for the frame completion and 48.6 to 67.5 ns for
the input stall. In ``stall_race`` 19 of 60 trials fell in the data phase, and
16 of 60 in ``stall_race_all``. All twelve runs pass in Verilator and in four
states with the simulator (``make bench-4state``), with the same figures.

Fourteen planted faults are kept as patches beside their table in
``tests/cases/faults``, and ``make bench-faults`` builds the bench on a patched
copy of the RTL for each and fails unless every run that the table names
fails. Besides the nine faults of Run 09, section 6, there are five new ones:
the request synchronizer of each of the four events with one stage, and that
of the input stall with three. The clear-wins fault now fails ``events`` and
``ahb``, and the no-merge fault ``backpressure`` and ``events``. A request
synchronizer with one stage is seen by the lower bound in ``widths`` (the size
error, for example, at 38.0 to 56.0 ns) or in the stall runs. A third stage
is seen only on the input stall, whose 77 ns bound starts at the port. The
specification gives no delay from the port to the request of the other
three, so their upper bound is the settling time of the Thebe-FBC Interface,
section 5.4, and an extra stage stays within it. A frame completion
synchronizer with three stages was tried once, and no run failed on it, so
it is not in the table.

7.3 Results
-----------

The three draws were run on the same working tree on 2026-12-26, with
``signoff run signoff/thebe_fbc.toml --only
lock,design,bench,coverage,mutants`` and ``--seed 2`` or ``--seed 3``. The
bars are 26 of 30 over all modules and 14 of 20 in control logic. The table
below gives the mutants caught, those that the check proved equivalent and
replaced, and the survivors, each over all modules and then in control
logic.

=========  ==============  ==================  =====================  ========================
Draw       All, caught     Control, caught     Proved equivalent      Survivors
=========  ==============  ==================  =====================  ========================
default    29 of 30        17 of 20            3, 0                   12; 92, 95, 96
seed 2     24 of 30        18 of 20            5, 0                   3, 4, 20, 25, 28, 34;
                                                                      90, 91
seed 3     27 of 30        17 of 20            4, 3                   17, 19, 23; 93, 102, 108
=========  ==============  ==================  =====================  ========================

The default and seed 3 draws pass both bars, and the seed 2 draw still fails
the bar over all modules. The same seed 2 draw on the testbench before these
changes, run without ``lock`` on a copy of the working tree, gave the same
figures and survivors. Survivor 4 is new against section 5.3. Coverage
passed (3 of 3) in all three runs, and the bench check gave 10.6 s of
simulation for the twelve runs in the default draw's run (8.6 and 9.8 s in
the other two, on a shared machine).

7.4 Survivors of the Seed 2 Draw
--------------------------------

No test can fail on these survivors, because none was found to change a
port. All but survivor 34 were taken to SymbiYosys (engine ``abc pdr``, for
survivors 25 and 90 ``abc scorr; pdr``, from a start of zeros, every input
free, resets included). A proof compares two copies of the named modules,
both read from ``rtl/``: the released one as it stands, and one with the
mutant applied as a patch (``mutant.patch``) to a copy of its file, and
asserts that every output is equal in every cycle. The reader leaves out the
RTL's own assertions. An SRAM is cut out where it appears, by a model in the
miter in place of the wrapper: both copies must make the same writes, every
read of the released copy must be matched by a read of the mutant at the
same address, and a read returns one free value to both copies, or any
value to the mutant alone. For each proof a control, whose patch makes a
change that a port does see, fails with a counterexample, which shows that
the check can fail. Two proofs hold only under assertions of the RTL
(Thebe-FBC Specification, section 7.7) on the released copy, which every run
of the bench checks but no proof covers.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Number
     - Mutant
     - Answer
   * - 3
     - ``u_transform.lift_first`` stuck at 1 as the enable of
       ``block_slot`` and ``block_tag``
     - Proof. ``fbc_transform`` and ``fbc_level_search``, every output of
       both compared but the entry data, which the mutated registers do not
       reach, 8 s. The seed 3 draw
       proved the same change as its mutant 104.
   * - 4
     - ``phase_q <= 3'd3`` stuck at 1 in ``reading`` of ``u_row_buffer``
     - Proof under ``a_row_sram_port`` (no row SRAM written and read in one
       cycle). ``fbc_row_buffer`` with its four SRAMs cut out, 238 s.
       The rows are compared where the transform takes them, in an unheld
       cycle with ``rows_valid``. Without the assertion the proof fails on a
       write that meets a read. Each block reads its row SRAMs twice more,
       at phases 4 and 5, and the third word leaves the capture register at
       the same edge at which it would take the data of the phase-4 read.
       With ``fbc_transform`` in the proof instead of the cut at
       ``rows_valid``, it did not finish in 30 minutes.
   * - 20
     - ``gen_eval[3].u_eval.width_over`` never reset
     - Proof. ``fbc_level_eval``, 20 s.
   * - 25, 90
     - ``u_line_store.read_q`` stuck at 1 in ``line_read``
     - Proof under ``a_line_sram_port`` and ``a_undrained_write`` (no
       packed-line SRAM written while it is read or drains).
       ``fbc_line_store`` with its two SRAMs cut out, 14 s with ``scorr``
       ahead of ``pdr``. Without the assertions the proof fails on a write
       into the SRAM that drains.
   * - 28
     - ``gen_eval[2].u_eval.in_valid`` stuck at 1
     - Argument of section 5.3. The proof of ``fbc_level_eval`` and
       ``fbc_level_search`` failed on ``block_start`` high in five cycles in
       a row, and with ``fbc_transform`` ahead of them on ``rows_valid`` high
       in consecutive cycles, which the row buffer never gives. With the
       block spacing rule (``a_block_spacing``) assumed, it did not finish
       in 25 minutes.
   * - 34
     - ``u_transform.tag_q[1]`` inverted
     - Argument of section 5.3. It rests on holds of whole slots, which
       ``fbc_transform`` alone does not have, so no proof was attempted.
   * - 91
     - ``u_line_store.read_half_q`` never reset
     - Proof. ``fbc_line_store`` with its two SRAMs cut out, 77 s.

7.5 Unchecked
-------------

The proofs are kept in ``tests/cases/formal``, one folder for each
survivor proved and one for its control, each with its miter, its
``proof.sby`` and its mutant as a patch on one file of ``rtl/``, and ``make
proofs`` applies the patch and runs SymbiYosys with a limit of 30 minutes
each. A patch that does not apply exactly, a proof stopped at the limit or
an error fails the target, and a control passes only on a counterexample.
In its run of 2026-12-26 on commit 26056e2's RTL all five proofs held and
all five controls failed, as the target requires, in 6 minutes 14 s in all
on a shared machine (figures above; controls 2 to 5 s). A copy of a control
under a proof's name made the target fail (``mutant_99 failed in 4 s, NOT as
expected``), and so did a patch whose context was changed (``does not
apply``) and a control whose miter does not parse (``undecided (rc 16)``).
The proof of survivors 25 and 90 with ``abc pdr`` alone took 123 and 141 s
on the new miter, and on the former copies of the module it was stopped
after 20 minutes, like the run that the 30-minute limit stopped. With
``scorr``, which first merges the registers that the two copies hold equal
in every reachable state, it took 12 s on both. A proof of one module holds for
the block because every instance of that module sees the same inputs in
both designs, and a cut at ``rows_valid`` holds because ``fbc_transform``
takes the rows only in an unheld cycle with ``rows_valid``. The assertions
that two proofs assume are checked in simulation only. The arguments for
survivors 28 and 34 come from reading the RTL. The new tests were not run on
the netlists (``gatesim``).


8. Release 4.0
==============

The survivors that sections 4, 5.3 and 7.4 answer by argument alone (12,
92, 95 and 96 of the default draw, 28 and 34 of seed 2, and 17, 19, 23, 93,
102 and 108 of seed 3) now have proofs in ``make proofs``, each with a
failing control, on both products. Run record 16, section 4, gives each
proof, its assumptions and its run time, and the figures of the seed 2 and
seed 3 draws on the testbench of release 4.0.

Survivor 11 of the seed 2 draw, new with the SRAM wrapper of release 4.0,
ties ``A_REN`` of ``u_line_store.u_line_sram_1`` to 1, so a write passes
its word to ``A_DOUT`` (write-through) where the released design keeps the
last read word. The line store takes the read data only in the two cycles
after a read, and never writes and reads one line SRAM in the same cycle
(the assertion ``a_line_sram_port``), so every word that it takes follows
a read and the write-through word never reaches a port. The proof
``mutant_s2_11`` compares two copies of ``fbc_line_store``, one with the
patched wrapper in ``u_line_sram_1`` alone, with a macro model written from
that behaviour, and assumes the assertion, which the bench evaluates. Its
control ties the write enable of the 512 x 64 branch to the macro enable
and fails on ``fm_data``. Run record 17, section 8, gives the run times.

9. Release 4.1
==============

The repair of the pixel input's wait (commit 0524ba9, run record 19)
replaced ``starts_row_pair`` by ``first_write``, which tests ``x_q ==
10'd1`` and leaves out the pair that opens a row pair. The expression of
survivor 92 of the default draw (``x_q == '0`` stuck at 1 in
``starts_row_pair``) is therefore gone, and its proof ``mutant_d92`` and its
control are removed. No replacement mutant was drawn. Every other mutant
proof runs unchanged on the repaired RTL and still proves, ``mutant_4`` of
the row buffer among them (180 s on ``thebe_fbc``, 216 s on the
derivative), and ``make proofs`` gives all 40 as expected on both products.
