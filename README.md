# Thebe-FBC

Thebe-FBC is the frame-buffer compression encoder of a mobile display
driver. It takes RGB888 pixels two per cycle, buffers a row pair in SRAM,
converts each 8x2 block to YCoCg-R, lifts it with an integer Haar transform
and codes it at the finest of 16 precision levels that fits one 128-bit
word, a fixed 3:1 ratio. The words of a row pair gather in a packed-line
SRAM and are written to frame memory at a fixed address for each block
(row pair times the blocks of the widest row, plus the column), so the
overdrive stage can fetch any block of the previous frame there. An
AHB-Lite slave holds the row width, frame height, enable and status.

Release 4.0 holds two hard macros on IHP SG13G2, built from one RTL, model
and testbench, each one flat macro inside an L outline around the overdrive
block, which holds the north-east quarter:

- `thebe_fbc`, for FHD+ panels (1080 x 2400 and 1080 x 2520): six 512 x 64
  SRAMs in an L of 2,000 x 1,953 um, frame-memory word `row_pair * 135 +
  column`. One layout serves two speed grades of the core clock, signed off
  as `thebe_fbc_140` at 140 MHz (280 Mpixel/s, 1080 x 2520 at 90 Hz) and as
  `thebe_fbc` at 120 MHz (240 Mpixel/s).
- `thebe_fbc_qhd`, the derivative for 1440 x 2560 panels at 60 Hz, built
  with the define `FBC_QHD` (`make PRODUCT=qhd`, build folder `build/qhd`):
  rows of up to 1,440 pixels, frames of up to 2,560 rows, four 1024 x 64 row
  SRAMs and the two 512 x 64 packed-line SRAMs in an L of 2,100 x 2,437 um,
  frame-memory word `row_pair * 180 + column`, at 120 MHz (specification,
  section 18).

<table><tr>
<td><img src="doc/images/thebe_fbc_layout.png" width="380" alt="Routed layout of thebe_fbc"></td>
<td><img src="doc/images/thebe_fbc_qhd_layout.png" width="380" alt="Routed layout of thebe_fbc_qhd"></td>
</tr><tr>
<td><code>thebe_fbc</code>, 2,000 x 1,953 um</td>
<td><code>thebe_fbc_qhd</code>, 2,100 x 2,437 um</td>
</tr></table>

The pictures are the final layouts of the closing run of commit 59d5edd
(run record 20), drawn by `make picture` and `make PRODUCT=qhd
picture`; the row SRAMs stand in the west leg, the packed-line SRAMs in the
south leg's east half. The picture of release 3.0's spare groups and planned trees, drawn by
`make picture-marked`, is `doc/images/thebe_fbc_spares.png`.

## Release 4.1

Release 4.1 recovers power and area on both macros with the function,
outlines, pins, SRAM places, clocks, modes and port budgets of release 4.0,
and repairs three faults found after its first closing run and, after its
closing run, the clock skew and a flagged reset net that two own scripts
failed on. Its goals are
5% less power and 1% less cell area than release 4.0 on the same workload
and method. Three units load registers only when a consumer can sample the
value (`make clock-activity`), synthesis runs at high effort, the hold
repairs aim at 60 ps, the ECO on the routed layout repairs setup to the
path-group bar and sizes down cells with slack to spare, and the spares near
the register slave are counted by clock within the metal-only stage's wire
budget (run record 18). The repairs are:

- A configuration transfer that a core reset left pending was taken by the
  core after the release, with values that later writes had replaced. The
  fabric now loads a transfer only while it sees the core running and
  withdraws its request during a core reset (specification, section 8.1).
  Testbench run `config_reset`.
- `pix_ready` fell with `fm_ready` at 1 when `pix_sof` cut frames in their
  first row pairs. The row SRAM pair is now released in the cycle of the
  last block's third read, and only a row pair's first write waits for it
  (specification, sections 7.1 and 7.6). Testbench run `cut_frames`.
- The register-file report, the metal-only stage's spare-path screen and
  the slack reports of the route and final stages timed both corners on the
  nominal extraction. They now read it scaled as sign-off scales it, and the
  metal-only stage takes its product's setup bar.

Each RTL repair came with its run, which fails on the RTL before it (run
record 19), and the modules that release 4.1 changes are compared with
release 4.0's, with the same repairs, at their ports by `make proofs`.

After the repairs' first closing run two changes followed. The final DEF
lists each net's wiring in connected order (`scripts/def_route_order.py`),
since OpenROAD's reader keeps the router's order and the sign-off command's
extraction split a tie net of the derivative on it. The derivative's global
placement returns the cells that it leaves in the free quarter to the rows,
and its trees put no repeater off the rows, since tree nets stretched by
legalization were flagged by the layout tool's crosstalk estimate
(specification, section 16.2). `thebe_fbc` keeps its placement and trees:
with the same change its cell area missed the goal in a trial.

The closing run of the repairs (commit 6041400) signed off all three
configurations, but `make signoff` exited with a failure, since `make
clock-tree-report` failed on both products (`clk` skew 0.163 and 0.191 ns
with the sign-off extraction, against 0.16 ns) and `make crosstalk-report`
on `thebe_fbc`. Commit ded5669 repairs both (run record 20):

- The clock balance stage judged its rounds on the layout tool's own
  extraction, which read the register clock arrivals up to 22 ps apart from
  the sign-off extraction. Both clock stages now extract every round with
  OpenROAD (`flow/extract.tcl`), whose arrivals equal sign-off's within
  0.1 ps, and a clock trim stage (`8_trim`) follows the balance: it judges
  each new size on every register below the driving net, takes the smallest
  size that gives half of the best gain, moves a clock gate whose registers
  all lie late or early, and stops at 0.145 ns (specification, section 11).
- The hold ECO first cuts each reset-tree net routed longer than its
  driver's reach by a repeater at its middle, and routes it before any
  repair. `tree_core_reset_l1_1042_net`, routed over 1,120 um from a
  `sg13g2_buf_16`, had been flagged there by the layout tool's crosstalk
  estimate (specification, section 16.2).

The figures below come from the closing run of these repairs, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit 59d5edd with an empty
build folder and the locked files beside it (3 hours 2 minutes), which
recorded them in `runs/signoff.csv` and ended with every verdict line at
PASS and exit 0:

```
thebe_fbc_140: PASS (SIGNOFF PASS, 15 own scripts passed)
thebe_fbc: PASS (SIGNOFF PASS, 6 own scripts passed)
thebe_fbc_qhd: PASS (SIGNOFF PASS, 15 own scripts passed)
```

The layouts up to routing equal those of the closing run of the repairs
(commit 6041400), whose figures stand beside them in run record 20, with
release 4.0's record-run figures in the last column. The commits after
59d5edd change documents, reports and the layout pictures only.

| Figure | Goal of release 4.1 | `thebe_fbc_140` | `thebe_fbc` | `thebe_fbc_qhd` | Release 4.0 (140 / 120 / QHD) |
|---|---|---|---|---|---|
| Sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | PASS, 29 checks | PASS, PASS, PASS |
| Power on the workload | at most 50.1 / 43.1 / 46.4 mW | 47.232 mW | 40.622 mW | 44.666 mW | 52.775 / 45.373 / 48.850 mW |
| Cell area | at most 798,800 / 798,800 / 805,000 um2 | 797,514 um2 | same layout | 799,880 um2 | 806,884 / 806,884 / 813,149 um2 |
| Setup, func, slow | every path group at least +0.36 / +0.42 / +0.42 ns | +0.580 ns | +1.770 ns | +0.654 ns | +0.642 / +1.832 / +0.771 ns |
| Hold, both modes, slow and fast | at least +0.020 ns | +0.0624 ns | +0.0624 ns | +0.0604 ns | +0.111 ns each |
| Static IR drop | at most 1.5% | 0.095% | 0.081% | 0.071% | 0.303 / 0.260 / 0.213% |
| `clk` skew, sign-off extraction | at most 0.16 ns (`make clock-tree-report`) | 0.143 ns (tree stage 0.125 ns) | same layout | 0.142 ns (tree stage 0.134 ns) | 0.134 / 0.134 / 0.134 ns |
| Crosstalk estimate on the trees | no tree net flagged in any stage (`make crosstalk-report`) | none; 4 reset nets cut in the ECO | same layout | none; 1 reset net cut | none |
| Own scripts | every one passes | 15 of 15 | 6 of 6 | 15 of 15 | 15, 6, 15 |

On the build of the closing run of commit 6041400, not on these layouts,
`make handoff-check` and `make PRODUCT=qhd handoff-check` read the views back at both corners, within 0.01 ns of flat
timing at every port, and caught all 12 planted faults on each product
(the generated scan chain tables of the integration notes, still release
4.0's, were then taken from it), and `make drc-extra` and `make PRODUCT=qhd
drc-extra` ran the kit's extra DRC rules on both final GDS (0 markers in
1,661 s and 1,919 s; density not checked). The seed 2 and 3 mutant draws
ran on a clean clone of commit 3430867, whose RTL
and testbench are those of the closing run. On clean clones of commit
6ed7cb0, `make proofs` ended with all 40 as expected on each product, `make
equiv-release` proved both equivalent, `make bench-4state` passed 12 of 12
runs on each and `make bench-faults` caught 18 of 18 and 19 of 19 planted
faults.

Open in release 4.1:

- The hand-off views, `make handoff-check`, `make drc-extra`, the
  register-file tables of the integration notes and the proofs were not run
  again on the layouts of commit 59d5edd; they stand from commit 6041400,
  whose netlists and layouts up to routing these share.
- The clock trim stage moves clock gates onto other nets and judges such a
  move only after routing it; a move that worsens the spread is outlived by
  the kept best round. The ECO and final stages moved the spread by 2 ps on
  both products in the closing run and by 12 ps on the derivative with an
  earlier ECO (run record 20), against the 15 ps the trim leaves.
- The mutant draw with seed 2 catches 24 of 30 over all modules on the
  140 MHz configuration, under the bar of 26 (control 18 of 20; seed 3:
  27 of 30 and 17 of 20, passed). Its survivors are those of release 4.0
  but one (3, 11, 20, 25, 28, 34, 90 and 91), each with its proof in `make
  proofs`.
- The metal-only stage (`flow/metal_eco.mk`), whose spare-path screen was
  repaired, makes no change in this release and was not run; its last
  change, that of release 2.1, runs at commit 7f9cdac.

Run record 20 holds the skew and reset-net repair, its trials and its
closing run. Earlier runs of the repairs are in run record 19: the first closing run
(commit 4d62e27, whose derivative failed the parasitics check), a clock
balance that met the skew target on `thebe_fbc` but missed its cell-area
goal (commit 3178b0f, reverted by 28bca84), a rebuild of the first run's
layouts (28bca84), and a run of commit 995bd88 stopped after
`thebe_fbc_140`.

Release 4.0 stays the released version of both macros until release 4.1 is
released and handed off.

## Release 4.0

Release 4.0 is commit e0cd9a5, which records the sign-off run of commit
96d62e9. The figures of this README come from that record run, `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of 96d62e9 with an empty build
folder and the locked limits beside it (4,599 s), which ended with `SIGNOFF
PASS` for `thebe_fbc_140`, `thebe_fbc` and `thebe_fbc_qhd` (29 checks each)
and every own script of each passed (15, 6 and 15). On a clean checkout of
commit e0cd9a5, `make signoff SIGNOFF_FLAGS=--release` ended with `SIGNOFF
PASS` for all three (30 checks each, the record check 18 of 18) with each
final DEF equal to the record run's. On that build `make handoff-check` and
`make PRODUCT=qhd handoff-check` read the views back at both corners with
12 of 12 planted faults caught each and the pin tables equal to the
committed ones, and `make drc-extra` and `make PRODUCT=qhd drc-extra` ran
the kit's extra DRC rules on both final GDS (0 markers in 2,266 s and 0
markers in 2,684 s). `runs/17_release_4_0.rst` holds both runs, the
figures against the goals, what changed from release 3.0 and what failed
or went unchecked. The integration notes of each macro are in
`doc/integration.rst` and `doc/integration_qhd.rst`.

### Closed and open, by product

`thebe_fbc` (both grades) is signed off and handed off. Against release 3.0
it keeps the function, outline, pins and chains; its clock tree is closed on
the sign-off extraction by a clock balance stage after routing (`clk` skew
0.134 ns against 0.197 ns) with the technology's cut resistance in every
extraction of the flow, and it has 71 more hold buffers (run record 16). The
RTL, shared with the derivative, is proved equal to that of release 3.0 by
`make equiv-release`.

`thebe_fbc_qhd` is signed off and handed off, with its own integration
notes. Its outline was fixed at the RTL freeze (commit 6c82b71) from the
synthesized area (specification, section 18.4), and the design-review
findings QD-1 to QD-5 and QR-1 to QR-6 on its plan pass on the release run
(`doc/design_review.rst`, section 5).

Open in release 4.0, for both products:

- The mutant draw with seed 2 catches 23 of 30 over all modules on the
  140 MHz configuration, under the bar of 26 (seed 3: 27 of 30 and 17 of
  20; the configured draw: 29 of 30 and 17 of 20 on all three). Every
  survivor of these draws that the tests do not catch is proved unseen at
  the ports by `make proofs`, survivor 11 of seed 2 (`A_REN` of a
  packed-line SRAM tied on during writes) among them since this release;
  three of the proofs (96, 17 and 11) assume facts that only simulation
  checks (run records 16 and 17).
- In release 4.0 the spares near the register slave and the crossings were
  counted within the 150 um zone only, although at 140 MHz most `clk` wire
  budgets are shorter (design review G3-1); release 4.1 counts them by clock
  within the budget.
- The MTBF of specification section 8.6 rests on a schematic simulation of
  the flop, without wiring on its latch and without mismatch.
- The cone search of the metal-only method decides the changed registers on
  random patterns (design review, ECO-3); the equivalence check of sign-off
  proves the result.
- No DRC run checks the kit's density rules on either product, since the
  block carries no metal fill; fill is left to the chip.
- The hold ECO of release 4.0 aims at 115 ps (60 ps in release 4.1), and
  the derivative's twelve bench runs take 29.2 s of the 40 s budget.

Earlier releases stay buildable at their commits, each with its run record
in `runs/`: 3.0 (commit faeaf5c, `thebe_fbc` at 140 and 120 MHz, record 13),
2.1 (commit 7f9cdac), 2.0 (commit e4358f2), 1.2 (commit 5ea5dfa), 1.1
(commit 9f9d161) and 1.0 (commit 46bfb86). A sign-off run on one of those
commits compares its sources with the current locked limits and reports
them as changed, which is expected.

## Targets and results

The table below gives each target of the specification against the figure
of the record run of commit 96d62e9 for each configuration. `thebe_fbc_140`
and `thebe_fbc` are one layout. Setup by path group comes from `make
path-groups` on sign-off's extraction.

| Target | Specification | `thebe_fbc_140` (140 MHz) | `thebe_fbc` (120 MHz) | `thebe_fbc_qhd` (120 MHz) | Status |
|---|---|---|---|---|---|
| Core clock `clk` | 7.143 / 8.333 / 8.333 ns at slow 1.08 V 125 C, 250 ps setup uncertainty | setup +0.642 ns (SRAM read); register to register +0.739 ns | +1.832 ns; +1.929 ns | +0.771 ns (SRAM read); +1.409 ns | met |
| Setup margin by path group | every group at least +0.36 / +0.42 / +0.42 ns, func, slow (goal) | 21 groups, worst +0.642 ns | 21 groups, worst +1.832 ns | 21 groups, worst +0.771 ns | met |
| SRAM clock advance | 1.1 ns (FHD+) or 0.9 ns (QHD) within 0.15 ns (section 9.5), tree stage and final | 1.004 to 1.101 ns final | same layout | 0.787 to 0.919 ns final | met |
| Clock tree | skew at most 0.16 ns, insertion at most 3.0 ns (section 11), tree stage and with the sign-off extraction | 0.134 ns, 2.541 ns (tree stage 0.137 ns) | same layout | 0.134 ns, 2.435 ns (tree stage 0.122 ns) | met |
| Hold | 50 ps uncertainty plus a 20 ps margin (goal), both modes, slow and fast | +0.111 ns | +0.111 ns | +0.111 ns | met |
| Power on the workload | at most 54.6 / 46.8 / 52.4 mW (goal), typical corner, spares counted | 52.775 mW: clock 10.31, sequential 19.09, combinational 6.10, SRAMs 17.27 | 45.373 mW | 48.850 mW on 1,440-pixel rows: clock 8.66, sequential 16.45, combinational 5.54, SRAMs 18.20 | met |
| Cell area | at most 809,500 / 809,500 / 830,000 um2 (goal) | 806,884 um2, 40,864 cells | same | 813,149 um2, 41,629 cells | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000, 280 Mpixel/s | 8.000, 240 Mpixel/s | 8.000, 240 Mpixel/s | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | +11.724 ns between `hclk` registers | same | +11.685 ns | met |
| Crossings | bounded at 7.0 / 8.0 / 8.0 ns; MTBF (section 8.6) | worst +1.065 ns; 14 synchronizers 9.2e10 years | +2.065 ns; 5.6e15 years | +1.904 ns | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns, test 2.0 ns | SDC check 23 of 23; worst port group +1.175 ns (frame memory in) | +2.365 ns | +2.284 ns (frame memory in) | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584; read ports +1.036 ns setup slow, +0.138 ns hold fast | +2.226 ns | 1,584 of 1,584; +2.258 ns, +0.137 ns | met |
| Exceptions | each narrowed to the paths its reason names | 17 exceptions over 430 endpoints | same | 17 over 430 | met |
| Modes | functional, scan shift at 25 MHz | both at three corners, 42 of 42 slack items | same | same | met |
| Outline | L, north-east quarter free, `die_area_um2` at most 3,906,000 / 5,117,700 | 2,000 x 1,953 um, floorplan check passed | same | 2,100 x 2,437 um, floorplan check passed | met |
| Pins | pixels west, frame memory east of south leg, AHB south | 310 signal pins, places of release 1.1; pin table equal to the committed one | same | 310 on the same edges in the same order; pin table equal | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no wire above Metal5, no TopMetal2 shape | same | same | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.303% (280 feed points a net) | 0.260% | 0.213% (384 feed points a net) | met |
| Size | about 31,000 cells, ceiling 62,000 | 32,978 synthesized, 30,850 logic cells | same | 33,345 synthesized, 31,128 logic cells | met |
| Crosstalk estimate on the planned trees | no tree net flagged by the layout tool's repairs | none in any stage | same layout | none in any stage | met |
| `scan_en` and core reset trees | cells at most a quarter above the fanout-8 minimum | 1,265 and 1,292 (limits 1,381 and 1,323) | same | 1,272 and 1,264 (limits 1,381 and 1,325) | met |
| Spare cells | plan of specification section 15 | `make spare-report` PASS, 32 groups, 756 cells; planted faults caught | same | PASS, 35 groups, 761 cells | met; capacity at 140 MHz open (G3-1) |
| Scan and gating | full scan, clock gating | 9 chains (7,560 flops) shift; 177 clock gates | same | 9 chains (7,564 flops); 177 clock gates | met |
| DRC, LVS | no violation, no waiver | main deck 0 markers; extra rules 0 markers in 2,266 s; LVS 10 of 10; density not checked | same | main deck 0; extra rules 0 markers in 2,684 s; LVS 11 of 11; density not checked | met |
| Verification | bench, coverage, mutants, gate simulation | 12 runs at 7.143 ns (23.6 s), coverage 3 of 3, mutants 29 of 30 and 17 of 20, gate simulation 24 of 24 | 12 runs at 8.333 ns (24.3 s), same | 12 runs (29.2 s), same counts | met; seed 2 draw open |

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
apart, `make equiv-release` proves the netlist of these sources equal to the
RTL of release 4.0 with the modules that release 4.1 changed taken from
these sources and named in its verdict, `make PRODUCT=qhd congestion` routes the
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
change no port, each from `rtl/` with its mutant as a patch, and that each
module changed since release 4.0 equals the released one, with the repairs
of release 4.1 applied to it, at its ports where a consumer samples them,
each with a control that must fail. These four targets check `thebe_fbc_qhd` with
`PRODUCT=qhd`, from `design_qhd.json` and into `build/qhd`. `make cases`
writes the test cases of both products with the reference model. `make
flop-tau` measures the synchronizer flop's tau and window with ngspice for
the MTBF, and `make flop-tau-faults` checks that it stops on planted faults.
`make handoff` collects the hand-off views in `build/handoff`: GDS, LEF
abstract, Liberty and SPEF at the slow and fast corners, the final netlist
and a resolved SDC of each mode at each grade. With `PRODUCT=qhd` each
target works on the derivative, whose views are named `thebe_fbc_qhd*` and
whose integration notes and tables stand in `doc/integration_qhd.rst` and
`doc/integration_qhd_*.rst`. `make clock-activity` runs the workload on the final netlist and gives, for
every clock gate and group of free-running registers, the cycles in which
they are clocked against those in which they load, with their power, and the
clock tree's power by level. `make insertion-report` gives the clock
insertion at the slow, typical and fast corners, one corner a session with
the sign-off extraction, and the arrival at the reference pins from which
the hand-off constraints count the port delays. `make handoff-check` reads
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
