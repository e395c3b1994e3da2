# ============================================================================
# thebe_fbc_eco.toml : sign-off of release 2.1, the metal-only ECO
# ============================================================================

include = ["signoff/thebe_fbc.limits.toml", "signoff/thebe_fbc.sources.toml"]
design  = "eco/design.json"

# The ECO's final layout, from the patched copy under build/eco. Another
# build folder with -D build=build/NAME.
[vars]
build = "build"

[files]
synth = "$build/eco/synth/thebe_fbc.v"
def   = "$build/eco/layout/9_final.def"
gds   = "$build/eco/layout/thebe_fbc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["$build/eco/src/constraints/thebe_fbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/eco/src/constraints/thebe_fbc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Shift mode bypasses both reset synchronizers, so the tester drives every
# reset pin straight from its port.
[[crossing]]
scheme = "other"
from   = ["rst_n", "hresetn"]
modes  = ["shift"]
reason = "reset synchronizers are bypassed in scan shift, and the tester moves both resets within the 10 ns input budget of each clock that they reach"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is released through a two-stage synchronizer on clk"

# hresetn is timed to hclk at the fabric flops, so only its path into the
# clk domain is a crossing.
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset_sync.*"]
modes  = ["func"]
reason = "the fabric reset enters the clk domain through its own two-stage synchronizer"

[[crossing]]
scheme = "static"
from   = ["scan_mode"]
reason = "test-mode input, held at 0 in functional operation and set only while the clocks stand"

[[crossing]]
scheme = "synchroniser"
from   = [
    "u_cdc.cfg_req_q*",
    "u_cdc.cfg_ack_q*",
    "u_cdc.core_running_q*",
    "u_cdc.busy_q*",
    "u_cdc.size_err_req_q*",
    "u_cdc.frame_err_req_q*",
    "u_cdc.frame_done_req_q*",
    "u_cdc.size_err_ack_q*",
    "u_cdc.frame_err_ack_q*",
    "u_cdc.frame_done_ack_q*",
    "u_cdc.input_stall_req_q*",
    "u_cdc.input_stall_ack_q*",
]
reason = "four-phase request and acknowledge levels, the input stall's among them, and the busy and core-running levels, each into a two-stage fbc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_enable_q*", "u_cdc.held_width_q*", "u_cdc.held_height_q*"]
reason = "configuration held stable in hclk while the request is up and loaded in clk only on the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]",
    "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
    "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
    "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
    "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]",
    "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "word accesses only, NONSEQ and SEQ differ in htrans[1] alone, and no register field lies above bit 11"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The final layout of release 2.0, rebuilt by make from its own sources, is
# the start. Every cell stays in its place, fill included, and the clock
# tree keeps its cells, places and sinks. The layers listed are those whose
# wires and vias must not change, since the command freezes what it names:
# the change may rewire Metal1 to Metal5 and their vias only. A spare keeps
# its name when used, and the change uses no spare register, so no name is
# excepted (Specification, section 17.2).
[frozen]
start  = "$build/layout/9_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# The goals of release 2.0 (Specification, section 9.7) hold for the ECO.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

[[goal]]
figure = "power_mw"
max    = 46.8

[[goal]]
figure = "cell_area_um2"
max    = 809500

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.42

[[goal]]
figure = "hold_slack_ns"
min    = 0.020

[[goal]]
figure = "bench_block_cycles"
max    = 8.0

# A metal-only change adds, removes, resizes and moves no cell, and the
# rerouted nets are bounded from the cone (Specification, section 17.3).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 112

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and are left out of a release run at
# this size anyway, so every run checks what the release checks.
[decks]
extra_rules = false
