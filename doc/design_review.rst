.. ============================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ============================================================================

=========================
Thebe-FBC Design Review
=========================

1. Method
=========

The plan was checked before design work from three sides: ordinary
operation, limits, errors and mode changes, and the budgets (area and pins
against the floorplan, timing across boundaries and corners, the clock and
power plans). A fault was recorded only when it could be shown with a failing
case, and every budget was recomputed. The plan was then corrected and
checked again in the same way, and the findings of that second pass are
listed as SR-1 to SR-5. The changes made to the plan during the design (the
alternation of the SRAM pairs, the definition of busy, FRAME_HEIGHT, the read
data during ERROR, the crossing latencies, the read window and the clock
gating of the pipeline) were then checked in the same way against the RTL as
built, and those findings are listed as LR-1 to LR-5. A reading of the
signed-off layout as it would be read for hand-off then gave PD-1 to PD-8,
each covered by a run record. The changes of release 1.1 (merged clock
gates, chains ordered by clock leaf, the hold ECO's aim, the power and area
targets) were checked in the same way against the requirements and the
specification, and gave RR-1 to RR-4. The change of release 1.2 (STATUS
bit 10 and the ECO that adds it to the routed layout of release 1.1) was
checked from the requirements and the changed sections with the ECO plan
alone, before the ECO was signed off, and gave ER-1 to ER-19, whose
``make eco-*`` targets belong to release 1.2 and stay at its commit
(5ea5dfa). The plan of release 2.0 (spare cells, planned trees and ties,
Thebe-FBC Specification, sections 15 and 16) was checked from the
requirements and those sections alone, with the change of release 1.2
worked through it as a metal-only change, and gave SP-1 to SP-16. The
change of release 2.1 (frame heights up to 2,520 rows, made in metal on the
layout of release 2.0) was checked from the requirements and the changed
sections alone (Thebe-FBC Specification, sections 4.1, 5.10, 15 and 17),
with the change worked through the spares of the release 2.0 layout: the
cone, the spares picked, their wires and the timing of the new path, the
frozen table and the name map. It gave ECO-1 to ECO-6. The 140 MHz grade
of release 3.0 was checked from the requirements, its functional
constraints, its locked limits and the changed sections alone (Thebe-FBC
Specification, sections 2.1, 3, 8, 9.5 to 9.7, 11, 15.4, 15.6 and 16.3),
with the SRAM windows and the tap's landing error, the register-file read,
each port budget, the crossings and their MTBF, hold at the fast corner,
power and the clock-tree targets worked through at 7.143 ns. It gave G3-1
to G3-4. The plan of the derivative ``thebe_fbc_qhd`` of release 4.0 was
worked through against the requirements across ordinary operation, limits
and budgets, and gave QD-1 to QD-5 (section 5).

A finding stays open until the run or check named for it exists in the
project and passes. Bench runs are named as in the testbench, and RTL
assertions by their labels (Thebe-FBC Specification, section 7.7).

2. Findings
===========

The table below lists every finding up to release 3.0 with its failing case,
its severity, the fix now in the design and the run, check or assertion that
covers it. The results are those of section 3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Back-pressure had no stall point. At a width of 1,080 with ``fm_ready``
       low for 1,200 cycles (48 cycles at a width of 8), blocks of row pair
       r+1 were read before the swap found the packed-line SRAM undrained, and
       their words overwrote beats of row pair r-1 not yet sent. Stalling only
       at the first read of a row pair would cut 8-pixel rows to one block per
       17 cycles.
     - High
     - The whole slot pipeline holds for whole slots, decided one slot ahead.
       The 24-cycle and 40-cycle bounds count only cycles without a hold. The
       hold condition was widened by SR-1.
     - backpressure, widths, workload, and the assertions a_undrained_write,
       a_residence_port0 to 3 and a_word_deadline
     - pass
   * - DR-2
     - A frame parity bit in ``fm_addr`` broke the fixed address. Block (0,0)
       landed at 0x00000 and 0x40000 in alternate frames, no port said which,
       a core reset changed the sequence, and frame memory doubled to
       41.5 Mbit.
     - High
     - ``fm_addr`` is row pair x 135 + column in all frames, with one frame
       buffer of 162,000 words and a read window stated at the port.
     - frames (with a frame-memory model of 162,000 words that fails on any
       address beyond it), core_reset, rate166
     - pass
   * - DR-3
     - Width and enable were read from the registers while the previous
       frame was still in flight. With ROW_WIDTH changed from 1,080 to 720 and
       the next ``pix_sof`` right after the last pixel, the last row pair of
       the old frame was read as 90 blocks and ``fm_last`` fell on beat 90.
     - High
     - Each row pair carries a tag (row-pair index, blocks per row, encode or
       discard) and later stages use only the tag. SR-3 moved the point where
       the values are taken to the frame start.
     - frames, widths (back-to-back frames at widths 1,080, 720, 8 and 1,080
       with the enable changed between them and ``fm_ready`` low for 3,000
       cycles across each boundary)
     - pass
   * - DR-4
     - A reset of one side alone lost or corrupted the core's configuration.
       After ``rst_n`` alone the core copy fell back to defaults while CTRL
       still read 1, or was unknown after power-up. ``hresetn`` asserted just
       before the core's capture edge let the core take a mixture of old and
       reset values (728 for 720).
     - High
     - ``rst_n`` clears the core copy and marks it invalid, and frames that
       start while it is invalid are discarded. A synchronized "core running"
       level makes the fabric resend on its rise and after ``hresetn``. The
       held data is never cleared asynchronously.
     - core_reset, resets, and every run in the four-state simulation (no X on
       ``pix_ready``, ``fm_valid`` or ``fm_addr`` after reset)
     - pass
   * - DR-5
     - A synchronizer on ``hresetn`` lost the first AHB transfers. The master
       may start in the first cycle after release, but the slave stayed in
       reset for two more cycles, so a write to CTRL completed with OKAY and
       was dropped.
     - High
     - ``hresetn`` drives the fabric flops directly, and its release is timed
       by recovery and removal checks.
     - ahb (write to CTRL in the first ``hclk`` cycle after release, read of
       ROW_WIDTH in the second), resets
     - pass
   * - DR-6
     - Status crossings invented events under a reset of one side. After an
       error was raised and cleared, ``hresetn`` alone reset the
       synchronizer's reference while the core's toggle stayed 1, and STATUS
       bit 8 set itself three cycles later. ``rst_n`` alone flipped the toggle
       back. A Gray-coded FRAME_COUNT cleared by ``rst_n`` changed three bits
       at once.
     - Medium
     - STATUS and FRAME_COUNT live in the ``hclk`` domain, and events cross
       as four-phase request and acknowledge, so a reset can drop an event but
       never create one.
     - events (each reset alone at minimum length, at 32 offsets into a
       crossing of each event kind, with STATUS and FRAME_COUNT read
       throughout)
     - pass
   * - DR-7
     - The outline goal was written on the L, which the sign-off command does
       not measure. It reads the die and core as rectangles, so a 1,995 um box
       reports 3.98 mm2 and 39% utilization, and a goal of 2.98 mm2 could
       never pass.
     - High
     - The locked goal is the die area of the bounding box. The project's
       floorplan check measures the 52% over the L and fails on any cell,
       wire, pin or fill in the north-east quarter.
     - floorplan check on the placed layout, and its fault test, which must see
       the check fail on a cell in the quarter
     - pass
   * - DR-8
     - The outline formula counted one SRAM instead of six.
       (650,000 + 150,102) / 0.52 um2 gives a 1,432 um box whose 716 um
       quarters cannot hold a 784.48 um SRAM.
     - Medium
     - The L's area is (cell area + 6 x 150,102.4 um2) / 0.52, and each
       quarter is at least 1,000 um wide.
     - floorplan check (macro area 900,614 um2, every SRAM in its region)
     - pass
   * - DR-9
     - The west leg could not hold four SRAM strips, two routable channels
       and the transform. With the SRAMs against its east side, the 212 wires
       of each channel leave by its west end and need about 70 um, which left
       72 um for a transform that needs about 81 um.
     - Medium
     - The transform moves to the north edge of the west half of the south
       leg, each channel is at least 80 um wide, and the box may be taller
       than wide.
     - floorplan check (channel widths), routing of the final layout
     - pass, with the global-route count noted in section 3
   * - DR-10
     - A free-running slot counter let a row SRAM read meet a write. At full
       rate, with the slot grid seven cycles behind the completion of a row
       pair, the read of block 134 of row pair r fell in the same cycle as the
       first write of row pair r+2 into the same single-port SRAM, in each
       row pair.
     - Medium
     - The slots of each row pair are timed from the completion of that row
       pair.
     - phases (full-rate frames started at each of the eight slot phases),
       assertion a_row_sram_port
     - pass
   * - SR-1
     - The hold protected only the undrained half of a packed-line SRAM. With
       ``fm_ready`` low after 20 beats, word 0 of the next row pair lands on
       addresses already drained while the drain still reads the rest of the
       same single-port SRAM, so the SRAM is read and written in one cycle.
     - High
     - The pipeline holds until the drain has read the whole previous row
       pair from the target SRAM.
     - backpressure, assertions a_line_sram_port and a_undrained_write
     - pass
   * - SR-2
     - The promised read window of one row-pair time is too long. At
       166 Mpixel/s and a width of 1,080 a row pair takes 1,561 core cycles,
       but the first beat of a row pair can leave about 1,390 cycles after its
       last pixel.
     - High
     - The window is W core cycles after the last accepted pixel pair of the
       row pair, which holds at any input rate.
     - rate166, and the window check on every beat of every run
     - pass
   * - SR-3
     - The row-pair tag was still taken from the live registers. A ROW_WIDTH
       write in mid frame, or ``hresetn`` alone returning it to 1,080, changed
       the rows of the frame in progress.
     - High
     - Width and height are latched together with the enable at the accepted
       ``pix_sof``, and every row pair of the frame uses them.
     - fabric_reset, ahb
     - pass
   * - SR-4
     - The encoder could not tell when a frame was complete, so FRAME_COUNT
       and the error for a long frame had no defined trigger.
     - Medium
     - FRAME_HEIGHT (0x010) is latched at ``pix_sof``, and a frame completes
       when the last beat of its final row pair is accepted.
     - height
     - pass
   * - SR-5
     - A fabric reset could make an old event appear again. The core's
       request was still high after the fabric had acknowledged it and was
       then reset, so the fabric took the same request as a new event.
     - Medium
     - While the synchronized ``hresetn`` is low in the ``clk`` domain, the
       core clears its event requests and pending events and raises none. The
       minimum reset length lets the core see the reset.
     - events
     - pass

   * - LR-1
     - The frame settings were taken when the ``pix_sof`` pair left the skid
       buffer, not when it was accepted. With W = 64, H = 40 and ``fm_ready``
       low from cycle 1,390, a CTRL = 0 write that reached the core 477 ns
       after the accept discarded the frame.
     - Medium
     - Every buffered pair carries the settings of the cycle it was accepted
       in, and the frame start uses them.
     - backpressure (settings written 100 ns after the accept)
     - pass
   * - LR-2
     - ``pix_ready`` fell while ``fm_ready`` was 1 after a short input gap.
       At W = 1,080 a gap of 1, 2 or 3 cycles at pair 1,180 held it low for 3,
       2 or 1 cycles, because the spacing rule delays a row pair's first
       block by up to 5 cycles against a release margin of 2 cycles.
     - Medium
     - The skid buffer has five entries (Specification, section 7.6), and an
       assertion checks that it never overflows.
     - rate166 (single gaps of 1 to 8 cycles at widths 8 to 1,080),
       a_skid_room
     - pass
   * - LR-3
     - A core reset alone created frame errors: every pair of the interrupted
       frame that the source kept sending raised one.
     - Low
     - After a core reset, and at power-up, pairs are dropped without an
       error until the first accepted ``pix_sof``.
     - core_reset (reset in mid frame with the source still sending), height
     - pass
   * - LR-4
     - The crossing latencies at the ports left out the crossing delay of up
       to 8.0 ns, so 45, 60 and 170 ns were too short (53, 68 and 202 ns).
     - Low
     - The latencies include the crossing delay (Specification, section 8.3).
     - documents only, the 320 ns settling of the testbench still holds
     - pass
   * - LR-5
     - The alternation of the SRAM pairs was said to equal row_pair mod 2 for
       frames of an even number of row pairs. After a frame with H = 6, the
       next frame's row pair 0 goes to pair 1.
     - Low
     - The pair is the count of completed row pairs since the core reset,
       modulo 2 (Specification, section 7.1).
     - documents only, frames run (widths and heights in sequence)
     - pass
   * - PD-1
     - The outline fixed at RTL freeze was not among the locked limits, so a
       larger box would still have passed sign-off.
     - Medium
     - The locked limits carry ``die_area_um2`` at most 3,906,000, and the
       layout keeps the 2,000 x 1,953 um box.
     - Sign-off goal ``die_area_um2`` (runs, record 06, section 1)
     - pass
   * - PD-2
     - Layout repaired hold with the functional constraints only. In scan
       shift the removal of ``rst_n`` at the first core synchronizer stage
       had +0.002 ns at the fast corner.
     - High
     - Both modes are loaded as timing scenes from the clock tree on, the
       constraints are read again after each change of parasitics, the hold
       margin of 20 ps is derived (Specification, section 9.6), and a hold
       ECO stage repairs the routed layout.
     - Sign-off slack items of both modes, ``make path-groups`` (record 06,
       section 3)
     - pass
   * - PD-3
     - The sign-off setup figure was a crossing bound on ``scan_en``, so the
       core clock's own margin was visible nowhere.
     - Medium
     - A report of worst setup and hold by path group in each mode and
       corner, and ``scan_en`` kept at its 2.0 ns functional budget against
       ``clk`` with the reason in the SDC.
     - ``make path-groups`` (record 06, sections 4 and 5)
     - pass
   * - PD-4
     - 14 exceptions covered 46,858 of 56,843 timed endpoints, because
       ``scan_mode`` was not held in the functional mode and ``scan_en`` had
       a second budget against ``hclk``.
     - Medium
     - ``scan_mode`` held at 0 by case analysis in the functional mode, and
       every bound narrowed to the synchronizers, reset clears and
       configuration copy that its reason names.
     - Sign-off check ``exceptions``, ``make exception-cover`` (record 06,
       section 6)
     - pass
   * - PD-5
     - Global routing ran 79 gcell edges over the derated capacity at the
       lower row channel's west mouth, 54 short of real tracks, while the
       stage stopped only above 600.
     - Medium
     - TopMetal1 pairs moved out of the channel mouths, ``u_row_sram_3``
       turned to face south, and the stage gated on a route on the full
       track capacity with the derated count reported.
     - Route stage gate, floorplan check ``pins-*`` (record 06, section 7)
     - pass, 7 edges left over the derated capacity
   * - PD-6
     - The seed 2 and seed 3 mutant draws missed the bar over all modules,
       and none of their survivors had a test.
     - Medium
     - Four new tests in the ``core_reset``, ``fabric_reset``, ``height`` and
       ``phases`` runs, and a written argument for every other survivor.
     - Sign-off check ``mutants`` (runs, record 03, section 5)
     - seed 3 passes, seed 2 misses (25 of 30)
   * - PD-7
     - Standard-cell area grew 36% from synthesis to the final layout, and
       the layout used 59.7% of the L against a 60% ceiling.
     - Low
     - Area counted after each stage, hold cells on SRAM inputs apart. The
       flow now times with sign-off's views and the SRAM taps aim 1.0 ns
       ahead, which took the hold cells after routing from 957 to 666 and
       none on SRAM inputs. The hold ECO of PD-2 then adds 1,551.
     - ``make area-by-stage`` (record 06, section 8)
     - pass, 59.8% of the L
   * - PD-8
     - The items above needed a sign-off run of the layout they produce.
     - High
     - ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout.
     - Sign-off run of commit 5799e0d (record 06, section 9)
     - pass
   * - RR-1
     - Gates are merged eight at a time in the order of their names, which
       can join registers of different units: on one placement a merged
       gate of the ``!hold`` enable stood 1,221 um from the nearest of its
       48 registers, and 116 of 158 merged gates had registers spread over
       more than 240 um. The tree then needs more levels behind the gate.
     - Medium
     - A merge by place after global placement (halves across the longer
       side until eight gates within 240 um) was built and run. It gave 218
       gates, 1.0 mW and 5,300 um2 more and 0.23 ns less setup slack, so the
       merge before placement stays, whose net pulls the registers of a gate
       together. Specification, section 11, states the distances.
     - Run record 08 (variant K); sign-off checks ``clocks`` and ``slack``
     - pass, 9 of 158 gates with a register over 600 um away
   * - RR-2
     - The hold ECO's aim of 95 ps left under 1 ps above the largest
       difference measured between the layout's extraction and sign-off's,
       which varied from 37 to 74 ps between layouts, and not every closure
       layout was measured.
     - Low
     - The ECO reads the layout's extraction scaled to each corner as
       sign-off does, every closure layout is measured, and the aim is 20
       ps plus the largest difference (82 ps) plus 10 ps: 115 ps.
     - ``make hold-correlation``; sign-off goal on ``hold_slack_ns``
     - pass
   * - RR-3
     - The power and area bounds (46.9 mW, 810,000 um2) were rounded up, so
       a result 4.96% below release 1.0 would pass.
     - Low
     - Bounds rounded down: 46.8 mW and 809,500 um2.
     - Sign-off goals
     - pass
   * - RR-4
     - Stale figures: 893 inferred gates in the tools notes, 90 enables in
       the scan stage (72 with gates of synthesis), seven merged gates for
       the largest enable (nine), and section references in the
       specification's section 9.7.
     - Low
     - Corrected.
     - None needed
     - corrected
   * - ER-1
     - A new register placed on the nearest clock leaf with room could land on
       a gated leaf (most ``clk`` leaves are behind gates), which gets no edge
       while a stall holds its enable low, so bit 10 would never be set.
       Synthesis could also gate a new register with an enable, whose copy on a
       free leaf would load on every edge.
     - High
     - The stage traces each clock from its port through buffers and inverter
       pairs, stops at every clock gate, and takes only the leaves found so.
       The cone script stops if a new register is clocked through anything but
       a clock port, and no cell joins the tree. Specification, section 14.2.
     - Stage report ``eco_changes.txt`` (leaf of each register); sign-off
       ``gatesim`` (the bench's stall tests on the final netlist); ``frozen``
       clock tree
     - pass
   * - ER-2
     - "One run sets the bit once" was wrong: the pending flag sends a second
       event after the handshake, so a W1C during or just after a run of stall
       cycles can see the bit return with no new stall.
     - High
     - Section 4.4 states that a run sets the bit with its first event and
       again with each event that the pending flag sends, up to 280 ns after
       its last stall cycle.
     - Bench run ``stall_merge``
     - pass
   * - ER-3
     - The interface gave 77 ns for a stall to reach bit 10 without the
       condition that no input stall is crossing. Behind a crossing stall it
       takes up to 280 ns.
     - Medium
     - Both documents give 77 ns with no input stall crossing and 280 ns with
       one (Specification, section 8.3; Interface, section 5.4).
     - Bench scoreboard of bit 10 in every run
     - pass
   * - ER-4
     - The latency row counted two ``clk`` periods in its steps and one in its
       sum.
     - Medium
     - The event register loads at the edge that ends the stall cycle and the
       request one ``clk`` later, so 8.333 + 68 = 76.3 ns. The figures count
       edges at the registers, and the interface's settling times cover the
       trees' insertion difference.
     - Bench scoreboard; sign-off ``gatesim``
     - pass
   * - ER-5
     - After ``rst_n`` alone a request already crossing can still set bit 10,
       so "keeps its value" and "as it stood" were not exact.
     - Medium
     - Section 8.5 states that such a request can set the bit up to 68 ns after
       ``rst_n`` falls, and what the first read after release returns.
     - Bench run ``stall_resets`` (each reset swept over a handshake, with
       a STATUS read in the first ``hclk`` cycle after it)
     - pass
   * - ER-6
     - Sections 4.4 and 8.5 gave different rules for a stall cycle next to the
       rise of ``fabric_rst_n_core``, and no new register's reset was given.
     - Medium
     - One rule in both: an event is dropped when the next ``clk`` edge finds
       ``fabric_rst_n_core`` low. Section 14.1 gives each new register's reset.
     - Bench run ``stall_resets``
     - pass
   * - ER-7
     - The final database is filled, so no site is free until the filler cells
       go, and removing them could count as removing released cells.
     - Medium
     - The stage removes the filler cells, places the new cells with every
       released cell locked, stops if any released cell moves, and fills again
       with filler cells only. The flow places no decap cells.
     - Sign-off ``frozen`` (placement, no cell moved or removed but the three
       listed gates), goal ``cells_moved`` = 0
     - pass
   * - ER-8
     - Hold repaired before routing times the new nets on estimates, and a leaf
       that gains a sink delays its released sinks, which the release's
       extraction does not show.
     - Medium
     - A second hold round runs on the ECO's own extraction after routing, in
       both modes at both corners, and routes its cells.
     - Stage slack reports ``8_eco_routed`` and ``8_eco``; sign-off ``slack``
       and goal ``hold_slack_ns``
     - pass
   * - ER-9
     - Inserting a new register into a chain changes the scan input of the
       released register that follows it; the insertion point, the order of a
       new synchronizer pair and the room on ``scan_en`` were not defined.
     - Medium
     - Section 14.1 names the followers (shift mode only). Insertion is never
       after a chain's last register or a first stage, a register on the same
       leaf comes first, a pair goes in first stage then second, and
       ``scan_en`` loads take a copy with room.
     - ``make eco-checks``: scan shift through all 9 chains, floorplan and
       chain check; sign-off ``equiv`` with ``scan_en`` at 0; ``electrical``
       fanout
     - pass
   * - ER-10
     - A new load on a net that drives an output port, on an input port's own
       net, or on a far copy of a released net could break the port budgets,
       the port buffer rule or released setup.
     - Medium
     - New loads never sit on a port's own net where a buffer stands behind the
       port, take the nearest copy with room, and where none has room a buffer
       beside them takes over one released leaf load. The hand-off views are
       rebuilt from the ECO.
     - Sign-off ``electrical`` (port buffers, fanout), ``clocks`` (port skew),
       ``slack``; ``make eco-handoff-check``
     - pass
   * - ER-11
     - The bound on added cells left out the hold cells that the new ``hclk``
       endpoints need under 600 ps of hold uncertainty, and removal was not
       named.
     - Medium
     - Section 14.3 counts hold cells from release 1.1's own repairs on the
       registers that the new ones copy, and the chain links. Sign-off times
       removal with hold.
     - Sign-off goals ``cells_added``, ``hold_slack_ns``; ``slack`` (removal)
     - pass
   * - ER-12
     - A constraints patch that names cells the copy renames would match
       nothing and leave the crossing untimed.
     - Medium
     - The copy keeps the synthesized register names, and the patch names
       exactly the two new first stages' D pins in both modes.
     - Sign-off ``constrained``, ``exceptions``, ``crossings``; ``make eco-
       checks`` (exception cover)
     - pass
   * - ER-13
     - "Replaced gates" in the frozen exceptions was undefined, and a pattern
       could hide a moved released cell.
     - Low
     - The exceptions name the ten new registers and the three removed gates
       one by one.
     - Sign-off ``frozen``
     - pass
   * - ER-14
     - The bounds on added cells and rerouted nets were not derived.
     - Medium
     - Section 14.3 derives both from the patch's cones and release 1.1's
       repairs, and the configuration took them before the final run.
     - Sign-off goals ``cells_added``, ``nets_rerouted``
     - pass
   * - ER-15
     - The cycles that set the bit were not exact at the ports near the rise of
       ``fabric_rst_n_core``, the fall of ``rst_n`` and a W1C.
     - Low
     - Section 4.4 samples each condition at the edge that ends the cycle, and
       sections 4.4 and 8.5 give the windows (two or three ``clk`` edges, 68
       ns, 280 ns).
     - Bench scoreboard, which treats only these windows as either outcome
     - pass
   * - ER-16
     - Which cycle of a W1C write meets the event was not said.
     - Low
     - The write takes effect at the end of its data phase. An event in that
       cycle wins, and one in the address phase is cleared.
     - Bench run ``stall_race``
     - pass
   * - ER-17
     - "A discarded frame never sees pix_ready fall" is false when a discarded
       frame follows an encoded one still held by back-pressure.
     - Low
     - The sentence is gone. The frame mode does not matter to a stall cycle.
     - Bench scoreboard in every run
     - pass
   * - ER-18
     - "A pending error and a pending input stall as a flag each" read as one
       flag shared by both errors.
     - Low
     - One pending flag for each error kind and one for the input stall.
     - None needed
     - corrected
   * - ER-19
     - New sentences strung facts with colons and semicolons, and the register
       table's access column read as bit 10's alone.
     - Low
     - Rewritten, with each bit's access given.
     - None needed
     - corrected
   * - SP-1
     - A metal-only change had no cell to add hold delay. The groups held no
       delay cell and their one buffer was kept for leaf splits, while the
       release 1.2 change needs hold cells on its new ``hclk`` endpoints,
       under 0.6 ns of hold uncertainty, and on its shift links.
     - High
     - Three ``sg13g2_dlygate4sd3_1`` in each full group and one in each
       light group. The capacity near the register slave and the crossings
       counts the 13 delay cells of release 1.2's hold repair
       (Specification, sections 15.1 and 15.4).
     - ``make spare-report`` (capacity)
     - pass. In the metal-only trial of run record 11 hold met at +0.091 ns
       with no delay cell used
   * - SP-2
     - Every leaf of the ``scan_en`` register branch held eight loads and
       the core reset had 3 free places in 928 leaves, so the ten new
       registers needed several leaf splits. A group held one buffer,
       nothing counted buffers near the register slave, and nothing said
       which loads move in a split or that the split net is timed again.
     - High
     - Leaves of the register branches take at most seven loads, so every
       leaf has a free place, and the trees stay within their targets
       (1,262 and 1,215 cells against 1,381 and 1,323).
       Full groups hold two ``sg13g2_buf_2``, the capacity counts 10
       buffers, and the report counts free places on the leaves near the
       register slave and the crossings. Section 15.5 says which loads move
       in a split and that split nets are timed again.
     - ``make buffer-nets``, ``make spare-report`` (capacity, places)
     - pass
   * - SP-3
     - The change needs four registers on ``hclk`` and six on ``clk``, but
       a spare register takes the clock of its nearest register and nothing
       counted room on ungated ``hclk`` leaves near the register slave. A
       moved ``CLK`` was not timed, and ``RESET_B`` could go to either
       reset tree.
     - Medium
     - The report counts free places on ungated ``clk`` and ``hclk`` leaves
       near the register slave and the crossings (6 and 4). Section 15.5
       gives a register the reset of its own clock's domain (``hresetn``
       tree on ``hclk``, core reset on ``clk``) and times a moved ``CLK``
       again for clock slew and removal.
     - ``make spare-report`` (places), the metal-only trial (run record 11)
     - pass. The trial's clock slew was 144.0 ps against 150, after a first
       try with the replaced register on the spare's leaf failed at 173.3 ps
   * - SP-4
     - The plan did not say which neighbours a spare register goes between,
       and it dropped the chain rules of release 1.2, so a spare could
       follow a synchronizer's first stage and the two stages of a new pair
       could come from groups a pitch apart.
     - Medium
     - Section 15.5 carries over the rules of section 14.2 (never after a
       synchronizer's first stage, a new pair first stage then second). The
       neighbours are the nearest consecutive pair of the same clock that
       the rules allow, and both stages of a synchronizer come from one
       full group.
     - None needed
     - corrected
   * - SP-5
     - A cell counted within 150 um could stand further away after
       legalization, the zone left out the pixel input, which holds two of
       the ten release 1.2 registers, and the 150 um had no derivation.
     - Medium
     - The report measures from each group's centre on the final layout,
       and the stage counts groups within 150 less 40 um, which leaves room
       for legalization. The zone is that of the requirements (register
       slave and crossings), and the pixel input's registers are served by
       the control region's full groups within 300 um.
     - ``make spare-report`` (distance, capacity)
     - corrected in wording. The trial's spares stood up to 311 um from the
       cells they replaced and its timing passed, but a zone derived from a
       wire budget stays open (SP-6)
   * - SP-6
     - No timing aim was stated for a metal-only change, though 150 um of
       wire is about 44 fF and ten built gates gain a stage.
     - Medium
     - Section 15.5 states the aim: the sign-off targets of release 2.0 in
       both modes, with hold repaired to the 115 ps aim of section 9.6.
     - None needed
     - corrected. The trial kept +0.974 ns of setup, but a wire budget for a
       spare path is not derived (open)
   * - SP-7
     - The list of unchanged layers left out the grid's vias and TopVia1,
       diode insertion by the antenna repair was not ruled out, and no
       frozen set was defined for a metal-only change.
     - Medium
     - Section 15.5 lists the unchanged layers in full, forbids new diode
       cells (antennas are mended by layer jumps) and defines the frozen
       set: every cell's placement, the spares included, and the clock tree
       except the moved sinks.
     - The frozen table of the trial's sign-off (placement and clock tree
       unchanged but for renamed cells), DRC and LVS (run record 11)
     - pass
   * - SP-8
     - A used spare keeps its name, so constraints and a sign-off
       configuration written with the RTL's names, as in release 1.2, would
       match nothing.
     - Medium
     - A change renames the spare registers that it uses to the patched
       RTL's names, or writes a name map and names the spares in its
       constraints and sign-off configuration (Specification, section
       15.5).
     - The trial's sign-off equivalence, RTL comparison and crossing checks
       with the spares renamed (run record 11)
     - pass
   * - SP-9
     - The plan did not say how the scan check and equivalence treat the
       spare registers, which are outside every chain and absent from the
       RTL.
     - Medium
     - Section 15.5 states that the spare registers stay out of the chains,
       held in reset, and how the floorplan and scan check and the
       equivalence and structure checks of sign-off treat them.
     - Floorplan and scan check (spare registers counted apart, fails on one
       in a chain), and the sign-off equivalence and structure checks,
       passed with the spares present (run record 10)
     - pass
   * - SP-10
     - The groups hold only tie-low cells, so a gate used with fewer inputs
       had no stated way to get a high level, and the inputs of a released
       gate that a change leaves unused had no rule.
     - Low
     - An unused input of a spare gate is joined to one of its used inputs
       (a nand3 with two inputs joined is a nand2), so no tie-high cell is
       needed. A released gate that a change abandons keeps its inputs on
       their nets.
     - None needed
     - corrected
   * - SP-11
     - The spare registers are not dont_touch, so a repair could remove or
       resize one, and two reasons rested on runs that no record held.
     - Low
     - Run record 10 gives both runs. Without the marks the repairs left
       1,471 cells on ``scan_en`` and 1,490 on the core reset, against
       1,108 and 1,062 as built, and a trial clock-tree build gave a marked
       spare register a leaf. The registers stay unmarked as the plan
       requires, and the report checks the master and count of every spare
       register.
     - ``make spare-report`` (mix), run record 10
     - pass
   * - SP-12
     - Plain bisection to at most eight gives 1,024 leaves for 7,560 loads,
       not the 945 reported, and the cut rule was not stated.
     - Low
     - Section 16.2 states the cut rule and that leaves take seven loads.
     - None needed
     - corrected
   * - SP-13
     - The spares were said to leave about 4,000 um2 below the area goal,
       where the figures gave 4,341, and "spare cells" counted the ties in
       one table and not in another.
     - Low
     - Section 15.3 gives the cell area of the sign-off run of commit f880aa2,
       and "spare cells" means every cell of the groups, ties included,
       stated once in section 15.
     - None needed
     - corrected
   * - SP-14
     - "Each tied pin its own tie cell" disagreed with 1,242 pins and 1,264
       tie cells, the middle pin of an even run was not defined, and the
       gaps left by removed tie cells were not filled.
     - Low
     - Section 16.4 gives release 1.1's figures as run record 08 gives them.
       The kept pin is the one at index floor(n/2) of a run in edge order,
       and the finishing stage fills the gaps with filler cells.
     - None needed
     - corrected
   * - SP-15
     - A control register 250 um from a light group met the bound without
       the control mix near it, the check after an added group was not
       stated, and the data registers were named only by a script variable.
     - Low
     - The bound counts only groups of the register's own region, in the
       stage and the report. Groups are added one at a time with the
       distances checked again, and section 15.2 lists the data registers
       of the control units by name pattern.
     - ``make spare-report`` (distance)
     - pass
   * - SP-16
     - ``make buffer-nets`` checked at most eight pins on a tie cell, a copy
       of the sign-off command's fanout check.
     - Low
     - Fanout is left to the sign-off command. ``make buffer-nets`` and
       ``make spare-report`` keep only counts that the command does not
       measure, and report tie fanout without judging it.
     - Sign-off check ``electrical`` (fanout)
     - pass
   * - ECO-1
     - The spare-path budget gave the whole period to ten spare stages and
       took the register's setup at 0.458 ns. Ten ``sg13g2_buf_2`` at
       1,306 um each from an AHB input, each at its 0.952 ns budget, gave a
       0.83 ns edge at the register and 0.544 ns of setup, and +0.345 ns of
       slack, under the bar of +0.42 ns. On ``clk`` the budget kept nothing
       for the released logic after the last spare (0.804 ns on the 2.1
       path) nor for a launch register's longer wire (0.682 ns against
       0.414), and a delay cell at 765 um passed on its edge alone.
     - Medium
     - The register's setup is taken for a 1.0 ns data edge at the sharpest
       clock edge (0.593 ns). The budget stays as a screen, and the
       metal-only stage times every path through a used spare after routing
       and fails below +0.42 ns of setup or 115 ps of hold.
     - ``make eco-layout`` (stage report), sign-off check ``slack``
     - pass
   * - ECO-2
     - A frame of 1080 x 2520 ends at ``fm_addr`` 170,099, so 8,100 words of
       it fall outside a frame memory of 162,000 words sized for release
       2.0.
     - Medium
     - Sections 5.10 and 9.1 give 170,100 words, and the integration notes
       give the size for each panel height (sections 6 and 13). The
       testbench's frame memory holds 170,100 words and fails on any
       address beyond it.
     - ``tall`` after ``height`` on the patched copy
     - pass
   * - ECO-3
     - The cone search decides changed registers on random patterns. The
       2.1 change shows in 2.41e-4 of them (enable and valid set, a legal
       W, an even H from 2402 to 2520), so 16,384 patterns missed it with a
       chance of 1.9%. A limit of 2402 in place of 2400 was missed in a
       trial.
     - Low
     - 65,536 patterns, which find the 2.1 change but not every change.
       A missed register fails the equivalence check of sign-off, which
       proves the result, and the stage is then run again. No proof of the
       changed set is made before the layout.
     - Sign-off check ``equiv``
     - open
   * - ECO-4
     - The frozen layers held only TopVia1 and TopMetal1 in the text, and
       the grid on Metal1 to Metal5 shares its layers with signal wiring,
       so a repair that cut a Metal5 strap would have passed the frozen
       table.
     - Low
     - The frozen table also holds TopVia2 and TopMetal2, and ``make
       eco-compare`` holds the supply wiring of the final DEF to release
       2.0's line for line. A copy with one grid point moved fails it.
     - ``make eco-compare``
     - pass
   * - ECO-5
     - The stage reported 24 nets routed again, but the DEFs differ in 28,
       among them a register-file bit that the router moved between Metal2
       and Metal3 and that no report timed.
     - Low
     - ``make eco-compare`` lists every rerouted net from the DEFs, the
       stage times every net that it routed, and sign-off times all paths.
     - ``make eco-compare``, sign-off check ``slack``
     - pass
   * - ECO-6
     - Two released cells took tie places of ``spare_g027_tie_1`` 325 um
       away, whose net grew from 15.6 to 336.4 um, the longest new wire of
       the change and not reported.
     - Low
     - Each released input goes to the nearest spare tie with a free place,
       and the stage reports every tie net that it routed with its wire.
     - ``make eco-layout`` (stage report)
     - pass
   * - G3-1
     - The capacity of section 15.4 counts spares within 150 um of the
       register slave and the crossings, but at 140 MHz most clk wire
       budgets at 80% fall short of that (``sg13g2_sdfrbpq_1`` 118 um,
       ``sg13g2_nand2_1`` 124 um, ``sg13g2_nor4_1`` 11 um). A spare register
       130 um from the crossing logic is counted, and the metal-only stage
       then rejects it, so ``make spare-report`` can pass a layout that
       cannot take a change of release 1.2's size on clk paths.
     - Medium
     - Section 15.4 counts spares by clock and master. A spare counts for
       ``clk`` within its master's ``clk`` reach of a register of the
       crossings on ``clk``, and for ``hclk`` within its ``hclk`` reach of
       a register of the register slave, from the register's origin to the
       spare's own. The reach is the wire budget of section 15.6 over the
       metal-only stage's route factor of 1.25, at most the 150 um zone. The
       needs are split by clock (6 registers and 8 gates on ``clk``, 4 and
       34 on ``hclk``, hold cells and buffers on either). The spares stage
       adds capacity clusters (105.24 um2 each) until its plan meets the
       needs. Against the release 4.0 layouts the report finds the ``hclk``
       side short.
     - Section 15.4, ``make spare-report`` (capacity by clock), ``make
       spare-report-faults`` (clusters beyond reach, ``clk`` ``nor3`` and
       ``hclk`` ``nor4`` beyond, ``nor4`` within, ``nor3`` shared)
     - pass, ``make spare-report`` and ``make spare-report-faults`` (17 of
       17) on both products in the closing run of commit 0382adb (run
       record 18)
   * - G3-2
     - The locked 140 MHz limits hold no setup bar, power, cell area, hold
       or 1.5% IR-drop goal, so a path group at +0.10 ns would pass, and IR
       drop, which follows the current, rises by up to 7/6 at 140 MHz.
     - Medium
     - The 140 MHz sign-off configuration adds those goals to the locked
       limits (setup +0.36 ns, 54.6 mW, 809,500 um2, hold +0.020 ns, 1.5%),
       and its power and IR drop come from the workload run at 7.143 ns.
     - Sign-off check ``goals`` of the 140 MHz configuration
     - pass
   * - G3-3
     - The MTBF of section 8.6 took the slowest handshake (202 ns) as the
       rate of change of a handshake level. The shortest takes 108.6 ns at
       140 MHz, so the rate is 18.4 MHz and the 14 synchronizers together
       fail once in 9.2e10 years, not under once in 1e11.
     - Low
     - Section 8.6 takes the shortest handshake and gives the combined
       figure of each grade. The wire between the stages is stated as a
       factor of 2.5 per 0.1 ns.
     - Section 8.6, ``make flop-tau``
     - pass
   * - G3-4
     - The clk spare-path budget counts from a register, but a path from
       the pixel inputs has 0.264 ns a stage and one from ``fm_ready`` 0.174
       ns. Five spares at the 0.553 ns screen from ``pix_valid`` arrive at
       6.065 ns against 6.300 ns required, +0.235 ns, under the bar, and the
       screen passes them.
     - Low
     - ``scripts/spare_budget.py`` and section 15.6 give the port-launched
       figures. The stage does not tell these paths apart, and the routed
       timing of every path through a spare, which it fails under +0.36 ns,
       catches them.
     - Section 15.6 and ``scripts/spare_budget.py`` (the port-launched
       columns), and the timing of every spare path in
       ``flow/metal_eco.tcl``, seen to fail on a bad mapping in release 2.1
     - pass

3. Results
==========

The results below come from the sign-off run of commit 0ae3967 (release
1.1), which rebuilt every stage from a clean checkout on the fixed outline of
2,000 x 1,953 um (runs, record 08). The bench ran inside that sign-off run on the RTL and on
both netlists; the RTL assertions were active in the RTL runs.

=====================================  ==========================================================
Run or check                           Result
=====================================  ==========================================================
Bench, 12 runs on the RTL              12 pass
Bench on the synthesized and final     24 of 24 items pass (each run on both netlists,
netlists                               from three random starts and from all ones)
Floorplan check, final layout          All checks pass. 58.1% of the L used, every SRAM pin
                                       edge facing at least 90.72 um of rows, 9 chains
                                       holding all 7,550 scan flops
Floorplan fault test                   All 9 planted faults caught, among them a cell in the
                                       north-east quarter and an SRAM facing another's back
Detailed routing                       No marker
Global route                           No edge over the full track capacity, none over the
                                       derated capacity
Slack, both modes, three corners       42 of 42 items pass, setup +1.424 ns, hold +0.102 ns
=====================================  ==========================================================

DR-9 passes on the final layout (runs, records 02, 06 and 08).

The results of ER-1 to ER-19 come from the sign-off run of commit 18b93c5
(release 1.2, runs, record 09), which rebuilt release 1.1 and the ECO from a
clean checkout and signed off both.

=====================================  ==========================================================
Run or check                           Result
=====================================  ==========================================================
Bench, 12 runs on the patched copy     16 of 16 items pass, the six stall tests among them
Bench on the synthesized and final     24 of 24 items pass
netlists of the ECO
Frozen layout                          7 of 7 items pass, ``cells_moved`` 0, 75 cells added
                                       (bound 130), 184 nets rerouted (bound 320)
Equivalence, RTL comparison            6 of 6 each
Slack, both modes, three corners       42 of 42 items pass, setup +1.379 ns, hold +0.108 ns
Planted faults in the new logic        9 of 9 caught by the twelve runs
=====================================  ==========================================================

The results of SP-1 to SP-16 come from the sign-off run of commit f880aa2
(release 2.0, recorded by commit e4358f2), which rebuilt every stage from a
clean checkout and ran the project's own checks after sign-off. They are
given in the table below.

=====================================  ==========================================================
Run or check                           Result
=====================================  ==========================================================
Spare report, final layout             Pass. 30 groups, 18 full in the control region and 12
                                       light in the data path, each matching its region's mix.
                                       Every group passes the checks of its ties, marks and
                                       clock, with 26 groups on ``clk`` and 4 on ``hclk``.
                                       696 spare cells of 8,785.3 um2, 162 of them tie cells
                                       with a largest fanout of 8
Spare report fault test                All 9 planted faults caught, and the unmodified layout
                                       passes
Spare distances                        Control 253.0 um at most against 300 um (689
                                       registers), data 523.6 um at most against 600 um
                                       (6,871 registers), none over
Spare capacity in the 150 um zone      Nine full groups, which hold every master of the patch
                                       of release 1.2 at least 1.5 times over, among them 18
                                       registers against 10, 27 delay cells against 13 and 18
                                       buffers against 10
Free leaf places in the 150 um zone    28 on ``clk``, 16 on ``hclk``, 151 on the core reset,
                                       22 on the fabric reset and 171 on ``scan_en`` leaves,
                                       against 6, 4, 6, 4 and 10
Planned nets and SRAM ties             Pass. 1,262 cells on ``scan_en`` against 1,381 and
                                       1,215 on the core reset against 1,323. 162 tie cells
                                       on the SRAMs for 1,242 tied pins, against 250
Floorplan and scan check               All checks pass. 7,560 functional and 48 spare scan
                                       flops counted apart, no plain flop, the 9 chains
                                       holding all 7,560 functional scan flops and the 48
                                       spare registers off the chains
Equivalence and structure checks       Pass with the spares present. Equivalence with the
                                       synthesized netlist 6 of 6 items (7,560 of 7,560
                                       registers, 183 of 183 outputs), RTL comparison 6 of 6,
                                       structure 7 of 7
Fanout, sign-off ``electrical``        All 6 fanout items pass, both modes at three corners,
                                       with no pin over the limit of 8
Cell area                              801,030 um2 with the spare cells and 792,245 um2
                                       without them, against 809,500 um2
Slack, both modes, three corners       42 of 42 items pass, setup +1.597 ns, hold +0.091 ns
=====================================  ==========================================================

4. Recomputed Budgets
=====================

The figures below were recomputed in the review, and the design carries them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - SRAM clock to DOUT, slow corner
     - 6.42 to 6.73 ns
   * - Left for the wire to the capture register after derate, uncertainty
       and scan-flop setup
     - about 0.85 ns
   * - SRAM input hold requirement, slow and fast corner
     - 1.06 ns and 0.41 ns
   * - Early tap of the SRAM clock pins
     - about 0.8 ns
   * - Register-file read, entry flop to evaluator input register
     - 3.3 to 3.5 ns (estimate)
   * - Core scan chains
     - 8 chains of about 750 flops (about 900 as placed)

5. Derivative for QHD Panels
============================

The findings on the plan of ``thebe_fbc_qhd`` are given in the table below,
in the format of section 2. Each stays open until its run or check exists in
the project and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 20 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - QD-1
     - The power goal took the SRAM base from the share that the workload
       measured, not from full duty. At one block per 8 cycles the row SRAMs
       see six reads and six writes a slot. With the typical energies
       (68.90 and 80.02 pJ for the 512 x 64, 91.83 and 110.92 pJ for the
       1024 x 64) they take 13.40 mW in ``thebe_fbc`` and 18.25 mW in the
       derivative, 4.85 mW more, and 2.5% more cells add about 0.7 mW, so
       46.8 + 5.55 = 52.35 mW was over the planned 50.8 mW before any layout.
     - High
     - The goal is 52.4 mW, derived from full duty (Thebe-FBC Specification,
       section 9.7).
     - Power by part on the derivative's workload run on its final layout,
       with ``make sram-duty`` counting each SRAM's accesses per slot
       against six reads and six writes
     - pass. Release run of commit e0cd9a5 (run record 17): 48.850 mW
       against 52.4 mW, the SRAMs 18.20 mW of which the four row SRAMs
       14.63 mW; ``make PRODUCT=qhd sram-duty`` counts 6.00 reads and 6.00
       writes a slot over the four row SRAMs, every enable a needed access.
   * - QD-2
     - The plan's register map had no FRAME_HEIGHT, because it predates the
       height register, so a frame of 2,520 rows read as illegal there while
       the derivative's plan gave height limits by product.
     - Low
     - The register map is the released one, with FRAME_HEIGHT at 0x010, and
       only the legal limits and the reset values depend on the product
       (Thebe-FBC Specification, sections 3 and 18.2, Thebe-FBC Interface,
       section 1.1).
     - ``make equiv-release`` (the ``thebe_fbc`` build of the shared RTL
       against the RTL of release 3.0), and the derivative's bench runs at
       heights 2,560 and 2,562
     - pass. ``make equiv-release`` on the release checkout of commit
       e0cd9a5 passes (equivalent, with the six SRAMs compared as boxes at their pins), and in the release run's bench the
       derivative's ``height`` run codes frames of 2,558 and 2,560 rows up
       to ``fm_addr`` 230,399 and discards 2,562 with the size error
       (run record 17).
   * - QD-3
     - The row stack was not stated as a buildable arrangement, and the box
       was sized from a low cell estimate. Every signal pin of the SRAMs is
       on one long edge, so two facing pairs leave the lowest SRAM facing
       north. The arrangement of ``thebe_fbc`` puts the upper channel about
       1,150 um above the transform, and that data can only run south
       through the pixel column, since Metal1 to Metal4 are closed over the
       strips and Metal5 runs east-west. The box used 625,000 um2 of cells
       against the 650,000 um2 that the area goal assumes (5.08 against
       5.14 mm2).
     - Medium
     - The specification states that arrangement, reserves the pixel column
       as the corridor to the transform with its width from the track count
       (section 18.5), and sizes the box from 650,000 um2 until the freeze
       measures it (section 18.4).
     - The derivative's floorplan through global route, with the overflow
       of the channels and the corridor reported, and the floorplan check on
       channel widths
     - pass. On the release build of commit e0cd9a5: no gcell edge over at full capacity and one derated edge over by one track, in the pixel column; the mouths at 53% of their tracks; floorplan
       check 28 of 28, its 15 planted faults caught (``make PRODUCT=qhd congestion``, ``make
       PRODUCT=qhd check``), and the final layout routed with 0 router
       violations and passed DRC and LVS in the release run (run record
       17).
   * - QD-4
     - The tap advance was taken to be larger than that of release 3.0, by
       comparing zero slack at 140 MHz with +0.42 ns at 120 MHz. Against the
       bar of each grade the row SRAMs need 0.21 + 0.42 = 0.63 ns in the
       derivative and 0.50 + 0.36 = 0.86 ns in release 3.0, so the smaller
       aim stands, but the plan gave neither sum nor a hold check for the
       aim.
     - Low, no change
     - Thebe-FBC Specification, section 9.5, gives both sums, the aim of
       0.9 ns within 0.15 ns, and hold at the fast corner across the landing
       window (DOUT paths at 1.05 ns, SRAM inputs at 0.75 ns).
     - The tap table of the derivative's clock-tree stage, and hold at the
       fast corner on the SRAM inputs
     - pass. Release run of commit e0cd9a5: taps at 0.823 to 0.940 ns
       at the tree stage and 0.787 to 0.919 ns on the final layout with the
       sign-off extraction (``make PRODUCT=qhd clock-tree-report``); hold
       +0.111 ns at sign-off over both corners, and the SRAM inputs' own
       group +0.113 ns at the fast corner (``make PRODUCT=qhd
       path-groups``; run record 17).
   * - QD-5
     - The derivative's limits hold a static IR drop of 3% per rail and its
       goals 1.5%, with no reason for the two figures.
     - Low
     - 1.5% is the block's share of the chip's 3%, as for ``thebe_fbc``, and
       the locked 3% stays (Thebe-FBC Specification, sections 9.7 and 10).
     - The IR report of the derivative's final layout against 1.5%, with
       the larger current of the row SRAMs
     - pass. 0.213% (2.555 mV) on the final layout in the release run of
       commit e0cd9a5, 384 feed points a net (run record 17).
   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - QR-1
     - The TopMetal1 pairs keep the offset of ``thebe_fbc`` (first VSS strap
       70 um from the west edge), which fits a pixel column of 215 um. With
       the derivative's wider column the channel mouths fall 4.5 to 8 um
       from the pair at 270 um, inside the 30 um that every wire turning
       south at a mouth needs.
     - Medium
     - The derivative's first VSS strap stands 14.08 um from the west edge,
       so the pairs clear each 30 um mouth by 11 um to the west and 17 um to
       the east (specification, section 18.5).
     - The floorplan stage, which stops when a pair stands in a mouth, and
       global routing of the placed derivative (no overflow at full
       capacity)
     - pass. The release run's floorplan stage of commit e0cd9a5
       passed its mouth check, and global routing of that placed stage
       (``make PRODUCT=qhd congestion``): no gcell edge over at full capacity and one derated edge over by one track, in the pixel column; the mouths at 53% of their tracks (run record 17).
   * - QR-2
     - The corridor was sized for the 192 captured wires alone. The write
       data, addresses and enables of the SRAMs run the same length, so
       the column carries 288 or more wires, which need over 100 um at 65%
       track use and cross a strap pair.
     - Medium
     - The corridor is sized from every signal that crosses it, counted in
       the netlist: 500 wires (384 captured bits and 116 SRAM inputs), 184.6
       um at 65% and 210 um with the strap pairs, in a column of 255.38 um
       (section 18.5).
     - Floorplan check (pixel column at least 210 um) and global route of
       the placed derivative with the corridor's use reported (busiest row
       361 nets, 35% of its tracks; one derated edge over by one track)
     - pass. Release build of commit e0cd9a5: floorplan check
       28 of 28, its 15 planted faults caught, pixel column 255.38 um against at least 210 um; the busiest row of the pixel column carries 359 nets on 35% of its tracks (``make PRODUCT=qhd congestion``) (run record 17).
   * - QR-3
     - Section 9.5 took the slow landing of 0.75 ns off the fast-corner hold
       of the SRAM inputs and left out the derate of the divergent clock
       paths, so it found every input met by 0.27 ns at the fast corner.
       The fast-corner advance is about half the slow one, and the 5% derate
       on the register trunk and the tap chain takes about 0.2 ns at slow and
       0.1 ns at fast, so ``A_DIN`` and ``A_ADDR`` need 0.21 and 0.14 ns of
       path at fast and 0.57 and 0.37 ns at slow.
     - Medium
     - Section 9.5 gives the setup with 1.25 ns and the hold with 0.55 ns
       (slow) and 0.27 ns (fast) of advance, and plans hold padding on write
       data and address bits.
     - Hold of every SRAM input pin at both corners at the derivative's
       clock-tree stage, and the sign-off hold check on its final layout
     - pass. Release run of commit e0cd9a5: hold +0.111 ns at sign-off
       over both corners and modes, the group of SRAM inputs at +0.326
       ns (slow) and +0.113 ns (fast), with the taps landed at 0.787
       to 0.919 ns (run record 17).
   * - QR-4
     - The interface said that a width or height beyond the product's limit
       is read back as written. A write of 2,056 (0x808) to ROW_WIDTH keeps
       8 in the 11-bit field, so it reads back 8 and the next frame is coded
       at a legal width of 8, in both products.
     - Medium
     - The interface states that a value reads back as written only while
       it fits the field, and that bits above a field are ignored as in
       every register (Thebe-FBC Interface, section 1.1).
     - A bench case that writes 0x808 to ROW_WIDTH and 0x1002 to
       FRAME_HEIGHT, reads both back and starts a frame
     - pass. The ``ahb`` run reads back 8 and 2 and codes the frame of
       8 x 2, on both products, in the release run of commit e0cd9a5
       (bench 16 of 16 items on each configuration).
   * - QR-5
     - The pixel column was given as 1,050 - 784.48 = 265 um, which leaves
       nothing for the core margin.
     - Low
     - Section 18.4 gives the column net of the 10 um margin, 255.38 um on
       the site grid, and section 18.5 derives the corridor and the strap
       offset from it.
     - Floorplan check (pixel column measured on the placed design)
     - pass. Floorplan check 28 of 28, its 15 planted faults caught on the release build of commit
       e0cd9a5, pixel column 255.38 um against at least 210 um.
   * - QR-6
     - The size-error rule was stated in the interface (with the exception
       of a core that has not yet received its configuration after a core
       reset) and again in section 18.2 without it.
     - Low
     - Section 18.2 refers to the rule of the Thebe-FBC Interface, section
       1.1, which states it once.
     - A bench case with a core reset alone and ENABLE held at 1, which
       starts a frame one block wider than the product's limit right after
       the reset and checks STATUS bit 8 against that rule
     - pass. The ``core_reset`` run holds the case on both products in the
       release run of commit e0cd9a5, and it fails on a copy of the RTL
       without the upper width limit (run record 15).
