# ============================================================================
# thebe_fbc_trial.toml : sign-off of the metal-only trial
# ============================================================================

include = ["signoff/thebe_fbc.limits.toml", "signoff/thebe_fbc.sources.toml"]
design  = "design.json"

# The trial's layout under build/trial, and another build folder with
# -D build=build/NAME.
[vars]
build = "build"

[files]
synth = "$build/synth/thebe_fbc.v"
def   = "$build/trial/layout/9_final.def"
gds   = "$build/trial/layout/thebe_fbc.gds"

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

# Release 1.1 (Specification, section 9.7): power on the workload and cell
# area each 5% below release 1.0 (49.354 mW, 852,151 um2), rounded down,
# with the margin of 1.0 kept: every path of the functional mode at the slow
# corner keeps 5% of the period, and every hold and removal check the 20 ps
# hold margin (section 9.6).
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

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and are left out of a release run at
# this size anyway, so every run checks what the release checks.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The release layout is the start. No cell is added, removed or moved: the
# ten spare registers that take the released registers' names and places in
# the chains, and the released registers under their new names, are the
# only exceptions, since the check pairs cells by name (Specification,
# section 15.5).
[frozen]
start  = "$build/layout/9_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_ahb_regs.input_stall_q$_DFF_PN0_",
    "spare_g003_sdfrbpq_1_1",
    "trial_released_0",
    "u_cdc.input_stall_ack_q$_DFF_PN0_",
    "spare_g003_sdfrbpq_1_0",
    "trial_released_1",
    "u_cdc.input_stall_pending_q$_DFF_PP0_",
    "spare_g007_sdfrbpq_1_0",
    "trial_released_2",
    "u_cdc.input_stall_req_q$_DFF_PP0_",
    "spare_g007_sdfrbpq_1_1",
    "trial_released_3",
    "u_cdc.u_sync_input_stall_ack.stage1_q$_DFF_PP0_",
    "spare_g027_sdfrbpq_1_1",
    "trial_released_4",
    "u_cdc.u_sync_input_stall_ack.stage2_q$_DFF_PP0_",
    "spare_g027_sdfrbpq_1_0",
    "trial_released_5",
    "u_cdc.u_sync_input_stall_req.stage1_q$_DFF_PN0_",
    "spare_g029_sdfrbpq_1_1",
    "trial_released_6",
    "u_cdc.u_sync_input_stall_req.stage2_q$_DFF_PN0_",
    "spare_g029_sdfrbpq_1_0",
    "trial_released_7",
    "u_pixel_in.evt_input_stall$_DFF_PP0_",
    "spare_g019_sdfrbpq_1_0",
    "trial_released_8",
    "u_pixel_in.ready_seen_q$_DFFE_PP0P_",
    "spare_g020_sdfrbpq_1_0",
    "trial_released_9",
    "clkbuf_leaf_95_clk",
    "clkbuf_leaf_96_clk",
    "clkbuf_leaf_130_clk",
    "clkbuf_leaf_141_clk",
]
reason = "the metal-only trial renames ten spare registers to the registers that they replace, and those to trial_released_N, none of which moves; the four clock leaves that drove only the spare registers taken keep their places and drive no sink"

# The renamed registers count as moved in the goal figures, so the frozen
# placement above, with its exceptions, is the check that no cell moved.

