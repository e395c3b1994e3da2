# ============================================================================
# thebe_fbc.toml : sign-off configuration of the encoder macro
# ============================================================================

include = "signoff/thebe_fbc.limits.toml"
design  = "design.json"

# The final layout by default, or an earlier stage with -D stage=6_place.
[vars]
stage = "9_final"

[files]
synth = "build/synth/thebe_fbc.v"
def   = "build/layout/$stage.def"
gds   = "build/layout/thebe_fbc.gds"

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
reason = "reset synchronizers are bypassed in scan shift and the tester holds both resets steady"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn"]
modes  = ["func"]
reason = "each reset is released through its own two-stage synchronizer on clk"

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
]
reason = "four-phase request and acknowledge levels and the busy and core-running levels, each into a two-stage fbc_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.held_enable_q*", "u_cdc.held_width_q*", "u_cdc.held_height_q*"]
reason = "configuration held stable in hclk while the request is up and loaded in clk only on the synchronized request"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"
