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

The block is one flat macro on IHP SG13G2 with six 512x64 SRAMs, inside an
L outline around the overdrive block that holds the north-east quarter. One
layout serves two speed grades of the core clock: 140 MHz (280 Mpixel/s, for
1080 x 2520 panels at 90 Hz), at which it is closed, and 120 MHz (240
Mpixel/s).

A derivative for 1440 x 2560 panels at 60 Hz, `thebe_fbc_qhd`, is built
from the same RTL, model and testbench with the define `FBC_QHD` (`make
PRODUCT=qhd`, build folder `build/qhd`): rows of up to 1,440 pixels,
frames of up to 2,560 rows, four 1024 x 64 row SRAMs and the two 512 x 64
packed-line SRAMs, at 120 MHz, in an L of its own (specification, section
18). It is closed and signed off with `thebe_fbc` for release 4.0, whose
record and release runs are still to come.

![Routed layout of the derivative](doc/images/thebe_fbc_qhd_layout.png)

The derivative's picture is drawn by `make PRODUCT=qhd picture` from the
final layout of the sign-off run of commit dd86026.

![Routed layout](doc/images/thebe_fbc_layout.png)

The picture is the final layout of `thebe_fbc` of the sign-off run of
commit dd86026, drawn by `make picture`; it differs from release 3.0's only
in clock-tree cell sizes and hold buffers (run record 16). The second
picture, of release 3.0, marks the spare groups (red), the planned trees
of `scan_en` (blue), the core reset (green) and the fabric reset with the
root delay cells (orange), and the shared SRAM tie cells (purple), drawn by
`make picture-marked`.

![Spare groups and planned trees](doc/images/thebe_fbc_spares.png)

## Status

The released products are those of release 3.0 below. Release 4.0 adds
the derivative `thebe_fbc_qhd`, which has had its first full pass to GDS
and sign-off (run records 14 and 15) and its closure (run record 16):

- The product setting lives in the RTL package, and the top takes the name
  `thebe_fbc_qhd` under the define with the port list and instance names
  of `thebe_fbc`. Synthesized from these sources, the `thebe_fbc` netlist
  is that of release 3.0 but for the six SRAM paths (which gained the
  wrapper's block `g_macro`), and `make equiv-release` proves it equal to
  the RTL of release 3.0.
- The RTL of release 4.0 is frozen at commit 6c82b71. The derivative
  synthesizes to 33,351 cells (31,128 logic) and 639,486 um2 of standard
  cells, so its box is fixed at 2,100 x 2,437 um (52% over the L), with the
  row stack running from the north edge into the south-west quarter and
  the pixel column kept as the corridor of the 500 signals that run south
  (210 um needed of 255 um).
- On a clean checkout of commit b4a6ab0, `make signoff
  SIGNOFF_FLAGS=--record` rebuilt both layouts and ended with `SIGNOFF
  PASS` for `thebe_fbc_140`, `thebe_fbc` and `thebe_fbc_qhd` (29 checks
  each). The derivative reads setup +0.830 ns, hold +0.0999 ns, 48.568 mW
  against 52.4 mW, 812,956 um2 against 830,000 um2, IR drop 0.213% and
  8.0 block cycles on 1,440-pixel rows. The final DEF of `thebe_fbc` equals
  that of release 3.0 once the SRAM paths lose `.g_macro`, with the same
  figures at both grades.
- The clock trees are closed on the sign-off extraction (run record 16).
  The flow's extractions now take the technology's cut resistance, as
  sign-off's does, and a clock balance stage after routing evens the
  register arrivals on that view. On a clean checkout of commit dd86026
  with an empty build folder, `make signoff` ended with `SIGNOFF PASS` for
  `thebe_fbc_140`, `thebe_fbc` and `thebe_fbc_qhd` (30 checks each, lock
  included) and every own script of each passed, the clock-tree report
  included: `clk` skew 0.134 ns on `thebe_fbc` and 0.134 ns on the
  derivative with the sign-off extraction. `thebe_fbc` reads setup +0.642 /
  +1.832 ns at 140 / 120 MHz, hold +0.111 ns, 52.775 / 45.373 mW, 806,884
  um2 and IR drop 0.303 / 0.260%; the derivative reads setup +0.771 ns, hold
  +0.111 ns, 48.850 mW, 813,149 um2 and IR drop 0.213%.
- The derivative's resets are tested at its full row width, the bench is
  at most 28.4 s of its 40 s budget in every configuration, the argued
  mutant survivors of the default, seed 2 and seed 3 draws are proved
  unseen at the ports by `make proofs`, and the kit's extra DRC rules found
  0 markers on the derivative.

Open for release 4.0: the record and release runs, the hand-off of both
macros and the derivative's integration notes. The mutant draw with seed 2
catches 23 of 30 over all modules on `thebe_fbc_140`, under the bar of 26;
its survivor 11 (`A_REN` of a packed-line SRAM tied on during writes), new
with the SRAM wrapper, has neither a test nor a proof.

Release 3.0 is commit faeaf5c, which records the sign-off run of
commit 53a1a57; the commits up to b367817 change documents only, and later
ones carry the work of release 4.0, whose sources build the release 3.0
layout as stated above. Releases 2.1 (commit
7f9cdac), 2.0 (commit e4358f2), 1.2 (commit 5ea5dfa), 1.1 (commit 9f9d161)
and 1.0 (commit 46bfb86) stay buildable at their commits, each with its run
record in `runs/`. A sign-off run on one of those commits compares its
sources with the current locked limits and reports them as changed, which
is expected.

Release 3.0 is the function of release 2.1 (frame heights up to 2,520
rows, now in the RTL rather than a metal patch) laid out afresh at 140 MHz
in the outline and pin table of release 2.0. At 7.143 ns the SRAM read
leaves nothing before the SRAM clock's advance (specification, section
9.5), so the advance carries it. The taps now hang on a root of their own,
the trunk of the register tree is delayed until the farthest tap can lead
the registers by the aim of 1.1 ns, and each tap's chain is padded onto
that aim (advances 1.01 to 1.07 ns). The `hclk` registers got a `scan_en`
branch of their own, the long nets of the reset trees go on the upper
layers with strong drivers and repeaters against the layout tool's
crosstalk estimate, which now flags no tree net, and the clock-tree stage
recovers area on paths with slack to spare. The specification derives the
budgets at 7.143 ns (sections 8.6, 9.5, 9.7, 11, 15.6 and 16.3), including
the synchronizer MTBF from a simulation of the flop (`make flop-tau`), and
the design review holds the findings G3-1 to G3-4 on the grade.

On a clean checkout of commit 53a1a57, with the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` rebuilt every stage to GDS and ended
with `SIGNOFF PASS thebe_fbc_140: 29 passed` and `SIGNOFF PASS thebe_fbc:
29 passed` on the same layout, in both modes at the slow, typical and fast
corners, with DRC and LVS clean, and the project's own scripts passed at
both grades. On a clean checkout of commit faeaf5c,
which records that run, `make signoff SIGNOFF_FLAGS=--release` ended with
`SIGNOFF PASS` for both configurations (30 checks each, record 18 of 18)
with the final DEF equal to the record run's, and the own scripts passed at
both grades, the path groups against 0.36 ns at 140 MHz. `make handoff-check` read the hand-off views
back at both corners with 12 of 12 planted faults caught and the pin table
equal to the committed one, and `make drc-extra` ran the kit's extra rules
on the final GDS (0 markers, 2,210 s). The figures below come from the run of
53a1a57, which wrote `runs/signoff.csv`; `runs/13_release_3_0.rst` holds
the budget, the attempts that decided something, the taps, the worst paths
by group, the crosstalk fix and the comparison with release 2.1.
`runs/README.rst` holds the table of runs, and the tool versions are in
`tools/README.rst`.

The RTL was frozen at commit f7f5b46 and changed since by the review fix
of release 1.0 (commit b980f3e), STATUS bit 10 of release 1.2 and the
frame-height limit of release 2.1. The outline is fixed at 2000 x 1953 um,
an L of 2,929,500 um2.

Open items:

- The spares near the register slave and the crossings meet the capacity
  of specification section 15.4 by count, but at 140 MHz most of their
  `clk` wire budgets are shorter than the 150 um zone, so a change of
  release 1.2's size on `clk` paths may not fit them (design review G3-1).
- The mutant draw with seed 2 catches 23 of 30 over all modules on the
  140 MHz configuration, under the bar of 26 (seed 3: 27 of 30 and 17 of
  20). Every survivor but seed 2's survivor 11 is proved unseen at the
  ports by `make proofs` (`runs/03_mutants.rst`, section 7, and run record
  16).
- The MTBF of specification section 8.6 rests on a schematic simulation of
  the flop, without wiring on its latch and without mismatch.
- The cone search of the metal-only method decides the changed registers on
  random patterns (design review, ECO-3); the equivalence check of sign-off
  proves the result.
- No DRC run checks the kit's density rules on either product, since the block carries no
  metal fill; fill is left to the chip.

## Targets and results

The table below gives each target of the specification against the figure
measured in the sign-off run of commit 53a1a57, at 140 MHz beside 120 MHz on
the same layout. Setup by path group comes from `make path-groups` on
sign-off's extraction, with the sign-off command's own figure beside it.

| Target | Specification | 140 MHz (`thebe_fbc_140`) | 120 MHz (`thebe_fbc`) | Status |
|---|---|---|---|---|
| Core clock `clk` | 7.143 ns / 8.333 ns at slow 1.08 V 125 C, 250 ps setup uncertainty | sign-off setup +0.644 ns; SRAM read +0.644 ns, register to register +0.739 ns | +1.834 ns; +1.834 ns, +1.929 ns | met |
| Setup margin by path group | every group at least +0.36 ns / +0.42 ns, func, slow (goal) | 21 groups, worst +0.644 ns (SRAM outputs) | 21 groups, worst +1.834 ns | met |
| SRAM clock advance | 1.1 ns within 0.15 ns (section 9.5) | 1.009 to 1.069 ns, tree stage | same layout | met |
| Clock tree | skew at most 0.16 ns, insertion at most 3.0 ns, tree stage (section 11) | 0.137 ns, 2.551 ns (sign-off extraction: 0.197 ns, 2.54 ns) | same layout | met at the tree stage |
| Hold | 50 ps uncertainty plus a 20 ps margin (goal), both modes, slow and fast | +0.090 ns | +0.090 ns | met |
| Power on the workload | at most 54.6 mW / 46.8 mW (goal), typical corner, spares counted | 52.708 mW: clock 10.22, sequential 19.12, combinational 6.10, SRAMs 17.27 | 45.316 mW | met |
| Cell area | at most 809,500 um2 (goal), spares, trees and ties counted | 806,020 um2, 40,793 cells | same | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000, 280 Mpixel/s | 8.000, 240 Mpixel/s | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | +11.73 ns between `hclk` registers | same | met |
| Crossings | bounded at 7.0 ns / 8.0 ns; MTBF (section 8.6) | worst +1.069 ns; 14 synchronizers together 9.2e10 years | +2.069 ns; 5.6e15 years | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns, test 2.0 ns | SDC check 23 of 23; worst port setup +1.164 ns (frame memory out) | +2.354 ns | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584; read ports +1.051 ns setup slow, +0.156 ns hold fast | same layout | met |
| Exceptions | each narrowed to the paths its reason names | 17 exceptions over 430 endpoints | same | met |
| Modes | functional, scan shift at 25 MHz | both timed at three corners, 42 of 42 slack items | same | met |
| Outline | L, north-east quarter free, `die_area_um2` at most 3,906,000 | 2000 x 1953 um, floorplan check passed | same | met |
| Pins | pixels west, frame memory east of south leg, AHB south, places of release 1.1 | 310 signal pins; abstract's pin table equal to the committed one | same | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5, no TopMetal2 shape | same | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.303% | 0.260% | met |
| Size | about 31,000 cells, ceiling 62,000 | 32,978 synthesized, 30,850 logic cells | same | met |
| Crosstalk estimate on the planned trees | no tree net flagged by the layout tool's repairs | none in any stage (22 at placement before the fix) | same layout | met |
| `scan_en` and core reset trees | cells at most a quarter above the fanout-8 minimum (1,381 and 1,323) | 1,265 and 1,292 | same | met |
| Spare cells | plan of specification section 15 | `make spare-report` PASS, 32 groups; 9 of 9 planted faults caught | same | met, capacity open at 140 MHz (G3-1) |
| Scan and gating | full scan, clock gating | 9 chains (7,560 flops) shift; 177 clock gates | same | met |
| DRC, LVS | no violation, no waiver | main deck 0 markers; extra rules 0 markers, 2,210 s; LVS 10 of 10; density not checked | same | met |
| Verification | bench, coverage, mutants, gate simulation | 12 runs at 7.143 ns, coverage 3 of 3, 29 of 30 and 17 of 20 mutants, gate simulation 24 of 24; 14 planted faults caught; proofs 10 of 10 | 12 runs at 8.333 ns, same | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `thebe_fbc` or, with `FBC_QHD`, `thebe_fbc_qhd` |
| `tb/` | Self-checking testbench with its own bit-exact coder, for either product |
| `model/`, `tests/cases/` | Python reference model and the test cases it generates (`qhd/` for `thebe_fbc_qhd`), planted faults (`faults/`) and proofs of surviving mutants (`formal/`) |
| `doc/` | Specification, interface, integration notes, design review |
| `constraints/` | SDC of the functional mode at each grade and of the scan-shift mode |
| `flow/`, `scripts/` | Layout stages, the metal-only method (`flow/metal_eco.mk`) and the project's own checks |
| `signoff/` | Sign-off configurations of both grades and of the derivative, with their locked limits |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool-specific make includes and scripts, with versions (`tools/README.rst`) |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs four lanes
side by side, the front checks and the flow of each product. The front
checks are the sign-off command's lock, design, bench, coverage and mutant
checks of the 140 MHz configuration and of the derivative's. The flow is
the check of the IR-drop feed list, synthesis, the flow through detailed
placement (with the planned trees and the spare cells), the floorplan and
scan check with its fault test, equivalence of the placed netlist with the
RTL and the early sign-off run on the placed layout, for `thebe_fbc` at
140 MHz (early runs at both grades) and for `thebe_fbc_qhd` at 120 MHz.
Each lane logs to `build/ci_LANE.log`.

Every target takes `PRODUCT=qhd` for the derivative. `make area-by-unit`
gives the cell area of each unit from a synthesis that keeps the units
apart, `make equiv-release` proves the `thebe_fbc` netlist of these sources
equal to the RTL of release 3.0, `make PRODUCT=qhd congestion` routes the
placed stage globally and maps its congestion, and `make pin-table-qhd`
derives the derivative's pin table from that of `thebe_fbc`.

`make signoff` rebuilds both layouts from a clean checkout to GDS, side by
side on half the threads each: `thebe_fbc` in `build/` and the derivative
`thebe_fbc_qhd` in `build/qhd/`. It then runs the sign-off command one
configuration at a time, both grades of `thebe_fbc` on the same layout
(`signoff/thebe_fbc_140.toml` and `signoff/thebe_fbc.toml`) and the
derivative on its own (`signoff/thebe_fbc_qhd.toml`), and then the
project's own scripts of each. It ends with one verdict line for each
configuration. The own scripts are the floorplan and scan check on the final
layout, the clock tree's skew, insertion and SRAM advances against the
targets at the clock-tree stage and on the final layout with the sign-off
extraction (`make clock-tree-report`), the crosstalk warnings of every stage
on the planned trees (`make crosstalk-report`), scan shift through every chain, the four-state
reset simulation with the STATUS read, the register-file report, the area
after each stage, the worst slack by path group and the endpoints of each
exception, the power by part, the SRAM duty on the workload, the hold
correlation between the layout's extraction and sign-off's, the buffer-net
report and the spare report with its fault test. The scripts whose figures
follow the grade run again with the 120 MHz constraints and sign-off run
(`make own-checks-120`, reports in `build/reports_120`). `make bench`
and `make bench-4state` run the testbench in two and four states.
`make bench-faults` builds the bench with each planted fault of
`tests/cases/faults` and checks that the runs named for it fail. `make
proofs` runs the SymbiYosys proofs that survivors of the seed 2 mutant draw
change no port, each from `rtl/` with its mutant as a patch and with a
control that must fail. These four targets check `thebe_fbc_qhd` with
`PRODUCT=qhd`, from `design_qhd.json` and into `build/qhd`. `make cases`
writes the test cases of both products with the reference model. `make
flop-tau` measures the synchronizer flop's tau and window with ngspice for
the MTBF, and `make flop-tau-faults` checks that it stops on planted faults.
`make handoff` collects the hand-off views in `build/handoff`: GDS, LEF
abstract, Liberty and SPEF at the slow and fast corners, the final netlist
and a resolved SDC of each mode at each grade. With `PRODUCT=qhd` each
target works on the derivative, whose views are named `thebe_fbc_qhd*` and
whose tables stand in `doc/integration_qhd_*.rst`. `make handoff-check` reads
them back as the chip would, plants faults that the read-back must catch
and compares the generated tables of the integration notes with the
committed ones. `make drc-extra` runs the kit's extra DRC rules on the final
GDS, which every run of the main configurations leaves out. `make picture`
and `make picture-marked` draw the pictures above, and `make pin-table`
writes the table of pin places from a final DEF. A metal-only change is
made with `flow/metal_eco.mk` once its patches and design file stand in
`ECO_DIR` (specification, section 15.5).

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator, KLayout, SymbiYosys (for `make proofs`), ngspice (for `make
flop-tau`), and the IHP SG13G2 PDK under `$PDK_ROOT`.
