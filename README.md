# Thebe-FBC

Thebe-FBC (`thebe_fbc`) is the frame-buffer compression encoder of an FHD+
mobile display driver. It takes RGB888 pixels two per cycle, buffers a row
pair in SRAM, converts each 8x2 block to YCoCg-R, lifts it with an integer
Haar transform and codes it at the finest of 16 precision levels that fits one
128-bit word, a fixed 3:1 ratio. The words of a row pair gather in a
packed-line SRAM and are written to frame memory at `row_pair * 135 +
column`, so the overdrive stage can fetch any block of the previous frame at a
fixed address. An AHB-Lite slave holds the row width, frame height, enable and
status.

The block is one flat macro on IHP SG13G2, clocked at 120 MHz, with six
512x64 SRAMs, inside an L outline around the overdrive block that holds the
north-east quarter.

![Routed layout](doc/images/thebe_fbc_layout.png)

The picture is the final layout of release 2.0 from its sign-off run
(commit f880aa2), drawn by `make picture`. The one below marks the spare
groups (red), the planned trees of `scan_en` (blue), the core reset
(green) and the fabric reset with the root delay cells (orange), and the
shared SRAM tie cells (purple), drawn by `make picture-marked`.

![Spare groups and planned trees](doc/images/thebe_fbc_spares.png)

## Status

This is release 2.0, commit e4358f2. Releases 1.2 (commit 5ea5dfa), 1.1
(commit 9f9d161) and 1.0 (commit 46bfb86) stay buildable at their commits,
each with its run record in `runs/`. A sign-off run on one of those
commits compares its sources with the current locked limits and reports
them as changed, which is expected.

Release 2.0 has the function of release 1.2, STATUS bit 10 (the input
stall) included, with release 1.2's RTL, constraints and testbench changes
taken into the sources, laid out afresh in the outline of release 1.1 with
its pins in their places. Three structures are planned into the layout
(specification, sections 15 and 16):

- Spare cells for a metal-only change: 30 groups (18 full groups at a pitch
  of 250 um around the control logic, 12 light groups at 500 um over the
  data path), 696 cells and 8,785 um2 with their shared ties. The spares
  within 150 um of the register slave and the crossings hold release 1.2's
  patch mapped onto the mix, with its delay cells and buffers, and every
  functional register has a group of its region within 300 or 600 um.
  `make spare-report` holds the final layout to the plan.
- Buffer trees of `scan_en` and the resets, built to the fanout-8 minimum
  with one free place on every leaf, marked so that the repairs leave
  them: 1,262 cells on `scan_en` and 1,215 on the core reset (targets 1,381
  and 1,323), against 1,462 and 1,347 in release 1.2.
- Tie cells shared at the SRAM pins after the last repair: 162 for 1,242
  tied pins (target 250), against 1,242 in release 1.2.

On a clean checkout of commit f880aa2, with the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` rebuilt every stage to GDS and ended
with `SIGNOFF PASS` (29 checks) in both modes at the slow, typical and
fast corners, with DRC and LVS clean, and the project's own scripts passed.
On a clean checkout of commit e4358f2, which records that run, `make
signoff SIGNOFF_FLAGS=--release` ended with `SIGNOFF PASS` (30 checks, its
record 18 of 18) and the own scripts passed, `make handoff-check` read the
hand-off views back at both corners with 12 of 12 planted faults caught and
the generated tables equal to the committed ones (the pin table is release
1.1's), and `make drc-extra` ran the kit's extra rules on the GDS of the
run of f880aa2 (862 rules, 0 markers, 1,592 s), whose final DEF equals the
release run's. The figures below come from the sign-off run of f880aa2,
which wrote `runs/signoff.csv`; `runs/10_release_2_0.rst` holds the spare
plan against the layout, the trees and ties before and after, slack by
path group, power, area and what failed on the way. `runs/README.rst` holds
the table of runs, and the tool versions are in `tools/README.rst`.

The RTL was frozen at commit f7f5b46 and changed since by the review fix
of release 1.0 (commit b980f3e) and by STATUS bit 10 of release 1.2. The
outline is fixed at 2000 x 1953 um, an L of 2,929,500 um2.

Open items, none of which is a sign-off miss:

- A metal-only trial rebuilt release 1.2's change from the spares on the
  release 2.0 layout and signed off (`make metal-trial`, run record 11:
  `SIGNOFF PASS`, 30 checks, frozen table, setup +0.974 ns, hold +0.091
  ns, clock slew 144.0 ps against 150). No wire budget for a spare path is
  derived: the trial's spares stood up to 311 um from the cells they
  replaced, and the AHB read through ten spares had edges up to 1.3 ns
  (design review, SP-5 and SP-6). A new change also needs the RTL and
  constraint patches that the trial, rebuilding a change already in the
  sources, did not.
- The mutant draw with seed 2 catches 25 of 30 over all modules on the
  release 1.1 testbench, under the bar of 26; each survivor has a written
  argument (`runs/03_mutants.rst`). The testbench is locked for this
  release, so the draw is unchanged. The sign-off command's own draw
  catches 29 of 30 and 17 of 20.
- Known weaknesses of the stall tests of release 1.2, unchanged with the
  locked testbench: two planted faults (clear wins over an arriving event,
  no pending merge) are each caught by one run only, the W1C race test
  relies on an exact replay of the arrival cycle, and the scoreboard gives
  no lower bound on the latency (`runs/09_eco.rst`, section 6).
- No DRC run checks the kit's density rules, since the block carries no
  metal fill; fill is left to the chip.
- The layout tool's repairs warn that switching neighbours could flip some
  reset leaves, by their own estimate; the sign-off command does not judge
  crosstalk, and the leaves are not mended since the trees are fixed
  (`tools/README.rst`).

## Targets and results

The table below gives each target of the specification against the figure
measured in the sign-off run of commit f880aa2 for release 2.0, beside
release 1.2's from its sign-off run of commit 18b93c5. The core clock's
row is the worst register-to-register setup slack of `clk` from `make
path-groups`, with the sign-off command's own figure beside it.

| Target | Specification | Release 2.0 | Release 1.2 | Status |
|---|---|---|---|---|
| Core clock `clk` | 120 MHz at slow 1.08 V 125 C, 250 ps setup uncertainty | +1.596 ns between `clk` registers, +1.611 ns from SRAM outputs; sign-off setup figure +1.597 ns | +1.550 ns; +1.424 ns; +1.379 ns (`hresetn` bound) | met |
| Setup margin by path group | every group at least +0.42 ns, functional mode, slow corner (goal) | 21 groups, worst +1.596 ns | +1.379 ns | met |
| Hold | 50 ps uncertainty plus a 20 ps margin (goal), both modes, slow and fast | +0.091 ns (func and shift, fast), removal +0.450 ns (`hresetn`, fast) | +0.108 ns, removal +0.159 ns | met |
| Power on the workload | at most 46.8 mW (goal), typical corner, spares counted | 44.76 mW: clock network 7.92, sequential 16.46, combinational 5.54, SRAMs 14.84; spare cells 0.22 | 43.61 mW | met |
| Cell area | at most 809,500 um2 (goal), spares counted | 801,030 um2, 40,851 cells, 8,785 um2 of spares | 801,223 um2, 41,417 cells | met |
| Spare cells | plan of specification section 15: mix, regions, bounds 300 and 600 um, release 1.2's patch within 150 um of the register slave and crossings, free leaf places | `make spare-report` PASS: 30 groups, largest distance 253.0 and 523.6 um, 9 groups near the anchors holding every master (nand3 9 of 6 needed, registers 18 of 10), 9 of 9 planted faults caught | none | met |
| `scan_en` and core reset trees | cells at most a quarter above the fanout-8 minimum (1,381 and 1,323) | 1,262 and 1,215 (`make buffer-nets`) | 1,462 and 1,347 | met |
| SRAM tie cells | at most 250 | 162 for 1,242 pins | 1,242 | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | +12.87 ns between `hclk` registers; crossings bounded at 8.0 ns, worst +1.932 ns | +12.44 ns, +1.379 ns | met |
| Modes | functional, scan shift at 25 MHz | both timed at three corners, 42 of 42 slack items | same | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns, test 2.0 ns | SDC check 23 of 23, port skew 0.132 ns, worst port setup +2.062 ns (frame memory in) | +1.964 ns | met |
| Exceptions | each narrowed to the paths its reason names | 17 exceptions over 430 endpoints | 428 | met |
| Outline | L, north-east quarter free, `die_area_um2` at most 3,906,000 | 2000 x 1953 um, 58.1% of the L used | same | met |
| Pins | pixels west, frame memory east of south leg, AHB south, places of release 1.1 | 310 signal pins at release 1.1's places; pin table of the abstract equal to the committed one (`make handoff-check`) | same | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no signal wire above Metal5, no TopMetal2 shape | same | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.222% | 0.149% | met |
| Size | about 31,000 cells, ceiling 62,000 | 33,257 synthesized | same | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000 | 8.000 | met |
| Scan and gating | full scan, clock gating | 9 chains (7,560 flops) shift, 48 spare registers off the chains; 177 clock gates | 7,560 flops | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584 | 1,584 of 1,584 | reported |
| DRC, LVS | no violation, no waiver | main deck (590 rules): 0 markers; extra rules (862): 0 markers (`make drc-extra`, run 10); LVS 10 of 10; density not checked | 0 markers; extra rules 0 markers | met |
| Verification | bench, coverage, mutants, gate simulation | 12 runs pass, coverage 3 of 3, 29 of 30 and 17 of 20 mutants, gate simulation 24 of 24 | same | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `thebe_fbc` |
| `tb/` | Self-checking testbench with its own bit-exact coder |
| `model/`, `tests/cases/` | Python reference model and the test cases it generates |
| `doc/` | Specification, interface, integration notes, design review |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/`, `scripts/` | Layout stages and the project's own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool-specific make includes and scripts, with versions (`tools/README.rst`) |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis, the flow
through detailed placement (with the planned trees and the spare cells)
and the floorplan and scan check with its fault test, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed layout and
the check of the IR-drop feed list.

`make signoff` rebuilds every stage from a clean checkout to GDS, and runs
the sign-off command and the project's own scripts: the floorplan and scan
check on the final layout, scan shift through every chain, the four-state
reset simulation with the STATUS read, the register-file report, the area
after each stage, the worst slack by path group and the endpoints of each
exception, the power by part, the SRAM duty on the workload, the hold
correlation between the layout's extraction and sign-off's, the buffer-net
report and the spare report with its fault test. `make handoff` collects
the hand-off views in `build/handoff`: GDS, LEF abstract, Liberty and SPEF
at the slow and fast corners, the final netlist and a resolved SDC of each
mode. `make handoff-check` reads them back as the chip would, plants faults
that the read-back must catch and compares the generated tables of the
integration notes with the committed ones. `make drc-extra` runs the kit's
extra DRC rules on the final GDS, which every run of the main sign-off
configuration leaves out. `make picture` and `make picture-marked` draw the
pictures above, and `make pin-table` writes the table of pin places from a
final DEF. `make metal-trial` rebuilds release 1.2's change from the
spares on the final layout in `build/trial`, signs it off with
`signoff/thebe_fbc_trial.toml` and shifts its chains.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`.
