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

The picture is the final layout of commit d3e52e1, drawn by `make picture`.

## Status

The design is signed off. `make signoff SIGNOFF_FLAGS=--record` on a clean
checkout of commit 98d96fa, with the locked limits beside it, rebuilt every
stage to GDS and the sign-off command ended with `SIGNOFF PASS` in both modes
(functional and scan shift) at the slow, typical and fast corners, with DRC
and LVS clean; the project's own scripts passed after it. That run wrote
`runs/signoff.csv`, and `make signoff` on a clean checkout of commit d3e52e1
repeated it with all 30 checks passing, the record check among them, so every
recorded figure came out the same. Its reports are in `runs/05_review_fix.rst`, the first
sign-off run on this outline and its exact repeat in
`runs/04_first_signoff.rst`, and `runs/README.rst` holds the table of runs.

The RTL was frozen at commit f7f5b46, and the outline is fixed from its
synthesis area at 2000 x 1953 um (`die_area_um2` 3,906,000), an L of
2,929,500 um2. One RTL change followed, from a review of the as-built design
(commit b980f3e, pixel input), and the outline stayed as fixed.

Open items, none of which is a sign-off miss:

- The smallest margins are on inputs: setup +0.081 ns from `scan_en` to
  the AHB read-data registers under the 8.0 ns crossing bound, and hold
  (removal) +0.002 ns from `rst_n` at the core reset synchronizer in scan
  shift at the fast corner, where the layout repairs hold for the functional
  mode only.
- The final layout uses 59.7% of the L, close to the top of the floorplan
  check's window (60%).
- Global routing counts 79 gcell edges over the derated capacity at the west
  mouth of the lower row channel; the detailed router closes it with no
  marker (`runs/02_floorplan_routing.rst`).
- Mutant draws with seeds 2 and 3 caught 25 and 24 of 30 before later tests
  were added, under the bar; the default draw catches 29 of 30
  (`runs/03_mutants.rst`).

## Targets and results

The table below gives each target of the specification against the figure
measured in the sign-off run of commit 98d96fa (run 05), unless another source
is named.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock `clk` | 120 MHz at slow 1.08 V 125 C, 250 ps setup uncertainty | setup slack +0.081 ns | met |
| Hold | 50 ps uncertainty, met at fast | +0.093 ns (func), +0.002 ns (shift) | met |
| Fabric clock `hclk` | 50 MHz, asynchronous, 600 ps | in the slack check, crossings bounded at 8.0 ns | met |
| Modes | functional, scan shift at 25 MHz | both timed at three corners, 42 of 42 slack items | met |
| I/O budgets | pixel 3.3 ns, frame memory 4.2 ns, AHB 9 ns | SDC check 23 of 23, port skew 0.262 ns | met |
| Outline | L, north-east quarter free, 52% at freeze | 2000 x 1953 um, 51.98% at freeze, 52.5% after the review fix, 59.7% final | met |
| Pins | pixels west, frame memory east of south leg, AHB south | floorplan check on the final DEF | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no signal wire above Metal5, no TopMetal2 shape | met |
| Static IR drop | 3% per rail, 1.5% for the block | 0.092% (1.11 mV) at 48.7 mW | met |
| Size | about 31,000 cells, ceiling 62,000 | 33,250 synthesized, four evaluators | met |
| Throughput | one block per 8 cycles | `block_cycles` 8.000 | met |
| Scan and gating | full scan, clock gating | 9 chains (7,550 flops) shift; 951 gates: 18 register-file entry gates and 933 synthesized for 5,415 bits | met |
| Register file | every flop behind its entry gate; port slack at both corners | 1,584 of 1,584; worst read port +2.027 ns slow setup | reported |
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
layout, scan shift through every chain, four-state reset simulation and the
register-file report). `make handoff` collects the hand-off views in
`build/handoff`: GDS, LEF abstract, Liberty at the slow and fast corners, the
final netlist, its SPEF and the SDC of both modes. `make picture` redraws the
layout picture above from the final DEF.

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in `tools/README.rst`, OpenROAD,
Verilator and KLayout, and the IHP SG13G2 PDK under `$PDK_ROOT`.
