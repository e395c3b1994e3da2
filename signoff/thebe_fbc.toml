# ============================================================================
# thebe_fbc.toml : sign-off configuration of the encoder macro
# ============================================================================

include = ["signoff/thebe_fbc.limits.toml", "signoff/thebe_fbc.sources.toml"]
design  = "design.json"

# The final layout by default, or an earlier stage with -D stage=6_place, and
# another build folder with -D build=build/NAME.
[vars]
stage = "9_final"
build = "build"

[files]
synth = "$build/synth/thebe_fbc.v"
def   = "$build/layout/$stage.def"
gds   = "$build/layout/thebe_fbc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/thebe_fbc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/thebe_fbc_shift.sdc"]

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
# Goals
# ----------------------------------------------------------------------------

# The block takes 1.5% of the 3% static drop per rail, from the TopMetal1
# crossings to the cell pins, and leaves the rest to the chip. The locked
# limit stays at 3%, because an included limit cannot be tightened here.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# Release 4.1 (Specification, sections 9.7 and 19): power on the workload
# and cell area 5% and 1% under release 4.0 (45.373 mW, 806,884 um2),
# rounded down; every path of the functional mode at the slow corner keeps
# 5% of the period, and every hold and removal check the 20 ps hold margin
# (section 9.6).
[[goal]]
figure = "power_mw"
max    = 43.1

[[goal]]
figure = "cell_area_um2"
max    = 798800

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min    = 0.42

[[goal]]
figure = "hold_slack_ns"
min    = 0.020

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and are left out of a release run at
# this size anyway, so every run checks what the release checks.
[decks]
extra_rules = false
