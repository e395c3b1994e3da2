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

The picture is the final layout of release 1.1 (commit 0ae3967), drawn by
`make picture`.

## Status

This is release 1.1, commit 9f9d161. Release 1.0 is commit 46bfb86,
which stays buildable as released. Release 1.1 recovers power and area on
the design of release 1.0 with the same RTL, testbench, test inputs,
function, outline, clocks, modes and port budgets: clock gates of one enable
are merged, placement keeps no early repairs, the clock tree has wider
leaves and inverters, the scan chains are ordered by clock leaf, and hold
repair mends only the endpoints under its aim (`runs/08_recovery.rst`).

On a clean checkout of commit 0ae3967, with the locked limits beside it,
`make signoff SIGNOFF_FLAGS=--record` rebuilt every stage to GDS and the
sign-off command ended with `SIGNOFF PASS` (29 checks, with the goals of
release 1.1) in both modes at the slow, typical and fast corners, with DRC
and LVS clean and the outline held to the locked `die_area_um2` of
3,906,000. The project's own scripts passed after it, and `make
handoff-check` read the hand-off views back at both corners. On a clean
checkout of commit 9f9d161, which records that run, `make signoff
SIGNOFF_FLAGS=--release` ended with `SIGNOFF PASS` (30 checks, the record
18 of 18 and the goals among them) with the same figures, the own scripts
passed, and `make handoff-check` passed at both corners with every planted
fault caught (`runs/08_recovery.rst`, section 8.3). The figures below come from that sign-off run, which wrote `runs/signoff.csv`.
`runs/README.rst` holds the table of runs, and the tool versions are in
`tools/README.rst`.

The RTL was frozen at commit f7f5b46, and the outline is fixed from its
synthesis area at 2000 x 1953 um, an L of 2,929,500 um2. One RTL change
followed, from a review of the as-built design (commit b980f3e, pixel input),
and the outline stayed as fixed. Release 1.1 changes no RTL: every SRAM
enable is an access that the data flow needs (`make sram-duty`).

Open items, none of which is a sign-off miss:

- The mutant draw with seed 2 catches 25 of 30 over all modules, under the
  bar of 26; each of its five survivors has a written argument and no port
  within the specification shows it (`runs/03_mutants.rst`). The default
  draw catches 29 of 30 and seed 3 26 of 30. The testbench is locked as
  released, so this stays as it was in release 1.0.
- No DRC run checks the kit's density rules, since the block carries no
  metal fill; fill is left to the chip.

Closed in release 1.1: the layout now uses 58.1% of the L (59.8% in 1.0,
against the floorplan check's 60% ceiling), and no gcell edge is over the
derated capacity at global routing (7 in 1.0).

## Targets and results

The table below gives each target of the specification against the figure
measured in the sign-off run of commit 0ae3967 (run 08), unless another
source is named. The core clock's row is the worst register-to-register
setup slack of `clk` from `make path-groups`, with the sign-off command's
own figure beside it. Release 1.0's figure is given where 1.1 changed it.

| Target | Specification | Measured (1.1) | Release 1.0 | Status |
|---|---|---|---|---|
| Core clock `clk` | 120 MHz at slow 1.08 V 125 C, 250 ps setup uncertainty | +1.550 ns between `clk` registers, +1.424 ns from SRAM outputs; sign-off setup figure +1.424 ns | +1.357 ns; sign-off +1.268 ns | met |
| Setup margin by path group | every group at least +0.42 ns, functional mode, slow corner (goal) | 21 groups, worst +1.424 ns (SRAM outputs) | +1.268 ns | met |
| Hold | 50 ps uncertainty plus a 20 ps margin (goal), both modes, slow and fast | +0.102 ns (func, fast; shift +0.104 ns), removal +0.127 ns | +0.113 ns, removal +0.165 ns | met |
| Power on the workload | at most 46.8 mW (goal), typical corner | 43.58 mW: clock network 7.21, sequential 16.20, combinational 5.32, SRAMs 14.85 | 49.35 mW | met |
| Cell area | at most 809,500 um2 (goal) | 799,962 um2, 41,345 cells | 852,151 um2, 46,381 cells | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | +12.64 ns between `hclk` registers; crossings bounded at 8.0 ns, worst +1.454 ns | +12.98 ns | met |
| Modes | functional, scan shift at 25 MHz | both timed at three corners, 42 of 42 slack items | | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns, test 2.0 ns | SDC check 23 of 23, port skew 0.139 ns, worst port setup +1.965 ns (test in) | +2.439 ns | met |
| Exceptions | each narrowed to the paths its reason names | 17 exceptions over 412 endpoints | 422 | met |
| Outline | L, north-east quarter free, `die_area_um2` at most 3,906,000 | 2000 x 1953 um, 58.1% of the L final | 59.8% | met |
| Pins | pixels west, frame memory east of south leg, AHB south | floorplan check on the final DEF | | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no signal wire above Metal5, no TopMetal2 shape | | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.149% (1.79 mV) at 43.6 mW | 0.149% | met |
| Size | about 31,000 cells, ceiling 62,000 | 33,250 synthesized, four evaluators | | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000 | | met |
| Scan and gating | full scan, clock gating | 9 chains (7,550 flops) shift, ordered by clock leaf; 176 gates: 18 register-file entry gates and 158 merged from 933 synthesized | 951 gates | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584; worst port +1.872 ns setup (read 3, slow), +0.131 ns hold (write 1, fast) | | reported |
| DRC, LVS | no violation, no waiver | main deck (590 rules): 0 markers; extra rules (862 rules, `make drc-extra`, run 08): 0 markers; LVS 10 of 10; density not checked | 0 markers (main deck); extra rules 0 markers (run 08) | met |
| Verification | bench, coverage, mutants, gate simulation | 12 runs pass, 100% lines, 99.8% branches, 29 of 30 mutants, gate simulation 24 of 24 | | met |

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
and the check of the IR-drop feed list.

`make signoff` rebuilds every stage from a clean checkout to GDS and runs the
sign-off command and the project's own scripts (floorplan check on the final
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
out. `make picture` redraws the layout picture above from the final DEF.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`.
