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
(commit f880aa2), drawn by `make picture`. Release 2.1 changes only the
wiring of a small region, which the second picture shows: the spares used
(red), the cells released (orange) and the rerouted wires (blue), drawn by
`make eco-picture`. The third marks the spare groups (red), the planned
trees of `scan_en` (blue), the core reset (green) and the fabric reset with
the root delay cells (orange), and the shared SRAM tie cells (purple),
drawn by `make picture-marked`.

![Change of release 2.1](doc/images/thebe_fbc_eco.png)

![Spare groups and planned trees](doc/images/thebe_fbc_spares.png)

## Status

This is release 2.1, commit 7f9cdac. Releases 2.0 (commit e4358f2),
1.2 (commit 5ea5dfa), 1.1 (commit 9f9d161) and 1.0 (commit 46bfb86) stay
buildable at their commits, each with its run record in `runs/`. A
sign-off run on one of those commits compares its sources with the current
locked limits and reports them as changed, which is expected.

Release 2.1 takes frame heights up to 2,520 rows, for 1080 x 2520 panels,
where release 2.0 discarded a frame taller than 2,400 rows with the size
error. Frame memory then needs 170,100 words. The change was made in metal
alone on the final layout of release 2.0 (specification, sections 15 and
17): the RTL, model and testbench changes are patches in `eco/`, applied
to a copy under `build/eco`. The cone search found the two changed
registers by function and one released net to drive anew, six patched
cells were mapped onto eight spare cells of one group near the old logic,
four released cells were left in place on spare ties, and the touched nets
were routed again. No cell was added, removed, resized or moved, and the
supply grid is unchanged. Each spare keeps to the wire budget of its master
(longest spare wire 55.6 um), and every path through a spare was timed in
the stage. The sources, layout and sign-off of release 2.0 stay as they
were, so `make` still rebuilds its database, which is the ECO's start.

On a clean checkout of commit 41a7cdd, with the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` rebuilt release 2.0 and the ECO to
GDS and ended with `SIGNOFF PASS` for both configurations
(`signoff/thebe_fbc.toml`, 29 checks, and `signoff/thebe_fbc_eco.toml`, 30
checks, frozen table included) in both modes at the slow, typical and fast
corners, with DRC and LVS clean, and the project's own scripts passed on
both layouts. On a clean checkout of commit 7f9cdac, which records that
run, `make signoff SIGNOFF_FLAGS=--release` ended with `SIGNOFF PASS` for both (30 and 31 checks, each record 18 of
18) and the own scripts passed, and `make
eco-handoff-check` read the hand-off views of the ECO layout back at both
corners with 12 of 12 planted faults caught and the generated tables
equal to the committed ones (the pin table is release 2.0's). `make eco-drc-extra` ran the kit's extra rules on the
ECO's GDS (0 markers, 1,324 s), whose final DEF equals both runs'. The
figures below come from the sign-off run of 41a7cdd, which wrote
`runs/signoff.csv`; `runs/12_release_2_1.rst` holds the cone, the spare
map, slack by path group of both releases, the tests and what failed on
the way. `runs/README.rst` holds the table of runs, and the tool versions
are in `tools/README.rst`.

The RTL was frozen at commit f7f5b46 and changed since by the review fix
of release 1.0 (commit b980f3e) and by STATUS bit 10 of release 1.2. The
release 2.1 change stands as a patch in `eco/`. The outline is fixed at
2000 x 1953 um, an L of 2,929,500 um2.

Open items:

- The mutant draw with seed 2 catches 24 of 30 over all modules, under
  the bar of 26 (the default draw catches 29 of 30 and 17 of 20, and seed
  3 27 of 30 and 17 of 20). The testbench is no longer locked and was
  improved for this release, but no test was found that a survivor of
  that draw changes at a port; each is proved unseen at the ports with
  SymbiYosys, argued or listed (`runs/03_mutants.rst`, section 7).
- Of the 14 planted faults of `tests/cases/faults`, the fabric-reset case
  of the input stall's pending flag is caught by one run only (`resets`).
  The proof of seed 2 survivors 25 and 90 held once in 3 minutes, and in
  the later run of `make proofs` it was stopped at the target's limit of 30
  minutes, so that target fails on it.
- The cone search of the metal-only stage decides the changed registers
  on random patterns, which is no proof: a change seen in fewer than about
  one pattern in 65,536 can be missed (design review, ECO-3). The
  equivalence check of sign-off proves the result, so a miss fails sign-off.
- The spare-path wire budget is a screen that gives the whole period to
  the spares. The metal-only stage therefore also times every path through
  a used spare, and sign-off times all paths.
- The test outputs lost 91 ps in the ECO on a path whose nets it did not
  reroute, and the cause was not traced (+2.555 ns remain).
- No DRC run checks the kit's density rules, since the block carries no
  metal fill; fill is left to the chip.
- The layout tool's repairs warn that switching neighbours could flip some
  reset leaves, by their own estimate; the sign-off command does not judge
  crosstalk, and the leaves are not mended since the trees are fixed
  (`tools/README.rst`).

## Targets and results

The table below gives each target of the specification against the figure
measured in the sign-off run of commit 41a7cdd for release 2.1 (the ECO
configuration), beside release 2.0's from the same run, which rebuilt it
from its own sources with the final DEF of its release. The core clock's
row is the worst register-to-register setup slack of `clk` from `make
path-groups`, with the sign-off command's own figure beside it.

| Target | Specification | Release 2.1 | Release 2.0 | Status |
|---|---|---|---|---|
| Frame height | H even, 2 to 2520 (2.0: to 2400), frame memory of H/2 x 135 words | 1080 x 2520 frame bit-exact, last beat at `fm_addr` 170,099 with `fm_last`; 2402 and 2518 encoded; 2522, 2524 and 4094 discarded with the size error | 2 to 2400; the 2,520-row test fails on the size error | met |
| Metal-only change | no cell added, removed, resized or moved; nets rerouted at most 112; grid and base layers unchanged | 0, 0, 0, 0; 32 nets; frozen 10 of 10; supply wiring unchanged (`make eco-compare`) | none | met |
| Spare-path budget | each spare's wire within its master's budget; every path through a spare at least +0.42 ns setup and 115 ps hold | 8 spares in one group, longest wire 55.6 um (budget 101 um); +5.473 ns setup and +0.458 ns hold at worst through a spare | none | met |
| Core clock `clk` | 120 MHz at slow 1.08 V 125 C, 250 ps setup uncertainty | +1.596 ns between `clk` registers, +1.611 ns from SRAM outputs; sign-off setup figure +1.597 ns; +4.664 ns through the change | same | met |
| Setup margin by path group | every group at least +0.42 ns, functional mode, slow corner (goal) | 21 groups, worst +1.596 ns | +1.596 ns | met |
| Hold | 50 ps uncertainty plus a 20 ps margin (goal), both modes, slow and fast | +0.091 ns (func and shift, fast), removal +0.450 ns (`hresetn`, fast) | same | met |
| Power on the workload | at most 46.8 mW (goal), typical corner, spares counted | 44.76 mW: clock network 7.92, sequential 16.46, combinational 5.54, SRAMs 14.84 | 44.76 mW | met |
| Cell area | at most 809,500 um2 (goal), spares counted | 801,030 um2, 40,851 cells | same | met |
| Spare cells | plan of specification section 15, and its capacity with the spares left | `make spare-report` PASS: 8 used, 532 left in the control groups and 156 in the data groups with their ties; release 1.2's patch still fits near the register slave and crossings | 30 groups, 696 cells, 9 of 9 planted faults caught | met |
| `scan_en` and core reset trees | cells at most a quarter above the fanout-8 minimum (1,381 and 1,323) | 1,262 and 1,215 (unchanged) | 1,262 and 1,215 | met |
| SRAM tie cells | at most 250 | 162 for 1,242 pins | same | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | +12.87 ns between `hclk` registers; crossings bounded at 8.0 ns, worst +1.930 ns | +12.87 ns, +1.932 ns | met |
| Modes | functional, scan shift at 25 MHz | both timed at three corners, 42 of 42 slack items | same | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns, test 2.0 ns | SDC check 23 of 23, worst port setup +2.062 ns (frame memory in), test out +2.555 ns | +2.062 ns, test out +2.646 ns | met |
| Exceptions | each narrowed to the paths its reason names | 17 exceptions over 430 endpoints | same | met |
| Outline | L, north-east quarter free, `die_area_um2` at most 3,906,000 | 2000 x 1953 um, 58.1% of the L used | same | met |
| Pins | pixels west, frame memory east of south leg, AHB south, places of release 1.1 | 310 signal pins unchanged; pin table of the ECO's abstract equal to the committed one (`make eco-handoff-check`) | same | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no signal wire above Metal5, no TopMetal2 shape; only Metal1 to Metal5 rewired | same | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.222% | 0.222% | met |
| Size | about 31,000 cells, ceiling 62,000 | 33,281 synthesized (patched copy) | 33,257 | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000 | 8.000 | met |
| Scan and gating | full scan, clock gating | 9 chains (7,560 flops) shift, unchanged; 177 clock gates | same | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584 | 1,584 of 1,584 | reported |
| DRC, LVS | no violation, no waiver | main deck: 0 markers; extra rules: 0 markers (`make eco-drc-extra`); LVS 10 of 10; density not checked | same | met |
| Verification | bench, coverage, mutants, gate simulation | 12 runs pass (with the 2,520-row tests), coverage 3 of 3, 29 of 30 and 17 of 20 mutants, gate simulation 24 of 24 | same with 7.9 s of simulation; 14 planted faults caught | met |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `thebe_fbc` |
| `tb/` | Self-checking testbench with its own bit-exact coder |
| `model/`, `tests/cases/` | Python reference model and the test cases it generates, planted faults (`faults/`) and proofs of surviving mutants (`formal/`) |
| `eco/` | Patches of release 2.1 (RTL, model, testbench), the patched copy's design file and its make include |
| `doc/` | Specification, interface, integration notes, design review |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/`, `scripts/` | Layout stages and the project's own checks |
| `signoff/` | Sign-off configurations of release 2.0 and of the ECO, and the locked limits |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool-specific make includes and scripts, with versions (`tools/README.rst`) |

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, synthesis, the flow
through detailed placement (with the planned trees and the spare cells)
and the floorplan and scan check with its fault test, equivalence of the
placed netlist with the RTL, the early sign-off run on the placed layout,
the check of the IR-drop feed list, and the lock, design and bench checks
of the ECO configuration on the patched copy.

`make signoff` rebuilds every stage from a clean checkout to GDS, the ECO
included, and runs the sign-off command on release 2.0 and on the ECO side
by side, then the project's own scripts on both layouts: the floorplan and
scan check on the final layout, scan shift through every chain, the
four-state reset simulation with the STATUS read, the register-file report,
the area after each stage, the worst slack by path group and the endpoints
of each exception, the power by part, the SRAM duty on the workload, the
hold correlation between the layout's extraction and sign-off's, the
buffer-net report and the spare report with its fault test, and for the ECO
`make eco-compare`. `make eco-layout` applies the patches of `eco/` to a
copy under `build/eco/src`, synthesizes it, finds the changed cones
(`build/eco/layout/cones.rpt`) and maps them onto the spares of the final
layout (`build/eco/layout/reports/metal_eco.rpt`). `make eco-bench` runs the
bench on the patched copy and `make eco-bench-released` the patched
testbench on the released RTL. `make bench-faults` builds the bench with
each planted fault of `tests/cases/faults` and checks that the runs named
for it fail. `make proofs` runs the SymbiYosys proofs that
survivors of the seed 2 mutant draw change no port, with a control copy of
each that must fail (`tests/cases/formal`). `make handoff` collects the hand-off views in `build/handoff`:
GDS, LEF abstract, Liberty and SPEF at the slow and fast corners, the final
netlist and a resolved SDC of each mode, and `make eco-handoff-check` does
the same for the ECO under `build/eco`. `make handoff-check` reads them
back as the chip would, plants faults that the read-back must catch and
compares the generated tables of the integration notes with the committed
ones. `make drc-extra` and `make eco-drc-extra` run the kit's extra DRC
rules on the final GDS, which every run of the main sign-off configuration
leaves out. `make picture`, `make eco-picture` and `make picture-marked`
draw the pictures above, and `make pin-table` writes the table of pin
places from a final DEF.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator, KLayout and SymbiYosys (for `make proofs`), and the IHP SG13G2 PDK under `$PDK_ROOT`.
