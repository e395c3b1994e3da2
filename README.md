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

The picture is the final layout of commit 5799e0d, drawn by `make picture`.

## Status

This is release 1.0, commit 46bfb86. On a clean checkout of it, with the
locked limits beside it, `make signoff SIGNOFF_FLAGS=--release` rebuilt every
stage to GDS and the sign-off command ended with `SIGNOFF PASS` (30 checks,
the record among them) in both modes (functional and scan shift) at the
slow, typical and fast corners, with DRC and LVS clean and the outline held
to the locked `die_area_um2` of 3,906,000. The project's own scripts passed
after it, and `make handoff-check` built the hand-off views and read them
back at both corners (`runs/07_release.rst`). The figures below come from
the sign-off run of commit 5799e0d, which wrote `runs/signoff.csv` and whose
layout the release run rebuilt with the same figures. The closure work
behind them is in `runs/06_closure.rst`, and `runs/README.rst` holds the
table of runs. The tool versions are in `tools/README.rst`.

The RTL was frozen at commit f7f5b46, and the outline is fixed from its
synthesis area at 2000 x 1953 um, an L of 2,929,500 um2. One RTL change
followed, from a review of the as-built design (commit b980f3e, pixel input),
and the outline stayed as fixed.

Open items, none of which is a sign-off miss:

- The final layout uses 59.8% of the L, close to the top of the floorplan
  check's window (60%). The hold ECO that lifts functional hold above the
  earlier layout's takes 0.4 points of it.
- The derated global route still has 7 gcell edges over, where the pixel
  column meets the south leg under a TopMetal1 strap pair. The stage's gate,
  a route on the full track capacity, has none (`runs/06_closure.rst`,
  section 7).
- The mutant draw with seed 2 catches 25 of 30 over all modules, under the
  bar of 26; each of its five survivors has a written argument and no port
  within the specification shows it (`runs/03_mutants.rst`). The default
  draw catches 29 of 30 and seed 3 26 of 30.

## Targets and results

The table below gives each target of the specification against the figure
measured in the release run of commit 46bfb86 (run 07), which equals the
sign-off run of commit 5799e0d (run 06), unless another source is named.
The core clock's row is the worst register-to-register setup slack of `clk`
from `make path-groups`, with the sign-off command's own figure beside it.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock `clk` | 120 MHz at slow 1.08 V 125 C, 250 ps setup uncertainty | +1.357 ns between `clk` registers, +1.295 ns from SRAM outputs; sign-off setup figure +1.268 ns (a reset recovery under its bound) | met |
| Hold | 50 ps uncertainty plus a 20 ps margin, both modes, slow and fast | +0.113 ns (func and shift, fast), removal +0.165 ns | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | +12.98 ns between `hclk` registers; crossings bounded at 8.0 ns, worst +1.268 ns | met |
| Modes | functional, scan shift at 25 MHz | both timed at three corners, 42 of 42 slack items | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns, test 2.0 ns | SDC check 23 of 23, port skew 0.159 ns, worst port setup +2.439 ns (frame memory in) | met |
| Exceptions | each narrowed to the paths its reason names | 17 exceptions over 422 endpoints (46,858 before) | met |
| Outline | L, north-east quarter free, `die_area_um2` at most 3,906,000 | 2000 x 1953 um, 59.8% of the L final | met |
| Pins | pixels west, frame memory east of south leg, AHB south | floorplan check on the final DEF | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no signal wire above Metal5, no TopMetal2 shape | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.149% (1.79 mV) at 49.4 mW | met |
| Size | about 31,000 cells, ceiling 62,000 | 33,250 synthesized, four evaluators | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000 | met |
| Scan and gating | full scan, clock gating | 9 chains (7,550 flops) shift; 951 gates: 18 register-file entry gates and 933 synthesized | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584; worst port +1.547 ns setup (read 2, slow), +0.148 ns hold (write 1, fast) | reported |
| DRC, LVS | no violation, no waiver | 0 markers, LVS 10 of 10 | met |
| Verification | bench, coverage, mutants, gate simulation | 12 runs pass, 100% lines, 99.8% branches, 29 of 30 mutants | met |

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
group and the endpoints of each exception). `make handoff` collects the
hand-off views in `build/handoff`: GDS, LEF abstract, Liberty and SPEF at the
slow and fast corners, the final netlist and a resolved SDC of each mode.
`make handoff-check` reads them back as the chip would and plants faults that
the read-back must catch. `make picture` redraws the layout picture above
from the final DEF.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`.
