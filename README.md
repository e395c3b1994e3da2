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

The picture is the final layout of release 1.2 (the ECO's, from the sign-off
run of commit 18b93c5), drawn by `make eco-picture`.

## Status

This is release 1.2, commit 5ea5dfa. Release 1.1 is commit 9f9d161 and
release 1.0 commit 46bfb86, and both stay buildable as released. Release 1.2
adds STATUS bit 10, the input stall, which tells the display driver's
firmware that back-pressure from frame memory held the pixel input
(specification, section 4.4; interface, section 5.4). It is made as a late
functional change is made on a routed block: a functional ECO on the final
database of release 1.1, whose RTL, constraints, testbench, test inputs and
layout scripts are unchanged, so `make` still rebuilds that database and
signs it off against its own record. The RTL, constraints and testbench
changes are patches in `eco/` that `make` applies to a copy under
`build/eco/src`. The ECO copies the changed registers' cones into the
routed layout, with no released cell moved, and is signed off by
`signoff/thebe_fbc_eco.toml` with a frozen table, the goals of release 1.1
and its own bounds (specification, section 14; `runs/09_eco.rst`).

On a clean checkout of commit 18b93c5, with the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.1 to GDS and the ECO
on it. The sign-off command ended with `SIGNOFF PASS` for release 1.1
(`signoff/thebe_fbc.toml`, 29 checks, its figures equal to its
record) and for the ECO (`signoff/thebe_fbc_eco.toml`, 30 checks), in
both modes at the slow, typical and fast corners, with DRC and LVS clean,
and the project's own scripts passed on both. On a clean checkout of commit 5ea5dfa, which records that run, `make
signoff SIGNOFF_FLAGS=--release` ended with `SIGNOFF PASS` for release 1.1
(30 checks, its record 18 of 18) and for the ECO (31 checks, its record 18
of 18 and its frozen table and goals among them), the own scripts passed on
both, `make eco-handoff-check` read the ECO's hand-off views back at both
corners with 11 of 11 planted faults caught and the generated tables equal
to the committed ones, and `make eco-drc-extra` ran the kit's extra rules on
the ECO's GDS (862 rules, 0 markers, 1,350 s) (`runs/09_eco.rst`, section 8). The figures
below come from that sign-off run, which wrote `runs/signoff.csv` (each
configuration has its own rows). `runs/README.rst` holds the table of runs,
and the tool versions are in `tools/README.rst`.

The RTL was frozen at commit f7f5b46, and the outline is fixed from its
synthesis area at 2000 x 1953 um, an L of 2,929,500 um2. One RTL change
followed in release 1.0, from a review of the as-built design (commit
b980f3e, pixel input). Release 1.1 changed no RTL, and release 1.2's RTL
change is the patch `eco/rtl.patch`.

Open items, none of which is a sign-off miss:

- The mutant draw with seed 2 catches 25 of 30 over all modules on release
  1.1, under the bar of 26; each of its five survivors has a written
  argument and no port within the specification shows it
  (`runs/03_mutants.rst`). The default draw catches 29 of 30. The
  sign-off command draws its mutants itself, and on the ECO's copy its draw
  put one mutant in the new logic, which a new test caught; the nine faults
  planted by hand in the new logic are each caught (`runs/09_eco.rst`,
  section 6).
- No DRC run checks the kit's density rules, since the block carries no
  metal fill; fill is left to the chip.
- Known weaknesses of the stall tests: two of the planted faults (clear
  wins over an arriving event, no pending merge) are each caught by one run
  only, the W1C race test relies on an exact replay of the arrival cycle,
  and the scoreboard gives no lower bound on the latency, so an event that
  arrives too early is not detected (`runs/09_eco.rst`, section 6).
- New cells of the ECO stand up to 146 um from the logic that they join,
  since the AHB corner of the south edge has no free site nearer. The
  paths are in `hclk` with over 12 ns to spare.

## Targets and results

The table below gives each target of the specification against the figure
measured in the sign-off run of commit 18b93c5 for release 1.2 (the
ECO) and release 1.1 (its start, rebuilt in the same run), unless another
source is named. The core clock's row is the worst register-to-register
setup slack of `clk` from `make path-groups`, with the sign-off command's
own figure beside it.

| Target | Specification | Release 1.2 (ECO) | Release 1.1 | Status |
|---|---|---|---|---|
| Core clock `clk` | 120 MHz at slow 1.08 V 125 C, 250 ps setup uncertainty | +1.550 ns between `clk` registers, +1.424 ns from SRAM outputs; sign-off setup figure +1.379 ns (`hresetn` bound) | +1.550 ns; +1.424 ns | met |
| Setup margin by path group | every group at least +0.42 ns, functional mode, slow corner (goal) | 21 groups, worst +1.379 ns | +1.424 ns | met |
| Hold | 50 ps uncertainty plus a 20 ps margin (goal), both modes, slow and fast | +0.108 ns (func and shift, fast), removal +0.159 ns (func, fast) | +0.102 ns, removal +0.167 ns | met |
| Power on the workload | at most 46.8 mW (goal), typical corner | 43.61 mW: clock network 7.22, sequential 16.23, combinational 5.32, SRAMs 14.84 | 43.58 mW | met |
| Cell area | at most 809,500 um2 (goal) | 801,223 um2, 41,417 cells | 799,962 um2, 41,345 cells | met |
| STATUS bit 10 | cycles, latency (77 ns, 280 ns behind a crossing stall), W1C and resets of specification sections 4.4, 8.3 and 8.5 | 6 new tests in the 12 bench runs, checked on every STATUS read, pass on RTL and both netlists; 9 of 9 planted faults caught | reads 0 | met |
| ECO: frozen layout | ports, pins, pin order, outline, placement and clock tree of release 1.1, new registers and 3 replaced gates excepted | `frozen` 7 of 7; `cells_moved` 0 (goal 0) | | met |
| ECO: cells added | at most 130, from the patch's 52 cells (specification, section 14.3) | 75 (52 of the patch, 1 buffer, 22 hold) | | met |
| ECO: nets rerouted | at most 320 (specification, section 14.3) | 184 | | met |
| ECO: equivalence | final netlist against the resynthesized patched RTL, and against the patched RTL | `equiv` 6 of 6, `rtl` 6 of 6 | | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | +12.44 ns between `hclk` registers; crossings bounded at 8.0 ns, worst +1.379 ns | +12.64 ns, +1.454 ns | met |
| Modes | functional, scan shift at 25 MHz | both timed at three corners, 42 of 42 slack items | | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns, test 2.0 ns | SDC check 23 of 23, port skew 0.139 ns, worst port setup +1.964 ns (test in) | +1.965 ns | met |
| Exceptions | each narrowed to the paths its reason names | 17 exceptions over 428 endpoints (the crossing bounds gain the two new first stages) | 412 | met |
| Outline | L, north-east quarter free, `die_area_um2` at most 3,906,000 | 2000 x 1953 um, unchanged | 58.1% of the L | met |
| Pins | pixels west, frame memory east of south leg, AHB south | those of release 1.1 (`frozen` pins and pin order, pin table of the abstract equal) | floorplan check | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no signal wire above Metal5, no TopMetal2 shape | | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.149% | 0.149% | met |
| Size | about 31,000 cells, ceiling 62,000 | 33,257 synthesized | 33,250 | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000 | 8.000 | met |
| Scan and gating | full scan, clock gating | 9 chains (7,560 flops) shift; the 10 new registers on ungated leaves; 176 gates | 7,550 flops | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584 | 1,584 of 1,584 | reported |
| DRC, LVS | no violation, no waiver | main deck (590 rules): 0 markers; extra rules (862): 0 markers (`make eco-drc-extra`, run 09); LVS 10 of 10; density not checked | 0 markers; extra rules 0 markers (run 08) | met |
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
through detailed placement with the floorplan and scan check, equivalence of
the placed netlist with the RTL, the early sign-off run on the placed layout,
the check of the IR-drop feed list, and the ECO configuration's lock, design
and bench checks on the patched copy (`make ci-eco`).

`make signoff` rebuilds every stage of release 1.1 and then the ECO of
release 1.2 from a clean checkout to GDS, and runs the sign-off command and
the project's own scripts on each (floorplan check on the final
layout, scan shift through every chain, four-state reset simulation, the
register-file report, the area after each stage, the worst slack by path
group and the endpoints of each exception, the power by part, the SRAM
duty on the workload and the hold correlation between the layout's
extraction and sign-off's). `make handoff` collects the
hand-off views in `build/handoff`: GDS, LEF abstract, Liberty and SPEF at the
slow and fast corners, the final netlist and a resolved SDC of each mode.
`make handoff-check` reads them back as the chip would and plants faults that
the read-back must catch. `make drc-extra` runs the kit's extra DRC rules
on the final GDS, which every run of the main sign-off configuration leaves
out. `make picture` draws release 1.1's final layout.

The ECO has targets of its own: `make eco-sources` applies the patches,
`make eco-bench` runs the bench on the patched copy, `make eco-layout` and
`make eco-gds` build the ECO on release 1.1's final database, `make
eco-signoff` signs it off and runs the own scripts on it, `make eco-release`
runs the release bars, `make eco-handoff-check` builds and reads back its
hand-off views in `build/eco/handoff`, `make eco-drc-extra` runs the extra
DRC rules on its GDS, and `make eco-picture` redraws the picture above.
Release 1.1's hand-off check compares its tables with those in
`doc/release_1_1`.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`.
