.. ============================================================================
.. 11_metal_trial.rst : metal-only trial on the release 2.0 layout
.. ============================================================================

=============================================
Run 11: Metal-Only Trial on Release 2.0
=============================================

The spare cells of release 2.0 are meant to take the next change in metal
alone (Thebe-FBC Specification, section 15.5). This run tries the method on
the final layout of release 2.0 with the one change made so far, that of
release 1.2. Its ten registers and 42 gates are in the release layout, so
the trial takes them for a change still to be made: each is replaced, pin
for pin, by spare cells of the mix near it, and the replaced cells stay in
place with their inputs on the tie places that the spares left and their
outputs open. The function is therefore that of the RTL, and every check
that compares the layout with the RTL or the synthesized netlist can judge
the result. ``make metal-trial`` builds the trial from the final layout in
``build/trial``, signs it off with ``signoff/thebe_fbc_trial.toml`` and
shifts its chains. The target, its scripts and its configuration stand at
commit b25afa5; release 2.1 (run record 12) superseded them. The figures below come from the run that recorded the
trial, from a working copy of commit bdb5465 with the trial's files, on a
layout equal to the release run's (its final DEF equals that of the
release run of e4358f2). On a clean checkout of commit f735cdb, which
commits that record, ``make metal-trial`` rebuilt the layout and the trial
in 15 minutes with the same report, and ended with ``PASS record 18 of 18``,
``SIGNOFF PASS thebe_fbc_trial: 31 passed`` and all 9 chains shifting.

1. The Change in Spares
=======================

``flow/metal_trial.tcl`` maps each gate onto the mix as section 15.4 of the
specification gives, takes for each step the nearest free spare of the
master, and moves the pins. A spare register takes all pins of the register
that it replaces, its clock leaf (gated or not) and its place in the chain,
and then the register's name, so that the checks pair registers by name.
The replaced register takes the spare's tie places, and its clock pin the
group's tie with the most room. The touched nets are routed again with the
placement unchanged. The trial's report:

::

    gates replaced                     42
    registers replaced                 10
    spare cells used                   63
    nets of the change                 11
    nets routed again                  151
    largest spare distance             311.0 um
    mean spare distance                133.5 um
    antenna violations                 0

The router left no violation, and mended the one antenna that global
routing found with a jumper to a higher layer, so no diode was needed. The
registers went to groups g003, g007, g027 and g029 around the register
slave and the crossings, and to g019 and g020 for the pixel input's two.

2. Sign-off of the Trial
========================

``signoff run signoff/thebe_fbc_trial.toml --record`` judged the trial
with the locked limits and a frozen table against the release layout
(ports, pins, pin order, outline, placement and clock tree):

::

    PASS  frozen       7 of 7 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  rtl          6 of 6 items passed, 421 s
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed, 188 s
    PASS  lvs          10 of 10 items passed, 656 s
    PASS  drc          3 of 3 items passed, 685 s
    SIGNOFF PASS thebe_fbc_trial: 30 passed; not applicable: rebuilt, levels, faults, record

``make metal-trial`` then shifted every chain of the trial's netlist, with
the spare registers in the places of the registers that they replace::

    scan_shift_sim: PASS, all 9 chains shift

The frozen table excepts only names: the ten register names now on spares,
the ten spare names that they took over, the ten replaced registers under
their new names (``trial_released_0`` to ``9``) and the four clock leaves
that drove only the spare registers taken, which keep their places and now
drive no sink. The command's own figures count the renames as 10 cells
added, 10 removed and 10 moved, with 197 nets rerouted. No cell was added,
removed, resized or moved in the layout, so the base layers are those of
release 2.0, and DRC and LVS pass on the trial's GDS.

The figures of the trial against release 2.0 (its sign-off run of f880aa2)
are given in the table below.

=============================  ===========  ===========
Figure                         Release 2.0  Trial
=============================  ===========  ===========
Setup, func slow (ns)          +1.597       +0.974
Hold (ns)                      +0.091       +0.091
Clock slew at a register (ps)  66.1         144.0
Power on the workload (mW)     44.761       44.749
Cell area (um2)                801,030      801,030
Wire length (um)               3,077,220    3,100,095
Static IR drop                 0.222%       0.222%
=============================  ===========  ===========

The worst setup of the trial is the AHB read of STATUS bit 10, from
``ahb_haddr[7]`` through ten spare gates of four groups to
``u_ahb_regs.hrdata_q[10]``, with edges up to 1.3 ns where an ``x1`` spare
drives 45 to 72 fF of wire between groups. It keeps +0.974 ns against the
hclk period of 20 ns and the AHB budget of 9 ns. No hold delay was needed:
the worst hold is the release's own endpoint, and the delay cells of the
groups stay free. The clock slew reached 144.0 ps at the typical corner,
against the limit of 150, at the spare register that took
``u_pixel_in.evt_input_stall``: its clock wire runs from the replaced
register's leaf to group g019.

3. What Failed on the Way
=========================

- The replaced registers first took the spare's clock leaf. One of them,
  up to 300 um from that leaf, had 173.3 ps of clock slew (limit 150), and
  the ``clocks`` check failed. The replaced register's clock pin now goes
  to a tie of the spare's group.
- With that, four clock leaves that had driven only the spare registers
  were left without a sink, and the frozen clock tree counted them as
  removed. They keep their places, so the frozen table lists them with
  that reason.
- The goal ``cells_moved`` of 0 failed at 10, since the command pairs cells
  by name and the renamed registers stand where the spares stood. The
  frozen placement, with its exceptions, is the check that no cell moved,
  and the goal was taken out.
- The first run of the target failed in the scan shift, because the gate
  simulation's command left the shell in its own folder; it now runs in a
  subshell.

4. What the Trial Does Not Show
===============================

The trial rebuilds a change whose function and constraints already stand
in the sources, so it needs no patch of the RTL, the constraints or the
testbench, and the crossing check finds the synchronizers under their own
names. A new change will need those patches and the name map of section
15.5. The ten gates built from two or three spares each gain a stage, and
on a ``clk`` path with less room than the AHB read the weak spares and the
wire between groups could miss setup, since no wire budget for a spare
path is derived.
